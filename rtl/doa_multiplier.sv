// 18 x 18 signed multiplier, first half: two registered 18 x 9 partial products
module doa_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [26:0] high,
  output logic signed [26:0] low
);

  // the product is high * 512 + low, summed by the caller
  always_ff @(posedge clk) begin
    high <= a * $signed(b[17:9]);
    low  <= a * $signed({1'b0, b[8:0]});
  end

endmodule
