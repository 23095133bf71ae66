# Clock leaves below the heads

# Leaf shape in um and registers
set ::bgs_leaf_span 120.0
set ::bgs_leaf_size 16
set ::bgs_direct_size 0

# A leaf whose registers spread over a box of more than this half
# perimeter (um) gets a clkbuf_16 whatever its count
set ::bgs_leaf_spread 150.0

# Half perimeter of the box around a leaf's clock pins, in um
proc bgs_leaf_half_perimeter {leaf} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $leaf {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# Pick the leaf buffer by register count and spread
proc bgs_leaf_master {leaf} {
  if {[llength $leaf] <= 8 && [bgs_leaf_half_perimeter $leaf] <= $::bgs_leaf_spread} {
    return sky130_fd_sc_hd__clkbuf_8
  }
  return sky130_fd_sc_hd__clkbuf_16
}

# Cut the registers of each head net into leaves by place, each with its own
# buffer at its centre. A head with a few registers within one leaf span
# drives them itself.
proc bgs_build_leaves {} {
  set buffers 0
  set direct 0
  foreach head_net $::bgs_leaf_heads {
    if {$head_net eq "NULL"} continue
    set loads {}
    foreach iterm [$head_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} continue
    set leaves [bgs_groups $loads $::bgs_leaf_span $::bgs_leaf_size]
    if {[llength $leaves] == 1 && [llength $loads] <= $::bgs_direct_size} {
      incr direct
      continue
    }
    foreach leaf $leaves {
      lassign [bgs_mean_xy $leaf] x y
      set master [bgs_leaf_master $leaf]
      set net [bgs_clock_buffer $master "clock_leaf[incr buffers]" $head_net $x $y]
      foreach iterm $leaf {
        $iterm connect $net
      }
    }
  }
  puts "clock_leaf: [llength $::bgs_leaf_heads] heads, $buffers leaf buffers, $direct heads driving their registers directly"
}
