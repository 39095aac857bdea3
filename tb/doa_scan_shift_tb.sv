// Scan shift of the stitched doa netlist: a pattern into every chain, scan_out recorded
`timescale 1ns / 1ps

module doa_scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic        clk = 1'b0;
  logic        snap_ready;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Shift mode: both clocks at 100 MHz, resets inactive, every other input low.
  doa dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
    .snap_valid (1'b0),
    .snap_ready (snap_ready),
    .snap_last  (1'b0),
    .snap_data  (64'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_last   (res_last),
    .res_data   (res_data),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // shift
  // scan_in changes and scan_out is sampled at the falling edge, so line N of
  // the record is scan_out after the Nth rising edge.
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  string      record_file;
  int         cycles;
  int         record;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "needs +pattern=FILE +record=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "+cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $fatal(1, "cannot write %s", record_file);
    end

    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(record, "%b", scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
    end

    $fclose(record);
    $display("SCAN SHIFT DONE: %0d cycles recorded", cycles);
    $finish;
  end

endmodule
