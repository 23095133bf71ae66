# Delay of sampled padding buffers (every 25th clock_delay_* cell) at ss with
# global-route parasitics, as read for record "r25: clock padding
# aimed at a global route". Environment: ODB (a database after global
# routing), VIEWS (the SRAM Liberty views), SDC (flow/bgs.sdc).
read_db $::env(ODB)
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $lib
foreach v [glob $::env(VIEWS)/*TT_1p8V_25C.lib] { read_liberty $v }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -global_routing
set n 0
foreach inst [get_cells clock_delay_*] {
  incr n
  if {$n % 25 != 0} continue
  set name [get_full_name $inst]
  set a [get_property [get_pins $name/A] arrival_max_rise] 
  set x [get_property [get_pins $name/X] arrival_max_rise]
  set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"]]
  puts [format "pad %s %.3f loads %d" $name [expr {$x - $a}] $loads]
}
