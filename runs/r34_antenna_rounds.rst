r32 to r34: antenna rounds after detailed routing, and release 1.3
==================================================================

``make signoff`` from a clean checkout of 9dc2d89 (release 1.2's head)
failed on ``antenna`` for both revisions, with two nets over the met1
ratio:

::

    bgs:antenna:nets: 2 nets break an antenna rule: u_cache/net8119 on met1 at
    u_cache/read_address1[3]$_DFF_P_/D (ratio 1024.40, at most 400.00), net14615 on met1
    at u_cache/read_address1[4]$_DFF_P_/SCE (ratio 553.07, at most 400.00)

This record covers the run that repeats it (r32), a trial run of the
first repair on other cores (r33), the run of release 1.3 (r34) and the
trials of the last-diode step on r33's routed database (t2 to t5).

r32: the failure repeated
-------------------------

One clean checkout at 9dc2d89, ``make signoff CORES=8
SIGNOFF_ARGS=--record`` on 8 threads pinned to 8 cores. Its routed
database has the same two nets at the same ratios, in
``reports/.../drt_antennas.log``. The log of the routing stage:

::

    post_detail_route: routing round 1, 105 nets over the antenna ratio
    post_detail_route: routing round 2, 7 nets over the antenna ratio
    post_detail_route: routing round 3, 3 nets over the antenna ratio
    post_route_electrical: 0 nets over the slew share, 4 SRAM outputs over the load share
    post_detail_route: electrical round 1, 2 nets over the antenna ratio
    post_detail_route: electrical round 2, 2 nets over the antenna ratio
    post_detail_route: electrical round 3, 1 nets over the antenna ratio

Each round checked, repaired and routed again, but nothing checked the
routing of the last round; the flow then wrote its database. The
routing of a round can lay other nets anew, and the two nets came from
the last one. r32 was stopped once its base sign-off had begun, and its
database was kept for r34.

``u_cache/net8119`` runs from a ``buf_2`` at x = 1,099 um to the D pin of
``read_address1[3]`` at x = 868 um, in the rows just above the tile
banks (their top edge is at y = 822 um), with 233.3 um of met1 and 1.5 um
of met2. The 233 um of met1 reach the gate without a via, so the met1
side-area ratio is 1024.40. ``net14615`` is a scan-enable net (a
``buf_16`` to ten SCE pins) with 485 um of met1, 236.6 um of it in one run
into the SCE pin of ``read_address1[4]``. Whether either was over the
ratio before the last routing was not traced; that routing was never
checked.

r33: five rounds and a check after the last, on 7 cores
-------------------------------------------------------

Commit e52a7cd (a branch; 4d15cb9 on main has the same tree) checks after
every routing, the last one included, and allows five rounds. To gain
time it ran from synthesis in its own clean checkout beside r32, as one
``make signoff CORES=8`` pinned to the 7 free cores (8 threads on 7
cores). Its stages up to global routing gave the same figures as r32's
(placement HPWL, diodes of the global-route repair), but detailed routing
did not: its first iteration left 46,421 violations where r32's left
46,688, and the rest of the routing differed from there. The rounds:

::

    routing check 1 to 6:     107, 8, 4, 1, 1, 1 nets over the antenna ratio
    electrical check 1 to 6:  1, 1, 1, 1, 1, 1
    post_detail_route: ERROR electrical: 1 nets over the antenna ratio after 5 rounds

The net left is ``net6867``, from a ``buf_4`` at (2,298, 1,579) um to the
input of the ``din0[1]`` buffer of ``u_solver/u_sums_hi``, in the channel
between the vector store and the sums SRAMs. It ended with 15 diodes, 5
of them from the repair after global routing (``ANTENNA_1712`` to
``1716``) and 10 from the rounds. All stand 7 to 18 um from the gate, and
the router joined all of them over met2, off the met1 piece that breaks
the rule. 350 um of met1 stayed on the gate alone, and the ratio rose from 1572.36 to 1596.66 over the routing
checks and ended at 1576.94. r33 was stopped after routing.

The flow repeats exactly only when its 8 threads have 8 cores: r32 and
the routing of r34 below, both pinned to 8 cores, gave the same
iterations and the same first three rounds, and r33 did not.

r34: release 1.3
----------------

r34 is r32's checkout and build continued at e52a7cd: the routing
stage's results of r32 were deleted, and ``make route CORES=8`` routed
again from r32's ``5_1_grt.odb`` on the same 8 cores. e52a7cd changes
the antenna rounds of the routing stage and the ECO's routing only
(``flow/post_detail_route.tcl``, ``BGS_ANTENNA_ROUNDS`` in
``flow/config.mk``, which only those rounds read, and
``eco/eco_route.tcl``), so r32's stages before it stand for a run of
e52a7cd from synthesis. ``make signoff CORES=8 SIGNOFF_ARGS=--record``
and ``make handoff eco-handoff`` followed in the same checkout. Detailed
routing repeated r32's iterations (46,688, 14,978 and 12,853 violations
after the first three) and its first three rounds (266, 16 and 3
diodes). The routing stage's log:

::

    post_detail_route: routing check 1, 105 nets over the antenna ratio
    post_detail_route: routing check 2, 7 nets over the antenna ratio
    post_detail_route: routing check 3, 3 nets over the antenna ratio
    post_detail_route: routing check 4, 2 nets over the antenna ratio
    post_detail_route: routing check 5, 2 nets over the antenna ratio
    post_detail_route: routing check 6, 0 nets over the antenna ratio
    post_route_electrical: 0 nets over the slew share, 4 SRAM outputs over the load share
    post_detail_route: electrical check 1, 0 nets over the antenna ratio
    post_route_electrical: after 4 buffers, 0 nets over the slew share, 0 SRAM outputs over the load share

``u_solver/net10619`` stood at checks 2 to 5 (ratio 542.94, then
543.11); check 4 also found ``u_cache/net7858`` into the D pin of
``read_address1[4]`` (551.13) and check 5 ``net14615`` (427.93); rounds 4
and 5 placed 2 and 3 diodes, and check 6 read 0. The stage took 2,381 s, against
1,259 s for the detailed routing before it.

Base revision, from the run's log:

::

    SIGNOFF PASS bgs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    clock_tree: clk insertion max 3.247 ns, min 2.800 ns, mean 3.045 ns, skew 0.447 ns
    clock_tree: hclk insertion max 2.391 ns, min 2.191 ns, mean 2.281 ns, skew 0.200 ns

``check_latency.sh``, ``check_reset_x.sh``, ``scan_shift.sh``,
``check_outline.sh`` and ``check_clock_tree.sh`` passed, and each caught
its planted faults.

=============================================  ==============  ============
Figure (base revision, sign-off unless named)  r31             r34
                                               (release 1.2)   (release 1.3)
=============================================  ==============  ============
Verdict                                        PASS            PASS
Nets over the antenna ratio                    0               0
Setup slack at ss                              +0.467 ns       +0.466 ns
Hold slack at ff                               +0.121 ns       +0.124 ns
``clk`` insertion at ss (own check)            3.243 ns        3.247 ns
``clk`` skew at ss (own check)                 0.450 ns        0.447 ns
Worst clock pin slew at tt                     123.2 ps        124.3 ps
Port register skew                             0.194 ns        0.190 ns
Cells after synthesis                          56,063          56,063
Power at ss, workload activity                 139.4 mW        139.4 mW
Static IR drop, VDD                            1.078%          1.078%
Utilization of the core                        45.30%          45.30%
Router and DRC violations                      0               0
``rtl`` points on the random cycles            1 of 51,979     1 of 51,979
=============================================  ==============  ============

r31 ran on another machine, whose databases and logs are not on this
one, so where r31's layout and r32's part was not traced; r31's
sign-off found no net over the ratio.

ECO revision
------------

The ECO revision, built by the same ``make signoff`` on r34's base:

::

    eco_route:   39 s: check 1, 6 nets over the antenna ratio
    eco_route:   65 s: check 2, 0 nets over the antenna ratio
    eco_route:   75 s: 0 router violations in .../eco/5_route_drc.rpt
    check_eco_share: 42 cells changed, 0.054% of the base cells (limit 3%)
    check_eco_flops: 35 port registers, 0 moved, 0 with a changed clock leaf or scan position
    SIGNOFF PASS bgs_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``check_eco_pins.sh`` (the 36 ``ref_*`` pins at x = 230.23 to 391.23 um on
the north edge), ``check_clock_tree.sh``, ``check_outline.sh`` and
``scan_shift.sh`` passed on the ECO database, and each caught its planted
faults. The 42 changed cells are the 36 port buffers and 6 antenna
diodes. The ECO's worst setup path at ss is the ``ref_ready`` input into a
clock gate of the reference output unit, at +0.181 ns under the ECO
revision's input budget (r31: +0.202 ns); hold is +0.124 ns at ff.

Hand-off and release bars
-------------------------

``make handoff eco-handoff`` in r34's checkout after its sign-off:
``HANDOFF PASS`` for ``build/handoff`` and ``build/handoff_eco``.

``signoff run --release`` ran on r34's databases in a clean checkout at
1ab0e6c (4d15cb9's flow, RTL, scripts and sign-off configurations, with
r34's figures in ``runs/signoff.csv``), each with its own ``--out``, the
base revision on 7 threads and the ECO revision beside it on 6:

::

    SIGNOFF PASS bgs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bgs_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``record`` compared each revision's figures with r34's. Release 1.3 is
marked in the README as commit 4d15cb9, run r34.

Trials t2 to t5: a diode under the gate's own met1 run
------------------------------------------------------

r33's stuck net is a case that more rounds do not cure. The trials tried
one more step after the rounds, on r33's routed database
(``5_2_route.odb``), each in an OpenROAD session of its own on 7
threads: for each gate pin over the met1 ratio, find the met1 shapes that
reach the pin without a via, take the longest, put a ``diode_2`` in a free
gap of the row that this run crosses, and route again.
``runs/r34_wire_diode_trial.patch`` is t5's version of it; the flow does
not carry it.

- t2: the diode under the run, with the net's wires kept. The diode went
  to (2,394.76, 1,183.20) um under a 208.5 um run, the router left it
  unconnected, and ``net6867`` stayed at 1576.94.
- t3, and t4 with ``flow/fastroute.tcl``'s routing layers as in the flow:
  the same diode with the net's wires taken up, so that the router laid
  the net again from its guides. It joined the diode on met1 and
  ``net6867`` left the list, but three clock nets, ``clk_tap1_drive_net``,
  ``clk_tap484_drive_net`` and ``clk_tap490_drive_net``, went over the
  met4 ratio (480.60 to 514.70). That routing also stopped twice on
  DRT-1231 (a reset pin without an access point) and took up those two
  reset nets' wires; the flow's own rounds met no DRT-1231 in r33 or r34.
- t5: the patch's procedure itself, with no rounds before the step, so
  that the rounds' ``repair_antennas`` followed it: the check after the
  step read the same three clock nets, and ``repair_antennas`` stopped
  with a segmentation fault (``RepairAntennas::setDiodeLoc``, in
  ``dbInst::getBBox``), as it did on run r23's ECO.

A flow that stops in its routing stage leaves no database at all, so the
step was not taken into the flow, and a net that the rounds cannot cure
stays a known weakness (README, Status).

Notes
-----

- Most nets that a round leaves over the ratio have a long met1 run into
  a gate, in the rows above the tile banks or in the channels between the
  east column's SRAMs, where the router lays horizontal wire on met1.
  met1 carries 1.70 of r33's 4.82 million um of signal wire. The layer
  adjustments of ``flow/fastroute.tcl``, which the placer reads too, were
  not changed.
- r33's databases and t2 to t5 were not signed off. The trials ran in
  sessions of their own, not inside the flow's routing stage; whether the
  flow's session would meet the same DRT-1231 and the same crash was not
  tried.
