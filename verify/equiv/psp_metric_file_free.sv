// ==========================================================================
// psp_metric_file_free.sv : metric file that reads zero
// ==========================================================================

// Only the free state processor reads it, and that ignores its inputs.
module psp_metric_file (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  write_enable,
  input  logic                  write_bank,
  input  logic [2:0]            write_row,
  input  logic                  write_half,
  input  logic [3:0][25:0]      write_state,
  input  logic                  read_enable,
  input  logic                  read_bank,
  input  logic [2:0]            read_row,
  input  logic                  read_half,
  output logic [2:0][7:0][25:0] read_rows,
  output logic [3:0][13:0]      own_fine
);

  assign read_rows = '0;
  assign own_fine  = '0;

endmodule
