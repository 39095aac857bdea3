// Wrapper for the fakeram7_64x256 macro
module doa_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [255:0] rdata
);

  // keep the macro idle during scan shift
  logic macro_ce;

  assign macro_ce = ce & ~scan_en;

  // bank words are 216 bits wide, so the top 40 bits are written as zero
  logic [255:0] macro_wdata;

  assign macro_wdata = {40'b0, wdata[215:0]};

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
