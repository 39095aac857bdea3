// Register port, clk_reg half of the request/acknowledge handshake
module doa_reg_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  // address bits 1:0 and write data bits 31:1 have no register behind them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        held_we,
  output logic [9:0]  held_word,
  output logic        held_data,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  logic        ack_sync;
  logic        ack_q;
  logic [31:0] rdata_q;

  // request level, launched from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else begin
      req_level <= reg_req;
    end
  end

  // The master holds address, data and write enable until the acknowledge, so
  // they are taken here as the request rises and cross to the core as held
  // clk_reg values behind the synchronised request.
  always_ff @(posedge clk) begin
    if (reg_req & ~req_level) begin
      held_we <= reg_we;
      held_word <= reg_addr[11:2];
      held_data <= reg_wdata[0];
    end
  end

  doa_sync u_ack_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_level  (ack_level),
    .out_level (ack_sync)
  );

  // The core's read data has been held since before its acknowledge level
  // rose, so it is stable when the synchronised acknowledge loads it here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q <= ack_sync;
      if (ack_sync & ~ack_q) begin
        rdata_q <= core_rdata;
      end
    end
  end

  // port gates, low from the first edge of a reset
  assign reg_ack = ack_q & rst_n;
  assign reg_rdata = rdata_q & {32{rst_n}};

endmodule
