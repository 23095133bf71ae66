Interface of bgs
================

Ports
-----

======================  =====  =====  ======  =========================================
Port                    Dir    Width  Clock   Use
======================  =====  =====  ======  =========================================
``clk``                 in     1              Core clock, 78 MHz
``rst_n``               in     1      async   Core reset and AXI ARESETn, active low
``hclk``                in     1              AHB-Lite clock, 50 MHz, asynchronous to ``clk``
``hresetn``             in     1      hclk    AHB-Lite reset, active low
``vec_valid``           in     1      clk     Vector word valid
``vec_ready``           out    1      clk     Vector word taken
``vec_data``            in     32     clk     Vector word (see the arithmetic chapter)
``vec_last``            in     1      clk     Last vector of the frame
``ref_valid``           out    1      clk     Reference beat valid
``ref_ready``           in     1      clk     Reference beat taken
``ref_data``            out    32     clk     Four samples, the first in bits 7:0
``ref_first``           out    1      clk     First beat of a frame
``ref_last``            out    1      clk     Last beat of a frame
``m_axi_aw*``           mixed  58     clk     AXI4 write address: id 4, addr 32, len 8, size 3,
                                              burst 2, cache 4, prot 3, valid, ready
``m_axi_w*``            mixed  147    clk     AXI4 write data: data 128, strb 16, last, valid, ready
``m_axi_b*``            mixed  8      clk     AXI4 write response: id 4, resp 2, valid, ready
``m_axi_ar*``           mixed  58     clk     AXI4 read address, as AW
``m_axi_r*``            mixed  137    clk     AXI4 read data: id 4, data 128, resp 2, last, valid, ready
``ahb_hsel``            in     1      hclk    AHB-Lite slave select
``ahb_haddr``           in     12     hclk    Byte address
``ahb_htrans``          in     2      hclk
``ahb_hwrite``          in     1      hclk
``ahb_hsize``           in     3      hclk    Only 2 (word) is supported
``ahb_hburst``          in     3      hclk    Ignored
``ahb_hprot``           in     4      hclk    Ignored
``ahb_hwdata``          in     32     hclk
``ahb_hready``          in     1      hclk
``ahb_hrdata``          out    32     hclk
``ahb_hreadyout``       out    1      hclk
``ahb_hresp``           out    1      hclk    1 is ERROR
``irq``                 out    1      hclk    Interrupt, active high level
``scan_en``             in     1              Scan shift enable
``test_mode``           in     1              Test mode: reset synchronizers bypassed
``scan_in``             in     8              Scan chain inputs, chain 7 on ``hclk``
``scan_out``            out    8              Scan chain outputs
======================  =====  =====  ======  =========================================

Every output is driven from a register, and every input except the clocks,
resets and test inputs lands in a register. Every AXI output goes through a
register slice at the pins and every AXI input lands in it.

These inputs are ignored: ``m_axi_bid``, ``m_axi_rid[3:1]``,
``m_axi_rresp[0]``, ``m_axi_bresp[0]``, ``m_axi_rlast``, ``ahb_hburst``,
``ahb_hprot``, ``ahb_htrans[0]`` and ``ahb_haddr[1:0]``. A response is an
error when its bit 1 is set, a read beat's ID is taken from
``m_axi_rid[0]``, and a burst ends after its fourth beat. SEQ and NONSEQ
transfers are treated alike, and every access addresses a whole word.

AXI4 master
-----------

Reads and writes use ``INCR`` bursts of 16-byte beats (``size`` 4), cache
0011 and prot 000. Read IDs: 0 for cache fills, 1 for the panorama stream
of the update pass. Writes use ID 0. ``m_axi_rready`` is high whenever the
core is out of reset, because the tile cache writes every fill beat as it
comes and a stream burst is issued only when buffer space for its beats is
reserved. At most 12 fill bursts and 8 stream bursts are in flight, 20 in
all. The stream buffer is sized for a read latency of up to 86 cycles from
the AR handshake to the first beat, with both IDs answered in order. A
longer latency slows the update pass but does not change its result.
``m_axi_bready`` is also high out of reset. An
error response (``SLVERR``, ``DECERR``) on R or B sets ``STATUS.AXI_ERROR``
and ``IRQ_STATUS.AXI_ERROR``; its data is used as it came.

==========================  ================================================  =====
Transfer                    Burst                                             ID
==========================  ================================================  =====
Panorama tile fill          16 bursts of 4 beats, beats 0 to 63 of the tile   0
Current-frame tile fill     16 bursts of 4 beats, one a row of the tile       0
Panorama stream (update)    16 bursts of 4 beats over the tile                1
Write-back (update)         16 bursts of 4 beats over the tile                0
==========================  ================================================  =====

Vector input
------------

A word is taken in a cycle in which ``vec_valid`` and ``vec_ready`` are both
high. ``vec_last`` marks the frame's last word. ``vec_ready`` is high only
while a frame is open for intake: a ``START`` command has given the next
frame its configuration set, the prediction for that frame is complete, and
the intake has room. It is low from the cycle after ``vec_last`` is taken
until that frame's second solve, its view mapping and the prediction for the
next frame are complete, because the vector store holds only one frame and
the next frame is tested against the new prediction.

Reference output
----------------

A beat is taken in a cycle in which ``ref_valid`` and ``ref_ready`` are both
high. The beats of a frame follow the warp pass's walk order. ``ref_first``
is high on the frame's first beat and ``ref_last`` on its last. The
reference store must accept a frame's beats within 1.3 M cycles of its
first beat, so that the update pass fits in the frame time; ``ref_ready``
low for longer stalls the block.

Registers
---------

All registers are 32 bits wide at word addresses. Registers marked *core*
are read or written through the crossing to ``clk``, during which
``ahb_hreadyout`` is low for up to 12 ``hclk`` cycles. Unlisted addresses read
0 and ignore writes.

======  ==============  ======  ==================================================
Offset  Name            Access  Fields
======  ==============  ======  ==================================================
0x000   ID              RO      0x42475301
0x004   CTRL            RW      0 UPDATE_EN (reset 1), 1 LOAD_MAP
0x008   COMMAND         WO      0 START (core)
0x00C   STATUS          RO      (core) 0 SET0_BUSY, 1 SET1_BUSY, 2 INTAKE_OPEN,
                                3 PASSES_BUSY, 4 FALLBACK, 5 SOLVE_FAILED,
                                6 AXI_ERROR
0x010   IRQ_STATUS      RW1C    0 FRAME_DONE, 1 SOLVE_FAILED, 2 AXI_ERROR
0x014   IRQ_ENABLE      RW      as IRQ_STATUS
0x020   CUR_BASE        RW      31:4 current frame address (64-byte aligned)
0x024   PANO_BASE       RW      31:10 panorama address (1 KB aligned)
0x028   FRAME_SIZE      RW      5:0 WIDTH (128 samples, 1 to 32),
                                21:16 HEIGHT (32 rows, 1 to 63)
0x02C   PANO_SIZE       RW      7:0 WIDTH (tiles, even, 2 to 128),
                                23:16 HEIGHT (tiles, even, 2 to 128)
0x030   VEC_THRESH      RW      11:0 T1, 27:16 T2 (quarter samples)
0x034   VEC_CONFIG      RW      4:0 DECIM, 15:8 MIN_VECTORS
0x038   BLEND           RW      7:0 THRESH, 11:8 ALPHA
0x040   MAP0 to MAP8    RW      The view mapping loaded by LOAD_MAP, IEEE 754
        (to 0x060)              binary32, row by row, M[2][2] last
0x080   MOTION0 to 7    RO      (core) h0 to h7 of the last solved frame,
        (to 0x09C)              IEEE 754 binary32
0x0A0   FRAME_COUNT     RO      (core) frames completed since reset
0x0A4   VECTOR_COUNT    RO      (core) 15:0 pass 1 accepted, 31:16 pass 2 accepted
0x0A8   FILL_COUNT      RO      (core) tile fills requested from the end of the
                                previous frame's passes to the end of the last
                                completed frame's
0x0AC   READ_BEATS      RO      (core) AXI read beats received in the same
                                interval
======  ==============  ======  ==================================================

Every write to COMMAND crosses to the core. A write with START 0 gets
OKAY and does nothing. A read of COMMAND returns 0 with no wait state.

The STATUS bits are set as follows.

===  ===============  ==========================================================
Bit  Name             Set while
===  ===============  ==========================================================
0    SET0_BUSY        configuration set 0 holds a frame, from the START that
                      filled it until that frame's passes end
1    SET1_BUSY        the same for set 1
2    INTAKE_OPEN      a frame is open for vectors, from the opening of its
                      intake until the cycle after its ``vec_last`` is taken
3    PASSES_BUSY      a frame's passes run, from their start until the warp
                      pass's last beat and the update pass's last write
                      response
4    FALLBACK         pass 2 of the last solved frame took every stored vector
                      untested
5    SOLVE_FAILED     the second solve of the last solved frame failed
6    AXI_ERROR        an error response has arrived on R or B since ``rst_n``
===  ===============  ==========================================================

INTAKE_OPEN is 1 in the cycles in which ``vec_ready`` may be high. It is 0 during
pass 2 and both solves, because the next frame is opened only after the
second solve. Bits 2 and 3 can both be 1, since frame n+1's intake runs
while frame n's passes run.

MOTION0 to 7 and the counters read 0 after ``rst_n``. MOTION, VECTOR_COUNT
and the STATUS bits FALLBACK and SOLVE_FAILED change only when a solve
completes, and keep the last solved frame's values until then.

Configuration registers (0x004, 0x020 to 0x060) live in the ``hclk``
domain. A ``START`` copies them into a free configuration set in the core
domain, paired with a sums set. The intake, the solver and both passes of
that frame read only that set, which is freed when the frame's passes end.

Responses
---------

An access gets an OKAY response with no wait state, except as follows.

=============================================  ==========================================
Case                                           Response
=============================================  ==========================================
Core access (COMMAND, STATUS, MOTION and       Wait states while the request crosses to
counters)                                      ``clk`` and back, then OKAY
``START`` with no free configuration set       Two-cycle ERROR, nothing started
Core access while the core is in reset, or     Two-cycle ERROR, request dropped
``rst_n`` asserted while it waits
``hsize`` other than word, on every selected   Two-cycle ERROR, nothing written
transfer, read or write, at any address
=============================================  ==========================================

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0. A core event
that arrives while ``hresetn`` is asserted is dropped. Several events of
one kind before the bit is cleared set it once.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage
reset synchronizer on ``clk``. While it is asserted and until the
synchronizer releases, ``vec_ready``, ``ref_valid`` and every AXI ``valid``
and ``ready`` output are low. It clears every core register and the
configuration sets; the panorama and the view mapping start from identity
(``M`` = identity, prediction = no motion). The AHB side sees it through a
two-stage synchronizer on ``hclk`` and then ends a waiting core access with
ERROR. Its minimum length is 4 ``hclk`` cycles and 8 ``clk`` cycles, which
covers the synchronizer on either clock and the crossing handshake.

``hresetn`` resets the AHB side directly, so that an address phase at the
second ``hclk`` edge after its release is taken. It clears the
configuration registers, IRQ_STATUS and IRQ_ENABLE. The core sees it
one ``hclk`` edge later, through a register on ``hclk`` and a two-stage
synchronizer on ``clk``. A request from the AHB side that has already
entered the core's synchronizer when ``hresetn`` falls can still be carried
out, with the address, access kind and data of its own access, which the
AHB side holds until its next request. Any other request is dropped. A
configuration copy under way therefore completes from holding registers
that ``hresetn`` does not clear, and only a write of COMMAND with START 1
starts a frame. The minimum length of ``hresetn`` is 2 ``hclk`` cycles.
