// Filter lane

module bgs_lane (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire [7:0] pcfg_bg_thresh,
    input  wire [3:0] pcfg_alpha,
    input  wire       lane_valid,
    input  wire [7:0] lane_s00,
    input  wire [7:0] lane_s01,
    input  wire [7:0] lane_s10,
    input  wire [7:0] lane_s11,
    input  wire [3:0] lane_fx,
    input  wire [3:0] lane_fy,
    input  wire [7:0] lane_p,
    input  wire       lane_inside,
    input  wire       lane_update,
    input  wire       lane_first,
    input  wire       lane_last,
    output wire       out_valid,
    output wire [7:0] out_sample,
    output wire       out_first,
    output wire       out_last,
    output wire       out_update
);

    // Three-input carry-save adder, sum in the low half and carry in the high half
    function [31:0] compress;
        input [15:0] a;
        input [15:0] b;
        input [15:0] c;
        begin
            compress[15:0] = a ^ b ^ c;
            compress[31:16] = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
        end
    endfunction

    // Stage valids
    reg horizontal_valid;
    reg vertical_valid;
    reg filter_valid;
    reg blend_valid;
    reg update_valid;

    // Horizontal weights as operands: s0 * (16 - fx) + s1 * fx = s0 + sum of (fx[j] ? s1 : s0) << j
    wire [7:0] top_pick0 = lane_fx[0] ? lane_s01 : lane_s00;
    wire [7:0] top_pick1 = lane_fx[1] ? lane_s01 : lane_s00;
    wire [7:0] top_pick2 = lane_fx[2] ? lane_s01 : lane_s00;
    wire [7:0] top_pick3 = lane_fx[3] ? lane_s01 : lane_s00;
    wire [7:0] bottom_pick0 = lane_fx[0] ? lane_s11 : lane_s10;
    wire [7:0] bottom_pick1 = lane_fx[1] ? lane_s11 : lane_s10;
    wire [7:0] bottom_pick2 = lane_fx[2] ? lane_s11 : lane_s10;
    wire [7:0] bottom_pick3 = lane_fx[3] ? lane_s11 : lane_s10;

    // Reduce each row to sum and carry
    wire [31:0] top_level1 = compress({8'd0, lane_s00}, {8'd0, top_pick0}, {7'd0, top_pick1, 1'b0});
    wire [31:0] top_level2 = compress(top_level1[15:0], top_level1[31:16], {6'd0, top_pick2, 2'b0});
    wire [31:0] top_level3 = compress(top_level2[15:0], top_level2[31:16], {5'd0, top_pick3, 3'b0});
    wire [31:0] bottom_level1 = compress({8'd0, lane_s10}, {8'd0, bottom_pick0}, {7'd0, bottom_pick1, 1'b0});
    wire [31:0] bottom_level2 = compress(bottom_level1[15:0], bottom_level1[31:16], {6'd0, bottom_pick2, 2'b0});
    wire [31:0] bottom_level3 = compress(bottom_level2[15:0], bottom_level2[31:16], {5'd0, bottom_pick3, 3'b0});

    // Horizontal stage registers
    wire horizontal_clk;
    reg [11:0] top_sum;
    reg [11:0] top_carry;
    reg [11:0] bottom_sum;
    reg [11:0] bottom_carry;
    reg [3:0] horizontal_fy;
    reg [7:0] horizontal_p;
    reg horizontal_inside;
    reg horizontal_update;
    reg horizontal_first;
    reg horizontal_last;

    bgs_clock_gate u_gate_horizontal (.clk(clk), .en(lane_valid), .scan_en(scan_en), .gclk(horizontal_clk));

    always @(posedge horizontal_clk) begin
        top_sum <= top_level3[11:0];
        top_carry <= top_level3[27:16];
        bottom_sum <= bottom_level3[11:0];
        bottom_carry <= bottom_level3[27:16];
        horizontal_fy <= lane_fy;
        horizontal_p <= lane_p;
        horizontal_inside <= lane_inside;
        horizontal_update <= lane_update;
        horizontal_first <= lane_first;
        horizontal_last <= lane_last;
    end

    // Vertical operands, each row kept as sum and carry
    wire [11:0] pick_sum0 = horizontal_fy[0] ? bottom_sum : top_sum;
    wire [11:0] pick_carry0 = horizontal_fy[0] ? bottom_carry : top_carry;
    wire [11:0] pick_sum1 = horizontal_fy[1] ? bottom_sum : top_sum;
    wire [11:0] pick_carry1 = horizontal_fy[1] ? bottom_carry : top_carry;
    wire [11:0] pick_sum2 = horizontal_fy[2] ? bottom_sum : top_sum;
    wire [11:0] pick_carry2 = horizontal_fy[2] ? bottom_carry : top_carry;
    wire [11:0] pick_sum3 = horizontal_fy[3] ? bottom_sum : top_sum;
    wire [11:0] pick_carry3 = horizontal_fy[3] ? bottom_carry : top_carry;

    // Reduce eleven operands with the rounding constant in five levels
    wire [31:0] vertical_a = compress({4'd0, top_sum}, {4'd0, top_carry}, {4'd0, pick_sum0});
    wire [31:0] vertical_b = compress({4'd0, pick_carry0}, {3'd0, pick_sum1, 1'b0}, {3'd0, pick_carry1, 1'b0});
    wire [31:0] vertical_c = compress({2'd0, pick_sum2, 2'b0}, {2'd0, pick_carry2, 2'b0}, {1'd0, pick_sum3, 3'b0});
    wire [31:0] vertical_d = compress(vertical_a[15:0], vertical_a[31:16], vertical_b[15:0]);
    wire [31:0] vertical_e = compress(vertical_b[31:16], vertical_c[15:0], vertical_c[31:16]);
    wire [31:0] vertical_f = compress(vertical_d[15:0], vertical_d[31:16], vertical_e[15:0]);
    wire [31:0] vertical_g = compress(vertical_e[31:16], {1'd0, pick_carry3, 3'b0}, 16'd128);
    wire [31:0] vertical_h = compress(vertical_f[15:0], vertical_f[31:16], vertical_g[15:0]);
    wire [31:0] vertical_i = compress(vertical_h[15:0], vertical_h[31:16], vertical_g[31:16]);

    // Vertical stage registers. The carry half of vertical_i is zero in its
    // five low bits, so the sum's five low bits never carry into the filtered
    // sample, and the sum's bit 15 is zero: each register holds only the bits
    // that the sample reads
    wire vertical_clk;
    reg [14:5] vertical_sum;
    reg [15:5] vertical_carry;
    reg [7:0] vertical_p;
    reg vertical_inside;
    reg vertical_update;
    reg vertical_first;
    reg vertical_last;

    bgs_clock_gate u_gate_vertical (.clk(clk), .en(horizontal_valid), .scan_en(scan_en), .gclk(vertical_clk));

    always @(posedge vertical_clk) begin
        vertical_sum <= vertical_i[14:5];
        vertical_carry <= vertical_i[31:21];
        vertical_p <= horizontal_p;
        vertical_inside <= horizontal_inside;
        vertical_update <= horizontal_update;
        vertical_first <= horizontal_first;
        vertical_last <= horizontal_last;
    end

    // Resolve the filtered sample and the test bounds
    wire [15:5] vertical_total = {1'b0, vertical_sum} + vertical_carry;
    wire [8:0] upper_bound = {1'b0, vertical_p} + {1'b0, pcfg_bg_thresh};
    wire [9:0] lower_bound = {2'b00, vertical_p} - {2'b00, pcfg_bg_thresh};

    // Filter stage registers, the warp result
    wire filter_clk;
    reg [7:0] filter_sample;
    reg [7:0] filter_p;
    reg [8:0] filter_upper;
    reg [9:0] filter_lower;
    reg filter_inside;
    reg filter_update;
    reg filter_first;
    reg filter_last;

    bgs_clock_gate u_gate_filter (.clk(clk), .en(vertical_valid), .scan_en(scan_en), .gclk(filter_clk));

    always @(posedge filter_clk) begin
        filter_sample <= vertical_total[15:8];
        filter_p <= vertical_p;
        filter_upper <= upper_bound;
        filter_lower <= lower_bound;
        filter_inside <= vertical_inside;
        filter_update <= vertical_update;
        filter_first <= vertical_first;
        filter_last <= vertical_last;
    end

    // Advance stage valids, update samples only past the filter stage
    wire blend_enable = filter_valid & filter_update;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            horizontal_valid <= 1'b0;
            vertical_valid <= 1'b0;
            filter_valid <= 1'b0;
            blend_valid <= 1'b0;
            update_valid <= 1'b0;
        end else begin
            horizontal_valid <= lane_valid;
            vertical_valid <= horizontal_valid;
            filter_valid <= vertical_valid;
            blend_valid <= blend_enable;
            update_valid <= blend_valid;
        end
    end

    // Blend operands: p * (16 - alpha) + F * alpha + 8
    wire [7:0] blend_pick0 = pcfg_alpha[0] ? filter_sample : filter_p;
    wire [7:0] blend_pick1 = pcfg_alpha[1] ? filter_sample : filter_p;
    wire [7:0] blend_pick2 = pcfg_alpha[2] ? filter_sample : filter_p;
    wire [7:0] blend_pick3 = pcfg_alpha[3] ? filter_sample : filter_p;
    wire [31:0] blend_a = compress({8'd0, filter_p}, {8'd0, blend_pick0}, {7'd0, blend_pick1, 1'b0});
    wire [31:0] blend_b = compress({6'd0, blend_pick2, 2'b0}, {5'd0, blend_pick3, 3'b0}, 16'd8);
    wire [31:0] blend_c = compress(blend_a[15:0], blend_a[31:16], blend_b[15:0]);
    wire [31:0] blend_d = compress(blend_c[15:0], blend_c[31:16], blend_b[31:16]);

    // Background test
    wire above = {1'b0, filter_sample} > filter_upper;
    wire below = ~filter_lower[9] & (filter_lower[8:0] > {1'b0, filter_sample});
    wire empty = (filter_p == 8'd0);
    wire keep = ~filter_inside | (~empty & (above | below));
    wire first_view = filter_inside & empty;
    wire [7:0] filter_at_least_one = {filter_sample[7:1], filter_sample[0] | (filter_sample == 8'd0)};

    // Blend stage registers. The carry half of blend_d is zero in its three
    // low bits, so the sum's three low bits never carry into the blended
    // sample, and the sum's bit 11 is zero: each register holds only the bits
    // that the sample reads
    wire blend_clk;
    reg [10:3] blend_sum;
    reg [11:3] blend_carry;
    reg [7:0] blend_p;
    reg [7:0] blend_first_value;
    reg blend_keep;
    reg blend_first_view;

    bgs_clock_gate u_gate_blend (.clk(clk), .en(blend_enable), .scan_en(scan_en), .gclk(blend_clk));

    always @(posedge blend_clk) begin
        blend_sum <= blend_d[10:3];
        blend_carry <= blend_d[27:19];
        blend_p <= filter_p;
        blend_first_value <= filter_at_least_one;
        blend_keep <= keep;
        blend_first_view <= first_view;
    end

    // Resolve the new panorama sample
    wire [11:3] blend_total = {1'b0, blend_sum} + blend_carry;
    wire [7:0] blended = blend_total[11:4];
    wire [7:0] blended_at_least_one = {blended[7:1], blended[0] | (blended == 8'd0)};

    wire update_clk;
    reg [7:0] update_sample;

    bgs_clock_gate u_gate_update (.clk(clk), .en(blend_valid), .scan_en(scan_en), .gclk(update_clk));

    always @(posedge update_clk) begin
        if (blend_keep) begin
            update_sample <= blend_p;
        end else if (blend_first_view) begin
            update_sample <= blend_first_value;
        end else begin
            update_sample <= blended_at_least_one;
        end
    end

    // Results hold until the lane's next sample, so a split group is read whole
    assign out_valid = (filter_valid & ~filter_update) | update_valid;
    assign out_sample = filter_update ? update_sample : filter_sample;
    assign out_first = filter_first;
    assign out_last = filter_last;
    assign out_update = update_valid;

endmodule
