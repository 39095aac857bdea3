// Self-checking top-level testbench of doa, run once per +test=NAME
`timescale 1ns / 1ps

module doa_tb;

  // register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_DROPPED    = 12'h00C;
  localparam logic [11:0] ADDR_RESULTS    = 12'h010;
  localparam logic [11:0] ADDR_LAST       = 12'h014;
  localparam logic [11:0] ADDR_ENGINE_MAX = 12'h018;
  localparam logic [11:0] ADDR_ROOTS_MAX  = 12'h01C;
  localparam logic [31:0] ID_VALUE        = 32'h444F_4101;

  // vector files
  localparam int RECORD_BEATS = 13;
  localparam int RECORD_WORDS = 15;
  localparam int MAX_RECORDS  = 64;
  localparam int QUEUE_RECORDS = 39;

  // timing
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS  = 3.301;
  localparam real CORE_DRIVE_NS = 0.1;
  localparam real REG_DRIVE_NS  = 1.0;
  localparam int  REG_TIMEOUT   = 300;
  localparam int  SYNC_EDGES    = 3;

  // result sink modes
  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;
  localparam int SINK_CUT    = 3;

  // steady state of the workload starts after the pipeline has filled
  localparam int FILL_RESULTS = 4;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        snap_valid = 1'b0;
  logic        snap_ready;
  logic        snap_last = 1'b0;
  logic [63:0] snap_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        res_last;
  logic [63:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  doa dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .snap_valid (snap_valid),
    .snap_ready (snap_ready),
    .snap_last  (snap_last),
    .snap_data  (snap_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_last   (res_last),
    .res_data   (res_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  real period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The register clock starts 3.301 ns in. Its edges then fall on odd picoseconds and the core's
  // (1.176 ns) on even ones, so the two never meet in one time step.
  initial begin
    #(REG_PHASE_NS);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // errors
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // Own generator, so that runs repeat in every simulator and from any start state.
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // vectors
  logic [63:0] vectors [MAX_RECORDS * RECORD_WORDS + 1];
  int          record_total = 0;
  string       cases_dir = "tests/cases";

  task automatic load_cases(input string name);
    foreach (vectors[i]) begin
      vectors[i] = '0;
    end
    $readmemh({cases_dir, "/", name, ".hex"}, vectors);
    record_total = int'(vectors[0]);
    if (record_total < 1 || record_total > MAX_RECORDS) begin
      fail($sformatf("%s.hex holds %0d records", name, record_total));
      record_total = 0;
    end
  endtask

  function automatic logic [63:0] snapshot_beat(input int record, input int beat);
    return vectors[1 + record * RECORD_WORDS + beat];
  endfunction

  function automatic logic [63:0] expected_beat(input int record, input int beat);
    return vectors[1 + record * RECORD_WORDS + RECORD_BEATS + beat];
  endfunction

  // snapshot source
  logic [63:0] offer_data [$];
  bit          offer_last [$];
  int          offer_record [$];
  int          offer_beat [$];
  int          offer_gap [$];
  bit          head_started = 1'b0;
  int          gap_left = 0;
  int          head_stall = 0;
  int          beats_moved = 0;
  int          beats_after_fall = 0;
  int          beats_at_flush = 0;
  int          beat_stalls [$];
  logic [31:0] source_random = 32'h2545_F491;

  task automatic offer(input logic [63:0] data, input bit last, input int record, input int beat,
                       input int gap);
    offer_data.push_back(data);
    offer_last.push_back(last);
    offer_record.push_back(record);
    offer_beat.push_back(beat);
    offer_gap.push_back(gap);
  endtask

  task automatic send_record(input int record);
    for (int beat = 0; beat < RECORD_BEATS; beat++) begin
      offer(snapshot_beat(record, beat), beat == RECORD_BEATS - 1, record, beat, 0);
    end
  endtask

  // The first beats of a record, with snap_last on the final one or on none.
  task automatic send_partial(input int record, input int beats, input bit last_on_final);
    for (int beat = 0; beat < beats; beat++) begin
      offer(snapshot_beat(record, beat), last_on_final && (beat == beats - 1), record, beat, 0);
    end
  endtask

  task automatic send_record_spaced(input int record, input int gap);
    for (int beat = 0; beat < RECORD_BEATS; beat++) begin
      offer(snapshot_beat(record, beat), beat == RECORD_BEATS - 1, record, beat, gap);
    end
  endtask

  // Conditions are polled just after a core edge, once the monitor below has updated them.
  task automatic next_core_edge();
    @(posedge clk_core);
    #(CORE_DRIVE_NS / 2.0);
  endtask

  task automatic wait_source_empty();
    while (offer_data.size() != 0) begin
      next_core_edge();
    end
  endtask

  task automatic wait_source_beat(input int beat);
    while (offer_beat.size() == 0 || offer_beat[0] != beat) begin
      next_core_edge();
    end
  endtask

  task automatic wait_beats_moved(input int count);
    while (beats_moved < count) begin
      next_core_edge();
    end
  endtask

  // Framing model. A result is expected for every record that completes here.
  int          frame_position = 0;
  bit          frame_discard = 1'b0;
  bit          frame_clean = 1'b1;
  int          frame_record = -1;
  int          expected_records [$];
  int          records_completed = 0;
  int          model_dropped = 0;
  int          model_results = 0;
  logic [31:0] model_last = '0;

  function automatic void take_beat(input bit last, input int record, input int beat);
    if (frame_discard) begin
      if (last) begin
        frame_discard = 1'b0;
      end
      return;
    end
    if (frame_position == 0) begin
      frame_record = record;
      frame_clean = (beat == 0);
    end else if (record != frame_record || beat != frame_position) begin
      frame_clean = 1'b0;
    end
    if (last && frame_position == RECORD_BEATS - 1) begin
      if (frame_clean) begin
        expected_records.push_back(frame_record);
      end else begin
        fail("the bench completed a record that is not in the vector file");
      end
      records_completed++;
      frame_position = 0;
    end else if (last) begin
      if (model_dropped < 16'hFFFF) begin
        model_dropped++;
      end
      frame_position = 0;
    end else if (frame_position == RECORD_BEATS - 1) begin
      if (model_dropped < 16'hFFFF) begin
        model_dropped++;
      end
      frame_discard = 1'b1;
      frame_position = 0;
    end else begin
      frame_position++;
    end
  endfunction

  // result checks
  int     results_checked = 0;
  longint result_cycles [$];

  function automatic void check_result_fields(input int record, input logic [63:0] header,
                                              input logic [63:0] angles);
    logic [63:0] snapshot_header;
    logic [2:0]  count;
    bit          bad_count;

    snapshot_header = snapshot_beat(record, 0);
    count = snapshot_header[18:16];
    bad_count = (count == 3'd0) || (count > 3'd4);
    if (header[15:0] !== snapshot_header[15:0] || header[18:16] !== count) begin
      fail($sformatf("record %0d: header %h does not carry tag %h and count %0d", record, header,
                     snapshot_header[15:0], count));
    end
    if (header[23:19] !== 5'd0 || header[31:28] !== 4'd0 || header[63:40] !== 24'd0) begin
      fail($sformatf("record %0d: reserved header bits set in %h", record, header));
    end
    if (header[24] !== bad_count) begin
      fail($sformatf("record %0d: BAD_COUNT is %b for count %0d", record, header[24], count));
    end
    if (header[24] || header[25]) begin
      if (angles !== 64'd0 || header[39:32] !== 8'd0) begin
        fail($sformatf("record %0d: status %h with angles %h and exponent %h", record, header[31:24],
                       angles, header[39:32]));
      end
    end else begin
      for (int slot = int'(count); slot < 4; slot++) begin
        if (angles[16 * slot +: 16] !== 16'd0) begin
          fail($sformatf("record %0d: angle slot %0d set for count %0d", record, slot, count));
        end
      end
    end
  endfunction

  longint core_cycle = 0;

  function automatic void check_result(input logic [63:0] header, input logic [63:0] angles);
    int record;

    if (expected_records.size() == 0) begin
      fail($sformatf("result %h %h arrived with no record outstanding", header, angles));
      return;
    end
    record = expected_records.pop_front();
    if (header !== expected_beat(record, 0) || angles !== expected_beat(record, 1)) begin
      fail($sformatf("record %0d: result %h %h, expected %h %h", record, header, angles,
                     expected_beat(record, 0), expected_beat(record, 1)));
    end
    check_result_fields(record, header, angles);
    model_results++;
    model_last = {8'd0, header[31:24], header[15:0]};
    results_checked++;
    result_cycles.push_back(core_cycle);
  endfunction

  task automatic wait_results(input int count);
    while (results_checked < count) begin
      next_core_edge();
    end
  endtask

  // core clock edge: sample, check, then drive the next beats
  bit          monitors_on = 1'b0;
  bit          core_reset_acted = 1'b0;
  int          core_low_edges = 0;
  int          core_high_edges = 1000;
  longint      watchdog_cycles = 2000000;
  int          sink_mode = SINK_READY;
  int          sink_percent = 100;
  logic [31:0] sink_random = 32'h6C07_8965;
  int          result_beat = 0;
  logic [63:0] result_header = '0;
  bit          result_stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic        stalled_last = 1'b0;
  bit          snap_stalled = 1'b0;
  logic [63:0] snap_held_data = '0;
  logic        snap_held_last = 1'b0;

  always @(posedge clk_core) begin
    bit snap_moved;
    bit res_moved;
    bit reset_excuse;

    core_cycle++;
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d core cycles, %0d results checked, %0d outstanding, %0d beats unsent",
                     core_cycle, results_checked, expected_records.size(), offer_data.size()));
      $finish;
    end

    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) begin
        core_high_edges++;
      end
    end
    reset_excuse = !rst_core_n || core_high_edges <= SYNC_EDGES;

    // Outputs mean nothing from power-up until the first reset has passed the
    // synchroniser, so no transfer is counted before that.
    if (!rst_core_n && core_low_edges > SYNC_EDGES) begin
      core_reset_acted = 1'b1;
    end
    snap_moved = core_reset_acted && snap_valid && (snap_ready === 1'b1);
    res_moved = core_reset_acted && (res_valid === 1'b1) && res_ready;

    if (monitors_on) begin
      if ($isunknown(snap_ready) || $isunknown(res_valid)) begin
        fail($sformatf("snap_ready %b, res_valid %b", snap_ready, res_valid));
      end
      if (res_valid === 1'b1 && ($isunknown(res_last) || $isunknown(res_data))) begin
        fail("result beat unknown while res_valid is high");
      end

      // ports idle in reset, once the synchroniser has seen it
      if ((!rst_core_n && core_low_edges > SYNC_EDGES) || (rst_core_n && core_high_edges < SYNC_EDGES)) begin
        if (snap_ready !== 1'b0 || res_valid !== 1'b0) begin
          fail($sformatf("snap_ready %b, res_valid %b while the core is in reset", snap_ready, res_valid));
        end
      end

      // held beats
      if (result_stalled && !reset_excuse) begin
        if (res_valid !== 1'b1) begin
          fail("res_valid fell without a transfer");
        end else if (res_data !== stalled_data || res_last !== stalled_last) begin
          fail("result beat changed while res_ready was low");
        end
      end
      if (snap_stalled && (snap_valid !== 1'b1 || snap_data !== snap_held_data || snap_last !== snap_held_last)) begin
        fail("the source changed a snapshot beat before it moved");
      end
    end
    result_stalled = (res_valid === 1'b1) && !res_ready;
    stalled_data = res_data;
    stalled_last = res_last;
    snap_stalled = snap_valid && !snap_moved;
    snap_held_data = snap_data;
    snap_held_last = snap_last;

    // snapshot beat moved
    if (snap_moved) begin
      take_beat(offer_last[0], offer_record[0], offer_beat[0]);
      beat_stalls.push_back(head_stall);
      void'(offer_data.pop_front());
      void'(offer_last.pop_front());
      void'(offer_record.pop_front());
      void'(offer_beat.pop_front());
      void'(offer_gap.pop_front());
      head_started = 1'b0;
      head_stall = 0;
      beats_moved++;
      if (!rst_core_n) begin
        beats_after_fall++;
      end
    end else if (snap_valid) begin
      head_stall++;
    end

    // result beat moved
    if (res_moved) begin
      if (result_beat == 0) begin
        if (res_last) begin
          fail($sformatf("res_last on beat 0 (%h)", res_data));
        end else begin
          result_header = res_data;
          result_beat = 1;
          if (sink_mode == SINK_CUT) begin
            sink_mode = SINK_HOLD;
          end
        end
      end else begin
        if (!res_last) begin
          fail($sformatf("res_last low on beat 1 (%h)", res_data));
        end
        check_result(result_header, res_data);
        result_beat = 0;
      end
    end

    // Everything queued or in flight is lost once the reset has taken effect.
    if (core_low_edges == SYNC_EDGES + 1) begin
      frame_position = 0;
      frame_discard = 1'b0;
      expected_records.delete();
      model_dropped = 0;
      model_results = 0;
      model_last = '0;
      result_beat = 0;
      beats_at_flush = beats_moved;
    end

    #(CORE_DRIVE_NS);

    // next snapshot beat
    if (offer_data.size() > 0) begin
      if (!head_started) begin
        head_started = 1'b1;
        gap_left = offer_gap[0];
      end
      if (gap_left > 0) begin
        gap_left--;
        snap_valid = 1'b0;
        snap_last = 1'b0;
      end else begin
        snap_valid = 1'b1;
        snap_data = offer_data[0];
        snap_last = offer_last[0];
      end
    end else begin
      snap_valid = 1'b0;
      snap_last = 1'b0;
    end

    // result sink
    case (sink_mode)
      SINK_RANDOM: res_ready = (next_random(sink_random) % 100) < sink_percent;
      SINK_HOLD: res_ready = 1'b0;
      default: res_ready = 1'b1;
    endcase
  end

  // resets
  realtime core_release_time = 0;
  realtime reg_release_time = 0;

  // Asserts just after a core edge and releases between edges.
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #(0.3);
    hold_core_reset(cycles);
  endtask

  task automatic hold_core_reset(input int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.45);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(posedge clk_reg);
    #(2.7);
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(4.1);
    rst_reg_n = 1'b1;
    reg_release_time = $realtime;
  endtask

  // Releases phase_ns after a clk_core edge, in the middle of a clk_reg cycle.
  realtime release_core_edge_time = 0;

  task automatic pulse_reg_reset_at(input int cycles, input real phase_ns);
    @(posedge clk_reg);
    #(2.7);
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(4.1);
    @(posedge clk_core);
    release_core_edge_time = $realtime;
    #(phase_ns);
    rst_reg_n = 1'b1;
    reg_release_time = $realtime;
  endtask

  // acknowledge count, every rise of reg_ack
  int ack_rises = 0;

  always @(posedge reg_ack) begin
    ack_rises++;
  end

  // register port monitor
  int          reg_low_edges = 0;
  int          reg_high_edges = 1000;
  logic        previous_ack = 1'b0;
  logic        previous_req = 1'b0;
  bit          ack_given = 1'b0;
  logic [31:0] ack_rdata = '0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_low_edges = 0;
      if (reg_high_edges < 1000) begin
        reg_high_edges++;
      end
    end

    if (monitors_on) begin
      if ((!rst_reg_n && reg_low_edges > SYNC_EDGES) || (rst_reg_n && reg_high_edges < SYNC_EDGES)) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
          fail($sformatf("reg_ack %b, reg_rdata %h while the register port is in reset", reg_ack, reg_rdata));
        end
      end
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (!rst_reg_n || reg_high_edges <= SYNC_EDGES) begin
        ack_given = 1'b0;
      end else begin
        if (reg_req && !previous_req) begin
          ack_given = 1'b0;
        end
        if (reg_ack === 1'b1 && previous_ack !== 1'b1) begin
          if (!reg_req) begin
            fail("reg_ack rose without a request");
          end else if (ack_given) begin
            fail($sformatf("second acknowledge for one request to %h", reg_addr));
          end
          ack_given = 1'b1;
          ack_rdata = reg_rdata;
        end
        if (reg_ack !== 1'b1 && previous_ack === 1'b1 && reg_req) begin
          fail($sformatf("reg_ack fell while the request to %h was still high", reg_addr));
        end
        if (reg_ack === 1'b1 && reg_req && !reg_we && reg_rdata !== ack_rdata) begin
          fail($sformatf("reg_rdata changed from %h to %h while acknowledged", ack_rdata, reg_rdata));
        end
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
  end

  // register port master
  bit      reg_busy = 1'b0;
  realtime reg_ack_time = 0;
  realtime reg_raise_time = 0;

  // Holds reg_req for hold_cycles after the acknowledge. Gives up when rst_reg_n falls.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit completed, input int hold_cycles = 0);
    int waited;

    completed = 1'b0;
    value = '0;
    while (reg_busy) begin
      @(posedge clk_reg);
    end
    reg_busy = 1'b1;
    while (reg_ack !== 1'b0 || !rst_reg_n) begin
      @(posedge clk_reg);
    end

    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_raise_time = $realtime;

    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        value = reg_rdata;
        completed = 1'b1;
        reg_ack_time = $realtime;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no acknowledge for the access to %h", address));
        break;
      end
    end

    for (int cycle = 0; completed && cycle < hold_cycles && rst_reg_n; cycle++) begin
      @(posedge clk_reg);
    end
    #(REG_DRIVE_NS);
    reg_req = 1'b0;

    waited = 0;
    while (completed && reg_ack !== 1'b0 && rst_reg_n) begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the access to %h", address));
        break;
      end
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit completed;
    reg_access(1'b0, address, '0, value, completed);
    if (!completed) begin
      fail($sformatf("read of %h not completed", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit completed;
    reg_access(1'b1, address, data, value, completed);
    if (!completed) begin
      fail($sformatf("write of %h not completed", address));
    end
    if (completed && address == ADDR_DROPPED) begin
      model_dropped = 0;
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  function automatic void check_status(input logic [31:0] value);
    if (value[31:11] !== 21'd0 || value[7:6] !== 2'd0 || int'(value[5:0]) > QUEUE_RECORDS) begin
      fail($sformatf("STATUS reads %h", value));
    end
  endfunction

  // background register traffic
  bit reg_traffic = 1'b0;
  bit traffic_active = 1'b0;
  bit status_engine_seen = 1'b0;
  bit status_roots_seen = 1'b0;

  initial begin
    logic [31:0] value;
    bit completed;

    forever begin
      @(posedge clk_reg);
      if (reg_traffic && rst_reg_n) begin
        traffic_active = 1'b1;
        reg_access(1'b0, ADDR_ID, '0, value, completed);
        if (completed && value !== ID_VALUE) begin
          fail($sformatf("ID reads %h during traffic", value));
        end
        if (reg_traffic) begin
          reg_access(1'b0, ADDR_STATUS, '0, value, completed);
          if (completed) begin
            check_status(value);
            status_engine_seen |= value[8];
            status_roots_seen |= value[9];
          end
        end
        traffic_active = 1'b0;
      end
    end
  end

  task automatic stop_reg_traffic();
    reg_traffic = 1'b0;
    while (traffic_active) begin
      @(posedge clk_reg);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  task automatic expect_dropped();
    expect_register(ADDR_DROPPED, model_dropped);
  endtask

  // Below 510 queued beats the stream has priority over the front end's reads and never stalls.
  task automatic expect_no_stalls(input int first);
    for (int beat = first; beat < beat_stalls.size(); beat++) begin
      if (beat_stalls[beat] != 0) begin
        fail($sformatf("beat %0d stalled for %0d cycles with room in the queue", beat, beat_stalls[beat]));
        break;
      end
    end
  endtask

  task automatic expect_all_results();
    wait_source_empty();
    wait_results(records_completed);
    wait_core(50);
    if (expected_records.size() != 0 || result_beat != 0) begin
      fail($sformatf("%0d results outstanding at the end", expected_records.size()));
    end
  endtask

  // sustained workload: throughput figures and power activity
  task automatic run_workload();
    longint span;
    longint steady;
    logic [31:0] value;

    load_cases("workload");
    watchdog_cycles = 60000 + 15000 * record_total;
    for (int record = 0; record < record_total; record++) begin
      send_record(record);
    end
    expect_all_results();
    expect_no_stalls(0);

    steady = longint'(results_checked - 1 - FILL_RESULTS);
    if (steady < 1) begin
      fail("too few results for a steady-state figure");
    end else begin
      span = result_cycles[results_checked - 1] - result_cycles[FILL_RESULTS];
      $display("FIGURE cycles_per_detection %0d", (span + steady / 2) / steady);
    end

    reg_read(ADDR_ROOTS_MAX, value);
    $display("FIGURE root_cycles %0d", value[15:0]);
    if (value[31:16] !== 16'd0 || value[15:0] == 16'd0) begin
      fail($sformatf("ROOTS_MAX reads %h after the workload", value));
    end
    reg_read(ADDR_ENGINE_MAX, value);
    $display("FIGURE engine_cycles %0d", value[15:0]);
    if (value[31:16] !== 16'd0 || value[15:0] == 16'd0) begin
      fail($sformatf("ENGINE_MAX reads %h after the workload", value));
    end
    expect_register(ADDR_RESULTS, model_results);
    expect_register(ADDR_LAST, model_last);
    expect_dropped();
  endtask

  // A burst of 40 records into a queue that is not being emptied.
  task automatic run_burst();
    int base;
    int stalled;
    logic [31:0] value;

    load_cases("burst");
    watchdog_cycles = 60000 + 13000 * record_total;
    reg_write(ADDR_CTRL, 32'd0);
    base = beats_moved;
    for (int record = 0; record < record_total; record++) begin
      send_record(record);
    end

    // queue full: 507 beats plus the beats of the record in progress below 510
    wait_beats_moved(base + QUEUE_RECORDS * RECORD_BEATS + 2);
    wait_core(300);
    stalled = beats_moved - base;
    if (stalled != QUEUE_RECORDS * RECORD_BEATS + 3) begin
      fail($sformatf("with ENABLE low the source stalled on beat %0d of the 40th record, expected beat 3",
                     stalled - QUEUE_RECORDS * RECORD_BEATS));
    end
    for (int beat = 0; beat < stalled && beat < beat_stalls.size() - base; beat++) begin
      if (beat_stalls[base + beat] != 0) begin
        fail($sformatf("beat %0d of record %0d stalled for %0d cycles", beat % RECORD_BEATS,
                       beat / RECORD_BEATS, beat_stalls[base + beat]));
        break;
      end
    end
    if (snap_ready !== 1'b0) begin
      fail("snap_ready high with a full queue");
    end
    reg_read(ADDR_STATUS, value);
    check_status(value);
    if (int'(value[5:0]) != QUEUE_RECORDS || value[10:8] != 3'd0) begin
      fail($sformatf("STATUS reads %h with a full queue and ENABLE low", value));
    end
    if (results_checked != 0) begin
      fail("results with ENABLE low");
    end

    reg_write(ADDR_CTRL, 32'd1);
    wait_source_empty();
    if (beat_stalls[base + stalled] == 0) begin
      fail("the 40th record was not stalled");
    end
    expect_all_results();
    expect_register(ADDR_RESULTS, model_results);
  endtask

  // random back-pressure and random source gaps
  task automatic run_backpressure();
    int records;
    logic [31:0] seed;

    load_cases("workload");
    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    source_random = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    sink_random = 32'h6C07_8965 ^ (seed * 32'h85EB_CA6B);
    if (sink_random == 0) begin
      sink_random = 32'h1;
    end
    if (source_random == 0) begin
      source_random = 32'h1;
    end
    // Eight records keep the run near one second, with the long holds below.
    records = 8;
    watchdog_cycles = 200000 + 20000 * records;

    for (int record = 0; record < records; record++) begin
      for (int beat = 0; beat < RECORD_BEATS; beat++) begin
        int gap;
        gap = 0;
        if (next_random(source_random) % 4 == 0) begin
          gap = 1 + int'(next_random(source_random) % 6);
        end
        if (beat == 0 && next_random(source_random) % 2 == 0) begin
          gap = int'(next_random(source_random) % 3000);
        end
        offer(snapshot_beat(record, beat), beat == RECORD_BEATS - 1, record, beat, gap);
      end
    end

    // Hold the results long enough for the engine and the root finder to back up.
    sink_mode = SINK_HOLD;
    wait_core(40000);
    sink_percent = 30;
    sink_mode = SINK_RANDOM;
    wait_results(records / 2);
    sink_mode = SINK_HOLD;
    wait_core(int'(next_random(sink_random) % 20000));
    sink_mode = SINK_RANDOM;
    expect_all_results();
    sink_mode = SINK_READY;
  endtask

  // every source count
  task automatic run_counts();
    load_cases("counts");
    watchdog_cycles = 60000 + 15000 * record_total;
    for (int record = 0; record < record_total; record++) begin
      send_record(record);
    end
    expect_all_results();
    expect_no_stalls(0);
    expect_register(ADDR_RESULTS, model_results);
    expect_dropped();
  endtask

  // bad framing between good records
  task automatic run_framing();
    load_cases("workload");
    watchdog_cycles = 300000;

    send_record(0);
    send_partial(10, 4, 1'b1);
    send_record(1);
    send_partial(11, 1, 1'b1);
    send_record(2);
    send_partial(12, 12, 1'b1);
    send_record(3);

    // no snap_last on beat 12, then three beats to the next one
    send_partial(13, 13, 1'b0);
    send_partial(14, 3, 1'b1);
    send_record(4);

    // no snap_last on beat 12, then a whole record that must be discarded
    send_partial(15, 13, 1'b0);
    send_record(16);
    send_record(5);
    send_partial(17, 7, 1'b1);
    send_record(6);

    wait_source_empty();
    wait_core(20);
    if (model_dropped != 6 || records_completed != 7) begin
      fail($sformatf("framing model: %0d dropped, %0d completed", model_dropped, records_completed));
    end
    expect_dropped();
    expect_all_results();
    expect_register(ADDR_RESULTS, 32'd7);

    // write clear
    reg_write(ADDR_DROPPED, 32'h0000_0001);
    expect_register(ADDR_DROPPED, 32'd0);
    send_partial(18, 5, 1'b1);
    wait_source_empty();
    wait_core(20);
    expect_register(ADDR_DROPPED, 32'd1);

    // DROPPED holds at 0xFFFF, here with one-beat records
    for (int record = 0; record < 16'hFFFF + 2; record++) begin
      send_partial(19, 1, 1'b1);
    end
    wait_source_empty();
    wait_core(20);
    expect_register(ADDR_DROPPED, 32'h0000_FFFF);
    reg_write(ADDR_DROPPED, 32'd0);
    expect_register(ADDR_DROPPED, 32'd0);
    send_record(7);
    expect_all_results();
  endtask

  // register map, ENABLE and counters
  task automatic run_registers();
    logic [31:0] value;

    load_cases("workload");
    watchdog_cycles = 200000;

    // reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, 32'h0000_0001);
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_DROPPED, 32'd0);
    expect_register(ADDR_RESULTS, 32'd0);
    expect_register(ADDR_LAST, 32'd0);
    expect_register(ADDR_ENGINE_MAX, 32'd0);
    expect_register(ADDR_ROOTS_MAX, 32'd0);

    // address bits 1:0 ignored
    expect_register(12'h003, ID_VALUE);
    expect_register(12'h006, 32'h0000_0001);

    // unmapped addresses
    expect_register(12'h020, 32'd0);
    expect_register(12'h024, 32'd0);
    expect_register(12'h100, 32'd0);
    expect_register(12'h804, 32'd0);
    expect_register(12'hFFC, 32'd0);
    reg_write(12'h804, 32'd0);
    reg_write(12'h020, 32'hFFFF_FFFF);
    expect_register(12'h020, 32'd0);
    expect_register(ADDR_CTRL, 32'h0000_0001);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_RESULTS, 32'hFFFF_FFFF);
    reg_write(ADDR_LAST, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_RESULTS, 32'd0);
    expect_register(ADDR_LAST, 32'd0);

    // CTRL: reserved threshold bits and the rest read zero
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h0000_0001);
    reg_write(ADDR_CTRL, 32'h0000_1F00);
    expect_register(ADDR_CTRL, 32'd0);

    // ENABLE low: records still fill the queue, drops are counted
    send_record(0);
    send_partial(20, 6, 1'b1);
    send_record(1);
    send_partial(21, 13, 1'b0);
    send_partial(22, 2, 1'b1);
    send_record(2);
    wait_source_empty();
    wait_core(3000);
    if (results_checked != 0 || res_valid !== 1'b0) begin
      fail("a result with ENABLE low");
    end
    reg_read(ADDR_STATUS, value);
    if (value !== 32'd3) begin
      fail($sformatf("STATUS reads %h with three records queued and ENABLE low", value));
    end
    expect_register(ADDR_DROPPED, 32'd2);
    reg_write(ADDR_DROPPED, 32'hFFFF_FFFF);
    expect_register(ADDR_DROPPED, 32'd0);

    // ENABLE high, with the first result held at the port
    sink_mode = SINK_HOLD;
    reg_traffic = 1'b1;
    reg_write(ADDR_CTRL, 32'h0000_0001);
    wait (res_valid === 1'b1);
    wait_core(20);
    stop_reg_traffic();
    reg_read(ADDR_STATUS, value);
    check_status(value);
    if (value[10] !== 1'b1 || value[8] !== 1'b1) begin
      fail($sformatf("STATUS reads %h with a result waiting and the next detection started", value));
    end

    // A clear while a detection is timed still takes that detection's time.
    reg_write(ADDR_ENGINE_MAX, 32'd0);
    reg_write(ADDR_ROOTS_MAX, 32'd0);
    sink_mode = SINK_READY;
    reg_traffic = 1'b1;
    expect_all_results();
    stop_reg_traffic();
    if (!status_engine_seen || !status_roots_seen) begin
      fail("STATUS never showed the matrix engine and the root finder busy");
    end

    // counters after results
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_RESULTS, 32'd3);
    expect_register(ADDR_LAST, model_last);
    reg_read(ADDR_ENGINE_MAX, value);
    if (value == 32'd0 || value[31:16] != 16'd0) begin
      fail($sformatf("ENGINE_MAX reads %h", value));
    end
    reg_read(ADDR_ROOTS_MAX, value);
    if (value == 32'd0 || value[31:16] != 16'd0) begin
      fail($sformatf("ROOTS_MAX reads %h", value));
    end
    reg_write(ADDR_ENGINE_MAX, 32'h0000_0001);
    reg_write(ADDR_ROOTS_MAX, 32'h0000_0001);
    expect_register(ADDR_ENGINE_MAX, 32'd0);
    expect_register(ADDR_ROOTS_MAX, 32'd0);
    expect_register(ADDR_ID, ID_VALUE);
  endtask

  // core reset in mid-traffic
  task automatic expect_core_reset_values();
    expect_register(ADDR_CTRL, 32'h0000_0001);
    expect_register(ADDR_RESULTS, 32'd0);
    expect_register(ADDR_LAST, 32'd0);
    expect_register(ADDR_ENGINE_MAX, 32'd0);
    expect_register(ADDR_ROOTS_MAX, 32'd0);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit completed;
    realtime held_ack_time;
    int target;

    load_cases("workload");
    watchdog_cycles = 250000;
    for (int record = 0; record < 4; record++) begin
      send_record(record);
    end
    reg_traffic = 1'b1;
    wait_results(2);

    // Cut a result after its first beat, with a record half sent and a read raised in the reset.
    sink_mode = SINK_CUT;
    while (sink_mode != SINK_HOLD) begin
      next_core_edge();
    end
    stop_reg_traffic();
    reg_write(ADDR_CTRL, 32'd0);
    send_record_spaced(4, 3);
    send_record_spaced(5, 3);
    wait_source_beat(5);
    fork
      pulse_core_reset(60);
      begin
        wait_reg(2);
        reg_access(1'b0, ADDR_CTRL, '0, value, completed);
        held_ack_time = reg_ack_time;
        if (!completed || value !== 32'h0000_0001) begin
          fail($sformatf("read of CTRL raised in the core reset gives %h", value));
        end
      end
      begin
        wait_core(20);
        sink_mode = SINK_READY;
      end
    join
    if (held_ack_time < core_release_time) begin
      fail("a request raised in the core reset was acknowledged before the reset ended");
    end
    expect_core_reset_values();

    // the next whole records after the reset
    target = results_checked + 2;
    for (int record = 6; record < 9; record++) begin
      send_record(record);
    end
    reg_traffic = 1'b1;
    wait_results(target);
    stop_reg_traffic();
    expect_dropped();

    // An acknowledge given before the reset is held until reg_req falls.
    send_record_spaced(9, 3);
    send_record_spaced(10, 3);
    wait_source_beat(3);
    fork
      begin
        reg_access(1'b0, ADDR_ID, '0, value, completed, 4);
        if (value !== ID_VALUE) begin
          fail($sformatf("ID reads %h across a core reset", value));
        end
      end
      begin
        wait (reg_req === 1'b1);
        wait (reg_ack === 1'b1);
        pulse_core_reset(50);
      end
    join

    // an access raised on the first clk_reg edge after the reset
    send_record_spaced(11, 3);
    send_record_spaced(12, 3);
    wait_source_beat(8);
    fork
      pulse_core_reset(40);
      begin
        wait (rst_core_n === 1'b0);
        wait (rst_core_n === 1'b1);
        reg_access(1'b0, ADDR_LAST, '0, value, completed);
        if (!completed || value !== 32'd0) begin
          fail($sformatf("LAST reads %h in the first access after the core reset", value));
        end
      end
    join
    expect_core_reset_values();

    target = results_checked + 2;
    for (int record = 13; record < 16; record++) begin
      send_record(record);
    end
    reg_traffic = 1'b1;
    wait_results(target);
    stop_reg_traffic();
    expect_dropped();
    expect_register(ADDR_RESULTS, model_results);
  endtask

  // Register port reset released at eight phases of a clk_core period, an
  // eighth of it apart, with the first access raised on the first, second or
  // third clk_reg edge after the release and six more behind it. While the
  // port is in reset the bus holds a write of 1 to CTRL with reg_req low, so an
  // access taken from the bus at the wrong edge leaves ENABLE high and fails
  // the read-back.
  //
  // Every writable field keeps its value when written twice, so the DROPPED
  // write is made while one-beat records are dropped in every core cycle, with
  // reg_req held for a while after the acknowledge. The count read afterwards
  // must lie between the drops after the acknowledge and those after the
  // request, which a write repeated later in the core would break.
  localparam int  RELEASE_PHASES = 8;
  localparam int  RELEASE_EDGES  = 3;
  localparam int  SWEEP_ACCESSES = 7;
  localparam int  IDLE_EDGES     = 12;
  localparam int  DROP_BEATS     = 160;
  localparam int  DROP_HOLD      = 4;
  localparam int  DROP_WRITE     = 5;

  task automatic run_release_sweep();
    bit          write [SWEEP_ACCESSES] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    logic [11:0] address [SWEEP_ACCESSES] = '{ADDR_CTRL, ADDR_CTRL, ADDR_ID, ADDR_CTRL, ADDR_CTRL,
                                              ADDR_DROPPED, ADDR_DROPPED};
    logic [31:0] write_data [SWEEP_ACCESSES] = '{32'hA000_0000, 32'd0, 32'd0, 32'hA300_0001, 32'd0,
                                                 32'hA500_0000, 32'd0};
    // A write leaves the data of the last read, unchecked for the first after
    // the reset. The DROPPED read is checked against its bounds.
    logic [31:0] expected [SWEEP_ACCESSES] = '{32'd0, 32'd0, ID_VALUE, ID_VALUE, 32'd1, 32'd1, 32'd0};
    int          window_start [SWEEP_ACCESSES + 1];
    logic [31:0] data;
    logic [31:0] value;
    bit          completed;
    int          release_count;
    int          sweep_start;
    int          acks;
    realtime     core_period;
    realtime     first_edge_delay;
    int          drops_at_request;
    int          drops_at_ack;
    int          drops_after_request;
    int          drops_after_ack;
    logic [31:0] dropped_read;

    // period as run, set by +period_ns
    @(posedge clk_core);
    core_period = $realtime;
    @(posedge clk_core);
    core_period = $realtime - core_period;

    release_count = 0;
    sweep_start = ack_rises;
    for (int edge_index = 1; edge_index <= RELEASE_EDGES; edge_index++) begin
      for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
        reg_we = 1'b1;
        reg_addr = ADDR_CTRL;
        reg_wdata = 32'h0000_0001;
        window_start[0] = ack_rises;

        // Phases sit half a step off the edges, so that no release meets a clk_core edge.
        pulse_reg_reset_at(4, core_period * (phase + 0.5) / RELEASE_PHASES);
        repeat (edge_index - 1) @(posedge clk_reg);

        // ENABLE low, read back, ID, ENABLE high, read back, DROPPED cleared, read
        for (int access = 0; access < SWEEP_ACCESSES; access++) begin
          if (access > 0) begin
            window_start[access] = ack_rises;
          end
          data = write_data[access] | (32'(release_count) << 16);
          if (access == DROP_WRITE) begin
            for (int beat = 0; beat < DROP_BEATS; beat++) begin
              send_partial(23, 1, 1'b1);
            end
            fork
              reg_access(write[access], address[access], data, value, completed, DROP_HOLD);
              begin
                wait (reg_req === 1'b1);
                drops_at_request = model_dropped;
                @(posedge reg_ack);
                drops_at_ack = model_dropped;
              end
            join
            wait_source_empty();
            wait_core(4);
          end else begin
            reg_access(write[access], address[access], data, value, completed);
          end
          if (!completed) begin
            fail($sformatf("release %0d: access %0d to %h not completed",
                           release_count, access, address[access]));
          end else if (access == DROP_WRITE + 1) begin
            drops_after_ack = model_dropped - drops_at_ack;
            drops_after_request = model_dropped - drops_at_request;
            dropped_read = value;
            if (value < drops_after_ack || value > drops_after_request) begin
              fail($sformatf("release %0d: DROPPED reads %0d after the write, expected %0d to %0d",
                             release_count, value, drops_after_ack, drops_after_request));
            end
            model_dropped = value;
          end else if (access > 0 && value !== expected[access]) begin
            fail($sformatf("release %0d: access %0d to %h gives reg_rdata %h, expected %h",
                           release_count, access, address[access], value, expected[access]));
          end
          if (access == 0) begin
            first_edge_delay = reg_raise_time - REG_DRIVE_NS - REG_PERIOD_NS * (edge_index - 1)
                               - reg_release_time;
            if (first_edge_delay <= 0 || first_edge_delay > REG_PERIOD_NS) begin
              fail($sformatf("release %0d: first access raised %0.3f ns after the release, not on edge %0d",
                             release_count, reg_raise_time - reg_release_time, edge_index));
            end
          end
        end
        wait_reg(IDLE_EDGES);
        window_start[SWEEP_ACCESSES] = ack_rises;

        for (int access = 0; access < SWEEP_ACCESSES; access++) begin
          acks = window_start[access + 1] - window_start[access];
          if (acks != 1) begin
            fail($sformatf("release %0d: access %0d to %h acknowledged %0d times",
                           release_count, access, address[access], acks));
          end
        end
        $display("release %0d: %0.3f ns after clk_core, clk_reg %0.3f ns later, edge %0d, DROPPED %0d in %0d to %0d",
                 release_count, reg_release_time - release_core_edge_time, first_edge_delay, edge_index,
                 dropped_read, drops_after_ack, drops_after_request);
        release_count++;
      end
    end

    acks = ack_rises - sweep_start;
    if (acks != release_count * SWEEP_ACCESSES) begin
      fail($sformatf("%0d acknowledges for %0d accesses after %0d releases", acks,
                     release_count * SWEEP_ACCESSES, release_count));
    end
  endtask

  // register port reset in mid-traffic
  task automatic run_reg_reset();
    logic [31:0] value;
    bit completed;

    load_cases("workload");
    watchdog_cycles = 200000;

    send_partial(23, 3, 1'b1);
    send_partial(22, 5, 1'b1);
    for (int record = 0; record < 5; record++) begin
      send_record(record);
    end
    reg_traffic = 1'b1;
    wait_results(1);
    stop_reg_traffic();
    expect_register(ADDR_DROPPED, 32'd2);

    // a write in flight: it takes effect in the core but is not acknowledged
    fork
      reg_access(1'b1, ADDR_DROPPED, 32'd0, value, completed);
      begin
        wait (reg_req === 1'b1);
        wait_reg(1);
        pulse_reg_reset(5);
      end
    join
    model_dropped = 0;
    expect_register(ADDR_DROPPED, 32'd0);
    reg_traffic = 1'b1;
    wait_results(2);
    stop_reg_traffic();

    // A read acknowledged when the reset comes, then an access in the first cycle after it.
    fork
      begin
        reg_access(1'b0, ADDR_ID, '0, value, completed, 20);
        if (!completed || value !== ID_VALUE) begin
          fail($sformatf("ID reads %h before the register port reset", value));
        end
      end
      begin
        wait (reg_req === 1'b1);
        wait (reg_ack === 1'b1);
        pulse_reg_reset(4);
      end
    join
    wait (rst_reg_n === 1'b1);
    reg_access(1'b0, ADDR_ID, '0, value, completed);
    if (reg_raise_time - reg_release_time > REG_PERIOD_NS + REG_DRIVE_NS) begin
      fail($sformatf("the first access after the register port reset was raised %0.1f ns after it",
                     reg_raise_time - reg_release_time));
    end
    if (!completed || value !== ID_VALUE) begin
      fail($sformatf("ID reads %h in the first access after the register port reset", value));
    end

    reg_traffic = 1'b1;
    expect_all_results();
    stop_reg_traffic();
    expect_register(ADDR_RESULTS, 32'd5);
    expect_register(ADDR_CTRL, 32'h0000_0001);

    run_release_sweep();
    expect_register(ADDR_CTRL, 32'h0000_0001);
    expect_register(ADDR_RESULTS, 32'd5);
  endtask

  // core reset at each beat position of a record
  task automatic run_reset_beats();
    int cut;
    int start;
    int slip;
    int taken;
    int attempt;

    load_cases("workload");
    watchdog_cycles = 80000 + RECORD_BEATS * 30000;

    // Beats still taken in the first edges of a reset shift the position, so measure them first.
    start = beats_moved;
    send_record(0);
    wait_beats_moved(start + 4);
    #(0.2);
    hold_core_reset(12);
    slip = beats_at_flush - start - 4;
    wait_source_empty();
    wait_core(20);
    expect_dropped();

    for (int position = 0; position < RECORD_BEATS; position++) begin
      cut = (2 * position) % record_total;
      attempt = 0;
      do begin
        // One record in the front end when the reset comes, one cut after its first beats, one after.
        start = beats_moved + RECORD_BEATS;
        send_record((cut + 5) % record_total);
        send_record(cut);
        send_record((cut + 1) % record_total);
        wait_beats_moved(start + position - slip);
        #(0.2);
        hold_core_reset(12);
        taken = beats_at_flush - start;
        wait_source_empty();
        wait_core(20);
        wait_results(results_checked + expected_records.size());
        expect_dropped();
        slip += taken - position;
        attempt++;
      end while (taken != position && attempt < 3);
      if (taken != position) begin
        fail($sformatf("no reset after beat %0d of a record, %0d beats were taken", position, taken));
      end
    end
  endtask

  // review scenes
  task automatic run_scenes();
    load_cases("scenes");
    watchdog_cycles = 60000 + 15000 * record_total;
    for (int record = 0; record < record_total; record++) begin
      send_record(record);
    end
    expect_all_results();
    expect_no_stalls(0);
  endtask

  // run
  initial begin
    string test_name;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));

    // Both resets are held for more than four cycles of the slower clock.
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(62.0);
    rst_core_n = 1'b1;
    #(4.4);
    rst_reg_n = 1'b1;
    wait_reg(4);
    monitors_on = 1'b1;

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "burst") begin
      run_burst();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "counts") begin
      run_counts();
    end else if (test_name == "framing") begin
      run_framing();
    end else if (test_name == "registers") begin
      run_registers();
    end else if (test_name == "core_reset") begin
      run_core_reset();
    end else if (test_name == "reg_reset") begin
      run_reg_reset();
    end else if (test_name == "reset_beats") begin
      run_reset_beats();
    end else if (test_name == "scenes") begin
      run_scenes();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    wait_core(20);
    $display("%0d results checked in %0d core cycles", results_checked, core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
