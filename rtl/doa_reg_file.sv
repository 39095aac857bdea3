// Register file, clk_core half of the register port
//
// The request level is synchronised into the core clock, the address and data
// held by the register front are captured behind it, and the access is made one cycle later, only while
// the core is out of reset. The acknowledge level, the request synchroniser and
// the held read data are reset by the register-port reset alone, so a core reset
// neither loses an access nor repeats one that was already acknowledged.
module doa_reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        req_level,
  output logic        ack_level,
  input  logic        held_we,
  input  logic [9:0]  held_word,
  input  logic        held_data,
  output logic [31:0] core_rdata,

  output logic        ctrl_enable,
  input  logic [5:0]  queue_records,
  input  logic        front_busy,
  input  logic        engine_busy,
  input  logic        roots_busy,
  input  logic        result_pending,
  input  logic        drop_pulse,
  input  logic        sent_pulse,
  input  logic [15:0] sent_tag,
  input  logic [7:0]  sent_status
);

  localparam logic [31:0] BLOCK_ID = 32'h444F4101;
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_CTRL = 3'd1;
  localparam logic [2:0] ADDR_STATUS = 3'd2;
  localparam logic [2:0] ADDR_DROPPED = 3'd3;
  localparam logic [2:0] ADDR_RESULTS = 3'd4;
  localparam logic [2:0] ADDR_LAST = 3'd5;
  localparam logic [2:0] ADDR_ENGINE_MAX = 3'd6;
  localparam logic [2:0] ADDR_ROOTS_MAX = 3'd7;

  // request synchroniser
  logic req_sync;

  doa_sync u_req_sync (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .in_level  (req_level),
    .out_level (req_sync)
  );

  // handshake
  logic start;
  logic access;
  logic done;

  assign start = req_sync & ~ack_level & ~access;
  assign done = access & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ack_level <= 1'b0;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end else if (done) begin
      ack_level <= 1'b1;
    end
  end

  // The register front holds address and data from the rise of the request,
  // so they are captured here only behind the synchronised request.
  logic        capture_clk;
  logic        write_q;
  logic        decoded_q;
  logic [2:0]  index_q;
  logic        enable_q;

  doa_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (start),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= held_we;
    decoded_q <= held_word[9:3] == 7'd0;
    index_q <= held_word[2:0];
    enable_q <= held_data;
  end

  // write strobes
  logic write_ctrl;
  logic write_dropped;
  logic write_engine_max;
  logic write_roots_max;
  logic write_access;

  assign write_access = done & write_q & decoded_q;
  assign write_ctrl = write_access & (index_q == ADDR_CTRL);
  assign write_dropped = write_access & (index_q == ADDR_DROPPED);
  assign write_engine_max = write_access & (index_q == ADDR_ENGINE_MAX);
  assign write_roots_max = write_access & (index_q == ADDR_ROOTS_MAX);

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
    end else if (write_ctrl) begin
      ctrl_enable <= enable_q;
    end
  end

  // DROPPED
  logic [15:0] dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (write_dropped) begin
      dropped <= {15'd0, drop_pulse};
    end else if (drop_pulse & (dropped != COUNT_MAX)) begin
      dropped <= dropped + 16'd1;
    end
  end

  // RESULTS and LAST
  logic [31:0] results;
  logic [15:0] last_tag;
  logic [7:0]  last_status;
  logic        sent_q;

  // The pulse comes from res_ready at the port, so it is registered before
  // the counter. The packer holds tag and status for at least that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= sent_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results <= 32'd0;
      last_tag <= 16'd0;
      last_status <= 8'd0;
    end else if (sent_q) begin
      results <= results + 32'd1;
      last_tag <= sent_tag;
      last_status <= sent_status;
    end
  end

  // busy period timers
  logic [15:0] engine_time;
  logic [15:0] engine_max;
  logic [15:0] roots_time;
  logic [15:0] roots_max;
  logic        engine_busy_q;
  logic        roots_busy_q;
  logic        engine_end;
  logic        roots_end;

  assign engine_end = engine_busy_q & ~engine_busy;
  assign roots_end = roots_busy_q & ~roots_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy_q <= 1'b0;
      roots_busy_q <= 1'b0;
      engine_time <= 16'd0;
      roots_time <= 16'd0;
    end else begin
      engine_busy_q <= engine_busy;
      roots_busy_q <= roots_busy;
      if (!engine_busy) begin
        engine_time <= 16'd0;
      end else if (engine_time != COUNT_MAX) begin
        engine_time <= engine_time + 16'd1;
      end
      if (!roots_busy) begin
        roots_time <= 16'd0;
      end else if (roots_time != COUNT_MAX) begin
        roots_time <= roots_time + 16'd1;
      end
    end
  end

  // A period that ends in the cycle of a clearing write is still recorded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_max <= 16'd0;
    end else if (engine_end & (write_engine_max | (engine_time > engine_max))) begin
      engine_max <= engine_time;
    end else if (write_engine_max) begin
      engine_max <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      roots_max <= 16'd0;
    end else if (roots_end & (write_roots_max | (roots_time > roots_max))) begin
      roots_max <= roots_time;
    end else if (write_roots_max) begin
      roots_max <= 16'd0;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (decoded_q) begin
      case (index_q)
        ADDR_ID: read_value = BLOCK_ID;
        ADDR_CTRL: read_value = {31'd0, ctrl_enable};
        ADDR_STATUS: read_value = {21'd0, result_pending, roots_busy, front_busy | engine_busy, 2'd0, queue_records};
        ADDR_DROPPED: read_value = {16'd0, dropped};
        ADDR_RESULTS: read_value = results;
        ADDR_LAST: read_value = {8'd0, last_status, last_tag};
        ADDR_ENGINE_MAX: read_value = {16'd0, engine_max};
        ADDR_ROOTS_MAX: read_value = {16'd0, roots_max};
      endcase
    end
  end

  // held read data, kept for the register port until the next access
  logic hold_clk;

  doa_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (done | ~port_rst_n),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!port_rst_n) begin
      core_rdata <= 32'd0;
    end else if (!write_q) begin
      core_rdata <= read_value;
    end
  end

endmodule
