# Before the clock tree

# conb_1 abutting some cells breaks the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]

# Buffer each clock at its pin. The port's own driver would otherwise drive
# the wire to the middle of the die (0.76 ns at the slow corner in run r15).
proc bgs_pin_buffer {clock master output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [$block findNet $clock]
  set root_net [odb::dbNet_create $block ${clock}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm connect $root_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_pin_$clock]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm $output] connect $root_net
  set pin_box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min([$pin_box xMin], [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  # The builder moves an unfixed root driver to the middle of its tree
  $buffer setPlacementStatus FIRM
  lappend ::bgs_trunk_insts $buffer
  puts [format "pre_cts: %s buffered at its pin, %.1f um, %.1f um" $clock \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return $root_net
}

source $::env(BGS_FLOW)/clock_trunk.tcl
source $::env(BGS_FLOW)/clock_matched.tcl
source $::env(BGS_FLOW)/clock_leaf.tcl
set clk_root [bgs_pin_buffer clk sky130_fd_sc_hd__clkinv_16 Y]
set hclk_root [bgs_pin_buffer hclk sky130_fd_sc_hd__clkbuf_16 X]

# Place each clock gate at the centre of its registers, with a copy for
# each leaf of them, so that a gate drives one leaf buffer beside it. An
# sdlclkp_4 that drove the leaf buffers of 120 registers over 200 um took
# 0.79 ns at the slow corner in a trial of the matched tree, and its leaf
# buffers another 0.53 ns behind its 0.65 ns slew.
set gate_span $::bgs_leaf_span
set gate_size $::bgs_leaf_size
set gates 0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "sky130_fd_sc_hd__sdlclkp_*" [$master getName]]} continue
  incr gates
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [bgs_groups $loads $gate_span $gate_size]
  $inst setLocation {*}[bgs_mean_xy [lindex $groups 0]]
  set part 1
  foreach group [lrange $groups 1 end] {
    incr part
    set copy [odb::dbInst_create $block $master "[$inst getName]_part$part"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_part$part"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    $copy setLocation {*}[bgs_mean_xy $group]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "pre_cts: $gates clock gates placed at their registers, $copies copies added"

# Build the matched tree and the leaves of clk, and the trunk of hclk
bgs_keepouts
set ::bgs_leaf_heads {}
bgs_build_matched_tree clk $clk_root
bgs_build_leaves
bgs_build_trunk hclk $hclk_root

# The builder works only below the gates and group buffers of hclk, each net
# on its own. flow/post_cts.tcl evens out what the structure leaves.
# Keep the stock step from cloning the tree's inverters for each load
proc repair_clock_inverters {args} {
  puts "pre_cts: the clock tree's inverters are kept as built"
}

set clock_nets [lmap net $::bgs_head_nets {$net getName}]
puts "pre_cts: [llength $clock_nets] leaf nets for the tree builder"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
