// ==========================================================================
// psp_rotator.sv : de-rotation of one symbol by a table phase
// ==========================================================================

module psp_rotator (
  input  logic signed [11:0] symbol_i,
  input  logic signed [11:0] symbol_q,
  input  logic        [8:0]  cos_value,
  input  logic        [8:0]  sin_value,
  input  logic        [1:0]  quadrant,
  output logic signed [13:0] rotated_i,
  output logic signed [13:0] rotated_q
);

  // Fine rotation. Each input is split as x = low - 2048 sign, so that the
  // multipliers are unsigned and the sign terms become shifted table values.
  logic [8:0]  sign_i_cos;
  logic [8:0]  sign_i_sin;
  logic [8:0]  sign_q_cos;
  logic [8:0]  sign_q_sin;
  logic [21:0] plus_i;
  logic [21:0] minus_i;
  logic [21:0] plus_q;
  logic [21:0] minus_q;
  logic [21:0] sum_i;
  logic [21:0] sum_q;
  logic [13:0] fine_i;
  logic [13:0] fine_q;

  assign sign_i_cos = {9{symbol_i[11]}} & cos_value;
  assign sign_i_sin = {9{symbol_i[11]}} & sin_value;
  assign sign_q_cos = {9{symbol_q[11]}} & cos_value;
  assign sign_q_sin = {9{symbol_q[11]}} & sin_value;

  assign plus_i  = symbol_i[10:0] * cos_value + symbol_q[10:0] * sin_value;
  assign minus_i = {1'b0, {1'b0, sign_i_cos} + {1'b0, sign_q_sin}, 11'd0};
  assign plus_q  = symbol_q[10:0] * cos_value + {2'd0, sign_i_sin, 11'd0};
  assign minus_q = symbol_i[10:0] * sin_value + {2'd0, sign_q_cos, 11'd0};
  assign sum_i   = plus_i - minus_i;
  assign sum_q   = plus_q - minus_q;
  assign fine_i  = 14'(sum_i >> 8);
  assign fine_q  = 14'(sum_q >> 8);

  // Quadrant swap
  always_comb begin
    case (quadrant)
      2'd0: begin
        rotated_i = fine_i;
        rotated_q = fine_q;
      end
      2'd1: begin
        rotated_i = fine_q;
        rotated_q = -fine_i;
      end
      2'd2: begin
        rotated_i = -fine_i;
        rotated_q = -fine_q;
      end
      default: begin
        rotated_i = -fine_q;
        rotated_q = fine_i;
      end
    endcase
  end

endmodule
