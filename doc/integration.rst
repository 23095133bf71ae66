Integration of bgs
==================

``bgs`` is a flat hard block of 3,117.42 x 2,083.52 um with 595 signal pins on
all four edges and its supply on met5 at the east and west edges. It
connects to the memory fabric by AXI4, to the pre-analysis engine by the
vector stream, to the reference store by the reference stream and to the
CPU by AHB-Lite. "Interface of bgs" defines what is seen at these ports.
This chapter gives what you need to place the block in the chip.

Pins
----

The pin centres of run r24's base revision, measured on its final
database, are given below; runs r30's, r31's and r34's (releases 1.1 to
1.3) are the same, pin for pin. Pins on the south and north edges are on met2,
those on the east and west edges on met3, reaching 0.485 um (met2) and
0.8 um (met3) in from the edge.

=====  ======================================  ===========================
Edge   Pins                                    Position (um)
=====  ======================================  ===========================
South  ``clk``                                 x = 1,458.4
South  ``rst_n``                               x = 1,777.7
South  ``m_axi_r*``                            x = 2,058.3 to 2,183.4
South  ``m_axi_w*``, ``m_axi_ar*``,            x = 2,494.4 to 2,742.8
       ``m_axi_aw*``, ``m_axi_b*``
East   ``vec_*``                               y = 1,135.9 to 1,182.2
West   ``ref_*`` (base revision)               y = 1,667.7 to 1,715.3
North  ``ahb_*``, ``irq``, ``hclk``,           x = 1,520.1 to 2,181.6
       ``hresetn``
North  ``scan_*``, ``test_mode``               x = 2,245.0 to 2,648.9
=====  ======================================  ===========================

``clk`` and the vector pins are held by pin constraints in the channels
named in "Specification of bgs", section Pins (``clk`` within x = 1,458 to
1,478 um, the vector pins within y = 1,135 to 1,185 um).

Clocks
------

==========  ========  =================  =====================================
Clock       Edge      Frequency          Notes
==========  ========  =================  =====================================
``clk``     South     78 MHz             Core, AXI, vector and reference ports
``hclk``    North     50 MHz             AHB-Lite and ``irq``, asynchronous
                                         to ``clk``
shift       Both      20 MHz             Scan shift on ``clk`` and ``hclk``
==========  ========  =================  =====================================

The specification allows 3.5 ns of ``clk`` insertion delay inside the block
and 0.7 ns of skew at the slow corner. Run r34's final database (release
1.3) has 3.045 ns on average (3.247 ns at most) and 0.447 ns of skew, so
both are met, and sign-off reads a mean arrival of 3.041 ns at the port
registers (release 1.2, run r31: 3.041 ns, 3.243 ns and 0.450 ns;
release 1.1, run r30: 3.055 ns, 3.313 ns and 0.534 ns). Release 1.0 (run r24) had 3.906 ns on average, 4.323 ns at
most and 0.786 ns of skew, both missed, with a mean arrival of 3.886 ns
at the port registers. The vector and reference
streams are synchronous to the pre-analysis engine and the reference store,
so you must balance their clock leaves with this insertion delay. The
timing model gives the exact figure of each revision.

Resets
------

===========  ============  ===========================  =========================
Reset        Assertion     Release                      Minimum length
===========  ============  ===========================  =========================
``rst_n``    Asynchronous  Any time, synchronized       8 ``clk`` cycles and
                           inside on ``clk``            4 ``hclk`` cycles
``hresetn``  Asynchronous  Synchronous to ``hclk``      2 ``hclk`` cycles
===========  ============  ===========================  =========================

Either reset can be asserted alone or together with the other, in any
state. ``rst_n`` is also the ARESETn of the AXI4 interface, so the fabric
port that ``bgs`` drives must be reset with it.

The length of ``rst_n`` covers the two-stage synchronizer on either clock
and the crossing handshake that the ``hclk`` side must end with an ERROR.

The length of ``hresetn`` follows from the register unit. When ``hresetn``
is asserted, the AHB side drops its request at once. The core sees the
request low within 3 ``clk`` cycles through its synchronizer and clears its
side of the handshake one cycle later. This must be complete before the
first ``hclk`` edge after the release, at which a new request can be made.
With 2 ``hclk`` cycles of reset, that edge comes at least 3 x 20 = 60 ns
after the assertion, while the core needs 4 x 12.82 = 51.3 ns. The margin
is 8.7 ns at the nominal clocks. If you run ``clk`` slower than 78 MHz, you
must lengthen ``hresetn`` to match.

Port budgets
------------

A port's budget is the input or output delay outside the block, as a
share of the port clock's period, counted from the mean clock arrival at
the block's port registers. Your logic and wires up to the pin may use that
share, and the block meets timing in the rest. Minimum delays are 0. The
budgets assume a ``sky130_fd_sc_hd__buf_4`` driving each input and 10 fF on
each output.

================================================  ======  ======  ============
Ports                                             Clock   Budget  Outside (ns)
================================================  ======  ======  ============
``vec_*``                                         clk     40%     5.13
``m_axi_*``                                       clk     45%     5.77
``ref_*``                                         clk     40%     5.13
``ahb_*``                                         hclk    50%     10.0
``irq``, ``hresetn``, ``scan_in[7]``,             hclk    40%     8.0
``scan_out[7]``
Other scan and test ports                         clk     40%     5.13
Every port in shift mode                          both    40%     20.0
================================================  ======  ======  ============

``rst_n`` is asynchronous and is bounded only by a 10 ns maximum delay to
the reset synchronizer. The ECO revision changes the budgets of the
reference outputs and the AXI read channel, as described under "Revisions"
below.

Supply
------

VDD and VSS enter the block at the east and west ends of its met5 straps,
which are 4 um wide at a pitch of 54.4 um for each net. You must connect
every strap end on both edges. The block uses met5 across its whole area,
so no chip wire can cross it.

The block's static IR drop is held within 2% of 1.6 V, or 32 mV a rail,
measured from these pins. The drop of the chip's grid up to the pins adds
to it, so it must come out of the chip's own share. Sign-off of run r34
reads 139.4 mW at ss with the bench's workload activity (83.6 mW of it in
the SRAMs, 8 mW each, an estimate from the specification), or 87 mA at
1.6 V, and a drop of 17.2 mV (1.078%) on VDD and 16.9 mV on VSS (release
1.1, run r30: 139.6 mW, 17.3 mV on VDD).

Scan
----

=============  ==========  ==================================================
Chains         Clock       Contents
=============  ==========  ==================================================
0 to 6         ``clk``     Every ``clk`` flip-flop, in seven equal chains
7              ``hclk``    Every ``hclk`` flip-flop (the AHB side of the
                           register unit)
=============  ==========  ==================================================

Chains are stitched by placement after global placement. The flip-flops
are taken in 56 horizontal bands, left to right and right to left in turn,
so neighbours on a chain lie about 15 um apart. Each of the 16 scan ports
meets its chain through one ``buf_4`` placed at the port (since run r14).
The flow writes the order
to ``scan_chains.txt`` in its results. In shift mode you
hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at 20 MHz.
``scan_en`` drives the ``SCE`` pin of every clock gate, so every gated
clock runs during shift. ``test_mode`` makes the reset synchronizer pass
``rst_n`` straight through, so the tester controls the core reset directly.
In function, tie both to 0.

Memory layout
-------------

The block reads and writes external memory only in INCR bursts of four
16-byte beats that never cross a 4 KB boundary. Software must set up the
memory as follows:

- ``CUR_BASE`` is 64-byte aligned. The current frame is planar, luma then
  Cb then Cr, with a line stride equal to the plane width, and takes
  1.5 x W x H bytes (3.13 MB at 1920 x 1088).
- ``PANO_BASE`` is 1 KB aligned. The panorama takes 1.5 x TW x TH KB for
  ``PANO_SIZE`` of TW by TH tiles, both even and at most 128 (24 MB at
  most).
- The panorama is cleared to 0 before the first frame, because 0 marks a
  sample that was never written.

Reads use IDs 0 and 1, and the fabric may interleave their beats. Writes
use ID 0. ``m_axi_rready`` and ``m_axi_bready`` stay high while the core is
out of reset, so the block never stalls the R and B channels.

Revisions
---------

``bgs`` is delivered in two revisions with the same RTL, netlist function,
clock tree, macros and grid. The base revision is the flow's routed
database. The ECO revision is that database after ``eco/eco.tcl``, which
moves the reference port to the north edge for the late change and adds a
``buf_4`` under each moved pin. No cell of the base moves. Both have
the same outline, supply pins, resets and scan chains, so the sections
above hold for both, except for the rows below.

===================================  ============================  ===========================
Item                                 Base revision                 ECO revision
===================================  ============================  ===========================
``ref_*`` pins                       West edge, met3, y = 1,667.7  North edge, met2, x = 230.23
                                     to 1,715.3 um                 to 391.23 um, about 4.6 um
                                                                   apart
``ref_*`` pin order                  As placed by the flow         West to east: ``ref_ready``,
                                                                   ``ref_valid``, ``ref_first``,
                                                                   ``ref_last``, ``ref_data[0]``
                                                                   to ``ref_data[31]``
``ref_valid``, ``ref_first``,        40%                           50%
``ref_last``, ``ref_data`` output
budget
``ref_ready`` input budget           40%                           40%
``m_axi_arready``, ``m_axi_rvalid``  45%                           55%
``m_axi_rdata``, ``m_axi_rid``,
``m_axi_rresp``, ``m_axi_rlast``
input budget
Sign-off configuration               ``signoff/bgs.toml``          ``signoff/bgs_eco.toml``
Constraints                          ``flow/bgs.sdc``              ``eco/bgs_eco.sdc``
Results folder (``FLOW_VARIANT``)    ``base``                      ``eco``
===================================  ============================  ===========================

Every other pin, including ``m_axi_rready`` at 45%, is the same in both.

Choose the revision by the chip floorplan. If the reference store stands
beyond the block's north edge, use the ECO revision. It also serves a
memory fabric with one register slice removed, because its AXI read inputs
are timed with 55% of the period outside. If the reference store stands
west of the block and the fabric keeps its register slice, use the base
revision. The base revision is timed only against 45% on the AXI read
inputs, so a fabric without the slice needs the ECO revision.

Measured figures
~~~~~~~~~~~~~~~~

Both revisions' figures come from run r34 (release 1.3): sign-off and the
own checks on each revision's final database, from ``make signoff`` at
4d15cb9's flow on run r32's global routes (record r34). Release 1.2's
(run r31, 17ea098) are beside them.

============================================  ==================  ==================  ==================
Figure                                        Base revision       ECO revision        Base revision
                                              (r34)               (r34)               (r31, release 1.2)
============================================  ==================  ==================  ==================
Sign-off verdict                              PASS (``bgs``)      PASS (``bgs_eco``)  PASS (``bgs``)
Setup slack, worst mode and corner            +0.466 ns           +0.181 ns           +0.467 ns
Hold slack, worst mode and corner             +0.124 ns           +0.124 ns           +0.121 ns
``clk`` insertion delay, max at ss            3.247 ns            3.247 ns            3.243 ns
``clk`` skew at ss                            0.447 ns            0.447 ns            0.450 ns
Nets over the antenna ratio                   0                   0                   0
Router and DRC violations                     0                   0                   0
Pins over the slew or load limit              0                   0                   0
Power at ss, workload activity                139.4 mW            139.4 mW            139.4 mW
Static IR drop, VDD                           17.2 mV (1.078%)    17.2 mV (1.078%)    17.2 mV (1.078%)
Standard cells added, resized or moved                            42 of 77,158
                                                                  (0.054%)
Nets routed again                                                 72
============================================  ==================  ==================  ==================

The ECO revision's worst setup path is the ``ref_ready`` input into the
reference output unit, under its input budget (release 1.2: the same
input, +0.202 ns).

On the ECO revision, sign-off's ``sdc`` check reads the budgets of the
revision table, and ``frozen`` finds no change to the clock tree, the
logic, the ports, the outline, the pins other than ``ref_*``, the place of
any cell, or met5 and its vias. The 42 changed cells of run r34 are the
36 buffers under the new pins and 6 antenna diodes on their new wires.

Balance the leaves of the pre-analysis engine and the reference store
against the ``clk`` insertion delay of the revision that you use, 3.045 ns
on average and 3.247 ns at most at ss in release 1.3 (sign-off's mean
arrival at the port registers is 3.041 ns), within the specification's
3.5 ns. The ECO does not touch the tree, so both revisions have the same
one.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the base revision's views into ``build/handoff``
and ``make eco-handoff`` the ECO revision's into ``build/handoff_eco``
(``scripts/handoff.sh``). They are built from the final databases and are
never committed. Release 1.3's views were written from run r34's
databases (HANDOFF PASS for both revisions).

==============================  =====================================================
File                            Content
==============================  =====================================================
``bgs.odb``                     The routed database, as signed off
``bgs.gds``                     The layout, as signed off
``bgs.lef``                     Abstract: pins, and obstructions on li1 to met5
``bgs.v``                       Netlist, without taps, fill and decap cells
``bgs.sdc``                     The revision's constraints as the timer read them
``bgs.spef``                    The flow's extraction (nominal RC), whose net names
                                match ``bgs.odb`` and ``bgs.v``
``bgs_CORNER.spef``             Sign-off's extraction at each corner (ss with the
                                maximum, tt with the nominal and ff with the minimum
                                RC rules); ``DIVIDER |``, names as in sign-off's copy
                                of the database, in which a ``/`` inside a net name
                                stands unescaped
``bgs_CORNER.lib``              Timing model at ss_100C_1v60, tt_025C_1v80 and
                                ff_n40C_1v95, each written in a session of its own
                                from that corner's sign-off SPEF, with no driving
                                cell on the inputs
``eco/``                        ECO revision only: the ECO's scripts and constraints
==============================  =====================================================

Each timing model is written with only its own corner loaded, because
with several corners loaded the fast model takes the slow clock-to-output
and hides hold misses at the chip level. The SDC's ``set_driving_cell``
is left out of the model sessions, because the model would otherwise count
the ``buf_4`` into every input arc and clock tree path; the chip's own
drivers then time the ports. ``scripts/handoff.sh`` reads the LEF and every
model back and fails if a timed port has no arc, a clock pin has no tree
path, or a SPEF net is not found in the database.

The SRAM macros have only a typical Liberty view, so every model's paths
through an SRAM use the typical SRAM delays at all three corners: figures
that rest on them are estimates.
