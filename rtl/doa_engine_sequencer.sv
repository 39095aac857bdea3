// Matrix engine sequencer.
// It takes a full matrix page, streams the subarray words to the lanes for the
// trace and then the rows of A0, reads the pivots of every round as soon as the
// scoreboard shows both rows of a pair written, advances the lanes' round once
// all six angles are in, sorts the final diagonal and writes the projector
// coefficients and the descriptor to the coefficient page.
module doa_engine_sequencer #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  output logic                    fill_ready,
  input  logic                    fill_done,
  input  logic [15:0]             fill_tag,
  input  logic [2:0]              fill_count,
  input  logic [7:0]              fill_status,
  output logic                    fill_page,
  output logic                    engine_page,
  output logic                    busy,

  input  logic                    coef_ready,
  output logic                    coef_we,
  output logic [6:0]              coef_addr,
  output logic [63:0]             coef_data,
  output logic                    coef_done,

  output logic                    detection_start,
  output logic                    build,
  output logic                    jacobi_start,
  output logic                    project_start,
  output logic [2:0]              signal_count,
  output logic [3:0][3:0]         signal_rows,
  output logic [6:0]              op_round,
  output logic [47:0]             positions,
  output logic [6:0]              a_rows_ready,
  output logic [6:0]              w_rounds_ready,
  output logic signed [6:0]       shift,
  input  logic                    trace_valid,
  input  logic [LANES-1:0][43:0]  lane_result1,
  input  logic [LANES-1:0][43:0]  lane_result2,
  input  logic [LANES-1:0]        lane_result_pending,
  input  logic [LANES-1:0][3:0]   lane_result_lag,
  output logic [LANES-1:0]        lane_result_taken,

  output logic                    pivot_request,
  output logic [5:0]              pivot_word,
  output logic [17:0]             pivot_tag,
  input  logic                    pivot_grant,
  output logic                    identity_request,
  output logic [5:0]              identity_word,
  input  logic                    identity_grant,
  output logic                    sequence_request,
  output logic [5:0]              sequence_word,
  output logic [17:0]             sequence_tag,
  input  logic                    sequence_grant,
  input  logic                    even_written,
  input  logic                    even_written_w,
  input  logic [2:0]              even_written_slot,
  input  logic                    odd_written,
  input  logic                    odd_written_w,
  input  logic [2:0]              odd_written_slot,
  input  logic                    read_valid,
  input  logic [1:0]              read_kind,
  input  logic [17:0]             read_tag,
  input  logic [215:0]            read_even,
  input  logic [215:0]            read_odd,

  output logic                    pivot_valid,
  output logic [17:0]             pivot_app,
  output logic [17:0]             pivot_aqq,
  output logic [17:0]             pivot_apq,
  output logic [2:0]              pivot_pair,
  output logic [6:0]              pivot_round_out,

  output logic                    angle_clear,
  output logic [6:0]              angle_query,
  input  logic                    angle_complete,

  output logic                    sort_clear,
  output logic                    sort_valid,
  output logic [17:0]             sort_value,
  output logic [3:0]              sort_index,
  input  logic [3:0][3:0]         sort_order
);

  `include "doa_constants.svh"

  localparam int PAIRS  = 6 / LANES;
  localparam int ROUNDS = 66;

  localparam logic [1:0] READ_PIVOT    = 2'd1;
  localparam logic [1:0] READ_SEQUENCE = 2'd2;

  localparam logic [7:0] BAD_COUNT = 8'h01;
  localparam logic [7:0] ZERO_COV  = 8'h02;

  localparam logic [6:0]  NO_ROUND = 7'h7f;
  localparam logic [47:0] IDENTITY_ORDER = 48'hba98_7654_3210;

  typedef enum logic [3:0] {
    IDLE,
    FINISH,
    DIAGONAL,
    DIAGONAL_WAIT,
    TRACE,
    EXPONENT,
    ROWS,
    JACOBI,
    SORT,
    PROJECT,
    DESCRIPTOR,
    DONE
  } state_t;

  state_t state;

  // P(r+1): P(r)[0], P(r)[11], P(r)[1] .. P(r)[10]
  function automatic logic [47:0] next_order(input logic [47:0] order);
    return {order[43:4], order[47:44], order[3:0]};
  endfunction

  // pages
  logic [1:0]        page_full;
  logic [1:0][15:0]  page_tag;
  logic [1:0][2:0]   page_count;
  logic [1:0][7:0]   page_status;
  logic              release_page;
  logic [1:0]        full_next;
  logic              fill_page_next;

  always_comb begin
    full_next      = page_full;
    fill_page_next = fill_page;
    if (fill_done) begin
      full_next[fill_page] = 1'b1;
      fill_page_next       = !fill_page;
    end
    if (release_page) begin
      full_next[engine_page] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_full  <= '0;
      fill_page  <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      page_full  <= full_next;
      fill_page  <= fill_page_next;
      fill_ready <= !fill_done && !full_next[fill_page_next];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      page_tag[fill_page]    <= fill_tag;
      page_count[fill_page]  <= fill_count;
      page_status[fill_page] <= fill_status;
    end
  end

  // detection descriptor
  logic [15:0] tag;
  logic [2:0]  count;
  logic [7:0]  status;
  logic        take;

  assign take = state == IDLE && page_full[engine_page];

  assign signal_count    = count;
  assign detection_start = take;
  assign angle_clear     = take;
  assign sort_clear      = take;

  // subarray stream
  logic [2:0] sort_read;
  logic [2:0] stream_pass;
  logic [3:0] stream_column;
  logic [3:0] stream_subarray;
  logic       stream_end;
  logic       stream_first;
  logic       stream_last;

  always_comb begin
    stream_end   = stream_subarray == 4'd12 && stream_pass == 3'(PAIRS - 1)
                && (state == DIAGONAL || stream_column == 4'd11);
    stream_first = (state == DIAGONAL) ? stream_subarray == 4'd0 && stream_pass == 3'd0
                                       : stream_subarray == 4'd0;
    stream_last  = (state == DIAGONAL) ? stream_end : stream_subarray == 4'd12;
  end

  assign sequence_word = (state == SORT) ? {3'b000, sort_read} : 6'd32 + {2'b00, stream_subarray};
  assign sequence_tag  = (state == SORT) ? {15'd0, sort_read}
                                         : {1'b1, state == ROWS, stream_pass, stream_column,
                                            stream_first, stream_last, 7'd0};

  always_ff @(posedge clk) begin
    if (!rst_n || take || (state == DIAGONAL && sequence_grant && stream_end)) begin
      stream_pass     <= '0;
      stream_column   <= '0;
      stream_subarray <= '0;
    end else if (sequence_grant && (state == DIAGONAL || state == ROWS)) begin
      if (stream_subarray != 4'd12) begin
        stream_subarray <= stream_subarray + 4'd1;
      end else begin
        stream_subarray <= '0;
        if (state == ROWS && stream_column != 4'd11) begin
          stream_column <= stream_column + 4'd1;
        end else begin
          stream_column <= '0;
          stream_pass   <= stream_pass + 3'd1;
        end
      end
    end
  end

  // trace from the lanes' diagonal sums, low and high halves summed apart
  logic [3:0]  trace_index;
  logic [24:0] trace_low;
  logic [24:0] trace_high;
  logic [43:0] trace_value;

  assign trace_value = trace_index[0] ? lane_result2[trace_index[3:1]] : lane_result1[trace_index[3:1]];

  always_ff @(posedge clk) begin
    if (state == DIAGONAL_WAIT) begin
      trace_index <= '0;
      trace_low   <= '0;
      trace_high  <= '0;
    end else if (state == TRACE) begin
      trace_index <= trace_index + 4'd1;
      trace_low   <= trace_low + {3'd0, trace_value[21:0]};
      trace_high  <= trace_high + {3'd0, trace_value[43:22]};
    end
  end

  // block exponent: n = bit length of T, sh = n - 17, one more if T >> sh > TRACE_MAX
  logic [2:0]        exponent_step;
  logic              exponent_done;
  logic [43:0]       trace;
  logic              trace_zero;
  logic [5:0]        trace_length;
  logic [16:0]       trace_mantissa;
  logic signed [6:0] exponent;

  assign exponent_done = exponent_step == 3'd4;

  always_ff @(posedge clk) begin
    if (state != EXPONENT) begin
      exponent_step <= '0;
    end else if (!exponent_done) begin
      exponent_step <= exponent_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    case (exponent_step)
      3'd0: begin
        trace <= {22'(trace_high + {22'd0, trace_low[24:22]}), trace_low[21:0]};
      end
      3'd1: begin
        trace_zero   <= trace == 44'd0;
        trace_length <= '0;
        for (int i = 0; i < 44; i++) begin
          if (trace[i]) begin
            trace_length <= 6'(i + 1);
          end
        end
      end
      3'd2: begin
        exponent <= 7'(trace_length) - 7'sd17;
        if (trace_length >= 6'd17) begin
          trace_mantissa <= 17'(trace >> (trace_length - 6'd17));
        end else begin
          trace_mantissa <= 17'(trace << (6'd17 - trace_length));
        end
      end
      3'd3: begin
        if (trace_mantissa > TRACE_MAX) begin
          exponent <= exponent + 7'sd1;
        end
      end
      default: begin
      end
    endcase
  end

  assign shift = exponent;

  logic [2:0] identity_count;
  logic       identity_done;
  logic       zero_found;

  assign zero_found = state == EXPONENT && exponent_done && identity_done && trace_zero;

  always_ff @(posedge clk) begin
    if (take) begin
      tag    <= page_tag[engine_page];
      count  <= page_count[engine_page];
      status <= page_status[engine_page];
    end else if (zero_found) begin
      status <= status | ZERO_COV;
    end
  end


  // identity rows of W

  assign identity_done    = identity_count == 3'd6;
  assign identity_request = (state == TRACE || state == EXPONENT) && !identity_done;
  assign identity_word    = 6'd16 + {3'd0, identity_count};

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      identity_count <= '0;
    end else if (identity_grant) begin
      identity_count <= identity_count + 3'd1;
    end
  end

  // pivot reads, scoreboard of written rows
  logic [6:0]  pivot_round;
  logic [47:0] pivot_order;
  logic [11:0] written;
  logic [11:0] written_next;
  logic [5:0]  issued;
  logic [5:0]  pair_ready;
  logic [2:0]  pair_choice;
  logic        all_issued;

  always_comb begin
    written_next = written;
    if (even_written && !even_written_w) begin
      written_next[{1'b0, even_written_slot}] = 1'b1;
    end
    if (odd_written && !odd_written_w) begin
      written_next[4'd11 - {1'b0, odd_written_slot}] = 1'b1;
    end
    pair_choice = '0;
    for (int k = 5; k >= 0; k--) begin
      pair_ready[k] = written[k] && written[11 - k] && !issued[k];
      if (pair_ready[k]) begin
        pair_choice = 3'(k);
      end
    end
  end

  assign pivot_request = pivot_round < 7'(ROUNDS) && |pair_ready;
  assign pivot_word    = {2'b00, pivot_round[0], pair_choice};
  assign pivot_tag     = {pair_choice, pivot_round, pivot_order[4*pair_choice +: 4],
                          pivot_order[4*(4'd11 - {1'b0, pair_choice}) +: 4]};
  assign all_issued    = (issued | (6'd1 << pair_choice)) == 6'h3f;

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      pivot_round  <= '0;
      pivot_order  <= IDENTITY_ORDER;
      written      <= '0;
      issued       <= '0;
      a_rows_ready <= NO_ROUND;
    end else begin
      written <= written_next;
      if (written_next == 12'hfff) begin
        a_rows_ready <= pivot_round;
      end
      if (pivot_grant) begin
        issued <= issued | (6'd1 << pair_choice);
        if (all_issued) begin
          pivot_round <= pivot_round + 7'd1;
          pivot_order <= next_order(pivot_order);
          written     <= '0;
          issued      <= '0;
        end
      end
    end
  end

  // writes of a round go to the rows of the round being read
  always_ff @(posedge clk) begin
    if (rst_n && pivot_grant && all_issued) begin
      no_write_at_round_change: assert (!(even_written && !even_written_w)
                                        && !(odd_written && !odd_written_w));
    end
  end

  // pivots to the angle unit
  logic [3:0] pivot_p;
  logic [3:0] pivot_q;

  assign pivot_p         = read_tag[7:4];
  assign pivot_q         = read_tag[3:0];
  assign pivot_valid     = read_valid && read_kind == READ_PIVOT;
  assign pivot_app       = read_even[18*pivot_p +: 18];
  assign pivot_apq       = read_even[18*pivot_q +: 18];
  assign pivot_aqq       = read_odd[18*pivot_q +: 18];
  assign pivot_pair      = read_tag[17:15];
  assign pivot_round_out = read_tag[14:8];

  // W rows written per round
  logic [3:0] w_count;
  logic [3:0] w_count_next;

  always_comb begin
    w_count_next = w_count;
    if (even_written && even_written_w) begin
      w_count_next = w_count_next + 4'd1;
    end
    if (odd_written && odd_written_w) begin
      w_count_next = w_count_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      w_count        <= '0;
      w_rounds_ready <= NO_ROUND;
    end else if (identity_grant && identity_count == 3'd5) begin
      w_rounds_ready <= '0;
    end else if (w_count_next == 4'd12) begin
      w_count        <= '0;
      w_rounds_ready <= w_rounds_ready + 7'd1;
    end else begin
      w_count <= w_count_next;
    end
  end

  // round of the lanes' A updates, once all six angles are in
  assign angle_query = op_round + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      op_round  <= NO_ROUND;
      positions <= IDENTITY_ORDER;
    end else if (angle_complete) begin
      op_round <= angle_query;
      if (op_round != NO_ROUND) begin
        positions <= next_order(positions);
      end
    end
  end

  // eigenvalue sort: diagonal of the final A, two entries a read
  logic       sort_spacing;
  logic [3:0] sort_inserted;
  logic       sort_second;
  logic [17:0] sort_held_value;
  logic [3:0]  sort_held_index;
  logic        sort_return;

  assign sort_return = read_valid && read_kind == READ_SEQUENCE && !read_tag[17];

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      sort_read     <= '0;
      sort_spacing  <= 1'b0;
      sort_inserted <= '0;
      sort_second   <= 1'b0;
    end else begin
      if (state == SORT && sequence_grant) begin
        sort_read <= sort_read + 3'd1;
      end
      sort_spacing <= state == SORT && sequence_grant;
      sort_second  <= sort_return;
      if (sort_valid) begin
        sort_inserted <= sort_inserted + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sort_return) begin
      sort_held_value <= read_odd[18*(4'd11 - {1'b0, read_tag[2:0]}) +: 18];
      sort_held_index <= 4'd11 - {1'b0, read_tag[2:0]};
    end
  end

  assign sort_valid  = sort_return || sort_second;
  assign sort_value  = sort_return ? read_even[18*read_tag[2:0] +: 18] : sort_held_value;
  assign sort_index  = sort_return ? {1'b0, read_tag[2:0]} : sort_held_index;
  assign signal_rows = sort_order;

  // sequencer reads: subarray stream and sort
  assign sequence_request = state == DIAGONAL || state == ROWS
                         || (state == SORT && sort_read != 3'd6 && !sort_spacing);

  // coefficient writer: b(11-l) = c(l), b(11+l) = conj(c(l))
  logic [3:0]  written_lags;
  logic        second_word;
  logic [3:0]  coefficient_lag;
  logic [31:0] coefficient_real;
  logic [31:0] coefficient_imaginary;
  logic [LANES-1:0] choose;

  // sat(S >> 7, 32) with the rounding half already in the sum
  function automatic logic [31:0] to_q5_26(input logic [36:0] value);
    if (value[36:31] != {6{value[31]}}) begin
      return value[36] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return value[31:0];
  endfunction

  always_comb begin
    choose = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_result_pending[i]) begin
        choose    = '0;
        choose[i] = 1'b1;
      end
    end
  end

  assign lane_result_taken = (state == PROJECT && !second_word) ? choose : '0;

  logic [36:0] chosen_result1;
  logic [36:0] chosen_result2;
  logic [3:0]  chosen_lag;

  always_comb begin
    chosen_result1 = '0;
    chosen_result2 = '0;
    chosen_lag     = '0;
    for (int i = 0; i < LANES; i++) begin
      if (choose[i]) begin
        chosen_result1 = lane_result1[i][43:7];
        chosen_result2 = lane_result2[i][43:7];
        chosen_lag     = lane_result_lag[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_we      <= 1'b0;
      coef_addr    <= '0;
      coef_done    <= 1'b0;
      second_word  <= 1'b0;
      written_lags <= '0;
    end else begin
      coef_we   <= 1'b0;
      coef_done <= 1'b0;
      if (take) begin
        written_lags <= '0;
      end
      if (state == PROJECT && second_word) begin
        coef_we     <= 1'b1;
        coef_addr   <= 7'd11 + {3'd0, coefficient_lag};
        second_word <= 1'b0;
      end else if (state == PROJECT && |choose) begin
        coef_we      <= 1'b1;
        coef_addr    <= 7'd11 - {3'd0, chosen_lag};
        second_word  <= chosen_lag != 4'd0;
        written_lags <= written_lags + 4'd1;
      end else if (state == DESCRIPTOR && coef_ready) begin
        coef_we   <= 1'b1;
        coef_addr <= 7'd32;
      end else if (state == DONE) begin
        coef_done <= 1'b1;
      end
    end
  end

  logic [7:0] descriptor_exponent;

  assign descriptor_exponent = (status & (BAD_COUNT | ZERO_COV)) != 8'd0 ? 8'd0 : {exponent[6], exponent};

  always_ff @(posedge clk) begin
    if (state == PROJECT && !second_word && |choose) begin
      coefficient_lag       <= chosen_lag;
      coefficient_real      <= to_q5_26(chosen_result1);
      coefficient_imaginary <= to_q5_26(chosen_result2);
      coef_data             <= {to_q5_26(chosen_result2), to_q5_26(chosen_result1)};
    end else if (state == PROJECT && second_word) begin
      coef_data <= {-coefficient_imaginary, coefficient_real};
    end else if (state == DESCRIPTOR) begin
      coef_data <= {24'd0, descriptor_exponent, status, 5'd0, count, tag};
    end
  end

  // detection states
  assign release_page = state == FINISH;
  assign build        = state == DIAGONAL || state == DIAGONAL_WAIT || state == TRACE
                     || state == EXPONENT || state == ROWS || state == JACOBI;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      busy          <= 1'b0;
      engine_page   <= 1'b0;
      jacobi_start  <= 1'b0;
      project_start <= 1'b0;
    end else begin
      jacobi_start  <= 1'b0;
      project_start <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            busy  <= 1'b1;
            state <= (page_status[engine_page] & BAD_COUNT) != 8'd0 ? DESCRIPTOR : DIAGONAL;
          end
        end
        DIAGONAL: begin
          if (sequence_grant && stream_end) begin
            state <= DIAGONAL_WAIT;
          end
        end
        DIAGONAL_WAIT: begin
          if (trace_valid) begin
            state <= TRACE;
          end
        end
        TRACE: begin
          if (trace_index == 4'(2 * LANES - 1)) begin
            state <= EXPONENT;
          end
        end
        EXPONENT: begin
          if (exponent_done && identity_done) begin
            state <= trace_zero ? DESCRIPTOR : ROWS;
          end
        end
        ROWS: begin
          if (sequence_grant && stream_end) begin
            state        <= JACOBI;
            jacobi_start <= 1'b1;
          end
        end
        JACOBI: begin
          if (a_rows_ready == 7'(ROUNDS)) begin
            state <= SORT;
          end
        end
        SORT: begin
          if (sort_inserted == 4'd12 && w_rounds_ready == 7'(ROUNDS) && coef_ready) begin
            state         <= PROJECT;
            project_start <= 1'b1;
          end
        end
        PROJECT: begin
          if (written_lags == 4'd12 && !second_word) begin
            state <= DESCRIPTOR;
          end
        end
        DESCRIPTOR: begin
          if (coef_ready) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= FINISH;
        end
        default: begin
          state       <= IDLE;
          busy        <= 1'b0;
          engine_page <= !engine_page;
        end
      endcase
    end
  end

endmodule
