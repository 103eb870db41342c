// ==========================================================================
// apb_served.sv : APB slave against its mutant, shared inputs
// ==========================================================================

// The master keeps an access phase until the transfer completes, or
// drops apb_psel when it is reset. HELD 0 takes the APB protocol's rule
// that apb_penable is low in the cycle after a transfer completes. HELD 1 lets the master hold
// apb_psel and apb_penable high after a transfer, as the interface
// document allows.
module apb_served #(
  parameter HELD = 0
) (
  input  wire        pclk,
  input  wire        rst,
  input  wire [11:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  input  wire        mbist_busy,
  input  wire        mbist_done,
  input  wire [47:0] mbist_fail
);

  wire [31:0] gold_prdata;
  wire        gold_pready;
  wire        gold_pslverr;
  wire        gold_run;
  wire [3:0]  gold_tc;
  wire [31:0] gate_prdata;
  wire        gate_pready;
  wire        gate_pslverr;
  wire        gate_run;
  wire [3:0]  gate_tc;

  gold u_gold (
    .pclk          (pclk),
    .rst           (rst),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata_q  (gold_prdata),
    .apb_pready_q  (gold_pready),
    .apb_pslverr_q (gold_pslverr),
    .mbist_run_q   (gold_run),
    .cfg_tc_q      (gold_tc),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  gate u_gate (
    .pclk          (pclk),
    .rst           (rst),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata_q  (gate_prdata),
    .apb_pready_q  (gate_pready),
    .apb_pslverr_q (gate_pslverr),
    .mbist_run_q   (gate_run),
    .cfg_tc_q      (gate_tc),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Master history
  reg started   = 1'b0;
  reg completed = 1'b0;
  reg psel_last = 1'b0;
  reg setup     = 1'b0;
  reg waiting   = 1'b0;

  always @(posedge pclk) begin
    started   <= 1'b1;
    completed <= apb_psel & apb_penable & gold_pready & ~rst;
    psel_last <= apb_psel;
    setup     <= apb_psel & ~apb_penable;
    waiting   <= apb_psel & apb_penable & ~(gold_pready & ~rst);
  end

  // Protocol
  always @(*) begin
    if (!started)
      assume (rst);
    if (started && apb_psel && apb_penable)
      assume (psel_last);
    if (started && setup)
      assume (apb_psel && apb_penable);
    if (started && waiting)
      assume (apb_penable || !apb_psel);
    if (started && completed && HELD == 0)
      assume (!apb_penable);
  end

  // Outputs
  always @(*) begin
    if (started) begin
      assert (gold_pready == gate_pready);
      assert (gold_pslverr == gate_pslverr);
      assert (gold_prdata == gate_prdata);
      assert (gold_run == gate_run);
      assert (gold_tc == gate_tc);
    end
  end

endmodule
