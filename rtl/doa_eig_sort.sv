// Largest four diagonal entries, one inserted a cycle, equal values with the lower index first
module doa_eig_sort (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              in_valid,
  input  logic signed [17:0] in_value,
  input  logic [3:0]        in_index,

  output logic [3:0][3:0]   order
);

  logic [3:0]               used;
  logic [3:0][17:0]         value;
  logic [3:0][3:0]          index;
  logic [3:0]               ahead;

  // the new entry goes ahead of slot n
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      ahead[n] = !used[n]
              || in_value > $signed(value[n])
              || (in_value == $signed(value[n]) && in_index < index[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      used <= '0;
    end else if (in_valid) begin
      used <= {used[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (ahead[0]) begin
        value[0] <= in_value;
        index[0] <= in_index;
      end
      for (int n = 1; n < 4; n++) begin
        if (ahead[n - 1]) begin
          value[n] <= value[n - 1];
          index[n] <= index[n - 1];
        end else if (ahead[n]) begin
          value[n] <= in_value;
          index[n] <= in_index;
        end
      end
    end
  end

  assign order = index;

endmodule
