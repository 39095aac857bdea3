// Front end: subarray vectors into the fill page
//
// The front end takes the oldest queued record when ENABLE is set and the
// matrix engine has a free fill page, reads its 13 beats and shifts the 24
// channels into a window register. It then writes one subarray a cycle, the
// vector a to the even bank and b to the odd bank at words 32 to 44, shifting
// the window by one channel after each, and hands over the descriptor with
// fill_done. A record with a bad source count is read but writes no words.
module doa_front_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [5:0]   queue_records,

  output logic         rd_req,
  input  logic         rd_grant,
  input  logic         rd_valid,
  input  logic [63:0]  rd_data,

  input  logic         fill_ready,
  output logic         fill_we,
  output logic [5:0]   fill_addr,
  output logic [215:0] fill_even,
  output logic [215:0] fill_odd,
  output logic         fill_done,
  output logic [15:0]  fill_tag,
  output logic [2:0]   fill_count,
  output logic [7:0]   fill_status,
  output logic         busy
);

  localparam logic [3:0] LAST_BEAT = 4'd12;
  localparam logic [3:0] LAST_SUBARRAY = 4'd12;

  // record control
  logic       take;
  logic       reading;
  logic [3:0] grant_count;
  logic [3:0] beat_count;
  logic       header_beat;
  logic       channel_beat;
  logic       last_beat;
  logic       high_pending;
  logic       last_pending;
  logic       bad_record;
  logic       writing;
  logic [3:0] subarray;

  assign take = ~busy & (queue_records != 6'd0) & enable & fill_ready;
  assign header_beat = rd_valid & (beat_count == 4'd0);
  assign channel_beat = rd_valid & (beat_count != 4'd0);
  assign last_beat = rd_valid & (beat_count == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      rd_req <= 1'b0;
      grant_count <= 4'd0;
      beat_count <= 4'd0;
      high_pending <= 1'b0;
      last_pending <= 1'b0;
      writing <= 1'b0;
      subarray <= 4'd0;
      fill_we <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      high_pending <= channel_beat;
      last_pending <= last_beat;
      fill_we <= writing;
      fill_done <= 1'b0;

      if (take) begin
        busy <= 1'b1;
      end else if (fill_done) begin
        busy <= 1'b0;
      end

      // Reads are spaced by a cycle, so that each beat's second channel can
      // enter the window in the cycle after its first.
      if (take) begin
        reading <= 1'b1;
        rd_req <= 1'b1;
      end else if (rd_grant) begin
        rd_req <= 1'b0;
        if (grant_count == LAST_BEAT) begin
          reading <= 1'b0;
          grant_count <= 4'd0;
        end else begin
          grant_count <= grant_count + 4'd1;
        end
      end else begin
        rd_req <= reading;
      end

      if (rd_valid) begin
        if (last_beat) begin
          beat_count <= 4'd0;
        end else begin
          beat_count <= beat_count + 4'd1;
        end
      end

      if (last_pending) begin
        if (bad_record) begin
          fill_done <= 1'b1;
        end else begin
          writing <= 1'b1;
        end
      end

      if (writing) begin
        if (subarray == LAST_SUBARRAY) begin
          writing <= 1'b0;
          subarray <= 4'd0;
          fill_done <= 1'b1;
        end else begin
          subarray <= subarray + 4'd1;
        end
      end
    end
  end

  // descriptor
  always_ff @(posedge clk) begin
    if (header_beat) begin
      fill_tag <= rd_data[15:0];
      fill_count <= rd_data[18:16];
      bad_record <= (rd_data[18:16] == 3'd0) | (rd_data[18:16] > 3'd4);
    end
  end

  assign fill_status = {7'd0, bad_record};

  // Channel window, a shift register on a gated clock. Channels enter at the
  // top one at a time, so position n holds channel n once the record is in,
  // and each subarray written moves the window down by one more channel.
  logic        window_clk;
  logic [31:0] window_in;
  logic [15:0] window_i [24];
  logic [15:0] window_q [24];

  doa_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (channel_beat | high_pending | writing),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  // The queue's read data holds until the next read, which is at least two
  // cycles away, so the second channel is taken straight from it.
  always_comb begin
    if (high_pending) begin
      window_in = rd_data[63:32];
    end else begin
      window_in = rd_data[31:0];
    end
  end

  always_ff @(posedge window_clk) begin
    for (int n = 0; n < 23; n++) begin
      window_i[n] <= window_i[n + 1];
      window_q[n] <= window_q[n + 1];
    end
    window_i[23] <= window_in[15:0];
    window_q[23] <= window_in[31:16];
  end

  // subarray vectors
  logic [17:0]       wide_i [12];
  logic [17:0]       wide_q [12];
  logic [11:0][17:0] vector_a;
  logic [11:0][17:0] vector_b;

  always_comb begin
    for (int n = 0; n < 12; n++) begin
      wide_i[n] = {{2{window_i[n][15]}}, window_i[n]};
      wide_q[n] = {{2{window_q[n][15]}}, window_q[n]};
    end
    for (int i = 0; i < 6; i++) begin
      vector_a[i] = wide_i[i] + wide_i[11 - i];
      vector_a[6 + i] = wide_q[i] - wide_q[11 - i];
      vector_b[i] = wide_q[i] + wide_q[11 - i];
      vector_b[6 + i] = wide_i[11 - i] - wide_i[i];
    end
  end

  // fill words 32 to 44
  logic [3:0] fill_word;

  assign fill_addr = {2'b10, fill_word};

  // Words follow the window and fill_we qualifies them. The window only
  // moves on its gated clock, so an enable here would buy nothing.
  always_ff @(posedge clk) begin
    fill_word <= subarray;
    fill_even <= vector_a;
    fill_odd <= vector_b;
  end

endmodule
