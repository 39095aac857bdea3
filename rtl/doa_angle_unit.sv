// Rotation angle from the pivots of a pair.
// A vectoring CORDIC finds 2 theta from (App - Aqq, 2 Apq), then a rotation
// CORDIC from KINV turns theta into cosine and sine, both in Q1.16. Each
// stage does two iterations, so an angle takes 19 register stages and a new
// one can enter every cycle. A zero pivot travels as a flag and forces
// c = 1.0 and s = 0 at the output.
module doa_angle_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active,

  input  logic               in_valid,
  input  logic signed [17:0] in_app,
  input  logic signed [17:0] in_aqq,
  input  logic signed [17:0] in_apq,
  input  logic [2:0]         in_pair,
  input  logic [6:0]         in_round,

  output logic               out_valid,
  output logic [2:0]         out_pair,
  output logic [6:0]         out_round,
  output logic [17:0]        out_cos,
  output logic [17:0]        out_sin
);

  `include "doa_constants.svh"

  localparam int STAGES = 9;

  logic gclk;

  doa_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  function automatic logic signed [22:0] arctangent(input int i);
    return signed'(23'(ATAN[ATAN_W*i +: ATAN_W]));
  endfunction

  // control along the pipeline
  logic [2*STAGES+1:0]       valid;
  logic [2*STAGES+1:0][2:0]  pair;
  logic [2*STAGES+1:0][6:0]  round;
  logic [2*STAGES+1:0]       zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2*STAGES:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    pair  <= {pair[2*STAGES:0], in_pair};
    round <= {round[2*STAGES:0], in_round};
    zero  <= {zero[2*STAGES:0], in_apq == 18'sd0};
  end

  // pivots to the vectoring start, x0 >= 0
  logic signed [23:0] difference;
  logic signed [23:0] double_apq;
  logic signed [23:0] vector_x [STAGES+1];
  logic signed [23:0] vector_y [STAGES+1];
  logic signed [22:0] vector_z [STAGES+1];

  assign difference = 24'(in_app) - 24'(in_aqq);
  assign double_apq = 24'(in_apq) <<< 1;

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      vector_x[0] <= (difference < 0 ? -difference : difference) <<< 2;
      vector_y[0] <= (difference < 0 ? -double_apq : double_apq) <<< 2;
      vector_z[0] <= '0;
    end
  end

  // vectoring, iterations 2v and 2v+1 in stage v
  for (genvar v = 0; v < STAGES; v++) begin : g_vectoring
    logic signed [23:0] x_mid;
    logic signed [23:0] y_mid;
    logic signed [22:0] z_mid;
    logic signed [23:0] x_next;
    logic signed [23:0] y_next;
    logic signed [22:0] z_next;

    always_comb begin
      if (vector_y[v] >= 0) begin
        x_mid = vector_x[v] + (vector_y[v] >>> (2*v));
        y_mid = vector_y[v] - (vector_x[v] >>> (2*v));
        z_mid = vector_z[v] + arctangent(2*v);
      end else begin
        x_mid = vector_x[v] - (vector_y[v] >>> (2*v));
        y_mid = vector_y[v] + (vector_x[v] >>> (2*v));
        z_mid = vector_z[v] - arctangent(2*v);
      end
      if (y_mid >= 0) begin
        x_next = x_mid + (y_mid >>> (2*v+1));
        y_next = y_mid - (x_mid >>> (2*v+1));
        z_next = z_mid + arctangent(2*v+1);
      end else begin
        x_next = x_mid - (y_mid >>> (2*v+1));
        y_next = y_mid + (x_mid >>> (2*v+1));
        z_next = z_mid - arctangent(2*v+1);
      end
    end

    always_ff @(posedge gclk) begin
      if (valid[v]) begin
        vector_x[v+1] <= x_next;
        vector_y[v+1] <= y_next;
        vector_z[v+1] <= z_next;
      end
    end
  end

  // rotation from KINV by theta = Z / 2
  logic signed [22:0] rotate_x [STAGES+1];
  logic signed [22:0] rotate_y [STAGES+1];
  logic signed [22:0] rotate_z [STAGES+1];

  assign rotate_x[0] = 23'(KINV);
  assign rotate_y[0] = '0;
  assign rotate_z[0] = vector_z[STAGES] >>> 1;

  for (genvar u = 0; u < STAGES; u++) begin : g_rotation
    logic signed [22:0] x_mid;
    logic signed [22:0] y_mid;
    logic signed [22:0] z_mid;
    logic signed [22:0] x_next;
    logic signed [22:0] y_next;
    logic signed [22:0] z_next;

    always_comb begin
      if (rotate_z[u] >= 0) begin
        x_mid = rotate_x[u] - (rotate_y[u] >>> (2*u));
        y_mid = rotate_y[u] + (rotate_x[u] >>> (2*u));
        z_mid = rotate_z[u] - arctangent(2*u);
      end else begin
        x_mid = rotate_x[u] + (rotate_y[u] >>> (2*u));
        y_mid = rotate_y[u] - (rotate_x[u] >>> (2*u));
        z_mid = rotate_z[u] + arctangent(2*u);
      end
      if (z_mid >= 0) begin
        x_next = x_mid - (y_mid >>> (2*u+1));
        y_next = y_mid + (x_mid >>> (2*u+1));
        z_next = z_mid - arctangent(2*u+1);
      end else begin
        x_next = x_mid + (y_mid >>> (2*u+1));
        y_next = y_mid - (x_mid >>> (2*u+1));
        z_next = z_mid + arctangent(2*u+1);
      end
    end

    always_ff @(posedge gclk) begin
      if (valid[STAGES+u]) begin
        rotate_x[u+1] <= x_next;
        rotate_y[u+1] <= y_next;
        rotate_z[u+1] <= z_next;
      end
    end
  end

  // Q1.16 result, sat(rnd(X, 4), 18)
  function automatic logic [17:0] quantise(input logic signed [22:0] value);
    logic signed [19:0] rounded;
    rounded = 20'((value + 23'sd8) >>> 4);
    if (rounded > 20'sd131071) begin
      return 18'h1ffff;
    end else if (rounded < -20'sd131072) begin
      return 18'h20000;
    end
    return rounded[17:0];
  endfunction

  assign out_valid = valid[2*STAGES];
  assign out_pair  = pair[2*STAGES];
  assign out_round = round[2*STAGES];
  assign out_cos   = zero[2*STAGES] ? 18'd65536 : quantise(rotate_x[STAGES]);
  assign out_sin   = zero[2*STAGES] ? 18'd0 : quantise(rotate_y[STAGES]);

endmodule
