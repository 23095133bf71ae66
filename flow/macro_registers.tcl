# Macro registers and input buffers beside their pins

# Each SRAM's read data changes after the falling edge and is registered on
# the next rising edge, so the wire from dout to its register has half a
# cycle. Global placement pulls these registers towards their loads, up to
# 1.3 mm from the pin, and the repeated wire then missed setup by 5.6 ns at
# the slow corner (trial at a placement density of 0.55). Each register that
# a macro output drives is therefore placed in the row beside its pin before
# global placement and held there (FIRM) until flow/scan_stitch.tcl releases
# it after global placement. The input buffers below are held the same way.

set block [ord::get_db_block]

# Collect the occupied spans of each row: taps and anything placed already
set ::bgs_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::bgs_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set ::bgs_taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend ::bgs_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find a free, site-aligned span of one row for a cell, nearest to x;
# gives the x and the row's orientation
proc bgs_free_x {y x width} {
  global bgs_rows bgs_taken
  if {![dict exists $bgs_rows $y]} {
    return ""
  }
  set spans [expr {[dict exists $bgs_taken $y] ? [dict get $bgs_taken $y] : {}}]
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      foreach segment [dict get $bgs_rows $y] {
        lassign $segment row_x0 row_x1 site orient
        set candidate [expr {$row_x0 + (round(double($x - $row_x0) / $site) + $sign * $step) * $site}]
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} continue
        set free 1
        foreach span $spans {
          lassign $span left right
          if {$candidate < $right && $candidate + $width > $left} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $candidate $orient]
        }
      }
    }
  }
  return ""
}

# Place a cell just outside the macro edge nearest to a pin, in the nearest
# row with room; gives 0 when no row within 40 um has room
proc bgs_place_beside {macro_box pin inst} {
  global bgs_taken
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set gap [expr {round(6.0 * $dbu)}]
  set row_height [[lindex [[ord::get_db_block] getRows] 0] getBBox]
  set row_height [$row_height dy]
  set width [[$inst getMaster] getWidth]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list \
    west [expr {$pin_x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $pin_x}] \
    south [expr {$pin_y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $pin_y}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
    west {set x [expr {[$macro_box xMin] - $gap - $width}]; set y $pin_y}
    east {set x [expr {[$macro_box xMax] + $gap}]; set y $pin_y}
    south {set x $pin_x; set y [expr {[$macro_box yMin] - $gap - $row_height}]}
    north {set x $pin_x; set y [expr {[$macro_box yMax] + $gap}]}
  }

  # Step away from the macro, row by row
  set row_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set candidate_y [expr {$row_y + $offset * $row_height}]
    set found [bgs_free_x $candidate_y $x $width]
    if {$found ne "" && abs([lindex $found 0] - $x) < 40 * $dbu} {
      lassign $found x orient
      $inst setLocation $x $candidate_y
      $inst setOrient $orient
      $inst setPlacementStatus FIRM
      dict lappend bgs_taken $candidate_y [list $x [expr {$x + $width}]]
      return 1
    }
  }
  return 0
}

# Place each register that a macro output drives beside that output's pin
set placed 0
set missed {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential] || [$inst getPlacementStatus] eq "FIRM"} continue
      if {[bgs_place_beside [$macro getBBox] [$iterm getBBox] $inst]} {
        incr placed
      } else {
        lappend missed [$inst getName]
      }
    }
  }
}
puts "macro_registers: $placed read registers placed beside their macro pins"

# Buffer every macro input beside its pin. The SRAM inputs have the
# smallest gate area in the design, and a long wire that ends on one
# needed up to 55 antenna diodes and still broke the ratio (run r19). The
# buffer leaves the SRAM a wire of a few microns and its own input takes the
# long wire, where one diode is enough.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set buffered 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$mterm getSigType] ne "SIGNAL" || [string match "clk*" [$mterm getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # Leave tied inputs alone
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match "sky130_fd_sc_hd__conb_*" [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied || [llength [$net getBTerms]] > 0} continue

    set name "[$macro getName]_[$mterm getName]_buffer"
    regsub -all {[][]} $name {_} name
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    foreach {pin supply} [list VPWR $vdd VPB $vdd VGND $vss VNB $vss] {
      [$buffer findITerm $pin] connect $supply
    }
    if {![bgs_place_beside [$macro getBBox] [$iterm getBBox] $buffer]} {
      lappend missed $name
    }
    incr buffered
  }
}
puts "macro_registers: $buffered macro inputs buffered beside their pins"
if {[llength $missed] > 0} {
  error "macro_registers: no room beside the pin for [llength $missed] cells: [lrange $missed 0 9]"
}
