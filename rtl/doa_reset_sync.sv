// Reset synchroniser, assertion and release both on the clock
module doa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // The pin is sampled like data, so a reset takes effect two edges after it
  // is asserted and every port gate behind it moves just after an edge.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
