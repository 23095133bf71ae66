Units and their interfaces
==========================

Every unit is one module in ``rtl/``, clocked by ``clk`` and reset by the
synchronized core reset ``rst_n_core`` (active low, asynchronous assert)
unless stated. Every handshake is valid/ready: a transfer happens in a
cycle with both high, and valid never waits for ready. Widths are in
brackets. Signal names below are the port names of the modules.

Hierarchy
---------

==================  ================  ============================================
Instance            Module            Contents
==================  ================  ============================================
``u_regs``          ``bgs_regs``      AHB slave, configuration registers,
                                      crossings, configuration sets, interrupt
``u_intake``        ``bgs_intake``    Vector FIFO, test, products, sums requests,
                                      ``u_vector_store`` (``bgs_sram_512x32``)
``u_solver``        ``bgs_solver``    Frame sequencer, microcode, multiply-add,
                                      divider, ``u_sums_lo`` and ``u_sums_hi``
                                      (``bgs_sram_256x32``)
``u_mapper``        ``bgs_mapper``    Pass controller, walk, span ends, quotient,
                                      lane coordinates
``u_cache``         ``bgs_cache``     Tags, footprint check, group issue, fill
                                      writes, ``u_bank0`` to ``u_bank3``
                                      (``bgs_sram_512x32``), window select
``u_lane0..3``      ``bgs_lane``      Bilinear filter, background test, blend
``u_refout``        ``bgs_refout``    Output FIFO, reference port and
                                      write-back queue
``u_axi``           ``bgs_axi``       Register slices, read and write engines,
                                      fill queue, panorama stream buffer,
                                      write-back
==================  ================  ============================================

Wrappers: ``bgs_sram_512x32`` and ``bgs_sram_256x32`` (the macro and a
register on each read port's data, so read data is valid two cycles after
the address), ``bgs_clock_gate`` (``sky130_fd_sc_hd__sdlclkp``, ``SCE`` from
``scan_en``), ``bgs_sync`` (two flops) and ``bgs_reset_sync`` (asynchronous
assert, two-flop release, bypassed in ``test_mode``).

The registers behind the span mapper's output gate that have no reset (the
span set-up, the clamp limits, ``grp_x``, ``grp_y``, ``grp_inside`` and the
group flags) are written before ``grp_valid`` first rises, and the cache
uses them only while ``grp_valid`` is high.

Configuration sets (``u_regs`` to the core)
--------------------------------------------

``u_regs`` holds two core-side sets, 0 and 1. A set holds CTRL, CUR_BASE,
PANO_BASE, FRAME_SIZE, PANO_SIZE, VEC_THRESH, VEC_CONFIG, BLEND and
MAP0 to MAP8. Outputs to the core:

- ``frame_open`` pulse with ``frame_set`` [1]: a START was copied into set
  ``frame_set``. Sets are used in turn 0, 1, 0, ...
- ``intake_set`` [1] in, ``icfg_*`` out: the fields of set ``intake_set``.
- ``passes_set`` [1] in, ``pcfg_*`` out: the fields of set ``passes_set``.
- ``set_release`` pulse with ``release_set`` [1] in: frees a set.

The field outputs are ``cfg_update_en``, ``cfg_load_map``, ``cfg_cur_base``
[28] (address bits 31:4), ``cfg_pano_base`` [22] (bits 31:10),
``cfg_width`` [6], ``cfg_height`` [6], ``cfg_pano_width`` [8],
``cfg_pano_height`` [8], ``cfg_t1`` [12], ``cfg_t2`` [12], ``cfg_decim``
[5], ``cfg_min_vectors`` [8], ``cfg_bg_thresh`` [8], ``cfg_alpha`` [4], and
``cfg_map`` [9*32] (MAP0 in bits 31:0), each with prefix ``icfg_`` or
``pcfg_``.

Status into ``u_regs`` (core domain, read through the crossing):
``st_motion`` [8*32] (from the solver), ``st_frame_count`` [32],
``st_vector_count`` [32], ``st_fill_count`` [32], ``st_read_beats`` [32],
``st_flags`` [7] (STATUS bits), and event pulses ``ev_frame_done``,
``ev_solve_failed``, ``ev_axi_error``. STATUS bits 1:0 (the set busy bits)
come from ``u_regs`` itself, and ``st_flags[1:0]`` are not used. STATUS bit 2
is the intake's ``st_intake_open``, which is high from ``intake_open`` until
the cycle after ``vec_last`` is taken, and bit 3 is the solver's
``st_passes_busy``.

Intake and solver
-----------------

- ``frame_open``/``frame_set`` from ``u_regs`` go to the solver, which
  tells the intake which set to use (``intake_set``) and opens it.
- Solver to intake: ``pred_we`` with ``pred_index`` [3] and ``pred_data``
  [32] load the prediction coefficients p0 to p7 (index 0 is p0, index 2
  is p2, index 6 is p6). ``intake_open`` pulse: accept vectors of a new
  frame into sums set ``intake_set`` (words ``64*set`` to ``64*set+28``,
  already cleared). ``pass2_start`` pulse with ``pass2_fallback``: run pass
  2 over the store into words 128 to 156 (already cleared).
- The solver opens a frame only while ``intake_busy`` is low, and loads
  the prediction when it opens the frame.
- Pass 2 repeats the check that a vector lies inside the frame.
- Intake to solver: ``pass1_done`` pulse after the frame's last vector has
  been accumulated, with ``pass1_count`` [16]; ``pass2_done`` pulse with
  ``pass2_count`` [16]; ``intake_busy``.
- Accumulation: ``acc_valid``, ``acc_ready``, ``acc_addr`` [8],
  ``acc_data`` [64] (a signed addend). The solver adds it into the word of
  the sums array at ``acc_addr`` by a read-modify-write. The intake never
  sends one address twice within 8 cycles. A product of two of ``p``, ``q``,
  ``r`` and ``s`` is sent as two addends, by the low 14 bits of one factor
  and by the rest of it shifted left by 14. Words 18 to 20 therefore take
  four addends, words 27 and 28 two, and every other word one, so an
  accepted vector sends 40 addends.
- ``vec_ready`` is the intake's.

Solver and passes
-----------------

- Solver to mapper: ``coef_we`` with ``coef_index`` [5] and ``coef_data``
  [40] (sign-extended): index 0 to 8 are ``a0 .. a8`` of ``M``, 9 to 17
  those of ``M'``. ``passes_start`` pulse with ``passes_set`` [1] (held
  until the next start) and ``passes_update`` (0 skips the update pass).
- Mapper to solver and ``u_regs``: ``passes_done`` pulse after the warp
  pass's last beat has left the reference port and, with an update pass,
  the update pass's last write response has arrived. The mapper waits 8
  cycles after the pass's last group is taken and then for ``refout_idle``
  and ``wb_idle``. The solver releases the set.
- The mapper has no ``passes_set`` port. ``u_regs`` takes ``passes_set``
  from the solver and gives every unit the ``pcfg_*`` fields of that set.
- When the second solve fails, the passes still run, with
  ``passes_update`` 0 and the unchanged mapping.
- The mapper saturates each span-end quotient to 19 bits, as the
  arithmetic chapter gives it.

Mapper to cache
---------------

- ``grp_valid``, ``grp_ready``, ``grp_x`` [4*17] and ``grp_y`` [4*17]
  (clamped positions in 1/16 sample, lane 0 in the low bits),
  ``grp_inside`` [4], ``grp_plane`` [2] (0 luma, 1 Cb, 2 Cr),
  ``grp_update`` (0 warp, 1 update), ``grp_first`` and ``grp_last`` (of the
  pass). ``grp_ready`` low holds every lane's coordinate registers in the
  same cycle.
- Update blocks to ``u_axi``: ``blk_valid``, ``blk_ready``, ``blk_plane``
  [2], ``blk_tx`` [8], ``blk_ty`` [8], ``blk_last``; sent before the
  block's first group, in walk order.
- Pass geometry to the cache: ``pass_start`` pulse, ``pass_update``, and
  the cache invalidates every tag on it. The first group of a pass comes
  at least one cycle after ``pass_start``. Tags hold no panorama or
  current-frame bit, so a fill still in flight at ``pass_start``
  completes as stale and leaves its slot free.

Cache and AXI
-------------

- Fill request: ``fill_req_valid``, ``fill_req_ready``, ``fill_req_cur``
  (1 current frame, 0 panorama), ``fill_req_plane`` [2], ``fill_req_tx``
  [8], ``fill_req_ty`` [8] (tile indices; for the current frame the 64 x 16
  region at ``(64*tx, 16*ty)`` of the plane), ``fill_req_slot`` [3].
- Fill data: ``fill_valid``, ``fill_data`` [128], ``fill_cur`` (the kind
  of the fill that the beat belongs to, as requested), ``fill_slot`` [3],
  ``fill_beat`` [6] (panorama: beat number; current frame:
  ``{row[3:0], quarter[1:0]}``), ``fill_last``. There is no ready: the
  cache writes every beat in the cycle in which ``fill_valid`` is high, in
  the format of its own fill and not of the pass under way.
- A panorama beat is written to the four banks in one cycle. A
  current-frame beat is one row, two words for each bank of its row's pair
  (banks 0 and 1 for even rows, 2 and 3 for odd rows). Its first two words
  are written at once, and its upper two wait in that pair's queue of four
  entries (a ``bgs_axi_fifo``) for a cycle in which no arriving beat
  writes the pair. Rows change pair every four beats, also from the last
  row of one fill to the first of the next, so four entries are enough.
  The two pairs have their own write addresses.
- The cache marks a tile complete (``tile_done``) with its last write. For
  a current-frame tile that is the upper half of beat 63, which can wait
  behind panorama beats of the next pass, so its slot stays filling, and
  is never chosen for a new tile, until every half of it is written.
- ``u_axi`` passes R beats with ID 0 from the landing registers at the
  pins through one register to the cache, tagged from the fill queue,
  which holds 4 requests. It issues a fill burst when fewer than 48 fill
  beats are in flight, and a panorama stream burst when its 32-beat buffer
  has room for the burst's 4 beats, so at most 12 fill bursts and 8 stream
  bursts are in flight. With a memory that answers in order, a stream burst
  then waits behind at most 48 fill beats, and the stream buffer covers a
  read latency of up to 86 cycles at one beat per 4 groups.
- Panorama stream (update): ``pano_valid``, ``pano_ready``, ``pano_data``
  [128], one beat of the tile under update at a time, in beat order.
- Write-back (update): ``wb_valid``, ``wb_ready``, ``wb_data`` [32] (one
  group's four new samples, in walk order) from ``u_refout`` to ``u_axi``,
  which forms the beats of each span and writes them. ``wb_idle``: every
  write response received.
- Configuration: ``u_axi`` reads ``pcfg_*``.

Cache to lanes and reference output
-----------------------------------

- Cache to each lane ``l``: ``lane_valid``, the 2 x 2 neighbourhood
  ``lane_s00``, ``lane_s01``, ``lane_s10``, ``lane_s11`` [8 each], ``lane_fx``
  and ``lane_fy`` [4], ``lane_p`` [8] (the panorama sample, update pass),
  ``lane_inside``, ``lane_update``, and the group's ``first``/``last``.
- Lanes to ``u_refout``: four samples a cycle with ``first`` and
  ``last``, in both passes. Update groups pass through the same queue and
  leave it as ``wb_*`` to ``u_axi``.
- ``u_refout`` to the cache: ``out_credit`` (room in the queue for a group
  that issues now, in either pass) and ``refout_idle`` to the mapper.
  ``u_axi`` gives ``wb_credit`` and ``pano`` sample availability.

Group issue and latency
-----------------------

The issue stage takes the group at the head, finds the 2-row by 8-sample
window of its first unissued lane (rows ``yi`` and ``yi+1``, columns from
``4*(xi//4)``), and issues every unissued lane whose 2 x 2 neighbourhood lies
inside it, when the window's tiles are present and the output has credit.
Otherwise nothing issues. ``grp_ready`` rises in the cycle in which the
group's last lanes issue. Stages after issue: bank read (two cycles through
the wrapper), window select, horizontal filter, vertical filter and test,
output register. A group that issues in one cycle on a hit has its beat on
``ref_valid`` at most 8 cycles later.
