# bgs build

CORES ?= 8
FLOW_VARIANT ?= base
BUILD = $(CURDIR)/build
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD)/flow FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(CORES) \
  BGS_VIEWS=$(BUILD)/views \
  LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)"
SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS = $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
RESULTS = $(BUILD)/flow/results/sky130hd/bgs/$(FLOW_VARIANT)

.PHONY: views synth floorplan place cts route final cases model-check check-signoff-early check-floorplan ci clean \
  signoff signoff-base power-sources own-checks check-clock-tree check-outline check-reset-x check-latency scan-shift \
  handoff

VIEWS = $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(VIEWS): flow/views.sh
	flow/views.sh $(BUILD)/views

views: $(VIEWS)

synth: views
	$(FLOW) synth

floorplan: views
	$(FLOW) floorplan

place: views
	$(FLOW) place

cts: views
	$(FLOW) cts

route: views
	$(FLOW) route

# The flow's GDS merge depends on a phony target and so runs at every make;
# it runs here only when the final database is newer than the GDS
GDS = $(RESULTS)/6_final.gds

final: views
	$(FLOW) $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc
	if [ -f $(GDS) ] && [ $(GDS) -nt $(RESULTS)/6_final.def ]; then \
	  echo "final: $(GDS) is up to date"; else $(FLOW) finish; fi

# Global placement only, with the scan chains stitched
$(RESULTS)/3_3_place_gp.odb: views
	$(FLOW) $(RESULTS)/3_3_place_gp.odb

check-signoff-early:
	signoff run signoff/bgs.toml --early $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	scripts/check_floorplan.sh $(RESULTS)/3_3_place_gp.odb

# The test command: specification checks, bench, flow to global placement
ci:
	python3 model/check_model.py
	signoff run signoff/bgs.toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) check-reset-x
	$(MAKE) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-signoff-early
	$(MAKE) check-floorplan

cases:
	python3 model/make_cases.py

model-check:
	python3 model/check_model.py

clean:
	rm -rf $(BUILD)/flow $(BUILD)/views

# Sign-off from a clean checkout: GDS, every check, then the own scripts
FINAL_ODB = $(RESULTS)/6_final.odb

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

# The base revision's sign-off, its own checks and the ECO's build run side
# by side; the ECO's sign-off follows, so that two sign-offs never share the
# machine's memory
signoff: final
	$(MAKE) power-sources
	$(MAKE) -k -j 3 signoff-base own-checks eco; status=$$?; \
	  $(MAKE) eco-signoff-run || status=1; \
	  exit $$status

signoff-base:
	signoff run signoff/bgs.toml -j $(CORES) $(SIGNOFF_ARGS)

# Supply feed points at the met5 strap ends (a generated, committed include)
power-sources:
	BGS_ODB=$(FINAL_ODB) BGS_POWER_TOML=signoff/bgs.power.toml openroad -exit -no_init scripts/power_sources.tcl

# Own checks of the targets that signoff does not measure, each with its fault
own-checks: check-clock-tree check-outline check-reset-x check-latency scan-shift

check-clock-tree:
	BGS_VIEWS=$(BUILD)/views scripts/check_clock_tree.sh --faults $(FINAL_ODB)

check-outline:
	scripts/check_outline.sh --faults $(FINAL_ODB)

check-reset-x:
	scripts/check_reset_x.sh
	scripts/check_reset_x.sh --fault

check-latency:
	scripts/check_latency.sh
	scripts/check_latency.sh --fault > $(BUILD)/latency_fault.log; \
	  grep -q "^LATENCY FAIL: a one-cycle hit took" $(BUILD)/latency_fault.log

scan-shift:
	scripts/scan_shift.sh $(FINAL_ODB)
	scripts/scan_shift.sh --fault swap $(FINAL_ODB)

# Bench runs outside CI on a generated 1080p case: rate at capacity, and at the reference store's pace
CASES_1080P = $(BUILD)/cases
BENCH_1080P = $(BUILD)/bench_1080p
BENCH_1080P_RUN = $(BENCH_1080P)/bgs_tb +case=frame_1080p +cases=$(CASES_1080P) +cycle_limit=40000000 +period_ns=12.82

.PHONY: bench-1080p rate-1080p pace-1080p pace-workload

$(CASES_1080P)/frame_1080p/header.hex: model/make_cases.py model/bgs_model.py model/solver.py model/solver_program.py
	python3 model/make_cases.py frame_1080p --output $(CASES_1080P)

$(BENCH_1080P)/bgs_tb: tb/bgs_tb.sv tb/bgs_tb_memory.sv $(wildcard rtl/*.v) $(wildcard tb/models/*.v)
	verilator --binary --timing -j $(CORES) -Wno-fatal -Wno-lint -Wno-style --top-module bgs_tb \
	  -GMEMORY_WORDS=1048576 -GMAX_BEATS=2097152 -Mdir $(BENCH_1080P) -o bgs_tb \
	  tb/bgs_tb.sv tb/bgs_tb_memory.sv rtl/*.v tb/models/*.v > $(BENCH_1080P).log

bench-1080p: $(CASES_1080P)/frame_1080p/header.hex $(BENCH_1080P)/bgs_tb

rate-1080p: bench-1080p
	$(BENCH_1080P_RUN) +test=workload | tee $(BUILD)/rate_1080p.log
	grep -q "^BENCH PASS" $(BUILD)/rate_1080p.log

pace-1080p: bench-1080p
	$(BENCH_1080P_RUN) +test=frame_pace | tee $(BUILD)/pace_1080p.log
	grep -q "^BENCH PASS" $(BUILD)/pace_1080p.log

pace-workload: $(BENCH_1080P)/bgs_tb
	$(BENCH_1080P)/bgs_tb +test=frame_pace +case=workload +period_ns=12.82 | tee $(BUILD)/pace_workload.log
	grep -q "^BENCH PASS" $(BUILD)/pace_workload.log

# Hand-off views of the base revision: database, GDS, LEF, netlist, SDC and
# the flow's SPEF, and sign-off's SPEF and a Liberty for each corner, one
# corner a session
handoff: final
	signoff run signoff/bgs.toml --only parasitics --out $(BUILD)/handoff_signoff -j $(CORES)
	BGS_VIEWS=$(BUILD)/views scripts/handoff.sh $(RESULTS) flow/bgs.sdc $(BUILD)/handoff \
	  $(BUILD)/handoff_signoff

include eco/eco.mk
