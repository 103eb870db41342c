// ==========================================================================
// psp_rotator.sv : de-rotation of one symbol by signed weights
// ==========================================================================

module psp_rotator (
  input  logic signed [11:0] symbol_i,
  input  logic signed [11:0] symbol_q,
  input  logic signed [9:0]  weight_ii,
  input  logic signed [9:0]  weight_iq,
  input  logic signed [9:0]  weight_qi,
  input  logic signed [9:0]  weight_qq,
  input  logic               round_i,
  input  logic               round_q,
  output logic signed [13:0] rotated_i,
  output logic signed [13:0] rotated_q
);

  logic signed [21:0] bias_i;
  logic signed [21:0] bias_q;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  assign bias_i = {14'd0, {8{round_i}}};
  assign bias_q = {14'd0, {8{round_q}}};

  assign sum_i = symbol_i * weight_ii + symbol_q * weight_iq + bias_i;
  assign sum_q = symbol_i * weight_qi + symbol_q * weight_qq + bias_q;

  assign rotated_i = 14'(sum_i >>> 8);
  assign rotated_q = 14'(sum_q >>> 8);

endmodule
