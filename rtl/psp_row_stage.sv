// ==========================================================================
// psp_row_stage.sv : spine register stage of one engine row
// ==========================================================================

module psp_row_stage
  import psp_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                       clk,

  // Up the spine, from the stage below
  input  logic                       up_rst_n,
  input  logic [BEAT_W-1:0]          up_in_data,
  input  logic [ENGINES-1:0]         up_in_valid,
  input  logic [ENGINES-1:0]         up_in_start,
  input  logic [ENGINES-1:0]         up_out_req,
  input  logic [TC_W-1:0]            up_cfg_tc,
  input  logic                       up_bist_active,
  input  logic                       up_bist_valid,
  input  logic                       up_bist_we,
  input  logic [7:0]                 up_bist_addr,
  input  logic                       up_bist_data,
  input  logic                       up_bist_checker,
  input  logic                       up_bist_clear,

  // Up the spine, to this row's engines and the stage above
  output logic                       up_rst_n_q,
  output logic [BEAT_W-1:0]          up_in_data_q,
  output logic [ENGINES-1:0]         up_in_valid_q,
  output logic [ENGINES-1:0]         up_in_start_q,
  output logic [ENGINES-1:0]         up_out_req_q,
  output logic [TC_W-1:0]            up_cfg_tc_q,
  output logic                       up_bist_active_q,
  output logic                       up_bist_valid_q,
  output logic                       up_bist_we_q,
  output logic [7:0]                 up_bist_addr_q,
  output logic                       up_bist_data_q,
  output logic                       up_bist_checker_q,
  output logic                       up_bist_clear_q,

  // Down the spine, from the stage above
  input  logic                       down_out_valid,
  input  logic [OBEAT_W-1:0]         down_out_data,
  input  logic [ENGINES-1:0]         down_in_credit,
  input  logic [ENGINES-1:0]         down_out_block,
  input  logic [ENGINES*6-1:0]       down_bist_fail,

  // Down the spine, from this row's engines
  input  logic [1:0]                 engine_out_valid,
  input  logic [2*OBEAT_W-1:0]       engine_out_data,
  input  logic [1:0]                 engine_in_credit,
  input  logic [1:0]                 engine_out_block,
  input  logic [11:0]                engine_bist_fail,

  // Down the spine, to the stage below
  output logic                       down_out_valid_q,
  output logic [OBEAT_W-1:0]         down_out_data_q,
  output logic [ENGINES-1:0]         down_in_credit_q,
  output logic [ENGINES-1:0]         down_out_block_q,
  output logic [ENGINES*6-1:0]       down_bist_fail_q
);

  localparam int FIRST = 2 * ROW;

  logic [ENGINES-1:0]   row_credit;
  logic [ENGINES-1:0]   row_block;
  logic [ENGINES*6-1:0] row_fail;
  logic [OBEAT_W-1:0]   row_data;

  // Upward register
  // These flops have no reset. They carry the engines' reset, and the
  // minimum reset length flushes every other bit with the reset values of
  // the distributor, the collector and the MBIST controller.
  always_ff @(posedge clk) begin
    up_rst_n_q        <= up_rst_n;
    up_in_data_q      <= up_in_data;
    up_in_valid_q     <= up_in_valid;
    up_in_start_q     <= up_in_start;
    up_out_req_q      <= up_out_req;
    up_cfg_tc_q       <= up_cfg_tc;
    up_bist_active_q  <= up_bist_active;
    up_bist_valid_q   <= up_bist_valid;
    up_bist_we_q      <= up_bist_we;
    up_bist_addr_q    <= up_bist_addr;
    up_bist_data_q    <= up_bist_data;
    up_bist_checker_q <= up_bist_checker;
    up_bist_clear_q   <= up_bist_clear;
  end

  // This row's engines in the downward vectors
  always_comb begin
    row_credit = '0;
    row_block  = '0;
    row_fail   = '0;
    row_credit[FIRST +: 2]  = engine_in_credit;
    row_block[FIRST +: 2]   = engine_out_block;
    row_fail[6*FIRST +: 12] = engine_bist_fail;
  end

  // Output chain
  // Only one engine answers at a time, so the beats merge by OR.
  assign row_data = (engine_out_data[OBEAT_W-1:0] & {OBEAT_W{engine_out_valid[0]}})
                  | (engine_out_data[2*OBEAT_W-1:OBEAT_W] & {OBEAT_W{engine_out_valid[1]}})
                  | down_out_data;

  // Downward register
  always_ff @(posedge clk) begin
    down_out_valid_q <= |engine_out_valid | down_out_valid;
    down_out_data_q  <= row_data;
    down_in_credit_q <= row_credit | down_in_credit;
    down_out_block_q <= row_block | down_out_block;
    down_bist_fail_q <= row_fail | down_bist_fail;
  end

endmodule
