# Trace, pass by pass, the register bits of the lane and the span mapper
# through a synthesis that follows the flow's script: the synth command's
# coarse and fine passes one at a time with every module kept (as the flow's
# netlist keeps bgs_lane and bgs_mapper_span), then the flow's own steps
# after it (the flow's wire renaming left out, ABC with its default script).
# After each pass it writes the two modules to snap_NN.json and a line to
# snaps.txt in the current folder; runs/r29_register_bits.py reads them.
#
#   yosys -q -l trace.log -c runs/r29_register_bits.tcl -- RTLIL LIBERTY
#
# RTLIL is the flow's 1_1_yosys_canonicalize.rtlil, LIBERTY the kit's
# sky130_fd_sc_hd__ss_100C_1v60.lib.
yosys -import
set rtlil [lindex $argv 0]
set lib [lindex $argv 1]
read_rtlil $rtlil
hierarchy -check -top bgs
set n 0
proc snap {label} {
  global n
  incr n
  yosys log "TRACE-SNAPSHOT $n $label"
  select -none
  select bgs_lane bgs_mapper_span
  write_json -selected [format "snap_%02d.json" $n]
  select -clear
  set f [open snaps.txt a]; puts $f "$n $label"; close $f
}

foreach p {proc check opt_expr opt_clean check {opt -nodffe -nosdff} fsm opt wreduce peepopt opt_clean alumacc share opt {memory -nomap} opt_clean} {
  yosys {*}$p; snap "coarse: $p"
}
keep_hierarchy
foreach p {{opt -fast -full} memory_map {opt -full} techmap {opt -fast} abc {opt -fast}} {
  yosys {*}$p; snap "fine: $p"
}
foreach p {{opt -purge} extract_fa techmap {opt -fast -purge}} {
  yosys {*}$p; snap "flow: $p"
}
dfflibmap -liberty $lib; snap "flow: dfflibmap"
opt; snap "flow: opt"
setundef -zero
abc -liberty $lib; snap "flow: abc"
splitnets; opt_clean -purge; snap "flow: opt_clean -purge"
