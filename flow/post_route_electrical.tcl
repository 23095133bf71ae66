# After the antenna rounds: slews and SRAM output loads on the routed wires
#
# The last repair of slews and loads runs after global routing, on global
# route parasitics, with half the limits as margin (flow/config.mk). It sees
# neither the detours of detailed routing nor the diodes of the antenna
# rounds. Run r20 ended with one net over the library's 1.5 ns slew at ss
# (place11652 into the vector store's din0[5] input buffer: 1.58 mm of wire
# between ends 0.5 mm apart, 24 diodes, 334 fF) and one SRAM output over its
# 27.56 fF (u_solver/u_sums_lo dout1[30]: 33 fF, 30 fF of it wire between a
# pin and a register 32 um apart). This stage extracts the routed wires with
# the platform's extraction rules, takes every net whose slew at ss or whose
# load on an SRAM output is above 80% of its limit (this extraction read
# 1.46 ns where sign-off read 1.552 ns on r20's net), and splits it by a
# buffer: halfway between driver and loads for a slew, beside the SRAM pin
# for a load. The net's wires and diodes are taken up, the changed nets are
# routed again and get their own antenna rounds. Clock nets are left alone
# and listed.

set ::bgs_el_share 0.8
set ::bgs_el_slew_limit 1.5
set ::bgs_el_slew_buffer sky130_fd_sc_hd__buf_4
set ::bgs_el_load_buffer sky130_fd_sc_hd__buf_2
# The SRAM models give every output 0.02756 pF
set ::bgs_el_load_limit 0.02756

# Parasitics of the routed wires, extracted in a process of its own. After
# extraction in this session, the detailed router stopped on non-orthogonal
# met3 wires (DRT-1010) on 145 nets of r20's database, so the extractor
# never runs on the database that is routed here.
proc bgs_el_extract {} {
  set odb $::env(RESULTS_DIR)/5_2_route_electrical.odb
  set spef $::env(RESULTS_DIR)/5_2_route_electrical.spef
  set script $::env(RESULTS_DIR)/5_2_route_electrical.tcl
  write_db $odb
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script \
    > $::env(LOG_DIR)/5_2_route_electrical_rcx.log 2>@1
  read_spef $spef
  file delete $odb $spef $script
}

# The odb net of a pin that a report names, or CLOCK for a net with a
# clock pin
proc bgs_el_net_of_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "post_route_electrical: no pin $name"
  }
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other is_clock]} {
      return CLOCK
    }
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getNet]
}

# Nets whose slew at ss is above the share of the library's limit
proc bgs_el_slew_nets {} {
  set_max_transition [expr {$::bgs_el_share * $::bgs_el_slew_limit}] [current_design]
  set report $::env(REPORTS_DIR)/5_2_route_slew.rpt
  report_check_types -max_slew -violators > $report
  set_max_transition $::bgs_el_slew_limit [current_design]
  set nets {}
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      set net [bgs_el_net_of_pin $pin]
      if {$net eq "CLOCK"} {
        puts "post_route_electrical: $pin slew $slew ns on a clock net; left alone"
        continue
      }
      if {$net eq "NULL"} {
        error "post_route_electrical: pin $pin over the slew share is on no net of the block"
      }
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
        puts [format "post_route_electrical: %s slew %s ns at %s" [$net getName] $slew $pin]
      }
    } elseif {[string match "*VIOLATED*" $line]} {
      error "post_route_electrical: unparsed line in $report: $line"
    }
  }
  close $file
  return $nets
}

# SRAM outputs whose load is above the share of the SRAM models' limit
proc bgs_el_load_nets {} {
  set_max_capacitance [expr {$::bgs_el_share * $::bgs_el_load_limit}] [current_design]
  set report $::env(REPORTS_DIR)/5_2_route_load.rpt
  report_check_types -max_capacitance -violators > $report
  set_max_capacitance 1.0 [current_design]
  set nets {}
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit load slack]} {
      set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set net [$iterm getNet]
      lappend nets [list $net $iterm]
      puts "post_route_electrical: $name load $load pF against [expr {$::bgs_el_load_limit}] pF"
    } elseif {[string match "*VIOLATED*" $line]} {
      error "post_route_electrical: unparsed line in $report: $line"
    }
  }
  close $file
  return $nets
}

# Take a net's wires and diodes up; return its driver and its other loads
proc bgs_el_clear {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "sky130_fd_sc_hd__diode_*" [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

proc bgs_el_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The inserted buffer, placed where it was asked for
proc bgs_el_inst {buffer name} {
  set inst NULL
  if {$buffer ne "" && $buffer ne "NULL"} {
    set inst [sta::sta_to_db_inst $buffer]
  }
  if {$inst eq "NULL" || $inst eq ""} {
    error "post_route_electrical: insert_buffer gave no instance for $name ($buffer)"
  }
  return $inst
}

source [file join [file dirname [info script]] legalize_only.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
bgs_el_extract
set slew_nets [bgs_el_slew_nets]
set load_nets [bgs_el_load_nets]
puts "post_route_electrical: [llength $slew_nets] nets over the slew share,\
  [llength $load_nets] SRAM outputs over the load share"

if {[llength $slew_nets] + [llength $load_nets] > 0} {
  set ndr_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ndr_nets [list $net $rule]
    }
  }
  global_route -start_incremental
  set buffers {}
  set changed {}
  set index 0

  foreach pair $load_nets {
    lassign $pair net pin
    lassign [bgs_el_clear $net] driver loads
    lassign [bgs_el_center $pin] x y
    set name "bgs_load_buffer_$index"
    lappend changed $net
    if {[catch {insert_buffer -net [get_nets [$net getName]] -buffer_cell $::bgs_el_load_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name} buffer]} {
      puts "post_route_electrical: no buffer on [$net getName], routed again as it is: $buffer"
      continue
    }
    lappend buffers [bgs_el_inst $buffer $name]
    puts "post_route_electrical: [[lindex $buffers end] getName] beside [[$pin getInst] getName]\
      [[$pin getMTerm] getName]"
    incr index
  }

  set load_net_names {}
  foreach pair $load_nets {
    lappend load_net_names [[lindex $pair 0] getName]
  }
  set left {}
  foreach net $slew_nets {
    if {[lsearch -exact $load_net_names [$net getName]] >= 0} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend left [$net getName]
      continue
    }
    lassign [bgs_el_clear $net] driver loads
    if {$driver eq "NULL" || [llength $loads] == 0} {
      puts "post_route_electrical: [$net getName] has no cell driver or no load; left"
      lappend left [$net getName]
      continue
    }
    set lx 0
    set ly 0
    foreach load $loads {
      lassign [bgs_el_center $load] x y
      set lx [expr {$lx + $x}]
      set ly [expr {$ly + $y}]
    }
    lassign [bgs_el_center $driver] dx dy
    set x [expr {($dx + $lx / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($dy + $ly / [llength $loads]) / 2.0 / $dbu}]
    set name "bgs_slew_buffer_$index"
    lappend changed $net
    if {[catch {insert_buffer -net [get_nets [$net getName]] -buffer_cell $::bgs_el_slew_buffer \
      -location [list $x $y] -buffer_name $name} buffer]} {
      puts "post_route_electrical: no buffer on [$net getName], routed again as it is: $buffer"
      continue
    }
    lappend buffers [bgs_el_inst $buffer $name]
    puts [format "post_route_electrical: %s at (%.1f, %.1f) on %s" [[lindex $buffers end] getName] \
      $x $y [$net getName]]
    incr index
  }
  if {[llength $left] > 0} {
    puts "post_route_electrical: left alone (clock or undriven): $left"
  }

  legalize_only $buffers
  check_placement
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend changed $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }

  # Global routing of the changed nets with the trunk's rule off, as in the
  # antenna rounds (GRT-0183)
  foreach pair $ndr_nets {
    [lindex $pair 0] setNonDefaultRule NULL
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_electrical.rpt
  foreach pair $ndr_nets {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
  foreach net $changed {
    if {[llength [$net getGuides]] == 0} {
      error "post_route_electrical: [$net getName] has no global route"
    }
  }
  bgs_route_again $block
  bgs_antenna_rounds $block electrical

  # The figures after the repair, for the log; sign-off judges them
  bgs_el_extract
  set slew_nets [bgs_el_slew_nets]
  set load_nets [bgs_el_load_nets]
  puts "post_route_electrical: after [llength $buffers] buffers, [llength $slew_nets] nets over\
    the slew share, [llength $load_nets] SRAM outputs over the load share"
  report_worst_slack -max
  report_worst_slack -min
}
