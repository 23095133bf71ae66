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
#
# The arrivals that padding aims at come from a global route of the placed
# tree, not from placement estimates. In run r23 the estimates put the
# latest clk branch at 4.391 ns; the routed tree spread from 3.382 to 4.137
# ns (0.755 ns of skew against 0.7 ns). The clock leaf trial of r23 saw the
# estimates' error on its own leaves: 4.155 ns estimated, 3.787 ns at global
# route. Aimed at a global route in trial p1 (r23's placement), clk at the
# end of the global route stage spread over 0.732 ns against r23's 0.775 ns
# there. The trunk's non-default rule is taken off for this route as
# flow/pre_global_route.tcl does, and the route is cleared again once the
# arrivals are read: the flow's global route stage routes the padded and
# repaired tree anew.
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
# drives the group, so it is a clkbuf_8 where the group has several pins.
proc bgs_insert_delay {block iterms count} {
  lassign [bgs_mean_xy $iterms] x y
  set net [[lindex $iterms 0] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set size 2
    if {$index == $count - 1 && [llength $iterms] > 1} {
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
# registers that a net drives itself are padded as one group. The number of
# buffers is rounded down in the first pass, so that no branch is padded
# past the target, and to the nearest in the second, so that a branch ends
# within half a step of it. Rounded down in the second pass too, a branch
# could stay up to a whole step early.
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
  puts "post_cts: clock arrivals for padding read from a global route ([dict size $latencies] register clock pins, [llength $rules] nets under the trunk rule)"
  return $latencies
}

set ::bgs_clock_delay_count 0
set ::bgs_padding_insts {}

# Keep a free site on each side of a padding buffer. A chain placed at one
# spot is legalized into a tight stack, and in run r17 one of its nets found
# no pin access there and shorted to VSS on met1.
proc bgs_legalize_padding {} {
  if {[llength $::bgs_padding_insts]} {
    set_placement_padding -instances [lmap inst $::bgs_padding_insts {$inst getName}] -left 1 -right 1
  }
  detailed_placement
}

# Padding is made in two passes against one target for each clock: the
# latest register of the clock as the first route gives it. The delay of a
# padding buffer depends on its place in the chain and its load, so no one
# step fits them all. In trial p1 (step 0.20 ns), 57 padding buffers
# sampled at ss with global-route parasitics took 0.17 to 0.55 ns, mean
# 0.315 ns and median 0.267 ns, and chains overshot: the latest clk
# registers, 0.21 ns over the target after global routing, sat behind five
# of them. In trial p2 (step 0.30 ns, one pass) the latest registers met
# the target, but SRAM clock pins behind shorter chains stayed 0.8 ns
# early, and skew rose to 0.835 ns. So the first pass takes the larger
# step, rounds down and leaves branches early rather than late, and the second pass,
# after the buffers are legalized and the tree routed again, adds a buffer
# wherever a branch is still early by more than half a step. Padding of
# one clock adds no delay to the other, so one route serves both clocks.
set latencies [bgs_routed_latencies]
set targets [dict create]
set ::bgs_pad_rounding 0.0
foreach {clock step} {clk 0.30e-9 hclk 0.30e-9} {
  set root [$block findNet $clock]
  set latest [dict create]
  set direct [dict create]
  set target [bgs_latest_below $root $latencies latest direct]
  dict set targets $clock $target
  set added [bgs_pad_branches $block $root $target 0.0 $step latest direct $latencies]
  puts [format "post_cts: %s branches padded to %.3f ns with %d buffers" $clock [expr {$target * 1e9}] $added]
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
  puts [format "post_cts: %s latest at %.3f ns after the first pass, target %.3f ns, %d buffers added" $clock [expr {$reached * 1e9}] [expr {$target * 1e9}] $added]
}
bgs_legalize_padding

# Estimate again for the changed leaf nets
estimate_parasitics -placement

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(BGS_SDC)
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
