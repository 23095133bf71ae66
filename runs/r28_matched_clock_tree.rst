r28: matched clock tree
=======================

Run r28 builds the ``clk`` tree of "Specification of bgs", section "Clock
tree", at commit 01e6884. The tree was developed in trials m1 to m8 on run
r26's placed database (release 1.0's placement, repeated figure for
figure), each taken through the tree step and global routing of the flow
with 8 threads, and judged by ``scripts/check_clock_tree.sh``'s script with
parasitics from global routing. The placement of these trials is the same
as release 1.0's, so every difference below comes from the tree.

Trials
------

The first trees were probed on the placed database alone, with the tree
built and timed on placement parasitics (the platform's 0.215 fF/um clock
wire, which overstates routed clock nets by about a quarter, record r27).

===========================================  ==========  ========  =============
Tree                                         Insertion   Skew      Parasitics
                                             (ns)        (ns)
===========================================  ==========  ========  =============
Four-way junctions, up to 8 ``clkinv_16``    3.622       0.836     placement,
in parallel on one net, gates for up to                            unpadded
120 registers with leaves of 16
One inverter an arm, taps of 12 heads        3.910       1.306     placement,
                                                                   unpadded
One inverter an arm, taps of 8 heads         3.379       0.780     placement,
                                                                   unpadded
===========================================  ==========  ========  =============

Inverters in parallel were dropped, because OpenSTA times tied outputs as
separate drivers: the stage after the root's 14 parallel inverters slewed
1.8 ns at its far end in the probe. The trials that followed ran the
flow's tree step and global routing.

=====  ===================================================  =========  =======  ========
Trial  Change                                               Insertion  Skew     Padding
                                                            (ns)       (ns)     buffers
=====  ===================================================  =========  =======  ========
m1     Parallel inverters, gates for 90 registers           stopped    --       2,139
m2     One inverter an arm, taps of 8, one leaf a gate,     3.754      1.030    510
       padding aimed at placement
m3     Padding aimed at two global routes                   3.785      0.924    675
m4     Padding chains that end in a ``clkbuf_8``            failed     --       --
m5     m4 and arms sized from ``clkinv_16`` to ``_4``       3.432      0.511    920
m6     m5 without the sizing                                3.442      0.649    738
m7     m5 and early taps slowed by a smaller inverter       3.418      0.438    920
m8     m7 with leaves of at most 100 um                     3.596      0.493    --
m9     m7 with gates for 120 um and leaves of 100 um        3.573      0.511    --
m10    m7 with a ``clkbuf_16`` leaf for spread registers     3.415      0.490    --
m11    m10 with the tap pass aimed at the latest register   3.691      0.766    --
=====  ===================================================  =========  =======  ========

Insertion delay and skew are those of ``clk`` at the end of the flow's
global route step. m1 was stopped in the tree step's repair: the gates'
enable nets, which reached up to 259 gate copies, took 22.6 ns, and the
step now buffers them before its timing repair. m2 and m3 padded with
``clkbuf_2`` chains, and a chain in front of a tree inverter (0.038 pF)
ended 0.5 ns late, so the latest registers of m3 sat behind padding. m4
stopped on a script error in that change. In m5 the first padding pass no
longer moved the latest register (3.279 ns before and after). The sizing
took the skew from 0.649 ns (m6) to 0.511 ns (m5). m7's tap pass slowed
126 taps and took it to 0.438 ns. Run r28 builds m7.

Tree step and global route against release 1.0
----------------------------------------------

Both trees are on the same placement: release 1.0's as run r26 built it,
and m7's. Figures are at the slow corner with parasitics from global
routing, the slews at the typical corner where marked, from
``scripts/clock_tree.tcl``, ``runs/r28_clock_slews.tcl`` and
``runs/r28_common_path.tcl``.

=============================================  =====================  ====================
Figure                                         Release 1.0 (r26)      Matched tree (m7)
=============================================  =====================  ====================
``clk`` insertion delay                        4.596 ns               3.418 ns
``clk`` skew                                   0.751 ns               0.438 ns
Largest trunk part, with padding (budget 2.2)  4.067 ns               2.824 ns
Largest gate part (budget 0.5)                 0.698 ns               0.488 ns
Largest leaf part (budget 0.5)                 1.165 ns               0.391 ns
Slowest tap stage                              0.45 to 0.67 ns        0.532 ns
                                               (trunk stages, r27)
SRAM clock pins                                4.116 to 4.378 ns      3.095 to 3.416 ns
Worst clock net pin slew                       1.211 ns               0.595 ns
                                               (a ``clk`` tap)        (an ``hclk`` tap)
Clock net pins over 0.75 ns                    197                    0
Worst flip-flop clock pin slew, typical        0.119 ns               0.152 ns
Flip-flop clock pins over 150 ps, typical      0                      32
Hold buffers, tree step and global route       2,565 and 337          1,740 and 140
Setup after global route repair                0.00 ns                0.00 ns
Global route overflow                          0                      0
Global route wire                              6.17 m                 6.31 m
=============================================  =====================  ====================

The trunk part is over its 2.2 ns budget in both trees. In m7 the latest
register's trunk (2.787 ns, ``u_intake/u_engine``) holds one padding
buffer of about 0.27 ns, so its eight inverter stages take about 2.5 ns.
Gate and leaf take 0.88 ns together against the 1 ns that the budget gives
them, so the insertion delay meets 3.5 ns with the trunk over. m7 has 32
flip-flop clock pins over 150 ps at the typical corner, where r26 had
none. The worst (152 ps) is a register of the AXI read unit's stream
buffer behind a leaf that spans up to 120 um. Trial m8 narrowed the leaves
to 100 um: no flip-flop clock pin was then over 150 ps at the typical
corner (worst 136 ps), but the heads rose from 2,392 to 2,941 (2,678
gates on ``clk``), and the tree missed both aims at global route
(3.596 ns, 0.493 ns). Trial m9 kept m7's gates and cut only their leaves
at 100 um, so that a gate drives one or two leaf buffers: no flip-flop
clock pin over 150 ps (worst 137 ps), but a gate with two leaves took up to
0.592 ns, and the tree ended at 3.573 ns and 0.511 ns. The worst leaves of
m7 were ``clkbuf_8`` leaves of 8 registers spread over about 120 x 110 um
(152 ps). Trial m10 gives a leaf a ``clkbuf_16`` where its registers'
box has a half perimeter over 150 um: no flip-flop clock pin over 150 ps
(worst 133 ps) at 3.415 ns, with 0.490 ns of skew. Trial m11 aimed m10's
tap pass at the latest register after the second padding pass (3.418 ns)
instead of the first pass's target (3.281 ns), and the slowed taps
overshot to 3.691 ns, so the tap pass keeps the lower aim. Run r28 keeps
m7's leaves.

The worst setup path of ``clk`` at global route in m7 (+0.055 ns, from
``u_cache/lead[1]`` to ``u_mapper/u_span/count[2]``) shares its clock path
down to the repeater ``clk_root_1_1_repeat`` (1.605 ns of 3.229 ns at the
launch register) and gets 0.153 ns of reconvergence credit. The worst hold
path of the report (``u_mapper/u_quot`` to ``u_mapper/u_span``, +0.561 ns)
shares its clock path down to ``clk_root_1_1_1_drive`` and gets 0.177 ns.

The growth from global route to the final database that C1 asks the aims
to allow for was measured on release 1.0 in record r27: the insertion delay
fell by 0.077 to 0.273 ns and the skew grew by 0.035 to 0.052 ns. The aims
are therefore 3.527 ns of insertion delay (3.5 ns less the smaller fall
and 0.05 ns) and 0.45 ns of skew. m7 is inside both.

Run r28
-------

``make signoff CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout at
01e6884, on 8 threads, started at 21:16 and reached the final database at
22:38. A first start at 4f4c396 (trial m5's tree, 0.511 ns of skew at global
route, outside the aim) was stopped in global routing, and the run was
started again once m7 had met both aims.

.. image:: r28_layout.png

The picture is the base revision's GDS, drawn by ``scripts/gds_picture.py``.

Base revision: ``SIGNOFF FAIL bgs (not signed off): 27 passed; failed:
rtl``. Every other check passed, among them ``slack`` (setup +0.369 ns at
ss, hold +0.094 ns at ff, in both modes), ``clocks`` (clock pin slew
145.2 ps at tt against 150 ps, port register skew 0.186 ns), ``electrical``
under the new clock transition limit, ``equiv``, ``gatesim``, DRC, LVS,
antenna and IR drop (1.077%). Power is 139.1 mW (r24: 137.5 mW), 29.4 mW of
it in the clock network.

``rtl`` stopped with an error: ``nothing behind [[retimed]] changed in the
random cycles (u_mapper.u_span.grp_inside[0], u_mapper.u_span.grp_inside[1],
u_mapper.u_span.grp_inside[2] and 65 more); check the design's clocks and
each reset's level``. In r26 the same check passed, with 6 of those
registers noted as never changed in its random cycles. The synthesised
netlist is the same as r24's (55,840 cells), ``equiv`` proves the final
netlist equal to it, register by register with each clock and edge, and the
bench passes on the final netlist (``gatesim``). What differs is the final
netlist's clock network, whose clock now passes 8 inverters, gate copies
and sized inverters. The cause was not found in this run, and the item
stands open in ``signoff/pending``.

Every own check passed on the base database: ``scripts/check_clock_tree.sh``
(CLOCK TREE PASS, with its four faults caught), ``check_outline.sh``
(45.20%), ``check_reset_x.sh``, ``check_latency.sh`` and ``scan_shift.sh``.

=========================================  ===========  ==========  ==========
Figure, slow corner                        r24 (final)  m7 (global  r28 (final)
                                                        route)
=========================================  ===========  ==========  ==========
``clk`` insertion delay (limit 3.5 ns)     4.323 ns     3.418 ns    3.244 ns
``clk`` skew (limit 0.7 ns)                0.786 ns     0.438 ns    0.507 ns
``clk`` mean arrival                       3.906 ns     3.239 ns    3.006 ns
Largest trunk, gate and leaf parts         3.598,       2.824,      2.619,
                                           0.700,       0.488,      0.460,
                                           1.123 ns     0.391 ns    0.388 ns
SRAM clock pins                            3.765 to     3.095 to    2.834 to
                                           4.037 ns     3.416 ns    3.198 ns
``hclk`` insertion delay, skew             2.387,       --          2.586,
                                           0.215 ns                 0.283 ns
Setup, hold (sign-off)                     +0.283,      --          +0.369,
                                           +0.070 ns                +0.094 ns
=========================================  ===========  ==========  ==========

Both ``clk`` limits are met on the final database, by the project's check
with the flow's extraction. Against m7's global route on the same placement,
the insertion delay fell by 0.174 ns and the skew grew by 0.069 ns. Record
r27 measured a fall of 0.077 to 0.273 ns and a growth of 0.035 to 0.052 ns
on release 1.0, so the skew grew 0.017 ns more than that. The latest
register (``u_cache/u_pano``, 3.244 ns) sits behind two padding buffers
and the earliest (``u_mapper/u_numer``, 2.737 ns) behind none, so the
spread at the ends comes from the padding, as in release 1.0, but within
0.51 ns. The trunk part is still over its 2.2 ns budget (2.619 ns with
padding), and gate and leaf parts are inside theirs.

ECO revision: ``SIGNOFF FAIL bgs_eco (not signed off): 28 passed;
failed: rtl``, the same error as the base. ``frozen`` passes, with 36 port
buffers added, none removed, resized or moved, and 72 nets routed again;
setup and hold are the base's (+0.369 ns, +0.094 ns). The ECO's own timing
read both corners with 0 routed nets unannotated. Every own check of the
ECO passed: ``check_eco_share.sh`` (48 cells changed with the router's
diodes, 0.063%), ``check_eco_flops.sh``, ``check_eco_pins.sh``, and the
clock tree (the base's figures), outline and scan shift on the ECO
database. ``make handoff eco-handoff`` in the same checkout then gave
HANDOFF PASS for both revisions, each corner's Liberty written in a
session of its own. The run
wrote its figures to ``runs/signoff.csv`` (``SIGNOFF_ARGS=--record``), which
the head now holds in place of r24's.

Probes of the rtl error
-----------------------

Each probe ran ``signoff run signoff/bgs.toml --only rtl`` in a checkout of
its own, without the ``signoff/pending`` row, whose ``build/`` held the
run's ``1_2_yosys.v`` and views and, as ``6_final.odb``, a database that
``runs/r28_rtl_probe.tcl`` wrote (``BGS_PROBE`` = ``pin_inverters`` or
``trunk_inverters`` on r26's database, or ``padding``, ``gate_copies``,
``leaves`` or ``heads`` on r28's). E1 to E8 were run from earlier scripts
that made the same changes, E9 from this one. They show what does not cause the error.

=====  ===============================================  =====================
Probe  Database                                         rtl
=====  ===============================================  =====================
E1     r26's final database, its pin buffer replaced    passes, 6 registers
       by two ``clkinv_16`` in series                   behind [[retimed]]
                                                        unchanged, as in r26
E2     r28's, its 1,004 padding buffers bypassed        same error
E4     r28's as built, run again                        same error
E5     r28's, its 2,106 gate copies merged into their   same error
       original gates
E6     r28's, its 2,392 leaf buffers bypassed           same error
E8     r28's, its 246 head buffers of ungated           same error
       registers and SRAM pins bypassed
E9     r26's, each of its 68 ``clk`` trunk buffers      passes, as in r26
       replaced by two ``clkinv_16`` in series
=====  ===============================================  =====================

A trunk of inverters (E9), the padding, the gate copies, the leaf buffers
and the head buffers alone do not cause it, and the error repeats.

Probes E10 to E44 ran the same way, each on 4, 5 or 7 threads, with
``runs/r28_rtl_probe.tcl`` (``BGS_PROBE`` as named below; each database
that the script writes was compared with the probe's by its netlist from
``write_verilog``, and they are equal) or with a database of an earlier
stage of r26 or r28 copied in as ``6_final.odb``. E17 and E18 (r28's
tree-step and global-route databases) were stopped once E16 had failed.

=====  ===============================================  =====================
Probe  Database                                         rtl
=====  ===============================================  =====================
E10    r28's, 2,626 nets renamed (``rename_nets``)      same error
E11    r28's, 1,945 instances renamed                   same error
       (``rename_insts``)
E12    r28's, its 16 ``bufbuf_16`` (scan enable tree,   same error
       none in r26) made ``buf_16`` (``swap_bufbuf``)
E13    r28's, ``a32o_4`` and ``mux4_4`` made the        same error
       smaller size (``swap_data``)
E14    r28's, all 2,104 buffers and inverters of the    same error
       ``clk`` tree taken out, the 4,288 sinks on the
       pin's net (``clk_tree_removed``)
E15    r26's, the same: 2,112 cells out, 2,917 sinks    passes, as in r26
E16    r28's placed database (``3_place.odb``)          same error
E19    r26's placed database                            same error
E20    r28's globally placed database                   same error
       (``3_3_place_gp.odb``)
E21    r28's floorplan (before the scan chains)         fails: 216 registers
                                                        of the RTL unmatched
E22    r26's, 1,677 instances renamed                   passes, as in r26
E23    r26's, 2,144 nets renamed                        passes, as in r26
E24    r26's tree-step database (``4_cts.odb``)         same error
E25    r26's global-route database                      passes, as in r26
       (``5_1_grt.odb``)
E26    r26's, its 540 gate copies merged                passes, as in r26
E27    r28's, one ``buf_2`` ahead of the output         same error
       ``m_axi_awvalid`` (``extra_buffers``)
E28    the same with two                                same error
E29    the same with three                              same error
E30    r28's, its 1,880 hold buffers bypassed           same error
E31    r28's, 6,349 repair and input buffers bypassed   same error
E32    r28's, its 8,007 antenna diodes removed          same error
E33    r28's, one ``clkbuf_2`` made ``clkbuf_1``, the   same error
       one type that only r26's passing ones hold
E34    r26's, its one ``clkbuf_1`` made ``clkbuf_2``    passes, as in r26
E35    r26's tree-step database with the 1,489 cells    same error
       that its global-route step resized given those
       sizes (``resize_list``, list
       ``r26_grt_resizes.txt``)
E36    r26's, its 2,902 hold buffers and 5,902 repair   passes, 6 registers
       and input buffers bypassed, its 7,802 diodes     unchanged
       removed (``hold_buffers``, ``repair_buffers``,
       ``diodes`` in turn)
E37    r26's tree-step database, the same (2,565 and    same error
       5,335 buffers bypassed, no diodes there)
E38    r28's, six pairs of interchangeable gate         same error
       inputs swapped (``pin_swaps``, list
       ``r28_final_swaps.txt``)
E39    r26's tree-step database, the inputs of the      passes, 6 registers
       nine gates that its global-route step swapped    unchanged
       swapped the same way (list
       ``r26_grt_swaps.txt``)
E40    E35 and E39 together                             passes, 6 unchanged
E41    r26's tree-step database, one of those swaps:    passes, 16 unchanged
       the NOR4 ``u_cache/_4225_`` (A, C)
E42    the same, two: ``u_mapper/u_span/_3200_``        passes, 40 unchanged
       (B1, C1) and ``_3207_`` (A1, A2)
E43    the same, four: ``u_cache/_2884_``, ``_3085_``,  same error
       ``_4048_`` and ``_4136_``
E44    the same, two: the NAND3 ``u_axi/u_read/_748_``  passes, 5 unchanged
       (B, C) and the XOR2 ``u_mapper/u_walk/_2050_``
       (A, B)
=====  ===============================================  =====================

The lists are in ``runs/r28_probe_lists``: ``r26_grt_resizes.txt`` and
``r26_grt_swaps.txt`` were written by ``runs/r28_resize_list.py`` (without
and with ``--swaps``) from the ``write_verilog`` netlists of r26's
``4_cts.odb`` and ``5_1_grt.odb``; ``r28_final_swaps.txt`` holds the six
of those nine swaps that r28's final netlist has in the tree-step order,
picked by comparing the netlists by hand. E41 to E44 took the lines of
``r26_grt_swaps.txt`` that name their gates (``grep``). The stripped
netlists of E36 and E37 differ in the sizes of 995 cells, the nine swaps
and eight buffers whose names the bypass patterns do not match.

What the probes show:

- The clock network is not the cause: r28's netlist fails with no ``clk``
  tree at all (E14), and r26's passes with none (E15).
- r28's placed database fails (E16), and so does r26's (E19), whose
  netlist is r28's placed netlist but for the order in which it declares
  four nets (sorted, the two files that ``write_verilog`` writes are
  equal). r26's tree-step database fails too (E24), and its
  global-route database passes (E25). Between those two stages r26's flow
  only added buffers, hold buffers and antenna diodes, resized cells and
  rewired buffer trees; ``equiv`` proves r26's final netlist, and r28's,
  equal to the same synthesised netlist. "Specification of bgs" records the
  same error on the synthesised and the globally placed netlists of an
  earlier synthesis (s5_abc), and a pass on the final netlist of the trial
  that followed it (a1).
- Names (E10, E11, E22, E23), the cell types that r28 holds and r26 does
  not (E12, E13, E33, E34), buffers and diodes (E27 to E32, E36, E37) and
  the sizes that r26's global-route step chose (E35) do not move the
  verdict either way.
- The order of interchangeable inputs does: on r26's tree-step database,
  which fails, swapping the two inputs of one NOR4 in the cache (E41), of
  two gates in the span mapper (E42), or of a NAND3 in the AXI read unit
  and an XOR2 in the walker (E44) each makes the check pass, with 5 to 40
  of the 68 registers left unchanged. Such a swap changes no function, so
  whether the random cycles reach the span mapper is a matter of chance
  in the netlist's form, not of the design's clocks or resets. Six such
  swaps on r28's netlist (E38) did not make it pass.

So the check's random cycles move the span mapper's group registers on
some netlists of this design and not on others that are proved equal to
them, and its hint (the clocks, each reset's level) does not hold here.
The row ``bgs*:rtl`` in ``signoff/pending`` is therefore a ``tool:`` row.
The flow was not changed to reach a netlist that passes: a swap chosen
for the check's sake would change nothing in the design. ``scripts/check_synth_release.sh`` stands in for
the check while the row is open: r28's synthesised netlist is release
1.0's byte for byte (SHA-256), ``equiv`` proves each of r28's final
netlists equal to it with each register's clock and edge, and release
1.0's final netlist passed ``rtl`` (runs r24 and r26). The script fails on
a copy of the netlist with one ``nand2_1`` made a ``nor2_1``
(``--fault``), and on a missing netlist.

Release bars
------------

``signoff run --release`` ran on r28's databases in a clean checkout at
13147bf (r28's flow, RTL and sign-off configurations; the ``rtl`` row of
``signoff/pending`` as a ``tool:`` row), on 8 threads, the base revision
first and the ECO revision after it:

::

    SIGNOFF FAIL bgs (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL bgs_eco (not signed off): 29 passed; failed: rtl; not applicable: lock, rebuilt, levels, faults

``rtl`` ended with the error above in both (1,786 s and 1,824 s), and
every other check passed at the release bars, ``record`` included
(against r28's figures in ``runs/signoff.csv``). ``rtl`` is the one item
that keeps release 1.1 from being marked.

Not measured
------------

The tree step's own report still shows the gates' enable nets at up to
21 ns (``4_cts_final.rpt``), although the step's ``repair_design`` buffered
158 nets; the global route step's repair buffers them, and setup there is
met. hclk keeps release 1.0's tree and was not measured against a limit.
