# Clock net slews of a placed or globally routed database

set corner $::env(BGS_CORNER)
set liberty [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80} $corner]
read_db $::env(BGS_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$liberty.lib
foreach view [glob $::env(BGS_VIEWS)/*_TT_1p8V_25C.lib] {
  read_liberty $view
}
set ::clock_tree_built 1
read_sdc [file dirname [file dirname [file normalize [info script]]]]/flow/bgs.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[grt::have_routes]} {
  puts "clock_slews: parasitics from global routing"
  estimate_parasitics -global_routing
} else {
  puts "clock_slews: parasitics from placement"
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Collect the slew at every input pin of a clock net
set block [ord::get_db_block]
set pins {}
set registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      puts "clock_slews: no timing pin for [[$iterm getInst] getName]"
      exit 1
    }
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    lappend pins [list $slew [get_full_name $pin] [$net getName]]
    set master [[$iterm getInst] getMaster]
    if {([$master isSequential] && ![string match "*dlclkp*" [$master getName]]) || [$master isBlock]} {
      lappend registers [list $slew [get_full_name $pin]]
    }
  }
}
set pins [lsort -real -decreasing -index 0 $pins]
set registers [lsort -real -decreasing -index 0 $registers]
puts [format "clock_slews: %s, %d clock net input pins, worst %.3f ns at %s on %s" $corner \
  [llength $pins] {*}[lindex $pins 0]]
foreach limit {0.15 0.5 0.75 1.0} {
  set count 0
  foreach item $pins {
    if {[lindex $item 0] > $limit} {
      incr count
    }
  }
  set register_count 0
  foreach item $registers {
    if {[lindex $item 0] > $limit} {
      incr register_count
    }
  }
  puts [format "clock_slews: %s, over %.2f ns: %d clock net pins, %d flip-flop and SRAM clock pins" $corner $limit $count $register_count]
}
puts [format "clock_slews: %s, worst flip-flop or SRAM clock pin %.3f ns at %s" $corner {*}[lindex $registers 0]]
foreach item [lrange $pins 0 4] {
  puts [format "  %.3f ns  %s  (%s)" {*}$item]
}
