// Cosines and sines of the current and the next round, with their round numbers
module doa_angle_store #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  input  logic                   write_valid,
  input  logic [2:0]             write_pair,
  input  logic [6:0]             write_round,
  input  logic [17:0]            write_cos,
  input  logic [17:0]            write_sin,

  input  logic [6:0]             query_round,
  output logic                   query_complete,

  input  logic [LANES-1:0]       read_set,
  input  logic [LANES-1:0][2:0]  read_pair,
  output logic [LANES-1:0][17:0] read_cos,
  output logic [LANES-1:0][17:0] read_sin,
  output logic [LANES-1:0][6:0]  read_round
);

  logic [1:0][5:0][17:0] cosine;
  logic [1:0][5:0][17:0] sine;
  logic [1:0][5:0][6:0]  tag;

  // a round number that no round has
  localparam logic [6:0] NO_ROUND = 7'h7f;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag <= {12{NO_ROUND}};
    end else if (write_valid) begin
      tag[write_round[0]][write_pair] <= write_round;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      cosine[write_round[0]][write_pair] <= write_cos;
      sine[write_round[0]][write_pair]   <= write_sin;
    end
  end

  always_comb begin
    query_complete = 1'b1;
    for (int k = 0; k < 6; k++) begin
      if (tag[query_round[0]][k] != query_round) begin
        query_complete = 1'b0;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign read_cos[lane]   = cosine[read_set[lane]][read_pair[lane]];
    assign read_sin[lane]   = sine[read_set[lane]][read_pair[lane]];
    assign read_round[lane] = tag[read_set[lane]][read_pair[lane]];
  end

endmodule
