# Macro placement, halos and channel blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel 60.0
set edge_gap 30.0
# The east macros' read-port pins face the east edge, so they get a channel
set east_gap 100.0
set axi_strip 130.0
set site_width 0.46
set row_height 2.72

# Find one macro by its master and the end of its instance name
proc bgs_macro {master_name pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro $master_name matching $pattern"
}

# Snap a coordinate to a grid counted from the core origin
proc bgs_snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Move a turned bank up or down so that its met4 edge pins are centred on
# met3 tracks. A via from met3 then lands inside the 0.38 um wide stub; with
# the centres 0.07 um off a track, detailed routing kept 448 violations at
# these pins (run r12).
proc bgs_centre_pins_on_met3 {inst} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer met3]]
  set y0 [lindex [$grid getGridY] 0]
  set pitch [expr {[lindex [$grid getGridY] 1] - $y0}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[[$shape getTechLayer] getName] ne "met4"} continue
    set box [$iterm getBBox]
    set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) % $pitch}]
    if {$offset > $pitch / 2} {
      set offset [expr {$offset - $pitch}]
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $offset}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s moved %.2f um to centre its pins on met3" [$inst getName] \
      [expr {-$offset / double([$block getDbUnitsPerMicron])}]]
    return
  }
  error "no met4 signal pin on [$inst getName]"
}

# Place one macro with its lower left corner at x, y (microns)
proc bgs_place {inst orient x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-6s %9.2f %9.2f %9.2f %9.2f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Tile banks: a row of four turned banks above the AXI strip. Banks 0 and 2
# are mirrored so that each channel carries one port kind: read data between
# banks 0 and 1 and between 2 and 3, fill data between 1 and 2.
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set bank_height 683.1
set bank_width 416.54
set bank_y [expr {$core_y0 + $axi_strip}]
# Put the bank tops 0.8 um above a multiple of 6.9 um, which routes cleanly
set bank_top [expr {floor(($bank_y + $bank_height) / 6.9) * 6.9 + 0.8}]
set bank_y [expr {$bank_top - $bank_height}]

# Put a met4 track 0.12 um inside the west edge of each turned bank, which
# puts one 0.58 um inside the east edge (the bank is 0.70 um wider than a
# whole number of 0.92 um tracks). Its pins there are met4 stubs 1.06 um
# long, with met3 and met4 obstructions from 0.62 um deep. A via dropped on
# the west track then keeps its met3 0.3 um clear of the obstruction, and
# the first track outside the east edge lies 0.34 um out. Detailing one
# bank's nets alone on r14's global routes gave, by west inset: 0.0 um 73
# violations (the r11 position), 0.12 um 4, 0.23 um 77 and 0.35 um 92 (the
# r12 to r14 position); a turned R90 bank gave 94 at 0.35 um and 5 at
# 0.12 um.
set met4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer met4]]
set met4_x0 [expr {[lindex [$met4_grid getGridX] 0] / double($dbu)}]
set met4_pitch [expr {([lindex [$met4_grid getGridX] 1] - [lindex [$met4_grid getGridX] 0]) / double($dbu)}]
set pin_track_inset 0.12
for {set bank 0} {$bank < 4} {incr bank} {
  set inst [bgs_macro $bank_master "*u_cache*u_bank$bank*"]
  set x [expr {$core_x0 + $channel + $bank * ($bank_width + $channel)}]
  set x [expr {[bgs_snap [expr {$x + $pin_track_inset}] $met4_x0 $met4_pitch] - $pin_track_inset}]
  set orient [expr {$bank % 2 == 0 ? "MXR90" : "R90"}]
  bgs_place $inst $orient $x $bank_y
  bgs_centre_pins_on_met3 $inst
}

# Hold the clk pin under the channel between banks 2 and 3, the free course
# nearest the middle of the clock's loads, so that the clock spine runs
# straight north from it. The flow places the pins again after global
# placement under the stored constraints, so the pin gets a constraint here.
set clk_x0 [expr {$core_x0 + 3 * ($bank_width + $channel) + 20.0}]
set_io_pin_constraint -region bottom:$clk_x0-[expr {$clk_x0 + $channel - 40.0}] -pin_names clk
puts [format "macros: clk pin between %.2f and %.2f um" $clk_x0 [expr {$clk_x0 + $channel - 40.0}]]

# Sums array in the north-east corner, vector store below it, leaving the
# vector pins a channel between them
set sums_master sky130_sram_1kbyte_1rw1r_32x256_8
set sums_width 479.78
set sums_height 397.5
set store_width 683.1
set store_height 416.54
set sums_lo_y [expr {$core_y1 - $edge_gap - $sums_height}]
set sums_hi_y [expr {$sums_lo_y - $channel - $sums_height}]
set store_y [expr {$sums_hi_y - $channel - $store_height}]
set sums_x [bgs_snap [expr {$core_x1 - $east_gap - $sums_width}] $core_x0 $site_width]
set store_x [bgs_snap [expr {$core_x1 - $east_gap - $store_width}] $core_x0 $site_width]
bgs_place [bgs_macro $sums_master "*u_solver*u_sums_lo*"] R0 $sums_x [bgs_snap $sums_lo_y $core_y0 $row_height]
bgs_place [bgs_macro $sums_master "*u_solver*u_sums_hi*"] R0 $sums_x [bgs_snap $sums_hi_y $core_y0 $row_height]
bgs_place [bgs_macro $bank_master "*u_intake*u_vector_store*"] R0 $store_x [bgs_snap $store_y $core_y0 $row_height]

# Hold the vector pins level with the channel between the vector store and
# the sums array
set vector_y0 [expr {$store_y + $store_height + 5.0}]
set vector_y1 [expr {$sums_hi_y - 5.0}]
set vector_pins [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match vec_* [$bterm getName]]} continue
  $bterm getName
}]]
set_io_pin_constraint -region right:$vector_y0-$vector_y1 -pin_names $vector_pins
puts [format "macros: %d vector pins between %.2f and %.2f um" [llength $vector_pins] $vector_y0 $vector_y1]

# Stop on a macro outside the core, off the manufacturing grid or on another
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    error "macro [$inst getName] is off the 5 nm grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] && [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# Block met4 between the macros' edge pins
source $::env(BGS_FLOW)/macro_pin_access.tcl

# Channels: soft blockages between the banks and beside the row, so that the
# placer leaves them to buffers and the wires that cross them
set channel_y0 [expr {round($bank_y * $dbu)}]
set channel_y1 [expr {round($bank_top * $dbu)}]
for {set gap 0} {$gap < 5} {incr gap} {
  set x1 [expr {$core_x0 + $gap * ($bank_width + $channel)}]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] $channel_y0 \
    [expr {round(($x1 + $channel) * $dbu)}] $channel_y1]
  $blockage setSoft
}

# Channels between the east macros
foreach {y1 y2} [list [expr {$sums_hi_y + $sums_height}] $sums_lo_y [expr {$store_y + $store_height}] $sums_hi_y] {
  set blockage [odb::dbBlockage_create $block [expr {round($store_x * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Channel between the east macros and the east edge
set blockage [odb::dbBlockage_create $block [expr {round(($sums_x + $sums_width) * $dbu)}] [expr {round($store_y * $dbu)}] \
  [$core xMax] [expr {round(($sums_lo_y + $sums_height) * $dbu)}]]
$blockage setSoft

# North-west corner: half density, room for the reference port ECO's buffers
set eco_box [odb::dbBlockage_create $block [$core xMin] [expr {round(($core_y1 - 300.0) * $dbu)}] \
  [expr {round(($core_x0 + 400.0) * $dbu)}] [$core yMax]]
$eco_box setMaxDensity 50.0

# AXI strip under the bank row: a tenth of the density, so that it stays
# free for the fill bus that runs west along it. Filled by placement, the
# 32-entry panorama stream buffer took the strip under banks 2 and 3, and
# global routing kept 8,351 horizontal overflows there.
set strip_x1 [expr {$core_x0 + 4 * ($bank_width + $channel) + $channel}]
set strip_box [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
  [expr {round($strip_x1 * $dbu)}] [expr {round(($bank_y - 10.0) * $dbu)}]]
$strip_box setMaxDensity 10.0

puts "macros: placed, channels $channel um"
