# After detailed routing: antenna rounds on the routed wires

# The detailed router lays longer runs on one layer than the global routes
# that the repair after global routing reads, so nets go over the antenna
# ratio again (run r15: 176 nets, worst 1762 against 400). Each round
# repairs them on the routed wires and routes the changed nets again.
set block [ord::get_db_block]

# Find the nets that an error message names, as a pin or as a net
proc bgs_nets_in_message {block message} {
  set nets {}
  foreach word [split $message " ()'\",:"] {
    set word [string trimright $word .]
    if {$word eq ""} continue
    set net NULL
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set net [$block findNet $word]
    }
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Route again; on a pin without an access point, take that net's wires up
# and retry, because the router stops on it (DRT-1231) even where the net
# was not touched. The error names the pin only in the log.
proc bgs_route_again {block} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::all_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach line [split $log "\n"] {
      if {[string match "*ERROR*" $line]} {
        set nets [concat $nets [bgs_nets_in_message $block $line]]
      }
    }
    if {[llength $nets] == 0} {
      error "post_detail_route: detailed routing failed: $message"
    }
    foreach net $nets {
      puts "post_detail_route: taking up the wires of [$net getName] after $message"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "post_detail_route: detailed routing failed five times"
}

# Antenna rounds: repair on the routed wires, route the changed nets again.
# Each routing pass may lay other nets anew, so the check runs again after
# the last round's routing, and the nets still over the ratio are reported
# and written to the reports folder. Returns their count.
proc bgs_antenna_rounds {block tag} {
  set rounds $::env(BGS_ANTENNA_ROUNDS)
  for {set round 1} {1} {incr round} {
    set report $::env(REPORTS_DIR)/drt_antennas_${tag}_$round.log
    set violations [check_antennas -report_file $report]
    puts "post_detail_route: $tag check $round, $violations nets over the antenna ratio"
    if {$violations == 0} {
      return 0
    }
    if {$round > $rounds} {
      puts "post_detail_route: ERROR $tag: $violations nets over the antenna ratio after\
        $rounds rounds (see $report)"
      return $violations
    }

    # Take the trunk's non-default rule off while the repair routes its diodes
    # globally. With it, the repair stopped on GRT-0183 (heap underflow in 3D
    # maze routing) in the antenna round of trial t3, as global routing did
    # before flow/pre_global_route.tcl took the rule off there.
    set ndr_nets {}
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        lappend ndr_nets [list $net $rule]
        $net setNonDefaultRule NULL
      }
    }
    set inserted [repair_antennas -ratio_margin 10]
    foreach pair $ndr_nets {
      lassign $pair net rule
      $net setNonDefaultRule $rule
    }
    if {!$inserted} {
      puts "post_detail_route: ERROR $tag round $round inserted no diode; $violations nets\
        over the antenna ratio (see $report)"
      return $violations
    }
    check_placement
    bgs_route_again $block
  }
}

# The ECO's routing takes the procs above and runs its own rounds
if {[info exists ::bgs_route_procs_only]} {
  return
}

bgs_antenna_rounds $block routing

# Slews and SRAM output loads on the routed wires, and the rounds again on
# the nets that it changes. A repair that stops is reported and the flow
# goes on, so that sign-off judges the slews and loads as routed.
if {[catch {source [file join [file dirname [info script]] post_route_electrical.tcl]} message]} {
  puts "post_detail_route: ERROR electrical repair stopped: $message"
  puts $::errorInfo
}
