// Intake prediction registers

module bgs_intake_pred (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         pred_we,
    input  wire [2:0]   pred_index,
    input  wire [31:0]  pred_data,
    output wire [255:0] pred
);

    // Give each coefficient its own clock gate
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : coefficient
            wire gclk;
            reg [31:0] value;

            bgs_clock_gate u_gate (
                .clk(clk),
                .en(pred_we & (pred_index == i)),
                .scan_en(scan_en),
                .gclk(gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else begin
                    value <= pred_data;
                end
            end

            assign pred[32*i +: 32] = value;
        end
    endgenerate

endmodule
