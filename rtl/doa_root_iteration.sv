// Durand-Kerner datapath. An iteration is 23 rounds of 22 slots, and slot s of
// every round serves root s. The Horner multiplier and adder take the 22 Horner
// steps and then N = h conj(D); the product multiplier takes the 21 product
// steps, then Q = D conj(D) and delta = N R. In the last iteration (newton) the
// product side instead takes the derivative: it starts from the true leading
// coefficient, multiplies by z and adds Horner's partial value in each of the
// 21 steps, so that D is p'(z) and the step is the Newton step p(z) / p'(z).
// The loops hold one value per root, so their depth is padded to exactly 22
// cycles. Old estimates stream from one root memory while the new ones are
// written to the other.
module doa_root_iteration #(
  parameter logic [505:0] START_RE = '0,
  parameter logic [505:0] START_IM = '0,
  parameter logic [29:0]  TOL_STEP = '0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               issue_active,
  input  logic               issue_preload,
  input  logic               issue_parity,
  input  logic               issue_newton,
  input  logic [4:0]         issue_round,
  input  logic [4:0]         issue_slot,

  input  logic signed [23:0] lead_re,
  input  logic signed [23:0] lead_im,
  input  logic signed [9:0]  lead_exp,
  input  logic signed [23:0] floor_re,
  input  logic signed [23:0] floor_im,
  input  logic signed [9:0]  floor_exp,
  input  logic signed [23:0] coef_re,
  input  logic signed [23:0] coef_im,
  input  logic signed [9:0]  coef_exp,
  input  logic [21:0]        near_flags,

  output logic [1:0]         mem_ce,
  output logic [1:0]         mem_we,
  output logic [4:0]         mem_addr [2],
  output logic [45:0]        mem_wdata,
  input  logic [45:0]        mem_rdata [2],

  output logic               new_valid,
  output logic [4:0]         new_slot,
  output logic signed [22:0] new_re,
  output logic signed [22:0] new_im,
  output logic               new_settled
);

  localparam int DEPTH = 13;

  // tables padded to 32 entries, so that every slot number indexes inside them
  localparam logic [735:0] START_RE_PADDED = {230'd0, START_RE};
  localparam logic [735:0] START_IM_PADDED = {230'd0, START_IM};

  logic [31:0] near_padded;

  assign near_padded = {10'd0, near_flags};

  // Control tuple of the root at stages 1 to 12; stage 0 is the issue tuple
  // itself. The active bits form one packed shift register, so that no array
  // is driven partly by an assignment and partly by flops.
  logic [DEPTH-1:1] active;
  logic             preload [1:DEPTH-1];
  logic             parity [1:DEPTH-1];
  logic             newton [1:DEPTH-1];
  logic [4:0]       round [1:DEPTH-1];
  logic [4:0]       slot [1:DEPTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= {active[DEPTH-2:1], issue_active};
    end
  end

  always_ff @(posedge clk) begin
    preload[1] <= issue_preload;
    parity[1] <= issue_parity;
    newton[1] <= issue_newton;
    round[1] <= issue_round;
    slot[1] <= issue_slot;
  end

  for (genvar k = 2; k < DEPTH; k++) begin : g_control
    always_ff @(posedge clk) begin
      preload[k] <= preload[k-1];
      parity[k] <= parity[k-1];
      newton[k] <= newton[k-1];
      round[k] <= round[k-1];
      slot[k] <= slot[k-1];
    end
  end

  // root memory ports
  // Stage 0 streams the old estimates for rounds 0 to 21, stage 9 reads the
  // old estimate again for the update in round 22, and stage 12 writes the new
  // one. The three never meet on one memory because the update read starts
  // after the stream ends and the writes go to the other memory.
  logic stream_read;
  logic update_read;
  logic update_write;

  assign stream_read = issue_active && !issue_preload && (issue_round <= 5'd21);
  assign update_read = active[9] && !preload[9] && (round[9] == 5'd22);
  assign update_write = active[12] && (round[12] == 5'd22);

  always_comb begin
    mem_ce = 2'b00;
    mem_we = 2'b00;
    mem_addr[0] = issue_slot;
    mem_addr[1] = issue_slot;
    if (stream_read) begin
      mem_ce[issue_parity] = 1'b1;
    end
    if (update_read) begin
      mem_ce[parity[9]] = 1'b1;
      mem_addr[parity[9]] = slot[9];
    end
    if (update_write) begin
      mem_ce[!parity[12]] = 1'b1;
      mem_we[!parity[12]] = 1'b1;
      mem_addr[!parity[12]] = slot[12];
    end
  end

  // read data of the old memory, registered
  logic               read_parity;
  logic signed [22:0] old_re;
  logic signed [22:0] old_im;

  always_ff @(posedge clk) begin
    read_parity <= update_read ? parity[9] : issue_parity;
    old_re <= mem_rdata[read_parity][45:23];
    old_im <= mem_rdata[read_parity][22:0];
  end

  // estimate as a floating value
  logic signed [23:0] z_re;
  logic signed [23:0] z_im;
  logic signed [9:0]  z_exp;

  doa_cfloat_norm #(
    .WIDTH (23)
  ) u_norm_z (
    .in_re   (old_re),
    .in_im   (old_im),
    .in_exp  (-12'sd16),
    .out_re  (z_re),
    .out_im  (z_im),
    .out_exp (z_exp)
  );

  // Horner operands
  logic signed [23:0] h_loop_re;
  logic signed [23:0] h_loop_im;
  logic signed [9:0]  h_loop_exp;
  logic signed [23:0] d_tap_re;
  logic signed [23:0] d_tap_im;
  logic signed [9:0]  d_tap_exp;
  logic signed [23:0] horner_a_re;
  logic signed [23:0] horner_a_im;
  logic signed [9:0]  horner_a_exp;
  logic signed [23:0] horner_b_re;
  logic signed [23:0] horner_b_im;
  logic signed [9:0]  horner_b_exp;

  always_ff @(posedge clk) begin
    if (round[2] == 5'd0) begin
      if (near_padded[slot[2]] || newton[2]) begin
        horner_a_re <= lead_re;
        horner_a_im <= lead_im;
        horner_a_exp <= lead_exp;
      end else begin
        horner_a_re <= floor_re;
        horner_a_im <= floor_im;
        horner_a_exp <= floor_exp;
      end
    end else begin
      horner_a_re <= h_loop_re;
      horner_a_im <= h_loop_im;
      horner_a_exp <= h_loop_exp;
    end

    if (round[2] == 5'd22) begin
      horner_b_re <= d_tap_re;
      horner_b_im <= -d_tap_im;
      horner_b_exp <= d_tap_exp;
    end else begin
      horner_b_re <= z_re;
      horner_b_im <= z_im;
      horner_b_exp <= z_exp;
    end
  end

  // Horner multiplier and adder
  logic signed [23:0] horner_p_re;
  logic signed [23:0] horner_p_im;
  logic signed [9:0]  horner_p_exp;

  doa_cfloat_mul u_horner_mul (
    .clk   (clk),
    .a_re  (horner_a_re),
    .a_im  (horner_a_im),
    .a_exp (12'(horner_a_exp)),
    .b_re  (horner_b_re),
    .b_im  (horner_b_im),
    .b_exp (12'(horner_b_exp)),
    .p_re  (horner_p_re),
    .p_im  (horner_p_im),
    .p_exp (horner_p_exp)
  );

  // coefficient of the round, switched as slot 0 reaches the adder
  logic signed [23:0] coef_cur_re;
  logic signed [23:0] coef_cur_im;
  logic signed [9:0]  coef_cur_exp;

  always_ff @(posedge clk) begin
    if (slot[5] == 5'd0) begin
      coef_cur_re <= coef_re;
      coef_cur_im <= coef_im;
      coef_cur_exp <= coef_exp;
    end
  end

  logic signed [23:0] h_new_re;
  logic signed [23:0] h_new_im;
  logic signed [9:0]  h_new_exp;

  doa_cfloat_add u_horner_add (
    .clk   (clk),
    .a_re  (horner_p_re),
    .a_im  (horner_p_im),
    .a_exp (horner_p_exp),
    .b_re  (coef_cur_re),
    .b_im  (coef_cur_im),
    .b_exp (coef_cur_exp),
    .s_re  (h_new_re),
    .s_im  (h_new_im),
    .s_exp (h_new_exp)
  );

  // Horner loop, 15 cycles of padding
  localparam int H_PAD = 15;

  logic [57:0] h_delay [H_PAD];

  always_ff @(posedge clk) begin
    h_delay[0] <= {h_new_re, h_new_im, h_new_exp};
    for (int k = 1; k < H_PAD; k++) begin
      h_delay[k] <= h_delay[k-1];
    end
  end

  assign {h_loop_re, h_loop_im, h_loop_exp} = h_delay[H_PAD-1];

  // neighbour estimates of the product round
  // In round r the roots above r take z_r and the others z_(r+1). Both are
  // caught from the stream one round ahead, and for round 0 from the update.
  logic signed [22:0] next_low_re;
  logic signed [22:0] next_low_im;
  logic signed [22:0] next_high_re;
  logic signed [22:0] next_high_im;
  logic signed [22:0] cur_low_re;
  logic signed [22:0] cur_low_im;
  logic signed [22:0] cur_high_re;
  logic signed [22:0] cur_high_im;
  logic signed [22:0] new_z_re;
  logic signed [22:0] new_z_im;

  always_ff @(posedge clk) begin
    if (active[2] && round[2] <= 5'd19 && slot[2] == round[2] + 5'd1) begin
      next_low_re <= old_re;
      next_low_im <= old_im;
    end
    if (active[2] && round[2] <= 5'd19 && slot[2] == round[2] + 5'd2) begin
      next_high_re <= old_re;
      next_high_im <= old_im;
    end
    if (update_write && slot[12] == 5'd0) begin
      next_low_re <= new_z_re;
      next_low_im <= new_z_im;
    end
    if (update_write && slot[12] == 5'd1) begin
      next_high_re <= new_z_re;
      next_high_im <= new_z_im;
    end
    if (slot[3] == 5'd0) begin
      cur_low_re <= next_low_re;
      cur_low_im <= next_low_im;
      cur_high_re <= next_high_re;
      cur_high_im <= next_high_im;
    end
  end

  // difference z_i - z_j
  logic signed [22:0] own_1_re;
  logic signed [22:0] own_1_im;
  logic signed [22:0] own_2_re;
  logic signed [22:0] own_2_im;
  logic signed [23:0] diff_re;
  logic signed [23:0] diff_im;

  always_ff @(posedge clk) begin
    own_1_re <= old_re;
    own_1_im <= old_im;
    own_2_re <= own_1_re;
    own_2_im <= own_1_im;
    if (newton[4]) begin
      // the derivative multiplies by z itself
      diff_re <= 24'(own_2_re);
      diff_im <= 24'(own_2_im);
    end else if (slot[4] > round[4]) begin
      diff_re <= 24'(own_2_re) - 24'(cur_low_re);
      diff_im <= 24'(own_2_im) - 24'(cur_low_im);
    end else begin
      diff_re <= 24'(own_2_re) - 24'(cur_high_re);
      diff_im <= 24'(own_2_im) - 24'(cur_high_im);
    end
  end

  logic signed [23:0] factor_re;
  logic signed [23:0] factor_im;
  logic signed [9:0]  factor_exp;
  logic signed [23:0] factor_q_re;
  logic signed [23:0] factor_q_im;
  logic signed [9:0]  factor_q_exp;

  doa_cfloat_norm #(
    .WIDTH (24)
  ) u_norm_factor (
    .in_re   (diff_re),
    .in_im   (diff_im),
    .in_exp  (-12'sd16),
    .out_re  (factor_re),
    .out_im  (factor_im),
    .out_exp (factor_exp)
  );

  always_ff @(posedge clk) begin
    factor_q_re <= factor_re;
    factor_q_im <= factor_im;
    factor_q_exp <= factor_exp;
  end

  // product operands
  logic signed [23:0] d_loop_re;
  logic signed [23:0] d_loop_im;
  logic signed [9:0]  d_loop_exp;
  logic signed [23:0] recip_re;
  logic signed [11:0] recip_exp;
  logic signed [23:0] product_a_re;
  logic signed [23:0] product_a_im;
  logic signed [9:0]  product_a_exp;
  logic signed [23:0] product_b_re;
  logic signed [23:0] product_b_im;
  logic signed [11:0] product_b_exp;

  always_ff @(posedge clk) begin
    if (round[6] == 5'd0 && newton[6]) begin
      product_a_re <= lead_re;
      product_a_im <= lead_im;
      product_a_exp <= lead_exp;
    end else if (round[6] == 5'd0) begin
      product_a_re <= floor_re;
      product_a_im <= floor_im;
      product_a_exp <= floor_exp;
    end else if (round[6] == 5'd22) begin
      product_a_re <= horner_p_re;
      product_a_im <= horner_p_im;
      product_a_exp <= horner_p_exp;
    end else begin
      product_a_re <= d_loop_re;
      product_a_im <= d_loop_im;
      product_a_exp <= d_loop_exp;
    end

    if (round[6] == 5'd21) begin
      product_b_re <= d_loop_re;
      product_b_im <= -d_loop_im;
      product_b_exp <= 12'(d_loop_exp);
    end else if (round[6] == 5'd22) begin
      product_b_re <= recip_re;
      product_b_im <= 24'sd0;
      product_b_exp <= recip_exp;
    end else begin
      product_b_re <= factor_q_re;
      product_b_im <= factor_q_im;
      product_b_exp <= 12'(factor_q_exp);
    end
  end

  // product multiplier
  logic signed [23:0] product_p_re;
  logic signed [23:0] product_p_im;
  logic signed [9:0]  product_p_exp;

  doa_cfloat_mul u_product_mul (
    .clk   (clk),
    .a_re  (product_a_re),
    .a_im  (product_a_im),
    .a_exp (12'(product_a_exp)),
    .b_re  (product_b_re),
    .b_im  (product_b_im),
    .b_exp (product_b_exp),
    .p_re  (product_p_re),
    .p_im  (product_p_im),
    .p_exp (product_p_exp)
  );

  // D is carried past the multiplier in round 21, so that the loop still holds
  // it for N in round 22 while Q goes to the reciprocal.
  logic [57:0] d_carry [3];

  always_ff @(posedge clk) begin
    d_carry[0] <= {product_a_re, product_a_im, product_a_exp};
    d_carry[1] <= d_carry[0];
    d_carry[2] <= d_carry[1];
  end

  // Derivative adder. In rounds 0 to 20 of the last iteration it adds Horner's
  // partial value of the same round and root, which leaves the Horner adder
  // as the product leaves its multiplier; otherwise it adds zero, which passes
  // the product through unchanged. In round 21 it passes the carried D.
  logic signed [23:0] loop_a_re;
  logic signed [23:0] loop_a_im;
  logic signed [9:0]  loop_a_exp;
  logic signed [23:0] loop_b_re;
  logic signed [23:0] loop_b_im;
  logic signed [9:0]  loop_b_exp;
  logic signed [23:0] loop_s_re;
  logic signed [23:0] loop_s_im;
  logic signed [9:0]  loop_s_exp;

  always_comb begin
    if (round[10] == 5'd21) begin
      {loop_a_re, loop_a_im, loop_a_exp} = d_carry[2];
    end else begin
      {loop_a_re, loop_a_im, loop_a_exp} = {product_p_re, product_p_im, product_p_exp};
    end
    if (newton[10] && round[10] <= 5'd20) begin
      {loop_b_re, loop_b_im, loop_b_exp} = h_delay[0];
    end else begin
      loop_b_re = 24'sd0;
      loop_b_im = 24'sd0;
      loop_b_exp = -10'sd512;
    end
  end

  doa_cfloat_add u_derivative_add (
    .clk   (clk),
    .a_re  (loop_a_re),
    .a_im  (loop_a_im),
    .a_exp (loop_a_exp),
    .b_re  (loop_b_re),
    .b_im  (loop_b_im),
    .b_exp (loop_b_exp),
    .s_re  (loop_s_re),
    .s_im  (loop_s_im),
    .s_exp (loop_s_exp)
  );

  // product loop, 15 cycles of padding after the adder, with a tap for N
  localparam int D_PAD = 15;
  localparam int D_TAP = 10;

  logic [57:0] d_delay [D_PAD];

  always_ff @(posedge clk) begin
    d_delay[0] <= {loop_s_re, loop_s_im, loop_s_exp};
    for (int k = 1; k < D_PAD; k++) begin
      d_delay[k] <= d_delay[k-1];
    end
  end

  assign {d_loop_re, d_loop_im, d_loop_exp} = d_delay[D_PAD-1];
  assign {d_tap_re, d_tap_im, d_tap_exp} = d_delay[D_TAP];

  // reciprocal of Q, timed to meet delta in the next round
  doa_reciprocal #(
    .DELAY (5)
  ) u_reciprocal (
    .clk   (clk),
    .q_re  (product_p_re),
    .q_exp (product_p_exp),
    .r_re  (recip_re),
    .r_exp (recip_exp)
  );

  // delta to Q6.16
  logic signed [12:0] step_shift;
  logic signed [29:0] step_re;
  logic signed [29:0] step_im;

  assign step_shift = 13'(product_p_exp) + 13'sd16;

  function automatic logic signed [29:0] to_fixed(logic signed [23:0] mantissa,
                                                  logic signed [12:0] shift);
    logic signed [53:0] wide;
    logic signed [24:0] part;
    logic signed [24:0] rounded;
    logic signed [29:0] result;
    wide = 54'(mantissa);
    part = 25'(mantissa);
    if (shift >= 13'sd0) begin
      if (mantissa == 24'sd0) begin
        result = 30'sd0;
      end else if (shift >= 13'sd30) begin
        result = mantissa[23] ? -30'sd536870912 : 30'sd536870911;
      end else begin
        wide = wide <<< shift[4:0];
        if (wide > 54'sd536870911) begin
          result = 30'sd536870911;
        end else if (wide < -54'sd536870912) begin
          result = -30'sd536870912;
        end else begin
          result = wide[29:0];
        end
      end
    end else if (shift < -13'sd40) begin
      result = 30'sd0;
    end else begin
      part = 25'(mantissa) >>> (6'(-shift) - 6'd1);
      rounded = (part + 25'sd1) >>> 1;
      result = 30'(rounded);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    step_re <= to_fixed(product_p_re, step_shift);
    step_im <= to_fixed(product_p_im, step_shift);
  end

  // new estimate, or the starting circle in the preload pass
  function automatic logic signed [22:0] saturate(logic signed [30:0] value);
    if (value > 31'sd4194303) begin
      return 23'sd4194303;
    end else if (value < -31'sd4194304) begin
      return -23'sd4194304;
    end
    return value[22:0];
  endfunction

  always_ff @(posedge clk) begin
    if (preload[11]) begin
      new_z_re <= START_RE_PADDED[23*slot[11] +: 23];
      new_z_im <= START_IM_PADDED[23*slot[11] +: 23];
    end else begin
      new_z_re <= saturate(31'(old_re) - 31'(step_re));
      new_z_im <= saturate(31'(old_im) - 31'(step_im));
    end
  end

  // A zero Q gives a zero reciprocal, and the estimate is kept without a step.
  // The flag follows the reciprocal from the product operands to the step.
  logic [11:7] skipped;

  always_ff @(posedge clk) begin
    skipped <= {skipped[10:7], recip_re == 24'sd0};
  end

  // settled: a step was taken and both its parts lie within TOL_STEP
  localparam logic signed [29:0] STEP_LIMIT = TOL_STEP;

  logic new_z_settled;

  always_ff @(posedge clk) begin
    new_z_settled <= !preload[11] && !skipped[11] &&
                     (step_re >= -STEP_LIMIT) && (step_re <= STEP_LIMIT) &&
                     (step_im >= -STEP_LIMIT) && (step_im <= STEP_LIMIT);
  end

  assign mem_wdata = {new_z_re, new_z_im};
  assign new_valid = update_write;
  assign new_slot = slot[12];
  assign new_re = new_z_re;
  assign new_im = new_z_im;
  assign new_settled = new_z_settled;

endmodule
