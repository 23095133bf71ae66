# Worst clk paths with their clock paths, for the common clock path

read_db $::env(BGS_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(BGS_VIEWS)/*_TT_1p8V_25C.lib] {
  read_liberty $view
}
set ::clock_tree_built 1
read_sdc [file dirname [file dirname [file normalize [info script]]]]/flow/bgs.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(BGS_SPEF)]} {
  read_spef $::env(BGS_SPEF)
} else {
  estimate_parasitics -global_routing
}

# Report the worst register paths of clk with their clock paths
foreach delay {max min} {
  puts "common_path: worst $delay paths of clk"
  report_checks -path_delay $delay -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 3
}
