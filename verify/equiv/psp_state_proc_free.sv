// ==========================================================================
// psp_state_proc_free.sv : state processor with free path metrics
// ==========================================================================

// Each lane's new path metric is taken from its own field of pair_data,
// a free input of the core, so that every sequence of metrics is
// reachable. The entry and fine estimates are zero.
module psp_state_proc (
  input  logic             clk,
  input  logic [3:0]       cfg_tc,
  input  logic [2:0]       row,
  input  logic [2:0]       column,
  input  logic [13:0]      own_fine,
  input  logic             search,
  input  logic             first_step,
  input  logic [13:0]      seed,
  input  logic             pair_first,
  input  logic [47:0]      pair_data,
  input  logic [8:0][25:0] predecessor,
  output logic [31:0]      entry,
  output logic [25:0]      new_state
);

  assign entry     = '0;
  assign new_state = {pair_data[12 * column[1:0] +: 12], 14'd0};

endmodule
