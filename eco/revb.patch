diff --git a/rtl/doa.sv b/rtl/doa.sv
index 41d9b82..5c2b02e 100644
--- a/rtl/doa.sv
+++ b/rtl/doa.sv
@@ -61,6 +61,7 @@ module doa #(
   logic        held_we;
   logic [9:0]  held_word;
   logic        held_data;
+  logic [4:0]  held_thresh;
   logic        ack_level;
   logic [31:0] core_rdata;
 
@@ -77,12 +78,14 @@ module doa #(
     .held_we    (held_we),
     .held_word  (held_word),
     .held_data  (held_data),
+    .held_thresh (held_thresh),
     .ack_level  (ack_level),
     .core_rdata (core_rdata)
   );
 
   // register file, clk_core half
   logic       ctrl_enable;
+  logic [4:0] ctrl_thresh;
   logic [5:0] queue_records;
   logic       front_busy;
   logic       engine_busy;
@@ -103,8 +106,10 @@ module doa #(
     .held_we        (held_we),
     .held_word      (held_word),
     .held_data      (held_data),
+    .held_thresh    (held_thresh),
     .core_rdata     (core_rdata),
     .ctrl_enable    (ctrl_enable),
+    .ctrl_thresh    (ctrl_thresh),
     .queue_records  (queue_records),
     .front_busy     (front_busy),
     .engine_busy    (engine_busy),
@@ -262,6 +267,7 @@ module doa #(
     .clk         (clk_core),
     .rst_n       (core_rst_n),
     .scan_en     (scan_en),
+    .ctrl_thresh (ctrl_thresh),
     .fill_ready  (fill_ready),
     .fill_we     (fill_we),
     .fill_addr   (fill_addr),
diff --git a/rtl/doa_angle_unit.sv b/rtl/doa_angle_unit.sv
index 22ecee4..f47df7e 100644
--- a/rtl/doa_angle_unit.sv
+++ b/rtl/doa_angle_unit.sv
@@ -3,12 +3,15 @@
 // CORDIC from KINV turns theta into cosine and sine, both in Q1.16. Each
 // stage does two iterations, so an angle takes 19 register stages and a new
 // one can enter every cycle. A zero pivot travels as a flag and forces
-// c = 1.0 and s = 0 at the output.
+// c = 1.0 and s = 0 at the output. So does a pivot below the threshold k
+// (revision B), which is taken from CTRL as the detection starts.
 module doa_angle_unit (
   input  logic               clk,
   input  logic               rst_n,
   input  logic               scan_en,
   input  logic               active,
+  input  logic               in_start,
+  input  logic [4:0]         in_thresh,
 
   input  logic               in_valid,
   input  logic signed [17:0] in_app,
@@ -41,6 +44,32 @@ module doa_angle_unit (
     return signed'(23'(ATAN[ATAN_W*i +: ATAN_W]));
   endfunction
 
+  // The threshold k of the detection, constant over all its rotations. A
+  // pivot is below it when its top k+1 bits are all sign bits, that is
+  // -2^(17-k) <= Apq < 2^(17-k) for k from 1 to 17. Bit i of signs is pivot
+  // bit i-1 unlike the sign, over a 1 at i = 0, and the mask takes the bits
+  // with i + k >= 18. For k of 18 or more the mask takes that 1, so only a
+  // zero pivot is an identity, as in revision A; k = 0 skips nothing.
+  logic [4:0]  thresh;
+  logic [17:0] signs;
+  logic [17:0] thresh_mask;
+  logic        below;
+
+  always_ff @(posedge clk) begin
+    if (in_start) begin
+      thresh <= in_thresh;
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < 18; i++) begin
+      thresh_mask[i] = 6'(thresh) + 6'(i) >= 6'd18;
+    end
+  end
+
+  assign signs = {in_apq[16:0] ^ {17{in_apq[17]}}, 1'b1};
+  assign below = thresh != 5'd0 && (signs & thresh_mask) == 18'd0;
+
   // control along the pipeline
   logic [2*STAGES+1:0]       valid;
   logic [2*STAGES+1:0][2:0]  pair;
@@ -58,7 +87,7 @@ module doa_angle_unit (
   always_ff @(posedge clk) begin
     pair  <= {pair[2*STAGES:0], in_pair};
     round <= {round[2*STAGES:0], in_round};
-    zero  <= {zero[2*STAGES:0], in_apq == 18'sd0};
+    zero  <= {zero[2*STAGES:0], in_apq == 18'sd0 || below};
   end
 
   // pivots to the vectoring start, x0 >= 0
diff --git a/rtl/doa_matrix_engine.sv b/rtl/doa_matrix_engine.sv
index 03e489d..d1e5b37 100644
--- a/rtl/doa_matrix_engine.sv
+++ b/rtl/doa_matrix_engine.sv
@@ -8,6 +8,7 @@ module doa_matrix_engine #(
   input  logic              clk,
   input  logic              rst_n,
   input  logic              scan_en,
+  input  logic [4:0]        ctrl_thresh,
 
   output logic              fill_ready,
   input  logic              fill_we,
@@ -250,6 +251,8 @@ module doa_matrix_engine #(
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .active    (busy),
+    .in_start  (detection_start),
+    .in_thresh (ctrl_thresh),
     .in_valid  (pivot_valid),
     .in_app    (pivot_app),
     .in_aqq    (pivot_aqq),
diff --git a/rtl/doa_reg_file.sv b/rtl/doa_reg_file.sv
index babac3f..a91b889 100644
--- a/rtl/doa_reg_file.sv
+++ b/rtl/doa_reg_file.sv
@@ -16,9 +16,11 @@ module doa_reg_file (
   input  logic        held_we,
   input  logic [9:0]  held_word,
   input  logic        held_data,
+  input  logic [4:0]  held_thresh,
   output logic [31:0] core_rdata,
 
   output logic        ctrl_enable,
+  output logic [4:0]  ctrl_thresh,
   input  logic [5:0]  queue_records,
   input  logic        front_busy,
   input  logic        engine_busy,
@@ -85,6 +87,7 @@ module doa_reg_file (
   logic        decoded_q;
   logic [2:0]  index_q;
   logic        enable_q;
+  logic [4:0]  thresh_q;
 
   doa_clock_gate u_capture_gate (
     .clk     (clk),
@@ -98,6 +101,7 @@ module doa_reg_file (
     decoded_q <= held_word[9:3] == 7'd0;
     index_q <= held_word[2:0];
     enable_q <= held_data;
+    thresh_q <= held_thresh;
   end
 
   // write strobes
@@ -117,8 +121,10 @@ module doa_reg_file (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ctrl_enable <= 1'b1;
+      ctrl_thresh <= 5'd0;
     end else if (write_ctrl) begin
       ctrl_enable <= enable_q;
+      ctrl_thresh <= thresh_q;
     end
   end
 
@@ -227,7 +233,7 @@ module doa_reg_file (
     if (decoded_q) begin
       case (index_q)
         ADDR_ID: read_value = BLOCK_ID;
-        ADDR_CTRL: read_value = {31'd0, ctrl_enable};
+        ADDR_CTRL: read_value = {19'd0, ctrl_thresh, 7'd0, ctrl_enable};
         ADDR_STATUS: read_value = {21'd0, result_pending, roots_busy, front_busy | engine_busy, 2'd0, queue_records};
         ADDR_DROPPED: read_value = {16'd0, dropped};
         ADDR_RESULTS: read_value = results;
diff --git a/rtl/doa_reg_front.sv b/rtl/doa_reg_front.sv
index 13beda3..7bb6251 100644
--- a/rtl/doa_reg_front.sv
+++ b/rtl/doa_reg_front.sv
@@ -4,7 +4,7 @@ module doa_reg_front (
   input  logic        rst_n,
   input  logic        reg_req,
   input  logic        reg_we,
-  // address bits 1:0 and write data bits 31:1 have no register behind them
+  // address bits 1:0 and write data bits 31:13 and 7:1 have no register behind them
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [11:0] reg_addr,
   input  logic [31:0] reg_wdata,
@@ -15,6 +15,7 @@ module doa_reg_front (
   output logic        held_we,
   output logic [9:0]  held_word,
   output logic        held_data,
+  output logic [4:0]  held_thresh,
   input  logic        ack_level,
   input  logic [31:0] core_rdata
 );
@@ -40,6 +41,7 @@ module doa_reg_front (
       held_we <= reg_we;
       held_word <= reg_addr[11:2];
       held_data <= reg_wdata[0];
+      held_thresh <= reg_wdata[12:8];
     end
   end
 
diff --git a/tb/doa_tb.sv b/tb/doa_tb.sv
index 5356a1c..e8decf5 100644
--- a/tb/doa_tb.sv
+++ b/tb/doa_tb.sv
@@ -127,7 +127,18 @@ module doa_tb;
   int          record_total = 0;
   string       cases_dir = "tests/cases";
 
+  // Revision B: +thresh_k=K writes K into CTRL bits 12:8 before the test, whose
+  // workload records then expect the results of revb_kK.hex. The threshold run
+  // takes each record's results from the file of the k in force for it.
+  int          thresh_k = 0;
+  logic [63:0] vectors_k8 [MAX_RECORDS * RECORD_WORDS + 1];
+  logic [63:0] vectors_k31 [MAX_RECORDS * RECORD_WORDS + 1];
+  int          record_k [MAX_RECORDS] = '{default: 0};
+
   task automatic load_cases(input string name);
+    if (thresh_k != 0 && name == "workload") begin
+      name = $sformatf("revb_k%0d", thresh_k);
+    end
     foreach (vectors[i]) begin
       vectors[i] = '0;
     end
@@ -144,6 +155,11 @@ module doa_tb;
   endfunction
 
   function automatic logic [63:0] expected_beat(input int record, input int beat);
+    if (record_k[record] == 8) begin
+      return vectors_k8[1 + record * RECORD_WORDS + RECORD_BEATS + beat];
+    end else if (record_k[record] == 31) begin
+      return vectors_k31[1 + record * RECORD_WORDS + RECORD_BEATS + beat];
+    end
     return vectors[1 + record * RECORD_WORDS + RECORD_BEATS + beat];
   endfunction
 
@@ -987,11 +1003,16 @@ module doa_tb;
     expect_register(ADDR_RESULTS, 32'd0);
     expect_register(ADDR_LAST, 32'd0);
 
-    // CTRL: reserved threshold bits and the rest read zero
+    // CTRL: the threshold bits 12:8 read back as written, the rest read zero
     reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
-    expect_register(ADDR_CTRL, 32'h0000_0001);
+    expect_register(ADDR_CTRL, 32'h0000_1F01);
+    reg_write(ADDR_CTRL, 32'hFFFF_F5FE);
+    expect_register(ADDR_CTRL, 32'h0000_1500);
+    reg_write(ADDR_CTRL, 32'h0000_0A01);
+    expect_register(ADDR_CTRL, 32'h0000_0A01);
+    expect_register(12'h806, 32'd0);
     reg_write(ADDR_CTRL, 32'h0000_1F00);
-    expect_register(ADDR_CTRL, 32'd0);
+    expect_register(ADDR_CTRL, 32'h0000_1F00);
 
     // ENABLE low: records still fill the queue, drops are counted
     send_record(0);
@@ -1277,6 +1298,69 @@ module doa_tb;
     end
   endtask
 
+  // Revision B: k written while detections are in flight. The matrix engine
+  // takes k as it takes a detection, so a detection already in the engine
+  // keeps the old k, and one that waits in its matrix page takes the new one.
+  //
+  // With the engine idle, two records are sent back to back: the engine takes
+  // the first at once and the second waits in the other page for its 66
+  // rounds, so a write WRITE_DELAY core cycles after the second record's last
+  // beat lands in the middle of the first detection. STATUS then shows the
+  // root finder idle and no result out, so the first is still in the engine.
+  // A third record, sent after the write, takes the new k too.
+  localparam int WRITE_DELAY = 2000;
+
+  task automatic switch_threshold(input int first, input int k_old, input int k_new);
+    logic [31:0] value;
+
+    if (expected_records.size() != 0 || results_checked != records_completed) begin
+      fail("the threshold switch needs an idle block");
+    end
+    record_k[first] = k_old;
+    record_k[first + 1] = k_new;
+    record_k[first + 2] = k_new;
+    send_record(first);
+    send_record(first + 1);
+    wait_source_empty();
+    wait_core(WRITE_DELAY);
+    reg_write(ADDR_CTRL, {19'd0, 5'(k_new), 7'd0, 1'b1});
+    reg_read(ADDR_STATUS, value);
+    check_status(value);
+    if (value[9] !== 1'b0 || value[8] !== 1'b1 || results_checked != records_completed - 2) begin
+      fail($sformatf("STATUS reads %h after the threshold write: the first detection left the engine",
+                     value));
+    end
+    send_record(first + 2);
+    expect_all_results();
+    expect_register(ADDR_CTRL, {19'd0, 5'(k_new), 7'd0, 1'b1});
+  endtask
+
+  task automatic run_threshold();
+    load_cases("workload");
+    $readmemh({cases_dir, "/revb_k8.hex"}, vectors_k8);
+    $readmemh({cases_dir, "/revb_k31.hex"}, vectors_k31);
+    if (vectors_k8[0] != vectors[0] || vectors_k31[0] != vectors[0]) begin
+      fail("revb_k8.hex and revb_k31.hex do not hold the workload records");
+    end
+    watchdog_cycles = 400000;
+
+    // k = 31 from the idle state, then to 8 and back to 0 in mid-traffic
+    reg_write(ADDR_CTRL, 32'h0000_1F01);
+    expect_register(ADDR_CTRL, 32'h0000_1F01);
+    switch_threshold(1, 31, 8);
+    switch_threshold(4, 8, 0);
+
+    // A core reset returns k to 0, and the next detection takes it.
+    reg_write(ADDR_CTRL, 32'h0000_0801);
+    pulse_core_reset(20);
+    wait_core(20);
+    expect_register(ADDR_CTRL, 32'h0000_0001);
+    record_k[7] = 0;
+    send_record(7);
+    expect_all_results();
+    expect_register(ADDR_RESULTS, model_results);
+  endtask
+
   // review scenes
   task automatic run_scenes();
     load_cases("scenes");
@@ -1295,6 +1379,7 @@ module doa_tb;
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", cases_dir));
+    void'($value$plusargs("thresh_k=%d", thresh_k));
 
     // Both resets are held for more than four cycles of the slower clock.
     rst_core_n = 1'b0;
@@ -1305,6 +1390,10 @@ module doa_tb;
     rst_reg_n = 1'b1;
     wait_reg(4);
     monitors_on = 1'b1;
+    if (thresh_k != 0) begin
+      reg_write(ADDR_CTRL, {19'd0, 5'(thresh_k), 7'd0, 1'b1});
+      expect_register(ADDR_CTRL, {19'd0, 5'(thresh_k), 7'd0, 1'b1});
+    end
 
     if (test_name == "workload") begin
       run_workload();
@@ -1326,6 +1415,8 @@ module doa_tb;
       run_reset_beats();
     end else if (test_name == "scenes") begin
       run_scenes();
+    end else if (test_name == "threshold") begin
+      run_threshold();
     end else begin
       fail($sformatf("unknown test %s", test_name));
     end
