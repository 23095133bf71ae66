// Intake test and sums engine

module bgs_intake_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [31:0]  word,
    input  wire [5:0]   width,
    input  wire [5:0]   height,
    input  wire [11:0]  threshold,
    input  wire         force_accept,
    input  wire [1:0]   sums_base,
    input  wire [255:0] pred,
    output wire         ready,
    output wire         drained,
    output wire         accepted,
    output reg          acc_valid,
    input  wire         acc_ready,
    output reg  [7:0]   acc_addr,
    output reg  [63:0]  acc_data
);

    // Operand selects
    localparam A_X = 4'd8;
    localparam A_Y = 4'd9;
    localparam A_E = 4'd10;
    localparam A_P = 4'd11;
    localparam A_Q = 4'd12;
    localparam A_R = 4'd13;
    localparam A_S = 4'd14;
    localparam A_ONE = 4'd15;

    localparam B_X = 4'd0;
    localparam B_Y = 4'd1;
    localparam B_XQ = 4'd2;
    localparam B_YQ = 4'd3;
    localparam B_T = 4'd4;
    localparam B_ONE = 4'd5;
    localparam B_P_LOW = 4'd6;
    localparam B_P_HIGH = 4'd7;
    localparam B_Q_LOW = 4'd8;
    localparam B_Q_HIGH = 4'd9;
    localparam B_R_LOW = 4'd10;
    localparam B_R_HIGH = 4'd11;
    localparam B_S_LOW = 4'd12;
    localparam B_S_HIGH = 4'd13;

    // Test and capture operations
    localparam OP_NONE = 4'd0;
    localparam OP_LOAD_E = 4'd1;
    localparam OP_ADD_E = 4'd2;
    localparam OP_LOAD_NX = 4'd3;
    localparam OP_ADD_NX = 4'd4;
    localparam OP_LOAD_NY = 4'd5;
    localparam OP_ADD_NY = 4'd6;
    localparam OP_ABS_NX = 4'd7;
    localparam OP_ADD_ABS_NY = 4'd8;
    localparam OP_CAP_P = 4'd9;
    localparam OP_CAP_Q = 4'd10;
    localparam OP_CAP_R = 4'd11;
    localparam OP_CAP_S = 4'd12;

    localparam FORCED_FIRST = 6'd15;
    localparam DECIDE = 6'd16;
    localparam LAST_STEP = 6'd55;

    wire stall = acc_valid & ~acc_ready;

    reg busy;
    reg [5:0] step;
    reg stage1_valid;
    reg stage2_valid;
    reg stage3_valid;

    assign ready = ~busy & ~stall;
    assign drained = ~busy & ~stage1_valid & ~stage2_valid & ~stage3_valid & ~acc_valid;

    // Gate the datapath clock while idle or stalled
    wire gate_en = (start | busy | stage1_valid | stage2_valid | stage3_valid) & ~stall;
    wire gclk;

    bgs_clock_gate u_gate (
        .clk(clk),
        .en(gate_en),
        .scan_en(scan_en),
        .gclk(gclk)
    );

    // Vector registers
    // Only vectors inside the frame start, so y fits in 11 bits.
    wire [6:0] row = word[31:25];
    wire [6:0] col = word[24:18];
    wire [12:0] x_start = {2'b00, col, 4'b1000} - {1'b0, width, 6'd0};
    wire [10:0] y_start = {row, 4'b1000} - {1'b0, height, 4'd0};

    reg [12:0] x;
    reg [10:0] y;
    reg [8:0]  dx;
    reg [8:0]  dy;
    reg [14:0] x_quarter;
    reg [13:0] y_quarter;
    reg [11:0] t;
    reg        force_q;
    wire       vector_gclk;

    bgs_clock_gate u_vector_gate (
        .clk(clk),
        .en(start),
        .scan_en(scan_en),
        .gclk(vector_gclk)
    );

    always @(posedge vector_gclk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 13'd0;
            y <= 11'd0;
            dx <= 9'd0;
            dy <= 9'd0;
            t <= 12'd0;
            force_q <= 1'b0;
        end else begin
            x <= x_start;
            y <= y_start;
            dx <= word[17:9];
            dy <= word[8:0];
            t <= threshold;
            force_q <= force_accept;
        end
    end

    // Form X and Y one cycle after the start, before step 5 reads them
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            x_quarter <= 15'd0;
            y_quarter <= 14'd0;
        end else begin
            x_quarter <= {x, 2'b00} + {{6{dx[8]}}, dx};
            y_quarter <= {y[10], y, 2'b00} + {{5{dy[8]}}, dy};
        end
    end

    // Microprogram
    // A product issued at step s is in the accumulators at step s+4, and the
    // same sums word is sent again no sooner than 9 steps later. A vector
    // that is accepted untested starts at the idle step 15, because X and Y
    // are not formed until the second cycle. A product by a 27-bit p, q, r
    // or s is sent as two addends, by its low 14 bits and by the rest
    // shifted left by 14, so that b needs only 15 bits.
    reg [19:0] uop;

    always @(*) begin
        case (step)
            6'd0: uop = {4'd6, B_X, 1'b0, OP_LOAD_E, 1'b0, 1'b0, 5'd0};
            6'd1: uop = {4'd7, B_Y, 1'b0, OP_ADD_E, 1'b0, 1'b0, 5'd0};
            6'd2: uop = {4'd0, B_X, 1'b0, OP_LOAD_NX, 1'b0, 1'b0, 5'd0};
            6'd3: uop = {4'd1, B_Y, 1'b0, OP_ADD_NX, 1'b0, 1'b0, 5'd0};
            6'd4: uop = {4'd2, B_ONE, 1'b0, OP_ADD_NX, 1'b0, 1'b0, 5'd0};
            6'd5: uop = {A_E, B_XQ, 1'b1, OP_ADD_NX, 1'b0, 1'b0, 5'd0};
            6'd6: uop = {4'd3, B_X, 1'b0, OP_LOAD_NY, 1'b0, 1'b0, 5'd0};
            6'd7: uop = {4'd4, B_Y, 1'b0, OP_ADD_NY, 1'b0, 1'b0, 5'd0};
            6'd8: uop = {4'd5, B_ONE, 1'b0, OP_ADD_NY, 1'b0, 1'b0, 5'd0};
            6'd9: uop = {A_E, B_YQ, 1'b1, OP_ADD_NY, 1'b0, 1'b0, 5'd0};
            6'd10: uop = {A_ONE, B_ONE, 1'b0, OP_ABS_NX, 1'b0, 1'b0, 5'd0};
            6'd11: uop = {A_E, B_T, 1'b1, OP_ADD_NX, 1'b0, 1'b0, 5'd0};
            6'd12: uop = {A_ONE, B_ONE, 1'b0, OP_ADD_ABS_NY, 1'b0, 1'b0, 5'd0};
            6'd16: uop = {A_X, B_XQ, 1'b1, OP_CAP_P, 1'b1, 1'b0, 5'd10};
            6'd17: uop = {A_Y, B_XQ, 1'b1, OP_CAP_Q, 1'b1, 1'b0, 5'd11};
            6'd18: uop = {A_X, B_YQ, 1'b1, OP_CAP_R, 1'b1, 1'b0, 5'd16};
            6'd19: uop = {A_Y, B_YQ, 1'b1, OP_CAP_S, 1'b1, 1'b0, 5'd17};
            6'd20: uop = {A_P, B_P_LOW, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd18};
            6'd21: uop = {A_Q, B_P_LOW, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd19};
            6'd22: uop = {A_Q, B_Q_LOW, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd20};
            6'd23: uop = {A_P, B_XQ, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd27};
            6'd24: uop = {A_Q, B_XQ, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd28};
            6'd25: uop = {A_P, B_X, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd6};
            6'd26: uop = {A_Q, B_X, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd7};
            6'd27: uop = {A_R, B_X, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd12};
            6'd28: uop = {A_S, B_X, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd13};
            6'd29: uop = {A_P, B_P_HIGH, 1'b0, OP_NONE, 1'b1, 1'b1, 5'd18};
            6'd30: uop = {A_Q, B_P_HIGH, 1'b0, OP_NONE, 1'b1, 1'b1, 5'd19};
            6'd31: uop = {A_Q, B_Q_HIGH, 1'b0, OP_NONE, 1'b1, 1'b1, 5'd20};
            6'd32: uop = {A_R, B_YQ, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd27};
            6'd33: uop = {A_S, B_YQ, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd28};
            6'd34: uop = {A_P, B_Y, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd8};
            6'd35: uop = {A_Q, B_Y, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd9};
            6'd36: uop = {A_R, B_Y, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd14};
            6'd37: uop = {A_S, B_Y, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd15};
            6'd38: uop = {A_R, B_R_LOW, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd18};
            6'd39: uop = {A_S, B_R_LOW, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd19};
            6'd40: uop = {A_S, B_S_LOW, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd20};
            6'd41: uop = {A_X, B_X, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd0};
            6'd42: uop = {A_X, B_Y, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd1};
            6'd43: uop = {A_ONE, B_X, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd2};
            6'd44: uop = {A_Y, B_Y, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd3};
            6'd45: uop = {A_ONE, B_Y, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd4};
            6'd46: uop = {A_ONE, B_ONE, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd5};
            6'd47: uop = {A_R, B_R_HIGH, 1'b0, OP_NONE, 1'b1, 1'b1, 5'd18};
            6'd48: uop = {A_S, B_R_HIGH, 1'b0, OP_NONE, 1'b1, 1'b1, 5'd19};
            6'd49: uop = {A_S, B_S_HIGH, 1'b0, OP_NONE, 1'b1, 1'b1, 5'd20};
            6'd50: uop = {A_X, B_XQ, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd21};
            6'd51: uop = {A_Y, B_XQ, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd22};
            6'd52: uop = {A_ONE, B_XQ, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd23};
            6'd53: uop = {A_X, B_YQ, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd24};
            6'd54: uop = {A_Y, B_YQ, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd25};
            6'd55: uop = {A_ONE, B_YQ, 1'b0, OP_NONE, 1'b1, 1'b0, 5'd26};
            default: uop = {A_ONE, B_ONE, 1'b0, OP_NONE, 1'b0, 1'b0, 5'd0};
        endcase
    end

    wire [3:0] uop_a = uop[19:16];
    wire [3:0] uop_b = uop[15:12];
    wire       uop_negate = uop[11];
    wire [3:0] uop_op = uop[10:7];
    wire       uop_send = uop[6];
    wire       uop_high = uop[5];
    wire [4:0] uop_word = uop[4:0];

    // Sequence the steps
    wire test_accept;
    wire accept_any = test_accept | force_q;
    wire reject = (step == DECIDE) & ~accept_any;
    wire issue = busy & ~reject;

    assign accepted = busy & (step == DECIDE) & accept_any & ~stall;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 6'd0;
        end else if (start) begin
            busy <= 1'b1;
            step <= force_accept ? FORCED_FIRST : 6'd0;
        end else if (busy) begin
            if (reject || step == LAST_STEP) begin
                busy <= 1'b0;
            end
            step <= step + 6'd1;
        end
    end

    // Select operands
    wire [28:0] e_value;
    reg  [26:0] p;
    reg  [26:0] q;
    reg  [26:0] r;
    reg  [26:0] s;
    reg  [31:0] operand_a;
    reg  [14:0] operand_b;

    always @(*) begin
        case (uop_a)
            A_X: operand_a = {{19{x[12]}}, x};
            A_Y: operand_a = {{21{y[10]}}, y};
            A_E: operand_a = {{3{e_value[28]}}, e_value};
            A_P: operand_a = {{5{p[26]}}, p};
            A_Q: operand_a = {{5{q[26]}}, q};
            A_R: operand_a = {{5{r[26]}}, r};
            A_S: operand_a = {{5{s[26]}}, s};
            A_ONE: operand_a = 32'd1;
            default: operand_a = pred[32*uop_a[2:0] +: 32];
        endcase
    end

    always @(*) begin
        case (uop_b)
            B_X: operand_b = {{2{x[12]}}, x};
            B_Y: operand_b = {{4{y[10]}}, y};
            B_XQ: operand_b = x_quarter;
            B_YQ: operand_b = {y_quarter[13], y_quarter};
            B_T: operand_b = {3'd0, t};
            B_P_LOW: operand_b = {1'b0, p[13:0]};
            B_P_HIGH: operand_b = {{2{p[26]}}, p[26:14]};
            B_Q_LOW: operand_b = {1'b0, q[13:0]};
            B_Q_HIGH: operand_b = {{2{q[26]}}, q[26:14]};
            B_R_LOW: operand_b = {1'b0, r[13:0]};
            B_R_HIGH: operand_b = {{2{r[26]}}, r[26:14]};
            B_S_LOW: operand_b = {1'b0, s[13:0]};
            B_S_HIGH: operand_b = {{2{s[26]}}, s[26:14]};
            default: operand_b = 15'd1;
        endcase
    end

    // Multiply
    wire [43:0] product;

    bgs_intake_mult u_mult (
        .clk(gclk),
        .rst_n(rst_n),
        .a(operand_a),
        .b(operand_b),
        .negate(uop_negate),
        .product(product)
    );

    // Carry each step's operation alongside the multiplier
    reg [3:0] stage1_op;
    reg [3:0] stage2_op;
    reg [3:0] stage3_op;
    reg       stage1_send;
    reg       stage2_send;
    reg       stage3_send;
    reg       stage1_high;
    reg       stage2_high;
    reg       stage3_high;
    reg [4:0] stage1_word;
    reg [4:0] stage2_word;
    reg [4:0] stage3_word;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage1_op <= OP_NONE;
            stage2_op <= OP_NONE;
            stage3_op <= OP_NONE;
            stage1_send <= 1'b0;
            stage2_send <= 1'b0;
            stage3_send <= 1'b0;
            stage1_high <= 1'b0;
            stage2_high <= 1'b0;
            stage3_high <= 1'b0;
            stage1_word <= 5'd0;
            stage2_word <= 5'd0;
            stage3_word <= 5'd0;
        end else begin
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage1_op <= issue ? uop_op : OP_NONE;
            stage2_op <= stage1_op;
            stage3_op <= stage2_op;
            stage1_send <= issue & uop_send;
            stage2_send <= stage1_send;
            stage3_send <= stage2_send;
            stage1_high <= uop_high;
            stage2_high <= stage1_high;
            stage3_high <= stage2_high;
            stage1_word <= uop_word;
            stage2_word <= stage1_word;
            stage3_word <= stage2_word;
        end
    end

    // Test
    bgs_intake_test u_test (
        .clk(clk),
        .datapath_gclk(gclk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .advance(~stall),
        .next_op(stage2_op),
        .product({{3{product[43]}}, product}),
        .e_value(e_value),
        .accept(test_accept)
    );

    // Capture p, q, r and s
    wire [3:0] capture_en;
    wire [3:0] capture_gclk;

    assign capture_en[0] = (stage3_op == OP_CAP_P) & ~stall;
    assign capture_en[1] = (stage3_op == OP_CAP_Q) & ~stall;
    assign capture_en[2] = (stage3_op == OP_CAP_R) & ~stall;
    assign capture_en[3] = (stage3_op == OP_CAP_S) & ~stall;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : capture
            bgs_clock_gate u_gate (
                .clk(clk),
                .en(capture_en[j]),
                .scan_en(scan_en),
                .gclk(capture_gclk[j])
            );
        end
    endgenerate

    always @(posedge capture_gclk[0] or negedge rst_n) begin
        if (!rst_n) begin
            p <= 27'd0;
        end else begin
            p <= product[26:0];
        end
    end

    always @(posedge capture_gclk[1] or negedge rst_n) begin
        if (!rst_n) begin
            q <= 27'd0;
        end else begin
            q <= product[26:0];
        end
    end

    always @(posedge capture_gclk[2] or negedge rst_n) begin
        if (!rst_n) begin
            r <= 27'd0;
        end else begin
            r <= product[26:0];
        end
    end

    always @(posedge capture_gclk[3] or negedge rst_n) begin
        if (!rst_n) begin
            s <= 27'd0;
        end else begin
            s <= product[26:0];
        end
    end

    // Send addends
    wire load_addend = stage3_send & ~stall;
    wire addend_gclk;

    bgs_clock_gate u_addend_gate (
        .clk(clk),
        .en(load_addend),
        .scan_en(scan_en),
        .gclk(addend_gclk)
    );

    always @(posedge addend_gclk or negedge rst_n) begin
        if (!rst_n) begin
            acc_addr <= 8'd0;
            acc_data <= 64'd0;
        end else begin
            acc_addr <= {sums_base, 1'b0, stage3_word};
            acc_data <= stage3_high ? {{6{product[43]}}, product, 14'd0} : {{20{product[43]}}, product};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid <= 1'b0;
        end else if (load_addend) begin
            acc_valid <= 1'b1;
        end else if (acc_ready) begin
            acc_valid <= 1'b0;
        end
    end

endmodule
