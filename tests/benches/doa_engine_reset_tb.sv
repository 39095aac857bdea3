// Extra bench of doa: a core reset while the matrix engine holds a detection.
//
// The Vicenza-DOA interface document says in its section "Resets" that
// rst_core_n resets all records and results in progress and that register reads
// after the reset give the reset values, and its register table (section
// "Register port") gives STATUS a reset value of 0 and says that ENGINE_MAX
// times a detection from its take until its coefficients are written. This
// bench checks both across a reset taken in the middle of a detection's
// rotations:
//
//   1. Record 16 of tests/cases/workload.hex is sent alone. Its result must
//      match the vector file, and ENGINE_MAX then holds the time of a lone
//      detection.
//   2. The same record is sent again, and 2,000 core cycles after its last beat
//      STATUS must read 0x100: the queue empty, a detection held by the front end
//      or the matrix engine (bit 8), and the root finder idle. The core is then
//      reset, and afterwards STATUS and every register that the core reset
//      clears must read their reset values.
//   3. The same record is sent a third time. Its result must match, STATUS must
//      read 0 again, RESULTS 1, LAST its tag and status, and ENGINE_MAX the lone
//      time of step 1 exactly, since the detection is timed from its own take.
//
// A failed check prints a BENCH FAIL line and the run goes on, so that one run
// shows every check that a fault breaks; the last line is BENCH PASS only when
// no check failed. The bench has one run, +test=engine_reset.
`timescale 1ns / 1ps

module doa_engine_reset_tb;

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

  // vector file: word 0 the record count, then per record 13 snapshot beats
  // and the 2 result beats that the model gives
  localparam int RECORD_BEATS = 13;
  localparam int RECORD_WORDS = 15;
  localparam int MAX_RECORDS  = 64;
  localparam int RECORD       = 16;

  // timing
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS  = 3.301;
  localparam real CORE_DRIVE_NS = 0.1;
  localparam real REG_DRIVE_NS  = 1.0;
  localparam int  REG_TIMEOUT   = 300;
  localparam int  SYNC_EDGES    = 3;
  localparam int  HOLD_CYCLES   = 2000;
  localparam longint WATCHDOG_CYCLES = 60000;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        snap_valid = 1'b0;
  logic        snap_ready;
  logic        snap_last = 1'b0;
  logic [63:0] snap_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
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

  // The register clock starts 3.301 ns in, so its edges never meet the core's.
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
  endfunction

  // vectors
  logic [63:0] vectors [MAX_RECORDS * RECORD_WORDS + 1];

  function automatic logic [63:0] snapshot_beat(input int beat);
    return vectors[1 + RECORD * RECORD_WORDS + beat];
  endfunction

  function automatic logic [63:0] expected_beat(input int beat);
    return vectors[1 + RECORD * RECORD_WORDS + RECORD_BEATS + beat];
  endfunction

  // core clock edge: sample, check, then drive the next beat
  longint      core_cycle = 0;
  bit          core_reset_acted = 1'b0;
  int          core_low_edges = 0;
  int          core_high_edges = 1000;
  logic [63:0] offer_data [$];
  bit          offer_last [$];
  int          result_beat = 0;
  logic [63:0] result_header = '0;
  int          results_checked = 0;

  always @(posedge clk_core) begin
    bit snap_moved;
    bit res_moved;

    core_cycle++;
    if (core_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog after %0d core cycles, %0d results checked, %0d beats unsent",
                     core_cycle, results_checked, offer_data.size()));
      $display("BENCH FAIL: %0d errors", error_count);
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

    // Outputs mean nothing until the first reset has passed the synchroniser.
    if (!rst_core_n && core_low_edges > SYNC_EDGES) begin
      core_reset_acted = 1'b1;
    end
    if (core_reset_acted) begin
      if ($isunknown(snap_ready) || $isunknown(res_valid)) begin
        fail($sformatf("snap_ready %b, res_valid %b", snap_ready, res_valid));
      end
      if ((!rst_core_n && core_low_edges > SYNC_EDGES) || (rst_core_n && core_high_edges < SYNC_EDGES)) begin
        if (snap_ready !== 1'b0 || res_valid !== 1'b0) begin
          fail($sformatf("snap_ready %b, res_valid %b while the core is in reset", snap_ready, res_valid));
        end
      end
    end
    snap_moved = core_reset_acted && snap_valid && (snap_ready === 1'b1);
    res_moved = core_reset_acted && (res_valid === 1'b1) && res_ready;

    if (snap_moved) begin
      void'(offer_data.pop_front());
      void'(offer_last.pop_front());
    end

    if (res_moved) begin
      if (result_beat == 0) begin
        if (res_last !== 1'b0) begin
          fail($sformatf("res_last %b on beat 0 (%h)", res_last, res_data));
        end
        result_header = res_data;
        result_beat = 1;
      end else begin
        if (res_last !== 1'b1) begin
          fail($sformatf("res_last %b on beat 1 (%h)", res_last, res_data));
        end
        if (result_header !== expected_beat(0) || res_data !== expected_beat(1)) begin
          fail($sformatf("record %0d: result %h %h, expected %h %h", RECORD, result_header, res_data,
                         expected_beat(0), expected_beat(1)));
        end
        result_beat = 0;
        results_checked++;
      end
    end

    // A result cut by the reset is not completed.
    if (core_low_edges == SYNC_EDGES + 1) begin
      result_beat = 0;
    end

    #(CORE_DRIVE_NS);
    if (offer_data.size() > 0) begin
      snap_valid = 1'b1;
      snap_data = offer_data[0];
      snap_last = offer_last[0];
    end else begin
      snap_valid = 1'b0;
      snap_last = 1'b0;
    end
  end

  task automatic send_record();
    for (int beat = 0; beat < RECORD_BEATS; beat++) begin
      offer_data.push_back(snapshot_beat(beat));
      offer_last.push_back(beat == RECORD_BEATS - 1);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_source_empty();
    while (offer_data.size() != 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_results(input int count);
    while (results_checked < count) begin
      @(posedge clk_core);
    end
  endtask

  // Asserts just after a core edge and releases between edges.
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #(0.3);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.45);
    rst_core_n = 1'b1;
  endtask

  // register port master: four-phase request and acknowledge
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    bit completed;

    completed = 1'b0;
    value = '0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high before the access to %h", address));
        return;
      end
    end

    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    while (!completed) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        value = reg_rdata;
        completed = 1'b1;
      end else begin
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no acknowledge for the access to %h", address));
          break;
        end
      end
    end
    #(REG_DRIVE_NS);
    reg_req = 1'b0;

    waited = 0;
    while (completed && reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the access to %h", address));
        break;
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string when);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h %s, expected %h", address, value, when, expected));
    end
  endtask

  task automatic expect_reset_values(input string when);
    expect_register(ADDR_ID, ID_VALUE, when);
    expect_register(ADDR_CTRL, 32'h0000_0001, when);
    expect_register(ADDR_STATUS, 32'd0, when);
    expect_register(ADDR_DROPPED, 32'd0, when);
    expect_register(ADDR_RESULTS, 32'd0, when);
    expect_register(ADDR_LAST, 32'd0, when);
    expect_register(ADDR_ENGINE_MAX, 32'd0, when);
    expect_register(ADDR_ROOTS_MAX, 32'd0, when);
  endtask

  // run
  initial begin
    string       test_name;
    logic [31:0] value;
    logic [31:0] lone_engine_cycles;
    logic [63:0] header;

    test_name = "engine_reset";
    void'($value$plusargs("test=%s", test_name));

    foreach (vectors[i]) begin
      vectors[i] = '0;
    end
    $readmemh("tests/cases/workload.hex", vectors);

    // Both resets are held for more than four cycles of the slower clock.
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(62.0);
    rst_core_n = 1'b1;
    #(4.4);
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    if (test_name != "engine_reset") begin
      fail($sformatf("unknown test %s", test_name));
    end else if (int'(vectors[0]) <= RECORD || int'(vectors[0]) > MAX_RECORDS) begin
      fail($sformatf("workload.hex holds %0d records, record %0d is needed", int'(vectors[0]), RECORD));
    end else begin
      header = expected_beat(0);
      expect_reset_values("after the first reset");

      // 1. a lone detection, timed
      send_record();
      wait_results(1);
      wait_core(50);
      expect_register(ADDR_STATUS, 32'd0, "after a lone detection");
      reg_read(ADDR_ENGINE_MAX, lone_engine_cycles);
      if (lone_engine_cycles == 32'd0 || lone_engine_cycles[31:16] != 16'd0) begin
        fail($sformatf("ENGINE_MAX reads %h after a lone detection", lone_engine_cycles));
      end

      // 2. a core reset while the matrix engine holds the same record
      send_record();
      wait_source_empty();
      wait_core(HOLD_CYCLES);
      expect_register(ADDR_STATUS, 32'h0000_0100, "with the matrix engine holding a detection");
      pulse_core_reset(40);
      wait_core(2 * SYNC_EDGES);
      expect_reset_values("after a core reset in the middle of a detection");
      if (results_checked != 1) begin
        fail($sformatf("%0d results before the core reset, expected 1", results_checked));
      end

      // 3. the same record again, timed from its own take
      send_record();
      wait_results(2);
      wait_core(50);
      expect_register(ADDR_STATUS, 32'd0, "after the detection that follows the reset");
      expect_register(ADDR_RESULTS, 32'd1, "after the detection that follows the reset");
      expect_register(ADDR_LAST, {8'd0, header[31:24], header[15:0]},
                      "after the detection that follows the reset");
      expect_register(ADDR_ENGINE_MAX, lone_engine_cycles, "after the detection that follows the reset");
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
