// Intake vector test

module bgs_intake_test (
    input  wire        clk,
    input  wire        datapath_gclk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,
    input  wire [3:0]  next_op,
    input  wire [46:0] product,
    output wire [28:0] e_value,
    output wire        accept
);

    localparam OP_LOAD_E = 4'd1;
    localparam OP_ADD_E = 4'd2;
    localparam OP_LOAD_NX = 4'd3;
    localparam OP_ADD_NX = 4'd4;
    localparam OP_LOAD_NY = 4'd5;
    localparam OP_ADD_NY = 4'd6;
    localparam OP_ABS_NX = 4'd7;
    localparam OP_ADD_ABS_NY = 4'd8;

    // e holds p6*x + p7*y + 2^32, nx and ny the residuals NX - X*E and
    // NY - Y*E, and nx ends as |NX - X*E| - T*E + |NY - Y*E|.
    reg [44:0] e;
    reg [46:0] nx;
    reg [45:0] ny;

    wire [46:0] e_wide = {{2{e[44]}}, e};
    wire [46:0] ny_wide = {ny[45], ny};
    wire        nx_negative = nx[46];
    wire        ny_negative = ny[45];

    // Decode the operation a stage early
    // The adder's operand selects then come straight from flops, which keeps
    // the decode and its fan-out out of the 47-bit add.
    reg left_bias;
    reg left_e;
    reg left_nx;
    reg left_ny;
    reg right_nx;
    reg right_ny;
    reg write_e;
    reg write_nx;
    reg write_ny;

    always @(posedge datapath_gclk or negedge rst_n) begin
        if (!rst_n) begin
            left_bias <= 1'b0;
            left_e <= 1'b0;
            left_nx <= 1'b0;
            left_ny <= 1'b0;
            right_nx <= 1'b0;
            right_ny <= 1'b0;
            write_e <= 1'b0;
            write_nx <= 1'b0;
            write_ny <= 1'b0;
        end else begin
            left_bias <= (next_op == OP_LOAD_E);
            left_e <= (next_op == OP_ADD_E);
            left_nx <= (next_op == OP_ADD_NX) | (next_op == OP_ADD_ABS_NY);
            left_ny <= (next_op == OP_ADD_NY);
            right_nx <= (next_op == OP_ABS_NX);
            right_ny <= (next_op == OP_ADD_ABS_NY);
            write_e <= (next_op == OP_LOAD_E) | (next_op == OP_ADD_E);
            write_nx <= (next_op == OP_LOAD_NX) | (next_op == OP_ADD_NX) | (next_op == OP_ABS_NX) | (next_op == OP_ADD_ABS_NY);
            write_ny <= (next_op == OP_LOAD_NY) | (next_op == OP_ADD_NY);
        end
    end

    // Select adder operands
    wire [46:0] left = ({47{left_bias}} & (47'd1 << 32)) | ({47{left_e}} & e_wide) | ({47{left_nx}} & nx) | ({47{left_ny}} & ny_wide);
    wire [46:0] right = right_nx ? (nx ^ {47{nx_negative}}) : right_ny ? (ny_wide ^ {47{ny_negative}}) : product;
    wire        carry_in = (right_nx & nx_negative) | (right_ny & ny_negative);

    wire [46:0] sum = left + right + {46'd0, carry_in};

    // Gate each accumulator by its own writes
    wire e_gclk;
    wire nx_gclk;
    wire ny_gclk;

    bgs_clock_gate u_e_gate (
        .clk(clk),
        .en(advance & write_e),
        .scan_en(scan_en),
        .gclk(e_gclk)
    );

    bgs_clock_gate u_nx_gate (
        .clk(clk),
        .en(advance & write_nx),
        .scan_en(scan_en),
        .gclk(nx_gclk)
    );

    bgs_clock_gate u_ny_gate (
        .clk(clk),
        .en(advance & write_ny),
        .scan_en(scan_en),
        .gclk(ny_gclk)
    );

    // Update accumulators
    always @(posedge e_gclk or negedge rst_n) begin
        if (!rst_n) begin
            e <= 45'd0;
        end else begin
            e <= sum[44:0];
        end
    end

    always @(posedge nx_gclk or negedge rst_n) begin
        if (!rst_n) begin
            nx <= 47'd0;
        end else begin
            nx <= sum;
        end
    end

    always @(posedge ny_gclk or negedge rst_n) begin
        if (!rst_n) begin
            ny <= 46'd0;
        end else begin
            ny <= sum[45:0];
        end
    end

    // Decide from E and the distance
    assign e_value = e[44:16];
    wire e_positive = ~e[44] & (|e[43:16]);
    wire inside_threshold = nx_negative | ~(|nx);
    assign accept = e_positive & inside_threshold;

endmodule
