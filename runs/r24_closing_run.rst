r24: release 1.0 of both revisions
==================================

``make signoff CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout at
2527334, on 8 threads, started at 07:28 and ended at 10:15; then
``make handoff eco-handoff CORES=8`` in the same checkout, ended at
10:34. One ``make`` built and signed off both revisions and ran every own
check. Both hand-off views were built from its databases.

.. image:: r24_layout.png

The picture is the base revision's GDS, drawn by
``scripts/gds_picture.py``.

What changed against r23
------------------------

- Yosys's own ABC pass is back in synthesis (517a271): 55,840 cells after
  synthesis against r23's 62,034.
- ``clk`` and the vector pins are held by pin constraints (1991fa2):
  ``clk`` at x = 1,458.4 um on the south edge (r23: 1,778.6 um), the
  vector pins at y = 1,135.9 to 1,182.2 um on the east edge (r23: 1,042.1
  to 1,088.3 um).
- The ECO's routing places its own antenna diodes (37058c3), which r23's
  ECO revision was rebuilt with.

Global route
------------

No overflow (usage 23.29%, r23's trial o1 24.53%), 6.17 m of wire, 28
antenna violations left for the detailed router's rounds, setup +0.052 ns
and hold +0.150 ns in the flow's repair after global routing (``func``
and ``shift`` together, scan enable free). Detailed routing ended with 0
violations. The antenna rounds after it found 75, 5 and 1 nets over the
ratio, and the electrical repair none; it listed 72 clock pins with a slew
of up to 1.23 ns (the flow's extraction) and, as for every clock net, left
them alone.

Base revision
-------------

=====================================  =====================  =====================
Figure                                 r23                    r24
=====================================  =====================  =====================
Cells after synthesis                  62,034                 55,840
Placed cells, final (sign-off)         --                     76,694
Utilization, cells, macros and taps    45.70%                 45.28%
Die                                    6,495,207 um2          6,495,207 um2
Setup at ss (sign-off)                 +0.309 ns              +0.283 ns
Hold at ff (sign-off)                  +0.082 ns              +0.070 ns
Clock-pin slew at tt (sign-off)        128.5 ps               117.6 ps
Port register skew, ``clk`` at ss      0.382 ns               0.223 ns
Sign-off's ``clock_skew_ns``           0.802 ns               0.765 ns
Router violations (sign-off)           0                      0
``clk`` insertion, skew (own check)    4.137 ns, 0.755 ns     4.323 ns, 0.786 ns
``hclk`` insertion, skew (own check)   2.513 ns, 0.323 ns     2.387 ns, 0.215 ns
IR drop, VDD                           1.082% (17.3 mV)       1.083% (17.3 mV)
Power at ss, workload                  138.1 mW               137.5 mW
Wire (sign-off)                        4.93 m                 4.67 m
Sign-off verdict, ``bgs``              PASS                   PASS
=====================================  =====================  =====================

From the run's log::

  SIGNOFF PASS bgs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS  rtl          7 of 7 items passed, 2078 s
  PASS  equiv        6 of 6 items passed, 78 s
  PASS  electrical   19 of 19 items passed, 844 s
  outline: utilization of cells, macros and taps 45.28% of the core
  OUTLINE PASS
  clock_tree: clk insertion max 4.323 ns, min 3.536 ns, mean 3.906 ns, skew 0.786 ns
  CLOCK TREE FAIL: clk insertion 4.323 ns over 3.5 ns, clk skew 0.786 ns over 0.7 ns

Sign-off ``rtl`` and ``equiv`` pass on the netlist built with the ABC
pass. The outline check passes at 45.28%. The clock tree check fails on
both the insertion delay and the skew: the latest registers are behind
gates of the AXI read unit's stream buffer (4.323 ns, trunk part
3.089 ns), the earliest are ungated registers of the solver's sequencer
and the AXI address unit (3.536 ns). With ``clk`` in the channel between
banks 2 and 3 the insertion delay did not fall (r23: 4.137 ns).
``check_latency.sh``, ``check_reset_x.sh`` and ``scan_shift.sh`` pass,
and every planted fault of the own checks was caught.

ECO revision
------------

The ECO moved the 36 ``ref_*`` pins and added their buffers (design setup
+0.283 ns and hold +0.070 ns in its own timing); its routing found 11 new
nets over the antenna ratio in the first round, placed a diode beside
each of their gate pins, and found none in the second round, with 0
router violations. From the run's log::

  SIGNOFF PASS bgs_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  check_eco_share: 76694 base cells; 47 added, 0 resized, 0 moved, 0 removed
  check_eco_share: 47 cells changed, 0.061% of the base cells (limit 3%)
  check_eco_flops: 35 port registers, 0 moved, 0 with a changed clock leaf or scan position

=====================================  =====================  =====================
Figure                                 r23                    r24
=====================================  =====================  =====================
Setup at ss under the late budgets     +0.309 ns              +0.283 ns
Hold at ff                             +0.082 ns              +0.070 ns
Cells added, resized, moved            44, 0, 0               47, 0, 0
Nets routed again                      72                     72
``frozen``                             9 of 9                 9 of 9
=====================================  =====================  =====================

r23's share was counted against 82,111 base cells, r24's against the
76,694 that the check reads now (the ABC pass gives fewer cells). The
``ref_*`` pins stand on the north edge from x = 230.2 to 391.2 um.
``check_eco_pins.sh``, ``check_eco_flops.sh``, ``check_eco_share.sh``,
the outline check and ``scan_shift.sh`` pass on the ECO database, and the
clock tree check fails as on the base. Every planted fault was caught.

Release bars and hand-off
-------------------------

``make handoff`` and ``make eco-handoff`` in the run's checkout wrote
both revisions' views from r24's databases: ``HANDOFF PASS`` for both.
``signoff run --release`` on both configurations was started in the
run's checkout after the run, each with its own ``--out``, and ended
without a verdict when the machine that held the checkout stopped; its
databases were lost with it. Run r26 built the same commit again with the
same figures, and the release bars ran on its databases (record "r26: run
r24 built again at 2527334, release bars and hand-off views").

Not run or not clean
--------------------

- ``clk`` insertion (4.323 ns) and skew (0.786 ns) miss their limits.
- 72 clock pins slew up to 1.23 ns at ss in the flow's extraction against
  the library's 1.5 ns; sign-off's ``electrical`` passes on them, and the
  flow repairs no clock net after routing. In run r25 four antenna
  diodes on one such tap took it over the limit (record "r25: clock
  padding aimed at a global route").
