// Solver unit testbench

`timescale 1ns/1ps

module tb_bgs_solver;

  localparam RECORD = 128;
  localparam MAX_FRAMES = 32;
  localparam TEST_SEQUENCE = 0;
  localparam TEST_OPENS = 1;
  localparam TEST_COUNT = 2;
  localparam EVENT_OPEN = 0;
  localparam EVENT_PASS2 = 1;
  localparam EVENT_RELEASE = 2;

  // The eight MOTION words are written one a cycle, so the status of a solve
  // may take this many cycles to appear, and no longer.
  localparam COMPLETION_CYCLES = 16;

  reg          clk;
  reg          rst_n;
  reg          frame_open;
  reg          frame_set;
  wire         intake_set;
  wire         set_release;
  wire         release_set;
  wire         intake_open;
  wire         pred_we;
  wire [2:0]   pred_index;
  wire [31:0]  pred_data;
  wire         pass2_start;
  wire         pass2_fallback;
  reg          pass1_done;
  reg  [15:0]  pass1_count;
  reg          pass2_done;
  reg  [15:0]  pass2_count;
  reg          acc_valid;
  wire         acc_ready;
  reg  [7:0]   acc_addr;
  reg  [63:0]  acc_data;
  wire         coef_we;
  wire [4:0]   coef_index;
  wire [39:0]  coef_data;
  wire         passes_start;
  wire         passes_set;
  wire         passes_update;
  reg          passes_done;
  wire [255:0] st_motion;
  wire [31:0]  st_frame_count;
  wire [31:0]  st_vector_count;
  wire         st_fallback;
  wire         st_solve_failed;
  wire         st_passes_busy;
  wire         ev_frame_done;
  wire         ev_solve_failed;

  // Configuration sets as the register unit holds them
  reg  [63:0]  set_control [0:1];
  reg  [287:0] set_map [0:1];
  reg  [1:0]   set_busy;

  wire [63:0]  icontrol = set_control[intake_set];

  reg  [63:0]  frames [0:RECORD*MAX_FRAMES-1];
  reg  [31:0]  count_file [0:0];
  integer      frame_total;
  integer      errors;
  integer      cycle;
  integer      seed;
  integer      test;
  integer      verbose;
  integer      shown;
  integer      show_limit;
  integer      epoch;
  integer      deadline;
  reg          stuck;

  bgs_solver dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .frame_open       (frame_open),
    .frame_set        (frame_set),
    .intake_set       (intake_set),
    .icfg_update_en   (icontrol[0]),
    .icfg_load_map    (icontrol[1]),
    .icfg_width       (icontrol[23:18]),
    .icfg_height      (icontrol[17:12]),
    .icfg_min_vectors (icontrol[9:2]),
    .icfg_map         (set_map[intake_set]),
    .set_release      (set_release),
    .release_set      (release_set),
    .intake_open      (intake_open),
    .pred_we          (pred_we),
    .pred_index       (pred_index),
    .pred_data        (pred_data),
    .pass2_start      (pass2_start),
    .pass2_fallback   (pass2_fallback),
    .pass1_done       (pass1_done),
    .pass1_count      (pass1_count),
    .pass2_done       (pass2_done),
    .pass2_count      (pass2_count),
    .intake_busy      (1'b0),
    .acc_valid        (acc_valid),
    .acc_ready        (acc_ready),
    .acc_addr         (acc_addr),
    .acc_data         (acc_data),
    .coef_we          (coef_we),
    .coef_index       (coef_index),
    .coef_data        (coef_data),
    .passes_start     (passes_start),
    .passes_set       (passes_set),
    .passes_update    (passes_update),
    .passes_done      (passes_done),
    .st_motion        (st_motion),
    .st_frame_count   (st_frame_count),
    .st_vector_count  (st_vector_count),
    .st_fallback      (st_fallback),
    .st_solve_failed  (st_solve_failed),
    .st_passes_busy   (st_passes_busy),
    .ev_frame_done    (ev_frame_done),
    .ev_solve_failed  (ev_solve_failed)
  );

  initial begin
    clk = 1'b0;
    forever #6.41 clk = ~clk;
  end

  // Watchdog
  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      if (cycle > 3000000) begin
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish;
      end
    end
  end

  function [63:0] word;
    input integer frame;
    input integer index;
    begin
      word = frames[frame * RECORD + index];
    end
  endfunction

  // Monitor of the solver outputs
  reg  [31:0] pred_buffer [0:7];
  reg  [39:0] coef_buffer [0:17];
  integer opens;
  integer starts2;
  integer passes;
  integer released;
  integer failures;
  integer expected_failures;
  integer i;
  reg     open_sets [0:MAX_FRAMES-1];
  reg     passes_sets [0:MAX_FRAMES-1];
  reg     release_sets [0:MAX_FRAMES-1];

  task check;
    input ok;
    input [8*40-1:0] what;
    input integer frame;
    begin
      if (!ok) begin
        errors = errors + 1;
        if (shown < show_limit) begin
          $display("BENCH FAIL %0s, frame %0d, cycle %0d", what, frame, cycle);
        end
        shown = shown + 1;
      end
    end
  endtask

  // The intake tests pass 1 against the prediction it opened with
  reg in_pass1;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_pass1 = 1'b0;
    end else begin
      if (pred_we) begin
        pred_buffer[pred_index] <= pred_data;
        check(!in_pass1, "prediction written in pass 1", opens - 1);
      end
      if (pass1_done) begin
        in_pass1 = 1'b0;
      end
      if (coef_we) begin
        coef_buffer[coef_index] <= coef_data;
      end
      if (intake_open) begin
        for (i = 0; i < 8; i = i + 1) begin
          check(pred_buffer[i] == word(opens, 68 + i), "prediction at open", opens);
        end
        if (opens > 0) begin
          for (i = 0; i < 8; i = i + 1) begin
            check(st_motion[32*i +: 32] == word(opens - 1, 105 + i), "motion", opens - 1);
          end
          check(st_fallback == word(opens - 1, 113), "fallback flag", opens - 1);
          check(st_solve_failed == word(opens - 1, 85), "solve failed flag", opens - 1);
          check(st_vector_count == ((word(opens - 1, 115) << 16) | word(opens - 1, 114)), "vector count", opens - 1);
        end
        check(intake_set == opens % 2, "intake set", opens);
        if (verbose) begin
          $display("frame %0d open at cycle %0d", opens, cycle);
        end
        open_sets[opens] = intake_set;
        in_pass1 = 1'b1;
        opens = opens + 1;
      end
      if (pass2_start) begin
        check(pass2_fallback == word(starts2, 76), "pass 2 fallback", starts2);
        if (!word(starts2, 76)) begin
          for (i = 0; i < 8; i = i + 1) begin
            check(pred_buffer[i] == word(starts2, 77 + i), "first solution", starts2);
          end
        end
        if (verbose) begin
          $display("frame %0d pass 2 start, fallback %0d, cycle %0d", starts2, pass2_fallback, cycle);
        end
        starts2 = starts2 + 1;
      end
      if (ev_solve_failed) begin
        failures = failures + 1;
      end
      if (passes_start) begin
        for (i = 0; i < 18; i = i + 1) begin
          check(coef_buffer[i] == word(passes, 86 + i), "coefficient", passes);
        end
        check(passes_update == word(passes, 104), "passes update", passes);
        check(passes_set == passes % 2, "passes set", passes);
        if (verbose) begin
          $display("frame %0d passes start, update %0d, cycle %0d", passes, passes_update, cycle);
        end
        passes_sets[passes] = passes_set;
        passes = passes + 1;
      end
      if (set_release) begin
        check(release_set == released % 2, "release set", released);
        release_sets[released] = release_set;
        released = released + 1;
      end
    end
  end

  // Requests taken at each edge, and those held back by the solver
  reg taken;
  integer stalls;
  always @(posedge clk) begin
    taken <= acc_valid & acc_ready;
    if (acc_valid & !acc_ready) begin
      stalls = stalls + 1;
    end
  end

  // Release sets as the register unit does
  always @(posedge clk) begin
    if (set_release) begin
      set_busy[release_set] <= 1'b0;
    end
    if (frame_open) begin
      set_busy[frame_set] <= 1'b1;
    end
  end

  // Passes: hold each frame for a while, sometimes long enough for the next solve to wait.
  // A bench reset ends the hold without passes_done, so that the next run
  // never sees the previous run's frame end.
  integer hold;
  integer held;
  integer hold_epoch;
  initial begin
    passes_done = 1'b0;
    forever begin
      @(posedge clk) #1;
      if (passes_start) begin
        hold_epoch = epoch;
        hold = ($random(seed) & 1) ? 50 + ($random(seed) & 255) : 20000 + ($random(seed) & 16383);
        for (held = 0; held < hold && hold_epoch == epoch; held = held + 1) begin
          @(posedge clk) #1;
        end
        if (hold_epoch == epoch) begin
          passes_done = 1'b1;
          @(posedge clk) #1;
          passes_done = 1'b0;
        end
      end
    end
  end

  // One accumulation request, held until taken
  task accumulate;
    input [7:0] address;
    input [63:0] addend;
    begin
      acc_valid = 1'b1;
      acc_addr = address;
      acc_data = addend;
      @(posedge clk) #1;
      while (!taken) @(posedge clk) #1;
      acc_valid = 1'b0;
      repeat ($random(seed) & 3) @(posedge clk) #1;
    end
  endtask

  // Add a frame's sums in two parts, each word once per round
  reg [63:0] part [0:28];
  task send_sums;
    input integer frame;
    input integer first;
    input [7:0] base;
    integer w;
    begin
      for (w = 0; w < 29; w = w + 1) begin
        part[w] = {$random(seed), $random(seed)};
        accumulate(base + w[7:0], part[w]);
      end
      for (w = 0; w < 29; w = w + 1) begin
        accumulate(base + w[7:0], word(frame, first + w) - part[w]);
      end
    end
  endtask

  // Status of the last solved frame, watched every cycle
  integer     watched;
  integer     status_index;
  reg [255:0] motion_old;
  reg [255:0] motion_new;
  reg [255:0] motion_seen;
  reg [31:0]  count_old;
  reg [31:0]  count_new;
  reg [31:0]  count_seen;
  reg         fallback_old;
  reg         fallback_new;
  reg         fallback_seen;
  reg         failed_old;
  reg         failed_new;
  reg         failed_seen;
  integer     motion_first;
  integer     motion_last;
  integer     count_at;
  integer     fallback_at;
  integer     failed_at;
  integer     event_at;
  integer     pass2_at;
  integer     first_change;
  integer     last_change;

  task status_fail;
    input [8*16-1:0] name;
    input [31:0] value;
    input [31:0] old_value;
    input [31:0] new_value;
    begin
      errors = errors + 1;
      $display("BENCH FAIL %0s 0x%08x at cycle %0d, frame %0d goes from 0x%08x to 0x%08x",
               name, value, cycle, watched, old_value, new_value);
    end
  endtask

  // Expect frame k's status after the status of frame k-1
  task status_expect;
    input integer frame;
    begin
      if (frame == 0) begin
        motion_old = 256'd0;
        count_old = 32'd0;
        fallback_old = 1'b0;
        failed_old = 1'b0;
      end else begin
        for (status_index = 0; status_index < 8; status_index = status_index + 1) begin
          motion_old[32*status_index +: 32] = word(frame - 1, 105 + status_index);
        end
        count_old = {word(frame - 1, 115), 16'd0} | word(frame - 1, 114);
        fallback_old = word(frame - 1, 113);
        failed_old = word(frame - 1, 85);
      end
      for (status_index = 0; status_index < 8; status_index = status_index + 1) begin
        motion_new[32*status_index +: 32] = word(frame, 105 + status_index);
      end
      count_new = {word(frame, 115), 16'd0} | word(frame, 114);
      fallback_new = word(frame, 113);
      failed_new = word(frame, 85);

      check(st_motion == motion_old, "motion before the solve", frame);
      check(st_vector_count == count_old, "vector count before the solve", frame);
      check(st_fallback == fallback_old, "fallback flag before the solve", frame);
      check(st_solve_failed == failed_old, "solve failed flag before the solve", frame);
      motion_seen = st_motion;
      count_seen = st_vector_count;
      fallback_seen = st_fallback;
      failed_seen = st_solve_failed;
      motion_first = -1;
      motion_last = -1;
      count_at = -1;
      fallback_at = -1;
      failed_at = -1;
      event_at = -1;
      pass2_at = -1;
    end
  endtask

  // Widen the window of changes by one
  task status_window;
    input integer at;
    begin
      if (at >= 0) begin
        if (first_change < 0 || at < first_change) begin
          first_change = at;
        end
        if (at > last_change) begin
          last_change = at;
        end
      end
    end
  endtask

  // Name one change in a report line
  task status_item;
    input [8*16-1:0] name;
    input integer at;
    begin
      if (at >= 0) begin
        $write(", %0s at %0d", name, at);
      end
    end
  endtask

  // Require a change after pass 2 and not before a failed solve
  task status_order;
    input [8*16-1:0] name;
    input integer at;
    begin
      if (at >= 0 && at <= pass2_at) begin
        errors = errors + 1;
        $display("BENCH FAIL frame %0d %0s changed at cycle %0d, before its pass 2 ended at cycle %0d",
                 watched, name, at, pass2_at);
      end else if (at >= 0 && event_at >= 0 && at < event_at) begin
        errors = errors + 1;
        $display("BENCH FAIL frame %0d %0s changed at cycle %0d, %0d cycles before its solve failed",
                 watched, name, at, event_at - at);
      end
    end
  endtask

  // Judge where the watched frame's status changed
  task status_close;
    begin
      check(st_motion == motion_new, "motion after the solve", watched);
      check(st_vector_count == count_new, "vector count after the solve", watched);
      check(st_fallback == fallback_new, "fallback flag after the solve", watched);
      check(st_solve_failed == failed_new, "solve failed flag after the solve", watched);

      $write("frame %0d status: pass 2 ended at %0d", watched, pass2_at);
      if (count_at >= 0) begin
        $write(", VECTOR_COUNT 0x%08x to 0x%08x at %0d", count_old, count_new, count_at);
      end else begin
        $write(", VECTOR_COUNT 0x%08x kept", count_new);
      end
      if (motion_first >= 0) begin
        $write(", MOTION at %0d to %0d", motion_first, motion_last);
      end
      status_item("FALLBACK", fallback_at);
      status_item("SOLVE_FAILED", failed_at);
      status_item("ev_solve_failed", event_at);
      $display("");

      status_order("VECTOR_COUNT", count_at);
      status_order("MOTION", motion_first);
      status_order("FALLBACK", fallback_at);
      status_order("SOLVE_FAILED", failed_at);

      first_change = -1;
      last_change = -1;
      status_window(motion_first);
      status_window(motion_last);
      status_window(count_at);
      status_window(fallback_at);
      status_window(failed_at);
      status_window(event_at);
      if (last_change - first_change > COMPLETION_CYCLES) begin
        errors = errors + 1;
        $display("BENCH FAIL frame %0d status changed over %0d cycles, from %0d to %0d, not at one solve completion",
                 watched, last_change - first_change, first_change, last_change);
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      watched = -1;
    end else if (test == TEST_COUNT) begin
      if (intake_open) begin
        if (watched >= 0) begin
          status_close;
        end
        watched = watched + 1;
        status_expect(watched);
      end
      if (watched >= 0) begin
        if (pass2_done) begin
          pass2_at = cycle;
        end
        if (ev_solve_failed) begin
          event_at = cycle;
        end

        // Record each change, which may only go from the old to the new value
        if (st_vector_count != count_seen) begin
          if (st_vector_count == count_new && count_at < 0) begin
            count_at = cycle;
          end else begin
            status_fail("VECTOR_COUNT", st_vector_count, count_old, count_new);
          end
          count_seen = st_vector_count;
        end
        if (st_fallback != fallback_seen) begin
          if (st_fallback == fallback_new && fallback_at < 0) begin
            fallback_at = cycle;
          end else begin
            status_fail("FALLBACK", st_fallback, fallback_old, fallback_new);
          end
          fallback_seen = st_fallback;
        end
        if (st_solve_failed != failed_seen) begin
          if (st_solve_failed == failed_new && failed_at < 0) begin
            failed_at = cycle;
          end else begin
            status_fail("SOLVE_FAILED", st_solve_failed, failed_old, failed_new);
          end
          failed_seen = st_solve_failed;
        end
        for (status_index = 0; status_index < 8; status_index = status_index + 1) begin
          if (st_motion[32*status_index +: 32] != motion_seen[32*status_index +: 32]) begin
            if (st_motion[32*status_index +: 32] == motion_new[32*status_index +: 32]
                && motion_seen[32*status_index +: 32] == motion_old[32*status_index +: 32]) begin
              if (motion_first < 0) begin
                motion_first = cycle;
              end
              motion_last = cycle;
            end else begin
              status_fail("MOTION word", st_motion[32*status_index +: 32],
                          motion_old[32*status_index +: 32], motion_new[32*status_index +: 32]);
            end
          end
        end
        motion_seen = st_motion;
      end
    end
  end

  // Reset the solver and the bench
  task restart;
    begin
      rst_n = 1'b0;
      epoch = epoch + 1;
      frame_open = 1'b0;
      pass1_done = 1'b0;
      pass2_done = 1'b0;
      acc_valid = 1'b0;
      repeat (8) @(posedge clk) #1;
      set_busy = 2'b00;
      opens = 0;
      starts2 = 0;
      passes = 0;
      released = 0;
      failures = 0;
      stuck = 1'b0;
      cycle = 0;
      rst_n = 1'b1;
    end
  endtask

  // Copy a frame's configuration into a set
  task load_set;
    input integer set;
    input integer frame;
    begin
      set_control[set] = word(frame, 0);
      for (i = 0; i < 9; i = i + 1) begin
        set_map[set][32*i +: 32] = word(frame, 1 + i);
      end
    end
  endtask

  task open_frame;
    input integer set;
    begin
      frame_open = 1'b1;
      frame_set = set;
      @(posedge clk) #1;
      frame_open = 1'b0;
    end
  endtask

  function integer event_count;
    input integer kind;
    begin
      event_count = (kind == EVENT_OPEN) ? opens : (kind == EVENT_PASS2) ? starts2 : released;
    end
  endfunction

  // Wait for an event of a frame, or give up at the deadline
  task await;
    input integer kind;
    input integer frame;
    begin
      while (!stuck && event_count(kind) <= frame) begin
        if (cycle > deadline) begin
          stuck = 1'b1;
          errors = errors + 1;
          $display("BENCH FAIL frame %0d: no %0s by cycle %0d",
                   frame, (kind == EVENT_OPEN) ? "intake open" : (kind == EVENT_PASS2) ? "pass 2 start" : "set release",
                   deadline);
        end else begin
          @(posedge clk) #1;
        end
      end
    end
  endtask

  // Play the intake for one frame in the set that its intake opened
  task drive_frame;
    input integer frame;
    begin
      await(EVENT_OPEN, frame);
      if (!stuck) begin
        send_sums(frame, 10, open_sets[frame] * 64);
        repeat (8) @(posedge clk) #1;
        pass1_done = 1'b1;
        pass1_count = word(frame, 114);
        @(posedge clk) #1;
        pass1_done = 1'b0;
      end

      await(EVENT_PASS2, frame);
      if (!stuck) begin
        send_sums(frame, 39, 8'd128);
        repeat (8) @(posedge clk) #1;
        pass2_done = 1'b1;
        pass2_count = word(frame, 115);
        @(posedge clk) #1;
        pass2_done = 1'b0;
      end
    end
  endtask

  // Open frames 0 and 1 a gap apart before the program polls for an open
  integer opens_failed;
  integer opens_first_fail;
  integer opens_last_fail;

  task two_opens;
    input integer gap;
    integer errors_before;
    begin
      errors_before = errors;
      shown = 0;
      show_limit = (opens_failed == 0) ? 32'h7fffffff : 0;
      restart;
      deadline = 200000;
      load_set(0, 0);
      @(posedge clk) #1;
      open_frame(0);
      load_set(1, 1);
      repeat (gap - 1) @(posedge clk) #1;
      open_frame(1);

      drive_frame(0);
      drive_frame(1);
      await(EVENT_RELEASE, 1);

      $write("gap %0d: intake sets", gap);
      for (i = 0; i < opens; i = i + 1) begin
        $write(" %0d", open_sets[i]);
      end
      $write(", passes sets");
      for (i = 0; i < passes; i = i + 1) begin
        $write(" %0d", passes_sets[i]);
      end
      $write(", released");
      for (i = 0; i < released; i = i + 1) begin
        $write(" %0d", release_sets[i]);
      end
      if (errors == errors_before) begin
        $display(", done by cycle %0d", cycle);
      end else begin
        $display(", %0d errors", errors - errors_before);
        opens_failed = opens_failed + 1;
        if (opens_first_fail < 0) begin
          opens_first_fail = gap;
        end
        opens_last_fail = gap;
      end
    end
  endtask

  // Replay the frames one after another and watch the status every cycle
  task status_at_solve;
    integer frame;
    begin
      restart;
      for (frame = 0; frame < frame_total; frame = frame + 1) begin
        while (set_busy[frame % 2]) @(posedge clk) #1;
        load_set(frame % 2, frame);
        open_frame(frame % 2);
        deadline = cycle + 200000;
        drive_frame(frame);
      end
      await(EVENT_RELEASE, frame_total - 1);
      status_close;
    end
  endtask

  integer n;
  integer gap;
  integer gaps;
  integer errors_before;
  initial begin
    errors = 0;
    test = TEST_SEQUENCE;
    verbose = 1;
    shown = 0;
    show_limit = 32'h7fffffff;
    epoch = 0;
    stuck = 1'b0;
    deadline = 0;
    watched = -1;
    opens = 0;
    starts2 = 0;
    passes = 0;
    released = 0;
    failures = 0;
    stalls = 0;
    seed = 7;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    $readmemh("build/solver/cases/frames.hex", frames);
    $readmemh("build/solver/cases/count.hex", count_file);
    frame_total = count_file[0];
    expected_failures = 0;
    for (n = 0; n < frame_total; n = n + 1) begin
      expected_failures = expected_failures + word(n, 85);
    end

    rst_n = 1'b0;
    frame_open = 1'b0;
    frame_set = 1'b0;
    pass1_done = 1'b0;
    pass1_count = 16'd0;
    pass2_done = 1'b0;
    pass2_count = 16'd0;
    acc_valid = 1'b0;
    acc_addr = 8'd0;
    acc_data = 64'd0;
    set_busy = 2'b00;
    repeat (8) @(posedge clk) #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk) #1;

    for (n = 0; n < frame_total; n = n + 1) begin
      // Start the frame in a free set
      while (set_busy[n % 2]) @(posedge clk) #1;
      set_control[n % 2] = word(n, 0);
      for (i = 0; i < 9; i = i + 1) begin
        set_map[n % 2][32*i +: 32] = word(n, 1 + i);
      end
      frame_open = 1'b1;
      frame_set = n[0];
      @(posedge clk) #1;
      frame_open = 1'b0;

      // Pass 1
      while (opens <= n) @(posedge clk) #1;
      send_sums(n, 10, (n % 2) * 64);
      repeat (8) @(posedge clk) #1;
      pass1_done = 1'b1;
      pass1_count = word(n, 114);
      @(posedge clk) #1;
      pass1_done = 1'b0;

      // Pass 2
      while (starts2 <= n) @(posedge clk) #1;
      send_sums(n, 39, 8'd128);
      repeat (8) @(posedge clk) #1;
      pass2_done = 1'b1;
      pass2_count = word(n, 115);
      @(posedge clk) #1;
      pass2_done = 1'b0;
    end

    // Let the last frames finish their passes
    while (released < frame_total) @(posedge clk) #1;
    repeat (4) @(posedge clk) #1;
    for (i = 0; i < 8; i = i + 1) begin
      check(st_motion[32*i +: 32] == word(frame_total - 1, 105 + i), "final motion", frame_total - 1);
    end
    check(st_frame_count == frame_total, "frame count", frame_total);
    check(failures == expected_failures, "solve failed events", frame_total);
    check(!st_passes_busy, "passes idle", frame_total);
    if (errors == 0) begin
      $display("%0d frames in %0d cycles, %0d accumulation cycles held by the solver", frame_total, cycle, stalls);
    end else begin
      $display("frame sequence: %0d errors", errors);
    end

    // Two opens before the program takes the first
    $display("two opens after rst_n, gaps of 1 to 60 cycles and 70 to 200 in steps of 10");
    test = TEST_OPENS;
    verbose = 0;
    opens_failed = 0;
    opens_first_fail = -1;
    opens_last_fail = -1;
    gaps = 0;
    for (gap = 1; gap <= 200; gap = gap + ((gap < 60) ? 1 : 10)) begin
      two_opens(gap);
      gaps = gaps + 1;
    end
    if (opens_failed == 0) begin
      $display("two opens after rst_n: pass at all %0d gaps", gaps);
    end else begin
      $display("two opens after rst_n: failed at %0d of %0d gaps, from %0d to %0d cycles",
               opens_failed, gaps, opens_first_fail, opens_last_fail);
    end

    // Status changes only at the solve
    $display("status at the solve, %0d frames one after another", frame_total);
    test = TEST_COUNT;
    verbose = 1;
    show_limit = 32'h7fffffff;
    errors_before = errors;
    status_at_solve;
    if (errors == errors_before) begin
      $display("status at the solve: pass");
    end else begin
      $display("status at the solve: %0d errors", errors - errors_before);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
