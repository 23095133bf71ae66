r23: the base revision on the outline at 46%
=============================================

``make signoff CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout at
9da66cf, on 8 threads, started at 02:37. The base revision was built from
synthesis to GDS and signed off with every own check. The ECO's routing
then stopped with a segmentation fault, so the ECO revision was built again
in the same checkout with 37058c3's ``eco/eco_route.tcl`` and signed off
by ``make eco-signoff-run`` (below).

What changed against r22
------------------------

- The outline (5251777): core 6,741 sites by 760 rows (3,100.86 x
  2,067.20 um), die 3,117.42 x 2,083.52 um, under the die-area goal of
  6,530,000 um2. The macros, channels, grid, pin ranges and the clock
  trunk follow from the scripts.
- The solver's arithmetic unit decodes ``fixed_result`` from
  ``result_kind`` instead of keeping a register that only repeated it
  (9da66cf). Synthesis still skipped Yosys's own ABC pass in this run.
- The RTL sources are named from the project root (9da66cf), and
  ``make final`` merges the GDS only when the final database is newer
  (866064c).

Global route against r22
------------------------

Trial o1 (5251777, the same flow up to the pins) and this run, at the
end of the global-route step, after timing repair and the antenna diodes:

================================  ============  ============  ============
Figure                            r22           o1            r23
================================  ============  ============  ============
Utilization, cells, macros, taps  48.7%         45.4%         45.4%
Overflow                          0             0             0
Routing resource used             27.24%        24.53%        --
Wire length                       6.58 m        6.52 m        6.54 m
Antenna violations, diodes        41, 284       29, 196       18, 141
Setup, hold after repair (ss/ff)  +0.074,       +0.070,       +0.053,
                                  +0.083 ns     +0.125 ns     +0.138 ns
================================  ============  ============  ============

Detailed routing ended with 0 violations at its ninth iteration. The
antenna rounds found 94, 11 and 2 nets over the ratio, and the electrical
repair's rounds 1, 1 and 1; ``check_antennas`` finds none on the routed
database.

Base revision
-------------

=====================================  =====================  =====================
Figure                                 r22                    r23
=====================================  =====================  =====================
Cells after synthesis                  61,818                 62,034
Utilization, cells, macros and taps    49.09%                 45.70%
Die                                    6,069,053 um2          6,495,207 um2
Setup at ss (sign-off)                 +0.362 ns              +0.309 ns
Hold at ff (sign-off)                  +0.028 ns              +0.082 ns
Worst slew at ss (sign-off)            0.142 ns               0.136 ns
Largest SRAM output load (sign-off)    16.6 fF (tt)           17.6 fF (tt)
Clock-pin slew at tt (sign-off)        129 ps                 128.5 ps
Port register skew, ``clk`` at ss      0.225 ns               0.382 ns
Router violations (sign-off)           0                      0
``clk`` insertion, skew (own check)    4.106 ns, 0.654 ns     4.137 ns, 0.755 ns
``hclk`` insertion, skew (own check)   2.425 ns, 0.266 ns     2.513 ns, 0.323 ns
IR drop, VDD                           1.096% (17.5 mV)       1.082% (17.3 mV)
Power at ss, workload                  139.6 mW               138.1 mW
Sign-off verdict, ``bgs``              PASS                   PASS
=====================================  =====================  =====================

From the run's log::

  SIGNOFF PASS bgs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS  rtl          7 of 7 items passed, 1862 s
  OUTLINE PASS
  CLOCK TREE FAIL: clk insertion 4.137 ns over 3.5 ns, clk skew 0.755 ns over 0.7 ns

The outline check passes at 45.70%. The clock tree check fails on both
the insertion delay and, for the first time since r17, the skew. The
earliest registers are ungated registers of the AXI write unit at
3.382 ns, the latest are behind gates of the AXI read unit's stream buffer
at 4.137 ns, and the mean is 3.744 ns. The trunk part of the latest
branch is 3.166 ns. The longer core stretches the ribs, and padding, which
aims at the latest branch as placement parasitics give it, left the
padded branches later than the unpadded ones after routing.
``check_latency.sh``, ``check_reset_x.sh`` and ``scan_shift.sh`` pass, and
every planted fault of the own checks was caught.

The pin moves of 5251777 did not hold in this run. The flow placed the
pins again after global placement under the constraints of
``flow/pins.tcl``, so ``clk`` stood at 1,778.6 um on the south edge and the
vector pins from 1,042.1 to 1,088.3 um on the east edge. 1991fa2 turns the
moves into constraints for the next run.

The base GDS was merged once, at 04:41. The ECO's ``make`` found it up to
date, and the SHA-256 that sign-off recorded (901e9936...) is that of the
file at the end of the run.

ECO revision
------------

The ECO moved the 36 ``ref_*`` pins and added their buffers as in r22
(design setup +0.309 ns and hold +0.055 ns in its own timing). Its
routing found 8 new nets over the antenna ratio, and ``repair_antennas``
stopped with a segmentation fault in ``RepairAntennas::setDiodeLoc``
(``dbInst::getBBox`` on a null instance), so ``make signoff`` ended
without an ECO database and the ECO's sign-off in that ``make`` failed on
the missing file. 37058c3 puts a diode beside each gate pin of a net over
the ratio and routes the net again from its guides. With it, ``make eco``
in the same checkout placed 8 diodes, found no net over the ratio in the
second round and left 0 router violations.

``make eco-signoff-run CORES=8 SIGNOFF_ARGS=--record`` then signed it
off and ran its own checks::

  SIGNOFF PASS bgs_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  check_eco_share: 82111 base cells; 44 added, 0 resized, 0 moved, 0 removed
  check_eco_flops: 35 port registers, 0 moved, 0 with a changed clock leaf or scan position

=====================================  =====================  =====================
Figure                                 r22                    r23
=====================================  =====================  =====================
Setup at ss under the late budgets     +0.178 ns              +0.309 ns
Hold at ff                             +0.028 ns              +0.082 ns
Cells added, resized, moved            47, 2, 0               44, 0, 0
Share of the base cells                0.058%                 0.054%
Nets routed again                      77                     72
``frozen``                             9 of 9                 9 of 9
=====================================  =====================  =====================

The ``ref_*`` pins stand on the north edge from x = 230.2 to 391.2 um.
``check_eco_pins.sh``, ``check_eco_flops.sh``, ``check_eco_share.sh``,
the outline check (45.71%) and ``scan_shift.sh`` pass on the ECO
database, and the clock tree check fails as on the base. Every planted
fault was caught.

``signoff run --release`` on the base revision in the run's checkout,
after the run, ended with ``SIGNOFF PASS bgs: 29 passed; not applicable:
lock, frozen, rebuilt, levels, faults``, with ``record`` passing against
the figures that r23 wrote. On the ECO revision it ended with ``SIGNOFF
PASS bgs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults``.

Hand-off views
--------------

``make handoff`` and ``make eco-handoff`` in the run's checkout, after the
sign-offs, wrote both revisions' views from r23's databases
(``HANDOFF PASS`` for both). The ECO's hand-off copies the ECO scripts as
they were built, with 37058c3's ``eco/eco_route.tcl``.

Not run or not clean
--------------------

- The run is not one ``make signoff`` at one commit: the ECO revision was
  rebuilt with 37058c3's routing script.
- ``clk`` insertion (4.137 ns) and skew (0.755 ns) miss their limits.
- The clock leaf attempt (record "r23 trial: clock leaves built below the
  gates") ran to global route only.
