# Clock tree insertion, skew and gate depth

proc give_up {reason} {
  puts "CLOCK TREE FAIL: $reason"
  exit 1
}

# Check the environment
foreach name {PDK_ROOT FLOW_HOME BGS_VIEWS} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
if {[info exists ::env(BGS_ODB)] == [info exists ::env(BGS_NETLIST)]} {
  give_up "set exactly one of BGS_ODB and BGS_NETLIST"
}
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set views {}
foreach master $sram_masters {
  set view $::env(BGS_VIEWS)/${master}_TT_1p8V_25C.lib
  if {![file readable $view]} {
    give_up "no Liberty view $view"
  }
  lappend views $view
}

# Load the design
set platform $::env(FLOW_HOME)/platforms/sky130hd
set slow_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
if {[info exists ::env(BGS_ODB)]} {
  puts "clock_tree: reading $::env(BGS_ODB)"
  read_db $::env(BGS_ODB)
  read_liberty $slow_liberty
  foreach view $views {
    read_liberty $view
  }
} else {
  set top bgs
  if {[info exists ::env(BGS_TOP)]} {
    set top $::env(BGS_TOP)
  }
  puts "clock_tree: reading netlist $::env(BGS_NETLIST), top $top"
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach master $sram_masters {
    read_lef $::env(BGS_VIEWS)/$master.lef
  }
  read_liberty $slow_liberty
  foreach view $views {
    read_liberty $view
  }
  read_verilog $::env(BGS_NETLIST)
  link_design $top
}
set block [ord::get_db_block]

# Read the constraints as after the tree
set sdc [file dirname [file dirname [file normalize [info script]]]]/flow/bgs.sdc
if {[info exists ::env(BGS_SDC)]} {
  set sdc $::env(BGS_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
foreach clock {clk hclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    give_up "$sdc defines no clock $clock"
  }
}
set_propagated_clock [all_clocks]

# Choose the parasitics
source $platform/setRC.tcl
set clk_net [$block findNet clk]
if {$clk_net eq "NULL"} {
  give_up "no net clk"
}
if {[info exists ::env(BGS_SPEF)]} {
  puts "clock_tree: parasitics from $::env(BGS_SPEF)"
  read_spef $::env(BGS_SPEF)
} elseif {[info exists ::env(BGS_NETLIST)]} {
  puts "clock_tree: netlist without placement, no wire parasitics"
} elseif {[$clk_net getWire] ne "NULL"} {
  give_up "the database is routed, so give its extracted parasitics in BGS_SPEF"
} elseif {[grt::have_routes]} {
  puts "clock_tree: parasitics estimated from global routing"
  estimate_parasitics -global_routing
} else {
  puts "clock_tree: parasitics estimated from placement"
  estimate_parasitics -placement
}

# Trace a clock net back to its port. A net met again before its own trace
# ends closes a loop.
set traced [dict create]
proc clock_source {net} {
  global traced
  if {[dict exists $traced $net]} {
    return [dict get $traced $net]
  }
  dict set traced $net {error "clock loop"}
  set result [trace_driver $net]
  dict set traced $net $result
  return $result
}

proc trace_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [dict create port [$bterm getName] gates 0 buffers 0 inversions 0]
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return [dict create error "[llength $drivers] drivers on [$net getName]"]
  }
  set inst [[lindex $drivers 0] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$} $master]} {
    set input [$inst findITerm CLK]
    set kind gates
  } elseif {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s|clkinv|clkinvlp|inv)_[0-9]+$} $master]} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set input [lindex $inputs 0]
    set kind buffers
  } else {
    return [dict create error "clock passes $master [$inst getName]"]
  }
  if {[$input getNet] eq "NULL"} {
    return [dict create error "[$inst getName] has no clock input"]
  }
  set result [clock_source [$input getNet]]
  if {[dict exists $result error]} {
    return $result
  }
  dict incr result $kind
  if {[regexp {__(clkinv|clkinvlp|inv)_[0-9]+$} $master]} {
    dict incr result inversions
  }
  return $result
}

# Count a problem of one kind, keeping the first example
set problems [dict create]
proc problem {kind example} {
  global problems
  set count 0
  if {[dict exists $problems $kind]} {
    lassign [dict get $problems $kind] count example
  }
  dict set problems $kind [list [incr count] $example]
}

# Collect register and macro clock pins
puts "clock_tree: collecting clock pins"
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [sta::sta_to_db_pin $pin] $pin
}
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      problem "macro without clock pin" "[$inst getName]/$name"
      continue
    }
    incr macro_pins
    if {![dict exists $sinks $iterm]} {
      problem "macro clock pin unknown to the timer" "[$inst getName]/$name"
    }
  }
}
if {$macro_pins != 14} {
  problem "$macro_pins macro clock pins, expected 14" ""
}
puts "clock_tree: [dict size $sinks] clock pins, $macro_pins of them on macros"

# Trace and time every pin
sta::worst_slack_cmd max
set domains [dict create clk {} hclk {}]
set most_gates 0
set macro_latencies {}
dict for {iterm pin} $sinks {
  set name [get_full_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    problem "unconnected clock pins" $name
    continue
  }
  set source [clock_source $net]
  if {[dict exists $source error]} {
    problem "clock pins not reached" "$name: [dict get $source error]"
    continue
  }
  set port [dict get $source port]
  if {$port ni {clk hclk}} {
    problem "clock pins not reached by clk or hclk" "$name from $port"
    continue
  }
  if {[dict get $source gates] > 1} {
    problem "R9: registers behind more than one clock gate" "$name behind [dict get $source gates]"
  }
  if {[dict get $source inversions] % 2} {
    problem "clock pins behind an odd number of inversions" "$name behind [dict get $source inversions]"
  }
  if {[dict get $source buffers] == 0} {
    problem "tree not built: clock pins with no buffer after the port" $name
  }

  # Take the latest rising arrival, less the port's own edge
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    problem "clock pins without a clock arrival" $name
    continue
  }
  set start [$path start_path]
  if {[get_full_name [$start pin]] ne $port} {
    problem "clock pins timed from another source than their net" "$name from [get_full_name [$start pin]]"
    continue
  }
  set latency [expr {([$path arrival] - [$start arrival]) * 1e9}]
  dict lappend domains $port [list $latency $name [dict get $source gates] [dict get $source buffers] $path]
  set most_gates [expr {max($most_gates, [dict get $source gates])}]
  if {[[$iterm getInst] isBlock]} {
    lappend macro_latencies $latency
  }
}
puts "clock_tree: most clock gates on one clock path: $most_gates"
if {[llength $macro_latencies]} {
  puts [format "clock_tree: macro clock pins from %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
}

# Split one path into trunk, gate and leaf
proc path_parts {path} {
  set arrival [expr {[$path arrival] * 1e9}]
  set pins [$path pins]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[get_property $pin lib_pin_name] ne "GCLK"} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {dlclkp} $cell]} continue
    set gate_out [expr {[[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival] * 1e9}]
    set gate_in [expr {[[sta::vertex_worst_arrival_path_rf [lindex [[lindex $pins [expr {$index + 1}]] vertices] 0] rise max] arrival] * 1e9}]
    return [list $gate_in [expr {$gate_out - $gate_in}] [expr {$arrival - $gate_out}] [expr {($index - 1) / 2}]]
  }
  return {}
}

proc split_path {path} {
  set parts [path_parts $path]
  if {[llength $parts] == 0} {
    return "ungated"
  }
  return [format "trunk %.3f, gate %.3f, leaf %.3f in %d buffers" {*}$parts]
}

# Report each clock
set figures [dict create]
foreach clock {clk hclk} {
  set entries [lsort -real -index 0 [dict get $domains $clock]]
  if {[llength $entries] == 0} {
    problem "no clock pins timed on $clock" ""
    continue
  }
  set gated 0
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
    if {[lindex $entry 2] > 0} {
      incr gated
    }
  }
  set latest [lindex $entries end 0]
  set earliest [lindex $entries 0 0]
  dict set figures $clock [list $latest [expr {$latest - $earliest}]]
  puts [format "clock_tree: %s, %d pins, %d behind a gate" $clock [llength $entries] $gated]
  puts [format "clock_tree: %s insertion max %.3f ns, min %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock $latest $earliest [expr {$total / [llength $entries]}] [expr {$latest - $earliest}]]
  set first_pin [lindex [[lindex $entries 0 4] pins] end-1]
  set first_arrival [[sta::vertex_worst_arrival_path_rf [lindex [$first_pin vertices] 0] rise max] arrival]
  puts [format "clock_tree: %s arrives at %s after %.3f ns of driving cell and port wire" \
    $clock [get_full_name $first_pin] [expr {$first_arrival * 1e9}]]
  set most {0.0 0.0 0.0 0}
  foreach entry $entries {
    if {[lindex $entry 2] == 0} continue
    set parts [path_parts [lindex $entry 4]]
    set most [lmap part $parts top $most {expr {max($part, $top)}}]
  }
  if {$gated} {
    puts [format "clock_tree: %s parts behind a gate, largest of each: trunk %.3f ns, gate %.3f ns, leaf %.3f ns (budget 2.2, 0.5, 0.5), %d buffers below a gate" \
      $clock {*}$most]
  }
  puts "clock_tree: $clock latest pins"
  foreach entry [lreverse [lrange $entries end-4 end]] {
    lassign $entry latency name gates buffers path
    puts [format "  %.3f ns  %s  (%d gates, %d buffers, %s)" $latency $name $gates $buffers [split_path $path]]
  }
  puts "clock_tree: $clock earliest pins"
  foreach entry [lrange $entries 0 4] {
    lassign $entry latency name gates buffers path
    puts [format "  %.3f ns  %s  (%d gates, %d buffers, %s)" $latency $name $gates $buffers [split_path $path]]
  }
}

# Hold clk to the limits
set insertion_limit 3.5
set skew_limit 0.7
if {[dict exists $figures clk]} {
  lassign [dict get $figures clk] insertion skew
  if {$insertion > $insertion_limit} {
    problem [format "clk insertion %.3f ns over %.1f ns" $insertion $insertion_limit] ""
  }
  if {$skew > $skew_limit} {
    problem [format "clk skew %.3f ns over %.1f ns" $skew $skew_limit] ""
  }
}

# Give the verdict
if {[dict size $problems] == 0} {
  puts "CLOCK TREE PASS"
  exit 0
}
set reasons {}
dict for {kind found} $problems {
  lassign $found count example
  if {$example eq ""} {
    lappend reasons $kind
  } else {
    lappend reasons "$kind: $count (first $example)"
  }
}
puts "CLOCK TREE FAIL: [join $reasons {, }]"
exit 1
