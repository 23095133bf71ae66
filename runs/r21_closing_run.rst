r21: closing run with the electrical repair on the routed wires
================================================================

``make signoff CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout at
d01a25f, on 8 threads. Every stage of the base revision ran once in that
run: synthesis to GDS, sign-off of ``bgs`` and the own checks. The ECO
revision's build, which ran beside the base sign-off, stopped in its last
steps (see below). After 3bb512b, which changes only how ``make`` runs
those steps, ``make eco-signoff`` rebuilt the ECO in the same checkout from
its first step and signed it off.

What changed against r20
------------------------

- ``flow/post_route_electrical.tcl`` runs after the antenna rounds of
  detailed routing. It extracts the routed wires in a process of its own,
  buffers every net over 80% of the 1.5 ns slew at ss and every SRAM
  output over 80% of its 27.56 fF, and routes the changed nets again with
  their own antenna rounds.
- The ECO adds a buffer under each moved ``ref_*`` pin instead of moving
  the port's own buffer, and keeps a resized cell only where it fits in
  place, so no cell of the base moves.
- ``make signoff`` runs the base sign-off, the own checks and the ECO's
  build side by side, then the ECO's sign-off.

The first start of this run at 0256058 was stopped during clock tree
synthesis, because a trial of the new stage on r20's global routes
(``FLOW_VARIANT=el2``) stopped on a setting that the hook set as a local
variable (the flow sources hooks inside a procedure). d01a25f makes the
settings global and lets the flow go on if the repair stops. A trial on
r20's routed database had shown that extraction in the routing session
leaves met3 wires that the detailed router then rejects as non-orthogonal
(DRT-1010 on 145 nets), which is why extraction runs in its own process.

Electrical repair
-----------------

The flow reproduced r20 up to the repair: the same nets over the shares,
and the same router results (0 violations after every pass, antenna rounds
at 109, 7 and 0 nets). From the detailed routing log::

  post_route_electrical: net11651 slew 1.45 ns at ANTENNA_6095/DIODE
  post_route_electrical: net11667 slew 1.20 ns at ANTENNA_4168/DIODE
  post_route_electrical: u_solver/u_sums_lo/u_macro/dout1[30] load 0.03 pF against 0.02756 pF
  post_detail_route: electrical round 1, 1 nets over the antenna ratio
  post_detail_route: electrical round 2, 0 nets over the antenna ratio
  post_route_electrical: after 3 buffers, 0 nets over the slew share, 0 SRAM outputs over the load share

The flow's own timing after the repair (extracted, scan enable left free)
reads -0.02 ns of hold and +0.02 ns of setup against -0.01 and +0.02 ns
before it. The repair and its routing took 2,114 s of the 66 minutes of
detailed routing.

Results
-------

=====================================  =====================  =====================
Figure                                 r20                    r21
=====================================  =====================  =====================
Cells after synthesis                  61,818                 61,818
Utilization, cells, macros and taps    49.09%                 49.09%
Setup at ss (sign-off)                 +0.362 ns              +0.361 ns
Hold at ff (sign-off)                  +0.028 ns              +0.027 ns
Worst slew at ss (sign-off)            1.552 ns (25 over)     0.144 ns
Worst SRAM output load (sign-off)      34.1 fF                16.5 fF
Router violations (sign-off)           0                      0
``clk`` insertion, skew (own check)    4.106 ns, 0.653 ns     4.105 ns, 0.653 ns
Power at ss                            139.6 mW               139.6 mW
Sign-off verdict                       OPEN (electrical)      PASS
=====================================  =====================  =====================

Sign-off of the base revision::

  SIGNOFF PASS bgs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``record`` wrote 15 figures to ``runs/signoff.csv``. IR drop is 1.096%
(17.5 mV) on VDD, DRC and LVS are clean, and ``rtl`` and ``equiv`` pass.

===============================  ==================================================
Own check                        r21
===============================  ==================================================
``scripts/check_clock_tree.sh``  fails: ``clk`` insertion 4.105 ns (mean 3.753 ns),
                                 skew 0.653 ns; ``hclk`` 2.425 ns, 0.265 ns
``scripts/check_outline.sh``     fails: 49.09% against 45% to 47%
``scripts/check_latency.sh``     passes (7 cycles on every one-cycle hit)
``scripts/check_reset_x.sh``     passes
``scripts/scan_shift.sh``        passes
===============================  ==================================================

Each planted fault was caught. The two misses have their rows in
``signoff/pending``.

ECO revision
------------

In the run, ``make -k -j 3`` built the ECO beside the base sign-off. The
ECO's script and routing ran as intended (2 cells resized in place, 36
port buffers added, 77 nets routed, 0 router violations, 74,081 held nets
unchanged), but the flow's fill, final and GDS steps shared the job
slots, the copy of the routed database started before fill had written
it, and the ECO had no final database. Its sign-off then stopped on the
missing files. 3bb512b runs those steps one at a time.

After 3bb512b was pulled into the checkout, ``make eco-signoff
CORES=8 SIGNOFF_ARGS=--record`` ran the whole ECO again from sign-off's
parasitics of the base, then its sign-off and own checks::

  eco: repair round 1: 2 cells resized in place, 0 put back and held
  eco: repaired, AXI read inputs  setup slack 0.342 ns at slow
  eco_route: 0 router violations in build/eco/5_route_drc.rpt
  SIGNOFF PASS bgs_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``frozen`` passes with 0 changes to the clock tree, logic, ports,
outline, pins (``ref_*`` excepted), placement, met5 and via4. Setup is
+0.177 ns at ss and hold +0.027 ns at ff under the late budgets.
``check_eco_share`` counts 47 cells added (36 port buffers, 11 diodes), 2
resized and none moved, 0.058% of 83,918. ``check_eco_pins`` and
``check_eco_flops`` pass, and the clock tree and outline checks on the ECO
database miss as the base revision's do (4.105 ns, 49.09%). Each planted
fault was caught.

Hand-off views
--------------

``make handoff`` wrote the base revision's routed database, GDS, LEF,
netlist, SDC, SPEF and Liberty at ss, tt and ff and read each back
(``HANDOFF PASS``), and ``make eco-handoff`` the ECO revision's, with the
ECO's scripts, after bfa3cd5 added the database and the scripts to the
views.

Not run or not clean
--------------------

- Each later ``make`` of the base (``make eco-signoff``, ``make
  handoff``) merged the base GDS again from the same DEF, because the
  flow writes ``6_final.sdc`` after the GDS. A ``make handoff`` started
  beside the first of them ran the same merge and was stopped. The merged
  GDS draws to the same picture as the one that was signed off
  (``runs/r21_layout.png``), but it was not signed off again.
- The two revisions were not built by one ``make signoff`` alone, since
  the ECO needed 3bb512b.
- ``signoff run --release`` was not run.
