# SRAM supply connections

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set via [$tech findVia M4M5_PR]
set reach [expr {28 * $dbu}]
set via_pitch [expr {round(3.2 * $dbu)}]

# Release the obstructions that kept the core straps away
foreach obstruction $::bgs_grid_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Collect the core met4 straps of each supply net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} continue
      if {[$box getDY] > [$box getDX]} {
        lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set strap_count 0
set via_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 MXR90}} continue
  set box [$inst getBBox]
  set die [$block getDieArea]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {vccd1 vssd1} || $net eq "NULL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        # Turned by 90 degrees, a vertical met4 rail of the master runs
        # horizontally, and the master's x becomes the instance's y
        if {[$shape getTechLayer] ne $met4 || [$shape getDY] < [$shape getDX]} continue
        set y1 [expr {[$box yMin] + [$shape xMin]}]
        set y2 [expr {[$box yMin] + [$shape xMax]}]
        if {[$inst getOrient] eq "R90"} {
          set rail_x1 [expr {[$box xMin] + [[$inst getMaster] getHeight] - [$shape yMax]}]
          set rail_x2 [expr {[$box xMin] + [[$inst getMaster] getHeight] - [$shape yMin]}]
        } else {
          set rail_x1 [expr {[$box xMin] + [$shape yMin]}]
          set rail_x2 [expr {[$box xMin] + [$shape yMax]}]
        }
        set x1 [expr {max([$box xMin] - $reach, [$die xMin])}]
        set x2 [expr {min([$box xMax] + $reach, [$die xMax])}]

        # Lay the strap on the rail and across both channels
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $met5 $x1 $y1 $x2 $y2 STRIPE
        incr strap_count
        set y_mid [expr {($y1 + $y2) / 2}]

        # Via down to the rail along its length
        for {set x [expr {$rail_x1 + $via_pitch}]} {$x < $rail_x2 - $via_pitch} {incr x $via_pitch} {
          odb::dbSBox_create $swire $via $x $y_mid STRIPE
          incr via_count
        }

        # Via down to every core met4 strap of the net that it crosses
        foreach strap $straps([$net getName]) {
          lassign $strap sx1 sy1 sx2 sy2
          if {$sx1 >= $x1 && $sx2 <= $x2 && $sy1 <= $y1 && $sy2 >= $y2} {
            odb::dbSBox_create $swire $via [expr {($sx1 + $sx2) / 2}] $y_mid STRIPE
            incr via_count
          }
        }
      }
    }
  }
}
puts "pdn_macros: $strap_count straps on turned banks, $via_count vias"

# Join the core met5 straps to the vertical met4 rails of the upright SRAMs,
# with two cuts at each crossing
set cut_offset [expr {round(1.2 * $dbu)}]
set rail_vias 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {vccd1 vssd1} || $net eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $met4 || [$shape getDY] < [$shape getDX]} continue
        set rail_x [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]
        set rail_y1 [expr {[$box yMin] + [$shape yMin]}]
        set rail_y2 [expr {[$box yMin] + [$shape yMax]}]
        foreach strap_swire [$net getSWires] {
          foreach strap [$strap_swire getWires] {
            if {[$strap isVia] || [$strap getTechLayer] ne $met5 || [$strap getDX] < [$strap getDY]} continue
            if {[$strap xMin] > $rail_x || [$strap xMax] < $rail_x} continue
            if {[$strap yMin] < $rail_y1 || [$strap yMax] > $rail_y2} continue
            if {[$strap getDY] < round(3.9 * $dbu)} continue
            set y_mid [expr {([$strap yMin] + [$strap yMax]) / 2}]
            odb::dbSBox_create $swire $via $rail_x [expr {$y_mid - $cut_offset}] STRIPE
            odb::dbSBox_create $swire $via $rail_x [expr {$y_mid + $cut_offset}] STRIPE
            incr rail_vias 2
          }
        }
      }
    }
  }
}
puts "pdn_macros: $rail_vias vias on upright SRAM rails"

# Leave the tie cells that the floorplan dropped on SRAM pins to the placer,
# so that the grid check sees only placed standard cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# Check both supply nets
check_power_grid -net VDD
check_power_grid -net VSS
