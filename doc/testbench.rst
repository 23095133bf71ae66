Top-level testbench
===================

The testbench in ``tb/`` drives ``bgs`` through its ports only, as an SoC
would. The module ``bgs_tb`` (``tb/bgs_tb.sv``) contains the clocks and
resets, an AHB-Lite master, the vector driver, the reference port checker and
the protocol monitors. ``bgs_tb_memory`` (``tb/bgs_tb_memory.sv``) is the AXI4
memory. The bench reads a test case from ``tests/cases/NAME/`` in the format
given in the verification chapter. It compares every reference beat, the
results of every frame and the final panorama with the case. It never looks
inside ``dut``.

Building and running
--------------------

You build the bench once and then run it once for each run string. Run it
from the repository root, because the case files are read by relative path::

    verilator --binary --timing -j 4 --top-module bgs_tb -Mdir build/bench/obj -o bgs_tb \
        tb/bgs_tb.sv tb/bgs_tb_memory.sv rtl/*.v tb/models/*.v
    build/bench/obj/bgs_tb +test=stress +case=pan +seed=1 +period_ns=12.82

The last line of a run is ``BENCH PASS``, or ``BENCH FAIL`` followed by the
first failed check. Progress lines carry the simulated time.

A run starts from a random state when you add Verilator's own plusargs and
``+random_sram``::

    build/bench/obj/bgs_tb +test=core_reset +case=pan +seed=8 \
        +verilator+rand+reset+2 +verilator+seed+8 +random_sram +period_ns=12.82

The first two give every flip-flop and bench variable without an initial
value a random value drawn from the seed. Verilator gives every word of an
array the same value, so the SRAM models fill each word from ``$urandom``
when they see ``+random_sram``. Build the bench with ``--x-initial unique``,
as sign-off does, or the random reset has no effect.

=========================  ====================================================================
Plusarg                    Use
=========================  ====================================================================
``+test=NAME``             Run sequence and its stimulus defaults (table below)
``+case=NAME``             Case folder, default the test name
``+cases=DIR``             Folder of the cases, default ``tests/cases``
``+seed=N``                Seed of every random choice in the bench, default 1
``+period_ns=P``           ``clk`` period, default 12.82
``+mem_latency=N``         Read latency of the memory in ``clk`` cycles
``+mem_stall=P``           Percent of cycles in which the memory holds a ready or valid low
``+mem_error=N``           One response in N carries SLVERR or DECERR (0 is off)
``+mem_interleave=0|1``    Mix the beats of different read IDs
``+ref_stall=P``           Percent of cycles with ``ref_ready`` low
``+vec_gap=P``             Chance in percent of an idle cycle before each vector word
``+irq=0|1``               Wait for ``irq`` instead of polling IRQ_STATUS
``+eager_start=0|1``       Repeat START until it is accepted, instead of waiting for a free set
``+readback=0|1``          Read every programmed register back
``+ref_hold_cycles=N``     Shortest ``ref_ready`` hold in the ``ref_hold`` test
``+ahb_resets=N``          Number of ``hresetn`` pulses in the ``ahb_reset`` test
``+frames=N``              Run only the first N frames of the case
``+rerun=N``               Frames run after a core reset, default all
``+repeat_first=N``        Extra plays of a first frame without vectors ahead of the case
``+stall_limit=N``         Watchdog: cycles without a handshake on any port
``+cycle_limit=N``         Watchdog: length of the run in ``clk`` cycles
``+power_order=0|1``       Power-on order: both resets together, or ``hresetn`` released last
                           (default drawn from the seed)
``+ref_pace=0|1``          ``ref_ready`` at the reference store's pace
``+frame_time=0|1``        Hold both passes of every frame to the frame time
``+status_poll=0|1``       Read STATUS at every poll and compare INTAKE_OPEN with the vector port
``+port_trace=0|1``        Print every output port at each ``clk`` edge where one has changed
``+random_sram``           Fill the SRAM models with random words at time zero
=========================  ====================================================================

Stimulus
--------

``clk`` runs at ``+period_ns``. ``hclk`` runs at 20 ns with a phase offset
drawn from the seed. The stimulus that tasks drive (AHB signals, ``vec_*``,
``hresetn``) changes 1 ns after the clock edge that it follows, and every check
samples on the edge. Verilator lets a task's non-blocking write reach clocked
logic at the same edge, and the offset avoids that race.

The memory holds 1 MB at 0x80000000 in 16-byte words, loaded from the case's
``memory.hex``. It returns DECERR outside that range. Read bursts wait
``+mem_latency`` cycles (plus a random part when stalls are on). Each read ID
has its own queue, and with interleaving on, the beats of different IDs are
mixed at random. Error injection replaces the response code of a beat or a
write response with SLVERR or DECERR and leaves the data as it is, because an
errored beat's data is used as it came (Interface of bgs, AXI4 master). Every
data check therefore stays exact in the error run.

The power-on applies both resets at their minimum lengths ("Integration of
bgs", section "Resets"): ``rst_n`` for 8 ``clk`` cycles (102.56 ns, which
also covers 4 ``hclk`` cycles) and ``hresetn`` for 2 ``hclk`` cycles. They
overlap, so that neither domain runs while the other leaves reset with an
unknown state. In order 0 both fall together and ``hresetn`` is released
first. In order 1 ``rst_n`` falls first and ``hresetn`` falls late enough to
be released last. STATUS is read in the first possible address phase after
``hresetn`` and, if ``rst_n`` is still low then, again in the first ``hclk``
cycle after it. The first read must get ERROR while ``rst_n`` is low, and
every such read gets either ERROR or OKAY with STATUS bits 6:0 at 0. The
memory image is then loaded again, because requests made from the random
state before reset may have written it.

Before these judged resets, the bench pulses ``rst_n`` once and waits 4
``clk`` edges. Verilator simulates two states, so a reset synchronizer that
powers up in reset gives no falling edge when ``rst_n`` falls, and the
flip-flops that silicon clears by the level of their reset keep their random
values. A register behind a shut clock gate is cleared from such a start by
the pulse alone, because no gate's enable includes the reset. Without the
pulse, 4 of 33 random starts of the ``zoom`` case failed for this reason
alone, and all of them passed in a copy whose synchronizer powers up
released.

A frame follows the order below:

#. The host writes the frame's registers from its record (CTRL, CUR_BASE,
   PANO_BASE, FRAME_SIZE, PANO_SIZE, VEC_THRESH, VEC_CONFIG, BLEND, MAP0 to
   MAP8). With ``+readback=1`` it reads them back under their field masks.
#. It writes ``COMMAND.START``. The START of the next frame is written as soon
   as the bench knows that a set is free, or, with eager starts, again and
   again until it is accepted.
#. The vector driver presents the frame's words from the start of the run,
   so that a word waits on ``vec_valid`` for the frame's START.
#. When the frame's first reference beat appears on the port, the host reads
   MOTION0 to 7, VECTOR_COUNT and STATUS and compares them with the record.
   The driver holds the next frame's last vector word until these reads are
   done. The next solve cannot finish before that word arrives, so the
   registers still hold this frame's results.
#. FRAME_DONE (by polling IRQ_STATUS or by ``irq``) leads to a read of
   FRAME_COUNT, which tells how many frames are done. If a single frame has
   completed, its READ_BEATS and FILL_COUNT are also collected.

After the last frame, the bench compares the panorama region of the memory
with ``panorama.hex``.

A frame without vectors fails its solve. It keeps the view mapping and the
prediction, skips the update pass and leaves MOTION unchanged, so when it is
played again from the same state it gives the same beats and results. When a
case starts with such a frame, the stress test plays it 64 more times ahead of
the case, so that FRAME_COUNT passes 64 within one session. The repeated
frames run with the memory and ``ref_ready`` at full rate to keep the run
short, and the frames of the case then run with the test's stalls.

Runs
----

Sign-off runs these twelve strings, each followed by ``+period_ns``. Runs 2
to 12 also carry ``+verilator+rand+reset+2 +verilator+seed+N +random_sram``,
with ``N`` equal to their ``+seed``, so each of them starts from its own
random state.

===  =================================================  ============================================================
Run  Plusargs                                           What it covers
===  =================================================  ============================================================
1    ``+test=workload +case=workload``                  Two frames of 768 x 128 back to back, memory ready after 20
                                                        cycles, ``ref_ready`` high, ``irq`` driven, eager START.
                                                        Prints the throughput figure (R1, R3)
2    ``+test=stress +case=pan +seed=1``                 Random latency, memory stalls, interleaved read IDs,
                                                        ``ref_ready`` stalls and vector gaps
3    ``+test=stress +case=roll +seed=2``                As run 2, with a rolled view
4    ``+test=stress +case=zoom +seed=3``                As run 2, with a change of scale
5    ``+test=stress +case=config_change +seed=4``       CUR_BASE and BLEND change before every START, and every
                                                        current-frame read must lie in its own frame's buffer (R4)
6    ``+test=stress +case=degenerate +seed=5``          Frames without vectors, over 512 vectors and a singular
                                                        system, with FALLBACK and SOLVE_FAILED compared. The
                                                        first frame is played 64 more times, so FRAME_COUNT
                                                        reaches 67
7    ``+test=ref_hold +case=sudden_pan +seed=6``        ``ref_ready`` low for twice a frame from frame 1's first
                                                        beat, while the next frame's vectors follow ``vec_last``
                                                        with no gap (R7)
8    ``+test=axi_error +case=load_map +seed=7``         Heavy back-pressure and error responses on R and B, which
                                                        must set STATUS.AXI_ERROR and IRQ_STATUS.AXI_ERROR. The
                                                        loaded view lies beyond 512 samples in a panorama of 14
                                                        tiles, rolled by 8 degrees and tilted so that ``D`` is
                                                        just below one
9    ``+test=core_reset +case=pan +seed=8``             ``rst_n`` in mid-traffic, a STATUS read in the first
                                                        ``hclk`` cycle after release, then the whole case again
10   ``+test=ahb_reset +case=config_change +seed=9``    ``hresetn`` three times during core reads while frames run.
                                                        The first write after each release is placed in the first
                                                        possible address phase and read back (R5). After the
                                                        frames, ``hresetn`` at its minimum length in each of 16
                                                        ``hclk`` cycles of a core read, each followed by a read of
                                                        another core register in the first possible address phase
11   ``+test=reset_access +case=roll +seed=10``         ``rst_n`` in mid-traffic, core accesses while ``rst_n`` is
                                                        held, then ``rst_n`` at its minimum length in each of 16
                                                        ``hclk`` cycles of a core read and of a START (R6), then the
                                                        whole case again
12   ``+test=both_resets +case=sudden_pan +seed=11``    Both resets together at their minimum lengths in mid-
                                                        traffic, then in each of 16 ``hclk`` cycles of a core read
                                                        and of a START, then the whole case again
===  =================================================  ============================================================

The twelve runs took 18.3 s of simulation on the RTL in all (sign-off
figure ``rtl_simulation_s``). Run 6 takes the longest, about 4.3 s, because
of its 67 frames, and run 1 about 3.4 s.

Runs outside sign-off
~~~~~~~~~~~~~~~~~~~~~

Three make targets run the bench on larger memory and reference arrays
(``MEMORY_WORDS`` and ``MAX_BEATS`` set by ``-G``). The 1080p runs are too
long for sign-off's time limit, and ``pace-workload`` fails (see
"Verification", section "Frame time at the reference store's pace"), so none
of them is among the twelve runs.

=========================  ==================================================================  ===========
Target                     Run                                                                 Time
=========================  ==================================================================  ===========
``make rate-1080p``        ``+test=workload`` on ``frame_1080p``, two frames of 1920 x 1088     about 95 s
``make pace-1080p``        ``+test=frame_pace`` on ``frame_1080p``                              about 100 s
``make pace-workload``     ``+test=frame_pace`` on the ``workload`` case                       about 5 s
=========================  ==================================================================  ===========

The ``frame_1080p`` case is written into ``build/cases`` by
``model/make_cases.py`` when the target first needs it, because its files
take about 40 MB. It pans by 12.5 and 3.5 samples a frame from the view of
the identity mapping, with a roll of 0.1 degree and a zoom of 0.2% a frame,
over a panorama of 34 x 72 tiles. The ``frame_pace`` test drives
``ref_ready`` at the reference store's pace and holds every frame to the
frame time ("Verification", section "Frame time at the reference store's
pace").

The ``load_map`` case places its view far into the panorama on purpose. For
span ends below about 514 samples, the remainder in the second radix-4 step
of the span mapper's divider stays well below the threshold of digit +1, so
the thresholds of that step are only exercised by a view further out. The
tilt keeps ``D`` just below one over most of the frame, which selects the
highest of the divider's eight threshold ranges. The other cases stay below
512 samples.

After a core reset, the case data no longer matches the memory, so the bench
loads ``memory.hex`` again. It then runs the case from its first frame,
because a reset returns the view mapping and the prediction to their state at
the start of the case.

Checks
------

Every run applies the checks below.

================  ================================================================================
Port              Check
================  ================================================================================
Reference output  Every beat against ``reference.hex``, ``ref_first`` on a frame's first beat and
                  ``ref_last`` on its last, and a waiting beat held unchanged until ``ref_ready``
Vector input      No word is taken before its frame's START address phase. ``vec_ready`` is low in
                  the cycle after ``vec_last`` is taken and whenever no started frame is still
                  missing its vectors
AXI requests      INCR, size 4, 4 beats, cache 0011, prot 000, 16-byte aligned, no 4 KB crossing,
                  read IDs 0 and 1, write ID 0, each request held until ready
AXI write data    ``wlast`` on every fourth beat, full strobes
AXI addresses     Reads lie in the panorama of the running or next frame, or in the current-frame
                  buffer of the running frame. Writes lie in the panorama of the running frame
AXI responses     ``rready`` and ``bready`` high from the sixth ``clk`` edge after ``rst_n`` is
                  released. At the end, every burst is answered
Core reset        ``vec_ready``, ``ref_valid`` and every AXI valid and ready low while ``rst_n``
                  is low and for two edges after its release. A core read right after a reset ends
                  gets ERROR, or OKAY with STATUS bits 6:0 at 0, and ERROR while ``rst_n`` is low
AHB-Lite          OKAY with no wait state for registers outside the core. ``hreadyout`` low for at
                  most 12 cycles of a core access, the first ERROR cycle included (16 in reset
                  runs). ERROR in exactly two cycles. ``hreadyout`` high and OKAY during
                  ``hresetn``. Outputs and ``irq`` change only at an ``hclk`` rising edge
START             Refused at most 50 times in a row while a set is known to be free, to allow for
                  the release of the set
Registers         Reset values, ID, unlisted addresses read 0, byte write refused, field masks,
                  per-frame MOTION, VECTOR_COUNT and STATUS flags, set busy bits, FRAME_COUNT,
                  READ_BEATS and FILL_COUNT totals against the bus, idle STATUS after the last
                  frame
INTAKE_OPEN       STATUS bit 2 equal to the intake as the vector port shows it, open from a
                  cycle with ``vec_ready`` high until ``vec_last`` is taken, in every STATUS read
                  during which the port showed no change (from 2 ``clk`` cycles before the
                  address phase to the response). Runs 2 to 12 read STATUS at every poll
Interrupt         ``irq`` low while IRQ_ENABLE is 0, high one cycle after a read that shows an
                  enabled bit, and low after the bits are cleared
Performance       Cycles of the ``workload`` case and tile fills of the ``load_map`` case within
                  their bounds (below). In ``frame_pace``, both passes of every frame within the
                  frame time
Progress          Watchdog on handshakes and on run length
================  ================================================================================

The specification leaves some of these rules open, and the bench takes the
readings below. Where the RTL differs from one of them, settle it in the
specification first.

- MOTION0 to 7, VECTOR_COUNT, FILL_COUNT and READ_BEATS read 0 after
  ``rst_n``, because a core reset clears every core register.
- VECTOR_COUNT, MOTION and the STATUS flags FALLBACK and SOLVE_FAILED hold
  the last solved frame's values. They change only when a solve completes.
- STATUS.AXI_ERROR stays set until ``rst_n``.
- Frame record word 28 holds FALLBACK and SOLVE_FAILED in their STATUS bit
  positions (mask 0x30).
- A reference beat and an AXI request are held unchanged until taken.
- Every AXI burst starts on a 16-byte boundary, and write-back beats carry all
  16 strobes.
- ``ahb_hreadyout`` is high with OKAY while ``hresetn`` is low, as AHB-Lite
  requires.
- A failed solve leaves the prediction as it was. The specification states
  this only for the view mapping and the update pass.

Throughput figure
-----------------

The workload run prints ``FIGURE msample_per_s`` as the specification
defines the throughput. Each frame counts the samples of both passes, 2 x W
x H x 1.5 (one pass only if it wrote nothing back). They are divided by the
``clk`` cycles from each frame's first reference beat to the write response
of its last write-back burst, summed over the frames, and multiplied by 78
(MHz). The gaps between frames, in which the passes wait for the next frame's
solve, are not counted. The run also prints ``FIGURE cycles`` for the summed
window and the read beats per sample.

For comparison the run prints two earlier counts in its progress lines.
Both count the samples at the ports, four for each reference beat and one for
each write-back byte, which includes the whole tiles of the update region.
One divides them by the same frame windows, the other by the whole session
from the first beat to the last write response.

The workload case has frames of 768 x 128 that move as in the 1080p case, so
that a row of current-frame tiles is wider than the 8-tile cache and the
update pass fetches them again for each panorama tile row, as at 1080p. The
256 x 64 frames of the earlier workload kept most of a frame in the cache.
``make rate-1080p`` runs the same test on two 1920 x 1088 frames, and the
workload's figure must stay at or below that figure.

===========================  ======  ============  ====================  ====================  ===============================
Case                         Frames  Figure        Port count, frames    Port count, session   Run
===========================  ======  ============  ====================  ====================  ===============================
``workload``, 768 x 128      2       228.1         262.1                 261.9                 Run 1
``workload`` before, 256x64  4       171.1         238.9                 168.9                 Run 1 on the earlier case
``frame_1080p``              2       269.5         278.3                 278.3                 ``make rate-1080p``
===========================  ======  ============  ====================  ====================  ===============================

All figures are in Msample/s on the present RTL. The 768 x 128 workload
stays 15% below the 1080p figure, and the earlier case 37% below it. On the
RTL before the change of the fill path, the port count over the session
gave 157.7 on the earlier case, 161.0 on the present one and 161.4 at 1080p.
Under that count and the frame windows, the earlier case gave 169.6 and was
above the 1080p figure, which is why the case was changed.

Performance bounds
------------------

The bench holds two figures of the walk and the tile cache to bounds a few
percent above what the RTL reaches. They are assumptions of the bench, not
rules of the specification. They catch a change of replacement or prefetch
that costs fills or cycles while every sample stays right.

==========  ==========================================  ==============  =======
Case        Figure                                      Measured        Bound
==========  ==========================================  ==============  =======
workload    ``FIGURE cycles`` of run 1                  201,708         208,000
load_map    Tile fills of the case (read bursts with    73 or 74        78
            ID 0, divided by 16)
==========  ==========================================  ==============  =======

The fill count follows from the walk and the order of replacement, and
hardly from memory timing. Runs of every test on ``load_map`` and twelve
seeds of the error run give 73 or 74 fills. Both figures must be measured
again after a change of the cache, the walk or these two cases.

Weaknesses
----------

- When a vector is accepted is not observable. The bench checks
  ``vec_ready`` only right after ``vec_last`` and while no frame is open. An
  early reopening of the store within a frame's solve shows up only as wrong
  MOTION or reference data.
- MOTION, VECTOR_COUNT and STATUS flags are read once a frame's first beat
  appears, and the next frame's last vector waits for them. This can delay
  the next solve, and so the workload, by a few hundred cycles.
- READ_BEATS and FILL_COUNT are compared as totals over the run, and only
  when every frame completed alone. Frames that finish within one register
  read of each other skip the comparison.
- Error injection never corrupts data, so the bench does not show what the
  block does with bad read data.
- Error injection and core resets are not combined. IRQ_STATUS keeps
  AXI_ERROR across ``rst_n``, while the bench's error count starts again.
- DECERR for addresses outside the memory is modelled but not exercised,
  because the address checks fail first.
- A START that ``hresetn`` cuts off is not tested alone. In the ``hresetn``
  run the reset falls only during core reads, because the outcome of an
  interrupted START cannot be observed.
- After a core reset, the runs replay the case from its first frame, so no
  run checks data across a reset that hits in a later frame.
- A random start is judged only after the unjudged ``rst_n`` pulse of the
  power-on. What the block does when its reset synchronizer powers up in
  reset is not simulated as silicon would show it, because Verilator has no
  level-sensitive reset at time zero.
- In runs 11 and 12 the STATUS read after each reset of the access loops
  follows the end of the interrupted access, not the first ``hclk`` cycle
  after ``rst_n``. The power-on and run 9 make that first-cycle read.
- INTAKE_OPEN is compared only in reads during which the vector port showed
  no change, so an opening or closing that is late by less than a read
  (about 20 ``clk`` cycles) is not seen.
- No ``frame_pace`` run is among the sign-off runs. At 1080p it is too long,
  and on the workload case it fails by 1.5%, which would stop the coverage,
  mutant and gate-level checks, since they need every run to pass.
- The throughput window of a frame starts at its first reference beat, one
  hit latency after its first issue, and leaves out the fills before it.
- Workload runs at memory latencies of 50 and 86 cycles without read-ID
  mixing are not among the runs. The bench cannot see at its ports how long
  the update pass waits for a panorama beat.
- Scan (``scan_en``, ``test_mode``, ``scan_in``) is held at 0 and
  ``scan_out`` is not checked.
- The 8-cycle hit latency and the cache fill counts of the reference model are
  not measured here.
- The performance bounds rest on measured figures with margins of 3% and 5%.
  A loss smaller than the margin is not seen, and a deliberate change of the
  cache needs new figures.
- FRAME_COUNT passes 64 only in run 6, and only over repeated frames without
  vectors. No run completes more than 67 frames, so bits 7 and up of
  FRAME_COUNT are never set.
- Mutants 93 and 110 rest on the runs alone. No proof shows that no
  stimulus moves a port, and no run checks the fill order or its cycles.
- ``+port_trace=1`` samples the ``hclk`` outputs on ``clk`` edges, so a
  change that is undone between two ``clk`` edges is not printed.

Mutants that no port shows
--------------------------

Eight mutants of the sign-off draw survive. Six of them change no port under
any stimulus that the specification allows. The other two (93 and 110) change
the cache's choices but changed no port in any run below. The table gives the
reason for each, so that they are not chased again. With the
RTL and runs of run r20, ``signoff run signoff/bgs.toml --only bench,mutants``
catches 27 of 30 mutants over all modules and 15 of 20 in control logic,
against bars of 26 and 14.

====  ===============================================  ==========================================================
No.   Mutant                                           Why no port shows it
====  ===============================================  ==========================================================
7     Prediction coefficient p6 not reset              The solver writes all eight coefficients when it opens a
      (``bgs_intake_pred``)                            frame, and the intake opens only after that
15    ``held_qx`` inverted while held                  NX and NY leave the divider in consecutive cycles of the
      (``bgs_mapper_quot``)                            same clock, so the held value is read in the cycle after
                                                       it is loaded
16    ``wb_credit`` not reset (``bgs_axi_write``)      Reloaded from reset state at the first ``clk`` edge of a
                                                       reset, which lasts at least 8 edges. Only an update group
                                                       reads it
93    ``box_valid`` stuck after a window               The first window of every pass starts a new box anyway
      (``bgs_cache_prefetch``)                         (group count 0). Until then the old box only changes
                                                       which unneeded slot a fill replaces
99    ``phase`` kept in ``ST_IDLE``                    Every operation ends in phase 0, and every state that
      (``bgs_solver_fpu``)                             does not step the phase is entered in phase 0
101   ``exp_c`` kept by a multiply                     A multiply clears the addend's mantissa, a zero addend is
      (``bgs_solver_fpu``)                             known by its mantissa alone, and every FMA and FMS loads
                                                       its own addend
106   ``coef_set`` not reset (``bgs_solver_seq``)      Written at the end of every mapping, in the cycle that
                                                       sets ``coef_pending``, which the send branch waits for
110   ``fill_req_valid`` stuck at 1 in                 The cache waits for ``fill_req_ready`` before it raises
      ``request_free`` (``bgs_cache``)                 a fill request, so the request reaches the address unit
                                                       a cycle later. The 16 read bursts of the fill ahead of
                                                       it take longer than the address, so no AR moves. Only a
                                                       request that meets a full fill queue (four tiles) with
                                                       the AR channel idle could move one
====  ===============================================  ==========================================================

The random starts of runs 2 to 12 also reach for the mutants that lose a
reset. Mutants 7, 16 and 106 are not caught, because each of those registers
is written before it is read after every reset of the specified
length.

The port traces agree with the table. The bench was built on the mutated
design that sign-off writes for run r20 (``mutants/mutated.v`` in its
folder), which selects one mutant with ``+signoff_mutant=N`` and none with
N = 150. Each of the eight mutants was compared with no mutant over the 12
sign-off runs and 5 more, all with ``+port_trace=1``:

- ``workload`` at ``+mem_latency=86 +mem_interleave=1``;
- ``stress`` on ``zoom`` (seed 3) at ``+mem_latency=86 +mem_stall=40``;
- ``stress`` on ``roll`` (seed 2) at ``+mem_latency=4 +mem_stall=0 +ref_stall=0``;
- ``core_reset`` on ``zoom`` (seed 12) and on ``degenerate`` (seed 13),
  both from random starts.

Every mutant printed the same ``PORTS`` lines as the design without a mutant
in all 17 runs (714,935 lines over the set). Mutant 0, an AW slice bit
stuck at 1, changed the trace in all 17, so the comparison does see a
change. The workload at a latency of 86 cycles fails its cycle bound in every
build, the unmutated one included (246,575 cycles against 208,000), because
the bound holds for the default latency only.

To repeat the comparison for a new draw, build the bench as sign-off does
with ``mutated.v`` in place of the RTL files, run each run string with
``+port_trace=1``, once with ``+signoff_mutant=N`` and once with
``+signoff_mutant=`` set to the number of mutants, and compare the ``PORTS``
lines of the two logs.
