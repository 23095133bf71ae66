# Detailed routing of the ECO

set out $::env(BGS_ECO)
set work $::env(BGS_ECO_WORK)
set start [clock seconds]

proc route_step {text} {
  puts [format "eco_route: %4d s: %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the ECO's database with its global routes
route_step "reading $out/5_1_grt.odb"
read_db $out/5_1_grt.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(BGS_VIEWS)/*.lib] {
  read_liberty $view
}
source flow/fastroute.tcl
set block [ord::get_db_block]

# Routing layers by database id, for the patches below
foreach layer [[ord::get_db_tech] getLayers] {
  set layer_by_id([$layer getId]) $layer
}

# List a wire's shapes: {via VIA X Y} for a via at its point, and
# {wire LAYER X0 Y0 X1 Y1} for a segment or a patch as drawn. The path
# iterator leaves out the router's patches (RECT), which are read from the
# wire's own codes: a patch follows the path and point that it is drawn at.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} continue
    set layer ""
    for {set back [expr {$index - 1}]} {$back >= 0} {incr back -1} {
      set code [expr {[$wire getOpcode $back] & 31}]
      if {$code == 0 || $code == 1} {
        set layer $::layer_by_id([$wire getData $back])
        break
      }
      if {$code ni {3 4 5 6 11 12 15 16}} break
    }
    if {$layer eq ""} {
      error "eco_route: a patch of [[$wire getNet] getName] does not follow a path"
    }
    lassign [$wire getCoord $index] x y
    lappend shapes [list wire $layer [expr {$x + [$wire getData $index]}] \
      [expr {$y + [$wire getData [expr {$index + 1}]]}] [expr {$x + [$wire getData [expr {$index + 2}]]}] \
      [expr {$y + [$wire getData [expr {$index + 3}]]}]]
  }
  return $shapes
}

# Hold a net's wires as special boxes, with its own wire detached. The
# router neither rips up nor reroutes a special net, and it reads its boxes
# exactly. Read as a routed net, the clock trunk's wires lose their
# non-default width, and the router then tore up the trunk with its
# neighbours (run r17). The wire must be detached, because the router
# destroys the wire of every net, special or not, before it writes its own.
proc hold_net {net wire shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $swire {*}[lrange $shape 1 3] STRIPE
    } else {
      odb::dbSBox_create $swire {*}[lrange $shape 1 5] STRIPE
    }
  }
  $wire detach
  $net setSpecial
}

# Give a held net back its own wire alone
proc release_net {net wire} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# Index of the gcell that holds a coordinate; the last gcell reaches the
# die edge
proc gcell_index {grid value} {
  set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
  return [expr {max(0, min(($value - [lindex $grid 0]) / $step, [llength $grid] - 1))}]
}

# Lower and upper edge of a span of gcells
proc gcell_span {grid first last die_low die_high} {
  set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set low [expr {$first <= 0 ? $die_low : [lindex $grid 0] + $first * $step}]
  set high [expr {$last >= [llength $grid] - 1 ? $die_high : [lindex $grid 0] + ($last + 1) * $step}]
  return [list $low $high]
}

# Guide a net over its old wire as the global router would: each wire on
# its layer over its gcells and one more on each side, and each via as a
# gcell on its lower layer that names the upper one
proc guide_by_wire {net shapes} {
  set block [$net getBlock]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set die [$block getDieArea]
  set guides [dict create]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set layer [$via getBottomLayer]
      set via_layer [$via getTopLayer]
      set columns [list [gcell_index $grid_x $x] [gcell_index $grid_x $x]]
      set rows [list [gcell_index $grid_y $y] [gcell_index $grid_y $y]]
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      set via_layer $layer
      set columns [list [expr {[gcell_index $grid_x $x0] - 1}] [expr {[gcell_index $grid_x $x1] + 1}]]
      set rows [list [expr {[gcell_index $grid_y $y0] - 1}] [expr {[gcell_index $grid_y $y1] + 1}]]
    }
    lassign [gcell_span $grid_x {*}$columns [$die xMin] [$die xMax]] x0 x1
    lassign [gcell_span $grid_y {*}$rows [$die yMin] [$die yMax]] y0 y1
    dict set guides [list $layer $via_layer $x0 $y0 $x1 $y1] 1
  }
  foreach key [dict keys $guides] {
    lassign $key layer via_layer x0 y0 x1 y1
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
    if {[$layer getRoutingLevel] < [$block getMinRoutingLayer]} {
      $guide setIsConnectedToTerm 1
    }
  }
}

# Name the nets of each violation in a router report
proc violation_nets {file} {
  set report [open $file]
  set names {}
  foreach line [split [read $report] "\n"] {
    if {![string match "*srcs:*" $line]} continue
    foreach word [split [string trim $line]] {
      if {[string match "net:*" $word]} {
        lappend names [string range $word 4 end]
      }
    }
  }
  close $report
  return [lsort -unique $names]
}

# Neighbours that an earlier pass left in violation against the new wires
set released {}
if {[file exists $work/released_nets.txt]} {
  set list [open $work/released_nets.txt]
  set released [split [string trim [read $list]] "\n"]
  close $list
}

# Route those neighbours again inside guides over their old wires, and
# hold every other net that has wires, with its guides dropped
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  $net clearGuides
  set shapes [wire_shapes $wire]
  if {[lsearch -exact $released [$net getName]] >= 0} {
    guide_by_wire $net $shapes
    odb::dbWire_destroy $wire
    continue
  }
  set held_wire($net) $wire
  set held_shapes($net) $shapes
  hold_net $net $wire $shapes
  lappend held $net
}
route_step "held [llength $held] routed nets as special wiring, [llength $released] to route again"

# Drop the stored pin access, so that the router computes it afresh. With
# the base's access points in the database, the router crashed as it wrote
# its own back (dbITerm::setAccessPoint).
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
set access_points [$block getAccessPoints]
foreach access_point $access_points {
  odb::dbAccessPoint_destroy $access_point
}
route_step "dropped [llength $access_points] stored access points"

# Check that every net left to route has the global router's guides
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    error "eco_route: [$net getName] has neither wires nor guides"
  }
  lappend open_nets $net
}
route_step "[llength $open_nets] nets to route"

# Route them with the base flow's iterations unless told fewer
set iterations 20
if {[info exists ::env(BGS_ECO_ROUTE_ITERATIONS)]} {
  set iterations $::env(BGS_ECO_ROUTE_ITERATIONS)
}
set ::all_args [list -output_drc $work/5_route_drc.rpt -output_maze $work/maze.log \
  -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$::all_args
route_step "routed"

# Where a new wire still breaks a rule against a held signal net, ask for
# another pass that routes that net again too. The router keeps a net
# special for the rest of the session, so a held net cannot be freed here.
# Clock nets and nets with a non-default rule stay held.
set pass 1
if {[info exists ::env(BGS_ECO_ROUTE_PASS)]} {
  set pass $::env(BGS_ECO_ROUTE_PASS)
}
set neighbours {}
foreach name [violation_nets $work/5_route_drc.rpt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $held $net] < 0} continue
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  lappend neighbours $name
}
if {[llength $neighbours] > 0 && $pass < 3} {
  set list [open $work/released_nets.txt a]
  puts $list [join $neighbours "\n"]
  close $list
  set flag [open $work/route_again w]
  close $flag
  route_step "pass $pass: [llength $neighbours] held nets at violations, to route again: $neighbours"
  exit
}

# Repair antennas on the new wires in the base flow's rounds. The held
# nets are special, so check_antennas and the diodes see only the new
# wires. They are released for check_placement alone, whose blocked-layer
# check reads special wiring over a cell as a blockage.
set antenna_rounds 3
if {[info exists ::env(BGS_ANTENNA_ROUNDS)]} {
  set antenna_rounds $::env(BGS_ANTENNA_ROUNDS)
}

# Take bgs_route_again from the base flow's hook without its rounds and
# its electrical repair
set ::bgs_route_procs_only 1
source flow/post_detail_route.tcl

# Put a diode beside each gate pin of a new net over the antenna ratio,
# and take up the net's wires so that it is routed again from its guides.
# repair_antennas stopped with a segmentation fault (setDiodeLoc, on a null
# instance) on run r23's ECO, with 8 nets over the ratio.
proc eco_insert_diodes {nets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diodes {}
  foreach net $nets {
    if {[check_antennas -net [$net getName]] == 0} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] ok x y
      set diode [odb::dbInst_create $block $master "eco_diode_[incr ::eco_diode_count]"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend diodes $diode
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    route_step "diodes on [$net getName]"
  }
  if {[llength $diodes] > 0} {
    global_connect
    legalize_only $diodes
  }
  return [llength $diodes]
}
source flow/legalize_only.tcl

# The check runs again after the last round's routing, which may lay other
# new nets anew
for {set round 1} {1} {incr round} {
  set violations [check_antennas]
  route_step "check $round, $violations nets over the antenna ratio"
  if {$violations == 0} {
    break
  }
  if {$round > $antenna_rounds} {
    route_step "ERROR: $violations nets over the antenna ratio after $antenna_rounds rounds"
    break
  }
  foreach net $held {
    release_net $net $held_wire($net)
  }
  set inserted [eco_insert_diodes $open_nets]
  if {$inserted > 0} {
    check_placement
  }
  foreach net $held {
    hold_net $net $held_wire($net) $held_shapes($net)
  }
  if {$inserted == 0} {
    route_step "round $round inserted no diode"
    break
  }
  bgs_route_again $block
}
check_antennas -report_file $work/drt_antennas.log

# Give the held nets back their own wiring, and stop on any that changed
foreach net $held {
  release_net $net $held_wire($net)
  if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $held_shapes($net)} {
    error "eco_route: the wires of held net [$net getName] changed"
  }
}
route_step "[llength $held] held nets keep their wires, [llength $released] routed again"

# Count what the router left on the new wires
set open_count 0
foreach net $open_nets {
  if {[$net getWire] eq "NULL"} {
    puts "eco_route: [$net getName] has no wires"
    incr open_count
  }
}
if {$open_count > 0} {
  error "eco_route: $open_count nets were not routed"
}
if {![file exists $work/5_route_drc.rpt]} {
  error "eco_route: the router wrote no report $work/5_route_drc.rpt"
}
set report [open $work/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
route_step "$violations router violations in $work/5_route_drc.rpt"

write_db $out/5_2_route.odb
route_step "wrote $out/5_2_route.odb"
