// ==========================================================================
// psp_test_mux.sv : collar test multiplexer bit, one kit cell
// ==========================================================================

// The multiplexer is the kit's AND-OR-invert cell, instantiated so that
// synthesis never folds functional logic into it and every path to or
// from an SRAM pin passes exactly one test cell. The selects are
// complementary and the output is inverted, which the logic on either
// side absorbs.
module psp_test_mux (
  input  logic func_select,
  input  logic test_select,
  input  logic func_in,
  input  logic test_in,
  output logic out_n
);

  AOI22xp5_ASAP7_75t_L u_cell (
    .A1 (func_in),
    .A2 (func_select),
    .B1 (test_in),
    .B2 (test_select),
    .Y  (out_n)
  );

endmodule
