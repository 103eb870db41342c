// ==========================================================================
// psp_fine_update.sv : phase error and fine estimate update
// ==========================================================================

module psp_fine_update (
  input  logic signed [19:0] cross_product,
  input  logic signed [7:0]  fine_sum,
  output logic signed [6:0]  new_fine
);

  // Phase error
  logic signed [11:0] scaled;
  logic signed [6:0]  phase_error;

  assign scaled = 12'((cross_product + 20'sd128) >>> 8);

  assign phase_error = (scaled < -12'sd64) ? -7'sd64
                     : (scaled > 12'sd63)  ? 7'sd63
                     : scaled[6:0];

  // Mean of winner estimate and measured phase
  logic signed [8:0] total;
  logic signed [7:0] halved;

  assign total  = {fine_sum[7], fine_sum} + {{2{phase_error[6]}}, phase_error} + 9'sd1;
  assign halved = 8'(total >>> 1);

  assign new_fine = (halved < -8'sd64) ? -7'sd64
                  : (halved > 8'sd63)  ? 7'sd63
                  : halved[6:0];

endmodule
