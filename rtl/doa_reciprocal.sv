// Pipelined reciprocal of a positive normalised real value Q: the mantissa is
// (floor(2^44 / Q.mr) + 1) >> 1 and the exponent -43 - Q.e. The quotient is
// found by restoring division, two bits a stage over twelve stages, so a new
// operand can enter every cycle. A zero Q gives a zero result.
module doa_reciprocal #(
  parameter int DELAY = 0
) (
  input  logic               clk,
  input  logic signed [23:0] q_re,
  input  logic signed [9:0]  q_exp,
  output logic signed [23:0] r_re,
  output logic signed [11:0] r_exp
);

  localparam int STAGES = 12;

  // partial remainders stay below the divisor, which is at most 2^22
  logic [21:0] remainder [STAGES+1];
  logic [22:0] divisor [STAGES+1];
  logic [23:0] quotient [STAGES+1];
  logic [11:0] exponent [STAGES+1];
  // empty[k] marks a zero Q at stage k, one packed shift register
  logic [STAGES:1] empty;

  assign remainder[0] = 22'h100000;
  assign divisor[0] = q_re[22:0];
  assign quotient[0] = 24'd0;
  assign exponent[0] = -12'sd43 - 12'(q_exp);

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [22:0] trial_1;
    logic [21:0] rest_1;
    logic        bit_1;
    logic [22:0] trial_2;
    logic [21:0] rest_2;
    logic        bit_2;

    assign trial_1 = {remainder[k], 1'b0};
    assign bit_1 = (trial_1 >= divisor[k]);
    assign rest_1 = bit_1 ? 22'(trial_1 - divisor[k]) : trial_1[21:0];
    assign trial_2 = {rest_1, 1'b0};
    assign bit_2 = (trial_2 >= divisor[k]);
    assign rest_2 = bit_2 ? 22'(trial_2 - divisor[k]) : trial_2[21:0];

    always_ff @(posedge clk) begin
      remainder[k+1] <= rest_2;
      divisor[k+1] <= divisor[k];
      quotient[k+1] <= {quotient[k][21:0], bit_1, bit_2};
      exponent[k+1] <= exponent[k];
    end
  end

  always_ff @(posedge clk) begin
    empty <= {empty[STAGES-1:1], q_re == 24'sd0};
  end

  // rounding to a half and the output delay
  logic signed [23:0] round_re [DELAY+1];
  logic signed [11:0] round_exp [DELAY+1];

  always_ff @(posedge clk) begin
    if (empty[STAGES]) begin
      round_re[0] <= 24'sd0;
      round_exp[0] <= -12'sd512;
    end else begin
      round_re[0] <= 24'((25'(quotient[STAGES]) + 25'd1) >> 1);
      round_exp[0] <= exponent[STAGES];
    end
  end

  for (genvar k = 0; k < DELAY; k++) begin : g_delay
    always_ff @(posedge clk) begin
      round_re[k+1] <= round_re[k];
      round_exp[k+1] <= round_exp[k];
    end
  end

  assign r_re = round_re[DELAY];
  assign r_exp = round_exp[DELAY];

endmodule
