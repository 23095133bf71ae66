// Register slave, AHB side

module bgs_regs_ahb (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         scan_en,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg  [31:0]  ahb_hrdata,
  output reg          ahb_hreadyout,
  output reg          ahb_hresp,
  output reg          irq,
  input  wire         core_up,
  input  wire         ack,
  input  wire         resp_error,
  input  wire [31:0]  resp_data,
  input  wire [2:0]   irq_event,
  output reg          req,
  output reg          req_write,
  output reg  [3:0]   req_index,
  output reg          req_start,
  output reg  [416:0] hold_cfg
);

  // Decode the address phase
  wire [9:0] word = ahb_haddr[11:2];
  wire accept = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire size_ok = (ahb_hsize == 3'd2);
  wire low_page = (word[9:5] == 5'd0);
  wire counter_page = (word[9:4] == 6'd2) & (word[3:2] != 2'b11);
  wire is_command = (word == 10'd2);
  wire is_status = (word == 10'd3);
  wire core_access = ahb_hwrite ? is_command : (is_status | counter_page);

  reg writable;

  always @* begin
    case (word[4:0])
      5'd1, 5'd4, 5'd5: writable = low_page;
      5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14: writable = low_page;
      5'd16, 5'd17, 5'd18, 5'd19, 5'd20: writable = low_page;
      5'd21, 5'd22, 5'd23, 5'd24: writable = low_page;
      default: writable = 1'b0;
    endcase
  end

  // Sequence the response
  wire error_first = ~ahb_hreadyout & ahb_hresp;
  reg pending;
  wire launch = pending & core_up & ~ack;
  wire finish = req & core_up & ack;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      pending <= 1'b0;
      req <= 1'b0;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
    end else if (pending) begin
      if (!core_up) begin
        ahb_hresp <= 1'b1;
        pending <= 1'b0;
      end else if (!ack) begin
        pending <= 1'b0;
        req <= 1'b1;
      end
    end else if (req) begin
      if (!core_up || ack) begin
        req <= 1'b0;
        ahb_hreadyout <= core_up & ~resp_error;
        ahb_hresp <= ~core_up | resp_error;
      end
    end else if (accept) begin
      ahb_hreadyout <= size_ok & ~core_access;
      ahb_hresp <= ~size_ok;
      pending <= size_ok & core_access;
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  // Capture the address phase of a core access
  reg access_write;
  reg [3:0] access_index;

  always @(posedge hclk) begin
    if (!pending && !req) begin
      access_write <= ahb_hwrite;
      access_index <= is_command ? 4'd13 : (is_status ? 4'd12 : word[3:0]);
    end
  end

  // Load the request bundle at the launch and hold it to the next launch.
  // The core can still see a request for two clk cycles after hresetn has
  // cleared it, so the bundle must not follow the bus once pending and req
  // are cleared.
  always @(posedge hclk) begin
    if (launch) begin
      req_write <= access_write;
      req_index <= access_index;
    end
  end

  // Write at the end of the data phase
  reg write_valid;
  reg [4:0] write_word;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept & ahb_hwrite & size_ok & writable;
    end
  end

  always @(posedge hclk) begin
    write_word <= word[4:0];
  end

  wire [24:0] write_enable = {24'd0, write_valid} << write_word;

  // Update control and interrupt registers
  reg [1:0] ctrl_q;
  reg [2:0] irq_status_q;
  reg [2:0] irq_enable_q;
  wire [1:0] ctrl_d = write_enable[1] ? ahb_hwdata[1:0] : ctrl_q;
  wire [2:0] irq_clear = write_enable[4] ? ahb_hwdata[2:0] : 3'd0;
  wire [2:0] irq_status_d = (irq_status_q & ~irq_clear) | irq_event;
  wire [2:0] irq_enable_d = write_enable[5] ? ahb_hwdata[2:0] : irq_enable_q;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_q <= 2'b01;
      irq_status_q <= 3'd0;
      irq_enable_q <= 3'd0;
      irq <= 1'b0;
    end else begin
      ctrl_q <= ctrl_d;
      irq_status_q <= irq_status_d;
      irq_enable_q <= irq_enable_d;
      irq <= |(irq_status_d & irq_enable_d);
    end
  end

  // Load configuration registers
  wire cur_base_clk;
  wire pano_base_clk;
  wire frame_size_clk;
  wire pano_size_clk;
  wire vec_thresh_clk;
  wire vec_config_clk;
  wire blend_clk;
  reg [27:0] cur_base_q;
  reg [21:0] pano_base_q;
  reg [11:0] frame_size_q;
  reg [15:0] pano_size_q;
  reg [23:0] vec_thresh_q;
  reg [12:0] vec_config_q;
  reg [11:0] blend_q;

  bgs_clock_gate u_gate_cur_base (.clk(hclk), .en(write_enable[8]), .scan_en(scan_en), .gclk(cur_base_clk));
  bgs_clock_gate u_gate_pano_base (.clk(hclk), .en(write_enable[9]), .scan_en(scan_en), .gclk(pano_base_clk));
  bgs_clock_gate u_gate_frame_size (.clk(hclk), .en(write_enable[10]), .scan_en(scan_en), .gclk(frame_size_clk));
  bgs_clock_gate u_gate_pano_size (.clk(hclk), .en(write_enable[11]), .scan_en(scan_en), .gclk(pano_size_clk));
  bgs_clock_gate u_gate_vec_thresh (.clk(hclk), .en(write_enable[12]), .scan_en(scan_en), .gclk(vec_thresh_clk));
  bgs_clock_gate u_gate_vec_config (.clk(hclk), .en(write_enable[13]), .scan_en(scan_en), .gclk(vec_config_clk));
  bgs_clock_gate u_gate_blend (.clk(hclk), .en(write_enable[14]), .scan_en(scan_en), .gclk(blend_clk));

  always @(posedge cur_base_clk or negedge hresetn) begin
    if (!hresetn) begin
      cur_base_q <= 28'd0;
    end else begin
      cur_base_q <= ahb_hwdata[31:4];
    end
  end

  always @(posedge pano_base_clk or negedge hresetn) begin
    if (!hresetn) begin
      pano_base_q <= 22'd0;
    end else begin
      pano_base_q <= ahb_hwdata[31:10];
    end
  end

  always @(posedge frame_size_clk or negedge hresetn) begin
    if (!hresetn) begin
      frame_size_q <= 12'd0;
    end else begin
      frame_size_q <= {ahb_hwdata[21:16], ahb_hwdata[5:0]};
    end
  end

  always @(posedge pano_size_clk or negedge hresetn) begin
    if (!hresetn) begin
      pano_size_q <= 16'd0;
    end else begin
      pano_size_q <= {ahb_hwdata[23:16], ahb_hwdata[7:0]};
    end
  end

  always @(posedge vec_thresh_clk or negedge hresetn) begin
    if (!hresetn) begin
      vec_thresh_q <= 24'd0;
    end else begin
      vec_thresh_q <= {ahb_hwdata[27:16], ahb_hwdata[11:0]};
    end
  end

  always @(posedge vec_config_clk or negedge hresetn) begin
    if (!hresetn) begin
      vec_config_q <= 13'd0;
    end else begin
      vec_config_q <= {ahb_hwdata[15:8], ahb_hwdata[4:0]};
    end
  end

  always @(posedge blend_clk or negedge hresetn) begin
    if (!hresetn) begin
      blend_q <= 12'd0;
    end else begin
      blend_q <= ahb_hwdata[11:0];
    end
  end

  // Load the view mapping
  wire [287:0] map_q;

  genvar m;
  generate
    for (m = 0; m < 9; m = m + 1) begin : g_map
      wire map_clk;
      reg [31:0] value;

      bgs_clock_gate u_gate (.clk(hclk), .en(write_enable[16 + m]), .scan_en(scan_en), .gclk(map_clk));

      always @(posedge map_clk or negedge hresetn) begin
        if (!hresetn) begin
          value <= 32'd0;
        end else begin
          value <= ahb_hwdata;
        end
      end

      assign map_q[32 * m +: 32] = value;
    end
  endgenerate

  // Pack the configuration
  wire [416:0] cfg_all = {
    map_q,
    blend_q[11:8],
    blend_q[7:0],
    vec_config_q[12:5],
    vec_config_q[4:0],
    vec_thresh_q[23:12],
    vec_thresh_q[11:0],
    pano_size_q[15:8],
    pano_size_q[7:0],
    frame_size_q[11:6],
    frame_size_q[5:0],
    pano_base_q,
    cur_base_q,
    ctrl_q[1],
    ctrl_q[0]
  };

  // Keep the holding registers out of reset, so that hresetn during a copy cannot change the set being written.
  wire hold_clk;

  bgs_clock_gate u_gate_hold (.clk(hclk), .en(launch & access_write), .scan_en(scan_en), .gclk(hold_clk));

  always @(posedge hold_clk) begin
    hold_cfg <= cfg_all;
    req_start <= ahb_hwdata[0];
  end

  // Select read data, forwarding a write still in its data phase
  reg [31:0] read_stored;
  reg [31:0] read_mask;

  always @* begin
    case (word[4:0])
      5'd0: read_stored = 32'h42475301;
      5'd1: read_stored = {30'd0, ctrl_d};
      5'd4: read_stored = {29'd0, irq_status_d};
      5'd5: read_stored = {29'd0, irq_enable_d};
      5'd8: read_stored = {cur_base_q, 4'd0};
      5'd9: read_stored = {pano_base_q, 10'd0};
      5'd10: read_stored = {10'd0, frame_size_q[11:6], 10'd0, frame_size_q[5:0]};
      5'd11: read_stored = {8'd0, pano_size_q[15:8], 8'd0, pano_size_q[7:0]};
      5'd12: read_stored = {4'd0, vec_thresh_q[23:12], 4'd0, vec_thresh_q[11:0]};
      5'd13: read_stored = {16'd0, vec_config_q[12:5], 3'd0, vec_config_q[4:0]};
      5'd14: read_stored = {20'd0, blend_q};
      5'd16: read_stored = map_q[31:0];
      5'd17: read_stored = map_q[63:32];
      5'd18: read_stored = map_q[95:64];
      5'd19: read_stored = map_q[127:96];
      5'd20: read_stored = map_q[159:128];
      5'd21: read_stored = map_q[191:160];
      5'd22: read_stored = map_q[223:192];
      5'd23: read_stored = map_q[255:224];
      5'd24: read_stored = map_q[287:256];
      default: read_stored = 32'd0;
    endcase
  end

  always @* begin
    case (word[4:0])
      5'd8: read_mask = 32'hFFFFFFF0;
      5'd9: read_mask = 32'hFFFFFC00;
      5'd10: read_mask = 32'h003F003F;
      5'd11: read_mask = 32'h00FF00FF;
      5'd12: read_mask = 32'h0FFF0FFF;
      5'd13: read_mask = 32'h0000FF1F;
      5'd14: read_mask = 32'h00000FFF;
      default: read_mask = 32'hFFFFFFFF;
    endcase
  end

  wire forward = write_valid & (write_word == word[4:0]) & (write_word[4:3] != 2'd0);
  wire [31:0] read_value = forward ? (ahb_hwdata & read_mask) : read_stored;
  wire local_read = accept & ~ahb_hwrite & size_ok & low_page & ~core_access;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (finish && !req_write) begin
      ahb_hrdata <= resp_data;
    end else if (local_read) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

endmodule
