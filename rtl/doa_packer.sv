// Result packer, one record buffer
module doa_packer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_header,
  input  logic [63:0] in_angles,

  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [63:0] res_data,

  output logic        pending,
  output logic        sent_pulse,
  output logic [15:0] sent_tag,
  output logic [7:0]  sent_status
);

  logic        full;
  logic        accept;
  logic        moved;
  logic [63:0] angles;

  assign in_ready = ~full;
  assign accept = in_valid & ~full;
  assign res_valid = full & rst_n;
  assign moved = res_valid & res_ready;
  assign sent_pulse = moved & res_last;
  assign pending = full;

  // record state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      res_last <= 1'b0;
    end else if (accept) begin
      full <= 1'b1;
      res_last <= 1'b0;
    end else if (moved) begin
      full <= ~res_last;
      res_last <= ~res_last;
    end
  end

  // beat data
  always_ff @(posedge clk) begin
    if (accept) begin
      res_data <= in_header;
      angles <= in_angles;
      sent_tag <= in_header[15:0];
      sent_status <= in_header[31:24];
    end else if (moved & ~res_last) begin
      res_data <= angles;
    end
  end

endmodule
