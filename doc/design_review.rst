Design review
=============

Before any design work, the plan of the block, which became "Specification
of bgs", was given with the requirements to reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show with a failing case (R1 to R10).
A second review of the plan found six more cases (S1 to S6). The plan was
fixed as below. Runs are numbered as in "Top-level testbench", section
"Runs".

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With an identity mapping, a raster row of 1,920 luma samples touches
       30 panorama tiles and the cache holds 8. Every row fetches at least
       22 tiles again, so the warp alone needs about 3.3 M read beats in a
       frame of 2.6 M cycles.
     - High
     - Both passes walk in blocks of 64 x 16 samples, blocks in raster
       order. Update blocks are aligned to panorama tiles, so each
       write-back is one whole tile.
     - Walk figures: 0.41 M warp read beats a frame at no motion and 0.44 M
       at a 2 degree roll. Run 1 prints the read beats per sample.
   * - R2
     - With 3 lanes, output beat 0 holds three samples of group 0 and one of
       group 1, so group 0 waits for group 1, by a whole fill if group 1
       misses. 5 lanes straddle beats the same way.
     - Medium
     - LANES is 4, the only value that meets the 8-cycle hit latency by
       construction.
     - ``scripts/check_latency.sh`` on the whole block: 7 cycles from
       issue to ``ref_valid`` on every one-cycle hit of the roll and
       load_map cases (2,544 and 1,633 groups), and the cache unit
       testbench.
   * - R3
     - The need is 186.6 Msample/s and the goal 187, so a workload fed at
       the camera's 30 frames a second reports 186.6 even when the design
       keeps up.
     - Medium
     - The workload feeds frames back to back and counts both passes'
       samples over the cycles of a frame's processing, times 78 MHz.
     - Run 1 and the 1080p run, with the figures in "Specification of
       bgs", section "Throughput". The first integrated RTL missed the goal
       because tile fills stalled the walk (F1 to F5 below).
   * - R4
     - Frame n+1's START comes while frame n's warp still runs. A single
       configuration copied at START changes ``CUR_BASE`` under frame n's
       update pass, which then blends frame n+1's buffer.
     - High
     - Two configuration sets in the core domain, paired with the two sums
       sets. Each phase reads its own frame's set, which is freed when the
       frame's passes end.
     - Run 5 (``config_change``), whose AXI address check requires every
       current-frame read to lie in its own frame's buffer.
   * - R5
     - ``hresetn`` is released at ``hclk`` edge E0 and the master's first
       address phase is sampled at E2. A two-stage synchronizer still holds
       the slave in reset at E2, so the write is lost with OKAY.
     - High
     - The AHB side uses ``hresetn`` directly, timed as an ``hclk`` input
       with recovery and removal. Only its copy into ``clk`` is
       synchronized.
     - Run 10 (``ahb_reset``), which writes in the first possible address
       phase after each release and reads the value back.
   * - R6
     - A command write holds ``ahb_hreadyout`` low while its request
       crosses to ``clk``. If ``rst_n`` clears the ``hclk`` side
       asynchronously, ``ahb_hreadyout`` rises between ``hclk`` edges with
       OKAY for a command that was never taken. If the response flip-flops
       are spared, the bus hangs.
     - High
     - Each reset reaches the other domain as a level through a two-stage
       synchronizer. The ``hclk`` side ends a waiting core access with the
       two-cycle ERROR and drops the request. ``hresetn`` leaves the
       request's index, access kind and data as its access gave them, so
       a request that has already reached the core's synchronizer is
       carried out as that access and any other is dropped.
     - Run 11 (``reset_access``), run 12 (``both_resets``), the register
       unit testbench's ``rst_n`` sweep over every cycle of a START and of
       a read, and its ``hresetn`` sweeps over the wait of a core read,
       before any START and after one, with ``ahb_hwrite`` high on the
       bus, in which no frame may open. Open: runs 11 and 12 failed on the first
       integrated RTL.
   * - R7
     - Frame n+1's vectors can follow ``vec_last`` at once, while pass 2 of
       frame n still reads the vector store. The first new vector
       overwrites address 0, and pass 2 reweights the wrong vectors.
     - Medium
     - ``vec_ready`` stays low from the cycle after ``vec_last`` until the
       frame's second solve, its mapping and the next prediction are
       complete (see S6).
     - Run 1 (frames back to back), run 6 (``degenerate``) and run 7
       (vectors follow ``vec_last`` with no gap).
   * - R8
     - A 2 KB macro turned by 90 degrees has its met4 rails parallel to the
       met5 straps, and the core met4 straps cannot reach them, so the four
       tile banks are left unpowered. Upright, the bank row would take the
       whole core width.
     - High
     - Each turned bank gets its own met5 straps on its four rails, 1.74 um
       wide and reaching 28 um into the channels, with vias to the channel
       met4 straps.
     - ``check_power_grid`` at the floorplan finds every shape of VDD and
       VSS connected. The IR drop of the routed database has not been
       measured.
   * - R9
     - The farthest registers are 3.0 to 3.2 mm from ``clk``, which costs
       1.5 to 1.9 ns of trunk. Two gates in series with their buffer add
       about 1.3 ns, so the insertion delay reaches 3.8 to 4.5 ns against
       the limit of 3.5 ns.
     - High
     - One gate level. The RTL gates clocks only through instances of
       ``bgs_clock_gate``, and synthesis adds no gates. Budget: trunk
       2.2 ns, gate 0.5 ns, leaf 0.5 ns.
     - ``scripts/check_clock_tree.sh``: no register is behind more than
       one gate on the clock tree of run r07. Open: that tree's insertion
       delay is 6.7 ns and its skew 1.8 ns at ss, against 3.5 and 0.7 ns.
       Its root buffer stands 1.26 mm from the ``clk`` pin and the builder
       adds about 90 delay buffers to balance the gated branches against
       the free ones, so the trunk alone takes about 6.2 ns.
   * - R10
     - The ceiling of 74,000 cells with sign-off's ratio of 1.5 passes a
       netlist of 111,000 cells, three times the plan.
     - Medium
     - Not changed. Synthesis settings alone move the count of one
       function by up to 1.8 times, so a ceiling at the plan would fail
       timing-driven netlists of the planned design. The size is held by
       counting cells at the first synthesis.
     - The first synthesis gave 86,860 cells, recorded in "Specification
       of bgs", section "Units".
   * - S1
     - The panorama is cleared before the first frame. A cleared sample then
       fails the background test against any scene, so the update pass
       never writes it and the panorama never fills.
     - High
     - Sample value 0 is reserved for "never written". Such a sample takes
       the filtered value, and the blend never stores 0 ("Arithmetic of the
       frame operation", section "Update of a panorama sample").
     - Run 1, whose workload case starts from a cleared panorama.
   * - S2
     - After a sudden pan, the prediction rejects every vector in pass 1,
       the solve has no data, and the mapping is never recovered.
     - High
     - Pass 2 takes every stored vector untested when pass 1 accepts fewer
       than ``MIN_VECTORS`` or the first solve fails. When the second solve
       fails, the mapping is kept, the update pass is skipped and
       SOLVE_FAILED is flagged. ``LOAD_MAP`` loads an absolute mapping.
     - Run 7 (``sudden_pan`` case) and run 8 (``load_map`` case).
   * - S3
     - ``hresetn`` during the copy of the configuration into a core set
       clears the source registers halfway, and the set receives a mix of
       old and reset values.
     - High
     - Holding registers in the ``hclk`` domain without reset are loaded at
       START and held until the core acknowledges the copy.
     - Run 10 (``ahb_reset``), run 12 (``both_resets``) and the register
       unit testbench's ``hresetn`` sweep over every cycle of a START and of
       a read.
   * - S4
     - The update pass must test and blend against the stored panorama
       sample, but no path brings the panorama samples of the tile under
       update to the lanes.
     - High
     - A panorama stream on read ID 1 fills a reserved buffer in the AXI
       unit, in the tile's beat order, which is the walk order. A read
       burst is issued only when buffer space for all its beats is
       reserved, so ``m_axi_rready`` never falls.
     - The AXI unit testbench's ``hold_stream`` run, and every update pass
       of the top-level testbench.
   * - S5
     - An encoder that takes the reference at the camera's pace stretches
       the warp pass over the whole frame, and no time is left for the
       update pass.
     - Medium
     - The interface requires the reference store to accept a frame's
       beats within 1.3 M cycles of its first beat.
     - Open: run 7 holds ``ref_ready`` low for over a frame, but no run
       applies the frame pace.
   * - S6
     - The next frame's vectors are accepted as soon as the vector store is
       free, before the second solve has formed their prediction, so they
       are tested against the wrong one.
     - Medium
     - ``vec_ready`` stays low until the frame's second solve, its mapping
       and the next prediction are complete. The solver opens the next
       frame only then.
     - Run 1 (frames back to back), and the intake and solver unit
       testbenches.

The open items are R6, R9 and S5, and the IR drop that R8 leaves to the
routed database.

Fill path
---------

The first integrated RTL missed the throughput goal because groups waited
for tiles that were already being filled. The AXI read unit reserved 4 of
its 8 fill buffer beats for each burst, so only two bursts were in flight,
and a current-frame beat held the fill port for two cycles. The change
that followed writes every fill beat into the tile banks as it arrives,
with the upper half of a current-frame beat queued for its bank pair, and
holds the fill beats in flight to a credit instead of a buffer. It changes
the fill architecture, so it was reviewed in the same way as the plan
before its RTL was written. The review found the following cases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A current-frame fill is in flight when an update pass ends. Its last
       beats, written in the format of the new warp pass, report the tile
       complete while upper halves of it still wait in a queue. The slot is
       given a new tile, and the late upper halves then overwrite 8 words
       of it.
     - High
     - Each fill request carries its kind through the AXI read unit's
       queue, and the cache writes every beat in the format of its own
       fill. A current-frame tile is complete only with the upper half of
       its beat 63.
     - The fill write bench in the cache unit tests: a current-frame tile
       whose pass turns to warp at beat 60, followed at once by panorama
       tiles, one of them into the same slot. It fails with the beat
       format of the pass. The cache unit bench also checks in every cycle
       that no queued upper half belongs to a slot that is not filling.
   * - F2
     - Without a fill reservation, a panorama stream burst can wait behind
       up to 256 fill beats on an R channel that answers in order, while
       16 buffered stream beats last only 64 cycles of the update pass.
     - Medium
     - Fill beats in flight are held to 48, and the stream buffer has 32
       beats, which covers a read latency of up to 86 cycles. The latency
       is stated in "Interface of bgs", section "AXI4 master".
     - The AXI unit bench's ``in_order`` runs (latency up to 86 cycles, at
       most 12 fill and 8 stream bursts in flight), and the workload at
       memory latencies of 20, 50 and 86 cycles.
   * - F3
     - The workload figure counted four samples a reference beat and one a
       write-back byte, which includes whole tiles of the update region.
       At 256 x 64 that is 1.40 times the samples that the goal counts, so
       a passing figure could come from the frame size.
     - Medium
     - The workload counts 2 x W x H x 1.5 samples a frame over each
       frame's own window and runs on frames of 768 x 128. A 1080p run
       gives the figure at the camera's frame size.
     - Run 1 and the 1080p run ("Top-level testbench", section
       "Throughput figure").
   * - F4
     - The expected rate of the change took one tile round trip for each
       block row turn. At least two are serial at every turn, so the turns
       cost 3% to 6% of a 1080p pass, not 1.5%.
     - Low
     - Figures corrected. The prefetch still looks one tile column ahead,
       and a row start prefetch is not part of this change.
     - The 1080p run, whose figure includes the turns.
   * - F5
     - The AXI read behaviour at the pins changes and was not documented.
       Outstanding reads rise from 4 bursts to at most 20.
     - Low
     - "Interface of bgs", section "AXI4 master", gives the read issuing
       capability and the latency that the stream buffer covers.
     - The AXI unit bench checks the bursts in flight in every cycle.

Clock tree for release 1.1
--------------------------

Release 1.0 missed both ``clk`` limits, and the plan's tree for release 1.1
was reviewed against release 1.0's databases (C1 to C5). The measured
figures come from record r27 (release 1.0's tree, traced on run r26's
databases), the trials of record r28 on r26's placement, and run r28.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A skew aim of 0.55 ns at global routing, with the quoted 0.2 ns of
       growth to the final database, ends over 0.7 ns. Release 1.0 was
       about 0.59 ns at global routing and ended at 0.786 ns.
     - High
     - The growth was measured on release 1.0's databases. From global
       routing to the final database its insertion delay fell by 0.077 ns
       (sign-off's extraction) to 0.273 ns (the flow's), and its skew grew
       by 0.035 to 0.052 ns. The aims are 3.5 ns less that growth and
       0.05 ns for the insertion delay, and 0.45 ns of skew.
     - Record r27, table 2, and the trials of record r28 at global
       routing. Trial m7, which run r28 builds, was at 3.418 ns and
       0.438 ns there, inside both aims, and r28's final database at
       3.244 ns and 0.507 ns (``scripts/check_clock_tree.sh``).
   * - C2
     - A tree of matched branches with single inverter stages misses the
       2.2 ns trunk budget.
     - Medium
     - Each arm has an inverter of its own at its junction, sized from
       ``clkinv_4`` to ``clkinv_16``, with a repeater halfway on the level
       whose arms exceed 1,000 um. Inverters in parallel were not used,
       because OpenSTA times tied outputs as separate drivers (record r27),
       so sign-off would not see their gain.
     - The stage trace of trial m7 and run r28 in record r28. The trunk
       with its padding takes up to 2.619 ns on r28's final database,
       over its budget, and gate and leaf take 0.460 and 0.388 ns against
       0.5 ns each, so the insertion delay meets 3.5 ns.
   * - C3
     - Moving the ``ref_*`` registers toward the pin gains nothing and
       stretches their leaf in the ECO.
     - Medium
     - The ECO moves no register. The plan's placement of the ``ref_*``
       registers in the north-west corner is not built. Each
       ``ref_data`` register also drives the same bit of the AXI write
       unit's 32 buffer words (``u_axi/u_write/g_word``), the write-back
       path, which stands by the AXI strip in the south-east, so in the
       north-west its 32 loads would lie about 2.5 mm away. Placement
       leaves the registers at x 2,075 to 2,370 um and y 552 to 696 um,
       and the ECO drives the north pins from their port buffers.
     - Open. The netlist of run r26's floorplan database shows the
       loads. The ECO revision's sign-off and
       ``scripts/check_eco_flops.sh`` cover the ECO as it stands.
   * - C4
     - An ideal H-tree puts junctions and taps over the SRAMs.
     - Medium
     - Junctions and taps stand at the centre of their heads, which lie on
       the register area, and every tree cell is moved to a free spot off
       the macros' halos and the met4 straps before legalization.
     - Run r28: no tree cell overlaps a macro (a query of its final
       database), and its layout picture. The root stands at the centre
       of the heads, east of bank 3, and not in the channel between banks
       2 and 3.
   * - C5
     - The top splits leave about 2.4 ns of unshared clock path on paths
       across them.
     - Medium
     - The heads are halved by place, so units that stand together share
       their branches down to the junction that splits them. The root's
       split is not placed by unit.
     - Trial m7's worst setup path at global routing shares its clock
       path down to a level-2 repeater (1.605 of 3.229 ns) and gets
       0.153 ns of credit (record r28); r28's sign-off has setup
       +0.369 ns and hold +0.094 ns.

Proof of the RTL for release 1.1
--------------------------------

Sign-off's ``rtl`` check failed on both revisions of run r28. The finding
and its fix are in record r30.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The proof of the RTL was incomplete. Synthesis removes 48 register
       bits that the RTL held (the lanes' low sum bits, the span mapper's
       constant limit bits and unread ``step3`` bits), so those registers
       were listed behind ``[[retimed]]`` and what they feed rested on
       the check's random runs. On r28's netlists those runs moved none of
       the 68 span-mapper registers behind them and the check failed;
       whether they did was chance in the netlist's form (record r28,
       probes E1 to E44), so release 1.0's pass rested on it too.
     - High
     - The RTL keeps in each register only the bits that can change and
       that something reads, and supplies the constant parts where the
       values are used (012a782); the AXI read unit's strides likewise.
       ``[[retimed]]`` is removed from both configurations. One point
       stays on the random cycles, ``u_axi.u_address.fill_tx[7]``: the
       cache's tile column is 7 bits, and the address unit, synthesised on
       its own with an 8-bit port, keeps the flip-flop.
     - Record r30: ``rtl`` on the synthesised, the placed and a placed
       netlist with swapped gate inputs (P4 to P6) passes with that one
       point; run r30's sign-off of both revisions.
