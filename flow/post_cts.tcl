# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split wide leaves. The builder gives a gated clock with few registers
# spread over the die (a fill hold register by each bank, a lane's edge
# registers) a leaf of up to 900 um, or leaves a leaf's buffer at its tree
# node up to 600 um from its registers, and 105 register clock pins slewed
# over 150 ps at tt (run r13, worst 292.8 ps). Each leaf wider than the span
# below gets a clock buffer per group of its registers, the groups cut in
# halves along the longer side until each fits in the span (bgs_groups of
# flow/clock_trunk.tcl); a compact leaf whose buffer stands farther than the
# span from it gets one buffer at its registers.
set ::bgs_leaf_span 160.0
proc bgs_split_wide_leaves {block span} {
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(sdf|sedf|dfxtp|dfrtp|dfstp|dfrbp)|^sky130_sram_} $master]} {
          lappend loads $iterm
        } elseif {![string match "clkload*" [$inst getName]]} {
          # The builder's dummy loads stay on the leaf; anything else makes
          # it no leaf
          set leaf 0
        }
      }
    }
    if {!$leaf || $driver eq "" || [llength $loads] < 2} continue
    if {![string match "sky130_fd_sc_hd__clkbuf_*" [[[$driver getInst] getMaster] getName]]} continue
    set groups [bgs_groups $loads $span [llength $loads]]
    if {[llength $groups] < 2} {
      # One compact group: buffer it only if its driver stands far off
      lassign [$driver getAvgXY] ok dx dy
      lassign [bgs_mean_xy $loads] x y
      if {abs($x - $dx) + abs($y - $dy) <= $span * $dbu} continue
    }
    incr split
    foreach group $groups {
      set name "leaf_split_[incr ::bgs_leaf_split_count]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set group_net [odb::dbNet_create $block "${name}_net"]
      $group_net setSigType CLOCK
      $buffer setLocation {*}[bgs_mean_xy $group]
      foreach iterm $group {
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "post_cts: split $split wide clock leaves with $added buffers"
}
set ::bgs_leaf_split_count 0
bgs_split_wide_leaves $block $::bgs_leaf_span

# Free the trunk, held in place for the builder, for legalization
foreach inst $::bgs_trunk_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement

# Pad what the structure leaves. Taps near the pin have fewer repeaters and
# shorter lines than the far ones, and an SRAM head has no builder tree below
# it. Each branch below the root whose latest register is early gets a chain
# of small clock buffers in front of it, as high in the tree as the branch
# allows, until its latest register meets the latest of its clock. One pass
# is made on each clock: a second one in a trial on run r17's placement
# padded to a target that the first pass had already raised, and ended
# 0.2 ns later.
set_propagated_clock [all_clocks]

proc bgs_sink_latencies {} {
  sta::worst_slack_cmd max
  set latencies [dict create]
  foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      dict set latencies [sta::sta_to_db_pin $pin] [$path arrival]
    }
  }
  return $latencies
}

# Latest register below each net of a clock tree, and latest of the
# registers that the net drives itself
proc bgs_latest_below {net latencies latest_name direct_name} {
  upvar $latest_name latest
  upvar $direct_name direct
  set worst ""
  set own ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set below [bgs_branch_net $iterm]
    if {$below ne ""} {
      set value [bgs_latest_below $below $latencies latest direct]
    } elseif {[dict exists $latencies $iterm]} {
      set value [dict get $latencies $iterm]
      if {$own eq "" || $value > $own} {
        set own $value
      }
    } else {
      continue
    }
    if {$value ne "" && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  dict set latest $net $worst
  dict set direct $net $own
  return $worst
}

# The net below a clock buffer or gate input, or nothing for a register
proc bgs_branch_net {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {__(clkbuf|buf)_[0-9]+$} $master]} {
    set below [[$inst findITerm X] getNet]
  } elseif {[regexp {__clkinv_[0-9]+$} $master]} {
    set below [[$inst findITerm Y] getNet]
  } elseif {[regexp {__s?dlclkp_[0-9]+$} $master]} {
    set below [[$inst findITerm GCLK] getNet]
  } else {
    return ""
  }
  if {$below eq "NULL"} {
    return ""
  }
  return $below
}

# Delay buffers in front of a group of load pins on one net. The last one
# drives the group, so it is a clkbuf_8 where the group has several pins or
# the pin is a tree inverter's (0.038 pF), which a clkbuf_2 drove so slowly
# in a trial of the matched tree that padded branches ended 0.5 ns late.
proc bgs_insert_delay {block iterms count} {
  lassign [bgs_mean_xy $iterms] x y
  set net [[lindex $iterms 0] getNet]
  set first_master [[[[lindex $iterms 0] getInst] getMaster] getName]
  set strong [expr {[llength $iterms] > 1 || [string match "*clkinv*" $first_master]}]
  for {set index 0} {$index < $count} {incr index} {
    set size 2
    if {$index == $count - 1 && $strong} {
      set size 8
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
    set name "clock_delay_[incr ::bgs_clock_delay_count]"
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}[bgs_free_spot $x $y]
    $buffer setPlacementStatus PLACED
    lappend ::bgs_padding_insts $buffer
    set net $out
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Pad the branches below a net: delay is the padding already above it. The
# registers that a net drives itself are padded as one group.
proc bgs_pad_branches {block net target delay step latest_name direct_name latencies} {
  upvar $latest_name latest
  upvar $direct_name direct
  set added 0
  set group {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set below [bgs_branch_net $iterm]
    if {$below eq ""} {
      if {[dict exists $latencies $iterm]} {
        lappend group $iterm
      }
      continue
    }
    if {![dict exists $latest $below] || [dict get $latest $below] eq ""} continue
    set slack [expr {$target - [dict get $latest $below] - $delay}]
    set count [expr {int(floor($slack / $step + $::bgs_pad_rounding))}]
    if {$count > 0} {
      bgs_insert_delay $block [list $iterm] $count
      incr added $count
    } else {
      set count 0
    }
    incr added [bgs_pad_branches $block $below $target [expr {$delay + $count * $step}] $step latest direct $latencies]
  }
  if {[llength $group] && [dict get $direct $net] ne ""} {
    set slack [expr {$target - [dict get $direct $net] - $delay}]
    set count [expr {int(floor($slack / $step + $::bgs_pad_rounding))}]
    if {$count > 0} {
      bgs_insert_delay $block $group $count
      incr added $count
    }
  }
  return $added
}

# Estimate clock wires as the trunk rule routes them. The platform's clock
# wire (met3 at minimum width, 0.215 fF/um) read 0.280 pF on a trunk net that
# routed at 0.189 pF in run r26, and the routed wide-rule clock nets measure
# 0.154 to 0.173 fF/um and 0.078 ohm/um.
set_wire_rc -clock -resistance 7.83e-05 -capacitance 1.73e-04

# Read the clock arrivals from a global route of the placed tree, and clear
# it again: the flow's global route step routes the padded and repaired tree
# anew. The trunk rule is off for this route, as in that step's first pass.
proc bgs_routed_latencies {} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set latencies [bgs_sink_latencies]
  grt::clear_route_guides
  foreach pair $rules {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
  puts "post_cts: clock arrivals for padding read from a global route ([dict size $latencies] register clock pins)"
  return $latencies
}

# Keep a free site on each side of a padding buffer. A chain placed at one
# spot is legalized into a tight stack, and in run r17 one of its nets found
# no pin access there and shorted to VSS on met1.
proc bgs_legalize_padding {} {
  if {[llength $::bgs_padding_insts]} {
    set_placement_padding -instances [lmap inst $::bgs_padding_insts {$inst getName}] -left 1 -right 1
  }
  detailed_placement
}

# Pad in two passes against one target a clock, the latest register of the
# clock after the first route. A padding buffer took 0.17 to 0.55 ns in
# run r25's trials, so the first pass rounds down and leaves branches early,
# and the second, after the buffers are legalized and routed, adds a buffer
# wherever a branch is still early by more than half a step.
set ::bgs_clock_delay_count 0
set ::bgs_padding_insts {}
set targets [dict create]
set ::bgs_pad_rounding 0.0
set latencies [bgs_routed_latencies]
foreach {clock step} {clk 0.30e-9 hclk 0.30e-9} {
  set root [$block findNet $clock]
  set latest [dict create]
  set direct [dict create]
  set target [bgs_latest_below $root $latencies latest direct]
  dict set targets $clock $target
  set added [bgs_pad_branches $block $root $target 0.0 $step latest direct $latencies]
  puts [format "post_cts: %s branches padded towards %.3f ns with %d buffers" $clock [expr {$target * 1e9}] $added]
}
bgs_legalize_padding
set latencies [bgs_routed_latencies]
set ::bgs_pad_rounding 0.5
foreach {clock step} {clk 0.30e-9 hclk 0.30e-9} {
  set root [$block findNet $clock]
  set latest [dict create]
  set direct [dict create]
  set reached [bgs_latest_below $root $latencies latest direct]
  set target [dict get $targets $clock]
  set added [bgs_pad_branches $block $root $target 0.0 $step latest direct $latencies]
  puts [format "post_cts: %s latest at %.3f ns after the first pass, target %.3f ns, %d buffers added" \
    $clock [expr {$reached * 1e9}] [expr {$target * 1e9}] $added]
}
bgs_legalize_padding

# Slow the taps that the padding leaves early with a smaller inverter, aimed
# at the same target. Its steps are 0.03 to 0.24 ns at a tap's load, against
# a padding buffer's 0.2 to 0.3 ns, so the residue of up to half a step that
# the second pass leaves closes.
# clkinv_1 is left out, because at a tap's load it would slew over the
# clock transition limit. clkinv_2 is taken only for a load of at most
# 0.04 pF: above that it slews so far past its model's 0.25 ns input slew
# that the heads behind it slow too (run r29: taps 510 and 511 as clkinv_2
# at about 0.068 pF slewed 0.67 ns, their head buffers took up to 0.50 ns,
# and the registers behind them were the latest, at 3.579 ns).
set ::bgs_tap_models {
  16 {0.113 0.875}
  8 {0.111 1.453}
  4 {0.112 2.601}
  2 {0.121 4.519}
}
set ::bgs_tap_small_load 0.04

proc bgs_slow_taps {target latencies} {
  set slowed 0
  foreach net $::bgs_tap_nets {
    set latest [dict create]
    set direct [dict create]
    set reached [bgs_latest_below $net $latencies latest direct]
    if {$reached eq ""} continue
    set early [expr {($target - $reached) * 1e9}]
    if {$early < 0.03} continue

    # Take the tap's load from its own delay
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    regexp {clkinv_([0-9]+)$} [[$driver getMaster] getName] -> size
    set name [$driver getName]
    set rise [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name/Y] vertices] 0] rise max]
    set fall [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name/A] vertices] 0] fall max]
    if {$rise eq "NULL" || $fall eq "NULL"} continue
    set delay [expr {([$rise arrival] - [$fall arrival]) * 1e9}]
    lassign [dict get $::bgs_tap_models $size] a b
    set load [expr {max(0.005, ($delay - $a) / $b)}]

    # Choose the smallest inverter that adds no more than the tap lacks
    set chosen $size
    dict for {candidate model} $::bgs_tap_models {
      lassign $model candidate_a candidate_b
      if {$candidate == 2 && $load > $::bgs_tap_small_load} continue
      if {$candidate < $size && $candidate_a + $candidate_b * $load - $delay <= $early + 0.02} {
        set chosen $candidate
      }
    }
    if {$chosen != $size} {
      $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_$chosen]
      incr slowed
    }
  }
  return $slowed
}

set latencies [bgs_routed_latencies]
set root [$block findNet clk]
set latest [dict create]
set direct [dict create]
set reached [bgs_latest_below $root $latencies latest direct]
set slowed [bgs_slow_taps [dict get $targets clk] $latencies]
puts [format "post_cts: clk latest at %.3f ns after the second pass, %d taps slowed" [expr {$reached * 1e9}] $slowed]
detailed_placement

# Estimate again for the changed leaf nets
estimate_parasitics -placement

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(BGS_SDC)

# Buffer the enable and test enable nets, which fan out to every copy of
# their gate. The placement step buffered them before the copies existed,
# and in a trial of the matched tree an and2_1 drove 259 gates in 22.6 ns.
repair_design_helper
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Trunk lines at double width and spacing on met3 and met4
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {met3 met4} {
  set l [$tech findLayer $layer]
  lappend widths $layer [expr {2.0 * [$l getWidth] / $dbu}]
  lappend spacings $layer [expr {2.0 * [$l getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $::bgs_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "post_cts: [llength $::bgs_trunk_nets] trunk nets at double width and spacing"
