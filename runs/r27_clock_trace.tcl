# Stage trace of the clk tree

foreach name {PDK_ROOT FLOW_HOME BGS_ODB BGS_VIEWS} {
  if {![info exists ::env($name)]} {
    puts "clock_trace: $name is not set"
    exit 1
  }
}

# Load the design as scripts/clock_tree.tcl does
set platform $::env(FLOW_HOME)/platforms/sky130hd
puts "clock_trace: reading $::env(BGS_ODB)"
read_db $::env(BGS_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(BGS_VIEWS)/${master}_TT_1p8V_25C.lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc [file dirname [file dirname [file normalize [info script]]]]/flow/bgs.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Choose the parasitics
if {[info exists ::env(BGS_SPEF)]} {
  puts "clock_trace: parasitics from $::env(BGS_SPEF)"
  read_spef $::env(BGS_SPEF)
} elseif {[grt::have_routes]} {
  puts "clock_trace: parasitics estimated from global routing"
  estimate_parasitics -global_routing
} else {
  puts "clock_trace: parasitics estimated from placement"
  estimate_parasitics -placement
}
set scene [sta::cmd_scene]

# Routed length of a net in um, by layer
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} continue
      # A segment's box runs half a width past each end
      set dx [$shape getDX]
      set dy [$shape getDY]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  odb::delete_dbWirePathItr $iterator
  return [dict map {layer length} $lengths {expr {double($length) / $::dbu}}]
}

proc total_length {net} {
  set total 0.0
  dict for {layer length} [wire_lengths $net] {
    set total [expr {$total + $length}]
  }
  return $total
}

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e9}]
}

# Part of the tree a cell belongs to
proc cell_kind {name master} {
  if {[string match clock_delay_* $name]} {
    return pad
  }
  if {[regexp {^(clkbuf_pin_clk|clk_spine|clk_row)} $name]} {
    return trunk
  }
  if {[regexp {dlclkp} $master] || [regexp {^clk_(group|macro)[0-9]+$} $name]} {
    return head
  }
  return leaf
}

set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

proc distance {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [expr {abs($x / $::dbu - $::pin_x) + abs($y / $::dbu - $::pin_y)}]
}

# Time every clk register and macro clock pin
puts "clock_trace: timing the clk clock pins"
sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} continue
  set start [$path start_path]
  if {[get_full_name [$start pin]] ne "clk"} continue
  lappend sinks [list [expr {([$path arrival] - [$start arrival]) * 1e9}] $pin $path]
}
set sinks [lsort -real -index 0 $sinks]
puts [format "clock_trace: %d clk pins, insertion max %.3f ns, min %.3f ns, skew %.3f ns" \
  [llength $sinks] [lindex $sinks end 0] [lindex $sinks 0 0] [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]

# Find the head of each sink and keep the latest sink of each head
set heads [dict create]
foreach sink $sinks {
  lassign $sink latency pin path
  foreach stage_pin [lreverse [$path pins]] {
    if {[get_property $stage_pin direction] ne "input"} continue
    set cell [get_cells -of_objects $stage_pin]
    if {[cell_kind [get_full_name $cell] [get_property $cell ref_name]] eq "head"} {
      dict set heads [get_full_name $stage_pin] [list $latency $pin $path]
      break
    }
  }
}
puts "clock_trace: [dict size $heads] clk heads"

# Trace one sink's path stage by stage
proc trace {title path} {
  puts "\nclock_trace: $title"
  puts [format "  %-44s %-10s %-6s %8s %8s %8s %8s %8s" cell master kind load_pf wire_um delay_ns slew_ns dist_um]
  set pins [lreverse [$path pins]]
  set sums [dict create trunk 0.0 pad 0.0 head 0.0 leaf 0.0]
  set pads 0
  set head_distance none

  # Port wire to the pin buffer
  set port_delay [expr {[arrival [lindex $pins 1]] - [arrival [lindex $pins 0]]}]
  dict set sums trunk $port_delay
  puts [format "  %-44s %-10s %-6s %8s %8s %8.3f" "clk (port wire)" -- trunk -- -- $port_delay]

  for {set index 1} {$index < [llength $pins] - 1} {incr index 2} {
    set input [lindex $pins $index]
    set output [lindex $pins [expr {$index + 1}]]
    set next [lindex $pins [expr {$index + 2}]]
    set cell [get_cells -of_objects $input]
    set name [get_full_name $cell]
    set master [regsub {^sky130_fd_sc_hd__} [get_property $cell ref_name] {}]
    set kind [cell_kind $name [get_property $cell ref_name]]
    set net [get_nets -of_objects $output]
    set load [expr {[$net capacitance $::scene max] * 1e12}]
    set length [total_length [sta::sta_to_db_net $net]]
    set delay [expr {[arrival $next] - [arrival $input]}]
    dict set sums $kind [expr {[dict get $sums $kind] + $delay}]
    if {$kind eq "pad"} {
      incr pads
    }
    set where ""
    if {$kind eq "head"} {
      set head_distance [distance $input]
      set where [format %.0f $head_distance]
    }
    puts [format "  %-44s %-10s %-6s %8.4f %8.0f %8.3f %8.3f %8s" \
      $name $master $kind $load $length $delay [get_property $next slew_max_rise] $where]
  }
  set total [expr {[dict get $sums trunk] + [dict get $sums pad] + [dict get $sums head] + [dict get $sums leaf]}]
  if {$head_distance ne "none"} {
    set head_distance [format "%.0f um" $head_distance]
  }
  puts [format "  at %s %.3f ns: trunk %.3f, padding %.3f in %d, head %.3f, leaf %.3f, head %s from the pin" \
    [get_full_name [lindex $pins end]] $total [dict get $sums trunk] [dict get $sums pad] $pads \
    [dict get $sums head] [dict get $sums leaf] $head_distance]
}

trace "latest clk pin" [lindex $sinks end 2]
trace "earliest clk pin" [lindex $sinks 0 2]

# Trace the latest sink below each of the farthest heads, one head per tap
proc tap_of {path} {
  set tap ""
  foreach pin [lreverse [$path pins]] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set kind [cell_kind $name [get_property $cell ref_name]]
    if {$kind eq "trunk"} {
      set tap $name
    } elseif {$kind eq "head"} {
      break
    }
  }
  return $tap
}

set ranked {}
dict for {head sink} $heads {
  lappend ranked [list [distance [get_pins $head]] $head $sink]
}
set seen {}
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry far head sink
  set tap [tap_of [lindex $sink 2]]
  if {$tap in $seen} continue
  lappend seen $tap
  trace [format "head %s, %.0f um from the pin, below %s" $head $far $tap] [lindex $sink 2]
  if {[llength $seen] == 4} break
}

# Wire capacitance a um of the clock nets, with and without the wide rule
puts ""
foreach rule {wide default} {
  set length 0.0
  set capacitance 0.0
  set layers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clk* [$net getName]]} continue
    if {($rule eq "wide") != ([$net getNonDefaultRule] ne "NULL")} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} continue
    set net_length [total_length $net]
    if {$net_length == 0} continue
    dict for {layer part} [wire_lengths $net] {
      if {![dict exists $layers $layer]} {
        dict set layers $layer 0.0
      }
      dict set layers $layer [expr {[dict get $layers $layer] + $part}]
    }
    set length [expr {$length + $net_length}]
    set capacitance [expr {$capacitance + [$sta_net wire_capacitance $::scene max] * 1e15}]
  }
  if {$length > 0} {
    puts [format "clock_trace: clk nets with the %s rule, %.0f um, %.4f fF/um, by layer %s" \
      $rule $length [expr {$capacitance / $length}] [dict map {layer part} $layers {format %.0f $part}]]
  }
}
puts "clock_trace: done"
