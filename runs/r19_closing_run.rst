r19: closing run with the new fill path, synthesis, outline and clock trunk
============================================================================

``make signoff CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout on 8
threads. Synthesis, floorplan, placement and the clock tree ran at ab72985.
Global routing then stopped inside timing repair::

  [ERROR GRT-0183] Net clk_row2_east_tap2_net: heap underflow during 3D maze routing.

The trunk's non-default rule (double width and spacing) caused it, as on
the trial before. 11fe476 takes the rule off for global routing and puts it
back for detailed routing; it changes only the hooks of global routing. The
same checkout was brought to 11fe476 and ``make signoff`` went on from
global routing, so the stages before it are those of ab72985, whose
inputs 11fe476 leaves unchanged. Every stage ran once in this checkout.

What changed against r17
------------------------

- The fill path at the read channel's rate and the larger panorama stream
  buffer (55,921 cells after synthesis, 17,486 flip-flops).
- Synthesis with the flow's default ABC script (r17: 87,144 cells).
- The outline set from the die-area goal: die 3,011.16 x 2,015.52 um
  (6,069,053 um2), core 2,994.60 x 1,999.20 um.
- The SRAM read registers placed beside their pins before global
  placement, and the AXI strip under the bank row held at a tenth of the
  density. Without the second, global routing kept 8,351 overflows in the
  strip (the first attempt of this run, stopped at global routing).
- Met4 blockages between the turned tile banks' edge pins.
- The clock trunk above the gates (trial T4 of r18).

Results
-------

=====================================  =====================  =====================
Figure                                 r17 (d93b13a)          r19
=====================================  =====================  =====================
Cells after synthesis                  87,144                 55,921
Cells in the final database            103,717                77,965
Cell area, final                       929,335 um2            1,024,080 um2
Utilization, cells, macros and taps    45.75%                 48.39%
Setup at ss (sign-off)                 -0.031 ns              met, 48 of 48 items
Hold at ff (sign-off)                  +0.084 ns              met
``clk`` padded at the tree step        6.02 ns                4.598 ns
Hold buffers after the tree            2,354                  2,010
Global route wire length               6.69 m                 6.30 m
Antenna diodes                         4,728 at global route  9,763 in all
Router violations after routing        766                    36 (9 in sign-off)
Violations at the tile banks           739                    0
Sign-off ``clocks``                    34 pins over 150 ps    passes
Sign-off ``lvs``                       4 shorts               passes
Sign-off ``antenna``                   passes                 3 nets over
Sign-off ``electrical``                passes                 90 slew, 3 load pins
Sign-off ``routing``                   187                    9 met4 spacing
=====================================  =====================  =====================

The router left no violation at the tile banks in any of its four passes
(9 after the first, 18, 27 and 36 after the three antenna rounds). Every
remaining marker lies on the bottom edge of ``u_solver/u_sums_hi``, an
upright macro whose met4 pins the router reaches by the same jog along the
edge that the banks' blockages now prevent::

  fail rules/Metal_Spacing/met4: 9 in build/signoff/bgs/routing/violations.txt:
  VSS and u_solver/u_sums_hi/net6884 at 2600.867 1122.807 um, ...

The antenna rounds took 171, 23 and 5 nets over the ratio and added 850
diodes and more in each. With 9,763 diodes in all, 90 pins (the diodes'
own pins on nets into the SRAMs) slew 2.03 ns against 1.5 ns at ss, and two
repair buffers in ``u_intake`` drive 426 fF against 353 fF::

  fail slew/func/ss_100C_1v60: 90 pins over; worst ANTENNA_8039/DIODE 2.027 ns (at most 1.5)
  fail antenna: 3 nets break an antenna rule: u_cache/u_bank3/net11714 on met4 at
  u_cache/u_bank3/u_macro/din0[7] (ratio 2422.00, at most 400.00), ...

The three nets over the ratio end on SRAM inputs. ``u_solver/u_sums_hi``'s
``dout1[27]`` carries 35.5 fF against the macro's 27.6 fF at tt and ff,
because its register stands beside the pin with a diode on the wire.

The flow's own final report shows -0.219 ns on ``scan_en`` into a scan
flop's ``SCE``, a path that exists only with ``scan_en`` free; sign-off
holds it in ``func`` and times it at 50 ns in ``shift``, where it passes.

Utilization is 48.39%, above the 45% to 47% that
``scripts/check_outline.sh`` holds, because the die is held to the
die-area goal (6,070,000 um2) that was derived from r17's area before the
fill path's change added about 95,000 um2 of cells.

Run times on 8 threads: synthesis 2 minutes, global placement 7, the tree
4, global routing 17, detailed routing with three antenna rounds 47, final
report 5.

Sign-off and own checks
-----------------------

Sign-off ran with ``--record`` (figures in ``runs/signoff.csv``)::

  SIGNOFF FAIL bgs (not signed off): 23 passed; failed: rtl, routing, antenna, drc, electrical

=====================  ==================================================
Check                  r19
=====================  ==================================================
``slack``              passes: setup +0.501 ns at ss, hold +0.096 ns at ff
``clocks``             passes: clock-pin slew 128 ps at tt, port skew 0.296 ns
``lvs``                passes
``ir``, ``power``      pass: 1.09% (17.4 mV) on VDD, 137.2 mW at ss
``goals``              passes: 228.1 Msample/s, die 6,069,053 um2
``routing``            9 met4 spacing at ``u_solver/u_sums_hi``
``drc``                5 m4.2 markers at the same pins
``antenna``            3 nets on SRAM inputs
``electrical``         90 slew pins, 3 load pins
``rtl``                68 registers unmatched, 128 SRAM inputs differ
=====================  ==================================================

``rtl`` failed for the first time. The unmatched registers are the span
mapper's ``grp_x``, ``grp_y`` and ``grp_inside`` and the cache's
``issue_valid``, registers without reset behind clock gates whose enable
gained ``| ~rst_n`` in b8e0ce9. Synthesis turned some of them into
flip-flops with a synchronous reset (``grp_x[42]$_SDFF_PP0_`` in the scan
netlist), which the check does not pair with the RTL's. ``equiv`` between
the synthesized and the final netlist and ``gatesim`` pass. The ``| ~rst_n``
terms answered a start state that only Verilator's two-state start
produces, and the bench now pulses ``rst_n`` once before its judged
resets, so taking them out again is the next step.

===============================  ==================================================
Own check                        r19
===============================  ==================================================
``scripts/check_clock_tree.sh``  fails: ``clk`` insertion 4.320 ns (max), 4.013 ns
                                 (mean), skew 0.737 ns; ``hclk`` 2.502 ns, 0.332 ns
``scripts/check_outline.sh``     fails: 48.39% against 45% to 47%
``scripts/check_latency.sh``     passes: 7 cycles on every one-cycle hit
``scripts/check_reset_x.sh``     passes
``scripts/scan_shift.sh``        passes: 8 chains, every bit matches
===============================  ==================================================

Each planted fault was caught. On the latest ``clk`` path the parts read
3.753 ns above the gate (trunk and padding), 0.668 ns in the gate and
1.110 ns in the leaf, with 4 buffers below the gate.

Not run
-------

Hand-off views were not built from this run.

ECO revision on this database
-----------------------------

``make eco`` was first started here at 21093d5 and stopped by hand in
detailed routing. ``eco/eco.tcl`` moved the 36 ``ref_*`` pins and their
port buffers and changed 37 cells (74 nets to route again)::

  eco: pins moved, ref_* outputs    setup slack 1.642 ns at slow
  eco: pins moved, AXI read inputs  setup slack 0.311 ns at slow
  eco: repaired, design setup slack 0.114 ns, hold slack 0.063 ns

Its first attempt stopped in ``repair_design`` (RSZ-3006 on a net into a
dont_touch macro pin), which works on the whole design and went after the
diode-loaded SRAM nets, so the ECO repairs setup only. Its second stopped
on one conb_1 padding miss of the base database (``u_intake/u_vector_store/
u_macro_242``), which the ECO now reports. Detailed routing from the DEF,
with pin-box guides for the 74 changed nets, held 1,629 violations from
the 4th to the 16th iteration and was stopped in the 18th. Most were met3
and met4 spacing on the clock trunk, whose non-default width the router
loses when it reads routed wires, and it then rips the trunk up.

``eco/eco_route.tcl`` now routes in the ECO's own database. Every net that
keeps its wires is held as special wiring for the router, with its wires,
vias and patches as boxes and its own wire detached, and gets that wire
back afterwards. The script compares every held wire before and after.
Only the changed nets' global routes are given. The base's stored pin
access is dropped, because the router segfaulted writing its own back
(``dbITerm::setAccessPoint``). The first trials showed two more traps. The
router destroys the wire of every net before it writes its own, special
nets included, which is why the wires are detached. The path iterator
leaves out the router's patches, so a new wire of the first full run came
0.035 um from a held patch (sign-off ``routing`` and ``drc``, m1.2), and
the patches are now held too. Where a new wire breaks a rule against a
held signal net, that net is routed again in a second pass::

  eco_route:  106 s: pass 1: 1 held nets at violations, to route again: {u_axi/u_read/u_stream_fifo/entries\[1709\]}
  eco_route:  163 s: 67484 held nets keep their wires, 1 routed again
  eco_route:  163 s: 0 router violations

In the first full run sign-off's ``slack`` failed by 0.022 ns on
``m_axi_arready`` at 55%, which ``eco/eco.tcl`` had seen at +0.311 ns on
the flow's SPEF, and 35 diode pins missed slew behind a buffer that the
repair had split off a scan enable net. ``eco/eco.tcl`` now times mode
``func`` on sign-off's parasitics of the base, keeps the platform's unused
cells out (a probe cell stopped global routing, GRT-0029) and repairs with
a 0.2 ns margin. The final run is the second::

  eco_route:   90 s: round 1, 2 nets over the antenna ratio
  eco_route:  159 s: 67484 held nets keep their wires, 0 routed again
  eco_route:  159 s: 0 router violations
  SIGNOFF FAIL bgs_eco (not signed off): 13 passed; failed: frozen, routing, antenna, drc, electrical

=========================================  ==================  ==================  ==================
Figure                                     DEF trial           First full run      Final run
=========================================  ==================  ==================  ==================
Router violations at the end               1,629 (stopped)     0                   0
Clock and trunk nets with new wires        not checked         0 of 5,886          0 of 5,886
Sign-off ``routing`` beyond the base's 9   not run             1 met1 spacing      0
Sign-off ``slack``                         not run             -0.022 ns           +0.049 ns
Slew pins beyond the base's 90             not run             35                  13
Sign-off ``frozen``                        not run             fails (except       fails (one cell
                                                               names nothing)      moved 16 um)
=========================================  ==================  ==================  ==================

The wires of every net were compared with the base database outside the
flow as well. Only the 74 rerouted nets differ, and all 5,886 clock nets
and the 78 nets with the trunk's rule are unchanged. ``antenna`` (the
base's 3 nets), ``routing`` (the base's 9 met4 markers at
``u_solver/u_sums_hi``) and ``drc`` (the base's 5 m4.2 markers) fail only
on the base's misses. ``electrical`` also fails on 13 pins of the moved
reference net ``net9703``, whose diodes stay on its old route (worst
1.690 ns at ``place9250/A``). ``frozen`` fails because the repair resized
``u_axi/u_read/u_ar_slice/place10374`` on the AXI read path and
legalization moved it by 16 um. The specification allows 3% of the cells
to move, but the ``[frozen]`` table keeps every base cell in place, and
without the resize the path misses setup by 0.022 ns. The ``[frozen]``
exception ``input*`` matched no change on this database and was removed.

The ECO's own checks pass on the final run, each with its fault caught:
50 of 77,965 cells added, resized or moved (0.064%), the port registers in
place on their leaves and chains, every ``ref_*`` pin on the north edge.
``scripts/scan_shift.sh`` passes. ``scripts/check_clock_tree.sh`` (4.320 ns,
0.737 ns) and ``scripts/check_outline.sh`` (48.39%) fail as on the base.
``make eco-own-checks`` stops before the outline and scan checks when the
tree check fails, so these two were run by hand with ``make -k``.

Not run on the ECO revision: the bench, coverage, mutants, gatesim,
``rtl``, ``crossings``, ``power`` and ``ir``, and the hand-off views.
