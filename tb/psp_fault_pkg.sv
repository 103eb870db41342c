// ==========================================================================
// psp_fault_pkg.sv : SRAM fault-injection controls
// ==========================================================================

package psp_fault_pkg;

  // ------------------------------------------------------------------------
  // Selected fault, set by the testbench
  // ------------------------------------------------------------------------
  bit armed     = 1'b0;
  int engine    = -1;
  int sram      = -1;
  int bit_index = 0;

  // ------------------------------------------------------------------------
  // Macro names, numbered as in the FAIL registers
  // ------------------------------------------------------------------------
  localparam int SRAMS_PER_ENGINE = 6;

  function automatic string sram_name(input int index);
    case (index)
      0:       sram_name = "u_queue";
      1:       sram_name = "u_trellis0";
      2:       sram_name = "u_trellis1";
      3:       sram_name = "u_trellis2";
      4:       sram_name = "u_trellis3";
      5:       sram_name = "u_reorder";
      default: sram_name = "";
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Instance path matching
  // ------------------------------------------------------------------------
  function automatic bit contains(input string text, input string part);
    contains = 1'b0;
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part)
        contains = 1'b1;
    end
  endfunction

  function automatic int engine_of(input string path);
    engine_of = -1;
    for (int index = 0; index < 8; index++) begin
      if (contains(path, $sformatf("u_engine%0d", index)))
        engine_of = index;
    end
  endfunction

  function automatic int sram_of(input string path);
    sram_of = -1;
    for (int index = 0; index < SRAMS_PER_ENGINE; index++) begin
      if (contains(path, sram_name(index)))
        sram_of = index;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Fault selection
  // ------------------------------------------------------------------------
  function automatic void arm(input int engine_id, input int sram_id, input int bit_number);
    engine    = engine_id;
    sram      = sram_id;
    bit_index = bit_number;
    armed     = 1'b1;
  endfunction

  function automatic bit selected(input int engine_id, input int sram_id);
    selected = armed && engine_id == engine && sram_id == sram;
  endfunction

endpackage
