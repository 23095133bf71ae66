r22: both revisions from one clean-checkout make signoff
========================================================

``make signoff CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout at
cbcafe1, on 8 threads, started at 20:54 and ended at about 00:00. One
``make`` built both revisions: synthesis to GDS of the base revision, its
sign-off and own checks side by side with the ECO's build, then the ECO
revision's sign-off and own checks. No stage was run again by hand.

What changed against r21
------------------------

Nothing that ``make signoff`` reads: cbcafe1 adds the r21 record and
3bb512b and bfa3cd5 (both in cbcafe1) are the ``make -j`` fix of the ECO's
last steps and the hand-off contents. This run is the check that the
ECO's build now completes inside ``make signoff``.

The flow's stage databases differ from r21's from synthesis on (the
flow's table of stage hashes), because Yosys names the nets of an inlined
function after the source file's absolute path, which differs between
the two checkouts. The results differ only in the last digits (below).

Results
-------

=====================================  =====================  =====================
Figure                                 r21                    r22
=====================================  =====================  =====================
Cells after synthesis                  61,818                 61,818
Utilization, cells, macros and taps    49.09%                 49.09%
Setup at ss (sign-off)                 +0.361 ns              +0.362 ns
Hold at ff (sign-off)                  +0.027 ns              +0.028 ns
Worst slew at ss (sign-off)            0.144 ns               0.142 ns
Largest SRAM output load (sign-off)    16.5 fF                16.6 fF (tt)
Router violations (sign-off)           0                      0
``clk`` insertion, skew (own check)    4.105 ns, 0.653 ns     4.106 ns, 0.654 ns
IR drop, VDD                           1.096%                 1.096% (17.5 mV)
Power at ss, workload                  139.6 mW               139.6 mW
Sign-off verdict, ``bgs``              PASS                   PASS
Sign-off verdict, ``bgs_eco``          PASS (rebuilt after    PASS
                                       3bb512b)
=====================================  =====================  =====================

From the run's log::

  SIGNOFF PASS bgs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  eco:  152 s: repair round 1: 2 cells resized in place, 0 put back and held
  eco_route:  109 s: 0 router violations in .../build/eco/5_route_drc.rpt
  SIGNOFF PASS bgs_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  check_eco_share: 83918 base cells; 47 added, 2 resized, 0 moved, 0 removed
  check_eco_flops: 35 port registers, 0 moved, 0 with a changed clock leaf or scan position

``frozen`` passes on the ECO revision (9 of 9 items; the pins item
allows the 36 ``ref_*`` changes of its except list). The ECO revision's
setup is +0.178 ns at ss and hold +0.028 ns at ff under the late budgets
(50% on the ``ref_*`` outputs, 55% on the AXI read inputs). The electrical
repair after the antenna rounds added the same 3 buffers as in r21.
``record`` wrote both revisions' figures to ``runs/signoff.csv``.
``make signoff`` exits with 2; the only failed targets are the clock tree
and outline checks of each revision (the two misses below).

===============================  ==================================  ==================================
Own check                        Base revision                       ECO revision
===============================  ==================================  ==================================
``check_clock_tree.sh``          fails: ``clk`` 4.106 ns (mean       fails: as the base (same tree)
                                 3.752 ns), skew 0.654 ns; ``hclk``
                                 2.425 ns, 0.266 ns
``check_outline.sh``             fails: 49.09% against 45% to 47%    fails: 49.09%
``check_latency.sh``             passes                              --
``check_reset_x.sh``             passes                              --
``scan_shift.sh``                passes                              passes
``check_eco_share.sh``           --                                  passes: 49 of 83,918 (0.058%)
``check_eco_flops.sh``           --                                  passes
``check_eco_pins.sh``            --                                  passes
===============================  ==================================  ==================================

Each planted fault of each check was caught (the log shows every
``fault ... caught`` line). The two misses keep their rows in
``signoff/pending``.

The base GDS
------------

The ECO's ``make final`` prerequisite merged the base GDS again at 22:34,
while the base sign-off ran (the flow writes ``6_final.sdc`` after the
GDS). Sign-off's report lists the SHA-256 of the base ``6_final.gds`` that
it read, 4b92da0e...; the file at the end of the run has the same hash.

Clock trunk trial on r21's placement
------------------------------------

The padding step pads every branch to the latest unpadded register, so
the insertion delay is set by the slowest branch. On r21's routed
database with sign-off's ss parasitics the latest registers have no
padding and pass an overloaded trunk tap (``clk_row2_east_tap2``, 0.77 ns
at 0.37 pF) and a clock gate with a slow input slew (0.73 ns); one tap
(``clk_row0_east_tap3``) takes 1.06 ns. Two trials ran the tree step on
r21's placement with each tap limited in the number of heads it drives
and the ungated groups' head buffers at ``clkbuf_8``:

===========================  ==========  ===========================
Trial                        Taps        Padding target at the tree
                                         step (placement estimate)
===========================  ==========  ===========================
r21's trunk                  44          4.341 ns
ck1: at most 16 heads a tap  74          4.206 ns
ck2: at most 10 heads a tap  104         4.221 ns
===========================  ==========  ===========================

After ck1 the latest registers sit behind eight stages (pin buffer, spine
repeater, rib, rib repeater, tap, gate and two builder levels) of 0.36
to 0.66 ns each at ss. A gain of 0.13 ns does not reach 3.5 ns, so the
trunk was left as it is; the trials were not routed.

Hand-off views
--------------

``make handoff`` and ``make eco-handoff`` at cbcafe1 ran after the sign-off
(``HANDOFF PASS`` for both). 58cd961 then wrote each corner's Liberty from
sign-off's extraction at that corner, and with 3932cc3 checked out in the
same checkout both were built again from this run's databases
(``HANDOFF PASS`` for both, no STA-1650 in any model session). With
sign-off's parasitics the base model's ``clk`` maximum clock tree path
(first value of the table) is 4.020 ns at ss and 1.446 ns at ff, against
3.842 and 1.498 ns in the models written at cbcafe1 from the flow's
nominal SPEF: the old ss model was early and the old ff model late.

Not run or not clean
--------------------

- ``signoff run --release`` was not run, because the two own checks above
  miss.
- The checkouts' paths in net names keep runs from repeating bit for bit
  across checkouts.
