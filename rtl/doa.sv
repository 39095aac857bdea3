// Vicenza-DOA: Root-MUSIC angle estimator, top level
module doa #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        snap_valid,
  output logic        snap_ready,
  input  logic        snap_last,
  input  logic [63:0] snap_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [63:0] res_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in layout
  assign scan_out = 8'b0;

  // resets
  logic core_rst_n;
  logic reg_rst_n;
  logic reg_rst_core_n;

  doa_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  doa_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  // register port reset as seen by the core half of the handshake
  doa_reset_sync u_reg_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_core_n)
  );

  // register port, clk_reg half
  logic        req_level;
  logic        held_we;
  logic [9:0]  held_word;
  logic        held_data;
  logic        ack_level;
  logic [31:0] core_rdata;

  doa_reg_front u_reg_front (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .held_we    (held_we),
    .held_word  (held_word),
    .held_data  (held_data),
    .ack_level  (ack_level),
    .core_rdata (core_rdata)
  );

  // register file, clk_core half
  logic       ctrl_enable;
  logic [5:0] queue_records;
  logic       front_busy;
  logic       engine_busy;
  logic       roots_busy;
  logic       result_pending;
  logic       drop_pulse;
  logic       sent_pulse;
  logic [15:0] sent_tag;
  logic [7:0]  sent_status;

  doa_reg_file u_reg_file (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .port_rst_n     (reg_rst_core_n),
    .scan_en        (scan_en),
    .req_level      (req_level),
    .ack_level      (ack_level),
    .held_we        (held_we),
    .held_word      (held_word),
    .held_data      (held_data),
    .core_rdata     (core_rdata),
    .ctrl_enable    (ctrl_enable),
    .queue_records  (queue_records),
    .front_busy     (front_busy),
    .engine_busy    (engine_busy),
    .roots_busy     (roots_busy),
    .result_pending (result_pending),
    .drop_pulse     (drop_pulse),
    .sent_pulse     (sent_pulse),
    .sent_tag       (sent_tag),
    .sent_status    (sent_status)
  );

  // snapshot queue macros
  logic [1:0]       snapq_ce;
  logic [1:0]       snapq_we;
  logic [1:0][7:0]  snapq_addr;
  logic [1:0][63:0] snapq_wd;
  logic [1:0][63:0] snapq_rd;

  doa_sram_256x64 u_snapq0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (snapq_ce[0]),
    .we      (snapq_we[0]),
    .addr    (snapq_addr[0]),
    .wdata   (snapq_wd[0]),
    .rdata   (snapq_rd[0])
  );

  doa_sram_256x64 u_snapq1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (snapq_ce[1]),
    .we      (snapq_we[1]),
    .addr    (snapq_addr[1]),
    .wdata   (snapq_wd[1]),
    .rdata   (snapq_rd[1])
  );

  // ingress and queue
  logic        queue_rd_req;
  logic        queue_rd_grant;
  logic        queue_rd_valid;
  logic [63:0] queue_rd_data;

  doa_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .snap_last      (snap_last),
    .snap_data      (snap_data),
    .mem_ce         (snapq_ce),
    .mem_we         (snapq_we),
    .mem_addr       (snapq_addr),
    .mem_wdata      (snapq_wd),
    .mem_rdata      (snapq_rd),
    .rd_req         (queue_rd_req),
    .rd_grant       (queue_rd_grant),
    .rd_valid       (queue_rd_valid),
    .rd_data        (queue_rd_data),
    .queue_records  (queue_records),
    .drop_pulse     (drop_pulse)
  );

  // front end
  logic         fill_ready;
  logic         fill_we;
  logic [5:0]   fill_addr;
  logic [215:0] fill_even;
  logic [215:0] fill_odd;
  logic         fill_done;
  logic [15:0]  fill_tag;
  logic [2:0]   fill_count;
  logic [7:0]   fill_status;

  doa_front_end u_front_end (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (ctrl_enable),
    .queue_records (queue_records),
    .rd_req        (queue_rd_req),
    .rd_grant      (queue_rd_grant),
    .rd_valid      (queue_rd_valid),
    .rd_data       (queue_rd_data),
    .fill_ready    (fill_ready),
    .fill_we       (fill_we),
    .fill_addr     (fill_addr),
    .fill_even     (fill_even),
    .fill_odd      (fill_odd),
    .fill_done     (fill_done),
    .fill_tag      (fill_tag),
    .fill_count    (fill_count),
    .fill_status   (fill_status),
    .busy          (front_busy)
  );

  // matrix banks
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][5:0]   bank_addr;
  logic [3:0][255:0] bank_wd;
  logic [3:0][255:0] bank_rd;

  doa_sram_64x256 u_mat_bank0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wd[0]),
    .rdata   (bank_rd[0])
  );

  doa_sram_64x256 u_mat_bank1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wd[1]),
    .rdata   (bank_rd[1])
  );

  doa_sram_64x256 u_mat_bank2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wd[2]),
    .rdata   (bank_rd[2])
  );

  doa_sram_64x256 u_mat_bank3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wd[3]),
    .rdata   (bank_rd[3])
  );

  // matrix engine
  logic        coef_ready;
  logic        coef_we;
  logic [6:0]  coef_addr;
  logic [63:0] coef_data;
  logic        coef_done;

  doa_matrix_engine #(
    .LANES (LANES)
  ) u_matrix_engine (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .fill_ready  (fill_ready),
    .fill_we     (fill_we),
    .fill_addr   (fill_addr),
    .fill_even   (fill_even),
    .fill_odd    (fill_odd),
    .fill_done   (fill_done),
    .fill_tag    (fill_tag),
    .fill_count  (fill_count),
    .fill_status (fill_status),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wd     (bank_wd),
    .bank_rd     (bank_rd),
    .coef_ready  (coef_ready),
    .coef_we     (coef_we),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_done   (coef_done),
    .busy        (engine_busy)
  );

  // coefficient pages and root estimates
  logic [1:0]       coefm_ce;
  logic [1:0]       coefm_we;
  logic [1:0][6:0]  coefm_addr;
  logic [1:0][63:0] coefm_wd;
  logic [1:0][63:0] coefm_rd;
  logic [1:0]       rootm_ce;
  logic [1:0]       rootm_we;
  logic [1:0][4:0]  rootm_addr;
  logic [1:0][45:0] rootm_wd;
  logic [1:0][45:0] rootm_rd;

  doa_sram_128x64 u_coef0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (coefm_ce[0]),
    .we      (coefm_we[0]),
    .addr    (coefm_addr[0]),
    .wdata   (coefm_wd[0]),
    .rdata   (coefm_rd[0])
  );

  doa_sram_128x64 u_coef1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (coefm_ce[1]),
    .we      (coefm_we[1]),
    .addr    (coefm_addr[1]),
    .wdata   (coefm_wd[1]),
    .rdata   (coefm_rd[1])
  );

  doa_sram_32x46 u_root0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (rootm_ce[0]),
    .we      (rootm_we[0]),
    .addr    (rootm_addr[0]),
    .wdata   (rootm_wd[0]),
    .rdata   (rootm_rd[0])
  );

  doa_sram_32x46 u_root1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (rootm_ce[1]),
    .we      (rootm_we[1]),
    .addr    (rootm_addr[1]),
    .wdata   (rootm_wd[1]),
    .rdata   (rootm_rd[1])
  );

  // root finder, root selection and angle sines
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_header;
  logic [63:0] out_angles;

  doa_root_finder u_root_finder (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .coef_ready (coef_ready),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data),
    .coef_done  (coef_done),
    .coefm_ce   (coefm_ce),
    .coefm_we   (coefm_we),
    .coefm_addr (coefm_addr),
    .coefm_wd   (coefm_wd),
    .coefm_rd   (coefm_rd),
    .rootm_ce   (rootm_ce),
    .rootm_we   (rootm_we),
    .rootm_addr (rootm_addr),
    .rootm_wd   (rootm_wd),
    .rootm_rd   (rootm_rd),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_header (out_header),
    .out_angles (out_angles),
    .busy       (roots_busy)
  );

  // result packer
  doa_packer u_packer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .in_valid    (out_valid),
    .in_ready    (out_ready),
    .in_header   (out_header),
    .in_angles   (out_angles),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_data    (res_data),
    .pending     (result_pending),
    .sent_pulse  (sent_pulse),
    .sent_tag    (sent_tag),
    .sent_status (sent_status)
  );

endmodule
