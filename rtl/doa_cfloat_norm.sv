// Block floating-point normalisation of a complex pair, combinational
module doa_cfloat_norm #(
  parameter int WIDTH = 25
) (
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic signed [11:0]      in_exp,
  output logic signed [23:0]      out_re,
  output logic signed [23:0]      out_im,
  output logic signed [9:0]       out_exp
);

  localparam int PAD = (WIDTH > 24) ? WIDTH : 24;

  // bit length of the larger magnitude
  logic [WIDTH-1:0] abs_re;
  logic [WIDTH-1:0] abs_im;
  logic [WIDTH-1:0] magnitude_bits;
  logic [5:0]       length;

  assign abs_re = in_re[WIDTH-1] ? WIDTH'(-in_re) : WIDTH'(in_re);
  assign abs_im = in_im[WIDTH-1] ? WIDTH'(-in_im) : WIDTH'(in_im);
  assign magnitude_bits = abs_re | abs_im;

  always_comb begin
    length = 6'd0;
    for (int b = 0; b < WIDTH; b++) begin
      if (magnitude_bits[b]) begin
        length = 6'(b + 1);
      end
    end
  end

  // shift to 22 magnitude bits, rounding half up on the way right
  logic signed [6:0]     shift;
  logic signed [PAD:0]   wide_re;
  logic signed [PAD:0]   wide_im;
  logic signed [PAD:0]   part_re;
  logic signed [PAD:0]   part_im;
  logic signed [23:0]    round_re;
  logic signed [23:0]    round_im;

  assign shift = 7'(length) - 7'sd22;
  assign wide_re = (PAD + 1)'(in_re);
  assign wide_im = (PAD + 1)'(in_im);

  always_comb begin
    if (shift > 7'sd0) begin
      part_re = wide_re >>> (shift - 7'sd1);
      part_im = wide_im >>> (shift - 7'sd1);
      round_re = 24'((part_re + (PAD + 1)'(1)) >>> 1);
      round_im = 24'((part_im + (PAD + 1)'(1)) >>> 1);
    end else begin
      part_re = wide_re;
      part_im = wide_im;
      round_re = 24'(wide_re <<< (-shift));
      round_im = 24'(wide_im <<< (-shift));
    end
  end

  // exponent with underflow to zero and a ceiling at 511
  logic signed [12:0] exp_sum;
  logic               is_zero;

  assign exp_sum = 13'(in_exp) + 13'(shift);
  assign is_zero = (length == 6'd0) || (exp_sum < -13'sd512);

  always_comb begin
    if (is_zero) begin
      out_re = 24'sd0;
      out_im = 24'sd0;
      out_exp = -10'sd512;
    end else begin
      out_re = round_re;
      out_im = round_im;
      out_exp = (exp_sum > 13'sd511) ? 10'sd511 : exp_sum[9:0];
    end
  end

endmodule
