// ==========================================================================
// psp_collector.sv : in-order block collection and output port
// ==========================================================================

module psp_collector
  import psp_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // From the row stages
  input  logic [ENGINES-1:0] out_block,
  input  logic               beat_valid,
  input  logic [OBEAT_W-1:0] beat_data,
  output logic [ENGINES-1:0] out_req_q,

  // Output port
  input  logic               out_ready,
  output logic               out_valid_q,
  output logic [OBEAT_W-1:0] out_data_q
);

  localparam int BLOCK_BEATS = 24;
  localparam int DEPTH       = 16;

  logic [2:0]         ready_blocks [ENGINES];
  logic [2:0]         engine;
  logic               busy;
  logic [4:0]         requested;
  logic [4:0]         received;
  logic [4:0]         stored;
  logic [4:0]         reserved;
  logic               begin_block;
  logic               end_block;
  logic               request;
  logic [ENGINES-1:0] taken;

  logic [OBEAT_W-1:0] fifo [DEPTH];
  logic [4:0]         write_pointer;
  logic [4:0]         read_pointer;
  logic               fifo_empty;
  logic               load;

  // Block sequencing
  assign begin_block = ~busy & (ready_blocks[engine] != 3'd0);
  assign end_block   = busy & beat_valid & (received == 5'(BLOCK_BEATS - 1));

  always_comb begin
    taken = '0;
    taken[engine] = begin_block;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      if (rst) begin
        ready_blocks[k] <= 3'd0;
      end else if (out_block[k] != taken[k]) begin
        ready_blocks[k] <= out_block[k] ? ready_blocks[k] + 3'd1 : ready_blocks[k] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine    <= 3'd0;
      busy      <= 1'b0;
      requested <= 5'd0;
      received  <= 5'd0;
    end else begin
      if (begin_block) begin
        busy      <= 1'b1;
        requested <= 5'd0;
        received  <= 5'd0;
      end
      if (request) begin
        requested <= requested + 5'd1;
      end
      if (beat_valid) begin
        received <= received + 5'd1;
      end
      if (end_block) begin
        busy   <= 1'b0;
        engine <= engine + 3'd1;
      end
    end
  end

  // Beat requests
  // A request is sent only while the FIFO has room for it and for every
  // beat already requested, because the engines cannot be stalled.
  assign stored   = write_pointer - read_pointer;
  assign reserved = stored + (requested - received);
  assign request  = busy
                  & (requested != 5'(BLOCK_BEATS))
                  & (out_req_q == '0)
                  & (reserved != 5'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      out_req_q <= '0;
    end else begin
      out_req_q <= '0;
      out_req_q[engine] <= request;
    end
  end

  // Beat FIFO
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fifo[write_pointer[3:0]] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
    end else if (beat_valid) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // Output register
  // out_ready reaches the flops below only through their load enable.
  assign fifo_empty = write_pointer == read_pointer;
  assign load       = ~out_valid_q | out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 5'd0;
      out_valid_q  <= 1'b0;
    end else if (load) begin
      out_valid_q <= ~fifo_empty;
      if (~fifo_empty) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load & ~fifo_empty) begin
      out_data_q <= fifo[read_pointer[3:0]];
    end
  end

endmodule
