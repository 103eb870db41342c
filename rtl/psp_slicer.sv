// ==========================================================================
// psp_slicer.sv : one-axis 1024-QAM decision and error
// ==========================================================================

module psp_slicer (
  input  logic signed [13:0] value,
  output logic        [4:0]  index,
  output logic signed [7:0]  error
);

  // Outer levels
  logic below;
  logic above;

  assign below = value < -14'sd2048;
  assign above = value > 14'sd2047;

  // Decision index
  assign index = below ? 5'd0
               : above ? 5'd31
               : {~value[11], value[10:7]};

  // Saturated error. Inside the outer levels the error is the offset from
  // the odd level above value >>> 7, which needs no subtraction.
  logic signed [7:0] inner_error;
  logic signed [7:0] lower_error;
  logic signed [7:0] upper_error;

  assign inner_error = {~value[6], ~value[6], value[5:0]};
  assign lower_error = (value < -14'sd2112) ? -8'sd128 : value[7:0] + 8'd192;
  assign upper_error = (value > 14'sd2111)  ? 8'sd127  : value[7:0] + 8'd64;

  assign error = below ? lower_error
               : above ? upper_error
               : inner_error;

endmodule
