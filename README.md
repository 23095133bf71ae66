# Cesme-BGS: global-motion background synthesizer

`bgs` keeps the whole field of view of a pan-tilt dome camera as a panorama
in external memory. For every 1080p30 4:2:0 frame it estimates the global
motion from the pre-analysis engine's block vectors, hands the encoder the
panorama warped into the current view as a reference, and blends the
current frame's background back into the panorama. It is one flat block in
sky130hd at 78 MHz, with seven SRAM macros, an AXI4 master, a vector input,
a reference output and an AHB-Lite register slave.

![Layout](runs/r34_layout.png)

The picture is run r34's GDS of the base revision (release 1.3), drawn by
`scripts/gds_picture.py`: the four turned tile banks in a row above the AXI
strip on the south edge, the sums array and the vector store in the east
column, and the logic between them.

## Release 1.0: commit 2527334, runs r24 and r26

Run r24 (`runs/r24_closing_run.rst`) is one `make signoff CORES=8
SIGNOFF_ARGS=--record` in a clean checkout at 2527334 on 8 threads, which
built both revisions from synthesis, signed both off and ran every own
check, followed by `make handoff eco-handoff` in the same checkout:

- Base revision: **SIGNOFF PASS** for `bgs`, all 28 checks that apply,
  with setup +0.283 ns at ss and hold +0.070 ns at ff in both modes, no
  slew or load over its limit, DRC, LVS, antenna, `rtl` and `equiv` clean,
  and the throughput goal met. Utilization is 45.28% (`check_outline.sh`
  passes).
- ECO revision: **SIGNOFF PASS** for `bgs_eco`, 29 checks, among them
  `frozen` (clock tree, logic, ports, outline, pins but `ref_*`, the place
  of every cell, met5 and via4 unchanged), `equiv` against the frozen
  netlist and `gatesim`, with setup +0.283 ns and hold +0.070 ns under the
  late budgets. 47 of 76,694 cells were added (36 port buffers and 11
  antenna diodes, 0.061%), none resized or moved.
- Hand-off views of both revisions from r24's databases: HANDOFF PASS for
  both.

r24's databases were lost with its machine before `signoff run --release`
had ended on them. Run r26 (`runs/r26_release_rebuild.rst`) built the
same commit again on 8 threads and repeated r24 figure for figure
(sign-off's figures line, the own checks' lines, and the layout picture
byte for byte). On r26's databases:

- `signoff run --release`, in a clean checkout at 44a6188 (the same
  flow, RTL, scripts and sign-off configurations as 2527334, the
  `clock_tree` row of `signoff/pending` reworded, and r24's figures in
  `runs/signoff.csv`):
  `SIGNOFF PASS bgs: 29 passed` and `SIGNOFF PASS bgs_eco: 30 passed`
  (not applicable: `lock`, since a clean checkout has no lock beside it,
  and `frozen` for the base, `rebuilt`, `levels`, `faults`).
- `make handoff eco-handoff`: HANDOFF PASS for both revisions, each
  corner's Liberty written in a session of its own.

r26's own `make signoff` did not end clean: it was started without
`SIGNOFF_ARGS=--record`, so the base's `record` check compared with r23's
figures, and its ECO sign-off was ended for lack of memory when the base's
`--release` run was started beside it. The record says so; the verdicts
above are the ones of record.

**Release 1.0 is commit 2527334 (runs r24 and r26).** It meets every
target of the specification but these, each a listed miss with its
figure, cause and attempts (rows in `signoff/pending`; see Status):

- `clk` insertion delay 4.323 ns against 3.5 ns (four attempts);
- `clk` skew 0.786 ns against 0.7 ns (one attempt, run r25);
- frame pace on the 768 x 128 workload frames, 1.5% over the scaled frame
  time (met at 1920 x 1088).

Release 1.0 is built from 2527334, not from the head; release 1.1 below
replaces it.

## Release 1.1: commit 8fa8864, run r30

Run r30 (`runs/r30_release_run.rst`) is one `make signoff CORES=8
SIGNOFF_ARGS=--record` in a clean checkout at 8fa8864 on 8 threads, which
built both revisions from synthesis, signed both off and ran every own
check, followed by `make handoff eco-handoff` in the same checkout:

- Base revision: **SIGNOFF PASS** for `bgs`, 28 checks with `rtl` among
  them (1 of 51,862 compare points on the random cycles, and no
  `[[retimed]]` list), setup +0.363 ns at ss and hold +0.122 ns at ff,
  `clk` insertion delay 3.313 ns and skew 0.534 ns at ss (both limits met,
  `scripts/check_clock_tree.sh`), worst clock pin slew 121.3 ps at tt.
- ECO revision: **SIGNOFF PASS** for `bgs_eco`, 29 checks, among them
  `frozen` and `rtl`, with setup +0.087 ns at ss (the `m_axi_arready`
  input under the ECO's 55% budget) and hold +0.122 ns at ff. 36 port
  buffers were added with their antenna diodes (43 of 76,412 cells,
  0.056%), none resized or moved.
- Hand-off views of both revisions from r30's databases (`make handoff
  eco-handoff`): HANDOFF PASS for both.
- `signoff run --release` on r30's databases, in a clean checkout at
  44d579c (8fa8864's flow, RTL, scripts and sign-off configurations, with
  r30's figures in `runs/signoff.csv`), one configuration after the other:
  `SIGNOFF PASS bgs: 29 passed` and `SIGNOFF PASS bgs_eco: 30 passed`
  (not applicable: `lock`, since a clean checkout has no lock beside it,
  and `frozen` for the base, `rebuilt`, `levels`, `faults`).

**Release 1.1 is commit 8fa8864 (run r30).** It meets every target of the
specification but one, frame pace on the 768 x 128 workload frames (1.5%
over the scaled frame time, met at 1920 x 1088; row in
`signoff/pending`). Release 1.2 below replaces it.

Release 1.1 keeps everything that release 1.0 met and meets both `clk`
limits that release 1.0 missed. Since release 1.0:

- the flow builds a matched inverter tree for `clk` (01e6884, run r28);
- the RTL keeps in each register only the bits that can change and that
  something reads (012a782). Run r28's sign-off had failed on `rtl`
  because synthesis removed 48 register bits of the lanes and the span
  mapper that the RTL held, so those registers stood behind
  `[[retimed]]` and what they feed rested on the check's random cycles,
  which reached it on some netlists and not on others (records r28 and
  r30). Release 1.0's pass rested on that too;
- the tree's tap pass no longer slows a tap with a `clkinv_2` above
  0.04 pF, and spread leaves get a `clkbuf_16` (8fa8864), after run r29
  of 012a782 missed review C1's aims at global route and was stopped.

## Release 1.2: commit 17ea098, run r31

Release 1.2 repairs three faults of release 1.1 in the register crossing
and the solver's sequencer (record `runs/r31_repair_run.rst`):

- `hresetn` in the wait of a core read could start a frame with the last
  START's configuration, because the request's index and access kind
  followed the bus once `hresetn` had cleared the request. The AHB side
  now loads them with the request and holds them until the next one
  (7dff1a4).
- A second START before the solver had taken the first frame's open
  replaced that frame's set, so frame 0 ran with set 1 and the block hung.
  The opens are now kept in order (7dff1a4).
- VECTOR_COUNT took its halves at the ends of passes 1 and 2, and MOTION
  came thousands of cycles before the flags. VECTOR_COUNT, MOTION,
  FALLBACK and SOLVE_FAILED now change together when the second solve
  completes (7dff1a4, 065ab10).

Each fault has a test in the register unit or solver unit testbench that
failed before the repair and passes after it. Run r31 is one `make
signoff CORES=8 SIGNOFF_ARGS=--record` in a clean checkout at 17ea098 on
8 threads, which built both revisions from synthesis, signed both off and
ran every own check, followed by `make handoff eco-handoff` in the same
checkout:

- Base revision: **SIGNOFF PASS** for `bgs`, 28 checks with `rtl` among
  them (1 of 51,979 compare points on the random cycles), setup +0.467 ns
  at ss and hold +0.121 ns at ff, `clk` insertion delay 3.243 ns and skew
  0.450 ns at ss (`scripts/check_clock_tree.sh`), worst clock pin slew
  123.2 ps at tt.
- ECO revision: **SIGNOFF PASS** for `bgs_eco`, 29 checks, among them
  `frozen` and `rtl`, with setup +0.202 ns at ss (the `ref_ready` input
  into the reference output unit) and hold +0.121 ns at ff. 36 port
  buffers were added with 6 antenna diodes (42 of 77,157 cells, 0.054%),
  none resized or moved.
- Hand-off views of both revisions from r31's databases (`make handoff
  eco-handoff`): HANDOFF PASS for both.
- `signoff run --release` on r31's databases, in a clean checkout at
  f557551 (17ea098's flow, RTL, scripts and sign-off configurations, with
  r31's figures in `runs/signoff.csv`), one configuration after the other:
  `SIGNOFF PASS bgs: 29 passed` and `SIGNOFF PASS bgs_eco: 30 passed`
  (not applicable: `lock`, since a clean checkout has no lock beside it,
  and `frozen` for the base, `rebuilt`, `levels`, `faults`).

**Release 1.2 is commit 17ea098 (run r31).** It meets every target of the
specification but one, frame pace on the 768 x 128 workload frames (1.5%
over the scaled frame time, met at 1920 x 1088; row in
`signoff/pending`). Release 1.3 below replaces it.

## Release 1.3: commit 4d15cb9, run r34

`make signoff` from a clean checkout of release 1.2's head (9dc2d89)
failed on `antenna` for both revisions: run r32 on 8 threads and 8 cores
ended with two nets over the met1 ratio, `u_cache/net8119` (1024.40
against 400) and `net14615` (553.07). The antenna rounds after detailed routing never checked the
last round's routing, which can lay other nets anew. Release 1.3 changes
only the flow's routing stage (record `runs/r34_antenna_rounds.rst`):
every routing of an antenna round is checked, the last one included, and
the rounds run up to five times (4d15cb9).

Run r34 is run r32 routed again: r32's stages up to global
routing, whose inputs 4d15cb9 does not change, and from detailed routing
on `make route` and then `make signoff CORES=8 SIGNOFF_ARGS=--record` and
`make handoff eco-handoff` in the same checkout at 4d15cb9's flow, on 8
threads and 8 cores:

- Base revision: **SIGNOFF PASS** for `bgs`, 28 checks, with `antenna`
  at 0 nets; the routing checks read 105, 7, 3, 2, 2 and 0 nets over the
  ratio, and the check after the electrical repair 0. Setup +0.466 ns at
  ss and hold +0.124 ns at ff, `clk` insertion delay 3.247 ns and skew
  0.447 ns at ss (`scripts/check_clock_tree.sh`), worst clock pin slew
  124.3 ps at tt, `rtl` with 1 of 51,979 compare points on the
  random cycles.
- ECO revision: **SIGNOFF PASS** for `bgs_eco`, 29 checks, among them
  `frozen` and `rtl`, with setup +0.181 ns at ss (the `ref_ready` input
  into the reference output unit) and hold +0.124 ns at ff. 36 port
  buffers were added with 6 antenna diodes (42 of 77,158 cells, 0.054%),
  none resized or moved; the ECO's antenna checks read 6 and then 0 nets.
- Hand-off views of both revisions from r34's databases (`make handoff
  eco-handoff`): HANDOFF PASS for both.
- `signoff run --release` on r34's databases, in a clean checkout at
  1ab0e6c (4d15cb9's flow, RTL, scripts and sign-off configurations, with
  r34's figures in `runs/signoff.csv`): `SIGNOFF PASS bgs: 29 passed`
  and `SIGNOFF PASS bgs_eco: 30 passed` (not applicable: `lock`, since a
  clean checkout has no lock beside it, and `frozen` for the base,
  `rebuilt`, `levels`, `faults`).

**Release 1.3 is commit 4d15cb9 (run r34).** It meets every target of the
specification but one, frame pace on the 768 x 128 workload frames (1.5%
over the scaled frame time, met at 1920 x 1088; row in
`signoff/pending`).

## Targets and results

Figures come from run r34 (base revision, release 1.3) unless the row names
another run. The runs and their commits are in `runs/runs.rst`; release
1.2's figures are in `runs/r31_repair_run.rst`, release 1.1's in
`runs/r30_release_run.rst` and release 1.0's in
`runs/r24_closing_run.rst`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.82 ns | met: sign-off `slack` passes in `func` and `shift` at every corner, setup +0.466 ns | r34 |
| Hold, every corner | 50 ps uncertainty | met, +0.124 ns at ff (sign-off `slack`) | r34 |
| Sustained rate of both passes | 187 Msample/s | 228.1 Msample/s on the bench's workload (768 x 128 frames), 269.5 at 1920 x 1088 (`make rate-1080p`, r19) | r34, r19 |
| Frame pace at the reference store's rate | both passes within a 30 frames/s frame time | met at 1920 x 1088 (`make pace-1080p`); missed by 1.5% on the 768 x 128 workload frames (`make pace-workload`) | bench, r19 |
| Cell count | about 37,000 planned, 111,000 ceiling | 56,063 after synthesis (sign-off `size` passes) | r34 |
| Outline | 1.5:1, 46% utilization, die at most 6,530,000 um2 | die 3,117.42 x 2,083.52 um (6,495,207 um2, goal met); 45.30% of the core (met, `scripts/check_outline.sh`) | r34 |
| Reference latency on a hit | 8 cycles | 7 cycles (`scripts/check_latency.sh`) | r34 |
| Insertion delay, skew at ss | 3.5 ns, 0.7 ns | `clk` 3.247 ns and 0.447 ns, both met; `hclk` 2.391 ns, 0.200 ns (`scripts/check_clock_tree.sh`). Release 1.0 (r24): `clk` 4.323 ns and 0.786 ns, both missed | r34, r24 |
| Clock-pin slew, port register skew | 150 ps at tt, 0.5 ns | 124.3 ps, 0.190 ns (sign-off `clocks`) | r34 |
| Routing on met1 to met4 | no overflow, no violation | no overflow, 0 violations (sign-off `routing`) | r34 |
| LVS, DRC | clean | clean | r34 |
| Antenna ratio | kit's rules | met, 0 nets (sign-off `antenna`); release 1.2's head from a clean checkout (r32) left 2 | r34, r32 |
| Slew, capacitance | Liberty's and the SDC's limits | met (sign-off `electrical`, 19 of 19) | r34 |
| Static IR drop per rail | 2% | 1.078% (17.2 mV), met (sign-off `ir`) | r34 |
| Power at ss, workload activity | | 139.4 mW, 83.6 mW of it in the SRAMs (8 mW each, an estimate from the specification) | r34 |
| RTL against the final netlist | proved or matched | met (`rtl`, `equiv`, `gatesim`); `rtl` leaves 1 of 51,979 compare points to its random cycles (`u_axi.u_address.fill_tx[7]`, record r30) | r34 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.38% of lines, 99.18% of branches; 27 of 30 and 15 of 20 | r34 |
| Four-state reset, scan shift | no control output unknown; every chain | met (`scripts/check_reset_x.sh`, `scripts/scan_shift.sh`, 8 chains) | r34 |
| Sign-off | SIGNOFF PASS | base revision SIGNOFF PASS, figures recorded in `runs/signoff.csv`; ECO revision below | r34 |

ECO revision, run r31:

| Target | Limit | Measured |
|---|---|---|
| Sign-off of `bgs_eco` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures recorded in `runs/signoff.csv` |
| Setup, hold under the late budgets | met | +0.202 ns at ss (`ref_ready` into the reference output unit), +0.121 ns at ff |
| Standard cells added, resized or moved | at most 3% | 42 of 77,157 (0.054%): 36 port buffers and 6 antenna diodes added, none resized or moved (`scripts/check_eco_share.sh`) |
| `ref_*` pins | north edge, north-west region | met, x = 230.2 to 391.2 um (`scripts/check_eco_pins.sh`) |
| Port registers' clock leaves and scan positions | unchanged | met, no register moved (`scripts/check_eco_flops.sh`) |
| Clock tree on the ECO database | 3.5 ns, 0.7 ns | 3.243 ns and 0.450 ns, both met (the base revision's tree) |
| Utilization, scan shift on the ECO database | 45% to 47%; every chain | met (`scripts/check_outline.sh`, `scripts/scan_shift.sh`) |

## Status

Both revisions of release 1.3 (4d15cb9, run r34) are signed off by the
sign-off command. Release 1.2 (17ea098, run r31) was signed off on r31's
machine, but a clean checkout of its head failed `antenna` for both
revisions on this one (run r32); release 1.3 repairs the flow's antenna
rounds. Release 1.0 (2527334, runs r24 and r26)
missed the `clk` insertion delay (4.323 ns against 3.5 ns) and skew
(0.786 ns against 0.7 ns); releases 1.1 to 1.3 meet both (r34: 3.247 ns,
0.447 ns). Release 1.1 (8fa8864) has the three faults that release 1.2
repairs. What stays open at the head, with its row in `signoff/pending`:

- Frame pace on the 768 x 128 workload frames: 1.5% over the scaled frame
  time (met at 1920 x 1088).

Known weaknesses, without a pending row:

- The flow repeats exactly only where its 8 threads have 8 cores: run r33,
  8 threads on 7 cores, routed differently from the same global routes,
  and one net stayed over the antenna ratio through every round (the
  `din0[1]` buffer of `u_solver/u_sums_hi`: 15 diodes, all joined over
  met2, and 350 um of met1 on the gate alone; record r34). The flow has no
  remedy for a net that the rounds cannot cure: a diode under the gate's
  own met1 run cleared that net in trials on r33's database, but the
  routing after it put three clock nets over the met4 ratio, and
  `repair_antennas` then stopped with a segmentation fault on them, so
  the flow does not carry it (`runs/r34_wire_diode_trial.patch`). The
  nets over the ratio come from long horizontal met1 runs above the tile
  banks and between the east column's SRAMs; the layer adjustments were
  not changed.
- Sign-off's `rtl` leaves one compare point to its random cycles,
  `u_axi.u_address.fill_tx[7]`: the cache's tile columns are 7 bits, so
  the bit only ever loads 0, but the address unit is synthesised as a
  module of its own with an 8-bit port and keeps the flip-flop (record
  r30). It is not behind `[[retimed]]`.
- Eight mutants survive the bench. `doc/testbench.rst` gives, for each,
  why no port shows it (six of them) or that no run moved a port (93 and
  110), from port traces over 17 runs.
- The matched tree's trunk, with its padding, takes up to 2.644 ns against
  its budget of 2.2 ns (r31; the gate and leaf parts stay within theirs,
  so the insertion delay meets 3.5 ns). At global route r31's skew was
  0.471 ns against the 0.45 ns aim of design review C1, and it fell to
  0.450 ns on the final database (r30 grew by 0.106 ns there); the final
  skew meets 0.7 ns. The tree's nets are routed without their wide rule in global
  routing. The root stands at the centre of the heads, east of bank 3,
  not in the channel between banks 2 and 3 as first planned, and the
  `ref_*` registers stay where placement puts them (design review C3).
- A core access whose request has already entered the core's
  synchronizer when `hresetn` falls is still carried out as that access,
  so a START taken that way still starts its frame ("Interface of bgs",
  section Resets). The register unit testbench's `hresetn` sweep over a
  START checks only that it is not taken twice.
- The solver now takes a frame's open only once no mapped frame waits for
  the passes. On the bench's workload this cost no cycle (201,708 cycles,
  as in release 1.1). The solver unit testbench's 14 frames took 450,421
  cycles on case seed 1 against 430,216 before; its passes' random hold
  times are drawn in another order once the order of events changes, so
  that figure does not separate the wait from the draw.
- In release 1.0 the ECO's own timing misses the wire parasitics of 156
  lane nets whose names differ between sign-off's SPEF and the flow's
  database (none on a port path). The ECO now reads them and stops if a
  routed net has none (0 left on r26's base). It still times the 72 nets
  whose pins move without their wire ("Specification of bgs", section
  Late change). Sign-off times the ECO revision with its own extraction.
- The ECO's diode script puts one diode beside each gate pin of a net over
  the ratio in each round; it has served on r23's 8 nets and r24's 11.

`doc/integration.rst` gives both revisions' figures and says which
revision fits which top level.

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command, version 1.6 or later), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, the sky130A PDK with the
sky130 SRAM macros (`PDK_ROOT`), Python 3 with NumPy, and GNU make.

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it uses. It runs the reference model's self-checks, the
sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, the
four-state reset check, the flow to global
placement with the scan chains stitched, `signoff run --early` on the placed
database, and `scripts/check_floorplan.sh`, which holds the placed design to
the floorplan and scan targets and then plants six faults that it must
catch.

| Command | What it does |
|---|---|
| `make ci` | The test command above (about 25 minutes on 8 cores) |
| `make place` | Synthesis, floorplan, grid, scan and placement into `build/flow` |
| `make final` | The flow through routing, fill and GDS |
| `make signoff` | `make final`, sign-off and the own checks of the base revision, then the ECO revision's build, sign-off and own checks |
| `make own-checks` | The own checks on the final database, each with its fault |
| `make eco` | The ECO revision on the base revision's final database (`FLOW_VARIANT=eco`) |
| `make handoff` | The base revision's routed database, GDS, LEF, netlist, SDC and the flow's SPEF, and for ss, tt and ff sign-off's SPEF (`signoff run --only parasitics`) and a Liberty model written from it, into `build/handoff`, each read back (`scripts/handoff.sh`; list in "Integration of bgs", section Hand-off views); `make eco-handoff` writes the ECO revision's, with the ECO's scripts, into `build/handoff_eco` from the database that `make eco` built |
| `make rate-1080p`, `make pace-1080p`, `make pace-workload` | Bench runs outside CI: the rate at 1920 x 1088 and the frame pace at the reference store's rate |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model-check` | Runs the reference model's self-checks |

`build/` is the flow's work area and is never committed. Every flow stage
runs on `CORES` threads (8 unless given), and the recorded runs used 8.
The flow repeats exactly when those threads have as many cores to
themselves (r32 and r34, pinned to 8 cores); detailed routing on 8 threads
and 7 cores took another course from its first iteration (r33). The flow names the RTL sources from the
project root, so that two checkouts at different paths give the same
synthesized netlist (`1_2_yosys.v` and `1_synth.odb` of 9da66cf were
byte-identical in run r23's checkout and in a second checkout at another
path), and make must run there. `make final` merges the GDS
only when the final database is newer than it, because the flow's own merge
depends on a phony target and ran at every make.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking,
  power grid, clock tree and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers, responses and resets.
- `doc/algorithm.rst`: the arithmetic, to the bit.
- `doc/units.rst`: units and the signals between them.
- `doc/solver.rst`: the solver's number format and microprogram.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `doc/testbench.rst` and `doc/verification.rst`: the testbench and cases.
- `runs/`: the table of runs and a record of each.
