Verification
============

Test cases
----------

The reference model in ``model/`` writes each case into its own folder
``tests/cases/NAME/`` as plain hex files that the testbench reads with
``$readmemh``. Words are written one a line, most significant digit first.

==================  =======  ==================================================
File                Word     Contents
==================  =======  ==================================================
``header.hex``      32 bits  8 words: frame count ``F``; first 16-byte word of
                             the panorama region (index into the memory image);
                             its length in 16-byte words; total reference beats;
                             total vector words; memory image length in 16-byte
                             words; 0; 0
``memory.hex``      128 bits Initial memory image from address 0x80000000:
                             panorama (all planes) and current frames
``frames.hex``      32 bits  ``F`` records of 32 words, described below
``vectors.hex``     32 bits  Every frame's vector words, frames in order
``reference.hex``   32 bits  Expected reference beats, frames in order
``panorama.hex``    128 bits Expected panorama region after the last frame
==================  =======  ==================================================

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
                                 register and SRAM clock pin; no register     an SRAM clock pin left open
                                 behind two clock gates (R9)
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
