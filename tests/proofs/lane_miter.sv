// Rotation lane against its mutant, both behind the active rule of doa_lane_driven
module lane_miter #(
  parameter int MUTANT = 97,
  parameter bit HOLD_ACTIVE = 1,
  parameter bit REGISTERS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic         load_valid,
  input  logic         load_buffer,
  input  logic [215:0] load_even,
  input  logic [215:0] load_odd,
  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic         op_buffer,
  input  logic [4:0]   op_select1,
  input  logic [4:0]   op_select2,
  input  logic [4:0]   op_select3,
  input  logic [4:0]   op_select4,
  input  logic [2:0]   op_pair,
  input  logic [17:0]  op_cos,
  input  logic [17:0]  op_sin,
  input  logic         op_negate2,
  input  logic         op_negate4,
  input  logic         op_subtract1,
  input  logic         op_subtract2,
  input  logic         op_first,
  input  logic         op_last,
  input  logic         op_lag0,
  input  logic         op_end,
  input  logic [3:0]   op_column,
  input  logic signed [6:0] shift,
  input  logic [1:0]   write_even_source,
  input  logic [1:0]   write_odd_source
);

  typedef struct packed {
    logic [215:0] write_even_data;
    logic [215:0] write_odd_data;
    logic         task_end;
    logic         task_end_buffer;
    logic         column_valid;
    logic [3:0]   column;
    logic         result_valid;
    logic [43:0]  result1;
    logic [43:0]  result2;
  } outputs_t;

  outputs_t golden_out;
  outputs_t mutant_out;

  doa_lane_driven #(.HOLD_ACTIVE(HOLD_ACTIVE)) golden (
    .clk, .rst_n, .scan_en, .active, .load_valid, .load_buffer, .load_even, .load_odd,
    .op_valid, .op_kind, .op_buffer, .op_select1, .op_select2, .op_select3, .op_select4,
    .op_pair, .op_cos, .op_sin, .op_negate2, .op_negate4, .op_subtract1, .op_subtract2,
    .op_first, .op_last, .op_lag0, .op_end, .op_column, .shift,
    .write_even_source, .write_odd_source,
    .write_even_data (golden_out.write_even_data),
    .write_odd_data  (golden_out.write_odd_data),
    .task_end        (golden_out.task_end),
    .task_end_buffer (golden_out.task_end_buffer),
    .column_valid    (golden_out.column_valid),
    .column          (golden_out.column),
    .result_valid    (golden_out.result_valid),
    .result1         (golden_out.result1),
    .result2         (golden_out.result2)
  );

  doa_lane_driven_mutant #(.HOLD_ACTIVE(HOLD_ACTIVE)) mutant (
    .clk, .rst_n, .scan_en, .active, .load_valid, .load_buffer, .load_even, .load_odd,
    .op_valid, .op_kind, .op_buffer, .op_select1, .op_select2, .op_select3, .op_select4,
    .op_pair, .op_cos, .op_sin, .op_negate2, .op_negate4, .op_subtract1, .op_subtract2,
    .op_first, .op_last, .op_lag0, .op_end, .op_column, .shift,
    .write_even_source, .write_odd_source,
    .write_even_data (mutant_out.write_even_data),
    .write_odd_data  (mutant_out.write_odd_data),
    .task_end        (mutant_out.task_end),
    .task_end_buffer (mutant_out.task_end_buffer),
    .column_valid    (mutant_out.column_valid),
    .column          (mutant_out.column),
    .result_valid    (mutant_out.result_valid),
    .result1         (mutant_out.result1),
    .result2         (mutant_out.result2)
  );

  // outputs
  always_comb begin
    outputs_equal: assert (golden_out == mutant_out);
  end

  // wrapper history against the lane's valid chain
  if (REGISTERS) always_comb begin
    history1: assert (golden.op_history[0] == golden.u_lane.valid1);
    history2: assert (golden.op_history[1] == golden.u_lane.valid2);
    history3: assert (golden.op_history[2] == golden.u_lane.valid3);
    history4: assert (!golden.u_lane.valid4 || golden.op_history[3]);
    history5: assert (!golden.u_lane.valid5 || golden.op_history[4]);
  end

  // register pairs
  // Induction needs every pair besides the outputs, because an output check
  // alone is not inductive. The mutated register is asserted equal only in
  // the cycles that read it.
  if (REGISTERS) always_comb begin
    clock_enable: assert (golden.u_lane.u_clock_gate.u_icg.enable_latch == mutant.u_lane.u_clock_gate.u_icg.enable_latch);
    history: assert (golden.op_history == mutant.op_history);
    buffer0: assert (golden.u_lane.buffer0 == mutant.u_lane.buffer0);
    buffer1: assert (golden.u_lane.buffer1 == mutant.u_lane.buffer1);
    operand_a1: assert (golden.u_lane.operand_a1 == mutant.u_lane.operand_a1);
    operand_a3: assert (golden.u_lane.operand_a3 == mutant.u_lane.operand_a3);
    operand_a4: assert (golden.u_lane.operand_a4 == mutant.u_lane.operand_a4);
    operand_b1: assert (golden.u_lane.operand_b1 == mutant.u_lane.operand_b1);
    operand_b2: assert (golden.u_lane.operand_b2 == mutant.u_lane.operand_b2);
    operand_b3: assert (golden.u_lane.operand_b3 == mutant.u_lane.operand_b3);
    operand_b4: assert (golden.u_lane.operand_b4 == mutant.u_lane.operand_b4);
    tags: assert ({golden.u_lane.tag1, golden.u_lane.tag2, golden.u_lane.tag3, golden.u_lane.kind4,
                   golden.u_lane.column4, golden.u_lane.kind5, golden.u_lane.column5}
                  == {mutant.u_lane.tag1, mutant.u_lane.tag2, mutant.u_lane.tag3, mutant.u_lane.kind4,
                      mutant.u_lane.column4, mutant.u_lane.kind5, mutant.u_lane.column5});
    valids: assert ({golden.u_lane.valid1, golden.u_lane.valid2, golden.u_lane.valid3, golden.u_lane.valid4,
                     golden.u_lane.valid5}
                    == {mutant.u_lane.valid1, mutant.u_lane.valid2, mutant.u_lane.valid3, mutant.u_lane.valid4,
                        mutant.u_lane.valid5});
    products1: assert ({golden.u_lane.u_multiplier1.high, golden.u_lane.u_multiplier1.low}
                       == {mutant.u_lane.u_multiplier1.high, mutant.u_lane.u_multiplier1.low});
    products3: assert ({golden.u_lane.u_multiplier3.high, golden.u_lane.u_multiplier3.low}
                       == {mutant.u_lane.u_multiplier3.high, mutant.u_lane.u_multiplier3.low});
    products4: assert ({golden.u_lane.u_multiplier4.high, golden.u_lane.u_multiplier4.low}
                       == {mutant.u_lane.u_multiplier4.high, mutant.u_lane.u_multiplier4.low});
    sums: assert ({golden.u_lane.sum1, golden.u_lane.sum2} == {mutant.u_lane.sum1, mutant.u_lane.sum2});
    accumulators: assert ({golden.u_lane.accumulator1_low, golden.u_lane.accumulator1_high,
                           golden.u_lane.accumulator1_carry, golden.u_lane.accumulator2_low,
                           golden.u_lane.accumulator2_high, golden.u_lane.accumulator2_carry}
                          == {mutant.u_lane.accumulator1_low, mutant.u_lane.accumulator1_high,
                              mutant.u_lane.accumulator1_carry, mutant.u_lane.accumulator2_low,
                              mutant.u_lane.accumulator2_high, mutant.u_lane.accumulator2_carry});
    results: assert ({golden.u_lane.result1, golden.u_lane.result2} == {mutant.u_lane.result1, mutant.u_lane.result2});
    rounding: assert ({golden.u_lane.rounded1_sign, golden.u_lane.rounded1_top, golden.u_lane.rounded2_fits,
                       golden.u_lane.rounded2_sign, golden.u_lane.rounded2_top}
                      == {mutant.u_lane.rounded1_sign, mutant.u_lane.rounded1_top, mutant.u_lane.rounded2_fits,
                          mutant.u_lane.rounded2_sign, mutant.u_lane.rounded2_top});
    row: assert ({golden.u_lane.row_write, golden.u_lane.row_column} == {mutant.u_lane.row_write, mutant.u_lane.row_column});
  end

  // the mutated registers, equal where they are read
  if (REGISTERS) always_comb begin
    if (MUTANT == 97) begin
      operand_a2: assert (!golden.u_lane.valid1 || golden.u_lane.operand_a2 == mutant.u_lane.operand_a2);
      products2: assert (!golden.u_lane.valid2
                         || {golden.u_lane.u_multiplier2.high, golden.u_lane.u_multiplier2.low}
                            == {mutant.u_lane.u_multiplier2.high, mutant.u_lane.u_multiplier2.low});
      fits1: assert (golden.u_lane.rounded1_fits == mutant.u_lane.rounded1_fits);
    end else begin
      operand_a2_always: assert (golden.u_lane.operand_a2 == mutant.u_lane.operand_a2);
      products2_always: assert ({golden.u_lane.u_multiplier2.high, golden.u_lane.u_multiplier2.low}
                         == {mutant.u_lane.u_multiplier2.high, mutant.u_lane.u_multiplier2.low});
      fits1_read: assert (!golden.u_lane.row_write || golden.u_lane.rounded1_fits == mutant.u_lane.rounded1_fits);
    end
  end

endmodule
