// Lane controller against its mutant: every output equal, op_column optionally only with op_valid
module lane_control_miter #(
  parameter bit COLUMN_WITH_VALID = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic detection_start,
  input  logic build,
  input  logic jacobi_start,
  input  logic project_start,
  input  logic [2:0] signal_count,
  input  logic [3:0][3:0] signal_rows,
  input  logic [6:0] op_round,
  input  logic [47:0] positions,
  input  logic [6:0] a_rows_ready,
  input  logic [6:0] w_rounds_ready,
  input  logic read_valid,
  input  logic [1:0] read_kind,
  input  logic [17:0] read_tag,
  input  logic [17:0] angle_cos,
  input  logic [17:0] angle_sin,
  input  logic [6:0] angle_round,
  input  logic read_grant,
  input  logic even_grant,
  input  logic odd_grant,
  input  logic task_end,
  input  logic task_end_buffer,
  input  logic column_valid,
  input  logic [3:0] column,
  input  logic result_valid,
  input  logic result_taken
);

  logic golden_angle_set;
  logic [2:0] golden_angle_pair;
  logic golden_read_request;
  logic [5:0] golden_read_word;
  logic golden_read_buffer;
  logic golden_even_request;
  logic [5:0] golden_even_word;
  logic golden_odd_request;
  logic [5:0] golden_odd_word;
  logic golden_load_valid;
  logic golden_load_buffer;
  logic golden_op_valid;
  logic [1:0] golden_op_kind;
  logic golden_op_buffer;
  logic [4:0] golden_op_select1;
  logic [4:0] golden_op_select2;
  logic [4:0] golden_op_select3;
  logic [4:0] golden_op_select4;
  logic [2:0] golden_op_pair;
  logic [17:0] golden_op_cos;
  logic [17:0] golden_op_sin;
  logic golden_op_negate2;
  logic golden_op_negate4;
  logic golden_op_subtract1;
  logic golden_op_subtract2;
  logic golden_op_first;
  logic golden_op_last;
  logic golden_op_lag0;
  logic golden_op_end;
  logic [3:0] golden_op_column;
  logic [1:0] golden_write_even_source;
  logic [1:0] golden_write_odd_source;
  logic golden_result_pending;
  logic [3:0] golden_result_lag;

  logic mutant_angle_set;
  logic [2:0] mutant_angle_pair;
  logic mutant_read_request;
  logic [5:0] mutant_read_word;
  logic mutant_read_buffer;
  logic mutant_even_request;
  logic [5:0] mutant_even_word;
  logic mutant_odd_request;
  logic [5:0] mutant_odd_word;
  logic mutant_load_valid;
  logic mutant_load_buffer;
  logic mutant_op_valid;
  logic [1:0] mutant_op_kind;
  logic mutant_op_buffer;
  logic [4:0] mutant_op_select1;
  logic [4:0] mutant_op_select2;
  logic [4:0] mutant_op_select3;
  logic [4:0] mutant_op_select4;
  logic [2:0] mutant_op_pair;
  logic [17:0] mutant_op_cos;
  logic [17:0] mutant_op_sin;
  logic mutant_op_negate2;
  logic mutant_op_negate4;
  logic mutant_op_subtract1;
  logic mutant_op_subtract2;
  logic mutant_op_first;
  logic mutant_op_last;
  logic mutant_op_lag0;
  logic mutant_op_end;
  logic [3:0] mutant_op_column;
  logic [1:0] mutant_write_even_source;
  logic [1:0] mutant_write_odd_source;
  logic mutant_result_pending;
  logic [3:0] mutant_result_lag;

  doa_lane_control #(
    .LANES (2),
    .LANE  (1)
  ) golden (
    .clk (clk),
    .rst_n (rst_n),
    .detection_start (detection_start),
    .build (build),
    .jacobi_start (jacobi_start),
    .project_start (project_start),
    .signal_count (signal_count),
    .signal_rows (signal_rows),
    .op_round (op_round),
    .positions (positions),
    .a_rows_ready (a_rows_ready),
    .w_rounds_ready (w_rounds_ready),
    .read_valid (read_valid),
    .read_kind (read_kind),
    .read_tag (read_tag),
    .angle_cos (angle_cos),
    .angle_sin (angle_sin),
    .angle_round (angle_round),
    .read_grant (read_grant),
    .even_grant (even_grant),
    .odd_grant (odd_grant),
    .task_end (task_end),
    .task_end_buffer (task_end_buffer),
    .column_valid (column_valid),
    .column (column),
    .result_valid (result_valid),
    .result_taken (result_taken),
    .angle_set (golden_angle_set),
    .angle_pair (golden_angle_pair),
    .read_request (golden_read_request),
    .read_word (golden_read_word),
    .read_buffer (golden_read_buffer),
    .even_request (golden_even_request),
    .even_word (golden_even_word),
    .odd_request (golden_odd_request),
    .odd_word (golden_odd_word),
    .load_valid (golden_load_valid),
    .load_buffer (golden_load_buffer),
    .op_valid (golden_op_valid),
    .op_kind (golden_op_kind),
    .op_buffer (golden_op_buffer),
    .op_select1 (golden_op_select1),
    .op_select2 (golden_op_select2),
    .op_select3 (golden_op_select3),
    .op_select4 (golden_op_select4),
    .op_pair (golden_op_pair),
    .op_cos (golden_op_cos),
    .op_sin (golden_op_sin),
    .op_negate2 (golden_op_negate2),
    .op_negate4 (golden_op_negate4),
    .op_subtract1 (golden_op_subtract1),
    .op_subtract2 (golden_op_subtract2),
    .op_first (golden_op_first),
    .op_last (golden_op_last),
    .op_lag0 (golden_op_lag0),
    .op_end (golden_op_end),
    .op_column (golden_op_column),
    .write_even_source (golden_write_even_source),
    .write_odd_source (golden_write_odd_source),
    .result_pending (golden_result_pending),
    .result_lag (golden_result_lag)
  );

  doa_lane_control_mutant #(
    .LANES (2),
    .LANE  (1)
  ) mutant (
    .clk (clk),
    .rst_n (rst_n),
    .detection_start (detection_start),
    .build (build),
    .jacobi_start (jacobi_start),
    .project_start (project_start),
    .signal_count (signal_count),
    .signal_rows (signal_rows),
    .op_round (op_round),
    .positions (positions),
    .a_rows_ready (a_rows_ready),
    .w_rounds_ready (w_rounds_ready),
    .read_valid (read_valid),
    .read_kind (read_kind),
    .read_tag (read_tag),
    .angle_cos (angle_cos),
    .angle_sin (angle_sin),
    .angle_round (angle_round),
    .read_grant (read_grant),
    .even_grant (even_grant),
    .odd_grant (odd_grant),
    .task_end (task_end),
    .task_end_buffer (task_end_buffer),
    .column_valid (column_valid),
    .column (column),
    .result_valid (result_valid),
    .result_taken (result_taken),
    .angle_set (mutant_angle_set),
    .angle_pair (mutant_angle_pair),
    .read_request (mutant_read_request),
    .read_word (mutant_read_word),
    .read_buffer (mutant_read_buffer),
    .even_request (mutant_even_request),
    .even_word (mutant_even_word),
    .odd_request (mutant_odd_request),
    .odd_word (mutant_odd_word),
    .load_valid (mutant_load_valid),
    .load_buffer (mutant_load_buffer),
    .op_valid (mutant_op_valid),
    .op_kind (mutant_op_kind),
    .op_buffer (mutant_op_buffer),
    .op_select1 (mutant_op_select1),
    .op_select2 (mutant_op_select2),
    .op_select3 (mutant_op_select3),
    .op_select4 (mutant_op_select4),
    .op_pair (mutant_op_pair),
    .op_cos (mutant_op_cos),
    .op_sin (mutant_op_sin),
    .op_negate2 (mutant_op_negate2),
    .op_negate4 (mutant_op_negate4),
    .op_subtract1 (mutant_op_subtract1),
    .op_subtract2 (mutant_op_subtract2),
    .op_first (mutant_op_first),
    .op_last (mutant_op_last),
    .op_lag0 (mutant_op_lag0),
    .op_end (mutant_op_end),
    .op_column (mutant_op_column),
    .write_even_source (mutant_write_even_source),
    .write_odd_source (mutant_write_odd_source),
    .result_pending (mutant_result_pending),
    .result_lag (mutant_result_lag)
  );

  always_comb begin
    outputs_equal: assert ({golden_angle_set, golden_angle_pair, golden_read_request,
                           golden_read_word, golden_read_buffer, golden_even_request,
                           golden_even_word, golden_odd_request, golden_odd_word, golden_load_valid,
                           golden_load_buffer, golden_op_valid, golden_op_kind, golden_op_buffer,
                           golden_op_select1, golden_op_select2, golden_op_select3,
                           golden_op_select4, golden_op_pair, golden_op_cos, golden_op_sin,
                           golden_op_negate2, golden_op_negate4, golden_op_subtract1,
                           golden_op_subtract2, golden_op_first, golden_op_last, golden_op_lag0,
                           golden_op_end, golden_write_even_source, golden_write_odd_source,
                           golden_result_pending, golden_result_lag}
                           == {mutant_angle_set, mutant_angle_pair, mutant_read_request,
                               mutant_read_word, mutant_read_buffer, mutant_even_request,
                               mutant_even_word, mutant_odd_request, mutant_odd_word,
                               mutant_load_valid, mutant_load_buffer, mutant_op_valid,
                               mutant_op_kind, mutant_op_buffer, mutant_op_select1,
                               mutant_op_select2, mutant_op_select3, mutant_op_select4,
                               mutant_op_pair, mutant_op_cos, mutant_op_sin, mutant_op_negate2,
                               mutant_op_negate4, mutant_op_subtract1, mutant_op_subtract2,
                               mutant_op_first, mutant_op_last, mutant_op_lag0, mutant_op_end,
                               mutant_write_even_source, mutant_write_odd_source,
                               mutant_result_pending, mutant_result_lag});
    column_equal: assert ((COLUMN_WITH_VALID && !golden_op_valid) || golden_op_column == mutant_op_column);
  end

endmodule
