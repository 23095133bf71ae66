# Inverter planted in front of one register clock pin

read_db $::env(BGS_ODB)
set block [ord::get_db_block]

# Find the first flip-flop on a clock net
set target ""
foreach inst [$block getInsts] {
  if {![regexp {__(sdf|dfxtp|dfrtp)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
    set target $iterm
    break
  }
}
if {$target eq ""} {
  puts "odd_inversion: no register on a clock net"
  exit 1
}

# Put an inverter between the register and its leaf
set net [$target getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_1] fault_inverter]
set inverted [odb::dbNet_create $block fault_inverted_clock]
$inverted setSigType CLOCK
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$target disconnect
$target connect $inverted
$inverter setLocation {*}[[$target getInst] getLocation]
$inverter setPlacementStatus PLACED
puts "odd_inversion: inverter planted before [[$target getInst] getName]/CLK on [$net getName]"

write_db $::env(BGS_FAULT_ODB)
puts "odd_inversion: wrote $::env(BGS_FAULT_ODB)"
