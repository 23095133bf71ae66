r26: run r24 built again at 2527334, release bars and hand-off views
====================================================================

Run r24's databases were lost with the machine that held them, before
``signoff run --release`` had ended on them. Run r26 built the design
again from a clean checkout at the same commit, 2527334, on 8 threads:
``make signoff CORES=8`` started at 10:57 and ended at 13:59, followed by
``make handoff eco-handoff CORES=8`` in the same checkout.
``signoff run --release`` then ran on both configurations over r26's
databases.

.. image:: r24_layout.png

The picture drawn by ``scripts/gds_picture.py`` from r26's GDS of the
base revision (1,000 pixels wide) is byte for byte the one committed with
r24, so it is shown here under r24's name.

Same figures as r24
-------------------

Every figure that both runs print is the same: 55,847 cells in Yosys's
report (55,840 in sign-off's count, which leaves out the seven macros),
6,170,221 um of wire at global route, 0 router violations after detailed
routing (11 before the last iteration), and sign-off's figures line::

  figures: bench_cycles=2.0171e+05 bench_msample_per_s=228.1 synth_cells=55840
  die_area_um2=6.4952e+06 core_area_um2=6.4101e+06 cell_area_um2=1.0228e+06
  wire_length_um=4.6677e+06 power_mw=137.5 period_ns=12.82
  setup_slack_ns=0.28304 hold_slack_ns=0.070045 timed_endpoints=81049
  exceptions=10 excepted_endpoints=11448 max_delays_ns=10

which are r24's figures in ``runs/signoff.csv`` at 44a6188. The own checks
printed r24's lines too::

  outline: utilization of cells, macros and taps 45.28% of the core
  clock_tree: clk insertion max 4.323 ns, min 3.536 ns, mean 3.906 ns, skew 0.786 ns
  clock_tree: hclk insertion max 2.387 ns, min 2.172 ns, mean 2.287 ns, skew 0.215 ns
  check_eco_share: 47 cells changed, 0.061% of the base cells (limit 3%)
  check_eco_flops: 35 port registers, 0 moved, 0 with a changed clock leaf or scan position

``OUTLINE PASS`` and ``SCAN SHIFT PASS`` on both revisions, ``ECO SHARE
PASS``, ``ECO FLOPS PASS`` and ``ECO PINS PASS`` on the ECO revision, and
``LATENCY PASS`` and ``RESET X PASS`` (checks of the RTL); every planted
fault was caught; ``CLOCK TREE FAIL`` on both revisions, as in r24. The ECO's own
timing printed the same lines as r24's (design setup +0.283 ns, hold
+0.070 ns, 36 cells changed, 72 nets routed again).

What did not run clean in the ``make``
--------------------------------------

- The base revision's sign-off inside ``make signoff`` ended ``SIGNOFF
  FAIL bgs: 28 passed; failed: record``: the run was started without
  ``SIGNOFF_ARGS=--record``, so ``record`` compared its figures with the
  ones that 2527334's ``runs/signoff.csv`` holds, which are r23's (for
  instance 62,034 synthesized cells against 55,840). Those four figures
  differ from r23's and equal r24's.
- The ECO revision's sign-off inside ``make signoff`` did not end: the
  base revision's ``--release`` run had been started beside it, and the
  kernel ended the ECO sign-off's DRC (a 14 GB process) for lack of
  memory, 36 minutes in, with 27 checks passed and ``rtl`` and ``drc``
  not done. The Makefile runs the two sign-offs one after the other for
  that reason; the ``--release`` run beside it went against that.

Both verdicts of record therefore come from the ``--release`` runs below.

Release bars
------------

Each ``signoff run --release`` ran with its own ``--out``, one after the
other, in a clean checkout at 44a6188 whose ``build`` folder was r26's.
44a6188 differs from 2527334 only in ``runs/``, ``doc/`` and the wording
of the ``clock_tree`` row of ``signoff/pending``; ``flow/``, ``rtl/``,
``eco/``, ``scripts/``, ``tb/`` and the sign-off configurations are the
same. Its ``runs/signoff.csv`` holds r24's figures, which r26 repeats.
From the two logs::

  SIGNOFF PASS bgs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS bgs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable because a clean checkout has no lock beside
it to compare, as in CI.

Hand-off
--------

``make handoff`` and ``make eco-handoff`` wrote both revisions' views from
r26's databases::

  handoff: bgs.lef read, 597 pins for 597 ports, obstructions on li1 met1 met2 met3 met4 met5 nwell pwell
  handoff: bgs_ss_100C_1v60.lib read, arcs at 500 pins for 498 timed ports and the clocks
  handoff: bgs_tt_025C_1v80.lib read, arcs at 500 pins for 498 timed ports and the clocks
  handoff: bgs_ff_n40C_1v95.lib read, arcs at 500 pins for 498 timed ports and the clocks
  HANDOFF PASS: .../handoff
  HANDOFF PASS: .../handoff_eco

(the ECO revision's lines read the same). Each corner's Liberty is written
in a session of its own. Read from the three base views, the first entry
of ``ref_valid``'s rise table from the clock is 6.93 ns at ss, 3.73 ns at
tt and 2.40 ns at ff, so the fast view carries the fast corner's delays.

Not run or not clean
--------------------

- ``clk`` insertion (4.323 ns) and skew (0.786 ns) miss their limits, as
  in r24 (row ``clock_tree`` of ``signoff/pending``).
- r26 was no new attempt at any target: it repeats r24 at the same
  commit and thread count.
