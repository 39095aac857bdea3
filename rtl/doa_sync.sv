// Two-flop level synchroniser
module doa_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic in_level,
  output logic out_level
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= in_level;
      stage2 <= stage1;
    end
  end

  assign out_level = stage2;

endmodule
