# Clock stage delay against span

if {![info exists ::env(OUT)]} {
  puts "stage_delay: OUT is not set"
  exit 1
}
file mkdir $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Wire rule clock_trunk: met3 and met4 at double width and spacing. The
# coupling part of setRC's capacitance (what the LEF's area and edge terms
# leave) is halved for double spacing, and the area term doubled for double
# width. A span is taken as half met3 and half met4.
set setrc [open $platform/setRC.tcl]
set setrc_text [read $setrc]
close $setrc
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set r_sum 0.0
set c_sum 0.0
foreach name {met3 met4} {
  set layer [$tech findLayer $name]
  regexp "set_layer_rc -layer $name -capacitance (\\S+) -resistance (\\S+)" $setrc_text -> setrc_c setrc_r
  set width [expr {double([$layer getWidth]) / $dbu}]
  set area [$layer getCapacitance]
  set edge [$layer getEdgeCapacitance]
  set coupling [expr {$setrc_c - ($area * $width + 2 * $edge)}]
  set c [expr {($area * 2 * $width + 2 * $edge + $coupling / 2) * 1e3}]
  set r [expr {[$layer getResistance] / (2 * $width)}]
  puts [format "stage_delay: %s default %.4f ohm/um %.4f fF/um, wide rule %.4f ohm/um %.4f fF/um" \
    $name [expr {$setrc_r * 1e3}] [expr {$setrc_c * 1e3}] $r $c]
  set r_sum [expr {$r_sum + $r}]
  set c_sum [expr {$c_sum + $c}]
}
set rule_r [expr {$r_sum / 2}]
set rule_c [expr {$c_sum / 2}]

# Second capacitance: what the r27 trace read on the routed wide-rule clk
# nets of 6_final.odb with sign-off's ss extraction (met1 and met2 access
# included)
set routed_c 0.1726
puts [format "stage_delay: span wire %.4f ohm/um, %.4f fF/um (rule) or %.4f fF/um (routed)" $rule_r $rule_c $routed_c]

# Stages: one clkinv_16, two clkinv_16 in parallel, one clkbuf_16. The
# timer takes each of two tied drivers as driving the whole line alone, so a
# pair is timed as one of its halves: one clkinv_16 driving a line of twice
# the resistance and half the capacitance into one inverter of each next
# pair. By symmetry no current crosses between the halves, so this is exact.
set kinds {inverter pair buffer}
array set kind_cells {inverter {clkinv_16 1} pair {clkinv_16 1} buffer {clkbuf_16 1}}
array set kind_split {inverter 1 pair 2 buffer 1}
array set kind_output {inverter Y pair Y buffer X}
array set kind_inverts {inverter 1 pair 1 buffer 0}
set spans {200 400 600 800 1000 1200 1500}
set fanouts {1 2}
set segments 20
set target_slew 0.22

# A stage's instances; returns the input pins and output pins
proc stage {name kind input output} {
  global kind_cells kind_output
  lassign $kind_cells($kind) cell count
  set inputs {}
  set outputs {}
  for {set index 0} {$index < $count} {incr index} {
    set instance ${name}_$index
    lappend ::verilog "  sky130_fd_sc_hd__$cell $instance (.A($input), .$kind_output($kind)($output));"
    lappend ::wires $input $output
    lappend inputs $instance:A
    lappend outputs $instance:$kind_output($kind)
  }
  lappend ::stage_pins($name) $inputs $outputs
  return [list $inputs $outputs]
}

# A distributed RC line from the driver pins to the load pins, all loads at
# the far end
proc line_spef {net drivers loads span c_per_um split} {
  global rule_r segments
  set r [expr {$rule_r * $split * $span / $segments}]
  set c [expr {$c_per_um * 1e-3 * $span / $segments / $split}]
  set text "*D_NET $net [format %.6g [expr {$c * $segments}]]\n*CONN\n"
  foreach pin $drivers {
    append text "*I $pin O\n"
  }
  foreach pin $loads {
    append text "*I $pin I\n"
  }
  append text "*CAP\n"
  set id 0
  for {set node 0} {$node <= $segments} {incr node} {
    set share [expr {$node == 0 || $node == $segments ? $c / 2 : $c}]
    append text "[incr id] $net:$node [format %.6g $share]\n"
  }
  append text "*RES\n"
  set id 0
  foreach pin $drivers {
    append text "[incr id] $pin $net:0 0.01\n"
  }
  for {set node 1} {$node <= $segments} {incr node} {
    append text "[incr id] $net:[expr {$node - 1}] $net:$node [format %.6g $r]\n"
  }
  foreach pin $loads {
    append text "[incr id] $net:$segments $pin 0.01\n"
  }
  return "$text*END\n\n"
}

proc spef_header {} {
  return "*SPEF \"ieee 1481-1999\"\n*DESIGN \"stages\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n"
}

# Build the chains. A set chain is a previous stage, the stage under test
# and its next stages; the previous stage's span is tuned below so that the
# tested stage sees target_slew. A repeated chain is four stages at the
# same span, the third one tested.
set verilog {}
set wires {}
set lines {}
set previous_nets [dict create]
set cases {}
foreach kind $kinds {
  foreach span $spans {
    foreach fanout $fanouts {
      foreach wire {rule routed} {
        set c_per_um [expr {$wire eq "rule" ? $rule_c : $routed_c}]
        foreach chain {set repeated} {
          set name ${kind}_${span}_${fanout}_${wire}_$chain
          set depth [expr {$chain eq "set" ? 3 : 5}]
          set input in
          for {set level 1} {$level <= $depth} {incr level} {
            set net ${name}_net$level
            lassign [stage ${name}_stage$level $kind $input $net] inputs drivers
            set loads {}
            if {$level < $depth} {
              set extra [expr {($chain eq "set" && $level == 1) ? 0 : $fanout - 1}]
              for {set index 0} {$index < $extra} {incr index} {
                lassign [stage ${name}_extra${level}_$index $kind $net ${name}_open${level}_$index] extra_inputs
                set loads [concat $loads $extra_inputs]
              }
              lassign $kind_cells($kind) cell count
              for {set index 0} {$index < $count} {incr index} {
                lappend loads ${name}_stage[expr {$level + 1}]_$index:A
              }
            }
            if {$chain eq "set" && $level == 1} {
              if {![dict exists $previous_nets $kind $wire]} {
                dict set previous_nets $kind $wire {}
              }
              dict set previous_nets $kind $wire [concat [dict get $previous_nets $kind $wire] [list [list $net $drivers $loads $c_per_um]]]
            } elseif {$level < $depth} {
              append lines [line_spef $net $drivers $loads $span $c_per_um $kind_split($kind)]
            }
            set input $net
          }
          lappend cases [list $kind $span $fanout $wire $chain $name [expr {$chain eq "set" ? 2 : 3}]]
        }
      }
    }
  }
}

# Write the netlist and parasitics
set wires [lsort -unique [lsearch -all -inline -not -exact $wires in]]
set file [open $::env(OUT)/stages.v w]
puts $file "module stages (in);\n  input in;"
foreach wire $wires {
  puts $file "  wire $wire;"
}
puts $file [join $verilog \n]
puts $file "endmodule"
close $file
set file [open $::env(OUT)/stages.spef w]
puts -nonewline $file "[spef_header]$lines"
close $file

puts "stage_delay: [llength $cases] chains"
read_verilog $::env(OUT)/stages.v
link_design stages
create_clock -name virtual -period 10
set_input_delay 0 -clock virtual [get_ports in]
set_input_transition $target_slew [get_ports in]
read_spef $::env(OUT)/stages.spef

# Slew and arrival of one transition at a pin
proc pin_value {pin what edge} {
  return [get_property [get_pins [string map {: /} $pin]] ${what}_max_$edge]
}

# Tune the previous stage's span by halving, one kind and wire at a time
dict for {kind by_wire} $previous_nets {
  dict for {wire nets} $by_wire {
    set low 0.0
    set high 3000.0
    for {set step 0} {$step < 14} {incr step} {
      set span [expr {($low + $high) / 2}]
      set text [spef_header]
      foreach entry $nets {
        lassign $entry net drivers loads c_per_um
        append text [line_spef $net $drivers $loads $span $c_per_um $kind_split($kind)]
      }
      set file [open $::env(OUT)/previous.spef w]
      puts -nonewline $file $text
      close $file
      read_spef $::env(OUT)/previous.spef
      set probe [lindex [dict get $by_wire $wire] 0 2 0]
      set slew [expr {max([pin_value $probe slew rise], [pin_value $probe slew fall])}]
      if {$slew > $target_slew} {
        set high $span
      } else {
        set low $span
      }
    }
    puts [format "stage_delay: %s, %s wire, previous stage over %.0f um gives %.3f ns" $kind $wire $span $slew]
  }
}

# Measure the tested stage of every chain: delay from its input to the next
# stage's input, mean over both input edges, and the worst slew at each end
puts [format "%-9s %6s %4s %-7s %-9s %8s %8s %8s %8s" kind span_um fan wire chain in_slew delay rf_delay far_slew]
foreach case $cases {
  lassign $case kind span fanout wire chain name level
  set input [lindex $stage_pins(${name}_stage$level) 0 0]
  set next [lindex $stage_pins(${name}_stage[expr {$level + 1}]) 0 0]
  set delays {}
  foreach edge {rise fall} {
    set far_edge $edge
    if {$kind_inverts($kind)} {
      set far_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    lappend delays [expr {[pin_value $next arrival $far_edge] - [pin_value $input arrival $edge]}]
  }
  set in_slew [expr {max([pin_value $input slew rise], [pin_value $input slew fall])}]
  set far_slew [expr {max([pin_value $next slew rise], [pin_value $next slew fall])}]
  puts [format "%-9s %6d %4d %-7s %-9s %8.3f %8.3f %8s %8.3f" $kind $span $fanout $wire $chain $in_slew \
    [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}] [format %.3f/%.3f {*}$delays] $far_slew]
}
puts "stage_delay: done"
