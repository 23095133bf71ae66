# Scan chain stitching by placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7

# Follow a clock pin back through clock gates to its port
proc bgs_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Collect the scan flip-flops of each clock
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "sky130_fd_sc_hd__sdf*" $master] && ![string match "sky130_fd_sc_hd__sedf*" $master]} continue
  set port [bgs_clock_port [$inst findITerm CLK]]
  if {$port ni {clk hclk}} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  set location [$inst getLocation]
  lappend flops($port) [list $inst [lindex $location 0] [lindex $location 1]]
}

# Order flip-flops in horizontal bands, alternating direction, so that each
# chain covers one region of the die
proc bgs_serpentine {entries band_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  # Sort by the position along the band and then by the band, because lsort
  # is stable and the last sort decides the order
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set die [$block getDieArea]
set band_height [expr {[$die dy] / 56}]
set clk_order [bgs_serpentine [lsort -integer -index 1 [lsort -integer -index 2 $flops(clk)]] $band_height]
set hclk_order [bgs_serpentine $flops(hclk) $band_height]

# Split the clk flip-flops into equal chains
set chains {}
set total [llength $clk_order]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [lrange $clk_order $first $last]
}
lappend chains $hclk_order

# Drive the scan enable of every flip-flop through a buffer tree of fanout
# 16 that follows the chain order, which is compact on the die. Left to the
# resizer, one net of 14,000 pins took longer than the rest of the design.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set scan_en_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach inst [concat $clk_order $hclk_order] {
  lappend sinks [$inst findITerm SCE]
}
set level 0
while {[llength $sinks] > 16} {
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first 16} {
    set group [lrange $sinks $first [expr {$first + 15}]]
    set name "scan_en_tree_${level}_[expr {$first / 16}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      $sink connect $net
    }

    # Put the buffer on its first sink, which is never inside a macro
    $buffer setLocation {*}[[[lindex $group 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  $sink connect $scan_en_net
}
puts "scan_stitch: scan enable tree of $level levels"

# Stitch each chain from scan_in to scan_out
set tie_nets {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]

  # Keep a synchronizer's first stage off the chain's end
  set last_inst [lindex $members end]
  if {[string match "*stage1*" [$last_inst getName]]} {
    set members [lreplace $members end-1 end $last_inst [lindex $members end-1]]
  }

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous_net
    }
    puts $chain_file "$chain [$inst getName]"
  }

  # Move scan_out from its tie cell to the chain's last Q
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous_net
  if {$tie_net ne "NULL"} {
    lappend tie_nets $tie_net
  }
  puts "scan_stitch: chain $chain [llength $members] flip-flops"
}
close $chain_file

# A buffer at each scan port, so that no port meets a flip-flop directly:
# chains whose ends the resizer did not buffer failed the port buffer rule
# (run r13: scan_in[5], scan_out[5], scan_out[6])
proc bgs_port_location {bterm inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  return [list $x $y]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm [$in_net getITerms] {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[bgs_port_location $in_bterm $buffer]
  $buffer setPlacementStatus PLACED

  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set q_net [$out_bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $out_bterm disconnect
  $out_bterm connect $net
  [$buffer findITerm A] connect $q_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[bgs_port_location $out_bterm $buffer]
  $buffer setPlacementStatus PLACED
}
puts "scan_stitch: a buffer at each of the 16 scan ports"

# Remove the tie cells that drove only the scan outputs
foreach tie_net [lsort -unique $tie_nets] {
  if {[llength [$tie_net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach iterm [$tie_net getITerms] {
    set tie_inst [$iterm getInst]
    set used 0
    foreach other [$tie_inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && $other_net ne $tie_net && [$other isOutputSignal]} {
        set used 1
      }
    }
    if {!$used} {
      puts "scan_stitch: removed tie [$tie_inst getName]"
      odb::dbInst_destroy $tie_inst
    }
  }
  odb::dbNet_destroy $tie_net
}

# Release the SRAM read registers and input buffers that
# flow/macro_registers.tcl held beside their pins, so that resizing can size
# them and legalization can move them by the few microns that a larger cell
# needs
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "scan_stitch: $released cells beside the macro pins released for legalization"
