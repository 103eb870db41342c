// ==========================================================================
// metric_reset.sv : no live read of a metric group before its write
// ==========================================================================

// The core's live flag, the metric file's read selects and the clock
// enable of group 13 of bank 0 are brought out as ports of dut. A slot
// in stage 1 with live_q high is written back four cycles later, so its
// reads reach the outputs. Such a read of the group must come after a
// write of the group since the last reset.
module metric_reset (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,
  input  wire [3:0]  cfg_tc,
  input  wire        blk_ready,
  input  wire [47:0] pair_data
);

  wire [47:0] row_hot;
  wire [31:0] own_hot;
  wire        live;
  wire        group_enable;

  dut u_dut (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .cfg_tc             (cfg_tc),
    .blk_ready          (blk_ready),
    .pair_data          (pair_data),
    .probe_row_hot      (row_hot),
    .probe_own_hot      (own_hot),
    .probe_live         (live),
    .probe_group_enable (group_enable)
  );

  // Bank 0, row 6, half 1: row select bit 6 of each of the three read
  // rows, or own select bit 13
  wire group_read = row_hot[6] | row_hot[22] | row_hot[38] | own_hot[13];

  reg started = 1'b0;
  reg written = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (rst)
      written <= 1'b0;
    else if (group_enable)
      written <= 1'b1;
  end

  always @(*) begin
    if (!started)
      assume (rst);
    if (started)
      assert (!(live && group_read && !written));
  end

endmodule
