// ==========================================================================
// psp_slicer.sv : one-axis 1024-QAM decision and error
// ==========================================================================

module psp_slicer (
  input  logic signed [13:0] value,
  output logic        [4:0]  index,
  output logic signed [5:0]  point,
  output logic signed [7:0]  error
);

  logic signed [7:0]  level;
  logic signed [14:0] offset;

  // Decision index
  assign level = {value[13], value[13:7]} + 8'sd16;

  assign index = (level < 8'sd0)  ? 5'd0
               : (level > 8'sd31) ? 5'd31
               : level[4:0];

  // Decision point 2i - 31
  assign point = {~index[4], index[3:0], 1'b1};

  // Saturated error
  assign offset = {value[13], value} - {{3{point[5]}}, point, 6'd0};

  assign error = (offset < -15'sd128) ? -8'sd128
               : (offset > 15'sd127)  ? 8'sd127
               : offset[7:0];

endmodule
