// Register slave unit testbench

`timescale 1ns/1ps

module bgs_regs_tb;

  localparam real CLK_HALF = 6.41;
  localparam real HCLK_HALF = 10.0;
  localparam real RST_N_MIN = 80.0;
  localparam real HRESETN_MIN = 40.0;
  localparam integer CORE_WAIT_LIMIT = 12;
  localparam integer RESET_WAIT_LIMIT = 16;

  // Draw random numbers
  reg [31:0] rng;
  integer seed;

  function [31:0] random32;
    input dummy;
    begin
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 17);
      rng = rng ^ (rng << 5);
      random32 = rng;
    end
  endfunction

  // Start both clocks at random phases
  reg clk = 1'b0;
  reg hclk = 1'b0;
  real clk_phase;
  real hclk_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (rng == 0) begin
      rng = 1;
    end
    clk_phase = (random32(0) % 12820) / 1000.0;
    hclk_phase = (random32(0) % 20000) / 1000.0;
    $display("seed %0d: clk phase %0.3f ns, hclk phase %0.3f ns", seed, clk_phase, hclk_phase);
  end

  initial begin
    #(0.001);
    #(clk_phase);
    forever begin
      #(CLK_HALF) clk = ~clk;
    end
  end

  initial begin
    #(0.001);
    #(hclk_phase);
    forever begin
      #(HCLK_HALF) hclk = ~hclk;
    end
  end

  // Synchronize the core reset
  reg rst_pin = 1'b1;
  reg hresetn = 1'b1;
  wire rst_n_core;

  bgs_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_pin), .test_mode(1'b0), .rst_n_out(rst_n_core));

  // Connect the unit
  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'd0;
  reg  [1:0]  ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'd2;
  reg  [31:0] ahb_hwdata = 32'd0;
  reg         other_stall = 1'b0;
  wire        ahb_hready;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        irq;
  wire        frame_open;
  wire        frame_set;
  reg         set_release = 1'b0;
  reg         release_set = 1'b0;
  reg         intake_set = 1'b0;
  reg         passes_set = 1'b0;
  reg [255:0] st_motion = 256'd0;
  reg [31:0]  st_frame_count = 32'd0;
  reg [31:0]  st_vector_count = 32'd0;
  reg [31:0]  st_fill_count = 32'd0;
  reg [31:0]  st_read_beats = 32'd0;
  reg [6:0]   st_flags = 7'd0;
  reg         ev_frame_done = 1'b0;
  reg         ev_solve_failed = 1'b0;
  reg         ev_axi_error = 1'b0;

  wire         icfg_update_en;
  wire         icfg_load_map;
  wire [27:0]  icfg_cur_base;
  wire [21:0]  icfg_pano_base;
  wire [5:0]   icfg_width;
  wire [5:0]   icfg_height;
  wire [7:0]   icfg_pano_width;
  wire [7:0]   icfg_pano_height;
  wire [11:0]  icfg_t1;
  wire [11:0]  icfg_t2;
  wire [4:0]   icfg_decim;
  wire [7:0]   icfg_min_vectors;
  wire [7:0]   icfg_bg_thresh;
  wire [3:0]   icfg_alpha;
  wire [287:0] icfg_map;
  wire         pcfg_update_en;
  wire         pcfg_load_map;
  wire [27:0]  pcfg_cur_base;
  wire [21:0]  pcfg_pano_base;
  wire [5:0]   pcfg_width;
  wire [5:0]   pcfg_height;
  wire [7:0]   pcfg_pano_width;
  wire [7:0]   pcfg_pano_height;
  wire [11:0]  pcfg_t1;
  wire [11:0]  pcfg_t2;
  wire [4:0]   pcfg_decim;
  wire [7:0]   pcfg_min_vectors;
  wire [7:0]   pcfg_bg_thresh;
  wire [3:0]   pcfg_alpha;
  wire [287:0] pcfg_map;

  assign ahb_hready = ahb_hreadyout & ~other_stall;

  bgs_regs dut (
    .clk(clk),
    .rst_n(rst_n_core),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .frame_open(frame_open),
    .frame_set(frame_set),
    .set_release(set_release),
    .release_set(release_set),
    .intake_set(intake_set),
    .passes_set(passes_set),
    .icfg_update_en(icfg_update_en),
    .icfg_load_map(icfg_load_map),
    .icfg_cur_base(icfg_cur_base),
    .icfg_pano_base(icfg_pano_base),
    .icfg_width(icfg_width),
    .icfg_height(icfg_height),
    .icfg_pano_width(icfg_pano_width),
    .icfg_pano_height(icfg_pano_height),
    .icfg_t1(icfg_t1),
    .icfg_t2(icfg_t2),
    .icfg_decim(icfg_decim),
    .icfg_min_vectors(icfg_min_vectors),
    .icfg_bg_thresh(icfg_bg_thresh),
    .icfg_alpha(icfg_alpha),
    .icfg_map(icfg_map),
    .pcfg_update_en(pcfg_update_en),
    .pcfg_load_map(pcfg_load_map),
    .pcfg_cur_base(pcfg_cur_base),
    .pcfg_pano_base(pcfg_pano_base),
    .pcfg_width(pcfg_width),
    .pcfg_height(pcfg_height),
    .pcfg_pano_width(pcfg_pano_width),
    .pcfg_pano_height(pcfg_pano_height),
    .pcfg_t1(pcfg_t1),
    .pcfg_t2(pcfg_t2),
    .pcfg_decim(pcfg_decim),
    .pcfg_min_vectors(pcfg_min_vectors),
    .pcfg_bg_thresh(pcfg_bg_thresh),
    .pcfg_alpha(pcfg_alpha),
    .pcfg_map(pcfg_map),
    .st_motion(st_motion),
    .st_frame_count(st_frame_count),
    .st_vector_count(st_vector_count),
    .st_fill_count(st_fill_count),
    .st_read_beats(st_read_beats),
    .st_flags(st_flags),
    .ev_frame_done(ev_frame_done),
    .ev_solve_failed(ev_solve_failed),
    .ev_axi_error(ev_axi_error)
  );

  // Count failures
  integer errors = 0;

  task fail;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      $display("%0.3f ns: FAIL %0s", $realtime, what);
      if (errors > 20) begin
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Flag AHB outputs that move between hclk edges
  realtime hclk_rise = -1.0;
  integer glitches = 0;

  always @(posedge hclk) begin
    hclk_rise = $realtime;
  end

  realtime clk_rise = -1.0;

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  always @(ahb_hrdata or ahb_hreadyout or ahb_hresp or irq) begin
    if (hresetn && $realtime != hclk_rise && $realtime > 0) begin
      glitches = glitches + 1;
      fail("AHB output changed between hclk edges");
    end
  end

  // Check the two-cycle ERROR
  reg last_ready = 1'b1;
  reg last_resp = 1'b0;

  always @(negedge hclk) begin
    if (hresetn) begin
      if (ahb_hresp && ahb_hreadyout && !(last_resp && !last_ready)) begin
        fail("ERROR second cycle without the first");
      end
      if (last_resp && !last_ready && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR first cycle not followed by the second");
      end
    end
    last_ready = hresetn ? ahb_hreadyout : 1'b1;
    last_resp = hresetn ? ahb_hresp : 1'b0;
  end

  // Model the hclk registers
  reg [31:0] model [0:31];
  integer i;

  function [31:0] field_mask;
    input [9:0] word;
    begin
      case (word)
        10'd1: field_mask = 32'h00000003;
        10'd5: field_mask = 32'h00000007;
        10'd8: field_mask = 32'hFFFFFFF0;
        10'd9: field_mask = 32'hFFFFFC00;
        10'd10: field_mask = 32'h003F003F;
        10'd11: field_mask = 32'h00FF00FF;
        10'd12: field_mask = 32'h0FFF0FFF;
        10'd13: field_mask = 32'h0000FF1F;
        10'd14: field_mask = 32'h00000FFF;
        10'd16, 10'd17, 10'd18, 10'd19, 10'd20, 10'd21, 10'd22, 10'd23, 10'd24: field_mask = 32'hFFFFFFFF;
        default: field_mask = 32'd0;
      endcase
    end
  endfunction

  task model_reset;
    begin
      for (i = 0; i < 32; i = i + 1) begin
        model[i] = 32'd0;
      end
      model[0] = 32'h42475301;
      model[1] = 32'd1;
    end
  endtask

  function [416:0] model_cfg;
    input dummy;
    begin
      model_cfg = {model[24], model[23], model[22], model[21], model[20], model[19], model[18], model[17], model[16],
                   model[14][11:8], model[14][7:0], model[13][15:8], model[13][4:0], model[12][27:16], model[12][11:0],
                   model[11][23:16], model[11][7:0], model[10][21:16], model[10][5:0], model[9][31:10], model[8][31:4],
                   model[1][1], model[1][0]};
    end
  endfunction

  wire [416:0] icfg_all = {icfg_map, icfg_alpha, icfg_bg_thresh, icfg_min_vectors, icfg_decim, icfg_t2, icfg_t1,
                           icfg_pano_height, icfg_pano_width, icfg_height, icfg_width, icfg_pano_base, icfg_cur_base,
                           icfg_load_map, icfg_update_en};
  wire [416:0] pcfg_all = {pcfg_map, pcfg_alpha, pcfg_bg_thresh, pcfg_min_vectors, pcfg_decim, pcfg_t2, pcfg_t1,
                           pcfg_pano_height, pcfg_pano_width, pcfg_height, pcfg_width, pcfg_pano_base, pcfg_cur_base,
                           pcfg_load_map, pcfg_update_en};

  // Model the configuration sets
  reg [1:0] set_busy = 2'b00;
  reg set_next = 1'b0;
  reg [416:0] set_value [0:1];
  reg [416:0] start_cfg;
  integer opens = 0;
  realtime open_time = -1.0;

  always @(negedge clk) begin
    if (!rst_n_core) begin
      set_busy = 2'b00;
      set_next = 1'b0;
      set_value[0] = 417'd0;
      set_value[1] = 417'd0;
    end else if (frame_open) begin
      if (frame_set !== set_next) begin
        fail("set allocated out of turn");
      end
      if (set_busy[frame_set]) begin
        fail("busy set allocated");
      end
      set_busy[frame_set] = 1'b1;
      set_value[frame_set] = start_cfg;
      set_next = ~set_next;
      opens = opens + 1;
      open_time = $realtime;
    end
  end

  task check_sets;
    integer k;
    begin
      for (k = 0; k < 2; k = k + 1) begin
        intake_set = k;
        passes_set = 1 - k;
        #0.1;
        if (icfg_all !== set_value[k]) begin
          fail("icfg does not match the set");
        end
        if (pcfg_all !== set_value[1 - k]) begin
          fail("pcfg does not match the set");
        end
      end
    end
  endtask

  // Drive pipelined AHB transfers
  localparam integer KIND_REAL = 0;
  localparam integer KIND_IDLE = 1;
  localparam integer KIND_OTHER = 2;

  integer    t_kind [0:63];
  reg        t_write [0:63];
  reg [11:0] t_addr [0:63];
  reg [31:0] t_wdata [0:63];
  reg [2:0]  t_size [0:63];
  reg [31:0] t_rdata [0:63];
  reg        t_error [0:63];
  integer    t_waits [0:63];
  reg        aborted;
  integer    core_wait_max = 0;

  task drive_address;
    input integer n;
    begin
      ahb_haddr = (t_kind[n] == KIND_REAL) ? t_addr[n] : random32(0);
      ahb_hwrite = (t_kind[n] == KIND_REAL) ? t_write[n] : random32(0);
      ahb_hsize = (t_kind[n] == KIND_REAL) ? t_size[n] : 3'd2;
      ahb_hsel = (t_kind[n] != KIND_OTHER);
      ahb_htrans = (t_kind[n] == KIND_IDLE) ? 2'b00 : 2'b10;
    end
  endtask

  // Drive writes to another slave on the idle bus while idle_write is set
  reg idle_write = 1'b0;

  task drive_idle;
    begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = random32(0);
      ahb_hwrite = random32(0) | idle_write;
    end
  endtask

  // Start 1 ns after an hclk edge and return 1 ns after the edge that ends the last data phase
  task ahb_run;
    input integer count;
    integer a;
    integer d;
    reg ready;
    reg resp;
    reg [31:0] data;
    reg done;
    begin
      aborted = 1'b0;
      a = 0;
      d = -1;
      done = 1'b0;
      for (a = 0; a < count; a = a + 1) begin
        t_waits[a] = 0;
        t_error[a] = 1'b0;
        t_rdata[a] = 32'd0;
      end
      a = 0;
      if ($realtime - hclk_rise > 1.001 || $realtime - hclk_rise < 0.999) begin
        @(posedge hclk);
        #1;
      end
      drive_address(0);
      while (!done) begin
        @(negedge hclk);
        ready = ahb_hreadyout;
        resp = ahb_hresp;
        data = ahb_hrdata;
        @(posedge hclk);
        #1;
        if (!hresetn) begin
          aborted = 1'b1;
          drive_idle;
          done = 1'b1;
        end else if (ready) begin
          if (d >= 0) begin
            t_rdata[d] = data;
            t_error[d] = resp;
          end
          d = (a < count) ? a : -1;
          a = a + 1;
          ahb_hwdata = (d >= 0 && t_write[d]) ? t_wdata[d] : random32(0);
          if (a < count) begin
            drive_address(a);
          end else begin
            drive_idle;
          end
          done = (d < 0);
        end else if (d >= 0) begin
          t_waits[d] = t_waits[d] + 1;
          if (t_waits[d] > 40) begin
            fail("transfer does not end");
            done = 1'b1;
          end
        end
      end
    end
  endtask

  task one;
    input write;
    input [11:0] addr;
    input [31:0] wdata;
    input [2:0] size;
    begin
      t_kind[0] = KIND_REAL;
      t_write[0] = write;
      t_addr[0] = addr;
      t_wdata[0] = wdata;
      t_size[0] = size;
      ahb_run(1);
    end
  endtask

  // Check completed transfers
  function is_core_read;
    input [11:0] addr;
    begin
      is_core_read = (addr[11:2] == 10'd3) || (addr[11:2] >= 10'd32 && addr[11:2] <= 10'd43);
    end
  endfunction

  function [31:0] core_value;
    input [11:0] addr;
    begin
      case (addr[11:2])
        10'd3: core_value = {25'd0, st_flags[6:2], set_busy};
        10'd40: core_value = st_frame_count;
        10'd41: core_value = st_vector_count;
        10'd42: core_value = st_fill_count;
        10'd43: core_value = st_read_beats;
        default: core_value = st_motion[32 * (addr[4:2]) +: 32];
      endcase
    end
  endfunction

  task expect_local;
    input integer n;
    reg [9:0] word;
    begin
      word = t_addr[n][11:2];
      if (t_size[n] != 3'd2) begin
        if (!t_error[n]) begin
          fail("bad hsize not answered with ERROR");
        end
      end else if (t_error[n]) begin
        fail("unexpected ERROR");
      end else if (t_write[n]) begin
        if (word < 32 && field_mask(word) != 0) begin
          model[word] = t_wdata[n] & field_mask(word);
        end
      end else if (t_rdata[n] !== (word < 32 ? model[word] : 32'd0)) begin
        $display("read 0x%03h: 0x%08h, expected 0x%08h", t_addr[n], t_rdata[n], word < 32 ? model[word] : 32'd0);
        fail("read data");
      end
      if (t_waits[n] != 0 && t_size[n] == 3'd2) begin
        fail("wait state on an hclk register");
      end
    end
  endtask

  task expect_core_read;
    input integer n;
    begin
      if (t_error[n]) begin
        fail("core read answered with ERROR");
      end else if (t_rdata[n] !== core_value(t_addr[n])) begin
        $display("read 0x%03h: 0x%08h, expected 0x%08h", t_addr[n], t_rdata[n], core_value(t_addr[n]));
        fail("core read data");
      end
      if (t_waits[n] > CORE_WAIT_LIMIT) begin
        fail("core access over its wait limit");
      end
      if (t_waits[n] > core_wait_max) begin
        core_wait_max = t_waits[n];
      end
    end
  endtask

  // Drive the core side
  task core_cycles;
    input integer n;
    begin
      repeat (n) @(posedge clk);
      #1;
    end
  endtask

  task hclk_cycles;
    input integer n;
    begin
      repeat (n) @(posedge hclk);
      #1;
    end
  endtask

  task release_one;
    input which;
    begin
      @(posedge clk);
      #1;
      set_release = 1'b1;
      release_set = which;
      @(posedge clk);
      #1;
      set_release = 1'b0;
      set_busy[which] = 1'b0;
      hclk_cycles(1);
    end
  endtask

  task release_all;
    begin
      if (set_busy[0]) begin
        release_one(0);
      end
      if (set_busy[1]) begin
        release_one(1);
      end
    end
  endtask

  task randomize_status;
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        st_motion[32 * k +: 32] = random32(0);
      end
      st_frame_count = random32(0);
      st_vector_count = random32(0);
      st_fill_count = random32(0);
      st_read_beats = random32(0);
      st_flags = random32(0);
    end
  endtask

  // Issue START and check its outcome
  reg start_ok;

  task start_frame;
    reg expect_ok;
    integer opens_before;
    begin
      opens_before = opens;
      expect_ok = !set_busy[set_next];
      start_cfg = model_cfg(0);
      one(1'b1, 12'h008, 32'h1, 3'd2);
      start_ok = !t_error[0];
      if (start_ok !== expect_ok) begin
        fail("START response");
      end
      if (t_waits[0] > CORE_WAIT_LIMIT) begin
        fail("START over its wait limit");
      end
      if (t_waits[0] > core_wait_max) begin
        core_wait_max = t_waits[0];
      end
      core_cycles(2);
      if (opens != opens_before + (start_ok ? 1 : 0)) begin
        fail("frame_open count after START");
      end
    end
  endtask

  task write_config_random;
    integer k;
    begin
      for (k = 0; k < 24; k = k + 1) begin
        t_kind[k] = KIND_REAL;
        t_write[k] = 1'b1;
        t_size[k] = 3'd2;
        t_wdata[k] = random32(0);
      end
      t_addr[0] = 12'h004;
      t_addr[1] = 12'h014;
      for (k = 0; k < 7; k = k + 1) begin
        t_addr[2 + k] = 12'h020 + 4 * k;
      end
      for (k = 0; k < 9; k = k + 1) begin
        t_addr[9 + k] = 12'h040 + 4 * k;
      end
      ahb_run(18);
      for (k = 0; k < 18; k = k + 1) begin
        expect_local(k);
      end
    end
  endtask

  task read_all_local;
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        t_kind[k] = KIND_REAL;
        t_write[k] = 1'b0;
        t_size[k] = 3'd2;
        t_addr[k] = (k == 3) ? 12'h0B0 : 4 * k;
      end
      ahb_run(32);
      for (k = 0; k < 32; k = k + 1) begin
        expect_local(k);
      end
    end
  endtask

  // Run the tests
  task test_reset_values;
    integer k;
    begin
      $display("test reset values");
      read_all_local;
      for (k = 0; k < 8; k = k + 1) begin
        t_kind[k] = KIND_REAL;
        t_write[k] = 1'b0;
        t_size[k] = 3'd2;
      end
      t_addr[0] = 12'h0B4;
      t_addr[1] = 12'h0FC;
      t_addr[2] = 12'h100;
      t_addr[3] = 12'h400;
      t_addr[4] = 12'h808;
      t_addr[5] = 12'hFFC;
      t_addr[6] = 12'h084 | 12'h800;
      t_addr[7] = 12'h00C | 12'h100;
      ahb_run(8);
      for (k = 0; k < 8; k = k + 1) begin
        expect_local(k);
      end
      if (irq !== 1'b0) begin
        fail("irq after reset");
      end
      check_sets;
    end
  endtask

  task test_local_registers;
    integer k;
    integer r;
    begin
      $display("test hclk registers, write then read back to back");
      for (r = 0; r < 4; r = r + 1) begin
        write_config_random;
        read_all_local;
      end
      for (k = 0; k < 32; k = k + 1) begin
        t_kind[2 * k] = KIND_REAL;
        t_write[2 * k] = 1'b1;
        t_size[2 * k] = 3'd2;
        t_addr[2 * k] = 4 * (k % 25);
        t_wdata[2 * k] = random32(0);
        t_kind[2 * k + 1] = KIND_REAL;
        t_write[2 * k + 1] = 1'b0;
        t_size[2 * k + 1] = 3'd2;
        t_addr[2 * k + 1] = 4 * (k % 25);
      end
      for (k = 0; k < 32; k = k + 1) begin
        if (is_core_read(t_addr[2 * k]) || t_addr[2 * k] == 12'h008) begin
          t_addr[2 * k] = 12'h020;
          t_addr[2 * k + 1] = 12'h020;
        end
      end
      ahb_run(64);
      for (k = 0; k < 64; k = k + 1) begin
        expect_local(k);
      end

      $display("test writes that must not land");
      t_kind[0] = KIND_OTHER;
      t_write[0] = 1'b1;
      t_addr[0] = 12'h020;
      t_wdata[0] = 32'hFFFFFFFF;
      t_kind[1] = KIND_IDLE;
      t_kind[2] = KIND_REAL;
      t_write[2] = 1'b1;
      t_size[2] = 3'd2;
      t_addr[2] = 12'h000;
      t_wdata[2] = 32'h12345678;
      t_kind[3] = KIND_REAL;
      t_write[3] = 1'b1;
      t_size[3] = 3'd2;
      t_addr[3] = 12'h0A0;
      t_wdata[3] = 32'h12345678;
      t_kind[4] = KIND_REAL;
      t_write[4] = 1'b1;
      t_size[4] = 3'd2;
      t_addr[4] = 12'h820;
      t_wdata[4] = 32'h12345678;
      t_kind[5] = KIND_REAL;
      t_write[5] = 1'b1;
      t_size[5] = 3'd2;
      t_addr[5] = 12'h00C;
      t_wdata[5] = 32'h12345678;
      ahb_run(6);
      for (k = 2; k < 6; k = k + 1) begin
        if (t_error[k] || t_waits[k] != 0) begin
          fail("ignored write not OKAY without wait");
        end
      end
      if (t_error[0] || t_error[1]) begin
        fail("response to an unselected or idle transfer");
      end
      read_all_local;

      $display("test address phase with hready low");
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_haddr = 12'h024;
      ahb_hsize = 3'd2;
      other_stall = 1'b1;
      @(posedge hclk);
      #1;
      drive_idle;
      ahb_hwdata = 32'hFFFFFFFF;
      other_stall = 1'b0;
      hclk_cycles(2);
      read_all_local;
    end
  endtask

  task test_size_errors;
    integer k;
    integer opens_before;
    begin
      $display("test hsize other than word");
      opens_before = opens;
      for (k = 0; k < 16; k = k + 1) begin
        t_kind[k] = KIND_REAL;
        t_write[k] = k[0];
        t_size[k] = (k % 8 == 2) ? 3'd1 : k % 8;
        t_addr[k] = (k < 8) ? 12'h020 + 4 * (k / 2) : ((k < 12) ? 12'h008 : 12'h084);
        t_wdata[k] = 32'hFFFFFFFF;
      end
      ahb_run(16);
      for (k = 0; k < 16; k = k + 1) begin
        if (!t_error[k]) begin
          fail("bad hsize not answered with ERROR");
        end
        if (t_waits[k] != 1) begin
          fail("ERROR not two cycles");
        end
      end
      core_cycles(40);
      if (opens != opens_before) begin
        fail("START with bad hsize opened a frame");
      end
      read_all_local;
    end
  endtask

  task test_core_reads;
    integer k;
    integer r;
    begin
      $display("test core reads");
      for (r = 0; r < 6; r = r + 1) begin
        randomize_status;
        for (k = 0; k < 13; k = k + 1) begin
          t_kind[k] = KIND_REAL;
          t_write[k] = 1'b0;
          t_size[k] = 3'd2;
          t_addr[k] = (k == 12) ? 12'h00C : 12'h080 + 4 * k;
        end
        ahb_run(13);
        for (k = 0; k < 13; k = k + 1) begin
          expect_core_read(k);
        end
      end
    end
  endtask

  task test_start;
    integer k;
    begin
      $display("test START and set allocation");
      release_all;
      for (k = 0; k < 6; k = k + 1) begin
        write_config_random;
        start_frame;
        check_sets;
      end
      for (k = 0; k < 12; k = k + 1) begin
        if (random32(0) % 2) begin
          release_one(~set_next);
        end
        if (random32(0) % 2 && set_busy != 0) begin
          release_one(set_busy[0] && set_busy[1] ? ~set_next : set_busy[1]);
        end
        write_config_random;
        start_frame;
        check_sets;
        one(1'b0, 12'h00C, 32'd0, 3'd2);
        expect_core_read(0);
      end

      $display("test COMMAND without START");
      k = opens;
      release_all;
      one(1'b1, 12'h008, 32'hFFFFFFFE, 3'd2);
      if (t_error[0]) begin
        fail("COMMAND without START answered with ERROR");
      end
      core_cycles(4);
      if (opens != k) begin
        fail("COMMAND without START opened a frame");
      end
      one(1'b0, 12'h008, 32'd0, 3'd2);
      if (t_error[0] || t_rdata[0] != 0 || t_waits[0] != 0) begin
        fail("COMMAND read");
      end
    end
  endtask

  task pulse_event;
    input integer which;
    begin
      @(posedge clk);
      #1;
      case (which)
        0: ev_frame_done = 1'b1;
        1: ev_solve_failed = 1'b1;
        default: ev_axi_error = 1'b1;
      endcase
      @(posedge clk);
      #1;
      ev_frame_done = 1'b0;
      ev_solve_failed = 1'b0;
      ev_axi_error = 1'b0;
    end
  endtask

  task read_irq;
    output [2:0] status;
    output [2:0] enable;
    begin
      t_kind[0] = KIND_REAL;
      t_write[0] = 1'b0;
      t_size[0] = 3'd2;
      t_addr[0] = 12'h010;
      t_kind[1] = KIND_REAL;
      t_write[1] = 1'b0;
      t_size[1] = 3'd2;
      t_addr[1] = 12'h014;
      ahb_run(2);
      status = t_rdata[0];
      enable = t_rdata[1];
    end
  endtask

  reg burst_on;
  reg irq_seen = 1'b0;
  reg cleared_seen;

  always @(negedge hclk) begin
    if (irq) begin
      irq_seen = 1'b1;
    end
  end

  task test_irq;
    integer e;
    integer r;
    reg [2:0] status;
    reg [2:0] enable;
    begin
      $display("test interrupts");
      for (e = 0; e < 3; e = e + 1) begin
        one(1'b1, 12'h014, 32'd0, 3'd2);
        pulse_event(e);
        hclk_cycles(12);
        read_irq(status, enable);
        if (status != (3'd1 << e) || irq !== 1'b0) begin
          fail("event not in IRQ_STATUS");
        end
        one(1'b1, 12'h014, 32'd7, 3'd2);
        hclk_cycles(1);
        if (irq !== 1'b1) begin
          fail("irq not raised");
        end
        one(1'b1, 12'h010, ~(32'd1 << e), 3'd2);
        hclk_cycles(1);
        if (irq !== 1'b1) begin
          fail("W1C cleared another bit");
        end
        one(1'b1, 12'h010, 32'd1 << e, 3'd2);
        read_irq(status, enable);
        if (status != 0 || irq !== 1'b0) begin
          fail("W1C did not clear");
        end
      end

      $display("test event bursts against clears");
      for (r = 0; r < 16; r = r + 1) begin
        burst_on = 1'b1;
        fork
          begin
            while (burst_on) begin
              pulse_event(random32(0) % 3);
              core_cycles(random32(0) % 6);
            end
          end
          begin
            repeat (6) begin
              hclk_cycles(random32(0) % 8);
              one(1'b1, 12'h010, 32'd7, 3'd2);
            end
            burst_on = 1'b0;
          end
        join
        one(1'b1, 12'h010, 32'd7, 3'd2);
        e = random32(0) % 3;
        core_cycles(random32(0) % 4);
        pulse_event(e);
        hclk_cycles(14);
        read_irq(status, enable);
        if (!status[e]) begin
          fail("event lost");
        end
        one(1'b1, 12'h010, 32'd7, 3'd2);
      end

      $display("test events during the return to zero of the previous one");
      one(1'b1, 12'h014, 32'd0, 3'd2);
      for (r = 0; r < 24; r = r + 1) begin
        e = random32(0) % 3;
        pulse_event(e);
        hclk_cycles(random32(0) % 10);
        one(1'b1, 12'h010, 32'd7, 3'd2);
        core_cycles(random32(0) % 10);
        pulse_event(e);
        hclk_cycles(16);
        read_irq(status, enable);
        if (!status[e]) begin
          fail("event in return to zero lost");
        end
        one(1'b1, 12'h010, 32'd7, 3'd2);
      end

      $display("test an event that meets a clear");
      one(1'b1, 12'h014, 32'd7, 3'd2);
      for (r = 0; r < 48; r = r + 1) begin
        e = random32(0) % 3;
        one(1'b1, 12'h010, 32'd7, 3'd2);
        hclk_cycles(16);
        irq_seen = 1'b0;
        fork
          begin
            #((r % 16) * 2.5 + (random32(0) % 2500) / 1000.0);
            pulse_event(e);
          end
          begin
            hclk_cycles(1 + random32(0) % 5);
            one(1'b1, 12'h010, 32'd1 << e, 3'd2);
          end
        join
        cleared_seen = irq_seen;
        hclk_cycles(16);
        read_irq(status, enable);
        if (!status[e] && !cleared_seen) begin
          fail("event lost at the edge of a clear");
        end
      end
      one(1'b1, 12'h010, 32'd7, 3'd2);

      $display("test events while hresetn is asserted");
      @(posedge hclk);
      #1;
      hresetn = 1'b0;
      model_reset;
      pulse_event(0);
      pulse_event(2);
      hclk_cycles(2);
      hresetn = 1'b1;
      hclk_cycles(14);
      read_irq(status, enable);
      if (status != 0) begin
        fail("event kept through hresetn");
      end
    end
  endtask

  // Reset the core during core accesses
  task core_access_op;
    input integer op;
    begin
      if (op == 0) begin
        start_cfg = model_cfg(0);
        one(1'b1, 12'h008, 32'h1, 3'd2);
      end else begin
        one(1'b0, (op == 1) ? 12'h00C : 12'h080 + 4 * (random32(0) % 12), 32'd0, 3'd2);
      end
    end
  endtask

  task core_recovers;
    begin
      one(1'b0, 12'h00C, 32'd0, 3'd2);
      expect_core_read(0);
      write_config_random;
      start_frame;
      check_sets;
    end
  endtask

  task test_core_reset_access;
    integer k;
    integer okays;
    integer errs;
    integer op;
    integer opens_before;
    begin
      $display("test core access while rst_n is asserted and just after");
      for (k = 0; k < 40; k = k + 1) begin
        @(posedge clk);
        #(random32(0) % 12000 / 1000.0);
        rst_pin = 1'b0;
        #(RST_N_MIN + random32(0) % 40);
        core_access_op(random32(0) % 3);
        if (!t_error[0]) begin
          fail("core access in core reset not answered with ERROR");
        end
        @(posedge hclk);
        #(random32(0) % 20000 / 1000.0);
        rst_pin = 1'b1;
        @(posedge hclk);
        #1;
        okays = 0;
        errs = 0;
        while (okays < 3) begin
          op = random32(0) % 3;
          if (op == 0) begin
            release_all;
          end
          opens_before = opens;
          core_access_op(op);
          core_cycles(4);
          if (op == 0 && opens != opens_before + (t_error[0] ? 0 : 1)) begin
            fail("START outcome differs from its response");
          end
          if (t_error[0]) begin
            errs = errs + 1;
            if (okays > 0) begin
              fail("ERROR after the core came up");
            end
          end else begin
            okays = okays + 1;
            if (op != 0) begin
              expect_core_read(0);
            end
          end
          if (errs > 3) begin
            fail("core access refused too long after rst_n");
            okays = 3;
          end
        end
      end
      core_recovers;
    end
  endtask

  task test_core_reset_sweep;
    input integer op;
    integer step;
    integer opens_before;
    real offset;
    realtime reset_time;
    begin
      $display("test rst_n in each cycle of a core access (%0s)", op == 0 ? "START" : "read");
      for (step = 0; step < 72; step = step + 1) begin
        release_all;
        randomize_status;
        opens_before = opens;
        offset = step * 5.0 - 18.0 + (random32(0) % 5000) / 1000.0;
        fork
          core_access_op(op);
          begin
            #(19.0 + offset);
            rst_pin = 1'b0;
            reset_time = $realtime;
            #(RST_N_MIN);
            rst_pin = 1'b1;
          end
        join
        if (t_waits[0] > RESET_WAIT_LIMIT) begin
          fail("core access over its wait limit with rst_n");
        end
        if (op != 0 && !t_error[0] && t_rdata[0] !== core_value(t_addr[0])) begin
          fail("core read data with rst_n");
        end
        core_cycles(20);
        hclk_cycles(4);
        if (op == 0 && open_time >= reset_time) begin
          fail("frame opened after rst_n");
        end
        if (opens > opens_before + 1) begin
          fail("START taken twice");
        end
        core_recovers;
      end
    end
  endtask

  // Reset the AHB side during core accesses
  task first_access;
    input integer kind;
    reg [31:0] value;
    begin
      value = random32(0);
      if (kind == 0) begin
        one(1'b1, 12'h024, value, 3'd2);
        expect_local(0);
        one(1'b0, 12'h024, 32'd0, 3'd2);
        expect_local(0);
      end else begin
        one(1'b0, 12'h00C, 32'd0, 3'd2);
        expect_core_read(0);
      end
    end
  endtask

  task ahb_reset;
    input real offset;
    input exact;
    input real length;
    realtime low_time;
    begin
      #(offset);
      if (exact) begin
        @(posedge hclk);
        #1;
      end
      hresetn = 1'b0;
      if (idle_write) begin
        ahb_hwrite = 1'b1;
      end
      low_time = $realtime;
      while ($realtime - low_time < length) begin
        @(posedge hclk);
        #1;
      end
      hresetn = 1'b1;
    end
  endtask

  task test_ahb_reset_sweep;
    input integer op;
    integer step;
    integer opens_before;
    begin
      $display("test hresetn in each cycle of a core access (%0s)", op == 0 ? "START" : "read");
      idle_write = (op != 0);
      for (step = 0; step < 64; step = step + 1) begin
        release_all;
        randomize_status;
        write_config_random;
        opens_before = opens;
        fork
          core_access_op(op);
          ahb_reset(step * 5.0 + 1.0 + (random32(0) % 5000) / 1000.0, step % 2, HRESETN_MIN);
        join
        model_reset;
        hclk_cycles(1);
        first_access(step % 4 == 1);
        core_cycles(8);
        if (op == 0 && opens > opens_before + 1) begin
          fail("START taken twice");
        end
        if (op != 0 && opens != opens_before) begin
          fail("frame opened by a read cut by hresetn");
        end
        check_sets;
        core_recovers;
        read_all_local;
      end
      idle_write = 1'b0;
    end
  endtask

  // Reset the AHB side in the wait of a core read
  localparam integer PHASE_BINS = 8;
  localparam integer FALL_STEPS = 70;
  localparam real FALL_STEP = 2.0;
  localparam real HRESETN_HOLD = 16 * CLK_HALF;
  localparam integer SETTLE_CYCLES = 300;

  // Measure from the next hclk edge to the clk edge that follows it
  function real clk_lead;
    input dummy;
    begin
      clk_lead = clk_rise - (hclk_rise + 2 * HCLK_HALF);
      while (clk_lead < 0.0) begin
        clk_lead = clk_lead + 2 * CLK_HALF;
      end
    end
  endfunction

  // Wait until that clk edge falls in the bin
  task align_phase;
    input integer bin;
    real width;
    begin
      width = 2 * CLK_HALF / PHASE_BINS;
      hclk_cycles(1);
      while (clk_lead(0) < bin * width || clk_lead(0) >= (bin + 1) * width) begin
        hclk_cycles(1);
      end
    end
  endtask

  task test_ahb_reset_core_read;
    input started;
    integer bin;
    integer step;
    integer failed;
    integer failed_all;
    integer opens_before;
    real offset;
    real lead;
    reg [11:0] addr;
    begin
      $display("test hresetn in the wait of a core read, %0s", started ? "after a START" : "before any START");
      idle_write = 1'b1;
      st_flags = 7'd0;
      failed_all = 0;
      for (bin = 0; bin < PHASE_BINS; bin = bin + 1) begin
        failed = 0;
        for (step = 0; step < FALL_STEPS; step = step + 1) begin

          // Take a START and free its set
          release_all;
          if (started) begin
            write_config_random;
            start_frame;
            release_all;
          end

          // Cut a core read with hresetn
          addr = step[0] ? 12'h0AC : 12'h00C;
          offset = step * FALL_STEP + (random32(0) % 2000) / 1000.0;
          align_phase(bin);
          lead = clk_lead(0);
          opens_before = opens;
          fork
            one(1'b0, addr, 32'd0, 3'd2);
            ahb_reset(2 * HCLK_HALF - 1.0 + offset, 1'b0, HRESETN_HOLD);
          join
          if (!aborted) begin
            expect_core_read(0);
          end

          // Check that nothing started
          model_reset;
          core_cycles(SETTLE_CYCLES);
          one(1'b0, 12'h00C, 32'd0, 3'd2);
          if (opens != opens_before || t_error[0] || t_rdata[0] !== 32'd0) begin
            $display("  hresetn %0.3f ns into the wait of 0x%03h, clk edge %0.3f ns after its address phase: frame opens %0d, STATUS 0x%08h%0s",
                     offset, addr, lead, opens - opens_before, t_rdata[0], t_error[0] ? " ERROR" : "");
            failed = failed + 1;
          end
        end
        $display("clk edge %0.1f to %0.1f ns after the address phase: %0d of %0d points failed",
                 bin * 2 * CLK_HALF / PHASE_BINS, (bin + 1) * 2 * CLK_HALF / PHASE_BINS, failed, FALL_STEPS);
        failed_all = failed_all + failed;
      end
      idle_write = 1'b0;
      release_all;
      if (failed_all > 0) begin
        $display("%0d of %0d points failed", failed_all, PHASE_BINS * FALL_STEPS);
        fail("core read cut by hresetn opened a frame");
      end

      // Clear the sets that an unrequested START loaded from unknown holding registers
      if (!started && failed_all > 0) begin
        rst_pin = 1'b0;
        #(RST_N_MIN);
        rst_pin = 1'b1;
        core_cycles(4);
        hclk_cycles(4);
      end
    end
  endtask

  task test_both_resets;
    integer step;
    begin
      $display("test both resets at random points of core accesses");
      for (step = 0; step < 48; step = step + 1) begin
        release_all;
        write_config_random;
        fork
          core_access_op(random32(0) % 3);
          begin
            #(random32(0) % 300000 / 1000.0);
            rst_pin = 1'b0;
            #(RST_N_MIN);
            rst_pin = 1'b1;
          end
          ahb_reset(random32(0) % 300000 / 1000.0, random32(0) % 2, HRESETN_MIN);
        join
        while (hresetn !== 1'b1 || rst_pin !== 1'b1) begin
          hclk_cycles(1);
        end
        model_reset;
        hclk_cycles(1);
        first_access(0);
        core_cycles(20);
        hclk_cycles(4);
        core_recovers;
        read_all_local;
      end
    end
  endtask

  task test_random_traffic;
    integer k;
    integer r;
    integer n;
    reg [9:0] word;
    reg expect_ok;
    begin
      $display("test random traffic");
      for (r = 0; r < 40; r = r + 1) begin
        randomize_status;
        if (random32(0) % 3 == 0) begin
          release_one(random32(0) % 2);
        end
        n = 1 + random32(0) % 16;
        for (k = 0; k < n; k = k + 1) begin
          t_kind[k] = (random32(0) % 8 == 0) ? 1 + random32(0) % 2 : KIND_REAL;
          t_write[k] = random32(0);
          t_size[k] = (random32(0) % 16 == 0) ? random32(0) : 3'd2;
          word = random32(0) % 48;
          if (word == 4) begin
            word = 5;
          end
          if (word == 2 && t_write[k]) begin
            t_write[k] = 1'b0;
          end
          t_addr[k] = {word, 2'b00};
          t_wdata[k] = random32(0);
        end
        ahb_run(n);
        for (k = 0; k < n; k = k + 1) begin
          if (t_kind[k] != KIND_REAL) begin
            if (t_error[k]) begin
              fail("response to an unselected or idle transfer");
            end
          end else if (t_size[k] == 3'd2 && !t_write[k] && is_core_read(t_addr[k])) begin
            expect_core_read(k);
          end else begin
            expect_local(k);
          end
        end
        if (random32(0) % 4 == 0) begin
          write_config_random;
          start_frame;
        end
      end
      check_sets;
    end
  endtask

  // Stop a hung run
  initial begin
    #(20000000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model_reset;
    set_value[0] = 417'd0;
    set_value[1] = 417'd0;

    // Assert both resets with a falling edge. In simulation an asynchronous
    // clear acts only on an edge, and flops behind a shut clock gate would
    // otherwise keep their random start values.
    #(0.001);
    rst_pin = 1'b0;
    hresetn = 1'b0;
    #(49.999);
    rst_pin = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(posedge hclk);
    #1;
    core_cycles(4);
    hclk_cycles(4);

    // Pulse rst_n once more. The synchronizer's output may start low, and then
    // only this second falling edge clears the configuration sets.
    rst_pin = 1'b0;
    #(RST_N_MIN);
    rst_pin = 1'b1;
    core_cycles(4);
    hclk_cycles(4);

    test_reset_values;
    test_local_registers;
    test_size_errors;
    test_core_reads;
    test_ahb_reset_core_read(1'b0);
    test_start;
    test_ahb_reset_core_read(1'b1);
    test_irq;
    test_core_reset_access;
    test_core_reset_sweep(0);
    test_core_reset_sweep(1);
    test_ahb_reset_sweep(0);
    test_ahb_reset_sweep(1);
    test_both_resets;
    test_random_traffic;

    $display("longest core access %0d wait states, %0d frames opened", core_wait_max, opens);
    if (errors == 0 && glitches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
