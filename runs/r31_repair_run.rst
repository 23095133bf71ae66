r31: the register crossing and sequencer repairs, and release 1.2
=================================================================

Run r31 builds both revisions from the RTL with three repairs: the
register crossing's request bundle across ``hresetn``, the solver's frame
opens, and the moment at which VECTOR_COUNT changes. It is one ``make
signoff CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout at 17ea098 on
8 threads, followed by ``make handoff eco-handoff`` in the same checkout.
Release 1.1's databases (run r30) were not on this machine, and every
repair changes the RTL, so the layout was built anew rather than changed
by an ECO of the routed database.

The faults and their repairs
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause
     - Repair
   * - ``hresetn`` in the wait of a core read starts a frame
     - The AHB side reloaded ``req_write`` and ``req_index`` from the bus
       at every ``hclk`` edge while neither ``pending`` nor ``req`` was
       set. ``hresetn`` clears both while the core still sees ``req`` for
       two or three ``clk`` cycles, so a write to another slave on the bus
       turned the read into a write of COMMAND with the last START bit,
       and the core filled a set from the last START's holding registers.
     - The address phase goes into ``access_write`` and ``access_index``,
       and the bundle is loaded from them at the launch, as ``hold_cfg``
       and ``req_start`` were, so it stays as its own access gave it
       until the next launch (7dff1a4).
   * - Two STARTs soon after ``rst_n``: frame 0 runs with frame 1's set
       and the block hangs
     - The sequencer kept one ``open_pending`` flag and one held set, so a
       second ``frame_open`` before the program took the first replaced
       the set and merged the opens. Set 0 was never opened or released.
     - The opens are kept in order until taken (``open_count``,
       ``open_first``, ``open_second``). The open condition also waits
       while a mapped frame waits for the passes, because a frame opened
       then could overwrite that frame's ``coef_set`` at its own
       ``SIG_MAPPED`` (7dff1a4).
   * - VECTOR_COUNT changes before the solve
     - The low half was written at ``pass1_done`` and the high half at
       ``pass2_done``, and the program's count test read the same
       register. The program also wrote ``MOTION`` 3,400 to 4,900 cycles
       before ``SIG_SOLVED`` set the flags.
     - The program's counts are kept in ``pass1_total`` and
       ``pass2_total``, and ``st_vector_count`` takes both at
       ``SIG_SOLVED`` (7dff1a4). ``SIG_SOLVED`` now follows the ``MOTION``
       block, so all four change within 10 cycles (065ab10).

Each fault has a test in a unit testbench that failed on the RTL before
the repair and passes after it:

- The register unit testbench lets ``hresetn`` fall 0 to 140 ns into the
  wait of a read of STATUS or READ_BEATS, in 70 steps and 8 phases of
  ``clk``, with ``ahb_hwrite`` high on the bus during the reset, once
  before any START and once after a START before every point. No frame
  may open and STATUS must read 0. Before the repair, 53 to 57 of 560
  points failed after a START on every seed (``hresetn`` 20.6 to 40.0 ns
  into the wait), and on seeds 3, 4 and 5 before any START. After it, all
  8 seeds pass.
- The solver unit testbench gives two ``frame_open`` pulses 1 to 200
  cycles apart right after ``rst_n`` (68 of 74 gaps, up to 140 cycles,
  failed before), and replays its frames while it samples ``MOTION``,
  VECTOR_COUNT and the flags every cycle (25 errors on case seed 1
  before). Both pass after the repair on case seeds 1 and 3.

The top-level testbench is unchanged and passes with the same cycle count
as release 1.1 (201,708 cycles, 228.1 Msample/s), so the open condition's
wait cost nothing on its workload. ``model/solver.py`` waits in the same
way, and ``make cases`` regenerates ``tests/cases`` byte for byte.
``.ci/run`` passed with an empty HOME on a clean clone of 17ea098.

Clock tree
----------

``scripts/check_clock_tree.sh`` on r31's databases at ss, with design
review C1's aims for global route:

======================  =========  ========  ==========================
Database                Insertion  Skew      Worst clock pin slew at tt
                        (ns)       (ns)      (ps)
======================  =========  ========  ==========================
Tree step (``4_cts``)   3.543      0.499     --
Global route            3.460      0.471     129 (``runs/r28_clock_slews.tcl``)
Final                   3.243      0.450     123.2 (sign-off ``clocks``)
Aims at global route    3.527      0.45
r30, global route       3.489      0.428     124
r30, final              3.313      0.534     121.3
======================  =========  ========  ==========================

At global route r31 met the insertion aim and missed the skew aim by
0.021 ns, with no overflow and setup met, so detailed routing went on.
From global route to the final database the skew fell by 0.021 ns
(r30: grew by 0.106 ns). The trunk part is 2.644 ns against its 2.2 ns
budget (r30: 2.727 ns).

Sign-off
--------

Base revision:

::

    SIGNOFF PASS bgs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  rtl          7 of 7 items passed, 2192 s
            note: not a full proof: 1 of 51979 compare points rest on 20000 random cycles (u_axi.u_address.fill_tx[7])
    PASS  mutants      2 of 2 items passed, 2206 s
    clock_tree: clk insertion max 3.243 ns, min 2.793 ns, mean 3.041 ns, skew 0.450 ns
    clock_tree: hclk insertion max 2.395 ns, min 2.180 ns, mean 2.280 ns, skew 0.215 ns
    CLOCK TREE PASS
    OUTLINE PASS
    LATENCY PASS
    SCAN SHIFT PASS

The own checks ``check_reset_x.sh``, ``check_latency.sh``,
``scan_shift.sh``, ``check_outline.sh`` and ``check_clock_tree.sh``
passed, and each caught its planted faults. The mutant draw leaves the
same eight survivors as release 1.1 (7, 15, 16, 93, 99, 101, 106, 110).

=============================================  ==============  ============
Figure (base revision, sign-off unless named)  r30             r31
                                               (release 1.1)
=============================================  ==============  ============
Verdict                                        PASS            PASS
Setup slack at ss                              +0.363 ns       +0.467 ns
Hold slack at ff                               +0.122 ns       +0.121 ns
``clk`` insertion at ss (own check)            3.313 ns        3.243 ns
``clk`` skew at ss (own check)                 0.534 ns        0.450 ns
Worst clock pin slew at tt                     121.3 ps        123.2 ps
Port register skew                             0.181 ns        0.194 ns
Cells after synthesis                          55,994          56,063
Power at ss, workload activity                 139.6 mW        139.4 mW
Static IR drop, VDD                            1.079%          1.078%
Utilization of the core                        45.28%          45.30%
Router and DRC violations                      0               0
Coverage, lines and branches                   99.67%, 99.43%  99.38%, 99.18%
``rtl`` points on the random cycles            1 of 51,862     1 of 51,979
=============================================  ==============  ============

ECO revision
------------

ECO revision, built by the same ``make signoff`` on r31's base:

::

    SIGNOFF PASS bgs_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    eco:  202 s: 36 cells changed, 72 nets to route again
    eco_route:   99 s: round 2, 0 nets over the antenna ratio
    check_eco_share: 42 cells changed, 0.054% of the base cells (limit 3%)
    check_eco_flops: 35 port registers, 0 moved, 0 with a changed clock leaf or scan position
    ECO SHARE PASS
    ECO FLOPS PASS
    ECO PINS PASS
    CLOCK TREE PASS

Sign-off's ``frozen`` finds no change but the 36 pins that
``frozen.except`` allows; the 42 changed cells are the 36 port buffers
and 6 antenna diodes. The ECO's worst setup path at ss is the
``ref_ready`` input into a clock gate of the reference output unit, at
+0.202 ns under the ECO revision's input budget (r30's ECO: +0.087 ns on
the ``m_axi_arready`` input); hold is +0.121 ns at ff. The tree is the
base revision's (3.243 ns, 0.450 ns).

Hand-off and release bars
-------------------------

``make handoff eco-handoff`` in r31's checkout after its sign-off:
``HANDOFF PASS`` for ``build/handoff`` and ``build/handoff_eco``.

``signoff run --release`` ran on r31's databases in a clean checkout at
f557551 (17ea098's flow, RTL, scripts and sign-off configurations, with
r31's figures in ``runs/signoff.csv``), each with its own ``--out``, the
base revision first on 7 threads and the ECO revision after it on 8:

::

    SIGNOFF PASS bgs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bgs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``rtl`` passed with the one point named above on the random cycles, and
``record`` compared each revision's figures with r31's. Release 1.2 is
marked in the README as commit 17ea098, run r31.

Notes
-----

- The flow's post-route stage (``post_detail_route.tcl``) took 2,522 s of
  the run. It was not compared with r30's, whose logs were lost with
  their machine.
- A write of COMMAND with START 1 cut by ``hresetn`` is carried out once
  its request is in the core's synchronizer. The register unit
  testbench's ``hresetn`` sweep over a START (64 steps) checks only that
  the START is not taken twice, not which configuration a taken START
  copies.
