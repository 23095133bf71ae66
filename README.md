# Cesme-BGS: global-motion background synthesizer

`bgs` keeps the whole field of view of a pan-tilt dome camera as a panorama
in external memory. For every 1080p30 4:2:0 frame it estimates the global
motion from the pre-analysis engine's block vectors, hands the encoder the
panorama warped into the current view as a reference, and blends the
current frame's background back into the panorama. It is one flat block in
sky130hd at 78 MHz, with seven SRAM macros, an AXI4 master, a vector input,
a reference output and an AHB-Lite register slave.

![Layout](runs/r22_layout.png)

The picture is run r22's GDS of the base revision, drawn by
`scripts/gds_picture.py`: the four turned tile banks in a row above the AXI
strip on the south edge, the sums array and the vector store in the east
column, and the logic between them.

## Latest run: r22

Run r22 (`runs/r22_closing_run.rst`) is one `make signoff CORES=8
SIGNOFF_ARGS=--record` in a clean checkout at cbcafe1 on 8 threads. It
built both revisions and signed both off, with no stage run again by hand:

- Base revision: **SIGNOFF PASS** for `bgs`, all 28 checks that apply,
  with setup +0.362 ns at ss and hold +0.028 ns at ff in both modes, no
  slew or load over its limit, DRC, LVS, antenna, `rtl` and `equiv` clean,
  and the throughput goal met.
- ECO revision (`bgs_eco`: the reference port on the north edge, output
  budget 50%, AXI read inputs 55%): **SIGNOFF PASS** for `bgs_eco`, 29
  checks, among them `frozen` (clock tree, logic, ports, outline, pins but
  `ref_*`, the place of every cell, met5 and via4 unchanged), `equiv`
  against the frozen netlist and `gatesim`, with setup +0.178 ns and hold
  +0.028 ns. 49 of 83,918 cells changed (0.058%), none moved.

Two of the own checks miss their targets on both revisions, the `clk`
insertion delay (4.106 ns against 3.5 ns) and the utilization (49.09%
against 45% to 47%), so `make signoff` ends with an error (exit 2) from
those two checks alone. The block is signed off by the sign-off command
but does not meet every target of the specification.

The hand-off views of both revisions were built from r22's databases with
`make handoff` and `make eco-handoff` (HANDOFF PASS), at cbcafe1 in the run
and again at 3932cc3, whose 58cd961 writes each corner's Liberty from
sign-off's extraction at that corner. Between cbcafe1 and 3932cc3 only
the hand-off recipes of the `Makefile` and `eco/eco.mk`, the hand-off
scripts and the documents changed.

**Release 1.0 is not signed off**, and the release is not marked: the two
own checks above miss, and `signoff run --release` was not run. The misses
are listed under Status with their figures and causes.

## Targets and results

Figures come from run r22 (base revision) unless the row names another
run. The runs and their commits are in `runs/runs.rst`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.82 ns | met: sign-off `slack` passes in `func` and `shift` at every corner, setup +0.362 ns | r22 |
| Hold, every corner | 50 ps uncertainty | met, +0.028 ns at ff (sign-off `slack`) | r22 |
| Sustained rate of both passes | 187 Msample/s | 228.1 Msample/s on the bench's workload (768 x 128 frames), 269.5 at 1920 x 1088 (`make rate-1080p`, r19) | r22, r19 |
| Frame pace at the reference store's rate | both passes within a 30 frames/s frame time | met at 1920 x 1088 (`make pace-1080p`); missed by 1.5% on the 768 x 128 workload frames (`make pace-workload`) | bench, r19 |
| Cell count | about 37,000 planned, 111,000 ceiling | 61,818 after synthesis (sign-off `size` passes) | r22 |
| Outline | 1.5:1, 46% utilization, die at most 6,070,000 um2 | die 3,011.16 x 2,015.52 um (6,069,053 um2, goal met); 49.09% of the core (missed, `scripts/check_outline.sh`) | r22 |
| Reference latency on a hit | 8 cycles | 7 cycles (`scripts/check_latency.sh`) | r22 |
| Insertion delay, skew at ss | 3.5 ns, 0.7 ns | `clk` 4.106 ns (missed) and 0.654 ns on the final database (`scripts/check_clock_tree.sh`); `hclk` 2.425 ns, 0.266 ns | r22 |
| Clock-pin slew, port register skew | 150 ps at tt, 0.5 ns | 129 ps, 0.225 ns (sign-off `clocks`) | r22 |
| Routing on met1 to met4 | no overflow, no violation | no overflow, 0 violations (sign-off `routing`) | r22 |
| LVS, DRC | clean | clean | r22 |
| Antenna ratio | kit's rules | met | r22 |
| Slew, capacitance | Liberty's and the SDC's limits | met: worst slew 0.142 ns at ss, largest SRAM output load 16.6 fF against 27.56 fF | r22 |
| Static IR drop per rail | 2% | 1.096% (17.5 mV), met (sign-off `ir`) | r22 |
| Power at ss, workload activity | | 139.6 mW, 83.6 mW of it in the SRAMs (8 mW each, an estimate from the specification) | r22 |
| RTL against the final netlist | proved or matched | met (`rtl`, `equiv`, `gatesim`) | r22 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.67% of lines, 99.43% of branches; 27 of 30 and 15 of 20 | r22 |
| Four-state reset, scan shift | no control output unknown; every chain | met (`scripts/check_reset_x.sh`, `scripts/scan_shift.sh`, 8 chains) | r22 |
| Sign-off | SIGNOFF PASS | base revision SIGNOFF PASS, figures recorded in `runs/signoff.csv`; ECO revision below | r22 |

ECO revision, run r22 (the same `make signoff`):

| Target | Limit | Measured |
|---|---|---|
| Sign-off of `bgs_eco` | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures recorded in `runs/signoff.csv` |
| Setup, hold under the late budgets | met | +0.178 ns at ss, +0.028 ns at ff |
| Standard cells added, resized or moved | at most 3% | 49 of 83,918 (0.058%): 36 port buffers and 11 diodes added, 2 cells resized in place, none moved (`scripts/check_eco_share.sh`) |
| `ref_*` pins | north edge, north-west region | met (`scripts/check_eco_pins.sh`) |
| Port registers' clock leaves and scan positions | unchanged | met, no register moved (`scripts/check_eco_flops.sh`) |
| Clock tree on the ECO database | 3.5 ns, 0.7 ns | 4.106 ns (missed, the base revision's tree) and 0.654 ns |
| Scan shift on the ECO database | every chain | met (`scripts/scan_shift.sh`) |

## Status

Both revisions are signed off by the sign-off command (run r22). What
stays open, each with its row in `signoff/pending` (figure, cause and
attempts):

- Clock tree: 4.106 ns of `clk` insertion against 3.5 ns (skew 0.654 ns
  meets 0.7 ns). Three trunks missed 3.5 ns in trials r18, and taps with
  fewer heads gained 0.13 ns at the tree step in r22's trial. The latest
  registers sit behind eight buffer and gate stages of 0.36 to 0.66 ns
  each at ss, round the SRAMs up to 3.2 mm from the `clk` pin.
- Outline: 49.09% utilization against 45% to 47%, because the die is held
  to the die-area goal of the locked limits, which came from r17's area
  before the stream buffer (about 95,000 um2) and the synthesis without
  Yosys's ABC pass were added. The goal and the 46% target cannot both hold
  at this RTL.
- Frame pace on the 768 x 128 workload frames: 1.5% over the scaled frame
  time (met at 1920 x 1088).

Known weaknesses, without a pending row:

- Eight mutants survive the bench. `doc/testbench.rst` gives, for each,
  why no port shows it (six of them) or that no run moved a port (93 and
  110), from port traces over 17 runs.
- The ECO's own timing misses the wire parasitics of 157 lane nets whose
  names differ between sign-off's SPEF and the flow's database (none on a
  port path; "Specification of bgs", section Late change). Sign-off times the ECO
  revision with its own extraction.
- Yosys names some nets after the checkout's absolute path, so runs in
  different checkouts are not bit-identical (r22 against r21: equal
  figures to the last digits, different stage hashes).
- Each later `make` of the base merges its GDS again, because the flow
  writes `6_final.sdc` after the GDS; in r22 the merged GDS has the hash
  that sign-off recorded.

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
which the flow repeats exactly.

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
