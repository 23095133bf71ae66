# Cesme-BGS: global-motion background synthesizer

`bgs` keeps the whole field of view of a pan-tilt dome camera as a panorama
in external memory. For every 1080p30 4:2:0 frame it estimates the global
motion from the pre-analysis engine's block vectors, hands the encoder the
panorama warped into the current view as a reference, and blends the
current frame's background back into the panorama. It is one flat block in
sky130hd at 78 MHz, with seven SRAM macros, an AXI4 master, a vector input,
a reference output and an AHB-Lite register slave.

![Layout](runs/r20_layout.png)

The picture is run r20's GDS, drawn by `scripts/gds_picture.py`: the four
turned tile banks in a row above the AXI strip on the south edge, the sums
array and the vector store in the east column, and the logic between them.

## Latest run: r20

Run r20 (`runs/r20_closing_run.rst`, flow at 98b0439, sign-off at eef2f48)
ends in SIGNOFF OPEN for `bgs`, not signed off: 27 checks pass, including
`rtl`, `routing`, `drc`, `antenna`, `lvs`, `slack` (setup +0.362 ns at ss,
hold +0.028 ns at ff), `clocks`, `ir`, `power` (139.6 mW) and `goals`.
`electrical` stays open: 25 pins of one net into an SRAM input buffer slew
1.552 ns against 1.5 ns at ss, and one sums-array output carries 34.1 fF
against 27.6 fF. The own checks: `clk` insertion 4.106 ns against 3.5 ns
(skew 0.653 ns, within 0.7 ns) and utilization 49.09% against 45% to 47%
miss; latency, four-state reset and scan shift pass. Synthesis gives 61,818
cells. The ECO revision was built on r20's database (0 router violations,
74,042 untouched nets keep their wires) but its sign-off and own checks did
not run, and no hand-off views were built from r20. Release 1.0 is not
marked. The table below gives run r19's figures where r20 has none of its
own.

## Targets and results

Figures come from run r19 unless the row names another run; the runs and
their commits are in `runs/runs.rst`, and r19's record is
`runs/r19_closing_run.rst`. r19 ran `make signoff` in a clean checkout on 8
threads: synthesis to the clock tree at ab72985, global routing onward at
11fe476, which changes only the global-routing hooks (the record says why).

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.82 ns | met: sign-off `slack` passes in `func` and `shift` at every corner | r19 |
| Hold, every corner | 50 ps uncertainty | met (sign-off `slack`) | r19 |
| Sustained rate of both passes | 187 Msample/s | 228.1 Msample/s on the bench's workload (768 x 128 frames), 269.5 at 1920 x 1088 (`make rate-1080p`) | bench, r19 |
| Frame pace at the reference store's rate | both passes within a 30 frames/s frame time | met at 1920 x 1088 (`make pace-1080p`); missed by 1.5% on the 768 x 128 workload frames (`make pace-workload`) | bench, r19 |
| Cell count | about 37,000 planned, 111,000 ceiling | 55,921 after synthesis (sign-off `size` passes) | r19 |
| Outline | 1.5:1, 46% utilization, die at most 6,070,000 um2 | die 3,011.16 x 2,015.52 um (6,069,053 um2); 48.39% of the core (missed, `scripts/check_outline.sh`) | r19 |
| Reference latency on a hit | 8 cycles | 7 cycles (`scripts/check_latency.sh`) | r19 |
| Insertion delay, skew at ss | 3.5 ns, 0.7 ns | `clk` 4.320 ns and 0.737 ns (both missed) on the final database (`scripts/check_clock_tree.sh`); `hclk` 2.502 ns, 0.332 ns | r19 |
| Clock-pin slew, port register skew | 150 ps at tt, 0.5 ns | met (sign-off `clocks`) | r19 |
| Routing on met1 to met4 | no overflow, no violation | global route without overflow; sign-off finds 9 met4 spacing violations at the bottom edge of `u_solver/u_sums_hi` (missed), none at the tile banks | r19 |
| LVS, DRC | clean | LVS passes; 5 m4.2 markers at the same pins (missed) | r19 |
| Antenna ratio | kit's rules | 3 nets over on SRAM inputs (missed) | r19 |
| Slew, capacitance | Liberty's and the SDC's limits | 90 diode pins slew 2.03 ns against 1.5 ns, 3 pins over their load (missed) | r19 |
| Static IR drop per rail | 2% | 1.09% (17.4 mV), met (sign-off `ir`) | r19 |
| Power at ss, workload activity | | 137.2 mW, 83.6 mW of it in the SRAMs (8 mW each, an estimate from the specification) | r19 |
| RTL against the final netlist | proved or matched | `rtl` fails: 68 registers of the span mapper and the cache unmatched, 128 sums-array inputs differ; `equiv` (synthesis against the final netlist) and `gatesim` pass | r19 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | met | r19 |
| Four-state reset, scan shift | no control output unknown; every chain | met (`scripts/check_reset_x.sh`, `scripts/scan_shift.sh`, 8 chains) | r19 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, not signed off: 23 checks pass; `rtl`, `routing`, `antenna`, `drc` and `electrical` fail; figures recorded in `runs/signoff.csv` | r19 |

## Status

The design is not signed off, and release 1.0 is not marked: run r19 ends
in SIGNOFF FAIL, and so does the ECO revision on r19's database.
Against r17, r19 meets setup and hold at every corner in both modes, the
clock-pin slew and port register skew (`clocks`), LVS, and the throughput
goal, and the router leaves no violation at the tile banks. Every miss
below has a row in `signoff/pending` with its figure and cause.

- `rtl`: 68 registers of the span mapper and the cache are not paired with
  the RTL, and 128 sums-array inputs differ. These registers sit behind
  clock gates whose enables gained `| ~rst_n` with the new fill path;
  synthesis turned some of them into flip-flops with a synchronous reset.
  `equiv` and `gatesim` pass.
- `routing` and `drc`: 9 met4 spacing violations (5 DRC markers) at the
  met4 pins on the bottom edge of `u_solver/u_sums_hi`, the same jog along
  a macro edge that the tile banks' blockages now prevent.
- `antenna` and `electrical`: three diode rounds after routing left 3 nets
  over the ratio on SRAM inputs and 9,763 diodes, whose pins slew up to
  2.03 ns against 1.5 ns at ss (90 pins).
- Clock tree: 4.320 ns of insertion against 3.5 ns and 0.737 ns of skew
  against 0.7 ns. Three trunks missed 3.5 ns in trials r18.
- Outline: 48.39% utilization against 45% to 47%, because the die is held
  to the die-area goal, which came from r17's area before the stream buffer
  added about 95,000 um2 of cells.
- Frame pace on the 768 x 128 workload frames: 1.5% over the scaled frame
  time (met at 1920 x 1088).

The ECO revision (`bgs_eco`: the reference port on the north edge, output
budget 50%, AXI read inputs 55%) has its scripts, constraints, sign-off
configuration and own checks in `eco/`, `signoff/bgs_eco.toml` and
`scripts/check_eco_*`. On r19's database its routing leaves no router
violation and every untouched net keeps its wires, and sign-off passes
`slack` (+0.049 ns), `sdc`, `clocks`, `lvs` and `equiv`. It fails on the
base revision's routing, drc and antenna misses, on 13 more slew pins of
one moved reference net, and on `frozen`, because the repair moved one
resized buffer on the AXI read path. `doc/integration.rst` gives both
revisions' figures and says which revision fits which top level. `make
signoff` builds it after the base revision.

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
| `make signoff` | `make final`, every sign-off check, then the own checks |
| `make own-checks` | The own checks on the final database, each with its fault |
| `make eco` | The ECO revision on the base revision's final database (`FLOW_VARIANT=eco`) |
| `make handoff` | the base revision's GDS, LEF, netlist, SDC, SPEF and Liberty at ss, tt and ff into `build/handoff`, each read back (`scripts/handoff.sh`); `make eco-handoff` builds the ECO revision's into `build/handoff_eco` |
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
