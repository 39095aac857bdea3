// Angle sine arg(z)/pi by a vectoring CORDIC, one iteration a cycle
module doa_sine_cordic #(
  parameter logic [379:0] ATANPI = '0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [22:0] z_re,
  input  logic signed [22:0] z_im,
  output logic               done,
  output logic signed [15:0] sine
);

  localparam int ITERATIONS = 20;

  // table padded to 32 entries for the idle step numbers
  localparam logic [607:0] ATANPI_PADDED = {228'd0, ATANPI};

  logic               running;
  logic [4:0]         step;
  logic signed [31:0] x;
  logic signed [31:0] y;
  logic signed [22:0] z;
  logic               origin;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      step <= 5'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= 5'd0;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'(ITERATIONS - 1)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // vectoring from the right half-plane
  logic signed [31:0] start_x;
  logic signed [31:0] start_y;
  logic signed [22:0] angle;

  assign start_x = 32'(z_re) <<< 6;
  assign start_y = 32'(z_im) <<< 6;
  assign angle = 23'(ATANPI_PADDED[19*step +: 19]);

  always_ff @(posedge clk) begin
    if (start) begin
      origin <= (z_re == 23'sd0) && (z_im == 23'sd0);
      if (z_re < 0) begin
        x <= -start_x;
        y <= -start_y;
        z <= (z_im >= 0) ? 23'sd1048576 : -23'sd1048576;
      end else begin
        x <= start_x;
        y <= start_y;
        z <= 23'sd0;
      end
    end else if (running) begin
      if (y >= 0) begin
        x <= x + (y >>> step);
        y <= y - (x >>> step);
        z <= z + angle;
      end else begin
        x <= x - (y >>> step);
        y <= y + (x >>> step);
        z <= z - angle;
      end
    end
  end

  // rounding and saturation
  logic signed [17:0] rounded;

  assign rounded = 18'((z + 23'sd16) >>> 5);
  assign sine = origin ? 16'sd0 :
                (rounded > 18'sd32767) ? 16'sd32767 :
                (rounded < -18'sd32768) ? -16'sd32768 : rounded[15:0];

endmodule
