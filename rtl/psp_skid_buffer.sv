// ==========================================================================
// psp_skid_buffer.sv : two-entry input skid buffer
// ==========================================================================

module psp_skid_buffer
  import psp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Input port
  input  logic              in_valid,
  input  logic [BEAT_W-1:0] in_data,
  output logic              in_ready_q,

  // Head entry
  output logic              head_valid,
  output logic [BEAT_W-1:0] head_data,
  input  logic              head_pop
);

  logic [BEAT_W-1:0] entry_data [2];
  logic [1:0]        entry_valid;
  logic              write_select;
  logic              read_select;
  logic              accept;
  logic [1:0]        write_entry;
  logic [1:0]        pop_entry;
  logic [1:0]        valid_next;

  assign accept = in_valid & in_ready_q;

  // Entry strobes
  always_comb begin
    write_entry = '0;
    pop_entry   = '0;
    write_entry[write_select] = accept;
    pop_entry[read_select]    = head_pop;
  end

  // An entry is never written and popped in one cycle, because a write
  // goes to an empty entry and a pop takes an occupied one.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      valid_next[i] = (entry_valid[i] | write_entry[i]) & ~pop_entry[i];
    end
  end

  // Entry data, in_data only behind a load enable
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (write_entry[i]) begin
        entry_data[i] <= in_data;
      end
    end
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid  <= '0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      in_ready_q   <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (accept) begin
        write_select <= ~write_select;
      end
      if (head_pop) begin
        read_select <= ~read_select;
      end
      in_ready_q <= ~&valid_next;
    end
  end

  assign head_valid = entry_valid[read_select];
  assign head_data  = entry_data[read_select];

endmodule
