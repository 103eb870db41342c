// ==========================================================================
// psp_distributor.sv : input beat broadcast and window credits
// ==========================================================================

module psp_distributor
  import psp_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Skid buffer head
  input  logic               head_valid,
  input  logic [BEAT_W-1:0]  head_data,
  output logic               head_pop,

  // Window slots returned by the engines
  input  logic [ENGINES-1:0] in_credit,

  // Broadcast to the row stages
  output logic [BEAT_W-1:0]  beat_data_q,
  output logic [ENGINES-1:0] beat_valid_q,
  output logic [ENGINES-1:0] beat_start_q
);

  localparam int WINDOW_STEP = 24;
  localparam int TAIL_BEATS  = 8;
  localparam int SLOTS       = 4;

  logic [1:0]         spacing;
  logic [4:0]         position;
  logic [2:0]         engine;
  logic [2:0]         previous_engine;
  logic               first_window;
  logic [2:0]         free_slots [ENGINES];
  logic               window_start;
  logic               tail_beat;
  logic [ENGINES-1:0] take_slot;

  assign window_start    = position == 5'd0;
  assign tail_beat       = (position < 5'(TAIL_BEATS)) & ~first_window;
  assign previous_engine = engine - 3'd1;

  // Issue rule
  // A window's first beat stalls the stream until its engine has a slot.
  assign head_pop = head_valid
                  & (spacing == 2'd0)
                  & (~window_start | (free_slots[engine] != 3'd0));

  always_comb begin
    take_slot = '0;
    take_slot[engine] = head_pop & window_start;
  end

  // Beat position and window engine
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing      <= 2'd0;
      position     <= 5'd0;
      engine       <= 3'd0;
      first_window <= 1'b1;
    end else if (head_pop) begin
      spacing <= 2'd2;
      if (position == 5'(WINDOW_STEP - 1)) begin
        position     <= 5'd0;
        engine       <= engine + 3'd1;
        first_window <= 1'b0;
      end else begin
        position <= position + 5'd1;
      end
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // Free window slots per engine
  always_ff @(posedge clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      if (rst) begin
        free_slots[k] <= 3'(SLOTS);
      end else if (take_slot[k] != in_credit[k]) begin
        free_slots[k] <= take_slot[k] ? free_slots[k] - 3'd1 : free_slots[k] + 3'd1;
      end
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= '0;
      beat_start_q <= '0;
    end else begin
      beat_valid_q <= '0;
      beat_start_q <= take_slot;
      if (head_pop) begin
        beat_valid_q[engine]          <= 1'b1;
        beat_valid_q[previous_engine] <= tail_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      beat_data_q <= head_data;
    end
  end

endmodule
