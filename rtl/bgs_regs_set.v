// Configuration set

module bgs_regs_set (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         load,
  input  wire [416:0] d,
  output reg  [416:0] q
);

  wire set_clk;

  bgs_clock_gate u_gate (.clk(clk), .en(load), .scan_en(scan_en), .gclk(set_clk));

  always @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 417'd0;
    end else begin
      q <= d;
    end
  end

endmodule
