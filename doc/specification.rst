Specification of bgs
====================

``bgs`` keeps the whole field of view of a pan-tilt dome camera as a
panorama in external memory. For every 1080p30 4:2:0 frame it estimates the
global motion from the pre-analysis engine's block vectors, gives the
encoder the panorama warped into the current view as a reference, and then
blends the current frame's background back into the panorama. It is one
flat block in sky130hd with a 78 MHz core clock and seven SRAM macros.

The arithmetic is defined to the bit in "Arithmetic of the frame
operation", the ports and registers in "Interface of bgs", and the signals
between the units in "Units and their interfaces". Where this chapter and
those three differ, they win.

Frame operation
---------------

A frame passes through four phases:

#. Intake. Each block vector is tested against the homography predicted
   for the frame, and every accepted vector is added into the normal
   equations of the 8-parameter homography. A decimated subset of at most
   512 vectors is written to the vector store.
#. Solve. After the frame's last vector, the solver eliminates the 8 x 8
   system, tests the stored vectors again against the first solution,
   accumulates them again and solves a second time. It then composes the
   motion with the previous view mapping and forms the inverse mapping.
#. Warp pass. The span mapper walks the current view in blocks of 64 x 16
   samples, luma then Cb then Cr. The lanes filter panorama samples
   bilinearly, and the reference port carries four samples a beat in walk
   order.
#. Update pass. The span mapper walks the panorama tiles under the current
   view with the inverse mapping. The lanes filter the current frame, apply
   the background test against the stored panorama sample and blend the
   samples that pass. Each tile is written back whole.

Phases of consecutive frames overlap, because frame n+1's vectors arrive
while frame n's passes still run. The solver therefore keeps two sums sets
and the register unit two configuration sets, which are used in turn. A
``START`` command copies the configuration registers into the free set.
Every phase of a frame reads only its own set, and the set is freed when
that frame's passes end.

Both passes walk in blocks because a raster row of 1,920 samples touches
about 30 panorama tiles while the cache holds 8. A block's footprint
touches at most 2 x 2 tiles near unit scale, so each tile is fetched about
twice a frame ("Tile fills of the block walk").

Throughput
~~~~~~~~~~

Each pass needs 1920 x 1080 x 1.5 x 30 = 93.3 Msample/s, so both together
need 186.6 Msample/s, which the specification rounds to 187. At 78 MHz that
is 2.40 samples a cycle against a peak of four (312 Msample/s). The
remaining 40% of the cycles cover misses, split groups, block turns and
memory latency. The walk figures put both passes at 1.57 M issue cycles a
frame with no motion and 1.89 M at a 2 degree roll, which is 60% and 73%
of the 2.6 M cycles of a frame before any wait for a fill.

The testbench's workload run measures capacity, not the camera's pace. It
feeds frames back to back, with vectors always ready and the memory ready
after 20 cycles, and divides both passes' samples, 2 x W x H x 1.5 a frame,
by the cycles from each frame's first reference beat to its last write
response ("Top-level testbench", section "Throughput figure").

The rate rests on the tile fills. A block of 256 groups at unit scale needs
a new tile column of 2 tiles (128 beats) in the warp pass, and 64 stream
beats and 128 current-frame beats in the update pass, so the R channel
must deliver about half a beat a cycle while the walk goes on. The cache
therefore writes every fill beat as it comes, and the AXI read unit keeps
up to 48 fill beats in flight ("Units and their interfaces", section
"Cache and AXI"). The first integrated RTL kept only 8, which at a read
latency of 20 cycles gave about 0.4 beats a cycle, and its groups waited
for tiles in flight in 45% of the pass cycles at 1080p.

===========================  ====  ========  ========  ==============================================
Run                          Goal  Before    After     Conditions
===========================  ====  ========  ========  ==============================================
Workload, latency 20         187   140.1     228.1     Run 1 of sign-off's bench, 2 frames of 768 x 128
Workload, latency 50         187   71.4      211.3     The same with ``+mem_latency=50``
Workload, latency 86         187   44.7      186.6     The same with ``+mem_latency=86``
1080p, latency 20            187   156.4     269.5     Case of ``make rate-1080p``, 2 frames of 1920 x
                                                       1088
===========================  ====  ========  ========  ==============================================

The figures are in Msample/s, before and after the change of the fill
path. Run 1 and the 1080p run meet the goal. At the 1080p run's rate both
passes of a frame take 1.81 M cycles, 70% of the 2.6 M cycles of a frame.
A memory whose reads take 86 cycles brings the workload down to the goal,
because 48 fill beats in flight then carry only about 0.5 beats a cycle.

Note that the bench's window leaves out the gaps between frames, in which
the passes wait for the next frame's solve. Vectors, both solves and pass 2
take about 35,000 cycles a frame. That is nothing at 1080p, but more than
the passes of a small frame, so a window over the whole session would
measure the solver and not the passes.

Units
-----

=====================  ==============  ==========================================  =========  =========
Unit                   Instance        Function                                    First      Planned
                                                                                   estimate   cells
=====================  ==============  ==========================================  =========  =========
Span mapper            ``u_mapper``    Pass controller, walk, exact quotient at    6,500      19,022
                                       span ends, lane coordinates
Tile cache             ``u_cache``     Tags, footprint check, group issue, fill    4,000      6,523
                                       writes, four tile banks, window select
Lanes                  ``u_lane`` x 4  Bilinear filter, background test, blend     4 x 1,800  4 x 1,401
Reference output       ``u_refout``    Output FIFO, reference port, write-back     800        834
                                       queue
Vector intake          ``u_intake``    Vector FIFO, test, products, vector store   5,000      5,760
Solver                 ``u_solver``    Frame sequencer, microcode, floating-point  6,500      7,781
                                       unit, sums array
AXI master             ``u_axi``       Pin slices, read and write engines,         5,000      12,585
                                       panorama stream buffer, write-back
Registers              ``u_regs``      AHB-Lite slave, crossings, configuration    2,000      3,695
                                       sets, interrupt
Top level              ``bgs``         Core reset synchronizer, tied scan outputs             14
Total                                                                              37,000     61,818
=====================  ==============  ==========================================  =========  =========

The planned cells are the count of each unit after the synthesis of run
r20 (commit 98b0439), with the settings that ``flow/config.mk`` holds.
``scripts/unit_cells.py`` counts them by unit and cell type on the
hierarchical netlist. The counts include the 4,316 buffers that ABC adds
for fanout, which the floorplan removes with the cells whose outputs no
unit reads. Trial s2_nf, before the change of the fill path, gave 51,914,
and run r19 55,921, where the AXI unit's panorama stream buffer of 32 beats
took the difference. Runs r20 to r23 skipped Yosys's own ABC pass (see "Cell types"
below), which added 5,897 cells, most of them in the mapper, for 1.3% more
cell area. The block is 1.7 times the first estimate and below the
specification's ceiling of 74,000 x 1.5 = 111,000 cells. The mapper, the
AXI unit and the register unit exceed their estimate most, for reasons of
function:

- The mapper divides exactly with a 46-bit divisor, at 0.625 quotients a
  cycle, so that every span end gets the exactly rounded quotient.
- The AXI unit keeps a panorama stream buffer of 32 beats and a write-back
  buffer of 8 beats, 128 bits each, in flip-flops. The stream buffer covers
  a read latency of 86 cycles ("Design review", case F2).
- The register unit keeps four copies of the 417-bit configuration: the
  registers, the holding registers and the two core-side sets.

LANES is 4. It is the only value that meets the 8-cycle hit latency by
construction, because with 3 or 5 lanes a group straddles two four-sample
output beats and its last samples wait for the next group ("Design
review", case R2). The lane count therefore cannot bring the size nearer
the plan, and the measured count stands in place of the planned 37,000.
The ceiling is not changed ("Design review", case R10).

Cell types
~~~~~~~~~~

The synthesis of run r17, with the settings of every run before it, gave
87,144 cells, 1.9 times the 45,504 that separate syntheses of the units had
given with an area mapping. The flip-flops and clock gates are nearly the
same in every mapping, so the difference lies in the combinational cells.
Two synthesis settings caused it:

- ABC_AREA = 1 selects the flow's area script. It maps once with ABC's
  structural mapper (``map``), which builds XOR, XNOR and multiplexer
  functions from NAND, NOR and inverter cells. The flow's default script
  maps by function (``&nf``) and uses the kit's XNOR2, MUX2, MUX4 and
  AOI cells.
- SYNTH_ARGS = -noabc skipped the ABC pass inside Yosys's own synthesis
  script, which merges equivalent logic and rewrites it before the cells
  are mapped.

=======================  =============  =============  =============
Cell type                ABC_AREA = 1,  ABC_AREA = 1   ABC_AREA = 0
                         -noabc (r17)   (s1_map)       (s2_nf)
=======================  =============  =============  =============
Flip-flops               14,784         14,778         14,778
Clock gates              162            162            162
Buffers                  3,286          3,282          3,414
Inverters                8,783          7,062          918
NAND and NOR             47,724         37,596         9,072
XOR, XNOR and mux        2,065          2,418          10,679
Other logic and ties     10,340         11,034         12,891
Total                    87,144         76,332         51,914
Cell area (um2)          664,783        624,104        615,653
=======================  =============  =============  =============

Note that the area falls by 7% only, because the extra cells are the
smallest of the kit. Every unit shows the same pattern. Each 8-beat buffer
of the AXI unit, for example, selects its output beat with 2,450 NAND and
NOR cells and 521 inverters under the area script, and with 384 MUX4 and
MUX2 cells under the default one.

Yosys's own ABC pass runs again, as the flow sets it, after runs r20 to
r23 skipped it (SYNTH_ARGS = -noabc) because of run r19's finding, where
sign-off's ``rtl`` check found the data inputs of both sums arrays
different from the RTL. The cause was a register of the solver's
arithmetic unit that only repeated another. The flag ``fixed_result``
(``u_solver.u_fpu``) was loaded together with ``result_kind`` and always
equalled ``result_kind == RES_FIXED``. Yosys recodes ``result_kind`` as a
one-hot state machine, and after the ABC pass it merged the state bit of
``RES_FIXED`` with ``fixed_result``. The ``rtl`` check compares from
matching start states, which include states in which the two registers
disagree, so it found the unit's result and the words written to the sums
arrays different. Yosys replaced no register by a constant there. The flag
is now decoded from ``result_kind``.

The table gives the trial syntheses. Cells leave out the seven SRAMs, and
the cell area is that of the standard cells in Yosys's report. Trial s4_abc
used the RTL of run r22 and s5_abc the corrected RTL, both with the pass
and with the synthesis-stage netlist standing in for the final one.

=======================  ======  ===============  =================================
Synthesis                Cells   Cell area (um2)  Sign-off ``rtl`` check
=======================  ======  ===============  =================================
r22, without the pass    61,818  718,938          passes on the final netlist
s4_abc                   55,859  687,035          fails: 64 sums-array data inputs
                                                  proved different
s5_abc                   55,840  687,356          ends in an error (see below)
=======================  ======  ===============  =================================

On s5_abc, ``equiv`` passes between the synthesized netlist and the
globally placed one, with the scan chains stitched. The ``rtl`` check on
both of those netlists ends with the error "nothing behind [[retimed]]
changed in the random cycles" for the span mapper's ``grp_x``, ``grp_y``
and ``grp_inside``, where s4_abc had proved the sums arrays' inputs
different. A synthesis of the same RTL without the pass gives the same
error on its synthesized netlist, so the error does not come from the pass.
On the final netlist of trial a1, the corrected RTL of 9da66cf
synthesized with the pass and taken through the flow to GDS on 4 threads,
sign-off's ``rtl`` check passes (7 of 7 items, 88 of 52,002 compare points
resting on 20,000 random cycles) and ``equiv`` passes (6 of 6), so the
flow runs the pass again. Run r23 was built before that trial, from the
corrected RTL without the pass (62,034 cells). Sign-off's timing was not
run on trial a1. The flow's own final report finds setup met on every
path but those from ``scan_en``, which sign-off holds by case analysis.

The error had one cause on every netlist: synthesis removed 48 register
bits that the RTL held in the lanes and the span mapper, so those
registers stood behind ``[[retimed]]`` and what they feed rested on the
random cycles, which reached it on some netlists and not on others (record
r28). Since 012a782 the RTL keeps only the bits that remain, there is no
``[[retimed]]`` list, and ``rtl`` passes on the synthesised and the placed
netlists with one point on the random cycles (record r30).

Full-adder cells stay out of the mapping. With the kit's full and half
adders (trial s3_stock, 51,381 cells), the floating-point accumulator of
the solver missed the clock by 7.8 ns at the slow corner after placement.

Group issue and latency
~~~~~~~~~~~~~~~~~~~~~~~

Group issue takes one cycle, and a group that cannot issue holds every
lane's coordinate registers and the mapper's output in that same cycle.
"Units and their interfaces", section "Group issue and latency", gives the
issue rule and the stages after it. The cache unit testbench measures 7
cycles from issue to ``ref_valid`` on a hit, against the limit of 8.

Memories
--------

==============================  ====================================  ============================================
Instance                        Macro                                 Use
==============================  ====================================  ============================================
``u_cache.u_bank0`` to          sky130_sram_2kbyte_1rw1r_32x512_8     Tile banks, bank = {row[0], word column[0]},
``u_bank3``                                                           8 tiles of 64 x 16 samples, 64 words a tile
                                                                      in each bank. Port 0 fill writes, port 1
                                                                      lane reads
``u_intake.u_vector_store``     sky130_sram_2kbyte_1rw1r_32x512_8     Up to 512 vectors for the second pass
``u_solver.u_sums_lo``,         sky130_sram_1kbyte_1rw1r_32x256_8     One 256 x 64 array: sums of set 0 and set 1,
``u_sums_hi``                                                         pass-2 sums and the solver's workspace
==============================  ====================================  ============================================

A panorama beat of 16 bytes holds 2 rows by 8 samples, so a panorama fill
beat writes one word into each bank in one cycle. A current-frame beat
holds one row of 4 words: two are written into its row's bank pair in the
cycle it arrives, and two wait in that pair's 4-entry queue for a cycle in
which no arriving beat uses the pair. The macros drive their read data
after the falling clock edge, and their ``dout`` pins take at most 27 fF,
so each read port's data is registered in the wrapper before any logic.
These registers are placed beside their pins before global placement
(``flow/macro_registers.tcl``), because the wire to them has half a cycle.

The vector store holds one frame, which is one reason why ``vec_ready``
stays low from a frame's last vector until its second solve is complete
("Interface of bgs", section "Vector input").

The macros have only a typical Liberty view. Every timing and power figure
that rests on them is an estimate.

Clocks, resets and modes
------------------------

==========  ==============  ====================  ========================================
Clock       Port            Period                Domain
==========  ==============  ====================  ========================================
``clk``     ``clk``         12.82 ns (78 MHz)     Everything except the AHB side of
                                                  ``u_regs``
``hclk``    ``hclk``        20 ns (50 MHz)        AHB side of ``u_regs``, asynchronous to
                                                  ``clk``
shift       both            50 ns (20 MHz)        Scan chains, mode ``shift``
==========  ==============  ====================  ========================================

``rst_n`` resets the core domain and is the AXI interface's ARESETn. It is
asserted asynchronously and released through a two-stage reset
synchronizer. ``hresetn`` resets the AHB side directly, because the slave
must take an address phase at the second ``hclk`` edge after the release.
Each reset reaches the other domain as a level through a two-stage
synchronizer, and never as an asynchronous clear of logic that drives a
port. What each reset does at the ports is given in "Interface of bgs",
section "Resets", and the minimum lengths with their derivation in
"Integration of bgs".

=========  =============  ===========  ============================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  ============================================
``func``   0              0            Function, both clocks at speed
``shift``  1              1            Scan shift at 20 MHz on both clocks
=========  =============  ===========  ============================================

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` flip-flops and
chain 7 the ``hclk`` flip-flops, so no chain crosses a clock. Clock gating
has one level. The RTL instantiates a ``bgs_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``) for each group of registers with a common
enable, which includes its unit's idle state, and synthesis adds no gates of
its own. No gate's enable includes a reset. A register behind a gate that
must hold a defined value after a reset has an asynchronous reset. In test
mode the reset synchronizer passes ``rst_n`` straight through.

Ports
-----

The block has 595 pins. "Interface of bgs" lists every port and its use.

======================  ========  ======  =========================
Interface               Pins      Clock   Edge
======================  ========  ======  =========================
AXI4 master, 128-bit    408       clk     South
Vector input            35        clk     East
Reference output        36        clk     West, north end
AHB-Lite slave          93        hclk    North
``irq``                 1         hclk    North
``hclk``, ``hresetn``   2                 North
``clk``, ``rst_n``      2                 South
Scan and test mode      18        shift   North
======================  ========  ======  =========================

The port registers are placed next to their pins, and every AXI input goes
only into its channel's register slice, so an input path is one wire and
one flip-flop.

Floorplan
---------

Size
~~~~

The outline is set from the area of the final database. Utilization is
counted as sign-off counts it: standard cells, macros and tap cells over the
core area, with fill and decap cells left out. Run r22 ended with
1,065,930 um2 of standard cells and 1,804,117 um2 of macros, and its 49.09%
counts 68,870 um2 more, which are taken as taps and grow with the core
outside the macros (1.65% of it). 46% of that area gives a core of
3,099.3 x 2,066.2 um at 1.5:1, and with a 12 um margin a die of
3,123.3 x 2,090.2 um, on which the die-area goal of the limits
(6,530,000 um2) rests.

The margin between core and die is 8.28 um (18 sites) at the sides and
8.16 um (3 rows) at the top and bottom, which the pins and their routes
need no more than. The flow sets the outline directly (``DIE_AREA`` and
``CORE_AREA``). The core is 6,741 sites by 760 rows (3,100.86 x
2,067.20 um, 1.500:1, 6.41 mm2), and its lower left corner lies on both
the site and the row grid. The die is 3,117.42 x 2,083.52 um, or
6,495,207 um2, against the goal of 6,530,000.

Up to run r22 the core was 6,510 sites by 735 rows (5.99 mm2), held to an
earlier die-area goal of 6,070,000 um2. That goal came from run r17's
area, before the fill path's stream buffer (about 72,000 um2 of cells at
synthesis) was added, and r22 ended at 49.09%. With the larger core every
macro, channel, pin range and trunk course moves with the outline, because
``flow/macros.tcl``, ``flow/pins.tcl`` and ``flow/clock_trunk.tcl`` derive
them from the core and the macros.

``scripts/check_outline.sh`` holds the final database
to 45% to 47%. ``scripts/check_floorplan.sh`` runs in CI on the globally
placed database, before the clock tree, timing repair and antenna diodes
add their 2 to 3 points (r17: 43.4% at global placement, 45.8% final), so
it holds only the ceiling of 47% there.

Macro placement
~~~~~~~~~~~~~~~

The four tile banks stand in a row above a 130 um AXI strip along the south
edge. They are turned by 90 degrees, because the row then needs
4 x 416.54 + 5 x 60 = 1,966 um of the 3,101 um core width. Upright, it would
need 4 x 683.1 + 5 x 60 = 3,032 um and leave no room for the east column,
which would then have to stand above the row
(130 + 416.54 + 60 + 1,361.5 = 1,968 um of the 2,067 um core height). Every
wire between the AXI strip and the logic would then have to pass through
the five channels, because the macros block met1 to met4.
The banks alternate MXR90 and R90, so that each 60 um channel carries one
kind of port:

- the west channel, at the core edge, takes bank 0's fill side,
- the channels between banks 0 and 1 and between banks 2 and 3 bring read
  data up to the lanes,
- the channel between banks 1 and 2 takes fill data from the AXI read
  unit, through the strip below the row,
- the channel east of bank 3 takes its fill side.

The bank tops are first moved down to 0.8 um above a multiple of 6.9 um,
which routes cleanly for upright SRAMs, so the strip was 125 um at the
first floorplan. The
lanes and the issue stage sit directly above the row.

A turned bank has its pins on its west and east edges, as met4 stubs
1.06 um long and 0.38 um wide, with the macro's met3 and met4 obstructions
from 0.62 um deep. ``din0``, ``dout0`` (unused), ``wmask0``, ``addr0[1:0]``
and ``addr1[8:7]`` stand on one edge, 72 stubs in all, and ``dout1``,
``addr1[1:0]`` and ``clk1`` on the other. The closest pair, ``din0[9]`` and
``dout0[2]``, is 0.30 um apart. The bank is 416.54 um wide, 0.70 um more
than a multiple of the 0.92 um met4 track pitch. Each bank is moved so that
a met4 track lies 0.12 um inside its west edge (and so 0.58 um inside its
east edge), and so that the stubs' centres lie on met3 tracks. A via
dropped on the west track then keeps its met3 0.3 um clear of the
obstruction.

Left to itself, the router still reaches some stubs with a short met4 jog
along the edge, between the stub and the next met3 track. The jog runs
0.35 um from the macro's obstruction, where the spacing beside wide metal
is 0.4 um, or across the neighbouring stub. How many pins it treats this
way depends on the routes around them, so runs of one flow gave 39 (r15)
and 196 (r16) violations. ``flow/macro_pin_access.tcl`` therefore fills the
free band between the stubs, from the edge to the obstruction 0.62 um deep,
with met4 routing blockages that stop 0.42 um short of each stub. A stub
can then be left only straight out on met4 or by a via inside it. The
script finds every macro edge with met4 stubs by query (the side edges of
the turned banks, the bottom and top edges of the upright macros), and
``flow/macros.tcl`` runs it right after placing the macros, so that global
and detailed routing and every antenna round see the blockages. The
stream setup writes the blockages to the met4 blockage layer (71/10) of the
GDS, which is not a mask layer.

The upright macros' met4 stubs are not on the met4 tracks, so they are
reached by a short jog or a via. In run r19, with the bank blockages only,
the router left its 9 violations at the bottom edge of ``u_sums_hi``, where
one jog ran along the edge and one met4 strap of the grid ended 0.5 um
below a stub. The grid's met4 straps therefore end 3 um short of every
upright macro (``flow/pdn.tcl``), and the same blockages cover those edges.

Every SRAM input except the clocks is driven by a ``buf_2`` placed beside
its pin before global placement (``flow/macro_registers.tcl``). The SRAM
inputs have the smallest gate area in the design. In run r19 a long wire
that ended on one took up to 55 antenna diodes and three such nets still
broke the ratio. With the buffer, the wire on the SRAM pin is a few
microns long, and the long wire ends on the buffer's input.

Note that the blockages work only with the 0.12 um track inset. With a
track 0.35 um inside the edges, a via dropped into a stub on that track
brings its met3 within 0.3 um of the macro's met3 obstruction, and the
blockages then made things worse (482 violations in record r14, over 500 in
the r17 bank pin trial, whose record gives the figures).

The sums array and the vector store stand in an east column, 30 um from the
north edge and 100 um from the east edge. Their read ports face east, so
the gap to the east edge is a routing channel with a soft blockage of its
own (30 um, as first planned, made the routes cross the macros in run
r07). ``u_sums_lo`` is at the top, ``u_sums_hi`` below
it and the vector store below that, with 60 um channels between them. The
channel between ``u_sums_hi`` and the vector store is meant for the wires of
the vector port. Every macro has a 5 um halo, and every channel carries a
soft placement blockage, so that the placer leaves it to buffers and to the
wires that cross it. The north-west 400 x 300 um of the core is limited to
half density, to leave room for the reference port ECO's buffers.
``flow/macros.tcl`` finds each macro by its master and instance name.

On the outline of 6,741 sites by 760 rows the macros are placed as
follows. The bank row keeps its place at the south-west corner, and the
east column moves with the north-east corner.

=============================  ======  ====================  =====================
Instance                       Orient  Lower left (um)       Upper right (um)
=============================  ======  ====================  =====================
``u_cache/u_bank0``            MXR90   68.42, 138.87         484.96, 821.97
``u_cache/u_bank1``            R90     544.98, 138.87        961.52, 821.97
``u_cache/u_bank2``            MXR90   1,021.54, 138.87      1,438.08, 821.97
``u_cache/u_bank3``            R90     1,498.10, 138.87      1,914.64, 821.97
``u_solver/u_sums_lo``         R0      2,529.54, 1,648.32    3,009.32, 2,045.82
``u_solver/u_sums_hi``         R0      2,529.54, 1,191.36    3,009.32, 1,588.86
``u_intake/u_vector_store``    R0      2,326.22, 712.64      3,009.32, 1,129.18
=============================  ======  ====================  =====================

This leaves 352 um of core between the east end of the bank row's last
channel and the vector store for the intake, the solver and the AXI
queues (245 um on the outline of run r22).

::

       north: AHB-Lite, irq, hclk, hresetn, scan
      +-----------------------------------------------------------------+
      | ref FIFO, half       |                             [ sums_lo  ] |
    w | density (400 x 300)  |                                          |
      |                                                    [ sums_hi  ] e vec_*
      | lanes, issue, mapper      registers    solver                   |
      |                                        intake  [ vector store ] |
      | [bank0] [bank1] [bank2] [bank3]                                 |
      |  strip: fill and write buses          AXI read, write, queues   |
      +-----------------------------------------------------------------+
       south:                clk      rst_n      | R | W, AR, AW, B

Pins
~~~~

``flow/pins.tcl`` places each group in a range of its edge, given as a
fraction of the edge length. Horizontal pins are on met3 and vertical pins
on met2, at least 1 um apart. Once the macros stand, ``flow/macros.tcl``
constrains ``clk`` to the channel between banks 2 and 3, where the clock
spine starts, and the vector pins to the channel between the vector store
and ``u_sums_hi``. The flow places every pin again after global placement
under the stored constraints, so a pin moved by hand at the floorplan does
not stay. Commit 5251777 moved the two groups by hand, and in run r23 they
stood where ``flow/pins.tcl`` had put them (``clk`` at 1,778.6 um, the vector
pins from 1,042.1 to 1,088.3 um, beside the vector store). In run r24,
the first built with the constraints, ``clk`` stands at 1,458.4 um and the
vector pins from 1,135.9 to 1,182.2 um. With the pin in the channel the
``clk`` insertion delay did not fall: 4.323 ns in r24 against 4.137 ns in
r23, with registers of the AXI read stream buffer latest in both. The positions below are those of the
outline of 6,741 sites by 760 rows.

======  ================================  =============  =====================
Edge    Pins                              Range          Position (um)
======  ================================  =============  =====================
South   ``clk``                           channel        1,458 to 1,478
South   ``rst_n``                         57% to 60%     1,777 to 1,870
South   ``m_axi_r*``                      66% to 80%     2,057 to 2,494
South   ``m_axi_w*``, ``m_axi_ar*``,      80% to 98%     2,494 to 3,055
        ``m_axi_aw*``, ``m_axi_b*``
East    ``vec_*``                         channel        1,135 to 1,185
West    ``ref_*``                         80% to 96%     1,667 to 2,000
North   ``ahb_*``, ``irq``, ``hclk``,     35% to 70%     1,091 to 2,182
        ``hresetn``
North   ``scan_*``, ``test_mode``         72% to 85%     2,245 to 2,650
======  ================================  =============  =====================

Note that the vector pins lie level with the channel that is meant for
their wires. Every AXI pin lies east of the tile banks
since run r09. The first floorplans had the R pins under the banks and the
W pins under banks 0 and 1, which drew the write buffer into the strip
below the row, where global routing overflowed (run r07).

Before legalization (``flow/pre_detail_place.tcl``), the buffer that
drives an output port alone is moved to its port when it stands more than
100 um away, and the resizer then repeats the wire behind it. Global
placement had left the reference outputs' buffers about 3 mm from their
pins, and ``ref_data[0]`` slewed 2.198 ns at ss in run r13; in run r14 the
hook moved 34 buffers and the resizer added 106 buffers on 32 nets. The
repairs of the flow hold slews and loads 20% inside their limits.

Power grid
----------

=====  ==========  ===========  ==========  ==============================================
Layer  Direction   Width (um)   Pitch (um)  Use
=====  ==========  ===========  ==========  ==============================================
met1   horizontal  0.48         5.44        Rails along the cell rows
met4   vertical    1.6          27.14       Core straps, offset 13.57 um
met5   horizontal  4.0          54.4        Core straps, offset 27.2 um. Their east and west
                                            ends are the block's supply pins
met5   horizontal  1.74         on rails    Straps of the turned tile banks
=====  ==========  ===========  ==========  ==============================================

Pins are on met5 at the east and west edges, because that is where the
chip's grid can reach a block that uses met5.

The core met5 straps run over the upright SRAMs, and ``flow/pdn_macros.tcl``
joins each strap to every vertical met4 rail of those macros that it crosses,
with two cuts at each crossing.

A turned bank's met4 rails run horizontally, parallel to the met5 straps,
so the core straps cannot reach them. The core met5 straps are kept off the
bank row during grid generation. Each bank then gets four met5 straps of
its own, laid on its four horizontal met4 rails and 1.74 um wide, which
reach 28 um into the channel on each side. Each strap has a via to the
channel's met4 straps of its net at every crossing, and vias down to its
rail every 3.2 um along the rail. ``check_power_grid`` finds every shape of
VDD and of VSS connected at the floorplan.

Static IR drop must stay within 2% of 1.6 V, which is 32 mV a rail. The
current is about 72 mA, from an estimated 60 mW of logic and 8 mW in each
of the seven SRAMs. With met5 at 0.0285 ohm a square, a strap w um wide
across the 3,101 um core, fed at both ends and loaded evenly with a current
I, drops 0.0285 x 3,101 / (8 w) x I in the middle. Each net has about 37
core met5 straps, of which about 13 stop at the bank row. If the 24
full-width straps of a net carried the whole 72 mA, each 4 um wide, the
middle would drop about 8 mV. That leaves the rest of the budget for met4,
the rails and the bank straps. The drop of the routed database has not yet
been measured.

Clock tree
----------

``clk`` enters on the south edge at (1,458, 0) um, in the channel between
the third and fourth tile banks, and drives a tree of clock inverters that
the flow builds itself (``flow/clock_matched.tcl``). Every register and
SRAM clock pin sees the same structure:

#. a ``clkinv_16`` at the pin and the spine up the channel to the root at
   the centre of the heads,
#. one inverter for each arm of the tree, the same number to every tap,
#. a head: a copy of its clock gate, or a ``clkbuf_4`` for ungated
   registers and for each SRAM clock pin,
#. a leaf buffer at its registers (``flow/clock_leaf.tcl``), a
   ``clkbuf_8`` for up to 8 registers and a ``clkbuf_16`` for up to 16.

A leaf holds at most 16 registers within 120 um, and every clock gate is
copied for each leaf of its registers and placed at it, so that a gate
drives one leaf buffer beside it. The 186 gates of the netlist get 2,106
copies, 2,146 gates in all on ``clk``, and its ungated registers form 232
leaves. A trial with gates
that drove the leaf buffers of up to 120 registers over 200 um took
0.79 ns in the gate and 0.53 ns in the leaf behind the gate's 0.65 ns slew.
The copies share their gate's enable and test enable, whose nets are
buffered again after the tree step.

The 2,392 heads are halved by count across the longer side of their box
until each tap holds at most 8 of them (9 halvings, 512 taps). Junctions
join four branches, two at the root when the count of halvings is odd, so
that every tap lies at the same depth, and each stands at the centre of its
heads. A junction has one inverter for each of its arms, so that every
clock net has a single driver: OpenSTA times inverters with tied outputs
as separate drivers (record r27), and sign-off would see a doubled stage as
slow as a single one. With the spine's repeater and the pin inverter,
every head sees 8 inversions, an even number, and
``scripts/check_clock_tree.sh`` fails on any clock pin that sees an odd
number.

The spans come from the stage delays of record r27, measured at the slow
corner on the trunk rule (met3 and met4 at double width and spacing,
0.078 ohm/um, 0.154 to 0.173 fF/um routed). A ``clkinv_16`` drives
1,000 um and the next stage in 0.256 ns with 0.195 ns of slew and 1,500 um
in 0.309 ns, where a ``clkbuf_16`` takes 0.422 and 0.487 ns. A level of
the tree whose longest arm exceeds 1,000 um gets a repeater halfway along
every one of its arms, which on the die is the level below the root's
children (arms up to 1,227 um). The spine gets a repeater at least every
1,000 um and one more where the inversions would be odd.

The tree is balanced by structure, and the rest by size and padding.
Each arm's inverter is the weakest of ``clkinv_16``, ``_8`` and ``_4``
whose delay stays within that of the slowest ``clkinv_16`` arm of its
level, from a fit of the Liberty tables at 0.25 ns input slew (delay =
0.113 + 0.875 C ns for ``clkinv_16``, C in pF, 1.453 C for ``_8`` and
2.601 C for ``_4``), so that short arms are slowed towards long ones. On
the trial placement this took the skew at global route from 0.649 to
0.511 ns (trials m6 and m5 of record r28). ``flow/post_cts.tcl`` then reads the clock arrivals from a
global route of the placed tree and pads in two passes against one target,
the latest register of the clock. The first pass rounds the number of
``clkbuf_2`` down at 0.30 ns a buffer, and the second, after a second
route, adds one where a branch is still early by more than half of that.
A chain in front of a tree inverter ends in a ``clkbuf_8``, because a
``clkbuf_2`` drove the inverter's 0.038 pF so slowly that padded branches
ended 0.5 ns late in a trial. After a third route, every tap whose latest
register is still early by 0.03 ns or more gets the smallest inverter,
down to ``clkinv_2``, whose delay from the same fit adds no more than the
tap lacks against the same target. That took the skew at global route from
0.511 to 0.438 ns (trials m5 and m7). Aimed at the latest register after
the second pass instead, the slowed taps overshot it (trial m11).

After timing repair every net of the tree, from the pin to the taps, gets
a rule of double width and spacing on met3 and met4. Global routing takes
the rule off and detailed routing puts it back (section "Routing and
antennas"), so the
tree's nets are not routed ahead of the others with their rule, as the
plan asked. ``flow/bgs.sdc`` limits every clock net to 0.75 ns of
transition at the slow corner, half of the library's 1.5 ns. Each stage of
the tree slews under 0.35 ns at r27's spans, the worst clock pin at global
route of the trial slewed 0.588 ns (a tap of ``hclk``'s trunk with 12
gates and padding), and in release 1.0 four antenna diodes took a tap's
1.2 ns over 1.5 ns, so the margin is kept for the diodes that come after
repair. Timing repair and sign-off's ``electrical`` hold every clock net
to it.

``hclk`` enters on the north edge and keeps release 1.0's tree: a
``clkbuf_16`` at the pin, a spine and ribs of ``clkbuf_16`` lines with a
repeater every 1,200 um and a tap buffer for each 300 um of rib
(``flow/clock_trunk.tcl``), and the tree builder below its heads.

Release 1.0's ``clk`` tree was built the same way as ``hclk``'s. Record
r27 traced it on r26's databases: the trunk's ``clkbuf_16`` stages took
0.45 to 0.67 ns each, taps near the pin were up to 2.2 ns early, and
about 1,500 ``clkbuf_2`` padding buffers set both the insertion delay
(4.323 ns) and the skew (0.786 ns). Five attempts on that tree missed the
limits: three trunks (record r18), taps of at most 16 or 10 heads (r21's
placement), the project's own leaves (record r23's clock leaf trial) and
padding aimed at a global route (record r25).

The root stands at the centre of the heads, at (2,034, 821) um above the
east end of the bank row, and not in the channel between the third and
fourth banks as first planned, so that the arms to the register mass in
the east and the AXI strip are no longer than those to the north-west. The
spine runs up that channel from the pin, with its repeater at (1,482,
691) um. No tree cell stands over a macro in run r28.

================================  ===========  ===========  ===========
Part of the path, slow corner     Budget (ns)  Trial m7,    Run r28,
                                               global       final
                                               route (ns)   (ns)
================================  ===========  ===========  ===========
Trunk, pin to gate                2.2          2.824        2.619
Clock gate                        0.5          0.488        0.460
Leaf below the gate               0.5          0.391        0.388
Insertion delay, limit            3.5          3.418        3.244
Skew, limit                       0.7          0.438        0.507
================================  ===========  ===========  ===========

The trunk parts include padding. Gate and leaf take less than their
budgets, so the insertion delay meets its limit with the trunk over its
own.

The limits hold from ``clk`` to every register and macro clock pin at the
slow corner. They balance the block with the pre-analysis and
reference-store neighbours, which exchange streams with it synchronously.
The tree has one gate level, because two gates in series would cost about
0.9 ns of the insertion limit.

Timing
------

=======  ================  ======  ==================================
Corner   Library           RC      Checks
=======  ================  ======  ==================================
Slow     ss_100C_1v60      Max     Setup and hold, every target
Fast     ff_n40C_1v95      Min     Setup and hold
=======  ================  ======  ==================================

Setup uncertainty is 3% of the period (0.385 ns on ``clk``, 0.6 ns on
``hclk``, 1.5 ns in shift), and hold uncertainty is 50 ps. A 5% derate for
on-chip variation applies, early and late, to cells and nets, and the SRAMs
get 10% because they have only a typical view. The first placement must be
within about 5% of the period at the slow corner, with scan flip-flops,
clock gates, derates and uncertainty in. The known deep paths are the
mapper's reciprocal and multiplies, the one-cycle group issue with its
fan-out to every lane's coordinate registers, and the 128-bit fill path
along the bank row.

Port budgets count from the mean clock arrival at the registers and are
listed in "Integration of bgs", section "Port budgets".

The exceptions of ``flow/bgs.sdc`` are listed below with the endpoints
that each covered on run r17's final database at ss_100C_1v60, in modes
``func`` and ``shift``. Each bounds a crossing or an asynchronous input
with ``set_max_delay 10 -ignore_clock_latency`` and cuts its hold check
with ``set_false_path -hold``, and the two always cover the same endpoints.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Exception
     - Endpoints, func and shift
     - Endpoints by kind
     - Reason
   * - ``clk`` to ``hclk``
     - 39, 38
     - ``D`` of the first stages of ``u_sync_core_up``, ``u_sync_ack`` and
       three ``u_sync_raised`` (5, 4 in shift), and ``ahb_hrdata`` (32),
       ``ahb_hresp`` and ``ahb_hreadyout``, which the held response feeds
     - A single bit crosses into a two-stage synchronizer. The core holds
       the response from the acknowledge until the next request, and the
       register side reads it only on the synchronized acknowledge.
   * - ``hclk`` to ``clk``
     - 878, 878
     - ``D`` of the first stages of ``u_sync_ahb_up``, ``u_sync_req`` and
       three ``u_sync_taken`` (5), and 873 registers that the held request
       feeds: 834 bits of the configuration sets ``u_set0`` and ``u_set1``,
       32 of ``resp_data``, ``busy`` (2), ``frame_open``, ``frame_set``,
       ``resp_error`` and the enables of the two sets' clock gates
     - A single bit crosses into a two-stage synchronizer. The register
       side loads the request bundle (``hold_cfg``, ``req_index``,
       ``req_start``, ``req_write``) when it raises the request and holds
       it until it raises the next one, after the acknowledge has fallen,
       also across ``hresetn``. The core loads it only on the synchronized
       request.
   * - From ``rst_n``
     - 19, 3,853
     - In func, ``RESET_B`` of both reset synchronizer stages, the bypass
       gate's input and 16 antenna diodes. In shift, 3,825 ``RESET_B`` and
       8 ``SET_B`` of core registers, the two stages, ``u_sync_core_up``
       and 17 diodes.
     - Asynchronous input that reaches only the reset synchronizer and,
       with ``test_mode`` high, its bypass.

No exception covers more than its crossing. An SDC that names the
synchronizer inputs and the held bundles in place of whole clocks covered
exactly the same 39 and 878 endpoints on r17's database, and sign-off's
``sdc``, ``crossings``, ``constrained`` and ``exceptions`` checks passed on
it; the flow keeps the exceptions between whole clocks. The figure of
excepted endpoints that sign-off records (11,410 on r17) adds the count of
every exception in both modes, each endpoint once for its bound and once
for its hold cut, and the reset pins behind the bypass in shift make 7,706
of it.

``hresetn`` is timed as an ``hclk`` input, with recovery and removal checks.
The delays are set with ``-ignore_clock_latency``. In sign-off, the mode is
fixed by case analysis on ``test_mode`` and ``scan_en``. The flow leaves
them free, so that shift paths get hold repair too.

Routing and antennas
--------------------

Signals use met1 to met4 and the grid met4 and met5. Timing repair holds
slews and loads half inside their limits, because the antenna diodes come
after it and load the nets again. With a 20% margin the diodes put 11 pins
over the 1.5 ns slew at the slow corner, most of them on nets into the
SRAMs, whose input pins carry only 0.06 um2 of gate area in the run-time
LEF and so take many diodes (runs r15 and r16).

The clock tree's rule of double width and spacing is taken off for global
routing (``flow/pre_global_route.tcl``), because with it the incremental
global routing inside timing repair stopped on a trunk net with GRT-0183
(heap underflow in 3D maze routing). ``flow/post_global_route.tcl`` puts it
back for detailed routing.

Antennas are repaired twice. After global routing, each net is held to 70%
of the ratio (``flow/post_global_route.tcl``). After detailed routing,
which lays longer runs on one layer than the global routes, up to five
rounds repair the nets that are still over the ratio on their routed wires
and route the design again (``flow/post_detail_route.tcl``). Each routing
can lay other nets anew, so the check runs again after every routing, the
last one included, and writes its report to the flow's reports folder
(``drt_antennas_routing_N.log``, and ``drt_antennas_electrical_N.log`` for
the rounds after the electrical repair below). The router can stop such a
round on a pin without an access point (DRT-1231); the round then takes up
that net's wires and routes again. In run r34 the checks read 105, 7, 3,
2, 2 and 0 nets over the ratio, and the check after the electrical repair
0.

Most nets that a round leaves over the ratio have a long met1 run straight
into a gate, in the rows above the tile banks or in the channels between
the east column's SRAMs, where the router lays horizontal wire on met1:
run r32 ended with 233 um of met1 into a flip-flop's D pin above bank 2
(``u_cache/net8119``, ratio 1024.40 against 400). The round's diode
usually cures such a net, but a diode that stands several um from the
gate can be joined over met2, off the met1 piece that breaks the rule. In run r33 (8 threads on 7
cores) the net into the ``din0[1]`` buffer of ``u_solver/u_sums_hi``
stayed over the ratio at the last three routing checks and all six
electrical checks, and ended with 15 diodes joined over met2 and 350 um of
met1 on the gate alone (ratio 1576.94). The flow has no remedy for such a
net: it reports it on an ERROR line of the routing log and leaves it to
sign-off (record r34 gives the trials of a diode under the gate's own
run, which the flow does not carry).

The margin of the timing repair does not cover a net that the detailed
router lays round an obstacle. Run r20 signed off with one net at 1.552 ns
(1.58 mm of wire between ends 0.5 mm apart, 24 diodes, 334 fF, into the
input buffer of the vector store's ``din0[5]``) and one SRAM output at
34.1 fF against its 27.56 fF (``u_solver/u_sums_lo`` ``dout1[30]``, 30 fF
of wire to a register 32 um away). A resizer pass after the antenna
rounds stopped on inconsistent parasitics (EST-0104). After the antenna
rounds, ``flow/post_route_electrical.tcl`` therefore extracts the routed
wires with the platform's extraction rules, in a process of its own, and
takes every net whose slew at the slow corner is above 1.2 ns (80% of
1.5 ns) or whose load on an SRAM output is above 80% of 27.56 fF. A slew
net gets a ``buf_4`` halfway between its driver and its loads, an SRAM
output a ``buf_2`` beside its pin. The net's wires and diodes are taken
up, the new cells are legalized with every other cell locked, and the
changed nets are routed again and get their own antenna rounds. This
extraction read 1.46 ns on r20's net where sign-off read 1.552 ns, which
the 80% share covers. Clock nets are left alone and listed in the log.
In run r21 the stage buffered the same two nets (1.45 and 1.20 ns) and
that output, one antenna round followed, and sign-off read a worst slew of
0.144 ns at ss and a worst SRAM output load of 16.5 fF, with setup and hold
slack within 1 ps of r20's.

Late change
-----------

After netlist freeze, an ECO on the base revision's routed database moves
``ref_*`` from the west edge to the north edge and raises two port budgets.
The outputs ``ref_valid``, ``ref_first``, ``ref_last`` and ``ref_data``
get an output delay of 50% of the ``clk`` period. ``ref_ready`` keeps its
40% input delay, because the late change raises only the output delay of
the reference port. The AXI4 read-channel inputs (``m_axi_arready``,
``m_axi_rvalid``, ``m_axi_rdata``, ``m_axi_rid``, ``m_axi_rresp`` and
``m_axi_rlast``) get an input delay of 55%. "Integration of bgs", section
"Revisions", compares the two revisions as delivered.

The clock tree, the macros and the grid are frozen. Up to 3% of the base
revision's standard cells may be added, resized or moved, and a port
register that moves keeps its clock leaf and its place in its scan chain.
The function does not change, so the ECO needs no RTL or test patch, and
the final netlist is proved equivalent to the frozen netlist.

The plan put the reference port's registers in the north-west corner,
within one clock leaf of the new pins. Placement did not keep them there.
In the base revision the 36 port registers of ``u_refout``, which also
holds the write-back path, stand at x 2,075 to 2,370 um and y 552 to
696 um, and each output reaches its west pin through a chain of 5 to 14
repeaters that ends in the north-west corner. A register moved to the new
pins would leave its clock leaf by about 2 mm, so the ECO moves no
register. It adds a buffer under each new pin instead, driven by the
port's own buffer, the last cell of its chain, which stays where it
stands. No cell of the base revision moves, so the ``[frozen]`` table can
hold the place of every cell.

The ECO is ``eco/eco.tcl`` with the constraints ``eco/bgs_eco.sdc``, and
``make eco`` runs it on the base revision's final database. It works in
these steps:

#. The 36 ``ref_*`` pins move to met2 tracks on the north edge, about
   4.6 um apart from x = 230.23 um, in the order ``ref_ready``, ``ref_valid``,
   ``ref_first``, ``ref_last``, ``ref_data[0]`` to ``ref_data[31]``. The
   north-west 400 x 300 um of the core, kept at half density, lies below
   them.
#. A ``sky130_fd_sc_hd__buf_4`` is added under each pin and legalized,
   with every other cell locked.
#. Timing is read in mode ``func`` at the slow and fast corners, with
   the parasitics that sign-off extracts from the base revision (``make
   eco`` runs ``signoff run signoff/bgs.toml --only parasitics`` first).
   They stand for every net except those whose pins moved, which are
   estimated from placement (``eco/drop_nets.awk`` drops them from the
   SPEF). The SPEF writer drops the backslash of a slash that is part of
   a net name, and the reader then cannot find a name that also holds a
   hierarchy slash: the 156 nets of the lanes' compress functions, whose
   Yosys names hold the source file's path (``rtl/bgs_lane.v``), had no
   wire parasitics in the ECO's own timing up to release 1.0.
   ``eco/spef_names.tcl`` reads each corner from a copy that spells those
   names as the database does, and the ECO stops if any driver on a routed
   net is left without parasitics. On run r26's base the unannotated
   drivers on routed nets fell from 156 to 0 at both corners, and the ECO's
   slacks and edits were unchanged, since none of those nets lies on a port
   path. The nets whose pins moved are read with no wire once the kept SPEF
   is read over the placement estimate, so the ECO's own figures for the
   72 changed nets are optimistic (``ref_data[0]``: 2.630 ns against
   2.625 ns with its extracted wire on r26's base). Sign-off extracts and
   times the ECO revision on its own, so the verdict does not rest on this
   timing.
#. ``repair_timing`` (0.2 ns setup margin, no buffer removal, no cloning,
   none of the platform's unused cells) works on the new budgets.
   Registers, clock nets and clock cells are marked dont_touch, so the
   tree cannot change. ``repair_design`` is left out, because it works on
   the whole design and stopped on a dont_touch SRAM pin (RSZ-3006) on run
   r19's database.
#. A cell that the repair sized up keeps its size only where the larger
   cell fits in its row without touching a neighbour or a placement
   blockage. Any other gets its base size back and is marked dont_touch,
   and the repair runs again, at most four times. The cells that the
   repair added are then legalized with all others locked, so no cell of
   the base moves. The wires of the changed cells' nets are taken up and
   global routing routes those nets again incrementally.
#. ``eco/eco_route.tcl`` routes the nets without wires in detail, with
   the global router's guides of those nets alone. Every other net is
   held: for the router it is special wiring with the same boxes (wires,
   vias and the router's patches), and its own wire is set aside and given
   back afterwards. The script stops if a
   held net's wires changed. It then repairs antennas on the new wires in
   up to three rounds, with a check after each routing. Each round puts a
   ``diode_2`` beside every gate pin
   of a new net over the ratio, legalizes the diodes alone and routes the
   net again from its guides. ``repair_antennas`` did this up to run r22
   and stopped with a segmentation fault on run r23's ECO (8 nets over the
   ratio), where the script's own diodes cleared them in one round.
#. Where a new wire still breaks a rule against a held signal net, the
   routing runs again from the same database, and that net is routed
   again as well, inside guides over its old wire. ``make eco`` allows
   three passes. Clock nets and nets with a non-default rule are never
   routed again.
#. The flow's own stages on ``FLOW_VARIANT=eco`` fill, extract and write
   the GDS.

The held nets are needed because of how the router reads a routed
database. It reads the clock trunk's wires at the default width, loses
their non-default rule, and then tears up the trunk and its neighbours to
mend violations that are not there (the clock nets of run r17 lost their
connection, and 1,629 violations remained on run r19's database when the
changed nets were routed from a DEF). A special net is neither ripped up
nor rerouted, and its boxes are read as drawn. The router destroys the
wire of every net, special nets included, before it writes its own, so
the held wires are detached from their nets while it runs. Given every
net's global routes, the router stopped on an assertion
(``GuideProcessor::genGuides``). The stored pin access of the base
database is dropped before routing, because the router crashed while
writing its own back over it (``dbITerm::setAccessPoint``). A net stays
special inside the router for the rest of a session, so a held net that
must be routed again needs a new session.

``signoff/bgs_eco.toml`` signs off the ECO revision as the level
``bgs_eco``. It includes ``signoff/bgs_eco.limits.toml``, which holds the
late change's port budgets and a ``[frozen]`` table, ahead of the locked
limits, so that the new budgets bind first. The table compares the ECO's
database with the base revision's and keeps the clock tree, the logic, the
ports, the outline, every pin but ``ref_*``, the place of every cell, and
the met5 straps with their vias. Four scripts cover
what sign-off does not measure:

=================================  ==========================================
Script                             Check
=================================  ==========================================
``scripts/check_eco_share.sh``     Standard cells added, resized or moved,
                                   at most 3% of the base revision's
``scripts/check_eco_flops.sh``     Each ``ref_*`` output register keeps its
                                   clock net and its scan neighbours, as the
                                   base database and its chain list give
``scripts/check_eco_pins.sh``      Every ``ref_*`` pin on met2 on the north
                                   edge, on a track, inside the north-west
                                   400 um and at least 1 um from the next
``scripts/check_clock_tree.sh``    Insertion delay and skew on the ECO's
                                   database with its extracted parasitics
=================================  ==========================================

``make eco-own-checks`` runs them, each with a planted fault that it must
catch, and the outline and scan shift checks on the ECO's database.

On r17's final database the ECO changed 37 of 103,717 standard cells
(0.036%): the 36 port buffers moved, and the repair resized two cells,
one of them the buffer ``u_cache/u_bank1/wire11058`` on the read path that
misses setup in the base revision. Legalization moved that buffer by
1.38 um, next to the bank, where its VPWR pin is not on the rails. The
flow's IR analysis then stops (PSM-0069), ``[frozen]`` placement fails on
it, and its rerouted nets short to the bank (30 of the router's 35
shorts). The repair must be kept away from the bank channels, or that
cell locked, before the ECO can sign off. The setup slack of the revision
is +0.300 ns with it.
