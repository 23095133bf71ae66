Verification
============

Test cases
----------

The reference model in ``model/`` writes each case into its own folder
``tests/cases/NAME/`` as plain hex files that the testbench reads with
``$readmemh``. Words are written one a line, most significant digit first.

==================  ========  ==================================================
File                Word      Contents
==================  ========  ==================================================
``header.hex``      32 bits   8 words: frame count ``F``; first 16-byte word of
                              the panorama region (index into the memory image);
                              its length in 16-byte words; total reference beats;
                              total vector words; memory image length in 16-byte
                              words; 0; 0
``memory.hex``      128 bits  Initial memory image from address 0x80000000:
                              panorama (all planes) and current frames
``frames.hex``      32 bits   ``F`` records of 32 words, described below
``vectors.hex``     32 bits   Every frame's vector words, frames in order
``reference.hex``   32 bits   Expected reference beats, frames in order
``panorama.hex``    128 bits  Expected panorama region after the last frame
==================  ========  ==================================================

A frame record holds, by word: 0 the number of vector words of the frame
(the last is sent with ``vec_last``); 1 CTRL; 2 CUR_BASE; 3 PANO_BASE; 4
FRAME_SIZE; 5 PANO_SIZE; 6 VEC_THRESH; 7 VEC_CONFIG; 8 BLEND; 9 to 17 MAP0
to MAP8; 18 the frame's reference beats; 19 to 26 the expected MOTION0 to
MOTION7 after the frame; 27 the expected VECTOR_COUNT; 28 the expected
STATUS bits 4 (FALLBACK) and 5 (SOLVE_FAILED) of the frame; 29 to 31 zero.

Memory lies at 0x80000000 and is at most 1 MB (65,536 words of 16 bytes).
The testbench programs a frame's registers, writes ``START``, sends the
frame's vectors, and checks every reference beat and, after the last frame,
the panorama region against the case.

The 1080p case ``frame_1080p`` has the same format but is not committed.
``make rate-1080p`` and ``make pace-1080p`` write it into ``build/cases``.

Frame time at the reference store's pace
----------------------------------------

The reference store must accept a frame's beats within 1.3 M cycles of its
first beat ("Interface of bgs", section "Reference output"), and both passes
of a frame must then end within the frame time. At 30 frames/s and 78 MHz a
frame lasts 78,000,000 / 30 = 2.6 M cycles, for 1920 x 1080 x 1.5 =
3,110,400 samples. For a run whose frame has ``S`` = W x H x 1.5 samples, the
frame time is scaled by the samples::

    T = 2,600,000 x S / 3,110,400 cycles

The 256 x 64 frame of earlier workloads gets 20,543 cycles, the 768 x 128
workload frame 123,259 cycles, and the 1920 x 1088 frame 2,619,259 cycles.

The store's window scales in the same way, to 1,300,000 x S / 3,110,400
cycles for S / 4 beats. The pace is therefore the same at every frame size:
777,600 beats in 1,300,000 cycles, or 972 beats in 1,625 cycles (0.598 beats
a cycle). The testbench adds 972 to a credit in every cycle and drives
``ref_ready`` high, and takes 1,625 off the credit, when the credit reaches
1,625, so the ready cycles are spread evenly whether a beat waits or not.

The ``frame_pace`` test runs frames back to back with this ``ref_ready`` and
the memory of the workload run (ready after 20 cycles). For each frame it
measures the cycles from the frame's first reference beat on the port to
the write response of its last write-back burst, and fails when any frame
exceeds ``T``. The fills ahead of the first beat are not counted. Note that
the update pass writes whole panorama tiles, so a small frame has more
update samples for its size than a 1080p frame (1.30 times at 768 x 128
against 1.07 times at 1920 x 1088). The scaled check is therefore stricter
on small frames.

================================  ======  =================  ==============  =======
Run                               Frames  Longest frame      Frame time T    Result
================================  ======  =================  ==============  =======
``make pace-1080p``               2       2,339,642 cycles   2,619,259       passes
``make pace-workload``            2       125,146 cycles     123,259         fails
================================  ======  =================  ==============  =======

At 1080p both passes end 10.7% inside the frame time. The warp pass is held
to the store's pace there, and at full ``ref_ready`` a frame takes about
1,813,000 cycles (``make rate-1080p``). The 768 x 128 frames miss by 1.5%,
because their update regions hold 1.30 times their samples. Before the
change of the fill path, both runs failed, by 21% and 36%.

Own checks
----------

``signoff`` judges function, timing and layout. The targets that it does
not measure have scripts of their own, each with a planted fault that must
make it fail. ``make own-checks`` runs them all on the final database.

===============================  ===========================================  =====================================
Script                           What passes                                  Planted fault
===============================  ===========================================  =====================================
``scripts/check_reset_x.sh``     Icarus, four-state, both release orders:     ``frame_open`` loses its reset, so
                                 no control output unknown from reset on,     ``vec_ready`` goes unknown
                                 valids and readies low until the second
                                 ``clk`` edge after ``rst_n``
``scripts/check_latency.sh``     Every one-cycle hit reaches ``ref_valid``    Two register stages between the
                                 at most 8 cycles after its group issue       lanes and the output queue
                                 (roll and load_map cases)
``scripts/scan_shift.sh``        Mode ``shift`` on the netlist: zeros, ones   Two neighbours' scan inputs swapped
                                 and random bits leave every chain after      in chain 3
                                 exactly its length
``scripts/check_clock_tree.sh``  Insertion at most 3.5 ns and skew within     The placed database (no tree), a
                                 0.7 ns at ss from ``clk`` to every           netlist with two gates in series,
                                 register and SRAM clock pin; no register     an SRAM clock pin left open, an
                                 behind two clock gates (R9); an even         inverter before one register
                                 number of inversions to every clock pin
``scripts/check_outline.sh``     Core and die within 1% of 1.5:1, seven       The die cut to 85% of its height
                                 macros, utilization from 40% to 46.5%
``scripts/check_floorplan.sh``   Keep-outs, pin sides, macro orientation,     Each of orient, pin, chain, order
                                 full and balanced chains, a mean scan link   and halo (order restitches chain 3
                                 of at most 40 um in every chain, routing     in name order)
                                 layers
===============================  ===========================================  =====================================

The reset check treats address and data buses as don't-care while their
valid is low, as AXI does, and every other output as control. It runs with
idle inputs only, after an AHB access to ID, IRQ_ENABLE, STATUS and
FRAME_COUNT. The latency check measures from the cycle in which the group
issues to the first cycle in which its beat is on ``ref_valid``, with
``ref_ready`` held high. A split group is measured from its last issue
cycle, and misses and update groups are printed but not judged. The scan
shift simulation has no delays and no unknown values, and checks each
chain's length and shifting, not which flip-flops it holds.
