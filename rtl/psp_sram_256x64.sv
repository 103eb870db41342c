// ==========================================================================
// psp_sram_256x64.sv : 256x64 SRAM macro with its test collar
// ==========================================================================

module psp_sram_256x64 (
  input  logic             clk,
  input  logic             rst,
  input  logic             fail_rst,
  input  logic             test_mode,
  input  logic             scan_en,

  // functional side
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [63:0]      func_wdata,
  output logic [63:0]      rdata,

  // BIST bus
  input  logic             bist_active,
  input  logic             bist_valid,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_checker,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             mem_ce;
  logic             mem_we;
  logic [7:0]       mem_addr;
  logic [63:0]      mem_wdata;
  logic [63:0]      mem_rdata;

  psp_sram_collar #(
    .WIDTH (64)
  ) u_collar (
    .clk          (clk),
    .rst          (rst),
    .fail_rst     (fail_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .func_ce      (func_ce),
    .func_we      (func_we),
    .func_addr    (func_addr),
    .func_wdata   (func_wdata),
    .rdata        (rdata),
    .bist_active  (bist_active),
    .bist_valid   (bist_valid),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .mem_ce       (mem_ce),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata)
  );

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (mem_rdata)
  );

endmodule
