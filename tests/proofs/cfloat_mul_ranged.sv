// Complex multiplier with the exponent sum of two non-zero operands held at LEAST_SUM or above
module doa_cfloat_mul_ranged #(
  parameter int LEAST_SUM = -532
) (
  input  logic               clk,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [11:0] a_exp,
  input  logic signed [23:0] b_re,
  input  logic signed [23:0] b_im,
  input  logic signed [11:0] b_exp,
  output logic signed [23:0] p_re,
  output logic signed [23:0] p_im,
  output logic signed [9:0]  p_exp
);

  // Operands that keep the rule pass unchanged and others get a raised second
  // exponent, so a proof through this wrapper is a proof under the rule.
  logic               both_nonzero;
  logic signed [13:0] exp_total;
  logic signed [11:0] b_exp_held;

  assign both_nonzero = (a_re != 24'sd0 || a_im != 24'sd0) && (b_re != 24'sd0 || b_im != 24'sd0);
  assign exp_total = 14'(a_exp) + 14'(b_exp);
  assign b_exp_held = (both_nonzero && exp_total < 14'(LEAST_SUM)) ? 12'(14'(LEAST_SUM) - 14'(a_exp)) : b_exp;

  doa_cfloat_mul u_mul (
    .clk   (clk),
    .a_re  (a_re),
    .a_im  (a_im),
    .a_exp (a_exp),
    .b_re  (b_re),
    .b_im  (b_im),
    .b_exp (b_exp_held),
    .p_re  (p_re),
    .p_im  (p_im),
    .p_exp (p_exp)
  );

endmodule
