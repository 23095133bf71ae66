# Macro pin access

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]
set band_depth [expr {round(0.62 * $dbu)}]
set stub_clearance [expr {round(0.42 * $dbu)}]

# Find the met4 stubs on one edge of a macro as spans along that edge
proc bgs_edge_stubs {inst side} {
  set box [$inst getBBox]
  set stubs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[[$shape getTechLayer] getName] ne "met4"} continue
    set pin [$iterm getBBox]
    switch $side {
      west {set on [expr {[$pin xMin] == [$box xMin]}]}
      east {set on [expr {[$pin xMax] == [$box xMax]}]}
      south {set on [expr {[$pin yMin] == [$box yMin]}]}
      north {set on [expr {[$pin yMax] == [$box yMax]}]}
    }
    if {!$on} continue
    if {$side in {west east}} {
      lappend stubs [list [$pin yMin] [$pin yMax]]
    } else {
      lappend stubs [list [$pin xMin] [$pin xMax]]
    }
  }
  return [lsort -integer -index 0 $stubs]
}

# Block met4 between the edge stubs of every macro. Left free, the router
# reaches some stubs by a met4 jog along the edge, which comes 0.35 um from
# the macro's obstruction (0.4 um needed beside wide metal) or crosses the
# next stub: at the turned banks' side edges until run r17, and at the
# bottom edge of the upright sums array in run r19. The blockages fill the
# band from the edge to the obstruction and stop 0.42 um short of each
# stub, so a stub is left straight out or by a via inside it. At the turned
# banks they rely on the 0.12 um track inset that macros.tcl gives them, and
# made routing worse at a 0.35 um inset.
set edge_count 0
set blockage_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach side {west east south north} {
    set stubs [bgs_edge_stubs $inst $side]
    if {[llength $stubs] == 0} continue
    incr edge_count
    switch $side {
      west {set band [list [$box xMin] [expr {[$box xMin] + $band_depth}]]}
      east {set band [list [expr {[$box xMax] - $band_depth}] [$box xMax]]}
      south {set band [list [$box yMin] [expr {[$box yMin] + $band_depth}]]}
      north {set band [list [expr {[$box yMax] - $band_depth}] [$box yMax]]}
    }
    lassign $band depth1 depth2
    if {$side in {west east}} {
      set start [$box yMin]
      set end [$box yMax]
    } else {
      set start [$box xMin]
      set end [$box xMax]
    }
    set along $start
    foreach stub [concat $stubs [list [list $end $end]]] {
      lassign $stub stub1 stub2
      set stop [expr {$stub1 - $stub_clearance}]
      if {$stop > $along} {
        if {$side in {west east}} {
          odb::dbObstruction_create $block $met4 $depth1 $along $depth2 $stop
        } else {
          odb::dbObstruction_create $block $met4 $along $depth1 $stop $depth2
        }
        incr blockage_count
      }
      set along [expr {$stub2 + $stub_clearance}]
    }
    puts [format "macro_pin_access: %-32s %-5s %3d met4 stubs" [$inst getName] $side [llength $stubs]]
  }
}
puts "macro_pin_access: $blockage_count met4 blockages on $edge_count macro edges"
