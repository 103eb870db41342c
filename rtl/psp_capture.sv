// ==========================================================================
// psp_capture.sv : input capture, queue port and window credits
// ==========================================================================

module psp_capture (
  input  logic        clk,
  input  logic        rst,

  // engine input port
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [95:0] in_data,
  output logic        in_credit,

  // block control
  input  logic        output_free,
  input  logic        blk_start,
  output logic        blk_ready,

  // step reads
  input  logic        pair_rd,
  input  logic [5:0]  pair_pos,
  output logic [47:0] pair_data,

  // queue SRAM
  output logic        queue_ce,
  output logic        queue_we,
  output logic [7:0]  queue_addr,
  output logic [63:0] queue_wdata,
  input  logic [63:0] queue_rdata
);

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------
  logic        in_valid_q;
  logic        in_start_q;
  logic [95:0] in_data_q;

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    in_start_q <= in_start;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_data_q <= in_data;
    end
  end

  // ------------------------------------------------------------------------
  // Window slot of each beat
  // ------------------------------------------------------------------------
  logic [1:0] fill_slot_q;
  logic [5:0] fill_position_q;
  logic [1:0] next_slot_q;
  logic [1:0] beat_slot;
  logic [5:0] beat_position;

  always_comb begin
    if (in_start_q) begin
      beat_slot     = next_slot_q;
      beat_position = 6'd0;
    end else begin
      beat_slot     = fill_slot_q;
      beat_position = fill_position_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot_q     <= 2'd0;
      fill_position_q <= 6'd0;
      next_slot_q     <= 2'd0;
    end else if (in_valid_q) begin
      fill_slot_q     <= beat_slot;
      fill_position_q <= beat_position + 6'd2;
      if (in_start_q) begin
        next_slot_q <= next_slot_q + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Staging register
  // ------------------------------------------------------------------------
  // The upper pair moves down after the first write, so the queue's write
  // data always comes straight from stage_pair_q.
  logic [47:0] stage_pair_q;
  logic [47:0] stage_upper_q;
  logic [7:0]  stage_addr_q;
  logic [1:0]  stage_count_q;
  logic        stage_write;

  assign stage_write = (stage_count_q != 2'd0) & !pair_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count_q <= 2'd0;
    end else if (in_valid_q) begin
      stage_count_q <= 2'd2;
    end else if (stage_write) begin
      stage_count_q <= stage_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      stage_pair_q  <= in_data_q[47:0];
      stage_upper_q <= in_data_q[95:48];
      stage_addr_q  <= {beat_slot, beat_position};
    end else if (stage_write) begin
      stage_pair_q  <= stage_upper_q;
      stage_addr_q  <= stage_addr_q + 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Queue port
  // ------------------------------------------------------------------------
  logic [1:0] read_slot_q;

  assign queue_ce    = pair_rd | (stage_count_q != 2'd0);
  assign queue_we    = stage_write;
  assign queue_addr  = pair_rd ? {read_slot_q, pair_pos} : stage_addr_q;
  assign queue_wdata = {16'h0000, stage_pair_q};

  // ------------------------------------------------------------------------
  // Step read data
  // ------------------------------------------------------------------------
  logic read_pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= pair_rd;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      pair_data <= queue_rdata[47:0];
    end
  end

  // ------------------------------------------------------------------------
  // Read slot and credits
  // ------------------------------------------------------------------------
  logic window_read;

  assign window_read = pair_rd & (pair_pos == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_q <= 2'd0;
      in_credit   <= 1'b0;
    end else begin
      in_credit <= window_read;
      if (window_read) begin
        read_slot_q <= read_slot_q + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Complete windows and block start
  // ------------------------------------------------------------------------
  logic       window_written;
  logic [2:0] windows_q;

  assign window_written = stage_write & (stage_addr_q[5:0] == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      windows_q <= 3'd0;
    end else begin
      windows_q <= windows_q + {2'd0, window_written} - {2'd0, blk_start};
    end
  end

  // Held low in the cycle after blk_start, while the counts catch up.
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_ready <= 1'b0;
    end else begin
      blk_ready <= (windows_q != 3'd0) & output_free & !blk_start;
    end
  end

endmodule
