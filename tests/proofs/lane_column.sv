// Rotation lane: a covariance row write takes the column of the row operation six cycles before
module lane_column_check #(
  parameter int DELAY = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic         load_valid,
  input  logic         load_buffer,
  input  logic [215:0] load_even,
  input  logic [215:0] load_odd,
  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic         op_buffer,
  input  logic [4:0]   op_select1,
  input  logic [4:0]   op_select2,
  input  logic [4:0]   op_select3,
  input  logic [4:0]   op_select4,
  input  logic [2:0]   op_pair,
  input  logic [17:0]  op_cos,
  input  logic [17:0]  op_sin,
  input  logic         op_negate2,
  input  logic         op_negate4,
  input  logic         op_subtract1,
  input  logic         op_subtract2,
  input  logic         op_first,
  input  logic         op_last,
  input  logic         op_lag0,
  input  logic         op_end,
  input  logic [3:0]   op_column,
  input  logic signed [6:0] shift,
  input  logic [1:0]   write_even_source,
  input  logic [1:0]   write_odd_source
);

  logic [215:0] write_even_data;
  logic [215:0] write_odd_data;
  logic         task_end;
  logic         task_end_buffer;
  logic         column_valid;
  logic [3:0]   column;
  logic         result_valid;
  logic [43:0]  result1;
  logic [43:0]  result2;

  doa_lane u_lane (.*);

  // row operations and their columns over the last six cycles
  logic [6:1]      row_seen;
  logic [6:1][3:0] column_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_seen <= '0;
    end else begin
      row_seen <= {row_seen[5:1], op_valid && op_kind == 2'd3 && op_last};
    end
  end

  always_ff @(posedge clk) begin
    column_seen <= {column_seen[5:1], op_column};
  end

  always_comb begin
    row_write_source: assert (!u_lane.row_write || row_seen[DELAY]);
    row_write_column: assert (!u_lane.row_write || u_lane.row_column == column_seen[DELAY]);
  end

endmodule
