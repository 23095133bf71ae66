# Matched clock tree of inverters

set ::bgs_matched_head_buffer sky130_fd_sc_hd__clkbuf_4

# Tree shape: taps of at most tap_heads heads, and a repeater on every arm
# of a level whose longest arm exceeds arm_span um
set ::bgs_tap_heads 8
set ::bgs_arm_span 1000.0

# Inverter sizes for balance: delay at the slow corner as a + b x load
# (ns, pF) at 0.25 ns input slew, fitted to the Liberty tables up to
# 0.35 pF, and input capacitance
set ::bgs_inverter_models {
  16 {0.113 0.875 0.0383}
  8 {0.111 1.453 0.0204}
  4 {0.112 2.601 0.0103}
}

# Wire capacitance of a routed clock net under the trunk rule, pF per um
# (run r27: 0.154 to 0.173 fF/um)
set ::bgs_clock_wire_cap 0.00017

# Input capacitance of a head
set ::bgs_head_cap 0.004

# One clock inverter of a size at a free spot near (x, y), driven by a
# net; gives its output net
proc bgs_inverter {name input_net x y {size 16}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_$size] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign [bgs_free_spot $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::bgs_trunk_insts $inst
  lappend ::bgs_trunk_nets $net
  return $net
}

# Heads of one clock below its root net: clock gates as they stand, a head
# buffer for each group of ungated registers, and one at each SRAM clock pin
proc bgs_collect_heads {clock root_net} {
  set block [ord::get_db_block]
  set heads {}
  set registers {}
  set macro_pins {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $::bgs_trunk_insts $inst] >= 0} continue
    if {[string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]]} {
      lappend heads $iterm
      lappend ::bgs_leaf_heads [[$inst findITerm GCLK] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macro_pins $iterm
    } else {
      lappend registers $iterm
    }
  }
  set gates [llength $heads]

  # Add head buffers for the ungated registers
  set index 0
  foreach group [bgs_groups $registers $::bgs_leaf_span $::bgs_leaf_size] {
    lassign [bgs_mean_xy $group] x y
    set name "${clock}_group[incr index]"
    set net [bgs_clock_buffer $::bgs_matched_head_buffer $name $root_net $x $y]
    foreach iterm $group {
      $iterm connect $net
    }
    set head [[$block findInst $name] findITerm A]
    $head disconnect
    lappend heads $head
    lappend ::bgs_leaf_heads $net
  }

  # Add a head buffer at each SRAM clock pin
  foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] ok x y
    set name "${clock}_macro[incr index]"
    set net [bgs_clock_buffer $::bgs_matched_head_buffer $name $root_net $x $y]
    $iterm connect $net
    set head [[$block findInst $name] findITerm A]
    $head disconnect
    lappend heads $head
    lappend ::bgs_leaf_heads $net
  }
  puts [format "clock_matched: %s, %d gates, %d register groups and %d SRAM clock pins" \
    $clock $gates [expr {$index - [llength $macro_pins]}] [llength $macro_pins]]
  return $heads
}

# Halve heads across the longer side of their box
proc bgs_halves {heads} {
  set keyed {}
  foreach head $heads {
    lassign [$head getAvgXY] ok x y
    lappend keyed [list $head $x $y]
  }
  set xs [lmap item $keyed {lindex $item 1}]
  set ys [lmap item $keyed {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap item [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $keyed] {lindex $item 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A node of the tree at the centre of its heads, with halvings levels of
# halving below it: a tap where none are left, a junction of two branches
# where an odd number is left and of four otherwise, so that every tap lies
# at the same depth. Gives {name x y children heads}.
proc bgs_tree_node {clock heads halvings name} {
  lassign [bgs_mean_xy $heads] x y
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  if {$halvings == 0} {
    return [list ${clock}_tap[incr ::bgs_tap_count] $x $y {} $heads]
  }
  set parts [bgs_halves $heads]
  set below [expr {$halvings - 1}]
  if {$halvings % 2 == 0} {
    set parts [concat [bgs_halves [lindex $parts 0]] [bgs_halves [lindex $parts 1]]]
    set below [expr {$halvings - 2}]
  }
  set children {}
  set index 0
  foreach part $parts {
    lappend children [bgs_tree_node $clock $part $below "${name}_[incr index]"]
  }
  return [list $name $x $y $children {}]
}

# Longest arm of each level below a node
proc bgs_arm_lengths {node level} {
  lassign $node name x y children
  foreach child $children {
    set length [expr {abs([lindex $child 1] - $x) + abs([lindex $child 2] - $y)}]
    if {![info exists ::bgs_longest_arm($level)] || $length > $::bgs_longest_arm($level)} {
      set ::bgs_longest_arm($level) $length
    }
    bgs_arm_lengths $child [expr {$level + 1}]
  }
}

# Arms of the tree as {level parent child}, parents before children
proc bgs_arms {node level} {
  set arms {}
  foreach child [lindex $node 3] {
    lappend arms [list $level $node $child]
    set arms [concat $arms [bgs_arms $child [expr {$level + 1}]]]
  }
  return $arms
}

# Size the stages of one kind on one level: each gets the weakest inverter
# whose delay stays within the slowest clkinv_16 stage of the level, so
# that short arms are slowed towards the long ones
proc bgs_size_stages {keys loads} {
  set target 0.0
  foreach load $loads {
    lassign [dict get $::bgs_inverter_models 16] a b
    set target [expr {max($target, $a + $b * $load)}]
  }
  foreach key $keys load $loads {
    set chosen 16
    dict for {size model} $::bgs_inverter_models {
      lassign $model a b
      if {$a + $b * $load <= $target} {
        set chosen $size
      }
    }
    set ::bgs_stage_size($key) $chosen
  }
}

# Size every stage from the taps up. A stage's load is its arm, or half of
# it where the level is repeated, and the inputs at the arm's end.
proc bgs_size_tree {root} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set arms [bgs_arms $root 0]
  set deepest [tcl::mathfunc::max {*}[lmap arm $arms {lindex $arm 0}]]
  array unset ::bgs_stage_size
  array unset ::bgs_input_cap
  for {set level $deepest} {$level >= 0} {incr level -1} {
    set repeats {}
    set repeat_loads {}
    set drives {}
    set drive_loads {}
    set ends {}
    foreach arm $arms {
      lassign $arm arm_level parent child
      if {$arm_level != $level} continue
      lassign $parent parent_name px py
      lassign $child name x y grandchildren heads
      set wire [expr {(abs($x - $px) + abs($y - $py)) / double($dbu) * $::bgs_clock_wire_cap}]

      # Add the inputs at the arm's end: the tap's heads and their wire, or
      # the next level's drivers
      if {[llength $grandchildren] == 0} {
        set end [expr {[llength $heads] * $::bgs_head_cap}]
        foreach head $heads {
          lassign [$head getAvgXY] ok hx hy
          set end [expr {$end + (abs($hx - $x) + abs($hy - $y)) / double($dbu) * $::bgs_clock_wire_cap}]
        }
      } else {
        set end 0.0
        foreach grandchild $grandchildren {
          set size $::bgs_stage_size([lindex $grandchild 0],drive)
          set end [expr {$end + [lindex [dict get $::bgs_inverter_models $size] 2]}]
        }
      }
      if {$::bgs_repeat_level($level)} {
        lappend repeats $name,repeat
        lappend repeat_loads [expr {$wire / 2 + $end}]
        lappend ends [list $name [expr {$wire / 2}]]
      } else {
        lappend drives $name,drive
        lappend drive_loads [expr {$wire + $end}]
      }
    }
    if {[llength $repeats]} {
      bgs_size_stages $repeats $repeat_loads
      foreach item $ends {
        lassign $item name half
        lappend drives $name,drive
        lappend drive_loads [expr {$half + [lindex [dict get $::bgs_inverter_models $::bgs_stage_size($name,repeat)] 2]}]
      }
    }
    bgs_size_stages $drives $drive_loads
  }
  set counts [dict create]
  foreach key [array names ::bgs_stage_size] {
    dict incr counts $::bgs_stage_size($key)
  }
  return $counts
}

# Lay out the drivers below a node. Each branch has its own inverter at the
# junction, so that every net has one driver, and a repeater halfway along
# where its level is repeated.
proc bgs_lay_node {node input_net level} {
  lassign $node name x y children
  foreach child $children {
    lassign $child child_name child_x child_y grandchildren heads
    set net [bgs_inverter ${child_name}_drive $input_net $x $y $::bgs_stage_size($child_name,drive)]
    if {$::bgs_repeat_level($level)} {
      set net [bgs_inverter ${child_name}_repeat $net [expr {($x + $child_x) / 2}] [expr {($y + $child_y) / 2}] \
        $::bgs_stage_size($child_name,repeat)]
    }
    if {[llength $grandchildren]} {
      bgs_lay_node $child $net [expr {$level + 1}]
    } else {
      foreach head $heads {
        $head connect $net
      }
      lappend ::bgs_tap_nets $net
    }
  }
}

# Build the matched tree of one clock from its pin inverter's net
proc bgs_build_matched_tree {clock root_net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set heads [bgs_collect_heads $clock $root_net]

  # Halve the heads until the taps hold at most tap_heads
  set halvings 0
  while {[llength $heads] > $::bgs_tap_heads << $halvings} {
    incr halvings
  }
  set ::bgs_tap_count 0
  set root [bgs_tree_node $clock $heads $halvings ${clock}_root]

  # Repeat the levels with long arms
  array unset ::bgs_longest_arm
  bgs_arm_lengths $root 0
  set stages 0
  foreach level [lsort -integer [array names ::bgs_longest_arm]] {
    set ::bgs_repeat_level($level) [expr {$::bgs_longest_arm($level) > [bgs_dbu $::bgs_arm_span]}]
    incr stages [expr {1 + $::bgs_repeat_level($level)}]
    puts [format "clock_matched: %s, level %d, longest arm %.0f um%s" $clock $level \
      [expr {$::bgs_longest_arm($level) / double($dbu)}] [expr {$::bgs_repeat_level($level) ? ", repeated" : ""}]]
  }
  puts [format "clock_matched: %s, %d heads on %d taps, %d halvings, %d stages below the root" \
    $clock [llength $heads] $::bgs_tap_count $halvings $stages]

  # Run the spine from the pin to the root with a repeater at least every
  # arm span, and one more where the inversions would be odd
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok px py
    }
  }
  lassign $root name rx ry
  set length [expr {abs($rx - $px) + abs($ry - $py)}]
  set repeats [expr {int(ceil(double($length) / [bgs_dbu $::bgs_arm_span])) - 1}]
  if {(1 + $repeats + $stages) % 2} {
    incr repeats
  }
  set net $root_net
  for {set index 1} {$index <= $repeats} {incr index} {
    set along [expr {double($length) * $index / ($repeats + 1)}]
    set rise [expr {abs($ry - $py)}]
    if {$along <= $rise} {
      set x $px
      set y [expr {$py + ($ry > $py ? 1 : -1) * $along}]
    } else {
      set x [expr {$px + ($rx > $px ? 1 : -1) * ($along - $rise)}]
      set y $ry
    }
    set net [bgs_inverter "${clock}_spine$index" $net [expr {round($x)}] [expr {round($y)}]]
  }
  puts [format "clock_matched: %s spine of %.0f um with %d repeaters, %d inverters to every head" \
    $clock [expr {$length / double($dbu)}] $repeats [expr {1 + $repeats + $stages}]]

  # Size the stages and lay out the branches from the root down
  set counts [bgs_size_tree $root]
  puts "clock_matched: $clock stages by clkinv size: [lsort -stride 2 -integer -decreasing $counts]"
  bgs_lay_node $root $net 0
}
