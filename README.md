# Cesme-BGS: global-motion background synthesizer

`bgs` keeps the whole field of view of a pan-tilt dome camera as a panorama
in external memory. For every 1080p30 4:2:0 frame it estimates the global
motion from the pre-analysis engine's block vectors, hands the encoder the
panorama warped into the current view as a reference, and blends the
current frame's background back into the panorama. It is one flat block in
sky130hd at 78 MHz, with seven SRAM macros, an AXI4 master, a vector input,
a reference output and an AHB-Lite register slave.

![Layout](runs/r23_layout.png)

The picture is run r23's GDS of the base revision, drawn by
`scripts/gds_picture.py`: the four turned tile banks in a row above the AXI
strip on the south edge, the sums array and the vector store in the east
column, and the logic between them.

## Latest run: r23

Run r23 (`runs/r23_closing_run.rst`) is one `make signoff CORES=8
SIGNOFF_ARGS=--record` in a clean checkout at 9da66cf on 8 threads, on the
outline of 46% (core 3,100.86 x 2,067.20 um, die 3,117.42 x 2,083.52 um):

- Base revision: **SIGNOFF PASS** for `bgs`, all 28 checks that apply,
  with setup +0.309 ns at ss and hold +0.082 ns at ff in both modes, no
  slew or load over its limit, DRC, LVS, antenna, `rtl` and `equiv` clean,
  and the throughput goal met. Utilization is 45.70% (`check_outline.sh`
  passes).
- ECO revision: the ECO's routing stopped in that `make` with a
  segmentation fault in the router's antenna repair, so the ECO revision
  was built again in the same checkout with 37058c3's routing script, which
  places its own diodes, and signed off with `make eco-signoff-run`:
  **SIGNOFF PASS** for `bgs_eco`, 29 checks, among them `frozen` (clock
  tree, logic, ports, outline, pins but `ref_*`, the place of every cell,
  met5 and via4 unchanged), `equiv` against the frozen netlist and
  `gatesim`, with setup +0.309 ns and hold +0.082 ns under the late
  budgets. 44 of 82,111 cells were added (36 port buffers and 8 diodes,
  0.054%), none resized or moved.

`signoff run --release` on the base revision in the same checkout, after
the run, ends with `SIGNOFF PASS bgs: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults` (`record` passes against the figures
that r23 wrote), and on the ECO revision with `SIGNOFF PASS bgs_eco: 30
passed; not applicable: lock, rebuilt, levels, faults`.

The own clock tree check fails on both revisions: `clk` insertion
4.137 ns against 3.5 ns and skew 0.755 ns against 0.7 ns. The skew met its
limit in every run from r17 to r22 and is missed on the larger core.

**Release 1.0 is not marked.** r23 is not one `make signoff` at one
commit (the ECO revision was rebuilt with a later routing script), and the
`clk` skew misses its limit without an attempt at it yet. The `clk`
insertion delay stays a listed miss after four different attempts (see
Status).

The hand-off views of both revisions were built from r23's databases in
the run's checkout with `make handoff` and `make eco-handoff`
(HANDOFF PASS for both), each corner's Liberty from sign-off's extraction
at that corner.

## Targets and results

Figures come from run r23 (base revision) unless the row names another
run. The runs and their commits are in `runs/runs.rst`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.82 ns | met: sign-off `slack` passes in `func` and `shift` at every corner, setup +0.309 ns | r23 |
| Hold, every corner | 50 ps uncertainty | met, +0.082 ns at ff (sign-off `slack`) | r23 |
| Sustained rate of both passes | 187 Msample/s | 228.1 Msample/s on the bench's workload (768 x 128 frames), 269.5 at 1920 x 1088 (`make rate-1080p`, r19) | r23, r19 |
| Frame pace at the reference store's rate | both passes within a 30 frames/s frame time | met at 1920 x 1088 (`make pace-1080p`); missed by 1.5% on the 768 x 128 workload frames (`make pace-workload`) | bench, r19 |
| Cell count | about 37,000 planned, 111,000 ceiling | 62,034 after synthesis without Yosys's ABC pass (sign-off `size` passes); 55,840 with it (trial a1, the flow's setting from 517a271) | r23 |
| Outline | 1.5:1, 46% utilization, die at most 6,530,000 um2 | die 3,117.42 x 2,083.52 um (6,495,207 um2, goal met); 45.70% of the core (met, `scripts/check_outline.sh`) | r23 |
| Reference latency on a hit | 8 cycles | 7 cycles (`scripts/check_latency.sh`) | r23 |
| Insertion delay, skew at ss | 3.5 ns, 0.7 ns | `clk` 4.137 ns and 0.755 ns on the final database, both missed (`scripts/check_clock_tree.sh`); `hclk` 2.513 ns, 0.323 ns | r23 |
| Clock-pin slew, port register skew | 150 ps at tt, 0.5 ns | 128.5 ps, 0.382 ns (sign-off `clocks`) | r23 |
| Routing on met1 to met4 | no overflow, no violation | no overflow, 0 violations (sign-off `routing`) | r23 |
| LVS, DRC | clean | clean | r23 |
| Antenna ratio | kit's rules | met | r23 |
| Slew, capacitance | Liberty's and the SDC's limits | met: worst slew 0.136 ns at ss, largest SRAM output load 17.6 fF against 27.56 fF | r23 |
| Static IR drop per rail | 2% | 1.082% (17.3 mV), met (sign-off `ir`) | r23 |
| Power at ss, workload activity | | 138.1 mW, 83.6 mW of it in the SRAMs (8 mW each, an estimate from the specification) | r23 |
| RTL against the final netlist | proved or matched | met (`rtl`, `equiv`, `gatesim`) | r23 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.67% of lines, 99.43% of branches; 27 of 30 and 15 of 20 | r23 |
| Four-state reset, scan shift | no control output unknown; every chain | met (`scripts/check_reset_x.sh`, `scripts/scan_shift.sh`, 8 chains) | r23 |
| Sign-off | SIGNOFF PASS | base revision SIGNOFF PASS, figures recorded in `runs/signoff.csv`; ECO revision below | r23 |

ECO revision, run r23 (rebuilt with 37058c3's routing script):

| Target | Limit | Measured |
|---|---|---|
| Sign-off of `bgs_eco` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures recorded in `runs/signoff.csv` |
| Setup, hold under the late budgets | met | +0.309 ns at ss, +0.082 ns at ff |
| Standard cells added, resized or moved | at most 3% | 44 of 82,111 (0.054%): 36 port buffers and 8 antenna diodes added, none resized or moved (`scripts/check_eco_share.sh`) |
| `ref_*` pins | north edge, north-west region | met, x = 230.2 to 391.2 um (`scripts/check_eco_pins.sh`) |
| Port registers' clock leaves and scan positions | unchanged | met, no register moved (`scripts/check_eco_flops.sh`) |
| Clock tree on the ECO database | 3.5 ns, 0.7 ns | 4.137 ns and 0.755 ns, both missed (the base revision's tree) |
| Utilization, scan shift on the ECO database | 45% to 47%; every chain | 45.71%, met (`scripts/check_outline.sh`, `scripts/scan_shift.sh`) |

## Status

The base revision is signed off by the sign-off command on the outline of
46% (run r23). What stays open, each with its row in `signoff/pending`
(figure, cause and attempts):

- Clock tree: 4.137 ns of `clk` insertion against 3.5 ns, and 0.755 ns of
  skew against 0.7 ns. Four attempts missed the insertion limit: three
  trunks (trials r18), taps with fewer heads (r22's trial, 0.13 ns), and
  the project's own leaves below the gates (record "r23 trial: clock
  leaves built below the gates", 4.017 to 4.274 ns at global route against
  the builder's 4.504 ns, not taken because 64 to 76 clock pins slewed
  over 150 ps). The trunk takes 2.6 to 3.2 ns against its budget of
  2.2 ns, and padding aims at placement estimates and left the padded
  branches up to 0.5 ns late after routing, which also sets the skew.
- Frame pace on the 768 x 128 workload frames: 1.5% over the scaled frame
  time (met at 1920 x 1088).

Changed after r23 and not yet in a closing run: the pin constraints of
1991fa2 (in r23 the hand moves of `clk` and the vector pins did not hold),
Yosys's ABC pass (517a271, `rtl` and `equiv` pass on trial a1's final
netlist, sign-off timing not run on it) and the ECO's own diodes
(37058c3, used for r23's ECO revision).

Known weaknesses, without a pending row:

- Eight mutants survive the bench. `doc/testbench.rst` gives, for each,
  why no port shows it (six of them) or that no run moved a port (93 and
  110), from port traces over 17 runs.
- The ECO's own timing misses the wire parasitics of 157 lane nets whose
  names differ between sign-off's SPEF and the flow's database (none on a
  port path; "Specification of bgs", section Late change). Sign-off times the ECO
  revision with its own extraction.
- The ECO's diode script puts one diode beside each gate pin of a net over
  the ratio in each round; it has served on r23's 8 nets only.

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
runs on `CORES` threads (8 unless given), and the recorded runs used 8, at
which the flow repeats exactly. The flow names the RTL sources from the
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
