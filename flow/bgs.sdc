# bgs constraints

# Mode: func (default in the flow) or shift
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::env(BGS_MODE)]} {
  set mode $::env(BGS_MODE)
}

if {$mode eq "shift"} {
  set clk_period 50.0
  set hclk_period 50.0
  set clk_setup_uncertainty 1.5
  set hclk_setup_uncertainty 1.5
} else {
  set clk_period 12.82
  set hclk_period 20.0
  set clk_setup_uncertainty 0.385
  set hclk_setup_uncertainty 0.6
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls are held by case analysis in sign-off; the flow leaves them
# free so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    # Shift mode holds both scan controls high
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Functional mode holds both scan controls low
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Derates: 5% on cells and nets, 10% on the SRAMs, which have only a
# typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM views limit input slew to 0.04 ns, which no cell meets, so the
# run-time views drop it and the library's 1.5 ns is set here for every pin
set_max_transition 1.5 [current_design]

# Clock nets are held to half of the library's limit, so that antenna
# diodes added after repair stay inside it ("Specification of bgs", section
# "Clock tree")
set_max_transition -clock_path 0.75 [get_clocks {clk hclk}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Budget fractions of the port's clock period
if {$mode eq "shift"} {
  set vec_pct 0.40
  set axi_pct 0.40
  set ref_pct 0.40
  set ahb_pct 0.40
} else {
  set vec_pct 0.40
  set axi_pct 0.45
  set ref_pct 0.40
  set ahb_pct 0.50
}

# clk: vector input
set vec_inputs [get_ports {vec_valid vec_data[*] vec_last}]
set_input_delay {*}$clk_outside -max [expr {$vec_pct * $clk_period}] $vec_inputs
set_input_delay {*}$clk_outside -min 0.0 $vec_inputs
set_output_delay {*}$clk_outside -max [expr {$vec_pct * $clk_period}] [get_ports vec_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports vec_ready]

# clk: reference output
set ref_outputs [get_ports {ref_valid ref_data[*] ref_first ref_last}]
set_output_delay {*}$clk_outside -max [expr {$ref_pct * $clk_period}] $ref_outputs
set_output_delay {*}$clk_outside -min 0.0 $ref_outputs
set_input_delay {*}$clk_outside -max [expr {$ref_pct * $clk_period}] [get_ports ref_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports ref_ready]

# clk: AXI4 master
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awcache[*] m_axi_awprot[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$clk_outside -max [expr {$axi_pct * $clk_period}] $axi_inputs
set_input_delay {*}$clk_outside -min 0.0 $axi_inputs
set_output_delay {*}$clk_outside -max [expr {$axi_pct * $clk_period}] $axi_outputs
set_output_delay {*}$clk_outside -min 0.0 $axi_outputs

# hclk: AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_outside -max [expr {$ahb_pct * $hclk_period}] $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max [expr {$ahb_pct * $hclk_period}] $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs
set_output_delay {*}$hclk_outside -max [expr {0.40 * $hclk_period}] [get_ports irq]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports irq]

# hclk: AHB reset, timed with recovery and removal
set_input_delay {*}$hclk_outside -max [expr {0.40 * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# Scan: chains 0 to 6 on clk, chain 7 on hclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
# The flow leaves the test controls free, and they reach registers of both
# clocks. Each clock times them against its own input delay, and the copy
# launched by the other clock is cut, because they are static in capture.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$hclk_outside -max [expr {0.40 * $hclk_period}] -add_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$hclk_outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]
  set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through [get_ports {scan_en test_mode}] -to [get_clocks clk]
}
set_input_delay {*}$hclk_outside -max [expr {0.40 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max [expr {0.40 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and hclk go only through two-stage synchronizers and
# bundled data that the AHB side loads with each request and holds until the
# next one, so the bound is a maximum delay and the hold check is cut.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous and reaches only the reset synchronizers and, in test
# mode, their bypass, so it keeps a bound and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
