// Root selection after the last iteration. The roots near the unit circle are
// visited in index order. Each one is read with every root kept so far, and
// the shared sum-of-squares unit returns its magnitude and its distances to
// them. A root with no kept root within the merge tolerance is kept and placed
// in a list of the four closest to the circle, where a later root goes after
// an equal one.
module doa_root_select #(
  parameter logic [31:0] TOL_MERGE = 32'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [2:0]         count,
  input  logic [21:0]        circle_flags,

  output logic               read_en,
  output logic [4:0]         read_addr,
  input  logic signed [22:0] read_re,
  input  logic signed [22:0] read_im,

  output logic signed [23:0] square_x,
  output logic signed [23:0] square_y,
  input  logic               square_beyond,
  input  logic [34:0]        square_sum,

  output logic               done,
  output logic [2:0]         chosen,
  output logic [4:0]         chosen_index [4]
);

  // read data returns three cycles after the request is set, and squarer
  // results three cycles after that
  localparam int READ_LATENCY = 3;
  localparam int SQUARE_LATENCY = 3;
  localparam int DECIDE = READ_LATENCY + SQUARE_LATENCY + 1;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT
  } state_t;

  state_t      state;
  logic        read_root;
  logic        merge_hit;
  logic [33:0] offset;
  logic [21:0] pending;
  logic [21:0] kept;
  logic [21:0] compare_left;
  logic [4:0]  root;
  logic [5:0]  issued;
  logic [5:0]  cycle;
  logic [2:0]  listed;

  // lowest set bit of a root mask
  function automatic logic [4:0] lowest(logic [21:0] mask);
    logic [4:0] index;
    index = 5'd0;
    for (int b = 21; b >= 0; b--) begin
      if (mask[b]) begin
        index = 5'(b);
      end
    end
    return index;
  endfunction

  // request side
  logic [21:0] below_root;

  assign below_root = kept & ((22'd1 << root) - 22'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      read_en <= 1'b0;
      read_root <= 1'b0;
    end else begin
      done <= 1'b0;
      read_en <= 1'b0;
      read_root <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            pending <= circle_flags;
            kept <= 22'd0;
            listed <= 3'd0;
            if (circle_flags == 22'd0) begin
              done <= 1'b1;
            end else begin
              state <= ISSUE;
              root <= lowest(circle_flags);
              issued <= 6'd0;
              cycle <= 6'd0;
            end
          end
        end

        ISSUE: begin
          // the root first, then each kept root below it
          read_en <= 1'b1;
          cycle <= cycle + 6'd1;
          if (issued == 6'd0) begin
            read_addr <= root;
            read_root <= 1'b1;
            compare_left <= below_root;
            issued <= 6'd1;
            if (below_root == 22'd0) begin
              state <= WAIT;
            end
          end else begin
            read_addr <= lowest(compare_left);
            compare_left <= compare_left & ~(22'd1 << lowest(compare_left));
            issued <= issued + 6'd1;
            if ((compare_left & (compare_left - 22'd1)) == 22'd0) begin
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          cycle <= cycle + 6'd1;
          if (cycle == issued + 6'(DECIDE - 1)) begin
            pending <= pending & ~(22'd1 << root);
            if (!merge_hit) begin
              kept <= kept | (22'd1 << root);
              if (listed != 3'd4) begin
                listed <= listed + 3'd1;
              end
            end
            if ((pending & ~(22'd1 << root)) == 22'd0) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= ISSUE;
              root <= lowest(pending & ~(22'd1 << root));
              issued <= 6'd0;
              cycle <= 6'd0;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // data side: the root is held and each neighbour is subtracted from it
  logic               returning;
  logic               first_back;
  logic signed [22:0] root_re;
  logic signed [22:0] root_im;
  logic [1:0]         back_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_delay <= 2'd0;
    end else begin
      back_delay <= {back_delay[0], read_root};
    end
  end

  assign first_back = back_delay[1];

  always_ff @(posedge clk) begin
    if (first_back) begin
      root_re <= read_re;
      root_im <= read_im;
    end
  end

  always_comb begin
    if (first_back) begin
      square_x = 24'(read_re);
      square_y = 24'(read_im);
    end else begin
      square_x = 24'(root_re) - 24'(read_re);
      square_y = 24'(root_im) - 24'(read_im);
    end
  end

  // results: the magnitude comes first, then one distance a cycle
  logic [SQUARE_LATENCY-1:0] first_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_result <= '0;
    end else begin
      first_result <= {first_result[SQUARE_LATENCY-2:0], first_back};
    end
  end

  assign returning = first_result[SQUARE_LATENCY-1];

  always_ff @(posedge clk) begin
    if (returning) begin
      offset <= (square_sum[33:0] >= 34'h1_0000_0000) ? square_sum[33:0] - 34'h1_0000_0000 :
                                                          34'h1_0000_0000 - square_sum[33:0];
      merge_hit <= 1'b0;
    end else if (!square_beyond && square_sum <= 35'(TOL_MERGE)) begin
      merge_hit <= 1'b1;
    end
  end

  // list of the four closest to the circle, decided with the merge
  logic [33:0] list_offset [4];
  logic        decide;
  logic [2:0]  place;

  assign decide = (state == WAIT) && (cycle == issued + 6'(DECIDE - 1)) && !merge_hit;

  always_comb begin
    place = 3'd0;
    for (int g = 0; g < 4; g++) begin
      if (3'(g) < listed && list_offset[g] <= offset) begin
        place = 3'(g + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      for (int g = 0; g < 4; g++) begin
        if (3'(g) == place) begin
          list_offset[g] <= offset;
          chosen_index[g] <= root;
        end else if (3'(g) > place && g > 0) begin
          list_offset[g] <= list_offset[g-1];
          chosen_index[g] <= chosen_index[g-1];
        end
      end
    end
  end

  assign chosen = (listed < count) ? listed : count;

endmodule
