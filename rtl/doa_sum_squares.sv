// Sum of two squares, three register stages. Every threshold that uses it lies
// below 2^34, so a part of 2^17 or more only raises the beyond flag and the
// squarers stay 17 bits wide.
module doa_sum_squares (
  input  logic               clk,
  input  logic signed [23:0] x,
  input  logic signed [23:0] y,
  output logic               beyond,
  output logic [34:0]        sum
);

  // magnitudes
  logic [23:0] abs_x;
  logic [23:0] abs_y;
  logic [16:0] low_x;
  logic [16:0] low_y;
  logic        beyond_1;

  assign abs_x = x[23] ? 24'(-x) : 24'(x);
  assign abs_y = y[23] ? 24'(-y) : 24'(y);

  always_ff @(posedge clk) begin
    low_x <= abs_x[16:0];
    low_y <= abs_y[16:0];
    beyond_1 <= (abs_x[23:17] != 7'd0) || (abs_y[23:17] != 7'd0);
  end

  // squares
  logic [33:0] square_x;
  logic [33:0] square_y;
  logic        beyond_2;

  always_ff @(posedge clk) begin
    square_x <= low_x * low_x;
    square_y <= low_y * low_y;
    beyond_2 <= beyond_1;
  end

  // sum
  always_ff @(posedge clk) begin
    sum <= 35'(square_x) + 35'(square_y);
    beyond <= beyond_2;
  end

endmodule
