# ECO revision: the reference port on the north edge, on the base revision's routed database

ECO_RESULTS = $(BUILD)/flow/results/sky130hd/bgs/eco
ECO_ODB = $(ECO_RESULTS)/6_final.odb
ECO_WORK = $(BUILD)/eco
ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD)/flow FLOW_VARIANT=eco NUM_CORES=$(CORES) \
  BGS_VIEWS=$(BUILD)/views \
  LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)"

# The platform's cells that the flow does not use
ECO_DONT_USE = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD)/flow FLOW_VARIANT=eco print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')

.PHONY: eco eco-signoff eco-signoff-run eco-own-checks check-eco-share check-eco-flops check-eco-pins \
  check-eco-clock-tree check-eco-outline check-eco-scan-shift eco-handoff

# Sign-off's parasitics of the base, then edits, repair and global routing
# on the base database, detailed routing of the changed nets in at most
# three passes, and the flow's fill, final report (extraction) and GDS merge
# on the ECO variant. The flow's do- steps depend on one another only by
# their order, so they run one at a time even under make -j (in run r21
# the fill step ran beside the final one and the ECO had no database).
eco: final
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	signoff run signoff/bgs.toml --only parasitics --out $(ECO_WORK)/base_signoff -j $(CORES)
	BGS_BASE=$(RESULTS) BGS_ECO=$(ECO_RESULTS) BGS_ECO_WORK=$(ECO_WORK) BGS_VIEWS=$(BUILD)/views \
	  BGS_BASE_PARASITICS=$(ECO_WORK)/base_signoff/parasitics BGS_DONT_USE="$(ECO_DONT_USE)" \
	  openroad -exit -no_init -threads $(CORES) eco/eco.tcl > $(ECO_WORK)/eco.log 2>&1; \
	  status=$$?; grep '^eco:' $(ECO_WORK)/eco.log; exit $$status
	rm -f $(ECO_WORK)/released_nets.txt
	for pass in 1 2 3; do \
	  rm -f $(ECO_WORK)/route_again; \
	  BGS_ECO_ROUTE_PASS=$$pass BGS_ECO=$(ECO_RESULTS) BGS_ECO_WORK=$(ECO_WORK) BGS_VIEWS=$(BUILD)/views \
	    openroad -exit -no_init -threads $(CORES) eco/eco_route.tcl > $(ECO_WORK)/eco_route_$$pass.log 2>&1; \
	  status=$$?; grep '^eco_route:\|^post_detail_route:' $(ECO_WORK)/eco_route_$$pass.log; \
	  test $$status -eq 0 || exit $$status; \
	  test -f $(ECO_WORK)/route_again || break; \
	done
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	$(ECO_FLOW) -j 1 do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

eco-signoff: eco
	$(MAKE) eco-signoff-run

eco-signoff-run:
	signoff run signoff/bgs_eco.toml -j $(CORES) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) -k eco-own-checks || status=1; \
	  exit $$status

# Own checks of the ECO, each with its fault, and the base's layout checks
# on the ECO database
eco-own-checks: check-eco-share check-eco-flops check-eco-pins check-eco-clock-tree check-eco-outline \
  check-eco-scan-shift

check-eco-outline:
	$(MAKE) check-outline FINAL_ODB=$(ECO_ODB)

check-eco-scan-shift:
	$(MAKE) scan-shift FINAL_ODB=$(ECO_ODB)

check-eco-share:
	scripts/check_eco_share.sh --faults $(FINAL_ODB) $(ECO_ODB)

check-eco-flops:
	scripts/check_eco_flops.sh --faults $(FINAL_ODB) $(ECO_ODB)

check-eco-pins:
	scripts/check_eco_pins.sh --faults $(ECO_ODB)

check-eco-clock-tree:
	BGS_VIEWS=$(BUILD)/views BGS_SDC=eco/bgs_eco.sdc BGS_PLACED_ODB=$(RESULTS)/3_5_place_dp.odb \
	  scripts/check_clock_tree.sh --faults $(ECO_ODB)

# Hand-off views of the ECO revision, beside the base revision's, from the
# ECO's database as built (make eco rebuilds it)
eco-handoff:
	signoff run signoff/bgs_eco.toml --only parasitics --out $(BUILD)/handoff_eco_signoff -j $(CORES)
	BGS_VIEWS=$(BUILD)/views scripts/handoff.sh $(ECO_RESULTS) eco/bgs_eco.sdc $(BUILD)/handoff_eco \
	  $(BUILD)/handoff_eco_signoff
	mkdir -p $(BUILD)/handoff_eco/eco
	cp eco/eco.tcl eco/spef_names.tcl eco/eco_route.tcl eco/drop_nets.awk eco/bgs_eco.sdc eco/eco.mk \
	  $(BUILD)/handoff_eco/eco/
