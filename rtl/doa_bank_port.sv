// Matrix bank access: fill writes, arbitration of the engine's requests, and the read register.
// A grant in cycle t drives the bank pins in t+1, and the read data is held in
// the read register during t+3. Pivot reads always go first and lane writes of
// W rows last.
module doa_bank_port #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    engine_page,
  input  logic                    fill_page,
  input  logic                    fill_we,
  input  logic [5:0]              fill_addr,
  input  logic [215:0]            fill_even,
  input  logic [215:0]            fill_odd,

  input  logic                    pivot_request,
  input  logic [5:0]              pivot_word,
  input  logic [17:0]             pivot_tag,
  output logic                    pivot_grant,

  input  logic                    identity_request,
  input  logic [5:0]              identity_word,
  output logic                    identity_grant,

  input  logic                    sequence_request,
  input  logic [5:0]              sequence_word,
  input  logic [17:0]             sequence_tag,
  output logic                    sequence_grant,

  input  logic [LANES-1:0]        read_request,
  input  logic [LANES-1:0][5:0]   read_word,
  input  logic [LANES-1:0]        read_buffer,
  output logic [LANES-1:0]        read_grant,
  input  logic [LANES-1:0]        even_request,
  input  logic [LANES-1:0][5:0]   even_word,
  output logic [LANES-1:0]        even_grant,
  input  logic [LANES-1:0]        odd_request,
  input  logic [LANES-1:0][5:0]   odd_word,
  output logic [LANES-1:0]        odd_grant,
  input  logic [LANES-1:0][215:0] lane_even_data,
  input  logic [LANES-1:0][215:0] lane_odd_data,

  output logic                    even_written,
  output logic                    even_written_w,
  output logic [2:0]              even_written_slot,
  output logic                    odd_written,
  output logic                    odd_written_w,
  output logic [2:0]              odd_written_slot,

  output logic [3:0]              bank_ce,
  output logic [3:0]              bank_we,
  output logic [3:0][5:0]         bank_addr,
  output logic [3:0][255:0]       bank_wd,
  input  logic [3:0][255:0]       bank_rd,

  output logic                    read_valid,
  output logic [1:0]              read_kind,
  output logic [17:0]             read_tag,
  output logic [215:0]            read_even,
  output logic [215:0]            read_odd
);

  localparam logic [1:0] KIND_LANE     = 2'd0;
  localparam logic [1:0] KIND_PIVOT    = 2'd1;
  localparam logic [1:0] KIND_SEQUENCE = 2'd2;

  // arbitration: writes of A rows feed the pivots and go before reads, while
  // writes of W rows have time until the next round and go after them
  logic             banks_taken;
  logic             a_writes;
  logic             both_free;
  logic             even_read;
  logic             odd_read;
  logic [LANES-1:0] even_a;
  logic [LANES-1:0] odd_a;
  logic [LANES-1:0] even_w;
  logic [LANES-1:0] odd_w;
  logic [LANES-1:0] earlier_even_a;
  logic [LANES-1:0] earlier_odd_a;
  logic [LANES-1:0] earlier_even_w;
  logic [LANES-1:0] earlier_odd_w;
  logic [LANES-1:0] earlier_read;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      even_a[i] = even_request[i] && !even_word[i][4];
      odd_a[i]  = odd_request[i] && !odd_word[i][4];
      even_w[i] = even_request[i] && even_word[i][4];
      odd_w[i]  = odd_request[i] && odd_word[i][4];
    end
  end

  // With one or two lanes a round is bound by the lanes, so a lane's read goes
  // ahead of the row writes. With three lanes the angle turnaround binds, and
  // the writes of A rows that the pivots wait for go first.
  localparam bit READS_FIRST = LANES < 3;

  logic lane_reads;

  assign lane_reads     = READS_FIRST && |read_request && !pivot_request;
  assign pivot_grant    = pivot_request;
  assign identity_grant = identity_request && !pivot_request;
  assign banks_taken    = pivot_grant || identity_request;
  assign a_writes       = (|even_a || |odd_a) && !lane_reads;
  assign both_free      = !banks_taken && !a_writes;
  assign sequence_grant = sequence_request && both_free && !lane_reads;
  assign even_read      = sequence_grant || |read_grant;
  assign odd_read       = even_read;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      earlier_even_a[i] = 1'b0;
      earlier_odd_a[i]  = 1'b0;
      earlier_even_w[i] = 1'b0;
      earlier_odd_w[i]  = 1'b0;
      earlier_read[i]   = 1'b0;
      for (int j = 0; j < i; j++) begin
        earlier_even_a[i] = earlier_even_a[i] || even_a[j];
        earlier_odd_a[i]  = earlier_odd_a[i] || odd_a[j];
        earlier_even_w[i] = earlier_even_w[i] || even_w[j];
        earlier_odd_w[i]  = earlier_odd_w[i] || odd_w[j];
        earlier_read[i]   = earlier_read[i] || read_request[j];
      end
      read_grant[i] = read_request[i] && !earlier_read[i]
                   && (lane_reads || (both_free && !sequence_request));
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      even_grant[i] = !banks_taken && !lane_reads && ((even_a[i] && !earlier_even_a[i])
                   || (even_w[i] && !(|even_a) && !even_read && !earlier_even_w[i]));
      odd_grant[i]  = !banks_taken && !lane_reads && ((odd_a[i] && !earlier_odd_a[i])
                   || (odd_w[i] && !(|odd_a) && !odd_read && !earlier_odd_w[i]));
    end
  end

  // granted addresses
  logic [5:0] even_lane_word;
  logic [5:0] odd_lane_word;
  logic [5:0] read_lane_word;
  logic [2:0] read_lane_tag;

  always_comb begin
    even_lane_word = '0;
    odd_lane_word  = '0;
    read_lane_word = '0;
    read_lane_tag  = '0;
    for (int i = 0; i < LANES; i++) begin
      if (even_grant[i]) begin
        even_lane_word = even_word[i];
      end
      if (odd_grant[i]) begin
        odd_lane_word = odd_word[i];
      end
      if (read_grant[i]) begin
        read_lane_word = read_word[i];
        read_lane_tag  = {2'(i), read_buffer[i]};
      end
    end
  end

  // lane writes reported by region (A or W rows) and word within it
  assign even_written      = |even_grant;
  assign even_written_w    = even_lane_word[4];
  assign even_written_slot = even_lane_word[2:0];
  assign odd_written       = |odd_grant;
  assign odd_written_w     = odd_lane_word[4];
  assign odd_written_slot  = odd_lane_word[2:0];

  // bank controls for the next cycle
  logic [1:0]            access;
  logic [1:0]            write;
  logic [1:0][5:0]       address;
  logic [LANES-1:0]      even_from_lane;
  logic [LANES-1:0]      odd_from_lane;
  logic                  from_identity;
  logic [2:0]            identity_row;
  logic                  shared_read;
  logic [5:0]            shared_word;

  assign shared_read = pivot_grant || sequence_grant || |read_grant;
  assign shared_word = pivot_grant ? pivot_word : sequence_grant ? sequence_word : read_lane_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access         <= '0;
      write          <= '0;
      address        <= '0;
      even_from_lane <= '0;
      odd_from_lane  <= '0;
      from_identity  <= 1'b0;
      identity_row   <= '0;
    end else begin
      access[0]      <= shared_read || identity_grant || |even_grant;
      access[1]      <= shared_read || identity_grant || |odd_grant;
      write[0]       <= identity_grant || |even_grant;
      write[1]       <= identity_grant || |odd_grant;
      address[0]     <= identity_grant ? identity_word : |even_grant ? even_lane_word : shared_word;
      address[1]     <= identity_grant ? identity_word : |odd_grant ? odd_lane_word : shared_word;
      even_from_lane <= even_grant;
      odd_from_lane  <= odd_grant;
      from_identity  <= identity_grant;
      identity_row   <= identity_word[2:0];
    end
  end

  // write data: identity rows carry 1.0 at column k (even) and 11-k (odd)
  logic [1:0][215:0] engine_data;

  always_comb begin
    engine_data = '0;
    for (int i = 0; i < LANES; i++) begin
      if (even_from_lane[i]) begin
        engine_data[0] = engine_data[0] | lane_even_data[i];
      end
      if (odd_from_lane[i]) begin
        engine_data[1] = engine_data[1] | lane_odd_data[i];
      end
    end
    for (int j = 0; j < 12; j++) begin
      if (from_identity && {1'b0, identity_row} == 4'(j)) begin
        engine_data[0][18*j + 16] = 1'b1;
      end
      if (from_identity && {1'b0, identity_row} == 4'(11 - j)) begin
        engine_data[1][18*j + 16] = 1'b1;
      end
    end
  end

  // page routing
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic fill_hit;
    logic engine_hit;

    assign fill_hit     = fill_we && (fill_page == b[1]);
    assign engine_hit   = engine_page == b[1];
    assign bank_ce[b]   = fill_hit || (engine_hit && access[b%2]);
    assign bank_we[b]   = fill_hit || (engine_hit && write[b%2]);
    assign bank_addr[b] = fill_hit ? fill_addr : address[b%2];
    assign bank_wd[b]   = {40'd0, fill_hit ? ((b%2 == 0) ? fill_even : fill_odd) : engine_data[b%2]};
  end

  // read tags follow the data
  logic        tag_valid1;
  logic        tag_valid2;
  logic [1:0]  tag_kind1;
  logic [1:0]  tag_kind2;
  logic [17:0] tag_value1;
  logic [17:0] tag_value2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid1 <= 1'b0;
      tag_valid2 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      tag_valid1 <= shared_read;
      tag_valid2 <= tag_valid1;
      read_valid <= tag_valid2;
    end
  end

  always_ff @(posedge clk) begin
    tag_kind1  <= pivot_grant ? KIND_PIVOT : sequence_grant ? KIND_SEQUENCE : KIND_LANE;
    tag_value1 <= pivot_grant ? pivot_tag : sequence_grant ? sequence_tag : {15'd0, read_lane_tag};
    tag_kind2  <= tag_kind1;
    tag_value2 <= tag_value1;
    read_kind  <= tag_kind2;
    read_tag   <= tag_value2;
  end

  // every macro output is registered before use
  always_ff @(posedge clk) begin
    if (tag_valid2) begin
      read_even <= engine_page ? bank_rd[2][215:0] : bank_rd[0][215:0];
      read_odd  <= engine_page ? bank_rd[3][215:0] : bank_rd[1][215:0];
    end
  end

endmodule
