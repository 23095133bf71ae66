Runs
====

Every run of the flow that decided something, in order. Timing is at the
slow corner ss_100C_1v60 with the SDC's derates and uncertainty; before the
clock tree, clocks are ideal and hold is not yet repaired. Area is the
instance area of standard cells and macros after synthesis.

====  =======  ===========================  ========  ========  ========  ========  ===  =========
Run   Commit   Stage reached                WNS (ns)  TNS (ns)  Hold      Overflow  DRC  Area mm2
====  =======  ===========================  ========  ========  ========  ========  ===  =========
r01   13e4a8b  Global placement; repair     --        --        --        0.0995    --   2.47
               stalled on the scan enable
r02   8529be7  Repair; legalization failed  -1.28     -882.33   --        0.10      --   2.47
r03   14fb555  Repair; legalization failed  +0.20     0.00      --        0.10      --   2.47
r04   d69603f  Legalized by hand            0.00      0.00      -0.14     0.10      --   2.47
r05   aef318a  Repair; legalization failed  -0.13     -0.37     --        0.10      --   2.47
r06   def1ebc  Legalized; clock tree hook   --        --        --        --        --   2.47
               failed (EST-0104)
r07   9402131  Clock tree; global route     -0.36     -0.75     --        728129    --   2.47
               overflowed, stopped
r08   e363299  Clock tree, then stopped     --        --        --        --        --   2.47
r09   8ef66c8  Global route with overflow;  -0.32     -3.3      +0.15     629366    --   2.47
               first detailed route
r10   f37b122  Global placement at 30%;     --        --        --        655793    --   2.47
               global-route probe
r11   1901c82  Detailed route, stopped at   +0.055    0.00      +0.15     0         344  2.47
               iteration 16
r12   71960d7  Detailed route; stopped in   -0.197    -0.20     +0.15     0         448  2.47
               a diode round
r13   5a8bc15  GDS; sign-off fails on       +0.030    0.00      +0.082    0         384  2.47
               routing, lvs, antenna,
               clocks, electrical
r14   f6976a7  GDS from a clean checkout;   +0.125    0.00      +0.076    0         385  2.47
               sign-off recorded; routing,
               lvs, antenna, clocks,
               electrical open
r15   7ee6211  GDS; banks on new tracks;    +0.194    0.00      +0.080    0         39   2.47
               sign-off OPEN, recorded
r16   9879fd1  GDS from a clean checkout    +0.190    0.00      +0.080    0         196  2.47
               of r15's flow; sign-off
               OPEN
r17   d93b13a  GDS; tree per clock net,     -0.031    -0.03     +0.084    0         766  2.47
               padded; antenna rounds;
               sign-off FAIL on one setup
               path, recorded
r18   bd56ff0  Trials to global route:      --        --        --        0         --   2.42
               synthesis, read registers,
               density, clock trunk
r19   11fe476  GDS from a clean checkout;   +0.501    0.00      +0.096    0         36   2.49
               sign-off FAIL on rtl,
               routing, antenna, drc,
               electrical, recorded
r20   98b0439  GDS from a clean checkout;   +0.362    0.00      +0.028    0         0    2.52
               sign-off OPEN on electrical
r21   d01a25f  GDS from a clean checkout;   +0.361    0.00      +0.027    0         0    2.52
               sign-off PASS, recorded
r22   cbcafe1  Both revisions from one      +0.362    0.00      +0.028    0         0    2.52
               make signoff; sign-off
               PASS for bgs and bgs_eco,
               recorded
r23   9da66cf  Outline at 46%; sign-off     +0.309    0.00      +0.082    0         0    2.52
               PASS for bgs, ECO rebuilt
               with 37058c3's routing;
               clock leaf trial
r24   2527334  Both revisions from one      +0.283    0.00      +0.070    0         0    2.49
               make signoff with the ABC
               pass and pin constraints;
               SIGNOFF PASS for bgs and
               bgs_eco, recorded; release
               1.0
r25   66453ea  Padding aimed at a global    +0.328    0.00      +0.016    0         0    2.49
               route; sign-off FAIL on
               electrical (a clock tap);
               stopped, not taken
r26   2527334  r24 built again: same        +0.283    0.00      +0.070    0         0    2.49
               figures; --release PASS for
               bgs and bgs_eco; hand-off
               views
r27   0471ffa  Trace of r26's clk tree and  --        --        --        --        --   --
               stage delay against span
r28   01e6884  Matched inverter tree for    +0.369    0.00      +0.094    0         0    2.49
               clk (3.244 ns, 0.507 ns,
               both met); sign-off FAIL on
               rtl only (a tool: row after
               probes E1 to E44); trials
               m1 to m11
r29   012a782  RTL registers without the    --        --        --        0         --   2.49
               removed bits; tree missed
               review C1's aims at global
               route (3.579 ns, 0.517 ns);
               stopped in detailed routing
r30   8fa8864  Both revisions from one      +0.363    0.00      +0.122    0         0    2.49
               make signoff; tap and leaf
               fixes (trial t1); SIGNOFF
               PASS for bgs and bgs_eco,
               rtl among them, recorded;
               release 1.1
r31   17ea098  Both revisions from one      +0.467    0.00      +0.121    0         0    2.49
               make signoff; crossing and
               sequencer repairs; SIGNOFF
               PASS for bgs and bgs_eco,
               recorded; release 1.2
r32   9dc2d89  Both revisions from a clean  --        --        --        0         --   2.49
               checkout of release 1.2's
               head; antenna fails (2 nets
               after the unchecked last
               rounds); stopped in
               sign-off
r33   e52a7cd  Five antenna rounds, 8       --        --        --        0         --   2.49
               threads on 7 cores; routed
               differently from r32's
               global routes; 1 net stuck
               over the ratio; stopped
r34   e52a7cd  r32 routed again from its    +0.466    0.00      +0.124    0         0    2.49
               global routes (tree of
               4d15cb9); SIGNOFF PASS for
               bgs and bgs_eco, recorded;
               release 1.3
====  =======  ===========================  ========  ========  ========  ========  ===  =========

The WNS of r02 and r03 is the flow's report after ``repair_design``, before
legalization; r04's is ``scripts/placed_timing.tcl`` on the legalized
database, and r07's is the same script on the flow's own legal placement in
mode ``func``. r09's WNS, TNS and hold are the flow's repair after the
clock tree, with ``scan_en`` free and placement parasitics; r11's and
r12's are the flow's repair after global routing, with global-route
parasitics. The DRC column from r11 on is the detailed router's own count
at its last iteration. Overflow up to
r05 is global placement's estimate; r07's is the total of a global-route
probe on its placement and r09's the flow's own global route.

Records: ``r01_first_floorplan.rst``, ``r02_scan_enable_tree.rst``,
``r03_row_under_banks.rst``, ``r04_tap_cells.rst``,
``r05_flow_legalization.rst``, ``r06_clock_tree_hooks.rst``,
``r07_first_global_route.rst``, ``r09_first_pass.rst`` (r08 is described
there), ``r10_outline_probe.rst``, ``r11_scan_order.rst``,
``r12_bank_tracks.rst``, ``r13_first_gds.rst``, ``r14_clean_run.rst``,
``r15_bank_tracks.rst``, ``r16_clean_rerun.rst``, ``r17_clock_padding.rst``,
``r17_bank_pin_trial.rst``, ``r18_trials.rst``, ``r19_closing_run.rst``,
``r20_closing_run.rst``, ``r21_closing_run.rst``,
``r22_closing_run.rst``, ``r23_closing_run.rst``,
``r23_clock_leaf_trial.rst``, ``r24_closing_run.rst``,
``r25_padding_trials.rst``, ``r26_release_rebuild.rst``,
``r27_clock_trace.rst``, ``r28_matched_clock_tree.rst``,
``r30_release_run.rst`` (r29 and trial t1 are described there),
``r31_repair_run.rst``, ``r34_antenna_rounds.rst`` (r32, r33 and trials
t2 to t5 are described there).
r18's area is trial s2_nf's synthesis, and its overflow that of trunk T4's
global route on r17's placement (the trials at a density of 0.55
overflowed). r19's
stages before global routing ran at ab72985. r13's to r17's and r19's WNS
and hold are sign-off's (setup at ss, hold at ff), and
their DRC column is the router's count; the kit's KLayout deck found no
marker in any of them. r24's to r26's, r28's and r30's WNS and hold are sign-off's too, and their
DRC column sign-off's count of router violations. r27 built nothing. r29's
overflow is its global route's. r32 was stopped in sign-off and r33 after
routing, so neither has sign-off's figures; r34's are sign-off's.
