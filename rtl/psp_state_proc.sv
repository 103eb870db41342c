// ==========================================================================
// psp_state_proc.sv : one state processor, stages 1 to 5
// ==========================================================================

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

  // ------------------------------------------------------------------------
  // Stage 1: phase, table lookup, rotation weights
  // ------------------------------------------------------------------------
  // Stream 0 is A (transmit row), stream 1 is B (receive column).
  logic [1:0][2:0] offset;
  logic [1:0][6:0] fine;

  assign offset = {column, row};
  assign fine   = {own_fine[6:0], own_fine[13:7]};

  logic signed [9:0] weight_s2 [2][4];
  logic        [1:0] round_s2  [2];

  for (genvar stream = 0; stream < 2; stream++) begin : g_phase
    logic [9:0]        phase;
    logic [8:0]        cos_value;
    logic [8:0]        sin_value;
    logic signed [9:0] cos_plus;
    logic signed [9:0] sin_plus;
    logic signed [9:0] cos_minus;
    logic signed [9:0] sin_minus;

    assign phase = {2'd0, offset[stream], 5'd0} + {{3{fine[stream][6]}}, fine[stream]};

    psp_sincos_rom u_rom (
      .angle     (phase[7:0]),
      .cos_value (cos_value),
      .sin_value (sin_value)
    );

    assign cos_plus  = {1'b0, cos_value};
    assign sin_plus  = {1'b0, sin_value};
    assign cos_minus = -cos_plus;
    assign sin_minus = -sin_plus;

    // Quadrant folded into the weights. A negated output rounds up by
    // adding 255 ahead of the shift, since -(y >>> 8) is (255 - y) >>> 8.
    always_ff @(posedge clk) begin
      case (phase[9:8])
        2'd0: begin
          weight_s2[stream][0] <= cos_plus;
          weight_s2[stream][1] <= sin_plus;
          weight_s2[stream][2] <= sin_minus;
          weight_s2[stream][3] <= cos_plus;
          round_s2[stream]     <= 2'b00;
        end
        2'd1: begin
          weight_s2[stream][0] <= sin_minus;
          weight_s2[stream][1] <= cos_plus;
          weight_s2[stream][2] <= cos_minus;
          weight_s2[stream][3] <= sin_minus;
          round_s2[stream]     <= 2'b10;
        end
        2'd2: begin
          weight_s2[stream][0] <= cos_minus;
          weight_s2[stream][1] <= sin_minus;
          weight_s2[stream][2] <= sin_plus;
          weight_s2[stream][3] <= cos_minus;
          round_s2[stream]     <= 2'b11;
        end
        default: begin
          weight_s2[stream][0] <= sin_plus;
          weight_s2[stream][1] <= cos_minus;
          weight_s2[stream][2] <= cos_plus;
          weight_s2[stream][3] <= sin_plus;
          round_s2[stream]     <= 2'b01;
        end
      endcase
    end
  end

  // Search and first-step flags, stages 2 to 5
  logic [5:2] search_q;
  logic [4:2] first_q;

  always_ff @(posedge clk) begin
    search_q <= {search_q[4:2], search};
    first_q  <= {first_q[3:2], first_step};
  end

  // ------------------------------------------------------------------------
  // Stage 2: de-rotation products, candidates, first compare level
  // ------------------------------------------------------------------------
  // The pair arrives in the stage 2 cycle of slot 0 and is used straight
  // from the input register then, and from the local copy after that.
  logic [47:0] pair;
  logic [47:0] pair_q;

  assign pair = pair_first ? pair_data : pair_q;

  always_ff @(posedge clk) begin
    pair_q <= pair;
  end

  logic signed [13:0] rotated_i [2];
  logic signed [13:0] rotated_q [2];

  for (genvar stream = 0; stream < 2; stream++) begin : g_rotate
    psp_rotator u_rotator (
      .symbol_i  (pair[24 * stream +: 12]),
      .symbol_q  (pair[24 * stream + 12 +: 12]),
      .weight_ii (weight_s2[stream][0]),
      .weight_iq (weight_s2[stream][1]),
      .weight_qi (weight_s2[stream][2]),
      .weight_qq (weight_s2[stream][3]),
      .round_i   (round_s2[stream][0]),
      .round_q   (round_s2[stream][1]),
      .rotated_i (rotated_i[stream]),
      .rotated_q (rotated_q[stream])
    );
  end

  logic [11:0] path_metric [9];
  logic [6:0]  fine_a      [9];
  logic [6:0]  fine_b      [9];

  for (genvar k = 0; k < 9; k++) begin : g_unpack
    assign path_metric[k] = predecessor[k][25:14];
    assign fine_a[k]      = predecessor[k][13:7];
    assign fine_b[k]      = predecessor[k][6:0];
  end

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

  // Minimum of each predecessor row da, ties to the lower index
  logic [1:0] pick_group [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      if ((candidate[3 * g + 2] < candidate[3 * g]) & (candidate[3 * g + 2] < candidate[3 * g + 1]))
        pick_group[g] = 2'd2;
      else if (candidate[3 * g + 1] < candidate[3 * g])
        pick_group[g] = 2'd1;
      else
        pick_group[g] = 2'd0;
    end
  end

  logic signed [13:0] rotated_i_s3    [2];
  logic signed [13:0] rotated_q_s3    [2];
  logic        [11:0] group_metric_s3 [3];
  logic        [3:0]  group_index_s3  [3];
  logic        [6:0]  group_fine_a_s3 [3];
  logic        [6:0]  group_fine_b_s3 [3];
  logic        [6:0]  own_fine_a_s3;
  logic        [6:0]  own_fine_b_s3;

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      rotated_i_s3[stream] <= rotated_i[stream];
      rotated_q_s3[stream] <= rotated_q[stream];
    end
    for (int g = 0; g < 3; g++) begin
      group_metric_s3[g] <= candidate[3 * g + 32'(pick_group[g])];
      group_index_s3[g]  <= 4'(3 * g) + {2'd0, pick_group[g]};
      group_fine_a_s3[g] <= fine_a[3 * g + 32'(pick_group[g])];
      group_fine_b_s3[g] <= fine_b[3 * g + 32'(pick_group[g])];
    end
    own_fine_a_s3 <= fine_a[4];
    own_fine_b_s3 <= fine_b[4];
  end

  // ------------------------------------------------------------------------
  // Stage 3: slicers, last compare level
  // ------------------------------------------------------------------------
  logic        [4:0] index_i     [2];
  logic        [4:0] index_q     [2];
  logic signed [7:0] error_i     [2];
  logic signed [7:0] error_q     [2];
  logic        [7:0] magnitude_i [2];
  logic        [7:0] magnitude_q [2];

  for (genvar stream = 0; stream < 2; stream++) begin : g_slice
    psp_slicer u_slicer_i (
      .value (rotated_i_s3[stream]),
      .index (index_i[stream]),
      .error (error_i[stream])
    );

    psp_slicer u_slicer_q (
      .value (rotated_q_s3[stream]),
      .index (index_q[stream]),
      .error (error_q[stream])
    );

    // Squares of magnitudes map smaller than signed squares
    assign magnitude_i[stream] = error_i[stream][7] ? -error_i[stream] : error_i[stream];
    assign magnitude_q[stream] = error_q[stream][7] ? -error_q[stream] : error_q[stream];
  end

  logic [1:0] pick_row;

  always_comb begin
    if ((group_metric_s3[2] < group_metric_s3[0]) & (group_metric_s3[2] < group_metric_s3[1]))
      pick_row = 2'd2;
    else if (group_metric_s3[1] < group_metric_s3[0])
      pick_row = 2'd1;
    else
      pick_row = 2'd0;
  end

  logic signed [13:0] rotated_i_s4   [2];
  logic signed [13:0] rotated_q_s4   [2];
  logic        [4:0]  index_i_s4     [2];
  logic        [4:0]  index_q_s4     [2];
  logic        [7:0]  magnitude_i_s4 [2];
  logic        [7:0]  magnitude_q_s4 [2];
  logic        [11:0] winner_metric_s4;
  logic        [3:0]  winner_index_s4;
  logic signed [6:0]  winner_fine_a_s4;
  logic signed [6:0]  winner_fine_b_s4;
  logic signed [6:0]  own_fine_a_s4;
  logic signed [6:0]  own_fine_b_s4;

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      rotated_i_s4[stream]   <= rotated_i_s3[stream];
      rotated_q_s4[stream]   <= rotated_q_s3[stream];
      index_i_s4[stream]     <= index_i[stream];
      index_q_s4[stream]     <= index_q[stream];
      magnitude_i_s4[stream] <= magnitude_i[stream];
      magnitude_q_s4[stream] <= magnitude_q[stream];
    end
    winner_metric_s4 <= group_metric_s3[pick_row];
    winner_index_s4  <= group_index_s3[pick_row];
    winner_fine_a_s4 <= group_fine_a_s3[pick_row];
    winner_fine_b_s4 <= group_fine_b_s3[pick_row];
    own_fine_a_s4    <= own_fine_a_s3;
    own_fine_b_s4    <= own_fine_b_s3;
  end

  // ------------------------------------------------------------------------
  // Stage 4: metric terms, cross products
  // ------------------------------------------------------------------------
  logic        [3:0]  term  [2];
  logic        [3:0]  search_term [2];
  logic signed [19:0] cross_product [2];

  for (genvar stream = 0; stream < 2; stream++) begin : g_term
    logic [16:0] energy;
    logic [7:0]  scaled;

    assign energy = magnitude_i_s4[stream] * magnitude_i_s4[stream]
                  + magnitude_q_s4[stream] * magnitude_q_s4[stream];
    assign scaled = 8'(energy >> 9);

    assign term[stream] = (scaled > 8'd15) ? 4'd15 : scaled[3:0];

    // The search sums a distance twice as fine, which a symbol beyond the
    // outer level moves less against the sums of the wrong phases
    assign search_term[stream] = (energy[16:12] != 5'd0) ? 4'd15 : energy[11:8];

    // Decision points 2i - 31. Inverting the index gives the negated point,
    // so the cross product is a plain sum of two products.
    logic signed [5:0] point_i;
    logic signed [5:0] negated_point_q;

    assign point_i         = {~index_i_s4[stream][4], index_i_s4[stream][3:0], 1'b1};
    assign negated_point_q = {index_q_s4[stream][4], ~index_q_s4[stream][3:0], 1'b1};

    assign cross_product[stream] = rotated_q_s4[stream] * point_i + rotated_i_s4[stream] * negated_point_q;
  end

  logic        [31:0] entry_s5;
  logic signed [19:0] cross_s5 [2];
  logic        [11:0] winner_metric_s5;
  logic signed [7:0]  fine_sum_a_s5;
  logic signed [7:0]  fine_sum_b_s5;

  always_ff @(posedge clk) begin
    entry_s5         <= {term[1], term[0], index_q_s4[1], index_i_s4[1], index_q_s4[0], index_i_s4[0], winner_index_s4};
    for (int stream = 0; stream < 2; stream++)
      cross_s5[stream] <= cross_product[stream];
    winner_metric_s5 <= winner_metric_s4;
  end

  logic [3:0] search_term_s5 [2];

  always_ff @(posedge clk) begin
    search_term_s5[0] <= search_term[0];
    search_term_s5[1] <= search_term[1];
  end

  // A search step carries its own sums, and step 0 takes twice the seed,
  // because the winner and the state itself both start from it.
  always_ff @(posedge clk) begin
    if (search_q[4]) begin
      fine_sum_a_s5 <= {1'b0, own_fine_a_s4};
      fine_sum_b_s5 <= {1'b0, own_fine_b_s4};
    end else if (first_q[4]) begin
      fine_sum_a_s5 <= {seed[13:7], 1'b0};
      fine_sum_b_s5 <= {seed[6:0], 1'b0};
    end else begin
      fine_sum_a_s5 <= winner_fine_a_s4 + own_fine_a_s4;
      fine_sum_b_s5 <= winner_fine_b_s4 + own_fine_b_s4;
    end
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
    .cross_product (cross_s5[0]),
    .fine_sum      (fine_sum_a_s5),
    .new_fine      (new_fine_a)
  );

  psp_fine_update u_update_b (
    .cross_product (cross_s5[1]),
    .fine_sum      (fine_sum_b_s5),
    .new_fine      (new_fine_b)
  );

  // Search sums in the fine estimate fields
  logic [6:0] sum_a;
  logic [6:0] sum_b;

  assign sum_a = fine_sum_a_s5[6:0] + {3'd0, search_term_s5[0]};
  assign sum_b = fine_sum_b_s5[6:0] + {3'd0, search_term_s5[1]};

  assign new_state = search_q[5] ? {new_metric, sum_a, sum_b}
                                 : {new_metric, new_fine_a, new_fine_b};

endmodule
