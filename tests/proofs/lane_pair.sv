// Lane controller and rotation lane of lane 1, connected as in the matrix engine
module doa_lane_pair (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              active,
  input  logic              detection_start,
  input  logic              build,
  input  logic              jacobi_start,
  input  logic              project_start,
  input  logic [2:0]        signal_count,
  input  logic [3:0][3:0]   signal_rows,
  input  logic [6:0]        op_round,
  input  logic [47:0]       positions,
  input  logic [6:0]        a_rows_ready,
  input  logic [6:0]        w_rounds_ready,
  input  logic              read_valid,
  input  logic [1:0]        read_kind,
  input  logic [17:0]       read_tag,
  input  logic [215:0]      read_even,
  input  logic [215:0]      read_odd,
  output logic              angle_set,
  output logic [2:0]        angle_pair,
  input  logic [17:0]       angle_cos,
  input  logic [17:0]       angle_sin,
  input  logic [6:0]        angle_round,
  output logic              read_request,
  output logic [5:0]        read_word,
  output logic              read_buffer,
  input  logic              read_grant,
  output logic              even_request,
  output logic [5:0]        even_word,
  input  logic              even_grant,
  output logic              odd_request,
  output logic [5:0]        odd_word,
  input  logic              odd_grant,
  input  logic signed [6:0] shift,
  output logic [215:0]      write_even_data,
  output logic [215:0]      write_odd_data,
  output logic              result_valid,
  output logic [43:0]       result1,
  output logic [43:0]       result2,
  input  logic              result_taken,
  output logic              result_pending,
  output logic [3:0]        result_lag
);

  logic         load_valid;
  logic         load_buffer;
  logic         op_valid;
  logic [1:0]   op_kind;
  logic         op_buffer;
  logic [4:0]   op_select1;
  logic [4:0]   op_select2;
  logic [4:0]   op_select3;
  logic [4:0]   op_select4;
  logic [2:0]   op_pair;
  logic [17:0]  op_cos;
  logic [17:0]  op_sin;
  logic         op_negate2;
  logic         op_negate4;
  logic         op_subtract1;
  logic         op_subtract2;
  logic         op_first;
  logic         op_last;
  logic         op_lag0;
  logic         op_end;
  logic [3:0]   op_column;
  logic [1:0]   write_even_source;
  logic [1:0]   write_odd_source;
  logic         task_end;
  logic         task_end_buffer;
  logic         column_valid;
  logic [3:0]   column;

  doa_lane_control #(
    .LANES (2),
    .LANE  (1)
  ) u_lane_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .detection_start   (detection_start),
    .build             (build),
    .jacobi_start      (jacobi_start),
    .project_start     (project_start),
    .signal_count      (signal_count),
    .signal_rows       (signal_rows),
    .op_round          (op_round),
    .positions         (positions),
    .a_rows_ready      (a_rows_ready),
    .w_rounds_ready    (w_rounds_ready),
    .read_valid        (read_valid),
    .read_kind         (read_kind),
    .read_tag          (read_tag),
    .angle_set         (angle_set),
    .angle_pair        (angle_pair),
    .angle_cos         (angle_cos),
    .angle_sin         (angle_sin),
    .angle_round       (angle_round),
    .read_request      (read_request),
    .read_word         (read_word),
    .read_buffer       (read_buffer),
    .read_grant        (read_grant),
    .even_request      (even_request),
    .even_word         (even_word),
    .even_grant        (even_grant),
    .odd_request       (odd_request),
    .odd_word          (odd_word),
    .odd_grant         (odd_grant),
    .load_valid        (load_valid),
    .load_buffer       (load_buffer),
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
    .write_even_source (write_even_source),
    .write_odd_source  (write_odd_source),
    .task_end          (task_end),
    .task_end_buffer   (task_end_buffer),
    .column_valid      (column_valid),
    .column            (column),
    .result_valid      (result_valid),
    .result_taken      (result_taken),
    .result_pending    (result_pending),
    .result_lag        (result_lag)
  );

  doa_lane u_lane (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .active            (active),
    .load_valid        (load_valid),
    .load_buffer       (load_buffer),
    .load_even         (read_even),
    .load_odd          (read_odd),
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
