# bgs flow settings for OpenROAD-flow-scripts

export DESIGN_NAME = bgs
export DESIGN_NICKNAME = bgs
export PLATFORM = sky130hd

BGS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BGS_VIEWS ?= $(BGS_ROOT)/build/views
PDK_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Name the sources from the project root, where make runs the flow. Yosys
# writes these paths into src attributes and function net names, and an
# absolute path would make the netlist differ between checkouts.
export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
ifeq ($(VERILOG_FILES),)
  $(error no rtl/*.v here: run the flow from the project root)
endif
export SDC_FILE = $(BGS_ROOT)/flow/bgs.sdc
export BGS_SDC = $(BGS_ROOT)/flow/bgs.sdc
export BGS_FLOW = $(BGS_ROOT)/flow

# Macros: run-time views from flow/views.sh
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(BGS_VIEWS)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)
SRAM_LIBS = $(foreach m,$(SRAM_NAMES),$(BGS_VIEWS)/$(m)_TT_1p8V_25C.lib)

# Corners: repair sees slow and fast; the Makefile gives synthesis the slow
# Liberty on the command line, because the platform sets LIB_FILES to typical
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(PDK_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 1

# Map with the flow's default ABC script, which matches cells by function.
# ABC_AREA = 1 selects a structural mapper that builds XOR and mux logic
# from NAND2 cells and inverters, which took 1.5 times the cells.
export ABC_AREA = 0

# Keep the kit's full adders out. Their ripple chains missed the clock by
# 7.8 ns at the slow corner after placement.
export ADDER_MAP_FILE =

# The solver microprogram ROM (351 x 28) is mapped to logic
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan: 46% utilization of run r22's final area at 1.5:1
# ("Specification of bgs", section "Size"). The core is a whole number of sites and
# rows, and its corner lies on both grids.
export DIE_AREA = 0 0 3117.42 2083.52
export CORE_AREA = 8.28 8.16 3109.14 2075.36
export MACRO_PLACEMENT_TCL = $(BGS_FLOW)/macros.tcl
export FOOTPRINT_TCL = $(BGS_FLOW)/pins.tcl
export PDN_TCL = $(BGS_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BGS_FLOW)/pdn_macros.tcl
export POST_FLOORPLAN_TCL = $(BGS_FLOW)/scan_replace.tcl
export TAPCELL_TCL = $(BGS_FLOW)/tapcell.tcl

# Placement
# Spread the logic over the whole core: at 0.55 the clusters took the
# resizer's repeaters and legalization failed on displacement, and at 0.45
# global routing overflowed in the centre of the logic (run r07)
export PLACE_DENSITY = 0.40
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
export PRE_DETAIL_PLACE_TCL = $(BGS_FLOW)/pre_detail_place.tcl

# No detailed placement optimization: improve_placement misreads the turned
# banks' orientation and breaks the legal placement that detailed_placement
# made (run r05: 282 cells off the rows), as the OpenROAD report "improve_placement
# crashes (std::bad_optional_access) and corrupts an already-legal placement"
# describes
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_TCL = $(BGS_FLOW)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BGS_FLOW)/macro_registers.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree and repair
# flow/pre_cts.tcl drives clk from a clkinv_16 at its pin and hclk from a
# clkbuf_16, and copies every clock gate for each leaf of its registers.
# clk gets the matched inverter tree of flow/clock_matched.tcl down to the
# gates and head buffers and the leaves of flow/clock_leaf.tcl below them.
# hclk keeps the trunk of flow/clock_trunk.tcl, and the builder works only
# below its heads (-clk_nets), with clkbuf_16 throughout. flow/post_cts.tcl
# pads what the structure leaves unbalanced and gives the tree its double
# width and spacing rule after repair, so the builder applies none.
export PRE_CTS_TCL = $(BGS_FLOW)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 \
  -sink_clustering_max_diameter 100 -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list sky130_fd_sc_hd__clkbuf_16 -no_insertion_delay -repair_clock_nets \
  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BGS_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.05

# Routing: signals on met1 to met4, grid on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export FASTROUTE_TCL = $(BGS_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BGS_FLOW)/pre_global_route.tcl

# Global routing stops on overflow and repairs with its own parasitics; the
# antenna repair runs after it with a margin (flow/post_global_route.tcl)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(BGS_FLOW)/post_global_route.tcl

# Repair holds slews and loads half inside the limits, because the antenna
# diodes come after it: at 20% the diodes put 11 pins over the 1.5 ns slew
# and one SRAM output over its load (run r15), on nets into the SRAMs that
# took up to 44 diodes
export SLEW_MARGIN = 50
export CAP_MARGIN = 50

# Detailed routing stops after 20 iterations. Its last violations lay at
# the turned banks' edge pins (39 in run r15, 196 in r16, 187 in r17), where
# the router jogged along the edge on met4; flow/macro_pin_access.tcl blocks
# met4 between those pins from the floorplan on. The stock diode rounds
# after routing are off, because they stop on a pin without an access point
# (DRT-1231). flow/post_detail_route.tcl runs its own, which take up that
# net's wires and route again.
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(BGS_FLOW)/post_detail_route.tcl
export BGS_ANTENNA_ROUNDS = 5

export SKIP_REPORT_METRICS = 0

# Skip the floorplan-stage timing repair on the unbuffered netlist, where the
# unbuffered reset and enable nets make every slack meaningless
export REMOVE_ABC_BUFFERS = 1
