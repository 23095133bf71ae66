# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$|^VPB$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$|^VNB$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the core straps off the turned tile banks, whose rails get their own
# met5 straps in flow/pdn_macros.tcl
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set met5 [[ord::get_db_tech] findLayer met5]
set dbu [$block getDbUnitsPerMicron]
set ::bgs_grid_obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 MXR90 R270 MYR90}} continue
  set box [$inst getBBox]
  lappend ::bgs_grid_obstructions [odb::dbObstruction_create $block $met5 \
    [expr {[$box xMin] - 30 * $dbu}] [expr {[$box yMin] - 5 * $dbu}] \
    [expr {[$box xMax] + 30 * $dbu}] [expr {[$box yMax] + 5 * $dbu}]]
}

# End the met4 straps 3 um short of the upright SRAMs' pin edges. Cut at the
# macro, a strap ended 0.5 um below a bottom-edge pin of the sums array, and
# the router's jog round its end broke met4 spacing (run r19).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R0 MX MY R180}} continue
  set box [$inst getBBox]
  lappend ::bgs_grid_obstructions [odb::dbObstruction_create $block $met4 \
    [$box xMin] [expr {[$box yMin] - 3 * $dbu}] [$box xMax] [expr {[$box yMax] + 3 * $dbu}]]
}

# Standard cell grid: met1 rails, met4 straps, met5 straps whose ends on the
# east and west edges are the block's supply pins. The met5 straps also run
# over the upright SRAMs, and flow/pdn_macros.tcl joins them to their rails.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 4.0 -pitch 54.4 -offset 27.2
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

