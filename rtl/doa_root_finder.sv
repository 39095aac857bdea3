// Root finder: takes a full coefficient page, roots the degree-22 polynomial
// with 15 Durand-Kerner iterations and a last Newton iteration, selects up to
// K of the roots whose Newton step was small and hands their angle sines to
// the packer. The load
// reads the descriptor and the coefficients for the leading-coefficient floor
// while a preload pass writes the starting circle. Each iteration then takes
// 518 cycles, 23 rounds of 22 roots and 12 cycles for the last updates to
// reach memory, after which selection and the sines need about 200 more.
module doa_root_finder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic             coef_ready,
  input  logic             coef_we,
  input  logic [6:0]       coef_addr,
  input  logic [63:0]      coef_data,
  input  logic             coef_done,

  output logic [1:0]       coefm_ce,
  output logic [1:0]       coefm_we,
  output logic [1:0][6:0]  coefm_addr,
  output logic [1:0][63:0] coefm_wd,
  input  logic [1:0][63:0] coefm_rd,

  output logic [1:0]       rootm_ce,
  output logic [1:0]       rootm_we,
  output logic [1:0][4:0]  rootm_addr,
  output logic [1:0][45:0] rootm_wd,
  input  logic [1:0][45:0] rootm_rd,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_header,
  output logic [63:0]      out_angles,
  output logic             busy
);

  `include "doa_constants.svh"

  localparam logic [7:0] BAD_COUNT = 8'h01;
  localparam logic [7:0] ZERO_COV = 8'h02;
  localparam logic [7:0] FLOOR = 8'h04;
  localparam logic [7:0] FEW_ROOTS = 8'h08;

  localparam int PASSES = 16;
  localparam int GAP = 12;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN,
    SELECT,
    SINE,
    OUTPUT
  } state_t;

  state_t state;

  // clock gates for the iteration datapath and for selection and sines
  logic iteration_enable;
  logic finish_enable;
  logic iteration_clk;
  logic finish_clk;

  assign iteration_enable = !rst_n || (state == LOAD) || (state == RUN) || (state == DRAIN);
  assign finish_enable = !rst_n || ((state != IDLE) && (state != OUTPUT));

  doa_clock_gate u_gate_iteration (
    .clk     (clk),
    .enable  (iteration_enable),
    .test_en (scan_en),
    .gclk    (iteration_clk)
  );

  doa_clock_gate u_gate_finish (
    .clk     (clk),
    .enable  (finish_enable),
    .test_en (scan_en),
    .gclk    (finish_clk)
  );

  // coefficient pages
  // The engine fills page write_page while the root finder reads read_page.
  logic [1:0] page_full;
  logic       write_page;
  logic       read_page;
  logic       page_free;
  logic [1:0] page_full_next;
  logic       write_page_next;

  always_comb begin
    page_full_next = page_full;
    write_page_next = write_page;
    if (coef_done) begin
      page_full_next[write_page] = 1'b1;
      write_page_next = !write_page;
    end
    if (page_free) begin
      page_full_next[read_page] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_full <= 2'b00;
      write_page <= 1'b0;
      read_page <= 1'b0;
      coef_ready <= 1'b0;
    end else begin
      page_full <= page_full_next;
      write_page <= write_page_next;
      if (page_free) begin
        read_page <= !read_page;
      end
      coef_ready <= !page_full_next[write_page_next] && !coef_done;
    end
  end

  // pass sequencer
  // A pass is rounds 0 to 22 of 22 slots and a gap of GAP slots (round 23).
  // The preload pass runs round 22 alone and writes the starting circle.
  logic       preloading;
  logic [3:0] pass;
  logic [4:0] round;
  logic [4:0] slot;
  logic       sequencing;
  logic       pass_end;
  logic [5:0] load_step;

  assign sequencing = (state == LOAD) || (state == RUN);
  assign pass_end = (round == 5'd23) && (slot == 5'(GAP - 1));

  // coefficient reads of the load and of each round
  logic       coef_read;
  logic [6:0] coef_read_addr;

  always_comb begin
    coef_read = 1'b0;
    coef_read_addr = 7'd0;
    if (state == LOAD) begin
      if (load_step == 6'd0) begin
        coef_read = 1'b1;
        coef_read_addr = 7'd32;
      end else if (load_step <= 6'd23) begin
        coef_read = 1'b1;
        coef_read_addr = 7'(load_step - 6'd1);
      end else if (load_step == 6'd24) begin
        coef_read = 1'b1;
        coef_read_addr = 7'd21;
      end
    end else if (state == RUN && slot == 5'd6) begin
      if (round <= 5'd20) begin
        coef_read = 1'b1;
        coef_read_addr = 7'(5'd20 - round);
      end else if (round == 5'd22 && pass != 4'(PASSES - 1)) begin
        coef_read = 1'b1;
        coef_read_addr = 7'd21;
      end
    end
  end

  always_comb begin
    coefm_ce = 2'b00;
    coefm_we = 2'b00;
    coefm_addr[0] = coef_addr;
    coefm_addr[1] = coef_addr;
    coefm_wd[0] = coef_data;
    coefm_wd[1] = coef_data;
    if (coef_we) begin
      coefm_ce[write_page] = 1'b1;
      coefm_we[write_page] = 1'b1;
    end
    if (coef_read) begin
      coefm_ce[read_page] = 1'b1;
      coefm_addr[read_page] = coef_read_addr;
    end
  end

  // coefficient words, registered and normalised
  logic        raw_page;
  logic        raw_read;
  logic [63:0] coef_raw;
  logic signed [23:0] norm_re;
  logic signed [23:0] norm_im;
  logic signed [9:0]  norm_exp;
  logic signed [23:0] coef_re;
  logic signed [23:0] coef_im;
  logic signed [9:0]  coef_exp;

  always_ff @(posedge iteration_clk) begin
    raw_page <= read_page;
    raw_read <= coef_read;
    if (raw_read) begin
      coef_raw <= coefm_rd[raw_page];
    end
    coef_re <= norm_re;
    coef_im <= norm_im;
    coef_exp <= norm_exp;
  end

  doa_cfloat_norm #(
    .WIDTH (32)
  ) u_norm_coef (
    .in_re   (coef_raw[31:0]),
    .in_im   (coef_raw[63:32]),
    .in_exp  (-12'sd26),
    .out_re  (norm_re),
    .out_im  (norm_im),
    .out_exp (norm_exp)
  );

  // descriptor
  logic [15:0] tag;
  logic [2:0]  count;
  logic [7:0]  status;
  logic [7:0]  block_exp;
  logic        descriptor_bad;

  assign descriptor_bad = (coef_raw[31:24] & (BAD_COUNT | ZERO_COV)) != 8'h00;

  always_ff @(posedge clk) begin
    if (state == LOAD && load_step == 6'd2) begin
      tag <= coef_raw[15:0];
      count <= coef_raw[18:16];
      status <= coef_raw[31:24];
      block_exp <= coef_raw[39:32];
    end
  end

  // largest exponent and the floored leading coefficient
  logic               seen_any;
  logic signed [9:0]  max_exp;
  logic signed [23:0] lead_re;
  logic signed [23:0] lead_im;
  logic signed [9:0]  lead_exp;
  logic signed [23:0] floor_re;
  logic signed [23:0] floor_im;
  logic signed [9:0]  floor_exp;
  logic               floored;
  logic signed [11:0] floor_limit;
  logic               lead_zero;
  logic [3:0]         floor_drop;
  logic [3:0]         floor_level;
  logic               floor_update;

  // The floor damps the first steps from the starting circle, and is lowered
  // by one octave every FLOOR_STEP passes so that the last passes take the
  // full Durand-Kerner step.
  assign floor_level = (state == LOAD) ? 4'd0 : floor_drop + 4'd1;
  assign floor_limit = 12'(max_exp) - 12'(FLOOR_SHIFT) - 12'(floor_level);
  assign lead_zero = (lead_re == 24'sd0) && (lead_im == 24'sd0);
  assign floor_update = (state == LOAD) ? (load_step == 6'd27) :
                        (state == RUN && pass_end && pass != 4'(PASSES - 1) &&
                         4'((pass + 4'd1) % 4'(FLOOR_STEP)) == 4'd0);

  always_ff @(posedge iteration_clk) begin
    if (state == LOAD) begin
      if (load_step == 6'd3) begin
        seen_any <= 1'b0;
      end
      if (load_step >= 6'd4 && load_step <= 6'd26) begin
        if ((coef_re != 24'sd0 || coef_im != 24'sd0) && (!seen_any || coef_exp > max_exp)) begin
          max_exp <= coef_exp;
          seen_any <= 1'b1;
        end
      end
      if (load_step == 6'd26) begin
        lead_re <= coef_re;
        lead_im <= coef_im;
        lead_exp <= coef_exp;
      end
    end
    if (floor_update) begin
      floor_drop <= floor_level;
      if (lead_zero) begin
        floor_re <= 24'sd2097152;
        floor_im <= 24'sd0;
        floor_exp <= floor_limit[9:0];
        floored <= 1'b1;
      end else if (12'(lead_exp) < floor_limit) begin
        floor_re <= lead_re;
        floor_im <= lead_im;
        floor_exp <= floor_limit[9:0];
        floored <= 1'b1;
      end else begin
        floor_re <= lead_re;
        floor_im <= lead_im;
        floor_exp <= lead_exp;
        floored <= 1'b0;
      end
    end
  end

  // iteration datapath
  logic [21:0]        near_flags;
  logic [21:0]        circle_flags;
  logic [21:0]        settled_flags;
  logic               new_settled;
  logic [1:0]         iteration_ce;
  logic [1:0]         iteration_we;
  logic [4:0]         iteration_addr [2];
  logic [45:0]        iteration_wdata;
  logic [45:0]        iteration_rdata [2];
  logic               new_valid;
  logic [4:0]         new_slot;
  logic signed [22:0] new_re;
  logic signed [22:0] new_im;

  assign iteration_rdata[0] = rootm_rd[0];
  assign iteration_rdata[1] = rootm_rd[1];

  doa_root_iteration #(
    .START_RE (START_RE),
    .START_IM (START_IM),
    .TOL_STEP (TOL_STEP)
  ) u_iteration (
    .clk           (iteration_clk),
    .rst_n         (rst_n),
    .issue_active  (sequencing && round <= 5'd22),
    .issue_preload (preloading),
    .issue_parity  (preloading || pass[0]),
    .issue_newton  (!preloading && pass == 4'(PASSES - 1)),
    .issue_round   (round),
    .issue_slot    (slot),
    .lead_re       (lead_re),
    .lead_im       (lead_im),
    .lead_exp      (lead_exp),
    .floor_re      (floor_re),
    .floor_im      (floor_im),
    .floor_exp     (floor_exp),
    .coef_re       (coef_re),
    .coef_im       (coef_im),
    .coef_exp      (coef_exp),
    .near_flags    (near_flags),
    .mem_ce        (iteration_ce),
    .mem_we        (iteration_we),
    .mem_addr      (iteration_addr),
    .mem_wdata     (iteration_wdata),
    .mem_rdata     (iteration_rdata),
    .new_valid     (new_valid),
    .new_slot      (new_slot),
    .new_re        (new_re),
    .new_im        (new_im),
    .new_settled   (new_settled)
  );

  // sum of squares, shared by the radius tests and the selection
  logic signed [23:0] square_x;
  logic signed [23:0] square_y;
  logic signed [23:0] select_x;
  logic signed [23:0] select_y;
  logic               square_beyond;
  logic [34:0]        square_sum;

  assign square_x = (state == SELECT) ? select_x : 24'(new_re);
  assign square_y = (state == SELECT) ? select_y : 24'(new_im);

  doa_sum_squares u_squares (
    .clk    (finish_clk),
    .x      (square_x),
    .y      (square_y),
    .beyond (square_beyond),
    .sum    (square_sum)
  );

  // radius and settled flags of each new estimate
  logic [2:0] flag_valid;
  logic [4:0] flag_slot [3];
  logic [2:0] flag_settled;

  always_ff @(posedge finish_clk) begin
    flag_valid <= {flag_valid[1:0], new_valid && sequencing};
    flag_slot[0] <= new_slot;
    flag_slot[1] <= flag_slot[0];
    flag_slot[2] <= flag_slot[1];
    flag_settled <= {flag_settled[1:0], new_settled};
    if (flag_valid[2]) begin
      settled_flags[flag_slot[2]] <= flag_settled[2];
      near_flags[flag_slot[2]] <= !square_beyond && (square_sum < 35'h4_0000_0000);
      circle_flags[flag_slot[2]] <= !square_beyond && (square_sum >= 35'h1_0000_0000 - 35'(TOL_CIRCLE)) &&
                                    (square_sum <= 35'h1_0000_0000 + 35'(TOL_INSIDE));
    end
  end

  // final estimates as read back for selection and sines
  logic               final_read;
  logic [4:0]         final_addr;
  logic signed [22:0] final_re;
  logic signed [22:0] final_im;

  always_ff @(posedge finish_clk) begin
    final_re <= rootm_rd[0][45:23];
    final_im <= rootm_rd[0][22:0];
  end

  // root memory ports
  always_comb begin
    rootm_ce = 2'b00;
    rootm_we = 2'b00;
    rootm_addr[0] = final_addr;
    rootm_addr[1] = iteration_addr[1];
    rootm_wd[0] = iteration_wdata;
    rootm_wd[1] = iteration_wdata;
    if (sequencing) begin
      rootm_ce = iteration_ce;
      rootm_we = iteration_we;
      rootm_addr[0] = iteration_addr[0];
    end else if (final_read) begin
      rootm_ce[0] = 1'b1;
    end
  end

  // selection
  logic       select_start;
  logic       select_read;
  logic [4:0] select_addr;
  logic       select_done;
  logic [2:0] chosen;
  logic [4:0] chosen_index [4];

  doa_root_select #(
    .TOL_MERGE (TOL_MERGE)
  ) u_select (
    .clk           (finish_clk),
    .rst_n         (rst_n),
    .start         (select_start),
    .count         (count),
    .circle_flags  (circle_flags & settled_flags),
    .read_en       (select_read),
    .read_addr     (select_addr),
    .read_re       (final_re),
    .read_im       (final_im),
    .square_x      (select_x),
    .square_y      (select_y),
    .square_beyond (square_beyond),
    .square_sum    (square_sum),
    .done          (select_done),
    .chosen        (chosen),
    .chosen_index  (chosen_index)
  );

  // sines
  logic               sine_start;
  logic               sine_done;
  logic signed [15:0] sine;
  logic [1:0]         angle_index;
  logic [2:0]         sine_wait;
  logic               sine_read;

  doa_sine_cordic #(
    .ATANPI (ATANPI)
  ) u_sine (
    .clk   (finish_clk),
    .rst_n (rst_n),
    .start (sine_start),
    .z_re  (final_re),
    .z_im  (final_im),
    .done  (sine_done),
    .sine  (sine)
  );

  assign final_read = (state == SELECT) ? select_read : sine_read;
  assign final_addr = (state == SELECT) ? select_addr : chosen_index[angle_index];
  assign sine_start = (state == SINE) && (sine_wait == 3'd3);

  // control
  logic [3:0] drain_step;
  logic       skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      out_valid <= 1'b0;
      page_free <= 1'b0;
      preloading <= 1'b0;
      pass <= 4'd0;
      round <= 5'd0;
      slot <= 5'd0;
      load_step <= 6'd0;
      select_start <= 1'b0;
      sine_read <= 1'b0;
      sine_wait <= 3'd0;
      angle_index <= 2'd0;
      drain_step <= 4'd0;
      skip <= 1'b0;
    end else begin
      page_free <= 1'b0;
      select_start <= 1'b0;
      sine_read <= 1'b0;

      // slot and round counters
      if (sequencing) begin
        if (pass_end) begin
          slot <= 5'd0;
          round <= 5'd0;
        end else if (slot == 5'd21) begin
          slot <= 5'd0;
          round <= round + 5'd1;
        end else begin
          slot <= slot + 5'd1;
        end
      end

      case (state)
        IDLE: begin
          if (page_full[read_page]) begin
            state <= LOAD;
            busy <= 1'b1;
            load_step <= 6'd0;
            preloading <= 1'b1;
            round <= 5'd22;
            slot <= 5'd0;
          end
        end

        LOAD: begin
          if (load_step != 6'd63) begin
            load_step <= load_step + 6'd1;
          end
          // A bad descriptor ends the detection, after the preload roots
          // already issued have left the datapath.
          if (load_step == 6'd2 && descriptor_bad) begin
            page_free <= 1'b1;
            skip <= 1'b1;
            state <= DRAIN;
            drain_step <= 4'd0;
            out_header <= {24'd0, coef_raw[39:24], 5'd0, coef_raw[18:0]};
            out_angles <= 64'd0;
          end else if (pass_end) begin
            preloading <= 1'b0;
            pass <= 4'd0;
            state <= RUN;
          end
        end

        RUN: begin
          // the last coefficient read has returned by round 21
          if (pass == 4'(PASSES - 1) && round == 5'd21 && slot == 5'd0) begin
            page_free <= 1'b1;
          end
          if (pass_end) begin
            if (pass == 4'(PASSES - 1)) begin
              state <= DRAIN;
              skip <= 1'b0;
              drain_step <= 4'd0;
            end else begin
              pass <= pass + 4'd1;
            end
          end
        end

        // the last radius flags are written three cycles after the gap
        DRAIN: begin
          drain_step <= drain_step + 4'd1;
          if (skip && drain_step == 4'd15) begin
            state <= OUTPUT;
            out_valid <= 1'b1;
          end else if (!skip && drain_step == 4'd3) begin
            state <= SELECT;
            select_start <= 1'b1;
          end
        end

        SELECT: begin
          if (select_done) begin
            angle_index <= 2'd0;
            out_angles <= 64'd0;
            if (chosen == 3'd0) begin
              state <= OUTPUT;
              out_valid <= 1'b1;
            end else begin
              state <= SINE;
              sine_read <= 1'b1;
              sine_wait <= 3'd1;
            end
          end
        end

        SINE: begin
          if (sine_wait != 3'd0 && sine_wait != 3'd4) begin
            sine_wait <= sine_wait + 3'd1;
          end
          if (sine_done) begin
            // Keep the lane offset constant. Yosys turns a part-select write at
            // a variable offset into a read at a negative offset, which Verilator
            // evaluates wrongly in the netlist that Yosys writes back.
            for (int a = 0; a < 4; a++) begin
              if (2'(a) == angle_index) begin
                out_angles[16*a +: 16] <= sine;
              end
            end
            if (3'(angle_index) + 3'd1 == chosen) begin
              state <= OUTPUT;
              out_valid <= 1'b1;
            end else begin
              angle_index <= angle_index + 2'd1;
              sine_read <= 1'b1;
              sine_wait <= 3'd1;
            end
          end
        end

        OUTPUT: begin
          if (out_ready) begin
            out_valid <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (state == SELECT && select_done) begin
        out_header <= {24'd0, block_exp, status | (floored ? FLOOR : 8'h00) | ((chosen < count) ? FEW_ROOTS : 8'h00), 5'd0, count, tag};
      end
    end
  end

endmodule
