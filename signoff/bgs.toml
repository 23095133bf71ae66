# Sign-off configuration of bgs
include = ["signoff/bgs.limits.toml", "signoff/bgs.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/bgs/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/bgs/base/6_final.odb"
gds = "build/flow/results/sky130hd/bgs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/bgs.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bgs.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Clock-domain crossings between hclk and clk, and the resets

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ahb_released", "u_regs.u_ahb.req", "u_regs.u_core.ack", "u_regs.u_event_axi_error.raised", "u_regs.u_event_axi_error.taken", "u_regs.u_event_frame_done.raised", "u_regs.u_event_frame_done.taken", "u_regs.u_event_solve_failed.raised", "u_regs.u_event_solve_failed.taken"]
reason = "the AHB side's registered reset state, the toggle request and acknowledge of the register crossing, and the toggle handshakes of the three interrupt events, each into a two-stage synchronizer"


[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the synchronized core reset also clears the AHB side's copy of the core ready flag, released through its own synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.hold_cfg", "u_regs.u_ahb.req_index", "u_regs.u_ahb.req_start", "u_regs.u_ahb.req_write"]
reason = "the AHB side loads the configuration copy, the START bit, the register index and the access kind when it raises the request and holds them until it raises the next one, which waits for the acknowledge to fall, and the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.resp_error", "u_regs.u_core.resp_data"]
reason = "the core holds the response from the acknowledge toggle until the next request, and the AHB side reads it only on the synchronized acknowledge"

# The SRAMs' Liberty limits their input slew to 0.04 ns, which no cell of the
# kit meets; the flow repairs these pins to the library's 1.5 ns instead
[[timing.macro_pin]]
name = ["u_cache/u_bank*/u_macro/*", "u_intake/u_vector_store/u_macro/*", "u_solver/u_sums_*/u_macro/*"]
reason = "the kit's SRAM view limits every input to 0.04 ns of slew, below what any driver of the kit gives at the macro's pin capacitance"

# Ports that the interface fixes or leaves unused

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arburst", "m_axi_arcache", "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_arlen", "m_axi_arprot", "m_axi_arsize", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awburst", "m_axi_awcache", "m_axi_awid", "m_axi_awlen", "m_axi_awprot", "m_axi_awsize", "m_axi_wstrb"]
reason = "the AXI interface fixes them: 16-byte beats in INCR bursts of one length, normal non-secure data accesses, read IDs 0 and 1, write ID 0, write-backs of whole 64-byte tile rows with every strobe set"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "m_axi_bid", "m_axi_bresp[0]", "m_axi_rid[1]", "m_axi_rid[2]", "m_axi_rid[3]", "m_axi_rlast", "m_axi_rresp[0]"]
reason = "word registers decode no byte address, the slave ignores burst and protection, htrans[1] alone tells a transfer, the master uses one write ID and read IDs 0 and 1, response bit 1 alone marks SLVERR and DECERR, and the read unit counts the beats of its fixed-length bursts"
