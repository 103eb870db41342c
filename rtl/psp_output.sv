// ==========================================================================
// psp_output.sv : output slots, reorder reads and output beats
// ==========================================================================

module psp_output (
  input  logic        clk,
  input  logic        rst,

  // engine output port
  input  logic        out_req,
  output logic        out_valid,
  output logic [71:0] out_data,
  output logic        out_block,

  // block control
  input  logic        blk_start,
  output logic        output_free,

  // traceback writes
  input  logic        pair_we,
  input  logic        pair_last,
  input  logic [7:0]  pair_addr,
  input  logic [35:0] pair_wdata,

  // reorder SRAM
  output logic        reorder_ce,
  output logic        reorder_we,
  output logic [7:0]  reorder_addr,
  output logic [63:0] reorder_wdata,
  input  logic [63:0] reorder_rdata
);

  // ------------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------------
  logic out_req_q;

  always_ff @(posedge clk) begin
    out_req_q <= out_req;
  end

  // ------------------------------------------------------------------------
  // Request count and read sequence
  // ------------------------------------------------------------------------
  logic [4:0] requests_q;
  logic       second_q;
  logic [4:0] beat_q;
  logic [1:0] read_slot_q;
  logic       read_first;
  logic       read_second;
  logic       read_issue;
  logic       slot_read;

  assign read_first  = !second_q & !pair_we & ((requests_q != 5'd0) | out_req_q);
  assign read_second = second_q & !pair_we;
  assign read_issue  = read_first | read_second;
  assign slot_read   = read_second & (beat_q == 5'd23);

  always_ff @(posedge clk) begin
    if (rst) begin
      requests_q <= 5'd0;
    end else begin
      requests_q <= requests_q + {4'd0, out_req_q} - {4'd0, read_first};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q    <= 1'b0;
      beat_q      <= 5'd0;
      read_slot_q <= 2'd0;
    end else if (read_first) begin
      second_q <= 1'b1;
    end else if (read_second) begin
      second_q <= 1'b0;
      if (slot_read) begin
        beat_q      <= 5'd0;
        read_slot_q <= read_slot_q + 2'd1;
      end else begin
        beat_q <= beat_q + 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Reorder port
  // ------------------------------------------------------------------------
  assign reorder_ce    = pair_we | read_issue;
  assign reorder_we    = pair_we;
  assign reorder_addr  = pair_we ? pair_addr : {read_slot_q, beat_q, second_q};
  assign reorder_wdata = {28'h0000000, pair_wdata};

  // ------------------------------------------------------------------------
  // Beat assembly
  // ------------------------------------------------------------------------
  logic        return_valid_q;
  logic        return_second_q;
  logic        return_last_q;
  logic [35:0] first_pair_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid_q  <= 1'b0;
      return_second_q <= 1'b0;
      return_last_q   <= 1'b0;
    end else begin
      return_valid_q  <= read_issue;
      return_second_q <= read_second;
      return_last_q   <= slot_read;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid_q & !return_second_q) begin
      first_pair_q <= reorder_rdata[35:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= return_valid_q & return_second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid_q & return_second_q) begin
      out_data <= {reorder_rdata[35:0], first_pair_q};
    end
  end

  // ------------------------------------------------------------------------
  // Output slots
  // ------------------------------------------------------------------------
  logic [2:0] free_slots_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots_q <= 3'd4;
    end else begin
      free_slots_q <= free_slots_q + {2'd0, return_last_q} - {2'd0, blk_start};
    end
  end

  assign output_free = free_slots_q != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_block <= 1'b0;
    end else begin
      out_block <= pair_we & pair_last;
    end
  end

endmodule
