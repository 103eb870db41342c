// ==========================================================================
// psp_traceback.sv : trellis memory port and one-step-a-cycle traceback
// ==========================================================================

module psp_traceback
  import psp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // trellis writes and best state from the core
  input  logic         tm_we,
  input  logic [1:0]   tm_sel,
  input  logic [7:0]   tm_addr,
  input  logic [127:0] tm_wdata,
  input  logic         blk_done,
  input  logic [5:0]   best_state,

  // trellis SRAMs
  output logic [3:0]   trellis_ce,
  output logic [3:0]   trellis_we,
  output logic [7:0]   trellis_addr,
  output logic [127:0] trellis_wdata,
  input  logic [127:0] trellis0_rdata,
  input  logic [127:0] trellis1_rdata,
  input  logic [127:0] trellis2_rdata,
  input  logic [127:0] trellis3_rdata,

  // reorder writes
  output logic         pair_we,
  output logic         pair_last,
  output logic [7:0]   pair_addr,
  output logic [35:0]  pair_wdata
);

  // ------------------------------------------------------------------------
  // Write registers
  // ------------------------------------------------------------------------
  // The write address is zero when no word is written, so that it can be
  // ORed with the traceback address instead of passing a mux.
  logic [3:0]   write_we_q;
  logic [7:0]   write_addr_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_we_q   <= 4'd0;
      write_addr_q <= 8'd0;
    end else if (tm_we) begin
      write_we_q   <= 4'd1 << tm_sel;
      write_addr_q <= tm_addr;
    end else begin
      write_we_q   <= 4'd0;
      write_addr_q <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (tm_we) begin
      write_data_q <= tm_wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Traceback state
  // ------------------------------------------------------------------------
  logic        issue_q;
  logic        first_q;
  logic [5:0]  step_q;
  logic [2:0]  row_q;
  logic [2:0]  column_q;
  logic [15:0] select_q;

  // ------------------------------------------------------------------------
  // Moves of every entry
  // ------------------------------------------------------------------------
  // Each of the 16 entries of a read is decoded to one-hot moves before the
  // state select, so the decode runs in parallel with it rather than after.
  logic [127:0] word [4];
  logic [2:0]   entry_row_move    [16];
  logic [2:0]   entry_column_move [16];

  assign word[0] = trellis0_rdata;
  assign word[1] = trellis1_rdata;
  assign word[2] = trellis2_rdata;
  assign word[3] = trellis3_rdata;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      case (word[i / 4][32 * (i % 4) +: 4])
        4'd0:    entry_column_move[i] = 3'b001;
        4'd3:    entry_column_move[i] = 3'b001;
        4'd6:    entry_column_move[i] = 3'b001;
        4'd1:    entry_column_move[i] = 3'b010;
        4'd4:    entry_column_move[i] = 3'b010;
        4'd7:    entry_column_move[i] = 3'b010;
        default: entry_column_move[i] = 3'b100;
      endcase
      case (word[i / 4][32 * (i % 4) +: 4])
        4'd0:    entry_row_move[i] = 3'b001;
        4'd1:    entry_row_move[i] = 3'b001;
        4'd2:    entry_row_move[i] = 3'b001;
        4'd3:    entry_row_move[i] = 3'b010;
        4'd4:    entry_row_move[i] = 3'b010;
        4'd5:    entry_row_move[i] = 3'b010;
        default: entry_row_move[i] = 3'b100;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Candidate states
  // ------------------------------------------------------------------------
  logic [2:0] row_candidate    [3];
  logic [2:0] column_candidate [3];
  logic [2:0] slot_candidate   [3];
  logic [1:0] high_candidate   [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      row_candidate[m]    = row_q + 3'(m) - 3'd1;
      column_candidate[m] = column_q + 3'(m) - 3'd1;
      slot_candidate[m]   = slot_of_row(row_candidate[m]);
      high_candidate[m]   = 2'(slot_candidate[m] >> 1) & {2{issue_q}};
    end
  end

  // ------------------------------------------------------------------------
  // Read address of every entry
  // ------------------------------------------------------------------------
  // The candidates depend on flops only. Each entry forms the address that
  // it would lead to, and the state select comes last, so the loop from
  // rd_out to addr_in holds the move decode, a three-way pick and the select.
  // The first read of a block takes the current state itself as a
  // seventeenth select input instead of a start mux.
  logic [1:0] entry_address [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entry_address[i] = 2'd0;
      for (int m = 0; m < 3; m++) begin
        entry_address[i] = entry_address[i] | (high_candidate[m] & {2{entry_row_move[i][m]}});
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entry and next state
  // ------------------------------------------------------------------------
  logic [31:0] entry;
  logic [1:0]  next_address;
  logic [2:0]  row_move;
  logic [2:0]  column_move;
  logic [2:0]  next_row;
  logic [2:0]  next_column;
  logic [2:0]  next_slot;
  logic [3:0]  next_index;
  logic [7:0]  read_addr;

  always_comb begin
    entry        = 32'd0;
    next_address = high_candidate[1] & {2{first_q}};
    row_move     = {1'b0, first_q, 1'b0};
    column_move  = {1'b0, first_q, 1'b0};
    for (int i = 0; i < 16; i++) begin
      entry        = entry | (word[i / 4][32 * (i % 4) +: 32] & {32{select_q[i]}});
      next_address = next_address | (entry_address[i] & {2{select_q[i]}});
      row_move     = row_move | (entry_row_move[i] & {3{select_q[i]}});
      column_move  = column_move | (entry_column_move[i] & {3{select_q[i]}});
    end
  end

  always_comb begin
    next_row    = 3'd0;
    next_column = 3'd0;
    next_slot   = 3'd0;
    for (int m = 0; m < 3; m++) begin
      next_row    = next_row | (row_candidate[m] & {3{row_move[m]}});
      next_column = next_column | (column_candidate[m] & {3{column_move[m]}});
      next_slot   = next_slot | (slot_candidate[m] & {3{row_move[m]}});
    end
  end

  assign read_addr  = {step_q, next_address};
  assign next_index = {next_slot[0], next_column};

  // ------------------------------------------------------------------------
  // Trellis SRAM port
  // ------------------------------------------------------------------------
  assign trellis_ce    = write_we_q | {4{issue_q}};
  assign trellis_we    = write_we_q;
  assign trellis_addr  = write_addr_q | read_addr;
  assign trellis_wdata = write_data_q;

  // ------------------------------------------------------------------------
  // Step sequence
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q  <= 1'b0;
      first_q  <= 1'b0;
      step_q   <= 6'd0;
      row_q    <= 3'd0;
      column_q <= 3'd0;
      select_q <= 16'd0;
    end else if (blk_done) begin
      issue_q  <= 1'b1;
      first_q  <= 1'b1;
      step_q   <= 6'd55;
      row_q    <= best_state[5:3];
      column_q <= best_state[2:0];
      select_q <= 16'd0;
    end else if (issue_q) begin
      first_q  <= 1'b0;
      row_q    <= next_row;
      column_q <= next_column;
      select_q <= 16'd1 << next_index;
      if (step_q == 6'd0) begin
        issue_q <= 1'b0;
      end else begin
        step_q <= step_q - 6'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Reorder writes
  // ------------------------------------------------------------------------
  logic       read_valid_q;
  logic [5:0] read_step_q;
  logic [1:0] output_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_q) begin
      read_step_q <= step_q;
    end
  end

  // Reliability 17 (15 - m) is the inverted term repeated in both nibbles.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_we   <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_we   <= read_valid_q & (read_step_q < 6'd48);
      pair_last <= read_valid_q & (read_step_q == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      pair_addr  <= {output_slot_q, read_step_q};
      pair_wdata <= {~entry[31:28], ~entry[31:28], entry[23:14], ~entry[27:24], ~entry[27:24], entry[13:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_slot_q <= 2'd0;
    end else if (pair_last) begin
      output_slot_q <= output_slot_q + 2'd1;
    end
  end

endmodule
