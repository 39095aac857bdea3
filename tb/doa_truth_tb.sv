// Angle sines of doa against the true source sines of noiseless scenes.
// Every angle given must lie within TOLERANCE of a true sine, and no true sine
// may be the nearest of two angles. A true sine that no angle meets fails the
// record, unless FEW_ROOTS is set and a zero slot stands for it: the interface
// leaves a slot zero with FEW_ROOTS where too few estimates reached a root.
// Such flagged losses are counted and printed with the result.
`timescale 1ns / 1ps

module doa_truth_tb;

  // case file: count, then per record 13 beats, 2 name words, source count, 4 sines
  localparam int RECORD_BEATS = 13;
  localparam int RECORD_WORDS = 20;
  localparam int NAME_WORD    = 13;
  localparam int TRUTH_WORD   = 15;
  localparam int MAX_RECORDS  = 128;
  localparam int FILE_WORDS   = 1 + MAX_RECORDS * RECORD_WORDS + 1;
  localparam logic [63:0] UNSET = 64'hA5A5_5A5A_A5A5_5A5A;

  localparam real SINE_UNIT  = 2.0 ** 32;
  localparam real ANGLE_UNIT = 2.0 ** 15;
  localparam real TOLERANCE  = 0.01;

  localparam logic [7:0] BAD_COUNT = 8'h01;
  localparam logic [7:0] ZERO_COV  = 8'h02;
  localparam logic [7:0] FEW_ROOTS = 8'h08;

  // timing
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS  = 3.301;
  localparam real CORE_DRIVE_NS = 0.1;
  localparam int  SYNC_EDGES    = 3;

  // The slowest stage takes about 8,500 cycles a detection, so a result that
  // has not come after 100,000 is lost. The drain catches extra results.
  localparam longint RESULT_TIMEOUT = 100000;
  localparam int     DRAIN_CYCLES   = 20000;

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
  logic        reg_ack;
  logic [31:0] reg_rdata;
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
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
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

  initial begin
    #(REG_PHASE_NS);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // case file
  logic [63:0] words [FILE_WORDS];
  string       case_file = "tests/cases/truth.mem";
  int          expected_total = 72;
  int          record_total = 0;
  int          bench_errors = 0;

  function automatic void bench_error(input string message);
    bench_errors++;
    $display("TRUTH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [63:0] word_of(input int record, input int offset);
    return words[1 + record * RECORD_WORDS + offset];
  endfunction

  function automatic string name_of(input int record);
    logic [127:0] packed_name;
    string        text;

    packed_name = {word_of(record, NAME_WORD), word_of(record, NAME_WORD + 1)};
    text = "";
    for (int index = 15; index >= 0; index--) begin
      if (packed_name[8 * index +: 8] != 8'd0) begin
        text = {text, $sformatf("%c", packed_name[8 * index +: 8])};
      end
    end
    return text;
  endfunction

  function automatic int sources_of(input int record);
    return int'(word_of(record, TRUTH_WORD));
  endfunction

  function automatic real truth_of(input int record, input int source);
    return real'($signed(word_of(record, TRUTH_WORD + 1 + source))) / SINE_UNIT;
  endfunction

  // A file that is missing, cut short or padded leaves the UNSET marks out of place.
  task automatic load_cases();
    int sources;

    foreach (words[i]) begin
      words[i] = UNSET;
    end
    $readmemh(case_file, words);
    if (words[0] === UNSET || $isunknown(words[0])) begin
      bench_error($sformatf("%s could not be read", case_file));
      return;
    end
    record_total = int'(words[0]);
    if (words[0] != 64'(expected_total) || record_total > MAX_RECORDS) begin
      bench_error($sformatf("%s holds %0d records, expected %0d", case_file, words[0], expected_total));
      record_total = 0;
      return;
    end
    if (words[record_total * RECORD_WORDS] === UNSET || words[1 + record_total * RECORD_WORDS] !== UNSET) begin
      bench_error($sformatf("%s does not hold exactly %0d records of %0d words", case_file, record_total,
                            RECORD_WORDS));
      record_total = 0;
      return;
    end
    for (int record = 0; record < record_total; record++) begin
      sources = sources_of(record);
      if (sources < 1 || sources > 4 || name_of(record) == "") begin
        bench_error($sformatf("record %0d of %s has %0d sources and name '%s'", record, case_file, sources,
                              name_of(record)));
        record_total = 0;
        return;
      end
    end
  endtask

  // snapshot source, back to back
  task automatic send_record(input int record);
    for (int beat = 0; beat < RECORD_BEATS; beat++) begin
      snap_valid = 1'b1;
      snap_data = word_of(record, beat);
      snap_last = (beat == RECORD_BEATS - 1);
      do begin
        @(posedge clk_core);
      end while (snap_ready !== 1'b1);
      #(CORE_DRIVE_NS);
    end
    snap_valid = 1'b0;
    snap_last = 1'b0;
  endtask

  // record check
  int    results_received = 0;
  int    records_failed = 0;
  int    sources_flagged = 0;
  string failed_names = "";

  function automatic string sine_text(input real value);
    return $sformatf("%0.4f", value);
  endfunction

  function automatic void check_record(input int record, input logic [63:0] header, input logic [63:0] angles);
    logic [63:0] snapshot_header;
    logic [7:0]  status;
    int          count;
    int          sources;
    int          outputs;
    real         output_sine [4];
    int          nearest [4];
    real         error;
    real         best;
    bit          failed;
    int          lost;
    string       reasons;
    string       truth_list;
    string       output_list;

    snapshot_header = word_of(record, 0);
    status = header[31:24];
    count = int'(header[18:16]);
    sources = sources_of(record);
    failed = 1'b0;
    reasons = "";

    if (header[15:0] !== snapshot_header[15:0] || header[18:16] !== snapshot_header[18:16]) begin
      failed = 1'b1;
      reasons = $sformatf("%s; header %h is not of tag %h", reasons, header, snapshot_header[15:0]);
      count = 0;
    end

    // Missing angles are the zero slots at the end when FEW_ROOTS is set.
    outputs = (count > 4) ? 0 : count;
    if (status & (BAD_COUNT | ZERO_COV)) begin
      outputs = 0;
    end else if (status & FEW_ROOTS) begin
      while (outputs > 0 && angles[16 * (outputs - 1) +: 16] == 16'd0) begin
        outputs--;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      output_sine[slot] = real'($signed(angles[16 * slot +: 16])) / ANGLE_UNIT;
    end

    // every source within the tolerance of an output, or lost with FEW_ROOTS
    // and a zero slot for it
    lost = 0;
    for (int source = 0; source < sources; source++) begin
      best = 2.0;
      for (int slot = 0; slot < outputs; slot++) begin
        error = output_sine[slot] - truth_of(record, source);
        error = (error < 0.0) ? -error : error;
        if (error < best) begin
          best = error;
        end
      end
      if (best > TOLERANCE && (status & FEW_ROOTS) && lost < ((count > 4) ? 0 : count) - outputs) begin
        lost++;
        reasons = $sformatf("%s; %s lost with FEW_ROOTS", reasons, sine_text(truth_of(record, source)));
      end else if (outputs == 0) begin
        failed = 1'b1;
        reasons = $sformatf("%s; %s has no output", reasons, sine_text(truth_of(record, source)));
      end else if (best > TOLERANCE) begin
        failed = 1'b1;
        reasons = $sformatf("%s; %s off by %0.4f", reasons, sine_text(truth_of(record, source)), best);
      end
    end

    // every output within the tolerance of a source
    for (int slot = 0; slot < outputs; slot++) begin
      best = 4.0;
      for (int source = 0; source < sources; source++) begin
        error = output_sine[slot] - truth_of(record, source);
        error = (error < 0.0) ? -error : error;
        if (error < best) begin
          best = error;
        end
      end
      if (best > TOLERANCE) begin
        failed = 1'b1;
        reasons = $sformatf("%s; output %s is %0.4f from every source", reasons, sine_text(output_sine[slot]), best);
      end
    end

    // no source nearest to two outputs
    for (int slot = 0; slot < outputs; slot++) begin
      best = 4.0;
      nearest[slot] = 0;
      for (int source = 0; source < sources; source++) begin
        error = output_sine[slot] - truth_of(record, source);
        error = (error < 0.0) ? -error : error;
        if (error < best) begin
          best = error;
          nearest[slot] = source;
        end
      end
      for (int other = 0; other < slot; other++) begin
        if (nearest[other] == nearest[slot]) begin
          failed = 1'b1;
          reasons = $sformatf("%s; %s taken by %s and %s", reasons, sine_text(truth_of(record, nearest[slot])),
                              sine_text(output_sine[other]), sine_text(output_sine[slot]));
        end
      end
    end

    truth_list = "";
    for (int source = 0; source < sources; source++) begin
      truth_list = {truth_list, (source == 0) ? "" : " ", sine_text(truth_of(record, source))};
    end
    output_list = "";
    for (int slot = 0; slot < ((count > 4) ? 0 : count); slot++) begin
      output_list = {output_list, (slot == 0) ? "" : " ", (slot < outputs) ? sine_text(output_sine[slot]) : "none"};
    end
    if (output_list == "") begin
      output_list = "none";
    end

    if (failed) begin
      records_failed++;
      failed_names = {failed_names, " ", name_of(record)};
      $display("TRUTH MISS %s: truth %s, outputs %s, status %h (%s)", name_of(record), truth_list, output_list,
               status, reasons.substr(2, reasons.len() - 1));
    end else if (lost > 0) begin
      sources_flagged += lost;
      $display("truth ok %s: truth %s, outputs %s, status %h (%s)", name_of(record), truth_list, output_list, status,
               reasons.substr(2, reasons.len() - 1));
    end else begin
      $display("truth ok %s: truth %s, outputs %s, status %h", name_of(record), truth_list, output_list, status);
    end
  endfunction

  // result monitor
  longint      core_cycle = 0;
  longint      last_progress = 0;
  int          core_high_edges = 0;
  bit          header_taken = 1'b0;
  logic [63:0] header_beat = '0;

  always @(posedge clk_core) begin
    core_cycle++;
    core_high_edges = rst_core_n ? core_high_edges + 1 : 0;
    if (core_high_edges > SYNC_EDGES && res_ready) begin
      if ($isunknown(res_valid)) begin
        bench_error("res_valid unknown");
      end else if (res_valid) begin
        if ($isunknown(res_last) || $isunknown(res_data)) begin
          bench_error($sformatf("result beat %h, res_last %b", res_data, res_last));
        end else if (!header_taken) begin
          if (res_last) begin
            bench_error($sformatf("res_last on beat 0 (%h)", res_data));
          end else begin
            header_beat = res_data;
            header_taken = 1'b1;
          end
        end else begin
          if (!res_last) begin
            bench_error($sformatf("res_last low on beat 1 (%h)", res_data));
          end
          if (results_received < record_total) begin
            check_record(results_received, header_beat, res_data);
          end else begin
            bench_error($sformatf("result %h %h with no record outstanding", header_beat, res_data));
          end
          results_received++;
          last_progress = core_cycle;
          header_taken = 1'b0;
        end
      end
    end
  end

  // run
  initial begin
    void'($value$plusargs("cases=%s", case_file));
    void'($value$plusargs("records=%d", expected_total));

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(62.0);
    rst_core_n = 1'b1;
    #(4.4);
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    @(posedge clk_core);
    #(CORE_DRIVE_NS);
    res_ready = 1'b1;

    load_cases();
    last_progress = core_cycle;
    fork
      for (int record = 0; record < record_total; record++) begin
        send_record(record);
      end
    join_none
    while (results_received < record_total && core_cycle - last_progress < RESULT_TIMEOUT) begin
      @(posedge clk_core);
    end

    if (results_received < record_total) begin
      bench_error($sformatf("time-out: %0d of %0d results after %0d core cycles", results_received, record_total,
                            core_cycle));
      for (int record = results_received; record < record_total; record++) begin
        records_failed++;
        failed_names = {failed_names, " ", name_of(record)};
        $display("TRUTH MISS %s: no result", name_of(record));
      end
    end else begin
      $display("%0d results in %0d core cycles", results_received, core_cycle);
      repeat (DRAIN_CYCLES) @(posedge clk_core);
    end

    if (bench_errors == 0 && records_failed == 0 && record_total > 0) begin
      $display("TRUTH PASS %0d of %0d, %0d sources lost with FEW_ROOTS", record_total, record_total, sources_flagged);
    end else if (bench_errors == 0) begin
      $display("TRUTH FAIL %0d of %0d:%s (%0d sources lost with FEW_ROOTS)", records_failed, record_total, failed_names,
               sources_flagged);
    end else begin
      $display("TRUTH FAIL %0d of %0d:%s (%0d bench errors)", records_failed, expected_total, failed_names,
               bench_errors);
    end
    $finish;
  end

endmodule
