// Solver and frame sequencer

module bgs_solver (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Configuration sets
  input  wire         frame_open,
  input  wire         frame_set,
  output wire         intake_set,
  input  wire         icfg_update_en,
  input  wire         icfg_load_map,
  input  wire [5:0]   icfg_width,
  input  wire [5:0]   icfg_height,
  input  wire [7:0]   icfg_min_vectors,
  input  wire [287:0] icfg_map,
  output wire         set_release,
  output wire         release_set,

  // Intake
  output wire         intake_open,
  output wire         pred_we,
  output wire [2:0]   pred_index,
  output wire [31:0]  pred_data,
  output wire         pass2_start,
  output wire         pass2_fallback,
  input  wire         pass1_done,
  input  wire [15:0]  pass1_count,
  input  wire         pass2_done,
  input  wire [15:0]  pass2_count,
  input  wire         intake_busy,
  input  wire         acc_valid,
  output wire         acc_ready,
  input  wire [7:0]   acc_addr,
  input  wire [63:0]  acc_data,

  // Passes
  output wire         coef_we,
  output wire [4:0]   coef_index,
  output wire [39:0]  coef_data,
  output wire         passes_start,
  output wire         passes_set,
  output wire         passes_update,
  input  wire         passes_done,

  // Status
  output wire [255:0] st_motion,
  output wire [31:0]  st_frame_count,
  output wire [31:0]  st_vector_count,
  output wire         st_fallback,
  output wire         st_solve_failed,
  output wire         st_passes_busy,
  output wire         ev_frame_done,
  output wire         ev_solve_failed
);

  wire [8:0]  rom_addr;
  wire [27:0] rom_data;
  wire        ram_claim;
  wire        rmw_idle;
  wire        ram_read;
  wire [7:0]  ram_read_addr;
  wire        ram_write;
  wire [7:0]  ram_write_addr;
  wire [63:0] ram_write_data;
  wire [63:0] ram_read_data;
  wire [3:0]  fpu_op;
  wire [6:0]  fpu_format;
  wire        fpu_load_a;
  wire        fpu_load_b;
  wire        fpu_load_c;
  wire [63:0] fpu_load_data;
  wire        fpu_start;
  wire        fpu_done;
  wire [63:0] fpu_result;
  wire        fpu_singular;

  bgs_solver_rom u_rom (
    .addr (rom_addr),
    .data (rom_data)
  );

  bgs_solver_seq u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rom_addr         (rom_addr),
    .rom_data         (rom_data),
    .frame_open       (frame_open),
    .frame_set        (frame_set),
    .intake_set       (intake_set),
    .icfg_update_en   (icfg_update_en),
    .icfg_load_map    (icfg_load_map),
    .icfg_width       (icfg_width),
    .icfg_height      (icfg_height),
    .icfg_min_vectors (icfg_min_vectors),
    .icfg_map         (icfg_map),
    .set_release      (set_release),
    .release_set      (release_set),
    .intake_open      (intake_open),
    .pred_we          (pred_we),
    .pred_index       (pred_index),
    .pass2_start      (pass2_start),
    .pass2_fallback   (pass2_fallback),
    .pass1_done       (pass1_done),
    .pass1_count      (pass1_count),
    .pass2_done       (pass2_done),
    .pass2_count      (pass2_count),
    .intake_busy      (intake_busy),
    .coef_we          (coef_we),
    .coef_index       (coef_index),
    .passes_start     (passes_start),
    .passes_set       (passes_set),
    .passes_update    (passes_update),
    .passes_done      (passes_done),
    .ram_claim        (ram_claim),
    .rmw_idle         (rmw_idle),
    .ram_read         (ram_read),
    .ram_read_addr    (ram_read_addr),
    .ram_write        (ram_write),
    .ram_write_addr   (ram_write_addr),
    .ram_write_data   (ram_write_data),
    .ram_read_data    (ram_read_data),
    .fpu_op           (fpu_op),
    .fpu_format       (fpu_format),
    .fpu_load_a       (fpu_load_a),
    .fpu_load_b       (fpu_load_b),
    .fpu_load_c       (fpu_load_c),
    .fpu_load_data    (fpu_load_data),
    .fpu_start        (fpu_start),
    .fpu_done         (fpu_done),
    .fpu_result       (fpu_result),
    .fpu_singular     (fpu_singular),
    .st_motion        (st_motion),
    .st_frame_count   (st_frame_count),
    .st_vector_count  (st_vector_count),
    .st_fallback      (st_fallback),
    .st_solve_failed  (st_solve_failed),
    .st_passes_busy   (st_passes_busy),
    .ev_frame_done    (ev_frame_done),
    .ev_solve_failed  (ev_solve_failed)
  );

  bgs_solver_fpu u_fpu (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .op        (fpu_op),
    .format    (fpu_format),
    .load_a    (fpu_load_a),
    .load_b    (fpu_load_b),
    .load_c    (fpu_load_c),
    .load_data (fpu_load_data),
    .start     (fpu_start),
    .done      (fpu_done),
    .result    (fpu_result),
    .singular  (fpu_singular)
  );

  // Accumulation requests of the intake
  reg         rmw1_valid;
  reg  [7:0]  rmw1_addr;
  reg  [63:0] rmw1_data;
  reg         rmw2_valid;
  reg  [7:0]  rmw2_addr;
  reg  [63:0] rmw2_data;
  reg         rmw3_valid;
  reg  [7:0]  rmw3_addr;
  reg  [21:0] rmw3_sum;
  reg         rmw3_carry;
  reg  [41:0] rmw3_read;
  reg  [41:0] rmw3_data;
  reg         rmw4_valid;
  reg  [7:0]  rmw4_addr;
  reg  [43:0] rmw4_sum;
  reg         rmw4_carry;
  reg  [19:0] rmw4_read;
  reg  [19:0] rmw4_data;

  wire acc_take = acc_valid & acc_ready;
  wire rmw_clk;

  assign acc_ready = ~ram_claim;
  assign rmw_idle = ~rmw1_valid & ~rmw2_valid & ~rmw3_valid & ~rmw4_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw1_valid <= 1'b0;
      rmw2_valid <= 1'b0;
      rmw3_valid <= 1'b0;
      rmw4_valid <= 1'b0;
    end else begin
      rmw1_valid <= acc_take;
      rmw2_valid <= rmw1_valid;
      rmw3_valid <= rmw2_valid;
      rmw4_valid <= rmw3_valid;
    end
  end

  // Gate the addend pipeline between requests
  bgs_clock_gate u_rmw_gate (
    .clk     (clk),
    .en      (acc_take | rmw1_valid | rmw2_valid | rmw3_valid),
    .scan_en (scan_en),
    .gclk    (rmw_clk)
  );

  // Add in slices of 22, 22 and 20 bits, one slice a cycle
  wire [22:0] slice_low = {1'b0, ram_read_data[21:0]} + {1'b0, rmw2_data[21:0]};
  wire [22:0] slice_middle = {1'b0, rmw3_read[21:0]} + {1'b0, rmw3_data[21:0]} + {22'd0, rmw3_carry};
  wire [19:0] slice_high = rmw4_read + rmw4_data + {19'd0, rmw4_carry};

  always @(posedge rmw_clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw1_addr <= 8'd0;
      rmw1_data <= 64'd0;
      rmw2_addr <= 8'd0;
      rmw2_data <= 64'd0;
      rmw3_addr <= 8'd0;
      rmw3_sum <= 22'd0;
      rmw3_carry <= 1'b0;
      rmw3_read <= 42'd0;
      rmw3_data <= 42'd0;
      rmw4_addr <= 8'd0;
      rmw4_sum <= 44'd0;
      rmw4_carry <= 1'b0;
      rmw4_read <= 20'd0;
      rmw4_data <= 20'd0;
    end else begin
      rmw1_addr <= acc_addr;
      rmw1_data <= acc_data;
      rmw2_addr <= rmw1_addr;
      rmw2_data <= rmw1_data;
      rmw3_addr <= rmw2_addr;
      rmw3_sum <= slice_low[21:0];
      rmw3_carry <= slice_low[22];
      rmw3_read <= ram_read_data[63:22];
      rmw3_data <= rmw2_data[63:22];
      rmw4_addr <= rmw3_addr;
      rmw4_sum <= {slice_middle[21:0], rmw3_sum};
      rmw4_carry <= slice_middle[22];
      rmw4_read <= rmw3_read[41:22];
      rmw4_data <= rmw3_data[41:22];
    end
  end

  // Sums array: port 1 reads, port 0 writes
  wire        read_enable = acc_take | ram_read;
  wire [7:0]  read_addr = acc_take ? acc_addr : ram_read_addr;
  wire        write_enable = rmw4_valid | ram_write;
  wire [7:0]  write_addr = rmw4_valid ? rmw4_addr : ram_write_addr;
  wire [63:0] write_data = rmw4_valid ? {slice_high, rmw4_sum} : ram_write_data;
  wire [31:0] unused_lo;
  wire [31:0] unused_hi;

  bgs_sram_256x32 u_sums_lo (
    .clk    (clk),
    .cs0    (write_enable),
    .we0    (write_enable),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .wdata0 (write_data[31:0]),
    .rdata0 (unused_lo),
    .cs1    (read_enable),
    .addr1  (read_addr),
    .rdata1 (ram_read_data[31:0])
  );

  bgs_sram_256x32 u_sums_hi (
    .clk    (clk),
    .cs0    (write_enable),
    .we0    (write_enable),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .wdata0 (write_data[63:32]),
    .rdata0 (unused_hi),
    .cs1    (read_enable),
    .addr1  (read_addr),
    .rdata1 (ram_read_data[63:32])
  );

  assign pred_data = ram_read_data[31:0];
  assign coef_data = ram_read_data[39:0];

endmodule
