// Reset X check of doa: control outputs stay known from reset on, RTL or netlist
`timescale 1ns / 1ps

module doa_reset_check_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real REG_PERIOD_NS = 10.0;

  // The register clock starts 3.301 ns in, so its edges never share a time
  // step with the core's.
  localparam real REG_PHASE_NS = 3.301;

  // A reset takes effect within three edges of its own clock.
  localparam int RESET_EDGES = 3;
  localparam int REPORT_LIMIT = 10;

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
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Each domain is checked from the negative edge after the third edge of its
  // clock, counted from time zero, when both resets are already low.
  int core_edges = 0;
  int reg_edges = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_reg) reg_edges++;

  // checks
  int sample_count [4];
  int unknown_count [4];
  string output_names [4] = '{"snap_ready", "res_valid", "res_last", "reg_ack"};

  task automatic check_output(input int index, input logic value);
    sample_count[index]++;
    if ($isunknown(value)) begin
      unknown_count[index]++;
      if (unknown_count[index] <= REPORT_LIMIT) begin
        $error("%s is %b at %0.3f ns", output_names[index], value, $realtime);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (core_edges >= RESET_EDGES) begin
      check_output(0, snap_ready);
      check_output(1, res_valid);
      check_output(2, res_last);
    end
    if (reg_edges >= RESET_EDGES) begin
      check_output(3, reg_ack);
    end
  end

  // sequence
  int reset_cycles = 4;
  int check_cycles = 300;
  int failures;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // Both resets rise together, half a core period after a register edge.
    repeat (reset_cycles) @(posedge clk_reg);
    #(CORE_PERIOD_NS / 2.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("resets released at %0.3f ns after %0d core and %0d register edges",
             $realtime, core_edges, reg_edges);

    repeat (check_cycles) @(posedge clk_reg);
    @(negedge clk_core);

    failures = 0;
    foreach (unknown_count[i]) begin
      $display("%s unknown in %0d of %0d samples", output_names[i], unknown_count[i], sample_count[i]);
      failures += unknown_count[i];
      if (sample_count[i] < check_cycles) begin
        $error("only %0d samples of %s were taken", sample_count[i], output_names[i]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS: no control output unknown in %0d core cycles",
               sample_count[0]);
    end else begin
      $error("RESET CHECK FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
