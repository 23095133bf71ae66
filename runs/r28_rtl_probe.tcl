# Databases for the probes of r28's rtl error

read_db $::env(BGS_ODB)
set block [ord::get_db_block]
set probe $::env(BGS_PROBE)

# Bypass every buffer whose name matches, joining its loads to its input
proc bypass {block pattern} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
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
  default {
    puts "rtl_probe: unknown probe $probe"
    exit 1
  }
}
write_db $::env(BGS_PROBE_ODB)
