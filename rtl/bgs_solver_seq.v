// Solver sequencer

module bgs_solver_seq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Microprogram
  output wire [8:0]   rom_addr,
  input  wire [27:0]  rom_data,

  // Configuration sets
  input  wire         frame_open,
  input  wire         frame_set,
  output reg          intake_set,
  input  wire         icfg_update_en,
  input  wire         icfg_load_map,
  input  wire [5:0]   icfg_width,
  input  wire [5:0]   icfg_height,
  input  wire [7:0]   icfg_min_vectors,
  input  wire [287:0] icfg_map,
  output reg          set_release,
  output reg          release_set,

  // Intake
  output reg          intake_open,
  output wire         pred_we,
  output wire [2:0]   pred_index,
  output reg          pass2_start,
  output reg          pass2_fallback,
  input  wire         pass1_done,
  input  wire [15:0]  pass1_count,
  input  wire         pass2_done,
  input  wire [15:0]  pass2_count,
  input  wire         intake_busy,

  // Passes
  output wire         coef_we,
  output wire [4:0]   coef_index,
  output reg          passes_start,
  output reg          passes_set,
  output reg          passes_update,
  input  wire         passes_done,

  // Sums array
  output wire         ram_claim,
  input  wire         rmw_idle,
  output wire         ram_read,
  output wire [7:0]   ram_read_addr,
  output wire         ram_write,
  output wire [7:0]   ram_write_addr,
  output wire [63:0]  ram_write_data,
  input  wire [63:0]  ram_read_data,

  // Arithmetic unit
  output wire [3:0]   fpu_op,
  output wire [6:0]   fpu_format,
  output wire         fpu_load_a,
  output wire         fpu_load_b,
  output wire         fpu_load_c,
  output wire [63:0]  fpu_load_data,
  output wire         fpu_start,
  input  wire         fpu_done,
  input  wire [63:0]  fpu_result,
  input  wire         fpu_singular,

  // Status
  output reg  [255:0] st_motion,
  output reg  [31:0]  st_frame_count,
  output reg  [31:0]  st_vector_count,
  output reg          st_fallback,
  output reg          st_solve_failed,
  output reg          st_passes_busy,
  output reg          ev_frame_done,
  output reg          ev_solve_failed
);

  localparam OP_BR = 4'd0;
  localparam OP_SIG = 4'd1;
  localparam OP_FMA = 4'd2;
  localparam OP_FMS = 4'd3;
  localparam OP_MUL = 4'd4;
  localparam OP_DIV = 4'd5;
  localparam OP_ITOFI = 4'd7;
  localparam OP_IMAP = 4'd10;
  localparam OP_TEST = 4'd11;
  localparam OP_CLR = 4'd12;
  localparam OP_PRED = 4'd13;
  localparam OP_COEF = 4'd14;
  localparam OP_MOTION = 4'd15;

  localparam ST_FETCH = 4'd0;
  localparam ST_DECODE = 4'd1;
  localparam ST_CLAIM = 4'd2;
  localparam ST_READ = 4'd3;
  localparam ST_DRAIN = 4'd4;
  localparam ST_LOAD = 4'd5;
  localparam ST_START = 4'd6;
  localparam ST_WAIT = 4'd7;
  localparam ST_CLEAR = 4'd8;
  localparam ST_BLOCK = 4'd9;
  localparam ST_FLUSH = 4'd10;

  localparam TAG_OPERAND = 2'd0;
  localparam TAG_PRED = 2'd1;
  localparam TAG_COEF = 2'd2;
  localparam TAG_MOTION = 2'd3;

  reg  [3:0]  state;
  reg  [8:0]  pc;
  reg  [27:0] ir;
  reg  [4:0]  index;
  reg  [1:0]  bank;
  reg  [1:0]  open_count;
  reg         open_first;
  reg         open_second;
  reg  [15:0] pass1_total;
  reg  [15:0] pass2_total;
  reg         in_frame;
  reg         pass1_flag;
  reg         pass2_flag;
  reg         second;
  reg         singular;
  reg         failed;
  reg         coef_pending;
  reg         coef_set;
  reg         coef_update;
  reg         tag1_valid;
  reg  [1:0]  tag1_kind;
  reg  [4:0]  tag1_index;
  reg         tag2_valid;
  reg  [1:0]  tag2_kind;
  reg  [4:0]  tag2_index;

  // Instruction fields
  wire [3:0] op = ir[27:24];
  wire [7:0] field_a = ir[23:16];
  wire [7:0] field_b = ir[15:8];
  wire [7:0] field_d = ir[7:0];
  wire [11:0] signals = {field_a[3:0], field_b};
  wire [8:0] target = {field_b[0], field_d};

  assign rom_addr = pc;

  // Map program addresses below 64 into the selected bank
  function [7:0] physical;
    input [7:0] address;
    input [1:0] bank_select;
    begin
      if (address[7:6] == 2'b00) begin
        physical = {bank_select, address[5:0]};
      end else begin
        physical = address;
      end
    end
  endfunction

  // Branch conditions
  wire [7:0] min_count = (icfg_min_vectors < 8'd4) ? 8'd4 : icfg_min_vectors;
  wire count_check = second ? (pass2_total >= 16'd4)
                            : (pass1_total >= {8'd0, min_count});
  reg  count_ok;
  reg  condition;

  always @(*) begin
    case (field_a[3:0])
      4'd0: condition = 1'b1;
      4'd1: condition = (open_count != 2'd0) & ~in_frame & ~coef_pending & ~intake_busy;
      4'd2: condition = pass1_flag;
      4'd3: condition = pass2_flag;
      4'd4: condition = coef_pending & ~st_passes_busy;
      4'd5: condition = count_ok;
      4'd6: condition = singular;
      4'd7: condition = second;
      default: condition = icfg_load_map;
    endcase
  end

  wire branch = (op == OP_BR) & (condition ^ field_a[4]);

  // Operand reads and block lengths
  wire [4:0] read_count = ((op == OP_FMA) | (op == OP_FMS)) ? 5'd3
                        : ((op == OP_MUL) | (op == OP_DIV) | (op == OP_TEST)) ? 5'd2
                        : 5'd1;
  wire [4:0] block_count = (op == OP_COEF) ? 5'd18 : 5'd8;
  wire [7:0] operand_field = (index == 5'd0) ? field_a : (index == 5'd1) ? field_b : field_d;
  wire       uses_ram = (op != OP_BR) & (op != OP_SIG);
  wire       is_block = (op == OP_PRED) | (op == OP_COEF) | (op == OP_MOTION);
  wire       is_immediate = (op == OP_ITOFI) | (op == OP_IMAP);
  wire       tags_empty = ~tag1_valid & ~tag2_valid;

  // Immediate operands
  wire [63:0] small_value = {{57{field_b[6]}}, field_b[6:0]};
  wire [63:0] size_value = field_b[0] ? {54'd0, icfg_height, 4'd0} : {52'd0, icfg_width, 6'd0};
  wire [31:0] map_word = icfg_map[{field_b[3:0], 5'd0} +: 32];
  wire [63:0] immediate = (op == OP_IMAP) ? {32'd0, map_word}
                        : field_b[7] ? size_value : small_value;

  // Sums array requests
  assign ram_claim = (state != ST_FETCH) & (state != ST_DECODE);
  assign ram_read = (state == ST_READ) | (state == ST_BLOCK);
  assign ram_read_addr = (state == ST_BLOCK) ? physical(field_a + {3'd0, index}, bank)
                                             : physical(operand_field, bank);
  assign ram_write = (state == ST_CLEAR) | ((state == ST_WAIT) & fpu_done & (op != OP_TEST));
  assign ram_write_addr = (state == ST_CLEAR) ? physical(field_d + {3'd0, index}, bank)
                                              : physical(field_d, bank);
  assign ram_write_data = (state == ST_CLEAR) ? 64'd0 : fpu_result;

  // Arithmetic unit controls
  wire operand_return = tag2_valid & (tag2_kind == TAG_OPERAND);
  assign fpu_op = op;
  assign fpu_format = field_b[6:0];
  assign fpu_load_a = (operand_return & (tag2_index == 5'd0)) | (state == ST_LOAD);
  assign fpu_load_b = operand_return & (tag2_index == 5'd1);
  assign fpu_load_c = operand_return & (tag2_index == 5'd2);
  assign fpu_load_data = (state == ST_LOAD) ? immediate : ram_read_data;
  assign fpu_start = (state == ST_START);

  // Block outputs
  assign pred_we = tag2_valid & (tag2_kind == TAG_PRED);
  assign pred_index = tag2_index[2:0];
  assign coef_we = tag2_valid & (tag2_kind == TAG_COEF);
  assign coef_index = tag2_index;

  // Execute the microprogram
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_FETCH;
      pc <= 9'd0;
      ir <= 28'd0;
      index <= 5'd0;
    end else begin
      case (state)
        ST_FETCH: begin
          ir <= rom_data;
          pc <= pc + 9'd1;
          state <= ST_DECODE;
        end

        ST_DECODE: begin
          if (branch) begin
            pc <= target;
          end
          if (uses_ram) begin
            state <= ST_CLAIM;
          end else begin
            state <= ST_FETCH;
          end
        end

        ST_CLAIM: begin
          index <= 5'd0;
          if (rmw_idle) begin
            if (op == OP_CLR) begin
              state <= ST_CLEAR;
            end else if (is_block) begin
              state <= ST_BLOCK;
            end else if (is_immediate) begin
              state <= ST_LOAD;
            end else begin
              state <= ST_READ;
            end
          end
        end

        ST_READ: begin
          index <= index + 5'd1;
          if (index == read_count - 5'd1) begin
            state <= ST_DRAIN;
          end
        end

        ST_DRAIN: begin
          if (tags_empty) begin
            state <= ST_START;
          end
        end

        ST_LOAD: begin
          state <= ST_START;
        end

        ST_START: begin
          state <= ST_WAIT;
        end

        ST_WAIT: begin
          if (fpu_done) begin
            state <= ST_FETCH;
          end
        end

        ST_CLEAR: begin
          index <= index + 5'd1;
          if (index == field_a[4:0] - 5'd1) begin
            state <= ST_FETCH;
          end
        end

        ST_BLOCK: begin
          index <= index + 5'd1;
          if (index == block_count - 5'd1) begin
            state <= ST_FLUSH;
          end
        end

        ST_FLUSH: begin
          if (tags_empty) begin
            state <= ST_FETCH;
          end
        end

        default: begin
          state <= ST_FETCH;
        end
      endcase
    end
  end

  // Track reads in flight through the array
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_kind <= TAG_OPERAND;
      tag1_index <= 5'd0;
      tag2_valid <= 1'b0;
      tag2_kind <= TAG_OPERAND;
      tag2_index <= 5'd0;
    end else begin
      tag1_valid <= ram_read;
      tag1_index <= index;
      if (op == OP_PRED) begin
        tag1_kind <= TAG_PRED;
      end else if (op == OP_COEF) begin
        tag1_kind <= TAG_COEF;
      end else if (op == OP_MOTION) begin
        tag1_kind <= TAG_MOTION;
      end else begin
        tag1_kind <= TAG_OPERAND;
      end
      tag2_valid <= tag1_valid;
      tag2_kind <= tag1_kind;
      tag2_index <= tag1_index;
    end
  end

  // Frame control flags
  wire take_signals = (state == ST_DECODE) & (op == OP_SIG);
  wire sig_open = take_signals & signals[0];
  wire sig_take1 = take_signals & signals[1];
  wire sig_take2 = take_signals & signals[2];
  wire sig_intake_open = take_signals & signals[3];
  wire sig_pass2_start = take_signals & signals[4];
  wire sig_solved = take_signals & signals[6];
  wire sig_mapped = take_signals & signals[8];
  wire sig_bank = take_signals & signals[9];
  wire sig_send = take_signals & signals[10];
  wire sig_passes_start = take_signals & signals[11];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 2'd0;
      open_count <= 2'd0;
      open_first <= 1'b0;
      open_second <= 1'b0;
      pass1_total <= 16'd0;
      pass2_total <= 16'd0;
      in_frame <= 1'b0;
      intake_set <= 1'b0;
      pass1_flag <= 1'b0;
      pass2_flag <= 1'b0;
      second <= 1'b0;
      singular <= 1'b0;
      failed <= 1'b0;
      coef_pending <= 1'b0;
      coef_set <= 1'b0;
      coef_update <= 1'b0;
      passes_set <= 1'b0;
      passes_update <= 1'b0;
      pass2_fallback <= 1'b0;
      st_fallback <= 1'b0;
      st_solve_failed <= 1'b0;
      st_passes_busy <= 1'b0;
      st_vector_count <= 32'd0;
      st_frame_count <= 32'd0;
      count_ok <= 1'b0;
      release_set <= 1'b0;
      intake_open <= 1'b0;
      pass2_start <= 1'b0;
      passes_start <= 1'b0;
      set_release <= 1'b0;
      ev_frame_done <= 1'b0;
      ev_solve_failed <= 1'b0;
    end else begin
      intake_open <= sig_intake_open;
      pass2_start <= sig_pass2_start;
      passes_start <= sig_passes_start;
      set_release <= passes_done;
      ev_frame_done <= passes_done;
      ev_solve_failed <= sig_solved & signals[7];

      // Register the vector count test; the counts settle long before the branch
      count_ok <= count_check;

      // Queue the opens in order until the program takes them
      case ({frame_open, sig_open})
        2'b10: begin
          open_count <= open_count + 2'd1;
          if (open_count == 2'd0) begin
            open_first <= frame_set;
          end else begin
            open_second <= frame_set;
          end
        end
        2'b01: begin
          open_count <= open_count - 2'd1;
          open_first <= open_second;
        end
        2'b11: begin
          if (open_count == 2'd1) begin
            open_first <= frame_set;
          end else begin
            open_first <= open_second;
            open_second <= frame_set;
          end
        end
        default: begin
        end
      endcase

      // Keep the pass counts for the program until the solve completes
      if (pass1_done) begin
        pass1_flag <= 1'b1;
        pass1_total <= pass1_count;
      end else if (sig_take1) begin
        pass1_flag <= 1'b0;
      end
      if (pass2_done) begin
        pass2_flag <= 1'b1;
        pass2_total <= pass2_count;
      end else if (sig_take2) begin
        pass2_flag <= 1'b0;
      end
      if (passes_done) begin
        st_passes_busy <= 1'b0;
        release_set <= passes_set;
        st_frame_count <= st_frame_count + 32'd1;
      end else if (sig_passes_start) begin
        st_passes_busy <= 1'b1;
      end

      // Signals of the microprogram
      if (sig_open) begin
        intake_set <= open_first;
        in_frame <= 1'b1;
        bank <= {1'b0, open_first};
      end
      if (sig_take1) begin
        second <= 1'b0;
        bank <= {1'b0, intake_set};
      end
      if (sig_take2) begin
        second <= 1'b1;
        bank <= 2'd2;
      end
      if (sig_take1 | sig_take2) begin
        singular <= 1'b0;
      end else if (fpu_singular) begin
        singular <= 1'b1;
      end
      if (sig_pass2_start) begin
        pass2_fallback <= signals[5];
      end
      if (sig_solved) begin
        failed <= signals[7];
        st_fallback <= pass2_fallback;
        st_solve_failed <= signals[7];
        st_vector_count <= {pass2_total, pass1_total};
      end
      if (sig_bank) begin
        bank <= {1'b0, intake_set};
      end
      if (sig_mapped) begin
        coef_set <= intake_set;
        coef_update <= icfg_update_en & ~failed;
        in_frame <= 1'b0;
      end
      if (sig_mapped) begin
        coef_pending <= 1'b1;
      end else if (sig_passes_start) begin
        coef_pending <= 1'b0;
      end
      if (sig_send) begin
        bank <= {1'b0, coef_set};
      end
      if (sig_passes_start) begin
        passes_set <= coef_set;
        passes_update <= coef_update;
      end
    end
  end

  // Motion registers
  wire motion_write = tag2_valid & (tag2_kind == TAG_MOTION);
  wire motion_clk;

  bgs_clock_gate u_motion_gate (
    .clk     (clk),
    .en      (motion_write),
    .scan_en (scan_en),
    .gclk    (motion_clk)
  );

  // Decode the word index instead of writing through a variable part-select.
  // Yosys writes that select as a slice at a negative offset, which Verilator
  // reads as word 0, so only MOTION0 would be written in the netlist bench.
  integer word;

  always @(posedge motion_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_motion <= 256'd0;
    end else begin
      for (word = 0; word < 8; word = word + 1) begin
        if (tag2_index[2:0] == word[2:0]) begin
          st_motion[32 * word +: 32] <= ram_read_data[31:0];
        end
      end
    end
  end

endmodule
