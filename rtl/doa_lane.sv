// Rotation lane datapath.
// Two buffers hold a row pair each, loaded from the bank read register. Each
// operation takes up to four elements through four 18 x 18 multipliers and
// either rotates an element pair in place or adds two sums into the
// accumulators. Covariance sums are rounded with the block exponent into buffer 1.
module doa_lane (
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
  input  logic [1:0]   write_odd_source,
  output logic [215:0] write_even_data,
  output logic [215:0] write_odd_data,

  output logic         task_end,
  output logic         task_end_buffer,
  output logic         column_valid,
  output logic [3:0]   column,
  output logic         result_valid,
  output logic [43:0]  result1,
  output logic [43:0]  result2
);

  localparam logic [1:0] KIND_ROT  = 2'd0;
  localparam logic [1:0] KIND_MAC  = 2'd1;
  localparam logic [1:0] KIND_ROW  = 2'd3;

  // The projector sums start at 24 * 2^32 for lag 0 and at the rounding half of
  // 2^7, and take every product off, so the result needs no subtraction later.
  localparam logic [43:0] INIT_LAG0 = 44'h018_0000_0040;
  localparam logic [43:0] INIT_LAG  = 44'h000_0000_0040;

  logic gclk;

  doa_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (active),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // buffers: element 0-11 even half, 12-23 odd half
  logic [23:0][17:0] buffer0;
  logic [23:0][17:0] buffer1;

  function automatic logic [4:0] element_index(input logic [4:0] select);
    return select[4] ? 5'd12 + {1'b0, select[3:0]} : {1'b0, select[3:0]};
  endfunction

  // operand selection
  logic [23:0][17:0] source;
  logic signed [17:0] select1;
  logic signed [17:0] select2;
  logic signed [17:0] select3;
  logic signed [17:0] select4;
  logic signed [17:0] fixed1;
  logic signed [17:0] fixed2;
  logic signed [17:0] fixed3;
  logic signed [17:0] fixed4;

  assign source  = op_buffer ? buffer1 : buffer0;
  assign select1 = source[element_index(op_select1)];
  assign select2 = source[element_index(op_select2)];
  assign select3 = source[element_index(op_select3)];
  assign select4 = source[element_index(op_select4)];

  // covariance row pair k: a[k], b[k], a[11-k], b[11-k] of the streamed word
  assign fixed1 = buffer0[op_pair];
  assign fixed2 = buffer0[5'd12 + {2'b0, op_pair}];
  assign fixed3 = buffer0[5'd11 - {2'b0, op_pair}];
  assign fixed4 = buffer0[5'd23 - {2'b0, op_pair}];

  logic signed [17:0] multiplicand1;
  logic signed [17:0] multiplicand2;
  logic signed [17:0] multiplicand3;
  logic signed [17:0] multiplicand4;
  logic signed [17:0] multiplier1;
  logic signed [17:0] multiplier2;
  logic signed [17:0] multiplier3;
  logic signed [17:0] multiplier4;

  always_comb begin
    multiplier1 = select1;
    multiplier2 = select2;
    multiplier3 = select2;
    multiplier4 = select1;
    case (op_kind)
      KIND_ROT: begin
        multiplicand1 = op_cos;
        multiplicand2 = op_sin;
        multiplicand3 = op_cos;
        multiplicand4 = op_sin;
      end
      KIND_MAC: begin
        multiplicand1 = select3;
        multiplicand2 = select4;
        multiplicand3 = select3;
        multiplicand4 = select4;
      end
      default: begin
        multiplicand1 = fixed1;
        multiplicand2 = fixed2;
        multiplicand3 = fixed3;
        multiplicand4 = fixed4;
        multiplier3   = select3;
        multiplier4   = select4;
      end
    endcase
  end

  // stage 1: operands
  logic signed [17:0] operand_a1;
  logic signed [17:0] operand_a2;
  logic signed [17:0] operand_a3;
  logic signed [17:0] operand_a4;
  logic signed [17:0] operand_b1;
  logic signed [17:0] operand_b2;
  logic signed [17:0] operand_b3;
  logic signed [17:0] operand_b4;

  always_ff @(posedge gclk) begin
    if (op_valid) begin
      operand_a1 <= multiplicand1;
      operand_a2 <= multiplicand2;
      operand_a3 <= multiplicand3;
      operand_a4 <= multiplicand4;
      operand_b1 <= multiplier1;
      operand_b2 <= multiplier2;
      operand_b3 <= multiplier3;
      operand_b4 <= multiplier4;
    end
  end

  // operation tags along the pipeline
  typedef struct packed {
    logic [1:0] kind;
    logic       buffer;
    logic       negate2;
    logic       negate4;
    logic       subtract1;
    logic       subtract2;
    logic       first;
    logic       last;
    logic       lag0;
    logic       finish;
    logic [4:0] dest1;
    logic [4:0] dest2;
    logic [3:0] column;
  } tag_t;

  tag_t tag_in;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  logic [1:0] kind4;
  logic [3:0] column4;
  logic [1:0] kind5;
  logic [3:0] column5;
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;

  assign tag_in.kind      = op_kind;
  assign tag_in.buffer    = op_buffer;
  assign tag_in.negate2   = op_negate2;
  assign tag_in.negate4   = op_negate4;
  assign tag_in.subtract1 = op_subtract1;
  assign tag_in.subtract2 = op_subtract2;
  assign tag_in.first     = op_first;
  assign tag_in.last      = op_last;
  assign tag_in.lag0      = op_lag0;
  assign tag_in.finish    = op_end;
  assign tag_in.dest1     = element_index(op_select1);
  assign tag_in.dest2     = element_index(op_select2);
  assign tag_in.column    = op_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= op_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3 && tag3.last && tag3.kind != KIND_ROT;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= tag_in;
    tag2 <= tag1;
    tag3 <= tag2;
    kind4   <= tag3.kind;
    column4 <= tag3.column;
    kind5   <= kind4;
    column5 <= column4;
  end

  // stage 2: partial products
  logic signed [26:0] high1;
  logic signed [26:0] high2;
  logic signed [26:0] high3;
  logic signed [26:0] high4;
  logic signed [26:0] low1;
  logic signed [26:0] low2;
  logic signed [26:0] low3;
  logic signed [26:0] low4;

  doa_multiplier u_multiplier1 (.clk(gclk), .a(operand_a1), .b(operand_b1), .high(high1), .low(low1));
  doa_multiplier u_multiplier2 (.clk(gclk), .a(operand_a2), .b(operand_b2), .high(high2), .low(low2));
  doa_multiplier u_multiplier3 (.clk(gclk), .a(operand_a3), .b(operand_b3), .high(high3), .low(low3));
  doa_multiplier u_multiplier4 (.clk(gclk), .a(operand_a4), .b(operand_b4), .high(high4), .low(low4));

  // stage 3: two sums of products, each one carry-save tree and one adder
  function automatic logic [36:0] product_term(input logic signed [26:0] high,
                                               input logic signed [26:0] low,
                                               input logic negate);
    logic [36:0] shifted;
    logic [36:0] extended;
    shifted  = {{1{high[26]}}, high, 9'b0};
    extended = {{10{low[26]}}, low};
    return negate ? ~shifted + ~extended + 37'd2 : shifted + extended;
  endfunction

  logic [36:0] rounding;
  logic signed [36:0] sum1;
  logic signed [36:0] sum2;

  assign rounding = (tag2.kind == KIND_ROT) ? 37'd32768 : 37'd0;

  always_ff @(posedge gclk) begin
    if (valid2) begin
      sum1 <= product_term(high1, low1, 1'b0) + product_term(high2, low2, tag2.negate2) + rounding;
      sum2 <= product_term(high3, low3, 1'b0) + product_term(high4, low4, tag2.negate4) + rounding;
    end
  end

  // stage 4: rotation results, rounded by 16 and saturated
  function automatic logic [17:0] saturate_rotation(input logic signed [20:0] shifted);
    if (shifted > 21'sd131071) begin
      return 18'h1ffff;
    end else if (shifted < -21'sd131072) begin
      return 18'h20000;
    end
    return shifted[17:0];
  endfunction

  logic        rotate_write;
  logic [17:0] rotated1;
  logic [17:0] rotated2;

  assign rotate_write = valid3 && tag3.kind == KIND_ROT;
  assign rotated1     = saturate_rotation(sum1[36:16]);
  assign rotated2     = saturate_rotation(sum2[36:16]);

  // stage 4: accumulators
  // The 44-bit sums are split at bit 22 and the low carry goes into the high
  // half a cycle later, which keeps both carry chains short. Stage 5 adds the
  // last carry.
  logic [21:0] accumulator1_low;
  logic [21:0] accumulator1_high;
  logic        accumulator1_carry;
  logic [21:0] accumulator2_low;
  logic [21:0] accumulator2_high;
  logic        accumulator2_carry;
  logic        accumulate;

  assign accumulate = valid3 && tag3.kind != KIND_ROT;

  logic [43:0] initial1;
  logic [43:0] initial2;
  logic [43:0] addend1;
  logic [43:0] addend2;
  logic [21:0] base1_low;
  logic [21:0] base1_high;
  logic        base1_carry;
  logic [21:0] base2_low;
  logic [21:0] base2_high;
  logic        base2_carry;
  logic [22:0] next1_low;
  logic [22:0] next2_low;

  always_comb begin
    initial1 = 44'd0;
    initial2 = 44'd0;
    if (tag3.kind == KIND_MAC) begin
      initial1 = tag3.lag0 ? INIT_LAG0 : INIT_LAG;
      initial2 = INIT_LAG;
    end
    addend1 = {{7{sum1[36]}}, sum1} ^ {44{tag3.subtract1}};
    addend2 = {{7{sum2[36]}}, sum2} ^ {44{tag3.subtract2}};
    base1_low   = tag3.first ? initial1[21:0] : accumulator1_low;
    base1_high  = tag3.first ? initial1[43:22] : accumulator1_high;
    base1_carry = tag3.first ? 1'b0 : accumulator1_carry;
    base2_low   = tag3.first ? initial2[21:0] : accumulator2_low;
    base2_high  = tag3.first ? initial2[43:22] : accumulator2_high;
    base2_carry = tag3.first ? 1'b0 : accumulator2_carry;
    next1_low = {1'b0, base1_low} + {1'b0, addend1[21:0]} + {22'd0, tag3.subtract1};
    next2_low = {1'b0, base2_low} + {1'b0, addend2[21:0]} + {22'd0, tag3.subtract2};
  end

  always_ff @(posedge gclk) begin
    if (accumulate) begin
      accumulator1_low   <= next1_low[21:0];
      accumulator1_carry <= next1_low[22];
      accumulator1_high  <= base1_high + addend1[43:22] + {21'd0, base1_carry};
      accumulator2_low   <= next2_low[21:0];
      accumulator2_carry <= next2_low[22];
      accumulator2_high  <= base2_high + addend2[43:22] + {21'd0, base2_carry};
    end
  end

  // stage 5: final sums
  always_ff @(posedge gclk) begin
    if (valid4) begin
      result1 <= {accumulator1_high + {21'd0, accumulator1_carry}, accumulator1_low};
      result2 <= {accumulator2_high + {21'd0, accumulator2_carry}, accumulator2_low};
    end
  end

  assign result_valid = valid5 && kind5 != KIND_ROW;

  // stage 6 and 7: covariance rounding, sat(rnd(C, sh), 18)
  // We shift C * 2^17 right by sh + 16 and then round off the last place, so a
  // negative exponent needs no left shifter of its own.
  logic [5:0]  distance;
  logic [19:0] rounded1_top;
  logic [19:0] rounded2_top;
  logic        rounded1_fits;
  logic        rounded2_fits;
  logic        rounded1_sign;
  logic        rounded2_sign;

  assign distance = 6'(shift + 7'sd16);

  function automatic logic [21:0] shift_for_rounding(input logic [37:0] value,
                                                     input logic [5:0] places);
    logic signed [54:0] widened;
    logic signed [54:0] shifted;
    logic               fits;
    widened = {value, 17'b0};
    shifted = widened >>> places;
    fits    = (shifted[54:19] == {36{shifted[19]}});
    return {fits, shifted[54], shifted[19:0]};
  endfunction

  function automatic logic [17:0] saturate_covariance(input logic [19:0] top,
                                                      input logic fits,
                                                      input logic sign);
    logic signed [20:0] halved;
    halved = ($signed({top[19], top}) + 21'sd1) >>> 1;
    if (!fits) begin
      return sign ? 18'h20000 : 18'h1ffff;
    end else if (halved > 21'sd131071) begin
      return 18'h1ffff;
    end else if (halved < -21'sd131072) begin
      return 18'h20000;
    end
    return halved[17:0];
  endfunction

  logic round_start;

  assign round_start = valid5 && kind5 == KIND_ROW;

  always_ff @(posedge gclk) begin
    if (round_start) begin
      {rounded1_fits, rounded1_sign, rounded1_top} <= shift_for_rounding(result1[37:0], distance);
      {rounded2_fits, rounded2_sign, rounded2_top} <= shift_for_rounding(result2[37:0], distance);
    end
  end

  logic       row_write;
  logic [3:0] row_column;
  logic [17:0] covariance1;
  logic [17:0] covariance2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= 1'b0;
    end else begin
      row_write <= round_start;
    end
  end

  always_ff @(posedge clk) begin
    row_column <= column5;
  end

  assign covariance1 = saturate_covariance(rounded1_top, rounded1_fits, rounded1_sign);
  assign covariance2 = saturate_covariance(rounded2_top, rounded2_fits, rounded2_sign);

  // buffer updates
  always_ff @(posedge gclk) begin
    for (int e = 0; e < 24; e++) begin
      if (load_valid && !load_buffer) begin
        buffer0[e] <= (e < 12) ? load_even[18*(e%12) +: 18] : load_odd[18*(e%12) +: 18];
      end else if (rotate_write && !tag3.buffer && tag3.dest1 == 5'(e)) begin
        buffer0[e] <= rotated1;
      end else if (rotate_write && !tag3.buffer && tag3.dest2 == 5'(e)) begin
        buffer0[e] <= rotated2;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < 24; e++) begin
      if (load_valid && load_buffer) begin
        buffer1[e] <= (e < 12) ? load_even[18*(e%12) +: 18] : load_odd[18*(e%12) +: 18];
      end else if (rotate_write && tag3.buffer && tag3.dest1 == 5'(e)) begin
        buffer1[e] <= rotated1;
      end else if (rotate_write && tag3.buffer && tag3.dest2 == 5'(e)) begin
        buffer1[e] <= rotated2;
      end else if (row_write && row_column == 4'(e % 12)) begin
        buffer1[e] <= (e < 12) ? covariance1 : covariance2;
      end
    end
  end

  // write data towards the banks: {buffer, half}
  function automatic logic [215:0] half_row(input logic [23:0][17:0] buffer, input logic half);
    logic [215:0] row;
    for (int j = 0; j < 12; j++) begin
      row[18*j +: 18] = half ? buffer[12 + j] : buffer[j];
    end
    return row;
  endfunction

  always_comb begin
    case (write_even_source)
      2'd0:    write_even_data = half_row(buffer0, 1'b0);
      2'd1:    write_even_data = half_row(buffer0, 1'b1);
      2'd2:    write_even_data = half_row(buffer1, 1'b0);
      default: write_even_data = half_row(buffer1, 1'b1);
    endcase
    case (write_odd_source)
      2'd0:    write_odd_data = half_row(buffer0, 1'b0);
      2'd1:    write_odd_data = half_row(buffer0, 1'b1);
      2'd2:    write_odd_data = half_row(buffer1, 1'b0);
      default: write_odd_data = half_row(buffer1, 1'b1);
    endcase
  end

  // events
  assign task_end        = rotate_write && tag3.finish;
  assign task_end_buffer = tag3.buffer;
  assign column_valid    = row_write;
  assign column          = row_column;

endmodule
