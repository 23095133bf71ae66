r27: trace of release 1.0's clock tree
======================================

Run r27 traces release 1.0's ``clk`` tree stage by stage at the slow corner
(ss_100C_1v60) on run r26's databases, which repeat run r24 figure for
figure, and measures the stages that the next tree can be built from. The
design is loaded as ``scripts/clock_tree.tcl`` loads it, so every tree
figure includes the SDC's 5% late derate. The final database is timed with
``6_final.spef``, which the project's clock check reads. Sign-off's ss
extraction loads on it with 156 data nets unmatched (names with ``$``) and
every clock net matched, and its figures are given beside.

You can repeat the run from the checkout, with ``BUILD`` set to r26's build
folder::

  export BGS_VIEWS=$BUILD/views BGS_ODB=$BUILD/flow/results/sky130hd/bgs/base/6_final.odb
  BGS_SPEF=${BGS_ODB%.odb}.spef openroad -exit -no_init -threads 4 runs/r27_clock_trace.tcl
  OUT=/tmp/stages openroad -exit -no_init -threads 4 runs/r27_stage_delay.tcl

Where the time goes
-------------------

Padding sets the insertion delay. The latest pin stands only 1,679 um from
the pin, behind seven ``clkbuf_2`` padding buffers (1.751 ns), and the
farthest heads by 1.1 to 1.6 ns. Less its padding the farthest SRAM head
(``clk_macro149``, 3,573 um) arrives at 2.36 ns and the farthest register
group (``clk_group130``, 2,911 um) at 2.76 ns. Every
``clkbuf_16`` trunk stage that drives a rib or spine line of 0.9 to 1.4 mm
takes 0.45 to 0.67 ns, and each padding buffer 0.16 to 0.36 ns.

======================================  ======  =====  ============  =====  =====  =====
Path (register or head)                 Head    Trunk  Padding       Head   Leaf   Total
                                        (um)    (ns)   (ns, cells)   (ns)   (ns)   (ns)
======================================  ======  =====  ============  =====  =====  =====
Latest, ``u_axi`` stream FIFO entry 30  1,679   1.593  1.751, 7      0.379  0.600  4.323
Earliest, ``u_solver`` sequencer        1,730   2.249  1.042, 5      0.245  0      3.536
``clk_macro149`` (sums array, clk1)     3,573   2.106  1.581, 7      0.250  0      3.936
``clk_macro147`` (sums array, clk1)     3,116   2.165  1.395, 7      0.244  0      3.803
``clk_group130`` (sums registers)       2,911   1.934  1.071, 5      0.306  0.519  3.830
``clk_group133`` (sequencer)            2,849   1.880  1.254, 5      0.260  0.506  3.900
======================================  ======  =====  ============  =====  =====  =====

Head distance is Manhattan from the ``clk`` pin at (1,458.4, 0.2) um.
Trunk runs from the port to the head input less any padding on the way, and
leaf from the head output to the register. The four heads are the
farthest, one for each tap. With sign-off's ss extraction the same paths
take 4.519, 3.716, 4.110, 3.970, 3.995 and 4.084 ns.

The latest path, with each padding chain on one line:

=====================================  ==========  =====  =====  =====
Stage (cell driving)                   Master      Load   Wire   Delay
                                                   (pF)   (um)   (ns)
=====================================  ==========  =====  =====  =====
port wire                              --          --     --     0.041
``clkbuf_pin_clk``                     clkbuf_16   0.215  1,410  0.452
``clk_row1_east``                      clkbuf_16   0.255  1,317  0.673
``clock_delay_739`` to ``_743``        5 clkbuf_2  --     94     1.171
``clk_row1_east_tap3``                 clkbuf_16   0.138  641    0.427
``clock_delay_770``                    clkbuf_2    0.014  38     0.324
gate ``g_entry[30].u_gate_part12``     sdlclkp_4   0.017  39     0.379
``clkbuf_0_...entry_clk_part12``       clkbuf_16   0.035  151    0.279
``clock_delay_771``                    clkbuf_2    0.014  32     0.256
``clkbuf_1_1__f_...entry_clk_part12``  clkbuf_16   0.063  313    0.321
=====================================  ==========  =====  =====  =====

The farthest head, ``clk_macro149``:

=====================================  ==========  =====  =====  =====
Stage (cell driving)                   Master      Load   Wire   Delay
                                                   (pF)   (um)   (ns)
=====================================  ==========  =====  =====  =====
port wire                              --          --     --     0.041
``clkbuf_pin_clk``                     clkbuf_16   0.215  1,410  0.478
``clk_spine_repeat1``                  clkbuf_16   0.161  921    0.538
``clock_delay_1``, ``_2``              2 clkbuf_2  --     32     0.493
``clk_row6_east``                      clkbuf_16   0.189  1,284  0.470
``clock_delay_3``, ``_4``              2 clkbuf_2  --     39     0.539
``clk_row6_east_repeat1``              clkbuf_16   0.039  194    0.298
``clk_row6_east_tap4``                 clkbuf_16   0.045  266    0.281
``clock_delay_5`` to ``_7``            3 clkbuf_2  --     45     0.548
``clk_macro149``                       clkbuf_4    0.008  7      0.250
=====================================  ==========  =====  =====  =====

Load is the pin and wire capacitance of the net that the cell drives, and
wire is that net's routed length. The stage delay runs from the cell's
input to the next cell's input.

From global routing to the final database
-----------------------------------------

``5_1_grt.odb`` carries its global routes as guides (68,258 nets), so the
check's ``estimate_parasitics -global_routing`` ran on them as stored, and
no global route was run again. Each row is ``scripts/clock_tree.tcl`` on
the database, with the logs in r27's own build folder.

==============  ========================  =========  =========  =========
Database        Parasitics                Insertion  Earliest   Skew
==============  ========================  =========  =========  =========
``4_cts``       placement estimate        4.579 ns   3.939 ns   0.639 ns
``5_1_grt``     global-route estimate     4.596 ns   3.845 ns   0.751 ns
``6_final``     ``6_final.spef``          4.323 ns   3.536 ns   0.786 ns
``6_final``     sign-off ss extraction    4.519 ns   3.716 ns   0.803 ns
==============  ========================  =========  =========  =========

From global routing to the final database the insertion delay fell by
0.273 ns (0.077 ns with sign-off's extraction) and the skew grew by
0.035 ns (0.052 ns). Most of the fall is in the trunk. On the path to
``clk_macro149`` the trunk stages take 2.313 ns at global routing and
2.106 ns final, and the padding 1.749 and 1.581 ns. ``clk_row6_east``
drives 0.280 pF in the estimate and 0.189 pF routed. The estimate takes
setRC's values per um, which hold for default width and spacing
(0.215 fF/um on met3), and the routed wide-rule ``clk`` nets measure
0.154 fF/um (0.173 fF/um in sign-off's extraction). Whether the estimate
accounts for the wide rule at all was not checked.

Stage delay against span
------------------------

Each stage drives a line of the given span on the clock wire rule into one
or two next stages of its own kind at the far end. The rule is met3 and
met4 at double width and spacing. Its resistance is the LEF's 0.047 ohm a
square over 0.6 um, or 0.0783 ohm/um. For its capacitance the part of
setRC's value that the LEF's area and edge terms leave is taken as
coupling and halved, and the area term is doubled, which gives
0.154 fF/um on met3 and 0.115 fF/um on met4. A span is half on each, so
0.134 fF/um. ``runs/r27_stage_delay.tcl`` writes the chains as a netlist
and a SPEF file with a 20-segment RC line for each span, and times them
with OpenSTA's default delay calculator, without derate (add 5% to compare
with the trace). A previous stage of the same kind drives the tested one
over a span chosen to give 0.22 ns of slew at its input. The timer takes
tied outputs as separate drivers, so a pair is timed as one of its halves
(one ``clkinv_16`` on a line of twice the resistance and half the
capacitance, into one inverter of each next pair). Delays are the mean of
both input edges, slews the worse edge at the next stage's input.

Delay and far-end slew (ns), previous stage giving 0.22 ns:

======  =============  =============  =============  =============  =============  =============
Span    clkinv_16                     2 clkinv_16                   clkbuf_16
(um)    1 next         2 next         1 next         2 next         1 next         2 next
======  =============  =============  =============  =============  =============  =============
200     0.173 / 0.097  0.202 / 0.130  0.164 / 0.087  0.193 / 0.119  0.315 / 0.087  0.324 / 0.097
400     0.194 / 0.119  0.222 / 0.152  0.175 / 0.098  0.204 / 0.131  0.343 / 0.123  0.350 / 0.134
600     0.214 / 0.142  0.243 / 0.178  0.187 / 0.109  0.216 / 0.143  0.369 / 0.160  0.376 / 0.171
800     0.235 / 0.168  0.264 / 0.204  0.198 / 0.120  0.227 / 0.155  0.396 / 0.198  0.403 / 0.209
1,000   0.256 / 0.195  0.285 / 0.231  0.209 / 0.132  0.239 / 0.169  0.422 / 0.236  0.429 / 0.247
1,200   0.277 / 0.222  0.307 / 0.255  0.221 / 0.146  0.251 / 0.184  0.448 / 0.274  0.456 / 0.285
1,500   0.309 / 0.260  0.338 / 0.297  0.238 / 0.168  0.269 / 0.207  0.487 / 0.330  0.494 / 0.342
======  =============  =============  =============  =============  =============  =============

Delay (ns) with one next stage, as the third of four stages at the same
span (input slew in parentheses), and at the routed 0.173 fF/um:

======  =============  =============  =============  =============  =============  =============
Span    Repeated                                     Routed C
(um)    clkinv_16      2 clkinv_16    clkbuf_16      clkinv_16      2 clkinv_16    clkbuf_16
======  =============  =============  =============  =============  =============  =============
200     0.114 (0.080)  0.099 (0.066)  0.262 (0.087)  0.179          0.167          0.324
400     0.147 (0.109)  0.116 (0.081)  0.305 (0.123)  0.205          0.181          0.358
600     0.179 (0.138)  0.133 (0.096)  0.346 (0.160)  0.232          0.195          0.391
800     0.212 (0.167)  0.151 (0.111)  0.387 (0.198)  0.258          0.209          0.425
1,000   0.245 (0.195)  0.168 (0.126)  0.428 (0.236)  0.285          0.224          0.459
1,200   0.278 (0.222)  0.187 (0.142)  0.469 (0.274)  0.312          0.239          0.491
1,500   0.328 (0.261)  0.215 (0.166)  0.527 (0.331)  0.351          0.261          0.538
======  =============  =============  =============  =============  =============  =============

Each mm of line adds about 0.10 ns to a ``clkinv_16`` stage, 0.055 ns to
a pair and 0.13 ns to a ``clkbuf_16``.

Not measured
------------

``hclk``, the fast corner and hold were not traced. The stage figures rest
on the Liberty tables and OpenSTA's RC reduction alone, with no SPICE run
and no placed or routed stage of the new tree.
