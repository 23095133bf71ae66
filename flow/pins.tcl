# Pin placement by side

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]

# Find the pins of a group by name pattern
proc bgs_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

# South: AXI4 east of the tile banks, where its queues and the panorama
# writer sit, with R nearest the banks and W, AR, AW and B beyond it; reset
# under the last bank. The south strip under the banks is left to the fill
# and write buses, because a write buffer placed there to meet W pins under
# the banks overflowed global routing (run r07). flow/macros.tcl constrains
# clk to the channel between banks 2 and 3 once the banks stand.
set_io_pin_constraint -region bottom:[expr {0.57 * $die_width}]-[expr {0.60 * $die_width}] -pin_names {rst_n}
set_io_pin_constraint -region bottom:[expr {0.66 * $die_width}]-[expr {0.80 * $die_width}] -pin_names [bgs_pins {m_axi_r*}]
set_io_pin_constraint -region bottom:[expr {0.80 * $die_width}]-[expr {0.98 * $die_width}] -pin_names [bgs_pins {m_axi_w* m_axi_ar* m_axi_aw* m_axi_b*}]

# East: vector input, constrained by flow/macros.tcl to the channel between
# the sums array and the vector store once they stand

# West: reference output at the north end, where the ECO keeps its registers
set_io_pin_constraint -region left:[expr {0.80 * $die_height}]-[expr {0.96 * $die_height}] -pin_names [bgs_pins {ref_*}]

# North: AHB-Lite, interrupt, its clock and reset, and test
set_io_pin_constraint -region top:[expr {0.35 * $die_width}]-[expr {0.70 * $die_width}] -pin_names [bgs_pins {ahb_* irq hclk hresetn}]
set_io_pin_constraint -region top:[expr {0.72 * $die_width}]-[expr {0.85 * $die_width}] -pin_names [bgs_pins {scan_* test_mode}]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 1.0
