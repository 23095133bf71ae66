// Reference output

module bgs_refout (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        grp_done,
    input  wire [3:0]  lane_out_valid,
    input  wire [31:0] lane_out_sample,
    input  wire [3:0]  lane_out_first,
    input  wire [3:0]  lane_out_last,
    input  wire [3:0]  lane_out_update,
    output reg         ref_valid,
    input  wire        ref_ready,
    output reg  [31:0] ref_data,
    output reg         ref_first,
    output reg         ref_last,
    output reg         wb_valid,
    input  wire        wb_ready,
    output wire [31:0] wb_data,
    output reg         out_credit,
    output reg         refout_idle
);

    // Collect the lanes of a group; a lane result holds until its next sample
    reg [3:0] collected;
    wire [3:0] seen = collected | lane_out_valid;
    wire complete = (&seen) & (|lane_out_valid);
    wire [34:0] beat = {|lane_out_update, |lane_out_last, |lane_out_first, lane_out_sample};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collected <= 4'd0;
        end else if (complete) begin
            collected <= 4'd0;
        end else begin
            collected <= seen;
        end
    end

    // Port handshake
    wire take = (ref_valid & ref_ready) | (wb_valid & wb_ready);
    wire port_free = ~(ref_valid | wb_valid) | take;

    // Queue pointers, one extra bit to tell full from empty
    reg [3:0] write_pointer;
    reg [3:0] read_pointer;
    wire queue_empty = (write_pointer == read_pointer);
    wire pop = port_free & ~queue_empty;
    wire bypass = port_free & queue_empty & complete;
    wire push = complete & ~bypass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

    // Queue entries
    wire [34:0] head [0:7];

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire entry_clk;
            reg [34:0] entry;

            bgs_clock_gate u_gate (.clk(clk), .en(push & (write_pointer[2:0] == e)), .scan_en(scan_en), .gclk(entry_clk));

            always @(posedge entry_clk) begin
                entry <= beat;
            end

            assign head[e] = entry;
        end
    endgenerate

    // Port registers
    wire load = pop | bypass;
    wire [34:0] next_beat = pop ? head[read_pointer[2:0]] : beat;
    wire port_clk;

    bgs_clock_gate u_gate_port (.clk(clk), .en(load), .scan_en(scan_en), .gclk(port_clk));

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_data <= 32'd0;
            ref_first <= 1'b0;
            ref_last <= 1'b0;
        end else begin
            ref_data <= next_beat[31:0];
            ref_first <= next_beat[32];
            ref_last <= next_beat[33];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_valid <= 1'b0;
            wb_valid <= 1'b0;
        end else if (port_free) begin
            ref_valid <= load & ~next_beat[34];
            wb_valid <= load & next_beat[34];
        end
    end

    assign wb_data = ref_data;

    // Reserve a place for every group from its issue until its beat leaves.
    // The port and eight entries hold nine beats. The issue pulse only selects
    // between precomputed results because it arrives late in the cycle.
    reg [3:0] reserved;
    wire [3:0] reserved_left = reserved - {3'd0, take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 4'd0;
            out_credit <= 1'b1;
            refout_idle <= 1'b1;
        end else if (grp_done) begin
            reserved <= reserved_left + 4'd1;
            out_credit <= (reserved_left < 4'd8);
            refout_idle <= 1'b0;
        end else begin
            reserved <= reserved_left;
            out_credit <= (reserved_left < 4'd9);
            refout_idle <= (reserved_left == 4'd0);
        end
    end

endmodule
