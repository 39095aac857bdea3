// Matrix engine: covariance build, Jacobi rounds, eigenvalue sort and projector coefficients.
// The rotation lanes do all the arithmetic on the rows of the matrix banks.
// The angle unit turns each round's pivots into cosines and sines, and the
// sequencer schedules both through the bank port.
module doa_matrix_engine #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic              fill_ready,
  input  logic              fill_we,
  input  logic [5:0]        fill_addr,
  input  logic [215:0]      fill_even,
  input  logic [215:0]      fill_odd,
  input  logic              fill_done,
  input  logic [15:0]       fill_tag,
  input  logic [2:0]        fill_count,
  input  logic [7:0]        fill_status,

  output logic [3:0]        bank_ce,
  output logic [3:0]        bank_we,
  output logic [3:0][5:0]   bank_addr,
  output logic [3:0][255:0] bank_wd,
  input  logic [3:0][255:0] bank_rd,

  input  logic              coef_ready,
  output logic              coef_we,
  output logic [6:0]        coef_addr,
  output logic [63:0]       coef_data,
  output logic              coef_done,

  output logic              busy
);

  // sequencer
  logic                    fill_page;
  logic                    engine_page;
  logic                    detection_start;
  logic                    build;
  logic                    jacobi_start;
  logic                    project_start;
  logic [2:0]              signal_count;
  logic [3:0][3:0]         signal_rows;
  logic [6:0]              op_round;
  logic [47:0]             positions;
  logic [6:0]              a_rows_ready;
  logic [6:0]              w_rounds_ready;
  logic signed [6:0]       shift;
  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0][43:0]  result1;
  logic [LANES-1:0][43:0]  result2;
  logic [LANES-1:0]        result_pending;
  logic [LANES-1:0][3:0]   result_lag;
  logic [LANES-1:0]        result_taken;

  logic                    pivot_request;
  logic [5:0]              pivot_word;
  logic [17:0]             pivot_tag;
  logic                    pivot_grant;
  logic                    identity_request;
  logic [5:0]              identity_word;
  logic                    identity_grant;
  logic                    sequence_request;
  logic [5:0]              sequence_word;
  logic [17:0]             sequence_tag;
  logic                    sequence_grant;
  logic                    even_written;
  logic                    even_written_w;
  logic [2:0]              even_written_slot;
  logic                    odd_written;
  logic                    odd_written_w;
  logic [2:0]              odd_written_slot;
  logic                    read_valid;
  logic [1:0]              read_kind;
  logic [17:0]             read_tag;
  logic [215:0]            read_even;
  logic [215:0]            read_odd;

  logic                    pivot_valid;
  logic [17:0]             pivot_app;
  logic [17:0]             pivot_aqq;
  logic [17:0]             pivot_apq;
  logic [2:0]              pivot_pair;
  logic [6:0]              pivot_round;

  logic                    angle_clear;
  logic [6:0]              angle_query;
  logic                    angle_complete;
  logic                    sort_clear;
  logic                    sort_valid;
  logic [17:0]             sort_value;
  logic [3:0]              sort_index;
  logic [3:0][3:0]         sort_order;

  doa_engine_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fill_ready          (fill_ready),
    .fill_done           (fill_done),
    .fill_tag            (fill_tag),
    .fill_count          (fill_count),
    .fill_status         (fill_status),
    .fill_page           (fill_page),
    .engine_page         (engine_page),
    .busy                (busy),
    .coef_ready          (coef_ready),
    .coef_we             (coef_we),
    .coef_addr           (coef_addr),
    .coef_data           (coef_data),
    .coef_done           (coef_done),
    .detection_start     (detection_start),
    .build               (build),
    .jacobi_start        (jacobi_start),
    .project_start       (project_start),
    .signal_count        (signal_count),
    .signal_rows         (signal_rows),
    .op_round            (op_round),
    .positions           (positions),
    .a_rows_ready        (a_rows_ready),
    .w_rounds_ready      (w_rounds_ready),
    .shift               (shift),
    .trace_valid         (result_valid[0]),
    .lane_result1        (result1),
    .lane_result2        (result2),
    .lane_result_pending (result_pending),
    .lane_result_lag     (result_lag),
    .lane_result_taken   (result_taken),
    .pivot_request       (pivot_request),
    .pivot_word          (pivot_word),
    .pivot_tag           (pivot_tag),
    .pivot_grant         (pivot_grant),
    .identity_request    (identity_request),
    .identity_word       (identity_word),
    .identity_grant      (identity_grant),
    .sequence_request    (sequence_request),
    .sequence_word       (sequence_word),
    .sequence_tag        (sequence_tag),
    .sequence_grant      (sequence_grant),
    .even_written        (even_written),
    .even_written_w      (even_written_w),
    .even_written_slot   (even_written_slot),
    .odd_written         (odd_written),
    .odd_written_w       (odd_written_w),
    .odd_written_slot    (odd_written_slot),
    .read_valid          (read_valid),
    .read_kind           (read_kind),
    .read_tag            (read_tag),
    .read_even           (read_even),
    .read_odd            (read_odd),
    .pivot_valid         (pivot_valid),
    .pivot_app           (pivot_app),
    .pivot_aqq           (pivot_aqq),
    .pivot_apq           (pivot_apq),
    .pivot_pair          (pivot_pair),
    .pivot_round_out     (pivot_round),
    .angle_clear         (angle_clear),
    .angle_query         (angle_query),
    .angle_complete      (angle_complete),
    .sort_clear          (sort_clear),
    .sort_valid          (sort_valid),
    .sort_value          (sort_value),
    .sort_index          (sort_index),
    .sort_order          (sort_order)
  );

  // bank port
  logic [LANES-1:0]        read_request;
  logic [LANES-1:0][5:0]   read_word;
  logic [LANES-1:0]        read_buffer;
  logic [LANES-1:0]        read_grant;
  logic [LANES-1:0]        even_request;
  logic [LANES-1:0][5:0]   even_word;
  logic [LANES-1:0]        even_grant;
  logic [LANES-1:0]        odd_request;
  logic [LANES-1:0][5:0]   odd_word;
  logic [LANES-1:0]        odd_grant;
  logic [LANES-1:0][215:0] lane_even_data;
  logic [LANES-1:0][215:0] lane_odd_data;

  doa_bank_port #(
    .LANES (LANES)
  ) u_bank_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .engine_page       (engine_page),
    .fill_page         (fill_page),
    .fill_we           (fill_we),
    .fill_addr         (fill_addr),
    .fill_even         (fill_even),
    .fill_odd          (fill_odd),
    .pivot_request     (pivot_request),
    .pivot_word        (pivot_word),
    .pivot_tag         (pivot_tag),
    .pivot_grant       (pivot_grant),
    .identity_request  (identity_request),
    .identity_word     (identity_word),
    .identity_grant    (identity_grant),
    .sequence_request  (sequence_request),
    .sequence_word     (sequence_word),
    .sequence_tag      (sequence_tag),
    .sequence_grant    (sequence_grant),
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
    .lane_even_data    (lane_even_data),
    .lane_odd_data     (lane_odd_data),
    .even_written      (even_written),
    .even_written_w    (even_written_w),
    .even_written_slot (even_written_slot),
    .odd_written       (odd_written),
    .odd_written_w     (odd_written_w),
    .odd_written_slot  (odd_written_slot),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wd           (bank_wd),
    .bank_rd           (bank_rd),
    .read_valid        (read_valid),
    .read_kind         (read_kind),
    .read_tag          (read_tag),
    .read_even         (read_even),
    .read_odd          (read_odd)
  );

  // angles
  logic                    angle_valid;
  logic [2:0]              angle_pair;
  logic [6:0]              angle_round;
  logic [17:0]             angle_cos;
  logic [17:0]             angle_sin;
  logic [LANES-1:0]        lane_angle_set;
  logic [LANES-1:0][2:0]   lane_angle_pair;
  logic [LANES-1:0][17:0]  lane_angle_cos;
  logic [LANES-1:0][17:0]  lane_angle_sin;
  logic [LANES-1:0][6:0]   lane_angle_round;

  doa_angle_unit u_angle_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .active    (busy),
    .in_valid  (pivot_valid),
    .in_app    (pivot_app),
    .in_aqq    (pivot_aqq),
    .in_apq    (pivot_apq),
    .in_pair   (pivot_pair),
    .in_round  (pivot_round),
    .out_valid (angle_valid),
    .out_pair  (angle_pair),
    .out_round (angle_round),
    .out_cos   (angle_cos),
    .out_sin   (angle_sin)
  );

  doa_angle_store #(
    .LANES (LANES)
  ) u_angle_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (angle_clear),
    .write_valid    (angle_valid),
    .write_pair     (angle_pair),
    .write_round    (angle_round),
    .write_cos      (angle_cos),
    .write_sin      (angle_sin),
    .query_round    (angle_query),
    .query_complete (angle_complete),
    .read_set       (lane_angle_set),
    .read_pair      (lane_angle_pair),
    .read_cos       (lane_angle_cos),
    .read_sin       (lane_angle_sin),
    .read_round     (lane_angle_round)
  );

  // eigenvalue sort
  doa_eig_sort u_eig_sort (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (sort_clear),
    .in_valid (sort_valid),
    .in_value (sort_value),
    .in_index (sort_index),
    .order    (sort_order)
  );

  // rotation lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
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
      .LANES (LANES),
      .LANE  (lane)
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
      .angle_set         (lane_angle_set[lane]),
      .angle_pair        (lane_angle_pair[lane]),
      .angle_cos         (lane_angle_cos[lane]),
      .angle_sin         (lane_angle_sin[lane]),
      .angle_round       (lane_angle_round[lane]),
      .read_request      (read_request[lane]),
      .read_word         (read_word[lane]),
      .read_buffer       (read_buffer[lane]),
      .read_grant        (read_grant[lane]),
      .even_request      (even_request[lane]),
      .even_word         (even_word[lane]),
      .even_grant        (even_grant[lane]),
      .odd_request       (odd_request[lane]),
      .odd_word          (odd_word[lane]),
      .odd_grant         (odd_grant[lane]),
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
      .result_valid      (result_valid[lane]),
      .result_taken      (result_taken[lane]),
      .result_pending    (result_pending[lane]),
      .result_lag        (result_lag[lane])
    );

    doa_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .active            (busy),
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
      .write_even_data   (lane_even_data[lane]),
      .write_odd_data    (lane_odd_data[lane]),
      .task_end          (task_end),
      .task_end_buffer   (task_end_buffer),
      .column_valid      (column_valid),
      .column            (column),
      .result_valid      (result_valid[lane]),
      .result1           (result1[lane]),
      .result2           (result2[lane])
    );
  end

endmodule
