r29 and r30: registers that synthesis keeps whole, and release 1.1
==================================================================

Runs r29 and r30 are the first full runs of RTL that keeps in each
register only the bits that can change and that something reads (012a782).
r29 was stopped in detailed routing, because its clock tree missed the
aims of design review C1 at global route; r30 (8fa8864) builds both
revisions with the tree fixed, from one ``make signoff`` in a clean
checkout. Record r28 ended with sign-off's
``rtl`` check failing on both of r28's revisions with "nothing behind
[[retimed]] changed in the random cycles (u_mapper.u_span.grp_inside[0]
... and 65 more)": 0 of the 68 span-mapper group registers behind
``[[retimed]]`` moved in the check's random cycles. Record r28 listed that
as a ``tool:`` row. It is the project's miss: ``signoff help logic``,
section "equiv, rtl", states that what the ``[[retimed]]`` registers feed
rests on the random runs and that those runs must move some of it. The
project had listed those registers because synthesis removes 48 of their
bits, so the proof of what they feed was incomplete on every netlist, and
whether the random cycles reached it was chance in the netlist's form
(probes E1 to E44 of record r28).

Why each bit goes
-----------------

``runs/r29_register_bits.tcl`` repeats the flow's synthesis of the RTL at
2572b81 (the flow's ``1_1_yosys_canonicalize.rtlil`` of run r28) pass by
pass: the ``synth`` command's coarse and fine passes one at a time with
every module kept, as the flow's netlist keeps ``bgs_lane`` and
``bgs_mapper_span``, then the flow's steps after it (its wire renaming
left out, ABC with its default script). After each pass it writes the two
modules, and ``runs/r29_register_bits.py`` names the first pass after
which no flip-flop drives each bit, and what the bit then is. The flow's
own log (``1_2_yosys.log``, 539 lines) does not name cells, so the log
lines below are from the trace's log. The bits that the trace leaves are
those of r28's synthesised netlist, register for register.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Bits
     - Pass of the trace
     - Why
     - Log line
   * - ``blend_sum[11]`` and ``vertical_sum[15]`` (each lane)
     - fine: ``opt -fast -full``, ``opt -full``
     - Constant 0: no sum of the operands reaches bit 11 of the blend (bit 15 of the vertical sum)
     - ``Setting constant 0-bit at position 11 on $procdff$12431 ($dff) from module bgs_lane.`` (position 15 on ``$procdff$12470`` for ``vertical_sum``)
   * - ``blend_sum[2:0]`` and ``vertical_sum[4:0]`` (each lane)
     - fine: ``opt -fast`` after ``techmap``
     - Nothing reads them: the carry halves are constant 0 in those bits (``blend_carry[2:0]``, ``vertical_carry[4:0]``), so the low bits of each sum never carry into the sample
     - ``Removed 2452 unused cells and 15459 unused wires.`` (OPT_CLEAN; no line names the cells). The carry bits: ``Setting constant 0-bit at position 0 on $procdff$12432 ($dff) from module bgs_lane.`` and the like
   * - ``limit_x[8:1]``, ``limit_y[6:1]``
     - fine: ``opt -full``
     - Constant: every plane size ends in nine (x) and seven (y) zero bits, so size - 17 ends in ``9'h1ef`` and ``7'h6f``
     - ``Setting constant 1-bit at position 1 on $auto$ff.cc:337:slice$15329 ($dffe) from module bgs_mapper_span.`` and positions 2 to 8 (``slice$15324`` for ``limit_y``)
   * - ``limit_x[0]``, ``limit_y[0]``
     - fine: ``opt -fast``
     - Constant 1; the two flip-flops, with equal inputs, merged first
     - ``Setting constant 1-bit at position 0 on $auto$ff.cc:337:slice$52909 ($_DFFE_PP_) from module bgs_mapper_span.``
   * - ``limit_y[17]``
     - fine: ``opt -fast``
     - Merged with ``limit_y[16]``: the sizes' bits 17:16 are zero, so bits 17 and 16 of size - 17 are equal
     - ``Removed a total of 3422 cells.`` (OPT_MERGE; no line names the cells)
   * - ``step3_x[1:0]``, ``step3_y[1:0]``
     - fine: ``opt -fast``
     - Nothing reads them: ``base_x[1:0]`` and ``base_y[1:0]`` are constant 0 (loaded as zero, stepped by multiples of four), so lane 3's bits 1:0 are step3's and no carry leaves them
     - ``Removed 2452 unused cells and 15459 unused wires.`` (OPT_CLEAN). The base bits: ``Adding EN signal on $auto$ff.cc:337:slice$15362 ($dffe) ... Q = \base_x [1:0]``, constant in the same pass

Of these, the 48 bits that ``rtl`` could not match were the lanes' low sum
bits (8 a lane, 32 in all), ``limit_x[8:5,3:0]``, ``limit_y[6:5,3:0]`` and
``step3_x[1]``, ``step3_y[1]`` (its ``points.txt`` on r28's databases,
"only in the RTL"); the others it proved constant or merged.

The fix in the RTL
------------------

Each register now holds only the bits that the trace leaves, and the
constant parts are supplied where the values are used:
``blend_sum[10:3]``, ``blend_carry[11:3]``, ``vertical_sum[14:5]``,
``vertical_carry[15:5]`` (``bgs_lane``); ``base_x``/``base_y[23:2]``,
``step3_x``/``step3_y[21:2]``, ``limit_x[17:9]`` with ``9'h1ef`` below it,
``limit_y[16:7]`` with ``7'h6f`` below it and bit 16 repeated as bit 17
(``bgs_mapper_span``). The same was done for the one other group of points
that ``rtl`` left undecided on the synthesised netlist: the AXI read
unit's stride queue and fill stride hold bits 8:2 (``bgs_axi_read``), since
every stride that the address unit gives is 4 or a plane row of width x 8
or x 4 bytes. No function changes.

The proof
---------

Each line is one ``signoff run signoff/bgs.toml --only rtl`` with its own
``--out``, on 4 threads (P6 on 3), in a copy of the checkout without
``[[retimed]]`` whose final database was the named netlist. P6's database
was written by ``runs/r28_rtl_probe.tcl`` (case ``pin_swaps``, the list
line ``u_cache/_4225_ A C``); in r29's netlist that gate is again the
cache's ``nor4b_4`` ``_4225_``, and A and C are interchangeable.

====  ==========================================  ========================================  ==============================
Run   RTL and netlist                             Verdict                                   Points on the random cycles
====  ==========================================  ========================================  ==============================
P1    This RTL without the stride change; r28's   PASS, 285 s                               11 of 51,902: ``fill_tx[7]``,
      synthesised netlist (old RTL)                                                         the 10 stride bits
P3    The same RTL; its own synthesised netlist   PASS, 283 s                               11 of 51,902, the same
P4    012a782; its own synthesised netlist        PASS, 255 s                               1 of 51,862:
                                                                                            ``u_axi.u_address.fill_tx[7]``
P5    012a782; run r29's placed database          PASS, 262 s                               1 of 51,862, the same
      (``3_place.odb``, scan chains stitched)
P6    P5's database with the inputs A and C of    PASS, 261 s                               1 of 51,862, the same
      the NOR4 ``u_cache/_4225_`` swapped, as in
      probe E41 of record r28
====  ==========================================  ========================================  ==============================

P1 proves every lane and span-mapper register of the new RTL against the
netlist that synthesis made from the old RTL, so the new RTL does what
the old netlist does there. P4 to P6 list no point behind ``[[retimed]]``,
which is gone, and the same single point on the synthesised netlist, the
placed one and the placed one with a swap that made release 1.0's
tree-step database pass in record r28: the verdict no longer depends on
the netlist's form. Run r30's synthesised netlist and placed database are
byte for byte r29's (MD5 of ``1_2_yosys.v`` and ``3_place.odb``), since
8fa8864 changes only the tree steps, so P4 to P6 hold for r30. The one point that stays,
``u_axi.u_address.fill_tx[7]``, is the top bit of the address unit's tile
column: the cache's ``fill_req_tx[7]`` is a register that only ever loads
0 (its tile columns are 7 bits), so the address unit's bit loads 0 too,
but the address unit is synthesised as a module of its own whose port,
and whose locked unit bench, take 8-bit columns, so its netlist keeps the
flip-flop, and ``rtl`` leaves the point undecided. It rests on the random
cycles and is not behind ``[[retimed]]``.

``design``, ``bench``, ``coverage`` and ``mutants`` on 012a782's RTL
(``--only``, 8 threads): PASS, with r28's figures: bench 201,708 cycles,
228.1 Msample/s; mutants 27 of 30 and 15 of 20 in control logic, with
r28's eight survivors (7, 15, 16, 93, 99, 101, 106 and 110), those of
"Testbench of bgs", section "Mutants that no port shows". The same run on
the RTL of P1 and P3 (before the stride change) caught 110 and left 91
(``~stall`` stuck at 1 in the intake engine's ``capture_en``) instead, with
the same counts; 91 is not in that table.

The tree on the new netlist
---------------------------

The netlist changed, so placement and the tree changed. Run r29 (one
``make signoff CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout at
012a782) was judged at its tree step and its global route against the
aims of design review C1: skew at most 0.45 ns, insertion delay at most
3.5 ns less the measured growth (-0.077 ns) and 0.05 ns, so 3.527 ns, at
global route. Insertion delay and skew are ``scripts/check_clock_tree.sh``'s
at ss (placement parasitics at the tree step, global-route parasitics
after it); the clock pin slew is ``runs/r28_clock_slews.tcl``'s worst
flip-flop or SRAM clock pin at tt.

======  ===================================  =========  ========  =========  ========  =========
Run     Netlist and tree                     Tree step  Tree      Global     Global    Clock pin
                                             insertion  step      route      route     slew at
                                             (ns)       skew      insertion  skew      global
                                                        (ns)      (ns)       (ns)      route (ps)
======  ===================================  =========  ========  =========  ========  =========
r28     Old netlist, 01e6884's tree          3.668      0.614     3.418      0.438     152
r29     012a782, the same tree               3.680      0.584     3.579      0.517     156
t1      r29's placement, 8fa8864's tree      3.604      0.446     3.489      0.428     124
======  ===================================  =========  ========  =========  ========  =========

r29 missed both aims at global route, and its worst clock pin (156 ps)
was over the 150 ps limit at tt in that estimate, so r29 was stopped in
detailed routing and not signed off. At the tree step its worst clock pin
was 144 ps, under the 145 ps at which trial m10's leaf was to be taken.
The latest pins at global route were the 32 ``u_solver/u_sums_hi/rdata1``
registers and the SRAM's ``clk1``, behind tap 510, which the tap pass had
slowed to a ``clkinv_2``. The taps' delays at global route (a query of
r29's ``5_1_grt.odb``) show why: of the 138 taps slowed to ``clkinv_2``,
taps 510 and 511 drive about 0.068 pF (estimated from their delay with
the tap pass's model), slew 0.67 ns against the model's 0.25 ns input
slew, and their head buffers then take 0.46 to 0.50 ns; the other
``clkinv_2`` taps drive at most 0.056 pF and slew at most 0.43 ns. Two
fixes went into 8fa8864 together:

- ``flow/post_cts.tcl`` takes a ``clkinv_2`` for a tap only up to 0.04 pF
  of estimated load (103 taps slowed instead of 142);
- ``flow/clock_leaf.tcl`` gives a leaf a ``clkbuf_16`` where its
  registers' box has a half perimeter over 150 um (record r28's trial m10),
  for the spread leaves of the stream FIFO, whose clock pins were the
  slowest.

Trial t1 took r29's placed database through the tree step and global
route of 8fa8864's flow with 8 threads: both aims met at global route
(3.489 ns, 0.428 ns), the worst clock pin at 124 ps, no overflow. Its
latest pins are the stream FIFO's pointers and the cache's ``issue_p``,
its earliest the stream FIFO's entry 13. Run r30 is the full run of
8fa8864.

Run r30
-------

One ``make signoff CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout at
8fa8864 on 8 threads built both revisions from synthesis, signed both off
and ran every own check, followed by ``make handoff eco-handoff`` in the
same checkout. r30's tree-step and global-route databases are byte for
byte trial t1's (MD5), so the table above holds for r30.

Base revision:

::

    SIGNOFF PASS bgs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  rtl          7 of 7 items passed, 1558 s
            note: not a full proof: 1 of 51862 compare points rest on 20000 random cycles (u_axi.u_address.fill_tx[7])
    clock_tree: clk insertion max 3.313 ns, min 2.779 ns, mean 3.055 ns, skew 0.534 ns
    clock_tree: clk parts behind a gate, largest of each: trunk 2.727 ns, gate 0.447 ns, leaf 0.355 ns (budget 2.2, 0.5, 0.5), 1 buffers below a gate
    clock_tree: hclk insertion max 2.443 ns, min 2.135 ns, mean 2.273 ns, skew 0.307 ns
    CLOCK TREE PASS
    OUTLINE PASS
    LATENCY PASS
    SCAN SHIFT PASS

The own checks ``check_reset_x.sh``, ``check_latency.sh``,
``scan_shift.sh``, ``check_outline.sh`` and ``check_clock_tree.sh`` passed
and each caught its planted faults. From global route to the final
database the insertion delay fell by 0.176 ns and the skew grew by
0.106 ns (r28: 0.174 ns and 0.069 ns); the skew's growth is over the
0.052 ns that review C1 took, and the final skew still meets 0.7 ns.

=============================================  ==============  ============  ============
Figure (base revision, sign-off unless named)  r24, r26        r28           r30
                                               (release 1.0)
=============================================  ==============  ============  ============
Verdict                                        PASS            FAIL (rtl)    PASS
Setup slack at ss                              +0.283 ns       +0.369 ns     +0.363 ns
Hold slack at ff                               +0.070 ns       +0.094 ns     +0.122 ns
``clk`` insertion at ss (own check)            4.323 ns        3.244 ns      3.313 ns
``clk`` skew at ss (own check)                 0.786 ns        0.507 ns      0.534 ns
Worst clock pin slew at tt                     117.6 ps        145.2 ps      121.3 ps
Port register skew                             0.223 ns        0.186 ns      0.181 ns
Cells after synthesis                          55,840          55,840        55,994
Power at ss, workload activity                 137.5 mW        139.1 mW      139.6 mW
Static IR drop, VDD                            1.083%          1.077%        1.079%
Utilization of the core                        45.28%          45.20%        45.28%
Router and DRC violations                      0               0             0
``rtl`` points on the random cycles            89 of 52,002    stopped       1 of 51,862
=============================================  ==============  ============  ============

The release 1.0 figures are r24's, which r26 repeated; its ``rtl`` figure
is r26's (r24's notes were not kept), with 6 of the 68 registers behind
``[[retimed]]`` never changed in its random cycles.

ECO revision, built by the same ``make signoff`` on r30's base:

::

    SIGNOFF PASS bgs_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    check_eco_share: 43 cells changed, 0.056% of the base cells (limit 3%)
    check_eco_flops: 35 port registers, 0 moved, 0 with a changed clock leaf or scan position
    ECO SHARE PASS
    ECO FLOPS PASS
    ECO PINS PASS
    CLOCK TREE PASS

Sign-off's ``frozen`` counts 36 cells added (the port buffers under the
new ``ref_*`` pins), none removed, resized or moved, and 74 nets routed
again; ``check_eco_share.sh`` counts 43 added cells, the 36 buffers and
their antenna diodes. The ECO's worst setup path at ss is the
``m_axi_arready`` input into the AXI read unit's address slice, at
+0.087 ns under the ECO revision's 55% input budget (r28's ECO: +0.369 ns,
whose worst path lay elsewhere); hold is +0.122 ns at ff. The tree is the
base revision's (3.313 ns, 0.534 ns).

Hand-off and release bars
-------------------------

``make handoff eco-handoff`` in r30's checkout after its sign-off:
``HANDOFF PASS`` for ``build/handoff`` and ``build/handoff_eco``.

``signoff run --release`` ran on r30's databases in a clean checkout at
44d579c (8fa8864's flow, RTL, scripts and sign-off configurations, with
r30's figures in ``runs/signoff.csv``), on 8 threads, each with its own
``--out``, the base revision first and the ECO revision after it:

::

    SIGNOFF PASS bgs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bgs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``rtl`` passed in both with the one point named above on the random
cycles, and ``record`` compared each revision's figures with r30's.
Release 1.1 is marked in the README as commit 8fa8864, run r30.
