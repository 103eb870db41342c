// ==========================================================================
// acs_final_step.sv : step control and best state against the mutant
// ==========================================================================

// Both cores have the free state processor, so the path metrics are
// the same free values in both. best_state is compared only with
// blk_done, the one cycle in which traceback reads it. The step control
// and best-state registers are brought out as ports, for the invariants
// that make the proof short.
module acs_final_step (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,
  input  wire [3:0]  cfg_tc,
  input  wire        blk_ready,
  input  wire [47:0] pair_data
);

  wire         gold_start;
  wire         gold_pair_rd;
  wire [5:0]   gold_pair_pos;
  wire         gold_tm_we;
  wire [1:0]   gold_tm_sel;
  wire [7:0]   gold_tm_addr;
  wire [127:0] gold_tm_wdata;
  wire         gold_done;
  wire [5:0]   gold_best;
  wire         gate_start;
  wire         gate_pair_rd;
  wire [5:0]   gate_pair_pos;
  wire         gate_tm_we;
  wire [1:0]   gate_tm_sel;
  wire [7:0]   gate_tm_addr;
  wire [127:0] gate_tm_wdata;
  wire         gate_done;
  wire [5:0]   gate_best;

  wire         gold_live;
  wire         gold_queued;
  wire [5:0]   gold_step;
  wire [3:0]   gold_slot;
  wire [4:0]   gold_valid;
  wire [29:0]  gold_step_pipe;
  wire [19:0]  gold_slot_pipe;
  wire [47:0]  gold_final_metric;
  wire [11:0]  gold_best_metric;
  wire         gate_live;
  wire         gate_queued;
  wire [5:0]   gate_step;
  wire [3:0]   gate_slot;
  wire [4:0]   gate_valid;
  wire [29:0]  gate_step_pipe;
  wire [19:0]  gate_slot_pipe;
  wire [47:0]  gate_final_metric;
  wire [11:0]  gate_best_metric;

  gold u_gold (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .cfg_tc             (cfg_tc),
    .blk_ready          (blk_ready),
    .blk_start          (gold_start),
    .pair_rd            (gold_pair_rd),
    .pair_pos           (gold_pair_pos),
    .pair_data          (pair_data),
    .tm_we              (gold_tm_we),
    .tm_sel             (gold_tm_sel),
    .tm_addr            (gold_tm_addr),
    .tm_wdata           (gold_tm_wdata),
    .blk_done           (gold_done),
    .best_state         (gold_best),
    .probe_live         (gold_live),
    .probe_queued       (gold_queued),
    .probe_step         (gold_step),
    .probe_slot         (gold_slot),
    .probe_valid        (gold_valid),
    .probe_step_pipe    (gold_step_pipe),
    .probe_slot_pipe    (gold_slot_pipe),
    .probe_final_metric (gold_final_metric),
    .probe_best_metric  (gold_best_metric)
  );

  gate u_gate (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .cfg_tc             (cfg_tc),
    .blk_ready          (blk_ready),
    .blk_start          (gate_start),
    .pair_rd            (gate_pair_rd),
    .pair_pos           (gate_pair_pos),
    .pair_data          (pair_data),
    .tm_we              (gate_tm_we),
    .tm_sel             (gate_tm_sel),
    .tm_addr            (gate_tm_addr),
    .tm_wdata           (gate_tm_wdata),
    .blk_done           (gate_done),
    .best_state         (gate_best),
    .probe_live         (gate_live),
    .probe_queued       (gate_queued),
    .probe_step         (gate_step),
    .probe_slot         (gate_slot),
    .probe_valid        (gate_valid),
    .probe_step_pipe    (gate_step_pipe),
    .probe_slot_pipe    (gate_slot_pipe),
    .probe_final_metric (gate_final_metric),
    .probe_best_metric  (gate_best_metric)
  );

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (rst);
  end

  // Outputs
  always @(*) begin
    if (started) begin
      assert (gold_start == gate_start);
      assert (gold_pair_rd == gate_pair_rd);
      assert (gold_pair_pos == gate_pair_pos);
      assert (gold_tm_we == gate_tm_we);
      assert (gold_tm_sel == gate_tm_sel);
      assert (gold_tm_addr == gate_tm_addr);
      assert (!gold_tm_we || gold_tm_wdata == gate_tm_wdata);
      assert (gold_done == gate_done);
      assert (!gold_done || gold_best == gate_best);
    end
  end

  // Invariants. Stage 2 to 6 of the pipeline hold slots of step 63 in
  // order, and from slot 1 of step 63 in stage 6 both cores hold the same
  // best state.
  function automatic last_step(input valid, input [5:0] step, input [3:0] slot);
    last_step = valid && step == 6'd63 && slot != 4'd0;
  endfunction

  function automatic follows(input valid, input [5:0] step, input [3:0] slot, input [3:0] ahead);
    follows = valid && step == 6'd63 && slot == ahead - 4'd1;
  endfunction

  integer stage;

  always @(*) begin
    if (started) begin
      assert (gold_live == gate_live);
      assert (gold_queued == gate_queued);
      assert (gold_step == gate_step);
      assert (gold_slot == gate_slot);
      assert (gold_valid == gate_valid);
      assert (gold_step_pipe == gate_step_pipe);
      assert (gold_slot_pipe == gate_slot_pipe);
      assert (gold_final_metric == gate_final_metric);

      if (last_step(gold_live, gold_step, gold_slot))
        assert (follows(gold_valid[0], gold_step_pipe[5:0], gold_slot_pipe[3:0], gold_slot));
      for (stage = 0; stage < 4; stage = stage + 1)
        if (last_step(gold_valid[stage], gold_step_pipe[6 * stage +: 6], gold_slot_pipe[4 * stage +: 4]))
          assert (follows(gold_valid[stage + 1], gold_step_pipe[6 * stage + 6 +: 6],
                          gold_slot_pipe[4 * stage + 4 +: 4], gold_slot_pipe[4 * stage +: 4]));

      if (last_step(gold_valid[4], gold_step_pipe[29:24], gold_slot_pipe[19:16])) begin
        assert (gold_best_metric == gate_best_metric);
        assert (gold_best == gate_best);
      end
    end
  end

endmodule
