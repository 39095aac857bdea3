// Snapshot ingress and queue
//
// Beats are registered next to the port, checked against the 13-beat framing
// and written at a provisional pointer into a circular queue of 512 beats over
// the two queue macros. A record is committed only when snap_last arrives on
// beat 12, and a dropped record rewinds the provisional pointer, so the front
// end only ever reads whole records. The front end reads through a port that
// yields to queue writes in the same macro.
module doa_ingress (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              snap_valid,
  output logic              snap_ready,
  input  logic              snap_last,
  input  logic [63:0]       snap_data,

  output logic [1:0]        mem_ce,
  output logic [1:0]        mem_we,
  output logic [1:0][7:0]   mem_addr,
  output logic [1:0][63:0]  mem_wdata,
  input  logic [1:0][63:0]  mem_rdata,

  input  logic              rd_req,
  output logic              rd_grant,
  output logic              rd_valid,
  output logic [63:0]       rd_data,

  output logic [5:0]        queue_records,
  output logic              drop_pulse
);

  localparam logic [3:0] LAST_BEAT = 4'd12;
  localparam logic [4:0] RECORD_BEATS = 5'd13;
  localparam logic [9:0] HELD_LIMIT = 10'd510;

  // port stage
  logic        ready_q;
  logic        accept;
  logic        in_valid;
  logic        in_last;
  logic [63:0] in_data;

  assign snap_ready = ready_q & rst_n;
  assign accept = snap_valid & snap_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_last <= snap_last;
      in_data <= snap_data;
    end
  end

  // framing
  logic [3:0] beat_index;
  logic       discarding;
  logic [8:0] write_ptr;
  logic [8:0] record_ptr;
  logic       final_beat;
  logic       take;
  logic       commit;
  logic       early_last;
  logic       missing_last;
  logic       drop;
  logic       write;
  logic       discard_next;

  assign final_beat = beat_index == LAST_BEAT;
  assign take = in_valid & ~discarding;
  assign commit = take & in_last & final_beat;
  assign early_last = take & in_last & ~final_beat;
  assign missing_last = take & ~in_last & final_beat;
  assign drop = early_last | missing_last;
  assign write = take & ~drop;

  always_comb begin
    if (!in_valid) begin
      discard_next = discarding;
    end else if (discarding) begin
      discard_next = ~in_last;
    end else begin
      discard_next = missing_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 4'd0;
      discarding <= 1'b0;
      write_ptr <= 9'd0;
      record_ptr <= 9'd0;
    end else begin
      discarding <= discard_next;
      if (drop) begin
        beat_index <= 4'd0;
        write_ptr <= record_ptr;
      end else if (commit) begin
        beat_index <= 4'd0;
        write_ptr <= write_ptr + 9'd1;
        record_ptr <= write_ptr + 9'd1;
      end else if (write) begin
        beat_index <= beat_index + 4'd1;
        write_ptr <= write_ptr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= drop;
    end
  end

  // write stage
  logic        wr_valid;
  logic        wr_commit;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_commit <= 1'b0;
    end else begin
      wr_valid <= write;
      wr_commit <= commit;
    end
  end

  // address and data follow the framing stage, only wr_valid qualifies them
  always_ff @(posedge clk) begin
    wr_addr <= write_ptr;
    wr_data <= in_data;
  end

  // read port
  logic [8:0] read_ptr;
  logic [3:0] read_beat;
  logic       free;
  logic       read_issued;
  logic       read_bank;

  assign rd_grant = rd_req & ~(wr_valid & (wr_addr[8] == read_ptr[8]));
  assign free = rd_grant & (read_beat == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= 9'd0;
      read_beat <= 4'd0;
      read_issued <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= rd_grant;
      rd_valid <= read_issued;
      if (rd_grant) begin
        read_ptr <= read_ptr + 9'd1;
        if (free) begin
          read_beat <= 4'd0;
        end else begin
          read_beat <= read_beat + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_grant) begin
      read_bank <= read_ptr[8];
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rd_data <= mem_rdata[read_bank];
    end
  end

  // macro pins
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      mem_we[bank] = wr_valid & (wr_addr[8] == bank[0]);
      mem_ce[bank] = mem_we[bank] | (rd_grant & (read_ptr[8] == bank[0]));
      mem_wdata[bank] = wr_data;
      if (mem_we[bank]) begin
        mem_addr[bank] = wr_addr[7:0];
      end else begin
        mem_addr[bank] = read_ptr[7:0];
      end
    end
  end

  // committed records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_records <= 6'd0;
    end else if (wr_commit & ~free) begin
      queue_records <= queue_records + 6'd1;
    end else if (free & ~wr_commit) begin
      queue_records <= queue_records - 6'd1;
    end
  end

  // Beats held, counting the record in progress and the beat that moves at
  // this edge, so that snap_ready is low from the cycle after the 510th beat.
  logic [9:0] held;
  logic [4:0] release_beats;
  logic [9:0] held_base;
  logic       counted;

  always_comb begin
    release_beats = 5'd0;
    if (drop) begin
      release_beats = {1'b0, beat_index} + 5'd1;
    end
    if (free) begin
      release_beats = release_beats + RECORD_BEATS;
    end
  end

  assign held_base = held - {5'd0, release_beats};
  assign counted = accept & ~discard_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 10'd0;
      ready_q <= 1'b1;
    end else if (counted) begin
      held <= held_base + 10'd1;
      ready_q <= held_base < HELD_LIMIT - 10'd1;
    end else begin
      held <= held_base;
      ready_q <= held_base < HELD_LIMIT;
    end
  end

endmodule
