// Task control of one rotation lane.
// The lane works through its own list of tasks: in every Jacobi round the A
// updates of its row pairs, then their W updates, and later the projector
// sums of its lags. Each task owns one of the two buffers from its read to its
// write-back, so the next task loads while the current one runs. During the
// covariance build the lane follows the streamed words instead.
module doa_lane_control #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic              clk,
  input  logic              rst_n,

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

  output logic              load_valid,
  output logic              load_buffer,
  output logic              op_valid,
  output logic [1:0]        op_kind,
  output logic              op_buffer,
  output logic [4:0]        op_select1,
  output logic [4:0]        op_select2,
  output logic [4:0]        op_select3,
  output logic [4:0]        op_select4,
  output logic [2:0]        op_pair,
  output logic [17:0]       op_cos,
  output logic [17:0]       op_sin,
  output logic              op_negate2,
  output logic              op_negate4,
  output logic              op_subtract1,
  output logic              op_subtract2,
  output logic              op_first,
  output logic              op_last,
  output logic              op_lag0,
  output logic              op_end,
  output logic [3:0]        op_column,
  output logic [1:0]        write_even_source,
  output logic [1:0]        write_odd_source,

  input  logic              task_end,
  input  logic              task_end_buffer,
  input  logic              column_valid,
  input  logic [3:0]        column,
  input  logic              result_valid,
  input  logic              result_taken,

  output logic              result_pending,
  output logic [3:0]        result_lag
);

  localparam int PAIRS = 6 / LANES;
  localparam int STEPS = 12 / LANES;

  localparam logic [1:0] KIND_ROT  = 2'd0;
  localparam logic [1:0] KIND_MAC  = 2'd1;
  localparam logic [1:0] KIND_DIAG = 2'd2;
  localparam logic [1:0] KIND_ROW  = 2'd3;

  localparam logic [1:0] TASK_A   = 2'd0;
  localparam logic [1:0] TASK_W   = 2'd1;
  localparam logic [1:0] TASK_MAC = 2'd2;

  localparam logic [1:0] READ_LANE     = 2'd0;
  localparam logic [1:0] READ_SEQUENCE = 2'd2;

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_WAIT,
    BUFFER_READY,
    BUFFER_RUN,
    BUFFER_FLIGHT,
    BUFFER_WRITE
  } buffer_state_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [6:0] round;
    logic [2:0] pair;
    logic [3:0] lag;
    logic [3:0] row;
    logic       first_of_lag;
    logic       last_of_lag;
  } task_t;

  typedef struct packed {
    logic       odd;
    logic [5:0] word;
  } target_t;

  function automatic logic [3:0] position(input logic [47:0] table_value, input logic [3:0] index);
    return table_value[4*index +: 4];
  endfunction

  // task list
  logic       jacobi_mode;
  logic       project_mode;
  logic       list_active;
  logic [6:0] list_round;
  logic       list_w;
  logic [2:0] list_index;
  logic [3:0] list_step;
  logic [1:0] list_signal;
  task_t      list_task;
  logic       list_advance;

  always_comb begin
    list_task = '0;
    if (project_mode) begin
      list_task.kind         = TASK_MAC;
      list_task.lag          = 4'(list_step * LANES + (list_step[0] ? LANES - 1 - LANE : LANE));
      list_task.row          = signal_rows[list_signal];
      list_task.first_of_lag = list_signal == 2'd0;
      list_task.last_of_lag  = {1'b0, list_signal} == signal_count - 3'd1;
    end else begin
      list_task.kind  = list_w ? TASK_W : TASK_A;
      list_task.round = list_round;
      list_task.pair  = 3'(LANE + LANES * list_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || detection_start) begin
      jacobi_mode  <= 1'b0;
      project_mode <= 1'b0;
      list_active  <= 1'b0;
      list_round   <= '0;
      list_w       <= 1'b0;
      list_index   <= '0;
      list_step    <= '0;
      list_signal  <= '0;
    end else if (jacobi_start) begin
      jacobi_mode <= 1'b1;
      list_active <= 1'b1;
    end else if (project_start) begin
      jacobi_mode  <= 1'b0;
      project_mode <= 1'b1;
      list_active  <= 1'b1;
    end else if (list_advance && project_mode) begin
      if ({1'b0, list_signal} == signal_count - 3'd1) begin
        list_signal <= '0;
        list_step   <= list_step + 4'd1;
        if (list_step == 4'(STEPS - 1)) begin
          list_active <= 1'b0;
        end
      end else begin
        list_signal <= list_signal + 2'd1;
      end
    end else if (list_advance) begin
      if (list_index == 3'(PAIRS - 1)) begin
        list_index <= '0;
        list_w     <= !list_w;
        if (list_w) begin
          list_round <= list_round + 7'd1;
          if (list_round == 7'd65) begin
            list_active <= 1'b0;
          end
        end
      end else begin
        list_index <= list_index + 3'd1;
      end
    end
  end

  // buffers
  buffer_state_t [1:0] state;
  task_t [1:0]         buffer_task;
  target_t [1:0]       target_p;
  target_t [1:0]       target_q;
  logic [1:0]          pending_p;
  logic [1:0]          pending_q;
  logic                load_pointer;
  logic                issue_pointer;
  logic                write_pointer;

  // reads
  logic read_allowed;

  always_comb begin
    case (list_task.kind)
      TASK_A:  read_allowed = a_rows_ready == list_task.round;
      TASK_W:  read_allowed = w_rounds_ready == list_task.round;
      default: read_allowed = 1'b1;
    endcase
    read_request = list_active && state[load_pointer] == BUFFER_FREE && read_allowed;
    read_buffer  = load_pointer;
    case (list_task.kind)
      TASK_A:  read_word = {2'b00, list_task.round[0], list_task.pair};
      TASK_W:  read_word = {2'b01, list_task.round[0], list_task.pair};
      default: read_word = {2'b01, 1'b0, list_task.row < 4'd6 ? list_task.row[2:0] : 3'(4'd11 - list_task.row)};
    endcase
  end

  assign list_advance = read_request && read_grant;

  // stream and lane loads
  logic stream_beat;

  assign stream_beat = build && read_valid && read_kind == READ_SEQUENCE && read_tag[17];
  assign load_valid  = stream_beat || (read_valid && read_kind == READ_LANE && read_tag[2:1] == 2'(LANE));
  assign load_buffer = stream_beat ? 1'b0 : read_tag[0];

  // issue
  logic       issue_active;
  logic [4:0] issue_count;
  task_t      issue_task;
  logic [4:0] issue_length;
  logic [4:0] issue_index;
  logic       issue_start;
  logic       issue_hazard;
  logic       issue_now;
  logic       issue_last;
  logic       lag_in_flight;

  assign issue_task = buffer_task[issue_pointer];

  // the first operation may go in the cycle that the buffer loads, because
  // the lane reads its operands a cycle later
  logic issue_loading;

  assign issue_loading = state[issue_pointer] == BUFFER_WAIT && load_valid && !stream_beat
                      && load_buffer == issue_pointer;

  always_comb begin
    case (issue_task.kind)
      TASK_A:  issue_length = 5'd24;
      TASK_W:  issue_length = 5'd12;
      default: issue_length = 5'(5'd12 - {1'b0, issue_task.lag});
    endcase
    issue_start = !issue_active
               && (jacobi_mode || project_mode)
               && (state[issue_pointer] == BUFFER_READY || issue_loading)
               && (issue_task.kind != TASK_A || op_round == issue_task.round);
    issue_index  = issue_active ? issue_count : 5'd0;
    issue_last   = issue_index == issue_length - 5'd1;
    issue_hazard = issue_task.kind == TASK_MAC && issue_task.last_of_lag && issue_last
                && (result_pending || lag_in_flight);
    issue_now    = (issue_active || issue_start) && !issue_hazard;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || detection_start) begin
      issue_active  <= 1'b0;
      issue_count   <= '0;
      issue_pointer <= 1'b0;
    end else if (issue_now) begin
      if (issue_last) begin
        issue_active  <= 1'b0;
        issue_count   <= '0;
        issue_pointer <= !issue_pointer;
      end else begin
        issue_active <= 1'b1;
        issue_count  <= issue_index + 5'd1;
      end
    end
  end

  // operation fields
  logic [3:0] pair_m;
  logic [3:0] column_p;
  logic [3:0] column_q;
  logic [3:0] lag_x;
  logic [3:0] lag_y;
  logic       half;
  logic [4:0] select1;
  logic [4:0] select2;
  logic [4:0] select3;
  logic [4:0] select4;
  logic       negate2;
  logic       negate4;
  logic       subtract2;

  // element vector e[n]: (w[n], w[6+n]) for n < 6, (w[11-n], -w[17-n]) above
  function automatic logic [3:0] real_column(input logic [3:0] n);
    return n < 4'd6 ? n : 4'd11 - n;
  endfunction

  function automatic logic [3:0] imaginary_column(input logic [3:0] n);
    return n < 4'd6 ? n + 4'd6 : 4'(5'd17 - {1'b0, n});
  endfunction

  always_comb begin
    pair_m    = 4'(issue_index >> 1);
    column_p  = '0;
    column_q  = '0;
    lag_x     = issue_index[3:0] + issue_task.lag;
    lag_y     = issue_index[3:0];
    half      = issue_task.row >= 4'd6;
    select3   = '0;
    select4   = '0;
    negate2   = 1'b0;
    negate4   = 1'b1;
    subtract2 = 1'b0;
    angle_set  = issue_task.round[0];
    angle_pair = issue_task.pair;
    case (issue_task.kind)
      TASK_A: begin
        if (issue_index < 5'd12) begin
          column_p = position(positions, pair_m);
          column_q = position(positions, 4'd11 - pair_m);
          select1  = {1'b0, issue_index[0] ? column_q : column_p};
          select2  = {1'b1, issue_index[0] ? column_q : column_p};
        end else begin
          pair_m     = 4'((issue_index - 5'd12) >> 1);
          column_p   = position(positions, pair_m);
          column_q   = position(positions, 4'd11 - pair_m);
          select1    = {issue_index[0], column_p};
          select2    = {issue_index[0], column_q};
          angle_pair = pair_m[2:0];
        end
      end
      TASK_W: begin
        select1 = {1'b0, issue_index[3:0]};
        select2 = {1'b1, issue_index[3:0]};
      end
      default: begin
        select1   = {half, real_column(lag_x)};
        select2   = {half, imaginary_column(lag_x)};
        select3   = {half, real_column(lag_y)};
        select4   = {half, imaginary_column(lag_y)};
        negate2   = (lag_x >= 4'd6) != (lag_y >= 4'd6);
        negate4   = !negate2;
        subtract2 = lag_x < 4'd6;
      end
    endcase
  end

  // operation register; build operations come from the stream
  logic [2:0] stream_pair;
  logic [3:0] stream_column;

  assign stream_pair   = 3'(LANE + LANES * read_tag[15:13]);
  assign stream_column = read_tag[12:9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= stream_beat || issue_now;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_beat) begin
      op_kind      <= read_tag[16] ? KIND_ROW : KIND_DIAG;
      op_buffer    <= 1'b0;
      op_pair      <= stream_pair;
      op_negate2   <= 1'b0;
      op_negate4   <= 1'b0;
      op_subtract1 <= 1'b0;
      op_subtract2 <= 1'b0;
      op_first     <= read_tag[8];
      op_last      <= read_tag[7];
      op_lag0      <= 1'b0;
      op_end       <= 1'b0;
      op_column    <= stream_column;
      if (read_tag[16]) begin
        op_select1 <= {1'b0, stream_column};
        op_select2 <= {1'b1, stream_column};
        op_select3 <= {1'b0, stream_column};
        op_select4 <= {1'b1, stream_column};
      end else begin
        op_select1 <= {2'b00, stream_pair};
        op_select2 <= {2'b10, stream_pair};
        op_select3 <= {1'b0, 4'd11 - {1'b0, stream_pair}};
        op_select4 <= {1'b1, 4'd11 - {1'b0, stream_pair}};
      end
    end else if (issue_now) begin
      op_kind      <= issue_task.kind == TASK_MAC ? KIND_MAC : KIND_ROT;
      op_buffer    <= issue_pointer;
      op_select1   <= select1;
      op_select2   <= select2;
      op_select3   <= select3;
      op_select4   <= select4;
      op_pair      <= issue_task.pair;
      op_cos       <= angle_cos;
      op_sin       <= angle_sin;
      op_negate2   <= negate2;
      op_negate4   <= negate4;
      op_subtract1 <= 1'b1;
      op_subtract2 <= subtract2;
      op_first     <= issue_task.first_of_lag && issue_index == 5'd0;
      op_last      <= issue_task.last_of_lag && issue_last;
      op_lag0      <= issue_task.lag == 4'd0;
      op_end       <= issue_last;
      op_column    <= '0;
    end
  end

  // an angle of another round would be stale
  always_ff @(posedge clk) begin
    if (rst_n && issue_now && issue_task.kind != TASK_MAC) begin
      stale_angle: assert (angle_round == issue_task.round);
    end
  end

  // next positions of pair k: k -> k+1 (0 stays), 11-k -> 12-k (11 -> 1)
  function automatic target_t next_target(input logic w_rows, input logic odd_round,
                                          input logic [2:0] pair, input logic second);
    target_t    result;
    logic [3:0] next;
    if (!second) begin
      next = (pair == 3'd0) ? 4'd0 : {1'b0, pair} + 4'd1;
    end else begin
      next = (pair == 3'd0) ? 4'd1 : 4'd12 - {1'b0, pair};
    end
    result.odd  = next >= 4'd6;
    result.word = {1'b0, w_rows, !odd_round, 3'(next >= 4'd6 ? 4'd11 - next : next)};
    return result;
  endfunction

  // writes of the oldest finished task, or of a covariance row pair
  logic       build_even_pending;
  logic       build_odd_pending;
  logic [2:0] build_pair;
  logic       use_p_even;
  logic       use_p_odd;
  logic       writing;

  assign writing   = state[write_pointer] == BUFFER_WRITE;
  assign use_p_even = pending_p[write_pointer] && !target_p[write_pointer].odd;
  assign use_p_odd  = pending_p[write_pointer] && target_p[write_pointer].odd;

  always_comb begin
    even_request = 1'b0;
    odd_request  = 1'b0;
    even_word    = '0;
    odd_word     = '0;
    if (build_even_pending || build_odd_pending) begin
      even_request = build_even_pending;
      odd_request  = build_odd_pending;
      even_word    = {3'b000, build_pair};
      odd_word     = {3'b000, build_pair};
    end else if (writing) begin
      even_request = use_p_even || (pending_q[write_pointer] && !target_q[write_pointer].odd);
      odd_request  = use_p_odd || (pending_q[write_pointer] && target_q[write_pointer].odd);
      even_word    = use_p_even ? target_p[write_pointer].word : target_q[write_pointer].word;
      odd_word     = use_p_odd ? target_p[write_pointer].word : target_q[write_pointer].word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_even_source <= '0;
      write_odd_source  <= '0;
    end else begin
      if (even_grant) begin
        write_even_source <= (build_even_pending || build_odd_pending) ? 2'd2 : {write_pointer, !use_p_even};
      end
      if (odd_grant) begin
        write_odd_source <= (build_even_pending || build_odd_pending) ? 2'd3 : {write_pointer, !use_p_odd};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || detection_start) begin
      build_even_pending <= 1'b0;
      build_odd_pending  <= 1'b0;
      build_pair         <= 3'(LANE);
    end else if (build && column_valid && column == 4'd11) begin
      build_even_pending <= 1'b1;
      build_odd_pending  <= 1'b1;
    end else begin
      if (even_grant && build_even_pending) begin
        build_even_pending <= 1'b0;
      end
      if (odd_grant && build_odd_pending) begin
        build_odd_pending <= 1'b0;
      end
      if ((even_grant || !build_even_pending) && (odd_grant || !build_odd_pending)
          && (build_even_pending || build_odd_pending)) begin
        build_pair <= build_pair + 3'(LANES);
      end
    end
  end

  // buffer states
  logic [1:0] p_done;
  logic [1:0] q_done;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      p_done[b] = !pending_p[b];
      q_done[b] = !pending_q[b];
      if (writing && !build_even_pending && !build_odd_pending && write_pointer == 1'(b)) begin
        if ((even_grant && use_p_even) || (odd_grant && use_p_odd)) begin
          p_done[b] = 1'b1;
        end
        if ((even_grant && !use_p_even) || (odd_grant && !use_p_odd)) begin
          q_done[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || detection_start) begin
      state         <= {BUFFER_FREE, BUFFER_FREE};
      pending_p     <= '0;
      pending_q     <= '0;
      load_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (list_advance) begin
        state[load_pointer]       <= BUFFER_WAIT;
        buffer_task[load_pointer] <= list_task;
        load_pointer              <= !load_pointer;
      end
      if (load_valid && !stream_beat) begin
        state[load_buffer] <= BUFFER_READY;
      end
      if (issue_now && !issue_active) begin
        state[issue_pointer] <= BUFFER_RUN;
      end
      if (issue_now && issue_last) begin
        state[issue_pointer] <= issue_task.kind == TASK_MAC ? BUFFER_FREE : BUFFER_FLIGHT;
      end
      if (task_end) begin
        state[task_end_buffer]     <= BUFFER_WRITE;
        pending_p[task_end_buffer] <= 1'b1;
        pending_q[task_end_buffer] <= 1'b1;
        target_p[task_end_buffer]  <= next_target(buffer_task[task_end_buffer].kind == TASK_W,
                                                  buffer_task[task_end_buffer].round[0],
                                                  buffer_task[task_end_buffer].pair, 1'b0);
        target_q[task_end_buffer]  <= next_target(buffer_task[task_end_buffer].kind == TASK_W,
                                                  buffer_task[task_end_buffer].round[0],
                                                  buffer_task[task_end_buffer].pair, 1'b1);
      end
      if (writing && !build_even_pending && !build_odd_pending) begin
        pending_p[write_pointer] <= !p_done[write_pointer];
        pending_q[write_pointer] <= !q_done[write_pointer];
        if (p_done[write_pointer] && q_done[write_pointer]) begin
          state[write_pointer] <= BUFFER_FREE;
          write_pointer        <= !write_pointer;
        end
      end
    end
  end

  // projector results
  logic [3:0] flight_lag;

  always_ff @(posedge clk) begin
    if (!rst_n || detection_start) begin
      lag_in_flight  <= 1'b0;
      result_pending <= 1'b0;
      result_lag     <= '0;
      flight_lag     <= '0;
    end else begin
      if (issue_now && issue_task.kind == TASK_MAC && issue_task.last_of_lag && issue_last) begin
        lag_in_flight <= 1'b1;
        flight_lag    <= issue_task.lag;
      end
      if (project_mode && result_valid) begin
        lag_in_flight  <= 1'b0;
        result_pending <= 1'b1;
        result_lag     <= flight_lag;
      end else if (result_taken) begin
        result_pending <= 1'b0;
      end
    end
  end

endmodule
