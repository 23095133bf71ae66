# Bank input buffers on the region

# Put a buffer next to every bank input in the region (BUFFERS=1)
read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set count 0
if {$::env(BUFFERS)} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "u_cache/u_bank*" [$inst getName]]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      if {[string match "clk*" [$mterm getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [$iterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set x [expr {[$pin xMin] == [$box xMin] ? [$box xMin] - 10 * $dbu : [$pin xMax] == [$box xMax] ? [$box xMax] + 6 * $dbu : ([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] == [$box yMin]} { set y [expr {[$box yMin] - 8 * $dbu}] }
      if {[$pin yMax] == [$box yMax]} { set y [expr {[$box yMax] + 6 * $dbu}] }
      set buf [odb::dbInst_create $block $master "bank_pin_buf_$count"]
      set new [odb::dbNet_create $block "bank_pin_net_$count"]
      $iterm disconnect
      $iterm connect $new
      [$buf findITerm A] connect $net
      [$buf findITerm X] connect $new
      [$buf findITerm VPWR] connect $vdd
      [$buf findITerm VPB] connect $vdd
      [$buf findITerm VGND] connect $vss
      [$buf findITerm VNB] connect $vss
      $buf setLocation $x $y
      $buf setPlacementStatus PLACED
      incr count
    }
  }
}
puts "pin_buffers: $count buffers"
# Legalize and route again with the pin blockages
detailed_placement -max_displacement {2000 400}
check_placement
foreach net [$block getNets] { foreach guide [$net getGuides] { odb::dbGuide_destroy $guide } }
source $::env(BGS_FLOW)/fastroute.tcl
global_route -allow_congestion
source $::env(BGS_FLOW)/macro_pin_access.tcl
detailed_route -output_drc $::env(OUT).rpt -droute_end_iter 20 -verbose 1
# Count the nets over the antenna ratio that end at a bank
set total [check_antennas]
set bank 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set atbank 0
  foreach it [$net getITerms] { if {[[$it getInst] isBlock] && [$it isInputSignal]} { set atbank 1 } }
  if {$atbank && [ant::check_net_violation [$net getName]]} { incr bank }
}
puts "pin_buffers: $total nets over the antenna ratio, $bank of them into a bank pin"
write_db $::env(OUT).odb
