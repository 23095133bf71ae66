r20: closing run with pin buffers, macro pin blockages and synthesis without Yosys's ABC pass
=============================================================================================

``make final CORES=8`` in a clean checkout at 98b0439, on 8 threads. Every
stage ran once in this checkout. 5bfe7c1 was pulled into it before
detailed routing began, and changes only ``flow/post_detail_route.tcl``,
which the router's stage reads when it runs (trial t3 had stopped there on
GRT-0183, see below). Sign-off and the own checks then ran as ``make
signoff`` runs them: sign-off first at 5fede5f with ``--record``, and again
at eef2f48, which only removes the pending rows that no longer had a
failure under them. The ECO revision ran with ``make eco`` at the commit of
this record, and its sign-off did not run.

What changed against r19
------------------------

- No clock gate's enable includes a reset (7efb6c3).
- Synthesis without Yosys's own ABC pass (``SYNTH_ARGS = -noabc``):
  61,818 cells against 55,921. With the pass, Yosys replaced registers of
  the solver's multiply-add unit that keep their reset value by constants,
  and sign-off ``rtl`` failed in r19.
- Met4 blockages between the stubs of every macro edge, the grid's met4
  straps ended 3 um short of the upright SRAMs, and a ``buf_2`` beside every
  SRAM input (358 buffers), placed before global placement.
- The antenna rounds after detailed routing take the trunk's non-default
  rule off while the repair routes its diodes.

Trials on r19's netlist (variants t1 to t5, not in the flow): repeating
every wire over 600 um (t1) overflowed global routing in the channel
between banks 2 and 3 (2,624 overflows, met1 and met2 at the repeaters'
pins), so it was dropped. A second resizer pass after global routing's
antenna repair (t2, t4) stopped on EST-0104 (inconsistent parasitics
state). Upsizing the drivers of the overloaded nets after the diodes (t5)
left their slew unchanged, because the far-end slew comes from the wire.
t3 routed to 0 violations, then stopped in the first antenna round on
GRT-0183, which 5bfe7c1 removes.

Results
-------

=====================================  =====================  =====================
Figure                                 r19                    r20
=====================================  =====================  =====================
Cells after synthesis                  55,921                 61,818
Utilization, cells, macros and taps    48.39%                 49.09%
Setup at ss (sign-off)                 +0.501 ns              +0.362 ns
Hold at ff (sign-off)                  +0.096 ns              +0.028 ns
Global route wire length               6.30 m                 6.58 m
Router violations, last pass           36 (9 in sign-off)     0
Nets over the antenna ratio            3                      0
``clk`` insertion, skew (own check)    4.320 ns, 0.737 ns     4.106 ns, 0.653 ns
Power at ss                            137.2 mW               139.6 mW
Sign-off verdict                       FAIL (5 checks)        OPEN (electrical)
=====================================  =====================  =====================

The router's passes left 0 violations after the first pass and after each
of the two antenna rounds that found nets (110, then 6 nets, 236 diodes).
Sign-off at eef2f48::

  SIGNOFF OPEN bgs (not signed off): 27 passed; open: electrical

The run at 5fede5f gave the same results, but FAIL, because the pending
rows of ``rtl``, ``routing``, ``antenna`` and ``drc`` had nothing failing
under them. ``electrical`` is the one check left::

  fail slew/func/ss_100C_1v60: 25 pins over; worst ANTENNA_6095/DIODE 1.552 ns (at most 1.5)
  fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_solver/u_sums_lo/u_macro/dout1[30] 32.73 fF (at most 27.56)

The 25 pins are on one net: ``place11652`` drives the input buffer of the
vector store's ``din0[5]`` through 24 diodes. The diodes come after the
last repair of slews and loads. ``dout1[30]`` of ``u_sums_lo`` drives its
register 30 um away with one diode.

===============================  ==================================================
Own check                        r20
===============================  ==================================================
``scripts/check_clock_tree.sh``  fails: ``clk`` insertion 4.106 ns, skew 0.653 ns;
                                 ``hclk`` 2.425 ns, 0.266 ns
``scripts/check_outline.sh``     fails: 49.09% against 45% to 47%
``scripts/check_latency.sh``     passes
``scripts/check_reset_x.sh``     passes
``scripts/scan_shift.sh``        passes
===============================  ==================================================

Each planted fault was caught.

ECO revision
------------

``make eco`` on r20's final database: repaired AXI read inputs +0.251 ns
and design setup +0.251 ns on the ECO's own estimate, 39 cells changed,
77 nets routed with 0 router violations, 74,042 held nets kept their wires,
and two antenna rounds (10 nets, then 0). Its first attempt stopped because
the ``ref_ready`` net carried an antenna diode beside its port buffer, which
the script now moves along. ``check_placement`` reported DPL-0033 in the
ECO. The ECO's sign-off, its own checks and hand-off views were not run.

Not run
-------

Hand-off views were not built from this run.
