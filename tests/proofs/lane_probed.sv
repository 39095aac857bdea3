// Wrapped rotation lane with the named signals that the lane's equivalence proof matches
module doa_lane_probed #(
  parameter bit GOLDEN = 1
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
  input  logic [1:0]   write_odd_source,
  output logic [215:0] write_even_data,
  output logic [215:0] write_odd_data,
  output logic         task_end,
  output logic         task_end_buffer,
  output logic         column_valid,
  output logic [3:0]   column,
  output logic         result_valid,
  output logic [43:0]  result1,
  output logic [43:0]  result2,
  output logic         chain_ok,
  output logic         fits_read,
  output logic [17:0]  operand_read,
  output logic [53:0]  products_read
);

  doa_lane_driven u_driven (.*);

  // Only the golden copy computes the rule's own relations, and the mutant
  // copy ties them to 1, so their match states that they hold.
  assign chain_ok = !GOLDEN
                 || (u_driven.op_history[0] == u_driven.u_lane.valid1
                     && u_driven.op_history[1] == u_driven.u_lane.valid2
                     && u_driven.op_history[2] == u_driven.u_lane.valid3
                     && (!u_driven.u_lane.valid4 || u_driven.op_history[3])
                     && (!u_driven.u_lane.valid5 || u_driven.op_history[4]));
  assign fits_read = u_driven.u_lane.row_write && u_driven.u_lane.rounded1_fits;
  assign operand_read = u_driven.u_lane.valid1 ? u_driven.u_lane.operand_a2 : 18'd0;
  assign products_read = u_driven.u_lane.valid2
                         ? {u_driven.u_lane.u_multiplier2.high, u_driven.u_lane.u_multiplier2.low} : 54'd0;

endmodule
