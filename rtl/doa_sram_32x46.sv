// Wrapper for the fakeram_32x46 macro
module doa_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  // keep the macro idle during scan shift
  logic macro_ce;

  assign macro_ce = ce & ~scan_en;

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
