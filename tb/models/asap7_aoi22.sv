// ==========================================================================
// asap7_aoi22.sv : simulation model of the kit's AND-OR-invert cell
// ==========================================================================

module AOI22xp5_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = !((A1 & A2) | (B1 & B2));

endmodule
