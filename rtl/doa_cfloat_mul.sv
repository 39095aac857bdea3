// Complex block floating-point multiplier, three register stages.
// The second operand is split into 12-bit halves, so the first stage forms
// eight 24x12 partial products, the second adds them into the real and
// imaginary parts, and the third normalises. Both operands must be normalised
// (or zero), which bounds the products' bit length to 42..46 and lets the last
// stage use a five-position shifter.
module doa_cfloat_mul (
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

  // partial products
  logic signed [12:0] b_re_low;
  logic signed [11:0] b_re_high;
  logic signed [12:0] b_im_low;
  logic signed [11:0] b_im_high;

  assign b_re_low = {1'b0, b_re[11:0]};
  assign b_re_high = b_re[23:12];
  assign b_im_low = {1'b0, b_im[11:0]};
  assign b_im_high = b_im[23:12];

  logic signed [36:0] rr_low;
  logic signed [35:0] rr_high;
  logic signed [36:0] ii_low;
  logic signed [35:0] ii_high;
  logic signed [36:0] ri_low;
  logic signed [35:0] ri_high;
  logic signed [36:0] ir_low;
  logic signed [35:0] ir_high;
  logic signed [12:0] exp_1;

  always_ff @(posedge clk) begin
    rr_low <= a_re * b_re_low;
    rr_high <= a_re * b_re_high;
    ii_low <= a_im * b_im_low;
    ii_high <= a_im * b_im_high;
    ri_low <= a_re * b_im_low;
    ri_high <= a_re * b_im_high;
    ir_low <= a_im * b_re_low;
    ir_high <= a_im * b_re_high;
    exp_1 <= 13'(a_exp) + 13'(b_exp);
  end

  // real and imaginary sums
  logic signed [47:0] sum_re;
  logic signed [47:0] sum_im;
  logic signed [12:0] exp_2;

  always_ff @(posedge clk) begin
    sum_re <= ((48'(rr_high) - 48'(ii_high)) <<< 12) + 48'(rr_low) - 48'(ii_low);
    sum_im <= ((48'(ri_high) + 48'(ir_high)) <<< 12) + 48'(ri_low) + 48'(ir_low);
    exp_2 <= exp_1;
  end

  // normalisation
  logic [46:0] abs_re;
  logic [46:0] abs_im;
  logic [46:0] magnitude_bits;
  logic [2:0]  excess;
  logic        is_empty;

  assign abs_re = sum_re[47] ? 47'(-sum_re) : sum_re[46:0];
  assign abs_im = sum_im[47] ? 47'(-sum_im) : sum_im[46:0];
  assign magnitude_bits = abs_re | abs_im;
  assign is_empty = (magnitude_bits == 47'd0);

  // shift is 20 + excess for a bit length of 42 + excess
  always_comb begin
    if (magnitude_bits[45]) begin
      excess = 3'd4;
    end else if (magnitude_bits[44]) begin
      excess = 3'd3;
    end else if (magnitude_bits[43]) begin
      excess = 3'd2;
    end else if (magnitude_bits[42]) begin
      excess = 3'd1;
    end else begin
      excess = 3'd0;
    end
  end

  logic signed [26:0] part_re;
  logic signed [26:0] part_im;
  logic signed [23:0] round_re;
  logic signed [23:0] round_im;
  logic signed [12:0] exp_sum;

  assign part_re = 27'(sum_re >>> (5'd19 + 5'(excess)));
  assign part_im = 27'(sum_im >>> (5'd19 + 5'(excess)));
  assign round_re = 24'((part_re + 27'sd1) >>> 1);
  assign round_im = 24'((part_im + 27'sd1) >>> 1);
  assign exp_sum = exp_2 + 13'sd20 + 13'(excess);

  always_ff @(posedge clk) begin
    if (is_empty || exp_sum < -13'sd512) begin
      p_re <= 24'sd0;
      p_im <= 24'sd0;
      p_exp <= -10'sd512;
    end else begin
      p_re <= round_re;
      p_im <= round_im;
      p_exp <= (exp_sum > 13'sd511) ? 10'sd511 : exp_sum[9:0];
    end
  end

endmodule
