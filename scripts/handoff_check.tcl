# Hand-off views read back

set out $::env(BGS_HANDOFF)
set logs $out/logs
set faults 0

# Read a list of port names that a writing session left
proc read_names {file_name} {
  set list_file [open $file_name]
  set names [split [string trim [read $list_file]] "\n"]
  close $list_file
  return $names
}

# Check the abstract's pins and obstructions
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $out/bgs.lef
set master [[ord::get_db] findMaster bgs]
set ports [read_names $logs/ports.txt]
foreach name $ports {
  set pin [$master findMTerm $name]
  if {$pin eq "NULL" || [llength [$pin getMPins]] == 0} {
    puts "handoff: bgs.lef has no pin shape for $name"
    incr faults
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
foreach layer {met1 met2 met3 met4 met5} {
  if {$layer ni $obstructed} {
    puts "handoff: bgs.lef has no obstruction on $layer"
    incr faults
  }
}
puts "handoff: bgs.lef read, [llength [$master getMTerms]] pins for [llength $ports] ports, obstructions on [lsort -unique $obstructed]"

# Check each timing model's clock pins and its arcs at the timed ports
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  read_liberty $out/bgs_$corner.lib
  set model [[sta::find_liberty bgs_$corner] find_liberty_cell bgs]

  # Collect the pins with arcs and the clock tree paths
  set arcs_at {}
  set trees {}
  foreach arcs [$model timing_arc_sets] {
    dict set arcs_at [[$arcs to] name] 1
    if {[$arcs from] ne "NULL"} {
      dict set arcs_at [[$arcs from] name] 1
    }
    if {[$arcs role] in {"min clock tree path" "max clock tree path"}} {
      dict incr trees [[$arcs to] name]
    }
  }

  # Require both clock pins with their tree paths
  foreach clock {clk hclk} {
    set pin [get_lib_pins -quiet bgs_$corner/bgs/$clock]
    if {[llength $pin] == 0 || ![get_property $pin is_clock] || ![dict exists $trees $clock] || [dict get $trees $clock] != 2} {
      puts "handoff: bgs_$corner.lib: $clock is no clock pin with a minimum and maximum tree path"
      incr faults
    }
  }

  # Require an arc at every timed port
  set timed [read_names $logs/timed_$corner.txt]
  foreach name $timed {
    if {![dict exists $arcs_at $name]} {
      puts "handoff: bgs_$corner.lib: timed port $name has no arc"
      incr faults
    }
  }
  puts "handoff: bgs_$corner.lib read, arcs at [dict size $arcs_at] pins for [llength $timed] timed ports and the clocks"
}

# Fail on any fault
if {$faults > 0} {
  puts "handoff: $faults faults in the views"
  exit 1
}
