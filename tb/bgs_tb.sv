// Top-level testbench of bgs
`timescale 1ns/1ps

module bgs_tb #(
  parameter int MEMORY_WORDS = 65536,
  parameter int MAX_BEATS = 1 << 20
);

  localparam logic [31:0] MEMORY_BASE = 32'h8000_0000;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_PLAN = 128;
  localparam int MAX_VECTORS = 1 << 18;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_CUR_BASE = 12'h020;
  localparam logic [11:0] REG_VEC_THRESH = 12'h030;
  localparam logic [11:0] REG_MOTION0 = 12'h080;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h0A0;
  localparam logic [11:0] REG_VECTOR_COUNT = 12'h0A4;
  localparam logic [11:0] REG_FILL_COUNT = 12'h0A8;
  localparam logic [11:0] REG_READ_BEATS = 12'h0AC;

  localparam logic [31:0] ID_VALUE = 32'h4247_5301;
  localparam logic [31:0] EMPTY_FRAME_WORD = 32'hFFFF_FFFF;

  // Reference store pace: 1920 x 1080 x 1.5 / 4 beats in 1.3 M cycles, 972 beats in 1,625 cycles
  localparam int PACE_BEATS = 972;
  localparam int PACE_CYCLES = 1625;

  // Frame time at 30 frames/s and 78 MHz, for the samples of a 1920 x 1080 frame
  localparam real FRAME_CYCLES_1080P = 2600000.0;
  localparam real FRAME_SAMPLES_1080P = 3110400.0;

  // Performance bounds, set a few percent above the figures that the RTL reaches
  localparam longint WORKLOAD_CYCLE_BOUND = 208000;
  localparam int LOAD_MAP_FILL_BOUND = 78;

  // Inputs driven from tasks change this long after a clock edge. Verilator lets a task's
  // non-blocking write reach clocked logic at the edge it follows, so stimulus stays off the edges.
  localparam real SKEW = 1.0;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // Run settings
  string       test_name;
  string       case_name;
  string       case_root;
  string       case_dir;
  int unsigned seed;
  real         period_ns = 12.82;
  real         hclk_phase_ns;
  real         reset_min_ns;
  bit          settings_ready = 1'b0;

  int     mem_latency;
  int     mem_write_latency;
  int     mem_stall;
  int     mem_error;
  bit     mem_interleave;
  int     ref_stall;
  int     vec_gap;
  bit     use_irq;
  bit     eager_start;
  bit     readback;
  bit     ref_hold;
  int     ref_hold_cycles;
  int     frames_limit;
  int     rerun_frames;
  int     first_repeats;
  int     ahb_resets;
  int     stall_limit;
  longint cycle_limit;
  int     ahb_wait_bound;
  int     power_order;
  bit     ref_pace;
  bit     status_poll;
  bit     frame_time_check;
  bit     random_start;
  bit     port_trace;
  logic [31:0] start_marker;

  // Case data
  logic [31:0]  header [0:7];
  logic [31:0]  records [0:32*MAX_FRAMES-1];
  logic [31:0]  vectors [0:MAX_VECTORS-1];
  logic [31:0]  reference [0:MAX_BEATS-1];
  logic [127:0] panorama [0:MEMORY_WORDS-1];
  int frame_total;
  int pano_first;
  int pano_words;
  int beat_total;
  int vector_total;
  int image_words;
  int vector_offset [0:MAX_FRAMES];
  int beat_offset [0:MAX_FRAMES];

  // Session plan: the case frame played as each frame of the session
  int plan [0:MAX_PLAN-1];
  int plan_vectors [0:MAX_PLAN];
  int plan_beats [0:MAX_PLAN];
  bit plan_whole;
  int session_repeats = 0;

  // Ports
  logic         clk;
  logic         rst_n = 1'b1;
  logic         hclk;
  logic         hresetn = 1'b1;
  logic         vec_valid = 1'b0;
  wire          vec_ready;
  logic [31:0]  vec_data = '0;
  logic         vec_last = 1'b0;
  wire          ref_valid;
  logic         ref_ready = 1'b0;
  wire  [31:0]  ref_data;
  wire          ref_first;
  wire          ref_last;
  wire  [3:0]   m_axi_awid;
  wire  [31:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire  [3:0]   m_axi_awcache;
  wire  [2:0]   m_axi_awprot;
  wire          m_axi_awvalid;
  wire          m_axi_awready;
  wire  [127:0] m_axi_wdata;
  wire  [15:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  wire          m_axi_wready;
  wire  [3:0]   m_axi_bid;
  wire  [1:0]   m_axi_bresp;
  wire          m_axi_bvalid;
  wire          m_axi_bready;
  wire  [3:0]   m_axi_arid;
  wire  [31:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire  [3:0]   m_axi_arcache;
  wire  [2:0]   m_axi_arprot;
  wire          m_axi_arvalid;
  wire          m_axi_arready;
  wire  [3:0]   m_axi_rid;
  wire  [127:0] m_axi_rdata;
  wire  [1:0]   m_axi_rresp;
  wire          m_axi_rlast;
  wire          m_axi_rvalid;
  wire          m_axi_rready;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  int memory_stall;

  // Single slave on the bus, so the slave sees its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  bgs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .vec_last      (vec_last),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (ref_data),
    .ref_first     (ref_first),
    .ref_last      (ref_last),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bgs_tb_memory #(.WORDS(MEMORY_WORDS)) u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_latency   (mem_latency),
    .write_latency  (mem_write_latency),
    .stall_percent  (memory_stall),
    .error_interval (mem_error),
    .interleave     (mem_interleave),
    .seed           (seed),
    .awid           (m_axi_awid),
    .awaddr         (m_axi_awaddr),
    .awlen          (m_axi_awlen),
    .awvalid        (m_axi_awvalid),
    .awready        (m_axi_awready),
    .wdata          (m_axi_wdata),
    .wstrb          (m_axi_wstrb),
    .wvalid         (m_axi_wvalid),
    .wready         (m_axi_wready),
    .bid            (m_axi_bid),
    .bresp          (m_axi_bresp),
    .bvalid         (m_axi_bvalid),
    .bready         (m_axi_bready),
    .arid           (m_axi_arid),
    .araddr         (m_axi_araddr),
    .arlen          (m_axi_arlen),
    .arvalid        (m_axi_arvalid),
    .arready        (m_axi_arready),
    .rid            (m_axi_rid),
    .rdata          (m_axi_rdata),
    .rresp          (m_axi_rresp),
    .rlast          (m_axi_rlast),
    .rvalid         (m_axi_rvalid),
    .rready         (m_axi_rready)
  );

  // Bench state
  bit          failed = 1'b0;
  bit          checks_on = 1'b0;
  bit          port_checks_on = 1'b0;
  bit          session_on = 1'b0;
  bit          ahb_timing_on = 1'b0;
  int unsigned random_state = 1;
  longint      cycle = 0;
  int          core_edges = 0;
  realtime     hclk_rise_time = 0;

  int session = 0;
  int host_session = -1;
  int count_after_clear = -1;
  int frames_in_session = 0;
  int starts_issued = 0;
  bit start_pending = 1'b0;
  bit frame_programmed = 1'b0;
  int frames_done = 0;
  int motion_checked = 0;
  int vector_frame = 0;
  int vectors_taken = 0;
  int vec_last_taken = 0;
  bit vec_last_previous = 1'b0;
  int ref_frame = 0;
  int ref_beat = 0;
  int ref_first_seen = 0;
  int ref_beats_taken = 0;
  bit ref_waiting = 1'b0;
  logic [33:0] ref_previous = '0;
  int hold_frame = 0;
  int hold_left = 0;
  longint first_present_cycle [0:MAX_PLAN-1];
  longint frame_end_cycle [0:MAX_PLAN-1];
  int     frame_writes [0:MAX_PLAN-1];
  int     write_frames[$];
  int     pace_credit = 0;

  // Intake as the vector port shows it: open from vec_ready until vec_last is taken
  bit     intake_view = 1'b0;
  longint intake_changed = 0;
  int     intake_checks [0:1] = '{0, 0};
  longint first_ref_cycle;
  longint last_ref_cycle;
  longint last_progress = 0;
  int irq_enable_shadow = 0;
  int irq_enable_settle = 0;

  int read_beats = 0;
  int error_responses = 0;
  realtime first_error_time = -1;
  int read_bursts [0:1];
  int write_bursts = 0;
  int write_beats = 0;
  int write_bytes = 0;
  int write_responses = 0;
  longint first_update_read_cycle;
  longint last_response_cycle;
  bit counters_complete;
  longint read_beats_sum;
  longint fill_count_sum;

  // Helpers
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endfunction

  function automatic void note(string text);
    if (!failed)
      $display("%10.3f us  %s", $realtime / 1000.0, text);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 0)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic real random_fraction();
    return 0.05 + 0.9 * real'(random_below(10000)) / 10000.0;
  endfunction

  function automatic logic [31:0] case_record(int frame, int word);
    return records[32 * frame + word];
  endfunction

  // Record of a frame of the session
  function automatic logic [31:0] record(int frame, int word);
    return case_record(plan[frame], word);
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string result_name(int result);
    case (result)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "aborted";
    endcase
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic logic [11:0] config_offset(int word);
    case (word)
      1: return 12'h004;
      2: return 12'h020;
      3: return 12'h024;
      4: return 12'h028;
      5: return 12'h02C;
      6: return 12'h030;
      7: return 12'h034;
      8: return 12'h038;
      default: return 12'h040 + 12'(4 * (word - 9));
    endcase
  endfunction

  function automatic logic [31:0] config_mask(int word);
    case (word)
      1: return 32'h0000_0003;
      2: return 32'hFFFF_FFF0;
      3: return 32'hFFFF_FC00;
      4: return 32'h003F_003F;
      5: return 32'h00FF_00FF;
      6: return 32'h0FFF_0FFF;
      7: return 32'h0000_FF1F;
      8: return 32'h0000_0FFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit is_core_register(logic [11:0] address);
    return address == REG_COMMAND || address == REG_STATUS || (address >= 12'h080 && address <= 12'h0AC);
  endfunction

  function automatic longint pano_base(int frame);
    return longint'(record(frame, 3) & 32'hFFFF_FC00);
  endfunction

  function automatic longint pano_bytes(int frame);
    return longint'(record(frame, 5) & 32'hFF) * longint'((record(frame, 5) >> 16) & 32'hFF) * 1536;
  endfunction

  function automatic longint cur_base(int frame);
    return longint'(record(frame, 2) & 32'hFFFF_FFF0);
  endfunction

  function automatic longint cur_bytes(int frame);
    return 128 * longint'(record(frame, 4) & 32'h3F) * 32 * longint'((record(frame, 4) >> 16) & 32'h3F) * 3 / 2;
  endfunction

  function automatic bit burst_inside(logic [31:0] address, longint base, longint size);
    return longint'(address) >= base && longint'(address) + 64 <= base + size;
  endfunction

  // Settings
  task automatic read_settings();
    int value;
    string mode;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "stress";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.82;
    random_state = seed * 32'h2545_F491 + 32'h3C6E_F372;
    if (random_state == 0)
      random_state = 1;
    void'(random_word());

    // Test defaults
    mem_latency = 20;
    mem_write_latency = 10;
    mem_stall = 0;
    mem_error = 0;
    mem_interleave = 1'b0;
    ref_stall = 0;
    vec_gap = 0;
    use_irq = 1'b0;
    eager_start = 1'b0;
    readback = 1'b1;
    ref_hold = 1'b0;
    ref_hold_cycles = 0;
    frames_limit = 0;
    rerun_frames = 0;
    first_repeats = 0;
    ahb_resets = 0;
    stall_limit = 100000;
    cycle_limit = 4000000;
    ahb_wait_bound = 12;
    ref_pace = 1'b0;
    frame_time_check = 1'b0;
    port_trace = 1'b0;
    status_poll = test_name != "workload" && test_name != "frame_pace";
    case (test_name)
      "workload": begin
        use_irq = 1'b1;
        eager_start = 1'b1;
        readback = 1'b0;
      end
      "stress": begin
        mem_latency = 4 + random_below(40);
        mem_stall = 10 + random_below(30);
        mem_interleave = 1'b1;
        ref_stall = 10 + random_below(40);
        vec_gap = random_below(40);
        use_irq = random_below(2);
        eager_start = random_below(2);
        first_repeats = 64;
      end
      "frame_pace": begin
        use_irq = 1'b1;
        eager_start = 1'b1;
        readback = 1'b0;
        ref_pace = 1'b1;
        frame_time_check = 1'b1;
      end
      "ref_hold": begin
        ref_hold = 1'b1;
        use_irq = 1'b1;
      end
      "axi_error": begin
        mem_latency = 4 + random_below(30);
        mem_stall = 20 + random_below(30);
        mem_interleave = 1'b1;
        mem_error = 40;
        ref_stall = random_below(30);
        vec_gap = random_below(20);
      end
      "core_reset", "ahb_reset", "reset_access", "both_resets": begin
        mem_latency = 8 + random_below(20);
        mem_stall = random_below(20);
        mem_interleave = 1'b1;
        ref_stall = random_below(20);
        vec_gap = random_below(20);
        use_irq = test_name == "ahb_reset";
        ahb_resets = test_name == "ahb_reset" ? 3 : 0;
        ahb_wait_bound = 16;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Overrides
    if ($value$plusargs("mem_latency=%d", value)) mem_latency = value;
    if ($value$plusargs("mem_stall=%d", value)) mem_stall = value;
    if ($value$plusargs("mem_error=%d", value)) mem_error = value;
    if ($value$plusargs("mem_interleave=%d", value)) mem_interleave = value != 0;
    if ($value$plusargs("ref_stall=%d", value)) ref_stall = value;
    if ($value$plusargs("vec_gap=%d", value)) vec_gap = value;
    if ($value$plusargs("irq=%d", value)) use_irq = value != 0;
    if ($value$plusargs("eager_start=%d", value)) eager_start = value != 0;
    if ($value$plusargs("readback=%d", value)) readback = value != 0;
    if ($value$plusargs("ref_hold_cycles=%d", value)) ref_hold_cycles = value;
    if ($value$plusargs("frames=%d", value)) frames_limit = value;
    if ($value$plusargs("rerun=%d", value)) rerun_frames = value;
    if ($value$plusargs("repeat_first=%d", value)) first_repeats = value;
    if ($value$plusargs("ahb_resets=%d", value)) ahb_resets = value;
    if ($value$plusargs("stall_limit=%d", value)) stall_limit = value;
    if ($value$plusargs("cycle_limit=%d", value)) cycle_limit = value;
    if ($value$plusargs("ref_pace=%d", value)) ref_pace = value != 0;
    if ($value$plusargs("status_poll=%d", value)) status_poll = value != 0;
    if ($value$plusargs("frame_time=%d", value)) frame_time_check = value != 0;
    if ($value$plusargs("port_trace=%d", value)) port_trace = value != 0;

    power_order = random_below(2);
    if ($value$plusargs("power_order=%d", value)) power_order = value;
    random_start = $test$plusargs("random_sram");

    hclk_phase_ns = 20.0 * real'(random_below(1000)) / 1000.0;
    reset_min_ns = 8.0 * period_ns > 80.0 ? 8.0 * period_ns : 80.0;
    u_memory.restart_random();
    note($sformatf("test %s, case %s, seed %0d, clk %0.3f ns, hclk phase %0.2f ns", test_name, case_name, seed,
                   period_ns, hclk_phase_ns));
    mode = "polling";
    if (use_irq)
      mode = "irq";
    if (random_start)
      note($sformatf("random start: SRAM words and flip-flops random (bench marker %h)", start_marker));
    note($sformatf("memory latency %0d, memory stall %0d%%, error interval %0d, ref_ready stall %0d%%, vector gaps %0d%%, %s",
                   mem_latency, mem_stall, mem_error, ref_stall, vec_gap, mode));
  endtask

  // Case files
  task automatic load_case();
    string names [6];
    int vector_sum;
    int beat_sum;

    case_dir = {case_root, "/", case_name};
    names = '{"header.hex", "memory.hex", "frames.hex", "vectors.hex", "reference.hex", "panorama.hex"};
    foreach (names[i])
      if (!file_exists({case_dir, "/", names[i]}))
        fail($sformatf("case file %s/%s is missing", case_dir, names[i]));

    foreach (header[i])
      header[i] = '0;
    $readmemh({case_dir, "/header.hex"}, header);
    frame_total = int'(header[0]);
    pano_first = int'(header[1]);
    pano_words = int'(header[2]);
    beat_total = int'(header[3]);
    vector_total = int'(header[4]);
    image_words = int'(header[5]);
    if (frame_total < 1 || frame_total > MAX_FRAMES)
      fail($sformatf("case %s has %0d frames, the bench takes 1 to %0d", case_name, frame_total, MAX_FRAMES));
    if (beat_total > MAX_BEATS || vector_total > MAX_VECTORS || pano_first + pano_words > MEMORY_WORDS
        || image_words > MEMORY_WORDS)
      fail($sformatf("case %s is larger than the bench's arrays", case_name));

    $readmemh({case_dir, "/frames.hex"}, records);
    $readmemh({case_dir, "/vectors.hex"}, vectors);
    $readmemh({case_dir, "/reference.hex"}, reference);
    $readmemh({case_dir, "/panorama.hex"}, panorama);
    u_memory.load_image({case_dir, "/memory.hex"});

    // Index the frames
    vector_sum = 0;
    beat_sum = 0;
    for (int frame = 0; frame < frame_total; frame++) begin
      vector_offset[frame] = vector_sum;
      beat_offset[frame] = beat_sum;
      vector_sum += int'(case_record(frame, 0));
      beat_sum += int'(case_record(frame, 18));
      if (case_record(frame, 0) == 0)
        fail($sformatf("frame %0d of case %s has no vector words", frame, case_name));
    end
    vector_offset[frame_total] = vector_sum;
    beat_offset[frame_total] = beat_sum;
    if (vector_sum != vector_total || beat_sum != beat_total)
      fail($sformatf("case %s: frame records give %0d vectors and %0d beats, header %0d and %0d", case_name,
                     vector_sum, beat_sum, vector_total, beat_total));

    if (frames_limit <= 0 || frames_limit > frame_total)
      frames_limit = frame_total;
    if (rerun_frames <= 0 || rerun_frames > frame_total)
      rerun_frames = frame_total;

    // Only a first frame without vectors can be played again with the same results
    if (case_record(0, 0) != 1 || vectors[0] != EMPTY_FRAME_WORD)
      first_repeats = 0;
    if (first_repeats + frame_total > MAX_PLAN)
      first_repeats = MAX_PLAN - frame_total;
    foreach (plan[i])
      plan[i] = 0;
    note($sformatf("case %s: %0d frames, %0d vector words, %0d reference beats, panorama %0d words at %0d",
                   case_name, frame_total, vector_total, beat_total, pano_words, pano_first));
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    wait (settings_ready);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (settings_ready);
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #10.0 hclk = 1'b0;
      #10.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Count clock edges since each reset released
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_edges <= 0;
    else if (core_edges < 1000)
      core_edges <= core_edges + 1;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  // Session bookkeeping
  function automatic void clear_session_state();
    frames_in_session = 0;
    session_repeats = 0;
    starts_issued = 0;
    start_pending = 1'b0;
    frame_programmed = 1'b0;
    frames_done = 0;
    motion_checked = 0;
    vectors_taken = 0;
    vec_last_taken = 0;
    ref_frame = 0;
    ref_beat = 0;
    ref_first_seen = 0;
    ref_beats_taken = 0;
    hold_left = 0;
    first_ref_cycle = -1;
    last_ref_cycle = -1;
    read_beats = 0;
    read_bursts[0] = 0;
    read_bursts[1] = 0;
    write_bursts = 0;
    write_beats = 0;
    write_bytes = 0;
    write_responses = 0;
    first_update_read_cycle = -1;
    error_responses = 0;
    first_error_time = -1;
    last_response_cycle = -1;
    counters_complete = 1'b1;
    read_beats_sum = 0;
    fill_count_sum = 0;
    foreach (first_present_cycle[i])
      first_present_cycle[i] = -1;
    foreach (frame_end_cycle[i])
      frame_end_cycle[i] = -1;
    foreach (frame_writes[i])
      frame_writes[i] = 0;
    write_frames.delete();
  endfunction

  // Port trace
  // The hclk outputs are sampled on clk edges too, so a change that is undone between two
  // clk edges is not printed.
  wire [340:0] port_word = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache,
                            m_axi_awprot, m_axi_awvalid, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_wvalid,
                            m_axi_bready, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                            m_axi_arcache, m_axi_arprot, m_axi_arvalid, m_axi_rready, vec_ready, ref_valid,
                            ref_data, ref_first, ref_last, ahb_hrdata, ahb_hreadyout, ahb_hresp, irq, scan_out};
  logic [340:0] port_word_seen = '0;

  always @(posedge clk) begin
    if (port_trace && port_word != port_word_seen)
      $display("PORTS %0d %h", cycle, port_word);
    port_word_seen <= port_word;
  end

  // Port quiescence during core reset
  always @(posedge clk) begin
    if (port_checks_on && (!rst_n || core_edges < 2)) begin
      if (vec_ready || ref_valid || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready)
        fail($sformatf("port active in core reset: vec_ready %b ref_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       vec_ready, ref_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready));
    end
    if (checks_on && rst_n && core_edges >= 6 && !(m_axi_rready && m_axi_bready))
      fail($sformatf("m_axi_rready %b, m_axi_bready %b while the core is out of reset", m_axi_rready, m_axi_bready));
  end

  // AXI protocol and address checks
  wire [55:0] ar_payload = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot};
  wire [55:0] aw_payload = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot};
  wire [144:0] w_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

  logic         ar_waiting;
  logic         aw_waiting;
  logic         w_waiting;
  logic [55:0]  ar_previous;
  logic [55:0]  aw_previous;
  logic [144:0] w_previous;

  task automatic check_burst(string channel, logic [31:0] address, logic [7:0] length, logic [2:0] size,
                             logic [1:0] burst, logic [3:0] cache, logic [2:0] prot);
    if (burst != 2'b01 || size != 3'd4 || length != 8'd3 || cache != 4'b0011 || prot != 3'b000)
      fail($sformatf("%s burst at %h: burst %0d size %0d len %0d cache %b prot %b, expected INCR, 16 bytes, 4 beats, 0011, 000",
                     channel, address, burst, size, length, cache, prot));
    if (address[3:0] != 4'd0)
      fail($sformatf("%s burst at %h is not aligned to its 16-byte beat", channel, address));
    if (int'(address[11:0]) + 16 * (int'(length) + 1) > 4096)
      fail($sformatf("%s burst at %h crosses a 4 KB boundary", channel, address));
  endtask

  task automatic check_read_address(logic [31:0] address, logic [3:0] id);
    int passes;
    bit allowed;
    passes = ref_first_seen - 1;
    allowed = 1'b0;
    if (passes >= 0 && (burst_inside(address, pano_base(passes), pano_bytes(passes))
                        || burst_inside(address, cur_base(passes), cur_bytes(passes))))
      allowed = 1'b1;
    if (passes + 1 < frames_in_session && burst_inside(address, pano_base(passes + 1), pano_bytes(passes + 1)))
      allowed = 1'b1;
    if (allowed)
      return;
    for (int frame = 0; frame < frames_in_session; frame++)
      if (burst_inside(address, cur_base(frame), cur_bytes(frame)))
        fail($sformatf("read at %h (id %0d) lies in frame %0d's buffer, while frame %0d's passes run", address, id,
                       frame, passes));
    fail($sformatf("read at %h (id %0d) lies outside the panorama and the current frame %0d", address, id, passes));
  endtask

  always @(posedge clk) begin
    if (!rst_n || !checks_on) begin
      ar_waiting <= 1'b0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
    end else begin
      // Hold every request until it is taken
      if (checks_on && ar_waiting && (!m_axi_arvalid || ar_payload != ar_previous))
        fail("AR request changed or withdrawn before m_axi_arready");
      if (checks_on && aw_waiting && (!m_axi_awvalid || aw_payload != aw_previous))
        fail("AW request changed or withdrawn before m_axi_awready");
      if (checks_on && w_waiting && (!m_axi_wvalid || w_payload != w_previous))
        fail("W beat changed or withdrawn before m_axi_wready");
      ar_waiting <= m_axi_arvalid && !m_axi_arready;
      aw_waiting <= m_axi_awvalid && !m_axi_awready;
      w_waiting <= m_axi_wvalid && !m_axi_wready;
      ar_previous <= ar_payload;
      aw_previous <= aw_payload;
      w_previous <= w_payload;

      // Read requests
      if (m_axi_arvalid && m_axi_arready) begin
        check_burst("read", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot);
        if (m_axi_arid > 4'd1)
          fail($sformatf("read burst at %h uses id %0d", m_axi_araddr, m_axi_arid));
        if (session_on)
          check_read_address(m_axi_araddr, m_axi_arid);
        read_bursts[m_axi_arid[0]]++;
        if (m_axi_arid == 4'd1 && first_update_read_cycle < 0)
          first_update_read_cycle = cycle;
        last_progress = cycle;
      end

      // Write requests
      if (m_axi_awvalid && m_axi_awready) begin
        check_burst("write", m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot);
        if (m_axi_awid != 4'd0)
          fail($sformatf("write burst at %h uses id %0d", m_axi_awaddr, m_axi_awid));
        if (session_on && !(ref_first_seen > 0 && burst_inside(m_axi_awaddr, pano_base(ref_first_seen - 1),
                                                              pano_bytes(ref_first_seen - 1))))
          fail($sformatf("write at %h lies outside the panorama of frame %0d", m_axi_awaddr, ref_first_seen - 1));
        write_bursts++;
        write_frames.push_back(ref_frame - 1);
        last_progress = cycle;
      end

      // Write data, whole tiles in 4-beat bursts
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wlast != (write_beats % 4 == 3))
          fail($sformatf("m_axi_wlast %b on beat %0d of a 4-beat burst", m_axi_wlast, write_beats % 4));
        if (m_axi_wstrb != 16'hFFFF)
          fail($sformatf("write beat with strobes %h", m_axi_wstrb));
        write_beats++;
        write_bytes += $countones(m_axi_wstrb);
        last_progress = cycle;
      end

      // Responses
      if ((m_axi_rvalid && m_axi_rready && m_axi_rresp != 2'b00) || (m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00)) begin
        error_responses++;
        if (first_error_time < 0)
          first_error_time = $realtime;
      end
      if (m_axi_rvalid && m_axi_rready) begin
        read_beats++;
        last_progress = cycle;
      end
      if (m_axi_bvalid && m_axi_bready) begin
        write_responses++;
        if (write_frames.size() > 0) begin
          int frame;
          frame = write_frames.pop_front();
          if (frame >= 0 && frame < MAX_PLAN) begin
            frame_end_cycle[frame] = cycle;
            frame_writes[frame]++;
          end
        end
        last_response_cycle = cycle;
        last_progress = cycle;
      end
    end
  end

  // Vector intake checks
  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if (vec_ready && !intake_view) begin
        intake_view = 1'b1;
        intake_changed = cycle;
      end
      if (vec_last_previous && vec_ready)
        fail("vec_ready high in the cycle after vec_last was taken");
      if (vec_ready && !(starts_issued + int'(start_pending) > vec_last_taken))
        fail($sformatf("vec_ready high with no frame open (%0d STARTs, %0d frames' vectors complete)", starts_issued,
                       vec_last_taken));
      vec_last_previous <= 1'b0;
      if (vec_valid && vec_ready) begin
        if (vector_frame >= starts_issued + int'(start_pending))
          fail($sformatf("vector word of frame %0d taken before its START", vector_frame));
        vectors_taken++;
        last_progress = cycle;
        if (vec_last) begin
          intake_view = 1'b0;
          intake_changed = cycle;
          vec_last_taken = vector_frame + 1;
          vec_last_previous <= 1'b1;
          note($sformatf("frame %0d vectors taken", vector_frame));
        end
      end
    end else begin
      vec_last_previous <= 1'b0;
    end
  end

  // Repeated frames run with the memory and ref_ready at full rate, to keep the run short
  assign memory_stall = ref_frame < session_repeats ? 0 : mem_stall;

  // Reference output checks and ref_ready
  always @(posedge clk) begin
    logic [31:0] expected;
    bit          first_expected;
    bit          last_expected;

    if (checks_on && rst_n && core_edges >= 3) begin
      if (ref_waiting && (!ref_valid || {ref_data, ref_first, ref_last} != ref_previous))
        fail("reference beat changed or withdrawn before ref_ready");
    end
    ref_waiting <= checks_on && rst_n && ref_valid && !ref_ready;
    ref_previous <= {ref_data, ref_first, ref_last};

    if (session_on && rst_n) begin
      // Note each frame's first beat when it is presented
      if (ref_valid && ref_beat == 0 && ref_frame < frames_in_session && ref_first_seen == ref_frame) begin
        ref_first_seen = ref_frame + 1;
        first_present_cycle[ref_frame] = cycle;
        if (ref_hold && ref_frame == hold_frame) begin
          hold_left = ref_hold_cycles > 0 ? ref_hold_cycles : 20000;
          if (hold_frame > 0 && 2 * int'(cycle - first_present_cycle[hold_frame - 1]) > hold_left)
            hold_left = 2 * int'(cycle - first_present_cycle[hold_frame - 1]);
          note($sformatf("ref_ready held low for %0d cycles from frame %0d's first beat", hold_left, ref_frame));
        end
      end

      if (ref_valid && ref_ready) begin
        if (ref_frame >= frames_in_session)
          fail($sformatf("reference beat %h after the last frame", ref_data));
        expected = reference[beat_offset[plan[ref_frame]] + ref_beat];
        first_expected = ref_beat == 0;
        last_expected = ref_beat == int'(record(ref_frame, 18)) - 1;
        if (ref_data != expected || ref_first != first_expected || ref_last != last_expected)
          fail($sformatf("frame %0d reference beat %0d: data %h first %b last %b, expected %h %b %b", ref_frame,
                         ref_beat, ref_data, ref_first, ref_last, expected, first_expected, last_expected));
        if (first_ref_cycle < 0)
          first_ref_cycle = cycle;
        last_ref_cycle = cycle;
        if (ref_frame < MAX_PLAN && frame_end_cycle[ref_frame] < cycle)
          frame_end_cycle[ref_frame] = cycle;
        last_progress = cycle;
        ref_beats_taken++;
        ref_beat++;
        if (last_expected) begin
          note($sformatf("frame %0d reference matches, %0d beats", ref_frame, ref_beat));
          ref_frame++;
          ref_beat = 0;
        end
      end
    end

    // Drive ref_ready for the next cycle
    if (hold_left > 0) begin
      hold_left--;
      last_progress = cycle;
      ref_ready <= 1'b0;
    end else if (ref_frame < session_repeats) begin
      ref_ready <= 1'b1;
    end else if (ref_pace) begin
      pace_credit += PACE_BEATS;
      ref_ready <= pace_credit >= PACE_CYCLES;
      if (pace_credit >= PACE_CYCLES)
        pace_credit -= PACE_CYCLES;
    end else begin
      ref_ready <= random_below(100) >= ref_stall;
    end
  end

  // AHB-Lite response and output timing checks
  logic error_first_previous = 1'b0;
  logic hresetn_previous = 1'b0;

  always @(posedge hclk) begin
    if (checks_on && hresetn && hresetn_previous) begin
      if (error_first_previous && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response without its second cycle");
      if (ahb_hresp && ahb_hreadyout && !error_first_previous)
        fail("ERROR response without its first cycle");
    end
    if (checks_on && !hresetn && !hresetn_previous && !(ahb_hreadyout && !ahb_hresp))
      fail("ahb_hreadyout low or ERROR during hresetn");
    if (checks_on && hresetn && irq_enable_shadow == 0 && irq_enable_settle == 0 && irq)
      fail("irq high while IRQ_ENABLE is 0");
    if (irq_enable_settle > 0)
      irq_enable_settle--;
    error_first_previous <= ahb_hresp && !ahb_hreadyout;
    hresetn_previous <= hresetn;
  end

  always @(ahb_hrdata or ahb_hreadyout or ahb_hresp or irq) begin
    if (ahb_timing_on && hresetn && $realtime != hclk_rise_time)
      fail($sformatf("AHB output changed %0.3f ns after an hclk rising edge", $realtime - hclk_rise_time));
  end

  // Watchdog
  always @(posedge clk) begin
    if (session_on && cycle - last_progress > longint'(stall_limit))
      fail($sformatf("no progress for %0d cycles: %0d of %0d frames started, %0d done, %0d beats, %0d vector words",
                     stall_limit, starts_issued, frames_in_session, frames_done, ref_beats_taken, vectors_taken));
    if (cycle > cycle_limit)
      fail($sformatf("run passed its limit of %0d cycles", cycle_limit));
  end

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    #(SKEW);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(SKEW);
  endtask

  // AHB-Lite master, called just after an hclk rising edge
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output int result,
                            output int waits);
    bit aborted;
    bit done;
    read_data = '0;
    waits = 0;

    // Address phase
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    aborted = !hresetn;
    #(SKEW);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    if (aborted) begin
      result = ABORTED;
      return;
    end

    // Data phase
    forever begin
      @(posedge hclk);
      aborted = !hresetn;
      done = ahb_hreadyout;
      result = ahb_hresp ? ERROR : OKAY;
      read_data = ahb_hrdata;
      #(SKEW);
      if (aborted) begin
        result = ABORTED;
        return;
      end
      if (done)
        return;
      waits++;
      if (waits > ahb_wait_bound)
        fail($sformatf("AHB %s of %h waits over %0d cycles", access_name(write), address, ahb_wait_bound));
    end
  endtask

  task automatic check_response(bit write, logic [11:0] address, int result, int waits);
    if (result != OKAY)
      fail($sformatf("AHB %s of %h answered %s", access_name(write), address, result_name(result)));
    if (!is_core_register(address) && waits != 0)
      fail($sformatf("AHB %s of %h took %0d wait states", access_name(write), address, waits));
  endtask

  // A host whose session a core reset has ended makes no further accesses
  function automatic bit host_stale();
    return host_session >= 0 && host_session != session;
  endfunction

  // A core reset during the access ends the caller's session, and its result is then ignored
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    int result;
    int waits;
    int entry;
    if (host_stale())
      return;
    entry = session;
    ahb_access(1'b1, address, data, 3'd2, unused, result, waits);
    if (session != entry)
      return;
    check_response(1'b1, address, result, waits);
    if (address == REG_IRQ_ENABLE) begin
      irq_enable_shadow = int'(data & 32'h7);
      irq_enable_settle = 3;
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int result;
    int waits;
    int entry;
    data = '0;
    if (host_stale())
      return;
    entry = session;
    ahb_access(1'b0, address, 32'd0, 3'd2, data, result, waits);
    if (session != entry)
      return;
    check_response(1'b0, address, result, waits);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] value;
    int entry;
    if (host_stale())
      return;
    entry = session;
    reg_read(address, value);
    if (session == entry && (value & mask) != (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
  endtask

  // Read STATUS and hold INTAKE_OPEN to the vector port, when the port showed no change from shortly before the
  // address phase to the response, since the core samples STATUS somewhere in between
  task automatic read_status(output logic [31:0] value);
    longint issued;
    int entry;

    entry = session;
    issued = cycle;
    reg_read(REG_STATUS, value);
    if (session != entry || host_stale() || intake_changed + 2 >= issued)
      return;
    if (value[2] != intake_view)
      fail($sformatf("STATUS %h: INTAKE_OPEN %b while the vector port shows the intake %s", value, value[2],
                     intake_view ? "open" : "closed"));
    intake_checks[intake_view]++;
  endtask

  // Read a core register, retrying while the crossing reports the core in reset
  task automatic core_read_settled(logic [11:0] address, output logic [31:0] data);
    int result;
    int waits;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ahb_access(1'b0, address, 32'd0, 3'd2, data, result, waits);
      if (result == OKAY)
        return;
      if (result == ABORTED)
        fail("core read aborted without hresetn");
      hclk_cycles(4);
    end
    fail($sformatf("core register %h still answers ERROR long after rst_n was released", address));
  endtask

  // Resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    intake_view = 1'b0;
    intake_changed = cycle;
    session++;
    clear_session_state();
    session_on = 1'b0;
  endtask

  // A core read right after a reset ends gets ERROR, or OKAY with the STATUS of a clean core
  task automatic status_after_reset(string when, bit error_required);
    logic [31:0] value;
    int result;
    int waits;

    ahb_access(1'b0, REG_STATUS, 32'd0, 3'd2, value, result, waits);
    note($sformatf("STATUS read %s: %s, %h after %0d wait states", when, result_name(result), value, waits));
    if (result == ABORTED)
      fail($sformatf("STATUS read %s aborted without hresetn", when));
    if (error_required && result != ERROR)
      fail($sformatf("STATUS read %s answered %s with %h while rst_n is low", when, result_name(result), value));
    if (result == OKAY && value[6:0] != 7'd0)
      fail($sformatf("STATUS read %s reads %h, expected a clean core", when, value));
  endtask

  // Both resets at their minimum lengths, overlapping in an order drawn from the seed. With a random start
  // state, neither domain may run free while the other leaves reset with its state unknown.
  task automatic power_on_reset();
    realtime asserted;
    string order_name;

    // Pulse rst_n once, unjudged, before the judged resets. Verilator starts in two states, so a reset
    // synchronizer that powers up in reset gives no falling edge, and flip-flops that silicon clears by level
    // would keep their random values.
    rst_n = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    hclk_cycles(1);
    if (power_order == 0) begin
      hresetn = 1'b0;
      #(random_fraction() * 18.0);
    end
    core_reset_assert();
    asserted = $realtime;
    port_checks_on = 1'b1;
    checks_on = !hresetn;
    fork
      begin
        #(reset_min_ns);
        rst_n = 1'b1;
      end
    join_none

    // In the other order, hresetn starts late enough that rst_n ends while it is held
    if (power_order != 0) begin
      #(reset_min_ns - 30.0);
      hclk_cycles(1);
      hresetn = 1'b0;
      checks_on = 1'b1;
    end
    hclk_cycles(2);
    hresetn = 1'b1;
    ahb_timing_on = 1'b1;
    order_name = "together";
    if (power_order != 0)
      order_name = "hresetn released last";
    note($sformatf("power-on: rst_n for %0.2f ns from %0.3f us and hresetn for 2 hclk cycles, %s", reset_min_ns,
                   asserted / 1000.0, order_name));

    // First possible address phase after hresetn, then the first after rst_n
    hclk_cycles(1);
    status_after_reset("in the first address phase after hresetn", !rst_n);
    if (!rst_n) begin
      wait (rst_n);
      status_after_reset("in the first hclk cycle after rst_n", 1'b0);
    end

    repeat (8) @(posedge clk);
    hclk_cycles(1);

    // Requests made from the random state before reset may have written the memory
    u_memory.load_image({case_dir, "/memory.hex"});
  endtask

  // Register map at reset
  task automatic check_register_defaults();
    logic [31:0] value;
    int result;
    int waits;

    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'h3, 32'h1, "CTRL");
    for (int word = 2; word <= 17; word++)
      expect_register(config_offset(word), config_mask(word), 32'd0, $sformatf("register %h", config_offset(word)));
    expect_register(REG_IRQ_STATUS, 32'h7, 32'd0, "IRQ_STATUS");
    expect_register(REG_IRQ_ENABLE, 32'h7, 32'd0, "IRQ_ENABLE");

    core_read_settled(REG_STATUS, value);
    if (value[6:0] != 7'd0)
      fail($sformatf("STATUS reads %h after reset", value));
    for (int index = 0; index < 8; index++)
      expect_register(REG_MOTION0 + 12'(4 * index), 32'hFFFF_FFFF, 32'd0, $sformatf("MOTION%0d", index));
    expect_register(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'd0, "FRAME_COUNT");
    expect_register(REG_VECTOR_COUNT, 32'hFFFF_FFFF, 32'd0, "VECTOR_COUNT");
    expect_register(REG_FILL_COUNT, 32'hFFFF_FFFF, 32'd0, "FILL_COUNT");
    expect_register(REG_READ_BEATS, 32'hFFFF_FFFF, 32'd0, "READ_BEATS");

    // Unlisted addresses
    reg_write(12'h018, random_word());
    expect_register(12'h018, 32'hFFFF_FFFF, 32'd0, "unlisted 0x018");
    expect_register(12'h0B0, 32'hFFFF_FFFF, 32'd0, "unlisted 0x0B0");
    expect_register(12'hFFC, 32'hFFFF_FFFF, 32'd0, "unlisted 0xFFC");

    // Byte write is refused and writes nothing
    ahb_access(1'b1, REG_CUR_BASE, 32'hFFFF_FFF0, 3'd0, value, result, waits);
    if (result != ERROR)
      fail("byte write to CUR_BASE was not answered with ERROR");
    expect_register(REG_CUR_BASE, 32'hFFFF_FFF0, 32'd0, "CUR_BASE after a refused byte write");

    // Writable fields
    reg_write(REG_VEC_THRESH, 32'hFFFF_FFFF);
    expect_register(REG_VEC_THRESH, 32'h0FFF_0FFF, 32'h0FFF_0FFF, "VEC_THRESH");
    reg_write(REG_VEC_THRESH, 32'd0);
    note("register map at reset checked");
  endtask

  // Frame programming and results
  task automatic program_frame(int frame);
    int entry;
    entry = session;
    for (int word = 1; word <= 17; word++)
      reg_write(config_offset(word), record(frame, word));
    if (readback)
      for (int word = 1; word <= 17; word++)
        expect_register(config_offset(word), config_mask(word), record(frame, word),
                        $sformatf("frame %0d register %h", frame, config_offset(word)));
    frame_programmed = session == entry;
  endtask

  task automatic start_frame(int frame, int my_session, output bit started);
    logic [31:0] unused;
    int result;
    int waits;
    started = 1'b0;
    if (host_stale())
      return;
    start_pending = 1'b1;
    ahb_access(1'b1, REG_COMMAND, 32'h1, 3'd2, unused, result, waits);
    started = result == OKAY;
    if (started)
      starts_issued++;
    start_pending = 1'b0;
    if (session != my_session)
      return;
    if (result == ABORTED)
      fail("START aborted without hresetn");
    if (started) begin
      frame_programmed = 1'b0;
      note($sformatf("frame %0d started", frame));
    end
  endtask

  task automatic update_frames_done(logic [31:0] count);
    logic [31:0] beats;
    logic [31:0] fills;
    logic [31:0] again;
    int entry;

    entry = session;
    if (host_stale())
      return;
    if (int'(count) < frames_done || int'(count) > starts_issued)
      fail($sformatf("FRAME_COUNT reads %0d with %0d frames started and %0d seen done", count, starts_issued,
                     frames_done));
    if (int'(count) == frames_done)
      return;

    // Collect the counters of a single completed frame
    if (int'(count) == frames_done + 1) begin
      reg_read(REG_READ_BEATS, beats);
      reg_read(REG_FILL_COUNT, fills);
      reg_read(REG_FRAME_COUNT, again);
      if (session != entry)
        return;
      if (int'(again) > starts_issued)
        fail($sformatf("FRAME_COUNT reads %0d with %0d frames started", again, starts_issued));
      if (again == count) begin
        read_beats_sum += longint'(beats);
        fill_count_sum += longint'(fills);
      end else begin
        counters_complete = 1'b0;
        count = again;
      end
    end else begin
      counters_complete = 1'b0;
    end

    while (frames_done < int'(count)) begin
      if (ref_frame <= frames_done)
        fail($sformatf("frame %0d reported done before its last reference beat", frames_done));
      if (vec_last_taken <= frames_done)
        fail($sformatf("frame %0d reported done before its last vector", frames_done));
      note($sformatf("frame %0d done", frames_done));
      frames_done++;
    end
  endtask

  // An error response must show in the registers once it has had time to cross to hclk
  function automatic bit error_settled(realtime start);
    return first_error_time >= 0 && first_error_time < start - 300.0;
  endfunction

  task automatic check_irq_status(logic [31:0] status, realtime start);
    if (error_settled(start) && !status[2])
      fail("IRQ_STATUS.AXI_ERROR clear after an error response");
    if (error_responses == 0 && status[2])
      fail("IRQ_STATUS.AXI_ERROR set without an error response");
    if ((status & 32'(irq_enable_shadow)) != 0) begin
      hclk_cycles(1);
      if (!irq)
        fail($sformatf("irq low with IRQ_STATUS %h and IRQ_ENABLE %h", status, irq_enable_shadow));
    end
  endtask

  task automatic check_frame_results(int frame);
    logic [31:0] value;
    logic [31:0] count;
    realtime start;
    int entry;

    entry = session;
    for (int index = 0; index < 8; index++)
      expect_register(REG_MOTION0 + 12'(4 * index), 32'hFFFF_FFFF, record(frame, 19 + index),
                      $sformatf("frame %0d MOTION%0d", frame, index));
    expect_register(REG_VECTOR_COUNT, 32'hFFFF_FFFF, record(frame, 27), $sformatf("frame %0d VECTOR_COUNT", frame));

    start = $realtime;
    read_status(value);
    if (session != entry)
      return;
    if ((value & 32'h30) != (record(frame, 28) & 32'h30))
      fail($sformatf("frame %0d STATUS %h, expected FALLBACK and SOLVE_FAILED %h", frame, value, record(frame, 28)));
    if (value[6] && error_responses == 0)
      fail($sformatf("STATUS %h: AXI_ERROR set without an error response", value));
    if (error_settled(start) && !value[6])
      fail("STATUS.AXI_ERROR clear after an error response");

    // The frame's set stays busy until its passes end
    reg_read(REG_FRAME_COUNT, count);
    if (session != entry)
      return;
    if (int'(count) <= frame && !value[frame % 2])
      fail($sformatf("STATUS %h: set %0d of frame %0d not busy before the frame is done", value, frame % 2, frame));
    update_frames_done(count);
    note($sformatf("frame %0d motion, vector count %h and flags match", frame, record(frame, 27)));
  endtask

  // Inject hresetn during a core read, then write in the first possible address phase
  task automatic ahb_reset_during_read();
    logic [31:0] value;
    logic [31:0] written;
    int result;
    int waits;
    int delay;

    delay = random_below(8);
    fork
      ahb_access(1'b0, REG_FRAME_COUNT, 32'd0, 3'd2, value, result, waits);
      begin
        hclk_cycles(delay);
        hresetn = 1'b0;
        hclk_cycles(2 + random_below(3));
        hresetn = 1'b1;
      end
    join
    irq_enable_shadow = 0;
    irq_enable_settle = 3;
    frame_programmed = 1'b0;
    note($sformatf("hresetn pulsed %0d cycles into a core read, which ended %s", delay, result_name(result)));

    // First possible address phase after release
    hclk_cycles(1);
    written = random_word() & 32'h0FFF_0FFF;
    reg_write(REG_VEC_THRESH, written);
    expect_register(REG_VEC_THRESH, 32'h0FFF_0FFF, written, "VEC_THRESH written right after hresetn");
    expect_register(REG_CTRL, 32'h3, 32'h1, "CTRL after hresetn");
    expect_register(REG_CUR_BASE, 32'hFFFF_FFF0, 32'd0, "CUR_BASE after hresetn");
    expect_register(REG_IRQ_ENABLE, 32'h7, 32'd0, "IRQ_ENABLE after hresetn");
    if (use_irq)
      reg_write(REG_IRQ_ENABLE, 32'h1);
  endtask

  // hresetn at its minimum length in each hclk cycle of a core read, then another core read in the first
  // possible address phase, which must not return the interrupted read's data
  task automatic ahb_reset_sweep(int count);
    logic [31:0] value;
    int result;
    int waits;
    int okay;
    int error;

    okay = 0;
    error = 0;
    for (int delay = 0; delay < 16; delay++) begin
      fork
        ahb_access(1'b0, REG_MOTION0, 32'd0, 3'd2, value, result, waits);
        begin
          hclk_cycles(delay);
          hresetn = 1'b0;
          hclk_cycles(2);
          hresetn = 1'b1;
        end
      join
      if (result == OKAY && value != record(count - 1, 19))
        fail($sformatf("MOTION0 reads %h with hresetn in cycle %0d, expected %h", value, delay, record(count - 1, 19)));
      hclk_cycles(1);
      ahb_access(1'b0, REG_FRAME_COUNT, 32'd0, 3'd2, value, result, waits);
      if (result == ABORTED)
        fail("core read after hresetn aborted");
      if (result == OKAY && value != count)
        fail($sformatf("FRAME_COUNT read right after hresetn in cycle %0d of a core read gives %h, expected %h", delay,
                       value, count));
      okay += int'(result == OKAY);
      error += int'(result == ERROR);
      expect_register(REG_FRAME_COUNT, 32'hFFFF_FFFF, count, "FRAME_COUNT after hresetn");
    end
    irq_enable_shadow = 0;
    irq_enable_settle = 3;
    note($sformatf("hresetn in each cycle of a core read: the next core read answered %0d OKAY, %0d ERROR", okay, error));
  endtask

  // Host: program, start and follow the frames of a session
  task automatic host_frames(int count, int my_session, bit after_reset);
    int next_frame;
    int refused;
    int quiet;
    int resets_done;
    int polls;
    int reset_poll;
    bit started;
    bit cleared;
    logic [31:0] value;
    realtime start;

    next_frame = 0;
    refused = 0;
    quiet = 0;
    resets_done = 0;
    polls = 0;
    reset_poll = random_below(8);
    host_session = my_session;
    count_after_clear = -1;
    if (after_reset)
      check_after_core_reset();
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_IRQ_ENABLE, use_irq ? 32'h1 : 32'h0);

    while (frames_done < count) begin
      if (session != my_session)
        return;

      // Results of a solved frame, read before the next frame's solve can replace them
      if (motion_checked < starts_issued && (ref_first_seen > motion_checked || frames_done > motion_checked)) begin
        check_frame_results(motion_checked);
        if (session != my_session)
          return;
        motion_checked++;
        continue;
      end

      // Next frame
      if (next_frame < count && (eager_start || next_frame - frames_done < 2)) begin
        if (!frame_programmed)
          program_frame(next_frame);
        if (session != my_session)
          return;
        start_frame(next_frame, my_session, started);
        if (session != my_session)
          return;
        if (started) begin
          next_frame++;
          refused = 0;
          continue;
        end
        refused++;
        if (next_frame - frames_done < 2 && refused > 50)
          fail($sformatf("START of frame %0d refused %0d times with a set free", next_frame, refused));
      end

      // AHB reset in mid-traffic
      if (resets_done < ahb_resets && frames_done >= resets_done && polls >= reset_poll) begin
        ahb_reset_during_read();
        resets_done++;
        reset_poll = polls + 4 + random_below(16);
        reg_read(REG_FRAME_COUNT, value);
        update_frames_done(value);
        if (session != my_session)
          return;
        continue;
      end

      // Wait for an interrupt or the next poll
      for (int wait_cycle = 0; wait_cycle < 16; wait_cycle++) begin
        hclk_cycles(1);
        if (session != my_session)
          return;
        if (use_irq && irq)
          break;
        if (motion_checked < starts_issued && (ref_first_seen > motion_checked || frames_done > motion_checked))
          break;
      end
      polls++;
      if (status_poll) begin
        read_status(value);
        if (session != my_session)
          return;
      end
      if (use_irq && !irq && quiet < 8) begin
        quiet++;
        continue;
      end
      start = $realtime;
      reg_read(REG_IRQ_STATUS, value);
      if (session != my_session)
        return;
      check_irq_status(value, start);
      if (value[0] || quiet >= 8) begin
        // Clear FRAME_DONE before reading the count, so that a later frame's event stays set
        cleared = value[0];
        if (cleared)
          reg_write(REG_IRQ_STATUS, 32'h1);
        quiet = 0;
        reg_read(REG_FRAME_COUNT, value);
        if (session != my_session)
          return;
        if (cleared)
          count_after_clear = int'(value);
        update_frames_done(value);
      end else begin
        quiet++;
      end
    end
  endtask

  // Vector driver
  task automatic drive_vectors(int count, int my_session);
    int words;
    bit taken;
    clk_cycles(1);
    for (int frame = 0; frame < count; frame++) begin
      words = int'(record(frame, 0));
      for (int word = 0; word < words; word++) begin
        // Random gap before the word
        while (vec_gap > 0 && random_below(100) < vec_gap) begin
          vec_valid = 1'b0;
          clk_cycles(1);
          if (session != my_session)
            return;
        end

        // Hold the last word until the previous frame's results have been read
        while (word == words - 1 && motion_checked < frame) begin
          vec_valid = 1'b0;
          clk_cycles(1);
          if (session != my_session)
            return;
        end

        vec_valid = 1'b1;
        vec_data = vectors[vector_offset[plan[frame]] + word];
        vec_last = word == words - 1;
        vector_frame = frame;
        do begin
          @(posedge clk);
          taken = vec_ready;
          #(SKEW);
          if (session != my_session) begin
            vec_valid = 1'b0;
            vec_last = 1'b0;
            return;
          end
        end while (!taken);
      end
    end
    vec_valid = 1'b0;
    vec_last = 1'b0;
  endtask

  // Final checks of a complete session
  task automatic finish_session(int count);
    logic [31:0] value;
    logic [31:0] status;
    int errors;
    int mismatches;

    if (ref_frame != count || ref_beats_taken != plan_beats[count])
      fail($sformatf("%0d reference beats received, expected %0d", ref_beats_taken, plan_beats[count]));
    if (vectors_taken != plan_vectors[count])
      fail($sformatf("%0d vector words taken, expected %0d", vectors_taken, plan_vectors[count]));

    // Bus quiet and balanced
    hclk_cycles(8);
    if (read_beats != 4 * (read_bursts[0] + read_bursts[1]) || write_beats != 4 * write_bursts
        || write_responses != write_bursts)
      fail($sformatf("AXI unbalanced after the last frame: %0d read bursts, %0d read beats, %0d write bursts, %0d write beats, %0d responses",
                     read_bursts[0] + read_bursts[1], read_beats, write_bursts, write_beats, write_responses));
    if (vec_ready || ref_valid)
      fail("vec_ready or ref_valid high after the last frame");

    // Tile fills of the load_map case
    if (case_name == "load_map" && plan_whole) begin
      if (read_bursts[0] > 16 * LOAD_MAP_FILL_BOUND)
        fail($sformatf("%0d tile fills, the bound is %0d", read_bursts[0] / 16, LOAD_MAP_FILL_BOUND));
      note($sformatf("%0d tile fills within the bound of %0d", read_bursts[0] / 16, LOAD_MAP_FILL_BOUND));
    end

    // Idle status and counters
    expect_register(REG_FRAME_COUNT, 32'hFFFF_FFFF, count, "FRAME_COUNT after the last frame");
    errors = error_responses;
    read_status(status);
    if (status[3:0] != 4'd0)
      fail($sformatf("STATUS %h after the last frame, expected no set, intake or pass busy", status));
    if ((status & 32'h30) != (record(count - 1, 28) & 32'h30))
      fail($sformatf("STATUS %h after the last frame, expected flags %h", status, record(count - 1, 28)));
    if (status[6] != (errors > 0))
      fail($sformatf("STATUS.AXI_ERROR %b after %0d error responses", status[6], errors));
    if (errors > 0)
      note($sformatf("%0d error responses flagged in STATUS and IRQ_STATUS", errors));
    if (counters_complete) begin
      if (read_beats_sum != longint'(read_beats) || 16 * fill_count_sum != longint'(read_bursts[0]))
        fail($sformatf("READ_BEATS total %0d and FILL_COUNT total %0d, bus saw %0d read beats and %0d fill bursts",
                       read_beats_sum, fill_count_sum, read_beats, read_bursts[0]));
      note($sformatf("READ_BEATS and FILL_COUNT match the bus: %0d beats, %0d fills", read_beats_sum, fill_count_sum));
    end else begin
      note("frames completed too close together to collect READ_BEATS and FILL_COUNT");
    end

    note($sformatf("INTAKE_OPEN compared in %0d STATUS reads with the intake open and %0d with it closed",
                   intake_checks[1], intake_checks[0]));

    // FRAME_DONE of the last frame stays set unless a clear may have caught it
    reg_read(REG_IRQ_STATUS, value);
    if (!value[0] && ahb_resets == 0 && count_after_clear < count)
      fail($sformatf("IRQ_STATUS %h after the last frame, FRAME_DONE clear", value));
    if (value[2] != (errors > 0))
      fail($sformatf("IRQ_STATUS.AXI_ERROR %b after %0d error responses", value[2], errors));
    reg_write(REG_IRQ_ENABLE, 32'h7);
    hclk_cycles(3);
    if (irq != (value[2:0] != 3'd0))
      fail($sformatf("irq %b with IRQ_STATUS %h enabled", irq, value));
    reg_write(REG_IRQ_STATUS, 32'h7);
    hclk_cycles(3);
    expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after clearing");
    if (irq)
      fail("irq high after IRQ_STATUS was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Panorama region of the memory
    if (plan_whole) begin
      mismatches = 0;
      for (int word = 0; word < pano_words; word++) begin
        if (u_memory.mem[pano_first + word] != panorama[word]) begin
          if (mismatches < 4)
            note($sformatf("panorama word %0d: %h, expected %h", pano_first + word, u_memory.mem[pano_first + word],
                           panorama[word]));
          mismatches++;
        end
      end
      if (mismatches > 0)
        fail($sformatf("panorama differs in %0d of %0d words", mismatches, pano_words));
      note($sformatf("panorama matches, %0d words", pano_words));
    end else begin
      note($sformatf("panorama not compared after %0d of the case's %0d frames", plan[count - 1] + 1, frame_total));
    end
  endtask

  // Plan the session: the first frame repeated, then the first frames of the case
  function automatic int make_plan(int case_frames, int repeats);
    int count;
    count = repeats + case_frames;
    for (int frame = 0; frame < count; frame++)
      plan[frame] = frame < repeats ? 0 : frame - repeats;
    plan_vectors[0] = 0;
    plan_beats[0] = 0;
    for (int frame = 0; frame < count; frame++) begin
      plan_vectors[frame + 1] = plan_vectors[frame] + int'(record(frame, 0));
      plan_beats[frame + 1] = plan_beats[frame] + int'(record(frame, 18));
    end
    plan_whole = case_frames == frame_total;
    session_repeats = repeats;
    return count;
  endfunction

  // One pass over the planned frames, from a clean core
  task automatic run_session(int case_frames, int repeats, bit after_reset);
    int my_session;
    int count;
    my_session = session;
    clear_session_state();
    count = make_plan(case_frames, repeats);
    frames_in_session = count;
    hold_frame = count > 1 ? 1 : 0;
    last_progress = cycle;
    session_on = 1'b1;
    if (repeats > 0)
      note($sformatf("session of %0d frames, the first played %0d more times", case_frames, repeats));
    else
      note($sformatf("session of %0d frames", count));
    fork
      host_frames(count, my_session, after_reset);
      drive_vectors(count, my_session);
    join
    host_session = -1;
    if (session != my_session)
      return;
    session_on = 1'b0;
    finish_session(count);
  endtask

  // Assert rst_n in mid-traffic and release it later
  task automatic core_reset_mid_traffic(int target_beat, real length_ns);
    wait (ref_beats_taken >= target_beat || !session_on);
    repeat (random_below(400)) @(posedge clk);
    #(random_fraction() * period_ns);
    core_reset_assert();
    note($sformatf("rst_n asserted for %0.1f ns in mid-traffic", length_ns));
    fork
      begin
        #(length_ns);
        rst_n = 1'b1;
      end
    join_none
  endtask

  function automatic int random_mid_beat();
    int frames;
    frames = frame_total > 1 ? 2 : 1;
    return 1 + random_below(beat_offset[frames] - 1);
  endfunction

  // Accesses in the first cycles after rst_n is released
  task automatic check_after_core_reset();
    logic [31:0] value;

    wait (rst_n);
    hclk_cycles(1);
    status_after_reset("in the first hclk cycle after rst_n", 1'b0);
    core_read_settled(REG_STATUS, value);
    if (value[6:0] != 7'd0)
      fail($sformatf("STATUS %h after rst_n, expected a clean core", value));
    expect_register(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'd0, "FRAME_COUNT after rst_n");
  endtask

  // Reset in a given hclk cycle of a core-bound access
  task automatic reset_in_access(bit write, int delay, bit both, output int result);
    logic [31:0] value;
    logic [31:0] written;
    int waits;
    real phase;

    phase = random_fraction() * 20.0;
    if (write)
      start_pending = 1'b1;
    fork
      ahb_access(write, write ? REG_COMMAND : REG_STATUS, 32'h1, 3'd2, value, result, waits);
      begin
        repeat (delay) @(posedge hclk);
        #(phase);
        core_reset_assert();
        #(reset_min_ns);
        rst_n = 1'b1;
      end
      if (both) begin
        hclk_cycles(delay);
        hresetn = 1'b0;
        hclk_cycles(2);
        hresetn = 1'b1;
        irq_enable_shadow = 0;

        // First possible address phase after release
        hclk_cycles(1);
        written = random_word() & 32'h0FFF_0FFF;
        reg_write(REG_VEC_THRESH, written);
        expect_register(REG_VEC_THRESH, 32'h0FFF_0FFF, written, "VEC_THRESH written right after hresetn");
        expect_register(REG_CTRL, 32'h3, 32'h1, "CTRL after hresetn");
      end
    join
    start_pending = 1'b0;
    if (result == ABORTED && !both)
      fail("core access aborted without hresetn");

    // Core comes back clean
    wait (rst_n);
    status_after_reset($sformatf("right after rst_n in cycle %0d of a core %s", delay, access_name(write)), 1'b0);
    hclk_cycles(6);
    core_read_settled(REG_STATUS, value);
    if (value[6:0] != 7'd0)
      fail($sformatf("STATUS %h after rst_n in cycle %0d of a core %s", value, delay, access_name(write)));
  endtask

  task automatic reset_access_loops(bit both);
    string reset_names;
    int result;
    int okay;
    int error;
    int aborted;

    reset_names = "rst_n";
    if (both)
      reset_names = "rst_n and hresetn";
    for (int write = 0; write < 2; write++) begin
      okay = 0;
      error = 0;
      aborted = 0;
      for (int delay = 0; delay < 16; delay++) begin
        if (write == 1 && !both)
          for (int word = 1; word <= 17; word++)
            reg_write(config_offset(word), record(0, word));
        reset_in_access(write[0], delay, both, result);
        if (result == OKAY)
          okay++;
        else if (result == ERROR)
          error++;
        else
          aborted++;
      end
      note($sformatf("%s in each cycle of a core %s: %0d OKAY, %0d ERROR, %0d aborted by hresetn",
                     reset_names, access_name(write), okay, error, aborted));
    end
  endtask

  // Core access while the core is held in reset
  task automatic access_in_core_reset();
    logic [31:0] value;
    int result;
    int waits;

    #(random_fraction() * period_ns);
    core_reset_assert();
    hclk_cycles(6);
    ahb_access(1'b0, REG_STATUS, 32'd0, 3'd2, value, result, waits);
    if (result != ERROR)
      fail("core read answered OKAY while rst_n was held");
    ahb_access(1'b1, REG_COMMAND, 32'h1, 3'd2, value, result, waits);
    if (result != ERROR)
      fail("START answered OKAY while rst_n was held");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID while rst_n was held");
    #(random_fraction() * period_ns);
    rst_n = 1'b1;
    note("core accesses answered ERROR while rst_n was held");
    hclk_cycles(6);
  endtask

  // Cycles of a frame's passes, from its first reference beat to its last write response
  function automatic longint passes_cycles(int frame);
    if (first_present_cycle[frame] < 0 || frame_end_cycle[frame] <= first_present_cycle[frame])
      fail($sformatf("no passes of frame %0d were measured", frame));
    return frame_end_cycle[frame] - first_present_cycle[frame];
  endfunction

  // Both passes of every frame within the frame time, scaled from 1080p by the frame's samples
  task automatic check_frame_times();
    real samples;
    real limit;
    longint taken;
    longint worst;
    int over;

    worst = 0;
    over = 0;
    for (int frame = 0; frame < frames_in_session; frame++) begin
      samples = real'(frame_samples(frame));
      limit = FRAME_CYCLES_1080P * samples / FRAME_SAMPLES_1080P;
      taken = passes_cycles(frame);
      note($sformatf("frame %0d: both passes in %0d cycles from its first beat, frame time %0.0f cycles for %0.0f samples",
                     frame, taken, limit, samples));
      if (taken > worst)
        worst = taken;
      if (real'(taken) > limit)
        over++;
    end
    $display("FIGURE frame_cycles %0d", worst);
    if (over > 0)
      fail($sformatf("%0d of %0d frames took longer than the frame time at the reference store's pace, the longest %0d cycles",
                     over, frames_in_session, worst));
  endtask

  // Samples of a frame of the session, W x H x 1.5
  function automatic longint frame_samples(int frame);
    return longint'(128 * (record(frame, 4) & 32'h3F)) * longint'(32 * ((record(frame, 4) >> 16) & 32'h3F)) * 3 / 2;
  endfunction

  // Throughput of the workload: the samples of both passes, W x H x 1.5 each, over the cycles from each frame's
  // first reference beat to its last write response, summed over the frames. Gaps between frames, in which the
  // passes wait for the next solve, are left out.
  task automatic report_throughput();
    longint start;
    longint stop;
    longint samples;
    longint counted;
    longint frame_cycles;
    real rate;

    samples = 0;
    frame_cycles = 0;
    for (int frame = 0; frame < frames_in_session; frame++) begin
      frame_cycles += passes_cycles(frame);
      samples += frame_writes[frame] > 0 ? 2 * frame_samples(frame) : frame_samples(frame);
      note($sformatf("frame %0d passes: cycles %0d to %0d, %0d write bursts", frame, first_present_cycle[frame],
                     frame_end_cycle[frame], frame_writes[frame]));
    end
    rate = real'(samples) / real'(frame_cycles) * 78.0;

    // Samples at the ports, with the update pass's whole tiles, and the whole session with its gaps
    counted = 4 * longint'(plan_beats[frames_in_session]) + longint'(write_bytes);
    start = first_ref_cycle;
    if (first_update_read_cycle >= 0 && first_update_read_cycle < start)
      start = first_update_read_cycle;
    stop = last_response_cycle > last_ref_cycle ? last_response_cycle : last_ref_cycle;
    note($sformatf("port samples: %0d warp and %0d update, %0.1f Msample/s over the frames' cycles", 4 * plan_beats[frames_in_session],
                   write_bytes, real'(counted) / real'(frame_cycles) * 78.0));
    note($sformatf("port samples over the session from the first beat to the last write response: %0d cycles, %0.1f Msample/s",
                   stop - start, real'(counted) / real'(stop - start) * 78.0));

    note($sformatf("workload: %0d samples of both passes in %0d cycles, %0d read beats", samples, frame_cycles, read_beats));
    note($sformatf("read beats per sample %0.4f", real'(read_beats) / real'(samples)));
    $display("FIGURE cycles %0d", frame_cycles);
    $display("FIGURE msample_per_s %0.1f", rate);
    if (case_name == "workload" && frame_cycles > WORKLOAD_CYCLE_BOUND)
      fail($sformatf("workload took %0d cycles, the bound is %0d", frame_cycles, WORKLOAD_CYCLE_BOUND));
  endtask

  // Main sequence
  initial begin
    int target_beat;

    failed = 1'b0;
    checks_on = 1'b0;
    port_checks_on = 1'b0;
    session_on = 1'b0;
    ahb_timing_on = 1'b0;
    session = 0;
    clear_session_state();
    irq_enable_shadow = 0;
    hold_frame = 0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    read_settings();
    load_case();
    settings_ready = 1'b1;
    power_on_reset();
    check_register_defaults();

    case (test_name)
      "workload", "stress", "ref_hold", "axi_error", "ahb_reset", "frame_pace": begin
        run_session(frames_limit, first_repeats, 1'b0);
        if (test_name == "workload")
          report_throughput();
        if (frame_time_check)
          check_frame_times();
        if (test_name == "ahb_reset")
          ahb_reset_sweep(frames_in_session);
      end

      "core_reset": begin
        fork
          run_session(frames_limit, first_repeats, 1'b0);
          core_reset_mid_traffic(random_mid_beat(), 400.0 + 400.0 * random_fraction());
        join
        if (rst_n)
          fail("rst_n released before the interrupted session had stopped");
        u_memory.load_image({case_dir, "/memory.hex"});
        run_session(rerun_frames, 0, 1'b1);
      end

      "reset_access": begin
        fork
          run_session(frames_limit, first_repeats, 1'b0);
          core_reset_mid_traffic(random_mid_beat(), reset_min_ns);
        join
        wait (rst_n);
        hclk_cycles(6);
        access_in_core_reset();
        reset_access_loops(1'b0);
        u_memory.load_image({case_dir, "/memory.hex"});
        run_session(rerun_frames, 0, 1'b0);
      end

      "both_resets": begin
        fork
          run_session(frames_limit, first_repeats, 1'b0);
          begin
            target_beat = random_mid_beat();
            wait (ref_beats_taken >= target_beat);
            hclk_cycles(random_below(400));
            #(random_fraction() * 18.0);
            core_reset_assert();
            hresetn = 1'b0;
            note("rst_n and hresetn asserted together in mid-traffic");
            fork
              begin
                #(reset_min_ns);
                rst_n = 1'b1;
              end
              begin
                hclk_cycles(3);
                hresetn = 1'b1;
              end
            join
          end
        join
        wait (rst_n && hresetn);
        hclk_cycles(6);
        reset_access_loops(1'b1);
        u_memory.load_image({case_dir, "/memory.hex"});
        run_session(rerun_frames, 0, 1'b0);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%s on case %s complete", test_name, case_name));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
