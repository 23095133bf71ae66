// Solver arithmetic unit

module bgs_solver_fpu (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  op,
  input  wire [6:0]  format,
  input  wire        load_a,
  input  wire        load_b,
  input  wire        load_c,
  input  wire [63:0] load_data,
  input  wire        start,
  output wire        done,
  output wire [63:0] result,
  output wire        singular
);

  localparam OP_FMA = 4'd2;
  localparam OP_FMS = 4'd3;
  localparam OP_MUL = 4'd4;
  localparam OP_DIV = 4'd5;
  localparam OP_ITOF = 4'd6;
  localparam OP_ITOFI = 4'd7;
  localparam OP_FTOX = 4'd8;
  localparam OP_FTOI = 4'd9;
  localparam OP_IMAP = 4'd10;
  localparam OP_TEST = 4'd11;

  localparam ST_IDLE = 4'd0;
  localparam ST_MUL = 4'd1;
  localparam ST_PREP = 4'd2;
  localparam ST_ALIGN = 4'd3;
  localparam ST_ADD = 4'd4;
  localparam ST_NEG = 4'd5;
  localparam ST_NORM = 4'd6;
  localparam ST_DIV = 4'd7;
  localparam ST_EVAL = 4'd8;
  localparam ST_FIX = 4'd9;
  localparam ST_DONE = 4'd10;

  localparam RES_FLOAT = 2'd0;
  localparam RES_ADDEND = 2'd1;
  localparam RES_FIXED = 2'd2;
  localparam RES_WORD = 2'd3;

  reg  [3:0]  state;
  reg  [1:0]  result_kind;
  reg  [31:0] mag_a;
  reg  [31:0] mag_b;
  reg  [15:0] exp_a;
  reg  [15:0] exp_b;
  reg  [15:0] exp_c;
  reg         sign_a;
  reg         sign_b;
  reg         sign_c;
  reg  [64:0] acc;
  reg  [63:0] aux;
  reg  [17:0] exponent;
  reg  [17:0] distance;
  reg  [6:0]  count;
  reg  [1:0]  phase;
  reg         carry;
  reg  [15:0] low_half;
  reg         sign;
  reg         sticky;
  reg         shift_addend;
  reg         overflow;
  reg         wide;
  reg         test_hit;

  wire gclk;
  wire active;

  // Gate the datapath while idle
  assign active = start | load_a | load_b | load_c | (state != ST_IDLE);

  bgs_clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Operation and operand classes
  wire is_fma = (op == OP_FMA) | (op == OP_FMS) | (op == OP_MUL);
  wire is_itof = (op == OP_ITOF) | (op == OP_ITOFI);
  wire fixed_result = (result_kind == RES_FIXED);
  wire zero_a = (mag_a == 32'd0);
  wire zero_b = (mag_b == 32'd0);
  wire zero_c = (aux[63:32] == 32'd0);
  wire [17:0] exp_a_wide = {{2{exp_a[15]}}, exp_a};
  wire [17:0] exp_b_wide = {{2{exp_b[15]}}, exp_b};
  wire [17:0] exp_c_wide = {{2{exp_c[15]}}, exp_c};

  // Step counters
  wire first_step = (count == 7'd0) & (phase == 2'd0);
  wire second_step = (count == 7'd1) & (phase == 2'd0);
  wire last_step = (count == 7'd32);
  wire big_step = (count[6:3] != 4'd0);
  wire acc_zero = (acc == 65'd0);

  // One 17-bit adder serves every step: halves of a multiply or divide step, slices of a wide add
  wire        div_step = (state == ST_DIV);
  wire        stepping = (state == ST_MUL) | div_step;
  wire        negate = (state == ST_NEG);
  wire        subtract = (sign != sign_c);
  wire        top_slice = (phase == 2'd3);
  wire [64:0] aux_wide = {1'b0, aux};
  wire [16:0] acc_slice = (phase == 2'd0) ? acc[16:0]
                        : (phase == 2'd1) ? acc[33:17]
                        : (phase == 2'd2) ? acc[50:34]
                        : {3'd0, acc[64:51]};
  wire [16:0] aux_slice = (phase == 2'd0) ? aux_wide[16:0]
                        : (phase == 2'd1) ? aux_wide[33:17]
                        : (phase == 2'd2) ? aux_wide[50:34]
                        : {3'd0, aux_wide[64:51]};
  wire [16:0] slice_mask = top_slice ? 17'h03FFF : 17'h1FFFF;
  wire [16:0] wide_x = (negate ? ~acc_slice : acc_slice) & slice_mask;
  wire [16:0] wide_y = (negate ? 17'd0 : (subtract ? ~aux_slice : aux_slice)) & slice_mask;
  wire        wide_carry = (phase == 2'd0) ? (negate ? ~(fixed_result & sticky) : subtract) : carry;
  wire [15:0] multiplicand = (phase == 2'd0) ? mag_a[15:0] : mag_a[31:16];
  wire [15:0] divisor = (phase == 2'd0) ? mag_b[15:0] : mag_b[31:16];
  wire [16:0] step_x = (phase == 2'd0) ? {1'b0, acc[47:32]} : acc[64:48];
  wire [16:0] step_y = div_step ? ((phase == 2'd0) ? {1'b0, ~divisor} : ~{1'b0, divisor})
                                : {1'b0, (acc[0] ? multiplicand : 16'd0)};
  wire        step_carry = (phase == 2'd0) ? div_step : carry;
  wire [16:0] chunk_x = stepping ? step_x : wide_x;
  wire [16:0] chunk_y = stepping ? step_y : wide_y;
  wire        chunk_carry = stepping ? step_carry : wide_carry;
  wire [17:0] chunk_sum = {1'b0, chunk_x} + {1'b0, chunk_y} + {17'd0, chunk_carry};
  wire        slice_out = top_slice ? chunk_sum[14] : chunk_sum[17];
  wire        quotient_bit = chunk_sum[17];
  wire [31:0] remainder = quotient_bit ? {chunk_sum[15:0], low_half} : acc[63:32];

  // Float from an IEEE binary32 word
  wire [15:0] map_exp = {8'd0, mag_a[30:23]} - 16'd158;
  wire [63:0] map_word = (mag_a[30:23] == 8'd0) ? 64'd0
                       : {mag_a[31], 15'd0, map_exp, 1'b1, mag_a[22:0], 8'd0};

  // IEEE binary32 from a float, with the biased exponent in distance
  wire        ieee_under = distance[17] | (distance == 18'd0);
  wire        ieee_over = ~distance[17] & (distance[16:0] >= 17'd255);
  wire [31:0] ieee_value = (zero_a | ieee_under) ? 32'd0
                         : ieee_over ? {sign_a, 8'hFF, 23'd0}
                         : {sign_a, distance[7:0], mag_a[30:8]};

  // Operand registers
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mag_a <= 32'd0;
      exp_a <= 16'd0;
      sign_a <= 1'b0;
      mag_b <= 32'd0;
      exp_b <= 16'd0;
      sign_b <= 1'b0;
      exp_c <= 16'd0;
      sign_c <= 1'b0;
    end else begin
      if (load_a) begin
        mag_a <= load_data[31:0];
        exp_a <= load_data[47:32];
        sign_a <= load_data[63];
      end
      if (load_b) begin
        mag_b <= load_data[31:0];
        exp_b <= load_data[47:32];
        sign_b <= load_data[63];
      end
      if (load_c) begin
        exp_c <= load_data[47:32];
        sign_c <= load_data[63];
      end else if (start & (op == OP_MUL)) begin
        exp_c <= 16'd0;
        sign_c <= 1'b0;
      end
    end
  end

  // Sequence the operation
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      result_kind <= RES_WORD;
      acc <= 65'd0;
      aux <= 64'd0;
      exponent <= 18'd0;
      distance <= 18'd0;
      count <= 7'd0;
      phase <= 2'd0;
      carry <= 1'b0;
      low_half <= 16'd0;
      sign <= 1'b0;
      sticky <= 1'b0;
      shift_addend <= 1'b0;
      overflow <= 1'b0;
      wide <= 1'b0;
      test_hit <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          phase <= 2'd0;
          if (load_a & is_itof) begin
            acc <= {load_data[63], load_data};
          end
          if (load_c) begin
            aux <= {load_data[31:0], 32'd0};
          end
          if (start) begin
            result_kind <= RES_FLOAT;
            count <= 7'd0;
            sticky <= 1'b0;
            overflow <= 1'b0;
            test_hit <= 1'b0;
            if (is_fma) begin
              sign <= sign_a ^ sign_b ^ (op == OP_FMS);
              exponent <= exp_a_wide + exp_b_wide;
              acc <= {33'd0, mag_b};
              if (op == OP_MUL) begin
                aux <= 64'd0;
              end
              if (zero_a | zero_b) begin
                result_kind <= RES_ADDEND;
                state <= ST_DONE;
              end else begin
                state <= ST_MUL;
              end
            end
            if (op == OP_DIV) begin
              sign <= sign_a ^ sign_b;
              exponent <= exp_a_wide - exp_b_wide;
              acc <= {1'b0, mag_a, 32'd0};
              if (zero_a | zero_b) begin
                acc <= 65'd0;
                state <= ST_NORM;
              end else begin
                state <= ST_DIV;
              end
            end
            if (is_itof) begin
              sign <= acc[64];
              exponent <= 18'd33;
              if (acc[64]) begin
                state <= ST_NEG;
              end else begin
                state <= ST_NORM;
              end
            end
            if (op == OP_FTOX) begin
              result_kind <= RES_FIXED;
              sign <= sign_a;
              wide <= format[6];
              distance <= exp_a_wide + {12'd0, format[5:0]};
              acc <= {1'b0, mag_a, 32'd0};
              if (zero_a) begin
                sign <= 1'b0;
                acc <= 65'd0;
                state <= ST_DONE;
              end else begin
                state <= ST_EVAL;
              end
            end
            if (op == OP_FTOI) begin
              result_kind <= RES_WORD;
              distance <= exp_a_wide + 18'd158;
              state <= ST_EVAL;
            end
            if (op == OP_IMAP) begin
              result_kind <= RES_WORD;
              aux <= map_word;
              state <= ST_DONE;
            end
            if (op == OP_TEST) begin
              result_kind <= RES_WORD;
              distance <= exp_b_wide - exp_a_wide;
              state <= ST_EVAL;
            end
          end
        end

        // Multiply one bit in two halves; the exponent is finished meanwhile
        ST_MUL: begin
          if (first_step) begin
            exponent <= exponent + 18'd33;
          end
          if (second_step) begin
            distance <= exponent + ~exp_c_wide;
          end
          if (phase == 2'd0) begin
            low_half <= chunk_sum[15:0];
            carry <= chunk_sum[16];
            phase <= 2'd1;
          end else begin
            acc <= {1'b0, chunk_sum[16:0], low_half, acc[31:1]};
            phase <= 2'd0;
            count <= count + 7'd1;
            if (count == 7'd31) begin
              if (zero_c) begin
                state <= ST_NORM;
              end else begin
                state <= ST_PREP;
              end
            end
          end
        end

        // Shift the operand with the smaller exponent, at most 64 places
        ST_PREP: begin
          shift_addend <= ~distance[17];
          if (distance[17]) begin
            exponent <= exp_c_wide + 18'd1;
            count <= (distance[17:6] == 12'hFFF) ? (~distance[6:0] + 7'd1) : 7'd64;
          end else begin
            count <= (distance[17:6] != 12'd0) ? 7'd64 : {1'b0, distance[5:0]};
          end
          state <= ST_ALIGN;
        end

        ST_ALIGN: begin
          if (count == 7'd0) begin
            state <= ST_ADD;
          end else if (big_step) begin
            count <= count - 7'd8;
            if (shift_addend) begin
              aux <= {8'd0, aux[63:8]};
            end else begin
              acc <= {8'd0, acc[64:8]};
            end
          end else begin
            count <= count - 7'd1;
            if (shift_addend) begin
              aux <= {1'b0, aux[63:1]};
            end else begin
              acc <= {1'b0, acc[64:1]};
            end
          end
        end

        // Add, subtract or negate in four slices
        ST_ADD, ST_NEG: begin
          carry <= slice_out;
          if (phase == 2'd0) begin
            acc[16:0] <= chunk_sum[16:0];
          end else if (phase == 2'd1) begin
            acc[33:17] <= chunk_sum[16:0];
          end else if (phase == 2'd2) begin
            acc[50:34] <= chunk_sum[16:0];
          end else begin
            acc[64:51] <= chunk_sum[13:0];
          end
          phase <= phase + 2'd1;
          if (top_slice) begin
            if ((state == ST_ADD) & subtract & ~slice_out) begin
              sign <= sign_c;
              state <= ST_NEG;
            end else if (fixed_result) begin
              state <= ST_DONE;
            end else begin
              state <= ST_NORM;
            end
          end
        end

        ST_NORM: begin
          if (acc_zero | acc[64]) begin
            state <= ST_DONE;
          end else if (acc[64:57] == 8'd0) begin
            acc <= {acc[56:0], 8'd0};
            exponent <= exponent - 18'd8;
          end else begin
            acc <= {acc[63:0], 1'b0};
            exponent <= exponent - 18'd1;
          end
        end

        // Divide one quotient bit in two halves
        ST_DIV: begin
          if (first_step) begin
            exponent <= exponent + 18'd1;
          end
          if (phase == 2'd0) begin
            low_half <= chunk_sum[15:0];
            carry <= chunk_sum[16];
            phase <= 2'd1;
          end else begin
            acc <= {(last_step ? 32'd0 : remainder), acc[31:0], quotient_bit};
            phase <= 2'd0;
            count <= count + 7'd1;
            if (last_step) begin
              state <= ST_NORM;
            end
          end
        end

        // Finish the conversions and the singular test from distance
        ST_EVAL: begin
          state <= ST_DONE;
          if (op == OP_FTOX) begin
            if (~distance[17] & (distance[16:0] > 17'd8)) begin
              overflow <= 1'b1;
            end else begin
              count <= (distance[17] & (distance < 18'h3FFE0)) ? 7'd64 : (7'd32 - distance[6:0]);
              state <= ST_FIX;
            end
          end
          if (op == OP_FTOI) begin
            aux <= {32'd0, ieee_value};
          end
          if (op == OP_TEST) begin
            test_hit <= zero_a | sign_a | (~distance[17] & (distance[16:0] > 17'd20));
          end
        end

        ST_FIX: begin
          if (count == 7'd0) begin
            if (sign) begin
              state <= ST_NEG;
            end else begin
              state <= ST_DONE;
            end
          end else if (big_step) begin
            count <= count - 7'd8;
            acc <= {8'd0, acc[64:8]};
            sticky <= sticky | (acc[7:0] != 8'd0);
          end else begin
            count <= count - 7'd1;
            acc <= {1'b0, acc[64:1]};
            sticky <= sticky | acc[0];
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Float result
  wire [63:0] float_word = acc[64] ? {sign, 15'd0, exponent[15:0], acc[64:33]} : 64'd0;
  wire [63:0] addend_word = zero_c ? 64'd0 : {sign_c, 15'd0, exp_c, aux[63:32]};

  // Fixed-point result, saturated to 32 or 40 bits
  wire        fits_narrow = (acc[64:31] == 34'd0) | (acc[64:31] == {34{1'b1}});
  wire        fits_wide = (acc[64:39] == 26'd0) | (acc[64:39] == {26{1'b1}});
  wire        fits = ~overflow & (wide ? fits_wide : fits_narrow);
  wire [63:0] fixed_limit = wide ? (sign ? {{25{1'b1}}, 39'd0} : {25'd0, {39{1'b1}}})
                                 : (sign ? {{33{1'b1}}, 31'd0} : {33'd0, {31{1'b1}}});
  wire [63:0] fixed_word = fits ? acc[63:0] : fixed_limit;

  assign done = (state == ST_DONE);
  assign singular = done & test_hit;
  assign result = (result_kind == RES_ADDEND) ? addend_word
                : (result_kind == RES_FIXED) ? fixed_word
                : (result_kind == RES_WORD) ? aux
                : float_word;

endmodule
