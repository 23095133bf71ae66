// AXI read engine

module bgs_axi_read (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         queue_push,
  input  wire [27:0]  queue_addr,
  input  wire [8:0]   queue_stride,
  input  wire [2:0]   queue_slot,
  input  wire         queue_cur,
  output wire         queue_room,

  input  wire         stream_valid,
  input  wire [21:0]  stream_tile,
  output wire         stream_next,

  output wire         ar_valid,
  input  wire         ar_ready,
  output wire         ar_id,
  output wire [27:0]  ar_addr,

  input  wire         r_valid_in,
  input  wire         r_id_in,
  input  wire [127:0] r_data_in,
  input  wire         r_error_in,
  output reg          r_ready,

  output reg          fill_valid,
  output reg  [127:0] fill_data,
  output reg          fill_cur,
  output reg  [2:0]   fill_slot,
  output reg  [5:0]   fill_beat,
  output reg          fill_last,

  output wire         pano_valid,
  input  wire         pano_ready,
  output wire [127:0] pano_data,

  output wire         read_beat,
  output wire         read_error
);

  reg        fill_active;
  reg [27:0] fill_addr;
  reg [8:2]  fill_stride;
  reg [3:0]  fill_burst;
  reg        stream_active;
  reg [21:0] stream_tile_q;
  reg [3:0]  stream_burst;
  reg [5:0]  fill_space;
  reg [5:0]  stream_space;
  reg        last_stream;
  reg [5:0]  deliver_beat;

  // Fill request queue
  reg [2:0]  queue_write_ptr;
  reg [2:0]  queue_issue_ptr;
  reg [2:0]  queue_deliver_ptr;
  reg [27:0] entry_addr [0:3];
  // Strides are whole words (4, or the row of a plane: width * 8 or * 4),
  // so the queue and the fill hold only bits 8:2 of queue_stride
  reg [8:2]  entry_stride [0:3];
  reg [2:0]  entry_slot [0:3];
  reg        entry_cur [0:3];

  wire fill_load = ~fill_active & (queue_issue_ptr != queue_write_ptr);
  wire fill_take;

  assign queue_room = (queue_write_ptr - queue_deliver_ptr) != 3'd4;

  always @(posedge clk) begin
    if (queue_push) begin
      entry_addr[queue_write_ptr[1:0]]   <= queue_addr;
      entry_stride[queue_write_ptr[1:0]] <= queue_stride[8:2];
      entry_slot[queue_write_ptr[1:0]]   <= queue_slot;
      entry_cur[queue_write_ptr[1:0]]    <= queue_cur;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr   <= 3'd0;
      queue_issue_ptr   <= 3'd0;
      queue_deliver_ptr <= 3'd0;
      deliver_beat      <= 6'd0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 3'd1;
      end
      if (fill_load) begin
        queue_issue_ptr <= queue_issue_ptr + 3'd1;
      end
      if (fill_take) begin
        deliver_beat <= deliver_beat + 6'd1;
        if (deliver_beat == 6'd63) begin
          queue_deliver_ptr <= queue_deliver_ptr + 3'd1;
        end
      end
    end
  end

  // Issue a burst only when its four beats have credit, taking turns
  wire fill_want   = fill_active & (fill_space >= 6'd4);
  wire stream_want = stream_active & (stream_space >= 6'd4);
  wire pick_stream = stream_want & (~fill_want | ~last_stream);
  wire slice_ready;
  wire issue        = (fill_want | stream_want) & slice_ready;
  wire issue_fill   = issue & ~pick_stream;
  wire issue_stream = issue & pick_stream;

  wire stream_load = ~stream_active & stream_valid;
  wire stream_pop  = pano_valid & pano_ready;

  assign stream_next = stream_load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active   <= 1'b0;
      fill_burst    <= 4'd0;
      stream_active <= 1'b0;
      stream_burst  <= 4'd0;
      last_stream   <= 1'b0;
    end else begin
      if (fill_load) begin
        fill_active <= 1'b1;
      end else if (issue_fill & (fill_burst == 4'd15)) begin
        fill_active <= 1'b0;
      end
      if (issue_fill) begin
        fill_burst <= fill_burst + 4'd1;
      end
      if (stream_load) begin
        stream_active <= 1'b1;
      end else if (issue_stream & (stream_burst == 4'd15)) begin
        stream_active <= 1'b0;
      end
      if (issue_stream) begin
        stream_burst <= stream_burst + 4'd1;
      end
      if (issue) begin
        last_stream <= pick_stream;
      end
    end
  end

  always @(posedge clk) begin
    if (fill_load) begin
      fill_addr   <= entry_addr[queue_issue_ptr[1:0]];
      fill_stride <= entry_stride[queue_issue_ptr[1:0]];
    end else if (issue_fill) begin
      fill_addr <= fill_addr + {19'd0, fill_stride, 2'b00};
    end
    if (stream_load) begin
      stream_tile_q <= stream_tile;
    end
  end

  // Reserve stream buffer room at issue and release it as beats leave. Fill
  // beats need no room, because the cache writes every beat as it comes, but
  // their count in flight is held to 48 so that a stream burst never waits
  // behind more than 48 fill beats on an R channel that answers in order.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_space   <= 6'd48;
      stream_space <= 6'd32;
    end else begin
      fill_space   <= fill_space - (issue_fill ? 6'd4 : 6'd0) + {5'd0, fill_take};
      stream_space <= stream_space - (issue_stream ? 6'd4 : 6'd0) + {5'd0, stream_pop};
    end
  end

  // Register the read address at the pins
  wire [28:0] slice_out;

  bgs_axi_slice #(
    .WIDTH (29)
  ) u_ar_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fill_want | stream_want),
    .in_ready  (slice_ready),
    .in_data   (pick_stream ? {1'b1, stream_tile_q, stream_burst, 2'd0} : {1'b0, fill_addr}),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  (slice_out)
  );

  assign ar_id   = slice_out[28];
  assign ar_addr = slice_out[27:0];

  // Land read data in flops at the pins
  reg         r_valid;
  reg         r_stream;
  reg         r_error;
  reg [127:0] r_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_ready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      r_ready <= 1'b1;
      r_valid <= r_valid_in & r_ready;
    end
  end

  always @(posedge clk) begin
    r_stream <= r_id_in;
    r_error  <= r_error_in;
    r_data   <= r_data_in;
  end

  assign read_beat  = r_valid;
  assign read_error = r_valid & r_error;

  // Pass fill beats to the cache with their tags, one register on the way
  wire fill_clk;

  assign fill_take = r_valid & ~r_stream;

  bgs_clock_gate u_gate_fill (.clk(clk), .en(fill_take), .scan_en(scan_en), .gclk(fill_clk));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_take;
    end
  end

  always @(posedge fill_clk) begin
    fill_data <= r_data;
    fill_cur  <= entry_cur[queue_deliver_ptr[1:0]];
    fill_slot <= entry_slot[queue_deliver_ptr[1:0]];
    fill_beat <= deliver_beat;
    fill_last <= deliver_beat == 6'd63;
  end

  // Buffer the panorama stream
  bgs_axi_fifo #(
    .WIDTH (128),
    .DEPTH (32),
    .AW    (5)
  ) u_stream_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (r_valid & r_stream),
    .push_data  (r_data),
    .head_valid (pano_valid),
    .pop        (stream_pop),
    .head_data  (pano_data)
  );

endmodule
