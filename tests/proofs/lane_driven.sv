// Rotation lane with its clock enable held while an operation is in the pipeline
module doa_lane_driven #(
  parameter bit HOLD_ACTIVE = 1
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
  output logic [43:0]  result2
);

  // operations of the last five cycles
  logic [4:0] op_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_history <= '0;
    end else begin
      op_history <= {op_history[3:0], op_valid};
    end
  end

  // Inputs that keep the rule pass unchanged and others are raised into it,
  // so a proof through this wrapper is a proof under the rule.
  logic lane_active;

  assign lane_active = active || (HOLD_ACTIVE && (op_valid || op_history != 5'd0));

  doa_lane u_lane (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .active            (lane_active),
    .load_valid        (load_valid),
    .load_buffer       (load_buffer),
    .load_even         (load_even),
    .load_odd          (load_odd),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_buffer         (op_buffer),
    .op_select1        (op_select1),
    .op_select2        (op_select2),
    .op_select3        (op_select3),
    .op_select4        (op_select4),
    .op_pair           (op_pair),
    .op_cos            (op_cos),
    .op_sin            (op_sin),
    .op_negate2        (op_negate2),
    .op_negate4        (op_negate4),
    .op_subtract1      (op_subtract1),
    .op_subtract2      (op_subtract2),
    .op_first          (op_first),
    .op_last           (op_last),
    .op_lag0           (op_lag0),
    .op_end            (op_end),
    .op_column         (op_column),
    .shift             (shift),
    .write_even_source (write_even_source),
    .write_odd_source  (write_odd_source),
    .write_even_data   (write_even_data),
    .write_odd_data    (write_odd_data),
    .task_end          (task_end),
    .task_end_buffer   (task_end_buffer),
    .column_valid      (column_valid),
    .column            (column),
    .result_valid      (result_valid),
    .result1           (result1),
    .result2           (result2)
  );

endmodule
