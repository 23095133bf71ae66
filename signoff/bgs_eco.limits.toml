# Cesme-BGS background synthesizer: the late change's limits for the ECO revision "bgs_eco"
# Included ahead of signoff/bgs.limits.toml, so that these port entries bind first
kind = "block"
kit = "sky130hd"

# Reference output at 50% of the clk period; ref_ready keeps its 40% input delay
[[timing.port]]
name = ["ref_valid", "ref_first", "ref_last", "ref_data*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# AXI4 read channel inputs at 55%; m_axi_rready stays an output at 45%
[[timing.port]]
name = ["m_axi_arready", "m_axi_rvalid", "m_axi_rdata*", "m_axi_rid*", "m_axi_rresp*", "m_axi_rlast"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Frozen since the base revision's routed database: the clock tree, the
# macros and the grid's met5 straps and their vias, and the place of every
# cell. Only the ref_* pins move; the ECO adds cells and resizes cells in
# place.
[frozen]
start = "build/flow/results/sky130hd/bgs/base/6_final.odb"
keep = ["clock_tree", "logic", "ports", "outline", "pins", "placement"]
layers = ["met5", "via4"]
except = ["ref_*"]
reason = "the ref_* pins move to the north edge"
