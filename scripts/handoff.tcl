# Hand-off views of bgs

# One session writes one corner's Liberty, from that corner's SPEF
# (BGS_SPEF), because with several corners loaded the fast view takes the
# slow clock-to-output and hides hold misses at the chip level. BGS_CORNER
# empty writes the LEF, netlist and SDC instead.
set corner $::env(BGS_CORNER)
set out $::env(BGS_HANDOFF)
set sdc [expr {[info exists ::env(BGS_SDC)] ? $::env(BGS_SDC) : "flow/bgs.sdc"}]

# Load the routed block
read_db $::env(BGS_ODB)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {$corner eq ""} {
  read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
} else {
  read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
}
foreach view [glob $::env(BGS_VIEWS)/*.lib] {
  read_liberty $view
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func

# Silence the warning that clk and hclk have no common period, which every
# path search repeats, because the two clocks are asynchronous
suppress_message STA 1010

# Read the constraints. A Liberty session drops the SDC's input drivers,
# because write_timing_model would count the buf_4 of set_driving_cell into
# every input arc and clock tree path, and set_input_transition does not
# take it away.
if {$corner ne ""} {
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
}
read_sdc $sdc
if {$corner ne ""} {
  source scripts/read_spef.tcl
  bgs_read_spef $::env(BGS_SPEF)
}
set_propagated_clock [all_clocks]

# Write the abstract, netlist and constraints
if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $out/bgs.lef
  write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $out/bgs.v
  write_sdc -no_timestamp $out/bgs.sdc
  puts "handoff: LEF, netlist and SDC written to $out"

  # List the ports for the read-back
  set list_file [open $out/logs/ports.txt w]
  foreach terminal [[ord::get_db_block] getBTerms] {
    puts $list_file [$terminal getName]
  }
  close $list_file
  exit
}

# Write the timing model
write_timing_model -library_name bgs_$corner $out/bgs_$corner.lib
puts "handoff: $out/bgs_$corner.lib written"

# List the ports that the model must time: those with a timed path. A port
# held by case analysis (test_mode, scan_en in func mode), tied off or left
# unread has none.
set timed {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min_max]
  } else {
    set paths [find_timing_paths -to $port -path_delay min_max]
  }
  if {[llength $paths] > 0} {
    lappend timed [get_full_name $port]
  }
}
set list_file [open $out/logs/timed_$corner.txt w]
puts $list_file [join [lsort -dictionary $timed] "\n"]
close $list_file
puts "handoff: [llength $timed] timed ports"
