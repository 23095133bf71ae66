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
m8     m7 with leaves of at most 100 um                     see below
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
buffer behind a leaf that spans up to 120 um. Trial m8 narrows the leaves
to 100 um for that.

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

Not measured
------------

The tree step's own report still shows the gates' enable nets at up to
21 ns (``4_cts_final.rpt``), although the step's ``repair_design`` buffered
158 nets; the global route step's repair buffers them, and setup there is
met. hclk keeps release 1.0's tree and was not measured against a limit.
