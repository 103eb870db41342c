// ==========================================================================
// psp_engine.sv : trellis engine partition
// ==========================================================================

module psp_engine
  import psp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out,

  input  logic                     in_valid,
  input  logic                     in_start,
  input  logic [BEAT_W-1:0]        in_data,
  output logic                     in_credit,

  input  logic                     out_req,
  output logic                     out_valid,
  output logic [OBEAT_W-1:0]       out_data,
  output logic                     out_block,

  input  logic [TC_W-1:0]          cfg_tc,

  input  logic                     bist_active,
  input  logic                     bist_valid,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_checker,
  input  logic                     bist_clear,
  output logic [5:0]               bist_fail
);

  // The flow stitches the chains into the netlist.
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------
  logic            rst_n_q;
  logic [TC_W-1:0] cfg_tc_q;
  logic            bist_active_q;
  logic            bist_valid_q;
  logic            bist_we_q;
  logic [7:0]      bist_addr_q;
  logic            bist_data_q;
  logic            bist_checker_q;
  logic            bist_clear_q;

  always_ff @(posedge clk) begin
    rst_n_q        <= rst_n;
    cfg_tc_q       <= cfg_tc;
    bist_active_q  <= bist_active;
    bist_valid_q   <= bist_valid;
    bist_we_q      <= bist_we;
    bist_addr_q    <= bist_addr;
    bist_data_q    <= bist_data;
    bist_checker_q <= bist_checker;
    bist_clear_q   <= bist_clear;
  end

  // ------------------------------------------------------------------------
  // Functional reset
  // ------------------------------------------------------------------------
  // The MBIST run holds the logic in reset from the same flop that selects
  // the collars, so both change in one cycle.
  logic rst;
  logic fail_rst;

  assign rst      = !rst_n_q | bist_active_q;
  assign fail_rst = !rst_n_q;

  // ------------------------------------------------------------------------
  // Input capture
  // ------------------------------------------------------------------------
  logic        output_free;
  logic        blk_ready;
  logic        blk_start;
  logic        pair_rd;
  logic [5:0]  pair_pos;
  logic [47:0] pair_data;
  logic        queue_ce;
  logic        queue_we;
  logic [7:0]  queue_addr;
  logic [63:0] queue_wdata;
  logic [63:0] queue_rdata;

  psp_capture u_capture (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_data     (in_data),
    .in_credit   (in_credit),
    .output_free (output_free),
    .blk_start   (blk_start),
    .blk_ready   (blk_ready),
    .pair_rd     (pair_rd),
    .pair_pos    (pair_pos),
    .pair_data   (pair_data),
    .queue_ce    (queue_ce),
    .queue_we    (queue_we),
    .queue_addr  (queue_addr),
    .queue_wdata (queue_wdata),
    .queue_rdata (queue_rdata)
  );

  // ------------------------------------------------------------------------
  // Trellis core
  // ------------------------------------------------------------------------
  logic         tm_we;
  logic [1:0]   tm_sel;
  logic [7:0]   tm_addr;
  logic [127:0] tm_wdata;
  logic         blk_done;
  logic [5:0]   best_state;

  psp_acs_core u_core (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .cfg_tc      (cfg_tc_q),
    .blk_ready   (blk_ready),
    .blk_start   (blk_start),
    .pair_rd     (pair_rd),
    .pair_pos    (pair_pos),
    .pair_data   (pair_data),
    .tm_we       (tm_we),
    .tm_sel      (tm_sel),
    .tm_addr     (tm_addr),
    .tm_wdata    (tm_wdata),
    .blk_done    (blk_done),
    .best_state  (best_state)
  );

  // ------------------------------------------------------------------------
  // Traceback
  // ------------------------------------------------------------------------
  logic [3:0]   trellis_ce;
  logic [3:0]   trellis_we;
  logic [7:0]   trellis_addr;
  logic [127:0] trellis_wdata;
  logic [127:0] trellis_rdata [4];
  logic         pair_we;
  logic         pair_last;
  logic [7:0]   pair_addr;
  logic [35:0]  pair_wdata;

  psp_traceback u_traceback (
    .clk            (clk),
    .rst            (rst),
    .tm_we          (tm_we),
    .tm_sel         (tm_sel),
    .tm_addr        (tm_addr),
    .tm_wdata       (tm_wdata),
    .blk_done       (blk_done),
    .best_state     (best_state),
    .trellis_ce     (trellis_ce),
    .trellis_we     (trellis_we),
    .trellis_addr   (trellis_addr),
    .trellis_wdata  (trellis_wdata),
    .trellis0_rdata (trellis_rdata[0]),
    .trellis1_rdata (trellis_rdata[1]),
    .trellis2_rdata (trellis_rdata[2]),
    .trellis3_rdata (trellis_rdata[3]),
    .pair_we        (pair_we),
    .pair_last      (pair_last),
    .pair_addr      (pair_addr),
    .pair_wdata     (pair_wdata)
  );

  // ------------------------------------------------------------------------
  // Reorder and output
  // ------------------------------------------------------------------------
  logic        reorder_ce;
  logic        reorder_we;
  logic [7:0]  reorder_addr;
  logic [63:0] reorder_wdata;
  logic [63:0] reorder_rdata;

  psp_output u_output (
    .clk           (clk),
    .rst           (rst),
    .out_req       (out_req),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_block     (out_block),
    .blk_start     (blk_start),
    .output_free   (output_free),
    .pair_we       (pair_we),
    .pair_last     (pair_last),
    .pair_addr     (pair_addr),
    .pair_wdata    (pair_wdata),
    .reorder_ce    (reorder_ce),
    .reorder_we    (reorder_we),
    .reorder_addr  (reorder_addr),
    .reorder_wdata (reorder_wdata),
    .reorder_rdata (reorder_rdata)
  );

  // ------------------------------------------------------------------------
  // SRAMs
  // ------------------------------------------------------------------------
  psp_sram_256x64 u_queue (
    .clk          (clk),
    .rst          (rst),
    .fail_rst     (fail_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .func_ce      (queue_ce),
    .func_we      (queue_we),
    .func_addr    (queue_addr),
    .func_wdata   (queue_wdata),
    .rdata        (queue_rdata),
    .bist_active  (bist_active_q),
    .bist_valid   (bist_valid_q),
    .bist_we      (bist_we_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail[0])
  );

  psp_sram_256x128 u_trellis0 (
    .clk          (clk),
    .rst          (rst),
    .fail_rst     (fail_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .func_ce      (trellis_ce[0]),
    .func_we      (trellis_we[0]),
    .func_addr    (trellis_addr),
    .func_wdata   (trellis_wdata),
    .rdata        (trellis_rdata[0]),
    .bist_active  (bist_active_q),
    .bist_valid   (bist_valid_q),
    .bist_we      (bist_we_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail[1])
  );

  psp_sram_256x128 u_trellis1 (
    .clk          (clk),
    .rst          (rst),
    .fail_rst     (fail_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .func_ce      (trellis_ce[1]),
    .func_we      (trellis_we[1]),
    .func_addr    (trellis_addr),
    .func_wdata   (trellis_wdata),
    .rdata        (trellis_rdata[1]),
    .bist_active  (bist_active_q),
    .bist_valid   (bist_valid_q),
    .bist_we      (bist_we_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail[2])
  );

  psp_sram_256x128 u_trellis2 (
    .clk          (clk),
    .rst          (rst),
    .fail_rst     (fail_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .func_ce      (trellis_ce[2]),
    .func_we      (trellis_we[2]),
    .func_addr    (trellis_addr),
    .func_wdata   (trellis_wdata),
    .rdata        (trellis_rdata[2]),
    .bist_active  (bist_active_q),
    .bist_valid   (bist_valid_q),
    .bist_we      (bist_we_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail[3])
  );

  psp_sram_256x128 u_trellis3 (
    .clk          (clk),
    .rst          (rst),
    .fail_rst     (fail_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .func_ce      (trellis_ce[3]),
    .func_we      (trellis_we[3]),
    .func_addr    (trellis_addr),
    .func_wdata   (trellis_wdata),
    .rdata        (trellis_rdata[3]),
    .bist_active  (bist_active_q),
    .bist_valid   (bist_valid_q),
    .bist_we      (bist_we_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail[4])
  );

  psp_sram_256x64 u_reorder (
    .clk          (clk),
    .rst          (rst),
    .fail_rst     (fail_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .func_ce      (reorder_ce),
    .func_we      (reorder_we),
    .func_addr    (reorder_addr),
    .func_wdata   (reorder_wdata),
    .rdata        (reorder_rdata),
    .bist_active  (bist_active_q),
    .bist_valid   (bist_valid_q),
    .bist_we      (bist_we_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail[5])
  );

endmodule
