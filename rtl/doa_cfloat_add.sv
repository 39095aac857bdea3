// Complex block floating-point adder, three register stages: align, add and
// normalise. A zero operand passes the other one through unchanged, which
// matters for a mantissa of exactly 2^22 that a second normalisation would
// round.
module doa_cfloat_add (
  input  logic               clk,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [9:0]  a_exp,
  input  logic signed [23:0] b_re,
  input  logic signed [23:0] b_im,
  input  logic signed [9:0]  b_exp,
  output logic signed [23:0] s_re,
  output logic signed [23:0] s_im,
  output logic signed [9:0]  s_exp
);

  // alignment of the operand with the smaller exponent
  logic               a_zero;
  logic               b_zero;
  logic               swap;
  logic signed [23:0] big_re;
  logic signed [23:0] big_im;
  logic signed [9:0]  big_exp;
  logic signed [23:0] small_re;
  logic signed [23:0] small_im;
  logic [10:0]        distance;
  logic [4:0]         shift;

  assign a_zero = (a_re == 24'sd0) && (a_im == 24'sd0);
  assign b_zero = (b_re == 24'sd0) && (b_im == 24'sd0);
  assign swap = a_zero || (!b_zero && (b_exp > a_exp));
  assign big_re = swap ? b_re : a_re;
  assign big_im = swap ? b_im : a_im;
  assign big_exp = swap ? b_exp : a_exp;
  assign small_re = (a_zero || b_zero) ? 24'sd0 : (swap ? a_re : b_re);
  assign small_im = (a_zero || b_zero) ? 24'sd0 : (swap ? a_im : b_im);
  assign distance = swap ? 11'(11'(b_exp) - 11'(a_exp)) : 11'(11'(a_exp) - 11'(b_exp));

  // The smaller operand keeps one bit below its point, so that the rounding
  // increment can wait for the next stage. A distance of 25 or more already
  // shifts every mantissa bit out, so the shift stops at 31.
  assign shift = (distance > 11'd31) ? 5'd31 : distance[4:0];

  logic signed [23:0] big_re_1;
  logic signed [23:0] big_im_1;
  logic signed [9:0]  exp_1;
  logic signed [24:0] half_re_1;
  logic signed [24:0] half_im_1;
  logic               pass_1;

  always_ff @(posedge clk) begin
    big_re_1 <= big_re;
    big_im_1 <= big_im;
    exp_1 <= big_exp;
    half_re_1 <= $signed({small_re, 1'b0}) >>> shift;
    half_im_1 <= $signed({small_im, 1'b0}) >>> shift;
    pass_1 <= a_zero || b_zero;
  end

  // sum
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [9:0]  exp_2;
  logic               pass_2;
  logic signed [24:0] align_re;
  logic signed [24:0] align_im;

  assign align_re = 25'((26'(half_re_1) + 26'sd1) >>> 1);
  assign align_im = 25'((26'(half_im_1) + 26'sd1) >>> 1);

  always_ff @(posedge clk) begin
    sum_re <= 25'(big_re_1) + align_re;
    sum_im <= 25'(big_im_1) + align_im;
    exp_2 <= exp_1;
    pass_2 <= pass_1;
  end

  // normalisation
  logic signed [23:0] norm_re;
  logic signed [23:0] norm_im;
  logic signed [9:0]  norm_exp;

  doa_cfloat_norm #(
    .WIDTH (25)
  ) u_norm (
    .in_re   (sum_re),
    .in_im   (sum_im),
    .in_exp  (12'(exp_2)),
    .out_re  (norm_re),
    .out_im  (norm_im),
    .out_exp (norm_exp)
  );

  always_ff @(posedge clk) begin
    if (pass_2) begin
      s_re <= sum_re[23:0];
      s_im <= sum_im[23:0];
      s_exp <= exp_2;
    end else begin
      s_re <= norm_re;
      s_im <= norm_im;
      s_exp <= norm_exp;
    end
  end

endmodule
