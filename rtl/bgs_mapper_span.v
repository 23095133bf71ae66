// Span mapper lane coordinates

module bgs_mapper_span #(
  parameter COORD = 17
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               active,
  input  wire               step,
  input  wire               end_valid,
  input  wire [18:0]        end_qx,
  input  wire [18:0]        end_qy,
  input  wire               end_dpos,
  input  wire [3:0]         end_tag,
  input  wire               pass_start,
  input  wire               pass_update,
  input  wire [5:0]         pcfg_width,
  input  wire [5:0]         pcfg_height,
  input  wire [7:0]         pcfg_pano_width,
  input  wire [7:0]         pcfg_pano_height,
  output wire               run,
  output reg                grp_valid,
  input  wire               grp_ready,
  output reg  [4*COORD-1:0] grp_x,
  output reg  [4*COORD-1:0] grp_y,
  output reg  [3:0]         grp_inside,
  output reg  [1:0]         grp_plane,
  output reg                grp_update,
  output reg                grp_first,
  output reg                grp_last
);

  localparam DEPTH = 4;

  // End queue: {last, plane, dpos, qy, qx}
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [2:0]  count;
  wire [41:0] entry [0:DEPTH-1];
  wire        push = step & end_valid & ~end_tag[3];
  wire        pop;

  assign run = (count != DEPTH);

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_queue
      wire       slot_clk;
      reg [41:0] slot_data;

      bgs_clock_gate u_gate (
        .clk     (clk),
        .en      (push & (write_pointer == slot)),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_data <= {end_tag[2:0], end_dpos, end_qy, end_qx};
      end

      assign entry[slot] = slot_data;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  wire [41:0] head       = entry[read_pointer];
  wire [18:0] head_qx    = head[18:0];
  wire [18:0] head_qy    = head[37:19];
  wire        head_dpos  = head[38];
  wire [1:0]  head_plane = head[40:39];
  wire        head_last  = head[41];

  // Everything below holds while the cache stalls
  wire advance = ~grp_valid | grp_ready;
  wire out_clk;

  bgs_clock_gate u_out_gate (
    .clk     (clk),
    .en      (advance & active),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // Pair the ends of each row into row spans
  reg  [2:0]  column;
  reg         lower;
  reg  [38:0] left_upper;
  reg  [38:0] left_lower;
  reg         span_valid;
  reg  [1:0]  span_group;

  wire        have     = (count != 3'd0);
  wire        free     = ~span_valid | (span_group == 2'd3);
  wire        fill     = (column == 3'd0) & have;
  wire        form     = (column != 3'd0) & have & free;
  wire [38:0] left     = lower ? left_lower : left_upper;

  assign pop = advance & active & (fill | form);

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 3'd0;
      lower  <= 1'b0;
    end else if (fill | form) begin
      lower <= ~lower;
      if (lower) begin
        column <= (column == 3'd4) ? 3'd0 : column + 3'd1;
      end
    end
  end

  always @(posedge out_clk) begin
    if ((fill | form) & ~lower) begin
      left_upper <= head[38:0];
    end
    if ((fill | form) & lower) begin
      left_lower <= head[38:0];
    end
  end

  // Set up a row span: start, step and three steps of each coordinate
  wire [18:0] left_qx   = left[18:0];
  wire [18:0] left_qy   = left[37:19];
  wire        left_dpos = left[38];
  wire [19:0] delta_x   = {head_qx[18], head_qx} - {left_qx[18], left_qx};
  wire [19:0] delta_y   = {head_qy[18], head_qy} - {left_qy[18], left_qy};
  wire [21:0] triple_x;
  wire [21:0] triple_y;

  bgs_mapper_triple u_triple_x (
    .right  (head_qx),
    .left   (left_qx),
    .triple (triple_x)
  );

  bgs_mapper_triple u_triple_y (
    .right  (head_qy),
    .left   (left_qy),
    .triple (triple_y)
  );

  // Clamp limits of the walked plane: 16 * (size - 1) - 1
  wire        head_chroma = (head_plane != 2'd0);
  reg  [17:0] size_x;
  reg  [17:0] size_y;

  always @(*) begin
    if (pass_update) begin
      size_x = head_chroma ? {2'd0, pcfg_width, 10'd0} : {1'd0, pcfg_width, 11'd0};
      size_y = head_chroma ? {4'd0, pcfg_height, 8'd0} : {3'd0, pcfg_height, 9'd0};
    end else begin
      size_x = head_chroma ? {1'd0, pcfg_pano_width, 9'd0} : {pcfg_pano_width, 10'd0};
      size_y = head_chroma ? {3'd0, pcfg_pano_height, 7'd0} : {2'd0, pcfg_pano_height, 8'd0};
    end
  end

  // Each span register holds only the bits that can change and that a lane
  // reads; the constant parts are supplied where the values are used:
  // - base bits 1:0 are zero, loaded as zero and stepped by multiples of four;
  // - step3 bits 1:0 reach only lane 3's bits 1:0, which no lane reads, as the
  //   base adds no carry into bit 2;
  // - size_x ends in nine zero bits, so limit_x bits 8:0 are always 9'h1ef;
  // - size_y ends in seven zero bits and its bits 17:16 are zero, so limit_y
  //   bits 6:0 are always 7'h6f and its bit 17 equals its bit 16.
  reg  [23:2] base_x;
  reg  [23:2] base_y;
  reg  [19:0] step_x;
  reg  [19:0] step_y;
  reg  [21:2] step3_x;
  reg  [21:2] step3_y;
  reg         span_dpos;
  reg  [1:0]  span_plane;
  reg         span_last;
  reg  [17:9] limit_x;
  reg  [16:7] limit_y;

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
      span_group <= 2'd0;
    end else if (span_valid & (span_group != 2'd3)) begin
      span_group <= span_group + 2'd1;
    end else begin
      span_valid <= form;
      span_group <= 2'd0;
    end
  end

  always @(posedge out_clk) begin
    if (span_valid & (span_group != 2'd3)) begin
      base_x <= base_x + {{2{step_x[19]}}, step_x};
      base_y <= base_y + {{2{step_y[19]}}, step_y};
    end else if (form) begin
      base_x     <= {{1{left_qx[18]}}, left_qx, 2'd0};
      base_y     <= {{1{left_qy[18]}}, left_qy, 2'd0};
      step_x     <= delta_x;
      step_y     <= delta_y;
      step3_x    <= triple_x[21:2];
      step3_y    <= triple_y[21:2];
      span_dpos  <= left_dpos & head_dpos;
      span_plane <= head_plane;
      span_last  <= head_last & lower;
      limit_x    <= size_x[17:9] - 9'd1;
      limit_y    <= size_y[16:7] - 10'd1;
    end
  end

  // Interpolate and clamp the four lanes
  wire [23:0] lane_x [0:3];
  wire [23:0] lane_y [0:3];

  wire [23:0] base_x_full  = {base_x, 2'b00};
  wire [23:0] base_y_full  = {base_y, 2'b00};
  wire [17:0] limit_x_full = {limit_x, 9'h1ef};
  wire [17:0] limit_y_full = {limit_y[16], limit_y, 7'h6f};

  assign lane_x[0] = base_x_full;
  assign lane_x[1] = base_x_full + {{4{step_x[19]}}, step_x};
  assign lane_x[2] = base_x_full + {{3{step_x[19]}}, step_x, 1'b0};
  assign lane_x[3] = {base_x + {{2{step3_x[21]}}, step3_x}, 2'b00};
  assign lane_y[0] = base_y_full;
  assign lane_y[1] = base_y_full + {{4{step_y[19]}}, step_y};
  assign lane_y[2] = base_y_full + {{3{step_y[19]}}, step_y, 1'b0};
  assign lane_y[3] = {base_y + {{2{step3_y[21]}}, step3_y}, 2'b00};

  reg [4*COORD-1:0] clamped_x;
  reg [4*COORD-1:0] clamped_y;
  reg [3:0]         lane_inside;
  reg [19:0]        position_x;
  reg [19:0]        position_y;
  reg [17:0]        bounded_x;
  reg [17:0]        bounded_y;
  reg               over_x;
  reg               over_y;
  integer           lane;

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      position_x = lane_x[lane][23:4];
      position_y = lane_y[lane][23:4];
      over_x = ~position_x[19] & (position_x[18:0] > {1'b0, limit_x_full});
      over_y = ~position_y[19] & (position_y[18:0] > {1'b0, limit_y_full});
      bounded_x = position_x[19] ? 18'd0 : over_x ? limit_x_full : position_x[17:0];
      bounded_y = position_y[19] ? 18'd0 : over_y ? limit_y_full : position_y[17:0];
      clamped_x[COORD*lane +: COORD] = bounded_x[COORD-1:0];
      clamped_y[COORD*lane +: COORD] = bounded_y[COORD-1:0];
      lane_inside[lane] = span_dpos & ~position_x[19] & ~over_x & ~position_y[19] & ~over_y;
    end
  end

  // Register the group for the cache
  reg first_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (pass_start) begin
      first_pending <= 1'b1;
    end else if (advance & active & span_valid) begin
      first_pending <= 1'b0;
    end
  end

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= span_valid;
    end
  end

  always @(posedge out_clk) begin
    grp_x      <= clamped_x;
    grp_y      <= clamped_y;
    grp_inside <= lane_inside;
    grp_plane  <= span_plane;
    grp_update <= pass_update;
    grp_first  <= first_pending;
    grp_last   <= span_last & (span_group == 2'd3);
  end

endmodule
