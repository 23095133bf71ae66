# Read a SPEF with the hierarchy divider that its header declares.
#
# Sign-off's extraction writes DIVIDER |, and the flat netlist has net names
# with a / of their own (Yosys names the nets of an inlined function after
# the source file's path). Read with the default divider /, the reader
# splits those names and drops their parasitics with STA-1650. Sign-off's
# SPEF names match sign-off's copy of the database (layout/final.odb), in
# which a / inside a name stands unescaped; the flow's 6_final.odb escapes
# it, so that SPEF goes with that copy only. The divider goes back to / so
# that later pin names read as before.
proc bgs_read_spef {file args} {
  set divider /
  set spef [open $file]
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "*D_NET*" $line]} break
  }
  close $spef
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} {
    error $message
  }
}
