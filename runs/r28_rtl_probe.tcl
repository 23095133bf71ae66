# Databases for the probes of r28's rtl error

read_db $::env(BGS_ODB)
set block [ord::get_db_block]
set probe $::env(BGS_PROBE)

# Bypass every buffer whose name matches (and, with buffers_only, whose
# master is a buffer), joining its loads to its input
proc bypass {block pattern {buffers_only 0}} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    if {$buffers_only && ![regexp {__(buf|clkbuf|bufbuf|dlygate4sd[0-9]+|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    # A buffer that drives a port stays, so that the port keeps its driver
    if {[llength [$out_net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

# Replace a clock buffer by two clkinv_16 in series
proc invert_twice {block buffer} {
  set name [$buffer getName]
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm X] getNet]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
  set middle [odb::dbNet_create $block ${name}_inverted]
  $middle setSigType CLOCK
  set first [odb::dbInst_create $block $master ${name}_inv1]
  set second [odb::dbInst_create $block $master ${name}_inv2]
  foreach inst [list $first $second] {
    foreach {pin net} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
      [$inst findITerm $pin] connect [$block findNet $net]
    }
    $inst setLocation {*}[$buffer getLocation]
    $inst setPlacementStatus PLACED
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  odb::dbInst_destroy $buffer
  [$first findITerm A] connect $in_net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $out_net
}

# Give every instance of one master another master with the same pins
proc swap {block from to} {
  set master [[ord::get_db] findMaster $to]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $master
      incr swapped
    }
  }
  return $swapped
}

# The instance that a line of a list names; a name with brackets is looked
# up escaped too, as the database may hold it
proc listed_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    puts "rtl_probe: no instance $name"
    exit 1
  }
  return $inst
}

switch $probe {
  trunk_inverters {
    # Replace every buffer of release 1.0's clk trunk by an inverter pair
    set replaced 0
    foreach inst [$block getInsts] {
      if {[regexp {^(clkbuf_pin_clk|clk_(spine|row).*)$} [$inst getName]]} {
        invert_twice $block $inst
        incr replaced
      }
    }
    puts "rtl_probe: $replaced trunk buffers replaced by inverter pairs"
  }
  pin_inverters {
    # Replace the pin buffer by two inverters in series (E1)
    invert_twice $block [$block findInst clkbuf_pin_clk]
    puts "rtl_probe: pin buffer replaced by two inverters"
  }
  padding {
    puts "rtl_probe: [bypass $block {^clock_delay_[0-9]+$}] padding buffers bypassed"
  }
  leaves {
    puts "rtl_probe: [bypass $block {^clock_leaf[0-9]+$}] leaf buffers bypassed"
  }
  heads {
    puts "rtl_probe: [bypass $block {^clk_(group|macro)[0-9]+$}] head buffers bypassed"
  }
  gate_copies {
    # Merge each gate copy into its original gate
    set merged 0
    foreach inst [$block getInsts] {
      if {![regexp {^(.*)_part[0-9]+$} [$inst getName] -> original]} continue
      if {![string match "*sdlclkp*" [[$inst getMaster] getName]]} continue
      set target [[[$block findInst $original] findITerm GCLK] getNet]
      set net [[$inst findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $target
      }
      odb::dbInst_destroy $inst
      incr merged
    }
    puts "rtl_probe: $merged gate copies merged"
  }
  rename_nets {
    # Names only: every net that the flow named netN or Yosys _N_ gets a new name
    set renamed 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {[regexp {^net[0-9]+$} $name] || [regexp {^_[0-9]+_$} $name]} {
        $net rename "r${name}x"
        incr renamed
      }
    }
    puts "rtl_probe: $renamed nets renamed"
  }
  rename_insts {
    # Names only: every Yosys or repair instance name gets a new name
    set renamed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[regexp {^_[0-9]+_$} $name]
          || [regexp {^(rebuffer|split|hold|place|input|output|wire|max_length|clone)[0-9]+$} $name]} {
        $inst rename "r${name}x"
        incr renamed
      }
    }
    puts "rtl_probe: $renamed instances renamed"
  }
  swap_bufbuf {
    # The 16 bufbuf_16 on the scan enable's tree, which release 1.0 lacks, become buf_16
    puts "rtl_probe: [swap $block sky130_fd_sc_hd__bufbuf_16 sky130_fd_sc_hd__buf_16] cells swapped"
  }
  swap_data {
    # The data cells of sizes that release 1.0 lacks or has fewer of become the smaller size
    set swapped [swap $block sky130_fd_sc_hd__a32o_4 sky130_fd_sc_hd__a32o_2]
    incr swapped [swap $block sky130_fd_sc_hd__mux4_4 sky130_fd_sc_hd__mux4_2]
    puts "rtl_probe: $swapped cells swapped"
  }
  clk_tree_removed {
    # Every buffer and inverter from the clk pin to the sinks taken out, the sinks
    # (gates, registers, SRAM pins) joined to the pin's net; every sink sees an
    # even number of inversions, so each keeps its clock edge
    set root [[$block findBTerm clk] getNet]
    set sinks {}
    set cells {}
    set frontier [list $root]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clkbuf|buf|bufbuf|clkinv|inv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$} [[$inst getMaster] getName]]} {
          lappend cells $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend frontier [$out getNet]
            }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $root
    }
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
    }
    puts "rtl_probe: [llength $cells] clk tree cells removed, [llength $sinks] sinks on the pin's net"
  }
  extra_buffers {
    # A change with no function: BGS_BUFFERS buffers in series ahead of the
    # output port m_axi_awvalid, placed at its driver
    set port_net [[$block findBTerm m_axi_awvalid] getNet]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set driver {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set location [[$driver getInst] getLocation]
    for {set i 0} {$i < $::env(BGS_BUFFERS)} {incr i} {
      set net [odb::dbNet_create $block probe_buffer${i}_net]
      set inst [odb::dbInst_create $block $master probe_buffer$i]
      foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
        [$inst findITerm $pin] connect [$block findNet $supply]
      }
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      $driver disconnect
      $driver connect $net
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $port_net
      set driver [$inst findITerm X]
    }
    puts "rtl_probe: $::env(BGS_BUFFERS) buffers ahead of m_axi_awvalid"
  }
  hold_buffers {
    puts "rtl_probe: [bypass $block {(^|/)hold[0-9]+$} 1] hold buffers bypassed"
  }
  repair_buffers {
    puts "rtl_probe: [bypass $block {(^|/)(rebuffer|split|wire|max_cap|load_slew|place|input|output)[0-9]+$} 1] repair and input buffers bypassed"
  }
  diodes {
    set removed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "rtl_probe: $removed antenna diodes removed"
  }
  one_clkbuf_1 {
    # A change with no function: the first clkbuf_2 of the database becomes a
    # clkbuf_1, the one type that r26's passing databases hold and none of
    # the failing ones does
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_2"} {
        $inst swapMaster $master
        puts "rtl_probe: [$inst getName] is now a clkbuf_1"
        break
      }
    }
  }
  no_clkbuf_1 {
    puts "rtl_probe: [swap $block sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2] clkbuf_1 became clkbuf_2"
  }
  resize_list {
    # Each line of BGS_LIST names an instance and the master it takes
    # (runs/r28_resize_list.py)
    set db [ord::get_db]
    set resized 0
    set list [open $::env(BGS_LIST)]
    while {[gets $list line] >= 0} {
      if {[string match "#*" $line]} continue
      lassign $line name master
      set inst [listed_inst $block $name]
      $inst swapMaster [$db findMaster $master]
      incr resized
    }
    close $list
    puts "rtl_probe: $resized cells resized"
  }
  pin_swaps {
    # Each line of BGS_LIST names an instance and two of its input pins,
    # whose nets trade places (inputs of equal role, so no function changes)
    set swapped 0
    set list [open $::env(BGS_LIST)]
    while {[gets $list line] >= 0} {
      if {[string match "#*" $line]} continue
      lassign $line name first second
      set inst [listed_inst $block $name]
      set a [$inst findITerm $first]
      set b [$inst findITerm $second]
      set net_a [$a getNet]
      set net_b [$b getNet]
      $a disconnect
      $b disconnect
      $a connect $net_b
      $b connect $net_a
      incr swapped
    }
    close $list
    puts "rtl_probe: $swapped pin pairs swapped"
  }
  default {
    puts "rtl_probe: unknown probe $probe"
    exit 1
  }
}
write_db $::env(BGS_PROBE_ODB)
