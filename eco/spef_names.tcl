# SPEF names for the ECO's timing

# Map each name with an escaped slash, as the SPEF writer spells it, to
# the database's own spelling. OpenROAD's write_spef drops the backslash
# of an escaped slash. The reader still finds a name whose every slash
# was escaped (the clknet_* nets), but not one that also holds a
# hierarchy slash (g_lane\[0\].u_lane/compress$func$rtl\/bgs_lane.v...).
proc escaped_slash_names {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string first "\\/" $name] < 0} continue
    set written ""
    set fixed ""
    foreach token [regexp -all -inline {\\.|.} $name] {
      if {$token eq "\\/"} {
        append written "/"
        append fixed $token
      } elseif {[string length $token] == 2 || [regexp {[A-Za-z0-9_/]} $token]} {
        append written $token
        append fixed $token
      } else {
        append written "\\$token"
        append fixed "\\$token"
      }
    }
    dict set names $written $fixed
  }
  return $names
}

# Copy a SPEF with the database's names in its name map. The divider goes
# back to a slash, because only then does the reader keep an escaped
# slash as part of the name. Returns the count of names changed.
proc copy_spef_with_db_names {names in out} {
  set source [open $in r]
  set target [open $out w]
  set changed 0
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      puts $target $line
      break
    }
    if {[string match {\*DIVIDER *} $line]} {
      if {[lindex $line 1] ni {/ |}} {
        error "eco: $in has the divider [lindex $line 1]"
      }
      set line "*DIVIDER /"
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [dict exists $names $name]} {
      set line "$index [dict get $names $name]"
      incr changed
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  return $changed
}

# Stop when a driver with a wire or a load has no parasitics. A driver
# with no net (a spare Q_N, a clock load cell) or alone on its net (an
# unused SRAM output or input port) has nothing to extract.
proc check_parasitics {corner} {
  set block [ord::get_db_block]

  # Report with the corner as the command scene. The report takes a
  # driver that its named SPEF misses from the command scene instead, and
  # would count the slow corner's parasitics for the fast corner.
  set previous [sta::cmd_scene]
  sta::set_cmd_scene [sta::find_scene $corner]
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  sta::set_cmd_scene [sta::find_scene $previous]

  set unconnected 0
  set alone 0
  set missing {}
  set partial 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found ([0-9]+) partially unannotated} $line -> partial]} break
    if {[regexp {^Found ([0-9]+) unannotated} $line -> total]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      lappend missing $name
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      incr unconnected
    } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      incr alone
    } else {
      lappend missing $name
    }
  }
  puts "eco: $corner parasitics: $total drivers unannotated, $unconnected with no net,\
    $alone alone on their nets, [llength $missing] on routed nets; $partial partially annotated"
  foreach name [lrange $missing 0 9] {
    puts "eco: $corner parasitics missing at $name"
  }
  if {[llength $missing] > 0 || $partial > 0} {
    error "eco: $corner parasitics miss [llength $missing] routed nets and $partial partially"
  }
}
