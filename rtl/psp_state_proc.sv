// ==========================================================================
// psp_state_proc.sv : one state processor, stages 2 to 5
// ==========================================================================

module psp_state_proc (
  input  logic             clk,
  input  logic [3:0]       cfg_tc,
  input  logic [2:0]       row,
  input  logic [2:0]       column,
  input  logic [8:0][25:0] predecessor,
  input  logic [47:0]      pair,
  output logic [31:0]      entry,
  output logic [25:0]      new_state
);

  // ------------------------------------------------------------------------
  // Stage 2: phase, table lookup, candidates, first compare levels
  // ------------------------------------------------------------------------
  logic [11:0] path_metric [9];
  logic [6:0]  fine_a      [9];
  logic [6:0]  fine_b      [9];

  for (genvar k = 0; k < 9; k++) begin : g_unpack
    assign path_metric[k] = predecessor[k][25:14];
    assign fine_a[k]      = predecessor[k][13:7];
    assign fine_b[k]      = predecessor[k][6:0];
  end

  // Hypothesis plus own fine estimate
  logic [9:0] phase_a;
  logic [9:0] phase_b;

  assign phase_a = {2'd0, row, 5'd0} + {{3{fine_a[4][6]}}, fine_a[4]};
  assign phase_b = {2'd0, column, 5'd0} + {{3{fine_b[4][6]}}, fine_b[4]};

  logic [8:0] cos_a;
  logic [8:0] sin_a;
  logic [8:0] cos_b;
  logic [8:0] sin_b;

  psp_sincos_rom u_rom_a (
    .angle     (phase_a[7:0]),
    .cos_value (cos_a),
    .sin_value (sin_a)
  );

  psp_sincos_rom u_rom_b (
    .angle     (phase_b[7:0]),
    .cos_value (cos_b),
    .sin_value (sin_b)
  );

  // Candidates with transition cost
  logic [11:0] cost_one;
  logic [11:0] cost_two;
  logic [11:0] candidate [9];

  assign cost_one = {8'd0, cfg_tc};
  assign cost_two = {7'd0, cfg_tc, 1'b0};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      if (k == 4)
        candidate[k] = path_metric[k];
      else if (k % 2 == 1)
        candidate[k] = path_metric[k] + cost_one;
      else
        candidate[k] = path_metric[k] + cost_two;
    end
  end

  // Pairwise minimum, ties to the lower index
  logic [3:0] pick_pair;

  always_comb begin
    for (int p = 0; p < 4; p++)
      pick_pair[p] = candidate[2 * p + 1] < candidate[2 * p];
  end

  logic [11:0] pair_metric [4];
  logic [6:0]  pair_fine_a [4];
  logic [6:0]  pair_fine_b [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_metric[p] = candidate[2 * p + pick_pair[p]];
      pair_fine_a[p] = fine_a[2 * p + pick_pair[p]];
      pair_fine_b[p] = fine_b[2 * p + pick_pair[p]];
    end
  end

  // Group minimum over k = 0..3 and k = 4..7
  logic [1:0] pick_group;

  always_comb begin
    for (int g = 0; g < 2; g++)
      pick_group[g] = pair_metric[2 * g + 1] < pair_metric[2 * g];
  end

  logic [11:0] group_metric_s3 [2];
  logic [1:0]  group_index_s3  [2];
  logic [6:0]  group_fine_a_s3 [2];
  logic [6:0]  group_fine_b_s3 [2];
  logic [11:0] last_metric_s3;
  logic [6:0]  last_fine_a_s3;
  logic [6:0]  last_fine_b_s3;
  logic [6:0]  own_fine_a_s3;
  logic [6:0]  own_fine_b_s3;
  logic [8:0]  cos_a_s3;
  logic [8:0]  sin_a_s3;
  logic [1:0]  quadrant_a_s3;
  logic [8:0]  cos_b_s3;
  logic [8:0]  sin_b_s3;
  logic [1:0]  quadrant_b_s3;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      group_metric_s3[g] <= pair_metric[2 * g + pick_group[g]];
      group_index_s3[g]  <= {pick_group[g], pick_pair[2 * g + pick_group[g]]};
      group_fine_a_s3[g] <= pair_fine_a[2 * g + pick_group[g]];
      group_fine_b_s3[g] <= pair_fine_b[2 * g + pick_group[g]];
    end
    last_metric_s3 <= candidate[8];
    last_fine_a_s3 <= fine_a[8];
    last_fine_b_s3 <= fine_b[8];
    own_fine_a_s3  <= fine_a[4];
    own_fine_b_s3  <= fine_b[4];
    cos_a_s3       <= cos_a;
    sin_a_s3       <= sin_a;
    quadrant_a_s3  <= phase_a[9:8];
    cos_b_s3       <= cos_b;
    sin_b_s3       <= sin_b;
    quadrant_b_s3  <= phase_b[9:8];
  end

  // ------------------------------------------------------------------------
  // Stage 3: de-rotation, last compare levels
  // ------------------------------------------------------------------------
  logic signed [13:0] rotated_a_i;
  logic signed [13:0] rotated_a_q;
  logic signed [13:0] rotated_b_i;
  logic signed [13:0] rotated_b_q;

  psp_rotator u_rotator_a (
    .symbol_i  (pair[11:0]),
    .symbol_q  (pair[23:12]),
    .cos_value (cos_a_s3),
    .sin_value (sin_a_s3),
    .quadrant  (quadrant_a_s3),
    .rotated_i (rotated_a_i),
    .rotated_q (rotated_a_q)
  );

  psp_rotator u_rotator_b (
    .symbol_i  (pair[35:24]),
    .symbol_q  (pair[47:36]),
    .cos_value (cos_b_s3),
    .sin_value (sin_b_s3),
    .quadrant  (quadrant_b_s3),
    .rotated_i (rotated_b_i),
    .rotated_q (rotated_b_q)
  );

  // Minimum of the two groups, then against k = 8
  logic        pick_high;
  logic [11:0] eight_metric;
  logic [2:0]  eight_index;
  logic [6:0]  eight_fine_a;
  logic [6:0]  eight_fine_b;
  logic        pick_last;

  assign pick_high    = group_metric_s3[1] < group_metric_s3[0];
  assign eight_metric = group_metric_s3[pick_high];
  assign eight_index  = {pick_high, group_index_s3[pick_high]};
  assign eight_fine_a = group_fine_a_s3[pick_high];
  assign eight_fine_b = group_fine_b_s3[pick_high];
  assign pick_last    = last_metric_s3 < eight_metric;

  logic signed [13:0] rotated_a_i_s4;
  logic signed [13:0] rotated_a_q_s4;
  logic signed [13:0] rotated_b_i_s4;
  logic signed [13:0] rotated_b_q_s4;
  logic        [11:0] winner_metric_s4;
  logic        [3:0]  winner_index_s4;
  logic signed [6:0]  winner_fine_a_s4;
  logic signed [6:0]  winner_fine_b_s4;
  logic signed [6:0]  own_fine_a_s4;
  logic signed [6:0]  own_fine_b_s4;

  always_ff @(posedge clk) begin
    rotated_a_i_s4   <= rotated_a_i;
    rotated_a_q_s4   <= rotated_a_q;
    rotated_b_i_s4   <= rotated_b_i;
    rotated_b_q_s4   <= rotated_b_q;
    winner_metric_s4 <= pick_last ? last_metric_s3 : eight_metric;
    winner_index_s4  <= pick_last ? 4'd8 : {1'b0, eight_index};
    winner_fine_a_s4 <= pick_last ? last_fine_a_s3 : eight_fine_a;
    winner_fine_b_s4 <= pick_last ? last_fine_b_s3 : eight_fine_b;
    own_fine_a_s4    <= own_fine_a_s3;
    own_fine_b_s4    <= own_fine_b_s3;
  end

  // ------------------------------------------------------------------------
  // Stage 4: slicers, terms, cross products
  // ------------------------------------------------------------------------
  logic        [4:0] index_a_i;
  logic        [4:0] index_a_q;
  logic        [4:0] index_b_i;
  logic        [4:0] index_b_q;
  logic signed [5:0] point_a_i;
  logic signed [5:0] point_a_q;
  logic signed [5:0] point_b_i;
  logic signed [5:0] point_b_q;
  logic signed [7:0] error_a_i;
  logic signed [7:0] error_a_q;
  logic signed [7:0] error_b_i;
  logic signed [7:0] error_b_q;

  psp_slicer u_slicer_a_i (
    .value (rotated_a_i_s4),
    .index (index_a_i),
    .point (point_a_i),
    .error (error_a_i)
  );

  psp_slicer u_slicer_a_q (
    .value (rotated_a_q_s4),
    .index (index_a_q),
    .point (point_a_q),
    .error (error_a_q)
  );

  psp_slicer u_slicer_b_i (
    .value (rotated_b_i_s4),
    .index (index_b_i),
    .point (point_b_i),
    .error (error_b_i)
  );

  psp_slicer u_slicer_b_q (
    .value (rotated_b_q_s4),
    .index (index_b_q),
    .point (point_b_q),
    .error (error_b_q)
  );

  // Metric terms
  // Squares of magnitudes map smaller than signed squares
  logic [7:0]  magnitude_a_i;
  logic [7:0]  magnitude_a_q;
  logic [7:0]  magnitude_b_i;
  logic [7:0]  magnitude_b_q;
  logic [16:0] energy_a;
  logic [16:0] energy_b;
  logic [7:0]  scaled_a;
  logic [7:0]  scaled_b;
  logic [3:0]  term_a;
  logic [3:0]  term_b;

  assign magnitude_a_i = error_a_i[7] ? -error_a_i : error_a_i;
  assign magnitude_a_q = error_a_q[7] ? -error_a_q : error_a_q;
  assign magnitude_b_i = error_b_i[7] ? -error_b_i : error_b_i;
  assign magnitude_b_q = error_b_q[7] ? -error_b_q : error_b_q;
  assign energy_a      = magnitude_a_i * magnitude_a_i + magnitude_a_q * magnitude_a_q;
  assign energy_b      = magnitude_b_i * magnitude_b_i + magnitude_b_q * magnitude_b_q;
  assign scaled_a      = 8'(energy_a >> 9);
  assign scaled_b      = 8'(energy_b >> 9);
  assign term_a   = (scaled_a > 8'd15) ? 4'd15 : scaled_a[3:0];
  assign term_b   = (scaled_b > 8'd15) ? 4'd15 : scaled_b[3:0];

  // Cross products
  logic signed [19:0] cross_a;
  logic signed [19:0] cross_b;

  assign cross_a = rotated_a_q_s4 * point_a_i - rotated_a_i_s4 * point_a_q;
  assign cross_b = rotated_b_q_s4 * point_b_i - rotated_b_i_s4 * point_b_q;

  logic [31:0]        entry_s5;
  logic signed [19:0] cross_a_s5;
  logic signed [19:0] cross_b_s5;
  logic        [11:0] winner_metric_s5;
  logic signed [7:0]  fine_sum_a_s5;
  logic signed [7:0]  fine_sum_b_s5;

  always_ff @(posedge clk) begin
    entry_s5         <= {term_b, term_a, index_b_q, index_b_i, index_a_q, index_a_i, winner_index_s4};
    cross_a_s5       <= cross_a;
    cross_b_s5       <= cross_b;
    winner_metric_s5 <= winner_metric_s4;
    fine_sum_a_s5    <= winner_fine_a_s4 + own_fine_a_s4;
    fine_sum_b_s5    <= winner_fine_b_s4 + own_fine_b_s4;
  end

  assign entry = entry_s5;

  // ------------------------------------------------------------------------
  // Stage 5: new metric, phase errors, fine update
  // ------------------------------------------------------------------------
  logic [4:0]  branch_metric;
  logic [11:0] new_metric;

  assign branch_metric = {1'b0, entry_s5[27:24]} + {1'b0, entry_s5[31:28]};
  assign new_metric    = winner_metric_s5 + {7'd0, branch_metric};

  logic signed [6:0] new_fine_a;
  logic signed [6:0] new_fine_b;

  psp_fine_update u_update_a (
    .cross_product (cross_a_s5),
    .fine_sum      (fine_sum_a_s5),
    .new_fine      (new_fine_a)
  );

  psp_fine_update u_update_b (
    .cross_product (cross_b_s5),
    .fine_sum      (fine_sum_b_s5),
    .new_fine      (new_fine_b)
  );

  assign new_state = {new_metric, new_fine_a, new_fine_b};

endmodule
