# Reference port ECO on the routed base revision

set base $::env(BGS_BASE)
set out $::env(BGS_ECO)
set work $::env(BGS_ECO_WORK)
file mkdir $out $work
set platform $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set start [clock seconds]

proc eco_step {text} {
  puts [format "eco: %4d s: %s" [expr {[clock seconds] - $::start}] $text]
}

# Load the base revision
eco_step "reading $base/6_final.odb"
read_db $base/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_corners slow fast
read_liberty -corner slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach view [glob $::env(BGS_VIEWS)/*.lib] {
  read_liberty -corner slow $view
  read_liberty -corner fast $view
}

# Time the functional mode as sign-off does, with the scan controls held
# low. Left free, as in the base flow, scan_en reached every scan flop at
# the functional period, and the repair split a scan enable net with a
# small buffer that then drove 35 diode pins past the slew limit.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc eco/bgs_eco.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/fastroute.tcl

# Keep the platform's cells that the flow never uses out of the repair. The
# probe cells have pins on every metal, and global routing stopped on one
# (GRT-0029).
if {[string trim $::env(BGS_DONT_USE)] eq ""} {
  error "eco: BGS_DONT_USE is empty"
}
set_dont_use $::env(BGS_DONT_USE)

# Read sign-off's parasitics of the base, slow with maximum RC and fast
# with minimum RC. With the flow's single SPEF for both corners, an AXI read
# path that the ECO saw at +0.311 ns missed setup by 0.022 ns in sign-off.
# Each SPEF is read from a copy that spells names as the database does, and
# the ECO stops if a routed net is left without parasitics.
set parasitics $::env(BGS_BASE_PARASITICS)
source eco/spef_names.tcl
set spef_names [escaped_slash_names]
foreach {corner file} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
  set spef($corner) $work/base_$file
  set changed [copy_spef_with_db_names $spef_names $parasitics/$file $spef($corner)]
  eco_step "reading $parasitics/$file, $changed names spelled as in the database"
  read_spef -corner $corner $spef($corner)
  check_parasitics $corner
}

# Report the port paths under the new budgets
set ref_outputs [get_ports {ref_valid ref_first ref_last ref_data[*]}]
set axi_read_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
proc port_slacks {label} {
  foreach {name direction ports} [list "ref_* outputs" -to $::ref_outputs "ref_ready" -from [get_ports ref_ready] \
    "AXI read inputs" -from $::axi_read_inputs] {
    foreach {check corner} {max slow min fast} {
      set path [lindex [find_timing_paths $direction $ports -path_delay $check -corner $corner] 0]
      puts [format "eco: %s, %-16s %s slack %.3f ns at %s" $label $name [expr {$check eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] $corner]
    }
  }
  puts [format "eco: %s, design setup slack %.3f ns, hold slack %.3f ns" $label \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
port_slacks "base"

# Note each cell's master, to find what the repair resizes
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

# Keep the clock tree and the registers as they are
set registers [all_registers]
set_dont_touch $registers
set held_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr held_cells
    }
  }
}
eco_step "held [llength $registers] registers and $held_cells clock cells"

# Start incremental routing before the first edit
remove_fillers
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Move the ref_* pins onto met2 tracks of the north edge, in the
# north-west corner that the floorplan keeps for them
set ref_names [list ref_ready ref_valid ref_first ref_last]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend ref_names "ref_data\[$bit\]"
}
set met2_grid [$block findTrackGrid [[ord::get_db_tech] findLayer met2]]
set met2_x0 [lindex [$met2_grid getGridX] 0]
set met2_pitch [expr {[lindex [$met2_grid getGridX] 1] - $met2_x0}]
set die [$block getDieArea]
set pin_x0 230.0
set pin_step 4.6
set touched_nets {}
set port_buffers {}
foreach name $ref_names {
  set track [expr {round(($pin_x0 * $dbu - $met2_x0) / $met2_pitch)}]
  set x [expr {($met2_x0 + $track * $met2_pitch) / double($dbu)}]
  set pin_x0 [expr {$pin_x0 + $pin_step}]
  place_pin -pin_name $name -layer met2 -location [list $x [expr {[$die yMax] / double($dbu)}]] \
    -pin_size {0.14 0.485} -force_to_die_boundary -placed_status
  set bterm [$block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  puts [format "eco: pin %-12s %s %.3f %.3f %.3f %.3f" $name [[$box getTechLayer] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

  # Add a buffer under the pin. The base's port buffer stays where it
  # stands and drives the new one, so that no cell of the base moves.
  set net [$bterm getNet]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -location [list $x [expr {([[$block getCoreArea] yMax] - 2720) / double($dbu)}]] \
    -buffer_name eco_port_buffer]
  set inst [sta::sta_to_db_inst $buffer]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: no buffer added at $name"
  }
  lappend port_buffers $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
eco_step "moved [llength $ref_names] pins and added [llength $port_buffers] port buffers"

# Legalize the added cells alone
source flow/legalize_only.tcl
legalize_only $port_buffers

# Estimate the moved nets and keep the extracted figures of the rest
set dropped [open $work/dropped_nets.txt w]
foreach net [lsort -unique $touched_nets] {
  puts $dropped [$net getName]
}
close $dropped
estimate_parasitics -placement
foreach corner {slow fast} {
  exec awk -f eco/drop_nets.awk $work/dropped_nets.txt $spef($corner) > $work/kept_$corner.spef
  read_spef -corner $corner $work/kept_$corner.spef
}
port_slacks "pins moved"

# Rows and blockages, to see whether a resized cell fits where it stands
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
proc fits_in_place {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set in_row 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      return 0
    }
  }
  if {[dict exists $::row_cells [$box yMin]]} {
    foreach entry [dict get $::row_cells [$box yMin]] {
      lassign $entry x_min x_max other
      if {$other ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin]} {
        return 0
      }
    }
  }
  return 1
}

# Repair setup under the new budgets. A cell that the repair sizes up keeps
# its place only where the larger cell fits there. One that does not fit
# gets its base size back and is held, and the repair runs again, so that
# legalization moves only the cells that the ECO adds and the base's
# placement stays frozen. repair_design is left out: it works on the whole
# design, and on run r19's database it went after the diode-loaded nets into
# the SRAMs and stopped on a macro pin that is dont_touch (RSZ-3006). The
# margin of 0.2 ns covers the difference to sign-off, which timed the AXI
# read path from m_axi_arready 0.137 ns slower than this session does.
set db [ord::get_db]
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -setup_margin 0.2 -skip_buffer_removal -skip_gate_cloning -max_passes 100
  set put_back 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_masters $name]} continue
    set master [dict get $base_masters $name]
    if {$master eq [[$inst getMaster] getName]} continue
    if {[fits_in_place $inst]} {
      incr resized
    } else {
      $inst swapMaster [$db findMaster $master]
      $inst setDoNotTouch 1
      incr put_back
    }
  }
  eco_step "repair round $round: $resized cells resized in place, $put_back put back and held"
  if {$put_back == 0} {
    break
  }
}
port_slacks "repaired"

# Legalize what the repair added; resized cells keep their places
set added $port_buffers
set changed $port_buffers
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_masters $name]} {
    if {[lsearch -exact $port_buffers $inst] < 0} {
      lappend added $inst
      lappend changed $inst
    }
  } elseif {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
legalize_only $added

# Report, and do not stop on, a conb_1 padding miss: the base database
# can hold one next to a cell that the base flow placed after its last
# legalization, and sign-off's DRC judges the rule that it stands for
if {[catch {check_placement -verbose} message]} {
  puts "eco: check_placement: $message"
}

# Take up the wires of every net at a changed cell
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend rerouted $net
    }
  }
}
set rerouted [lsort -unique [concat $rerouted $touched_nets]]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_step "[llength $changed] cells changed, [llength $rerouted] nets to route again"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $work/congestion.rpt
set guided 0
foreach net $rerouted {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
eco_step "$guided of [llength $rerouted] changed nets have global routes"
if {$guided != [llength $rerouted]} {
  error "eco: [expr {[llength $rerouted] - $guided}] changed nets have no global route"
}

# Write the database that eco/eco_route.tcl routes
unset_dont_touch $registers
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
write_db $out/5_1_grt.odb
write_sdc -no_timestamp $out/5_1_grt.sdc
eco_step "wrote $out/5_1_grt.odb"
