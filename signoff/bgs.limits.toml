# Cesme-BGS background synthesizer: the specification's limits for the block level "bgs"
kind = "block"
kit = "sky130hd"
cells = 74000                      # ceiling: twice the planned 37,000 cells

[limits]
ir_drop_pct = 2                    # per rail, with 8 mW in every SRAM

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

[power]
corner = "ss_100C_1v60"            # the targets' corner
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0 }

[timing]
max_delay_ns = 10.0                # bound on clk/hclk crossings and asynchronous inputs

# Functional mode: core clock 78 MHz, AHB-Lite fabric clock 50 MHz (asynchronous)
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.385]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift mode: every clock port at 20 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets in functional mode, as percent of the port's clock period
[[timing.port]]
name = ["vec_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Every other port (clocks, resets, irq, scan) in every mode, and all ports in shift mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Sustained rate of both passes together, from the bench's workload run (FIGURE msample_per_s)
[[goal]]
figure = "bench_msample_per_s"
min = 187.0

# Outline: 46% utilization (cells, macros and taps over the core) of the
# final area of run r22, after the fill-path change that the throughput goal
# required: cells 1,065,930 um2 (sign-off's cell_area_um2), the 68,870 um2
# more that r22's 49.09% counts, taken as taps and scaled with the core
# outside the macros (1.65% of it), and macros 1,804,117 um2. That gives a core of
# 3,099.3 x 2,066.2 um at 1.5:1, and a die of 3,123.3 x 2,090.2 um with a
# 12 um margin. (At RTL freeze the same rule gave 6,070,000 um2 from run
# r17's smaller area.)
[[goal]]
figure = "die_area_um2"
max = 6530000
