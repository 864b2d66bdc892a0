// Narrowing of the channel preparation accumulator in three stages. The
// first counts the magnitude bits. The second forms the signed shift, which
// normalizes to a mantissa in [2^13, 2^15) with an even shift, keeps the top
// 4 bits or is given, and holds twice the shifted value, floored. The third
// rounds half up and saturates to 16 or 12 bits.
module chan_prep_narrow (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable_count,
  input  logic        enable_shift,

  input  logic [31:0] acc,
  input  logic        normalize,
  input  logic        top_four,
  input  logic [6:0]  shift,
  input  logic        width_12,

  output logic [15:0] value,
  output logic [4:0]  msb,
  output logic        clamped
);

  // A value to normalize is taken as at least 1. The clamp is applied after
  // the bit count, which then runs straight from the accumulator.
  logic clamp;

  assign clamp = normalize & (acc[31] | (acc == 32'd0));

  // Position of the leading magnitude bit, counting ~x for a negative x
  logic [31:0] magnitude;
  logic [31:0] leading;
  logic [4:0]  top;

  assign magnitude = acc ^ {32{acc[31]}};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      leading[i] = magnitude[i] & ~(|(magnitude >> (i + 1)));
    end
    top = 5'd0;
    for (int i = 0; i < 32; i++) begin
      top = top | (5'(i) & {5{leading[i]}});
    end
  end

  logic [5:0] below;

  always_comb begin
    if (clamp) begin
      below = 6'd0;
    end else if (magnitude == 32'd0) begin
      below = 6'h3F;
    end else begin
      below = {1'b0, top};
    end
  end

  // Count register
  logic        count_clk;
  logic [31:0] operand_q;
  logic [5:0]  below_q;
  logic        normalize_q;
  logic        top_four_q;
  logic [6:0]  shift_q;
  logic        width_12_q;
  logic        clamp_q;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (enable_count),
    .test_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    operand_q <= clamp ? 32'd1 : acc;
    below_q <= below;
    normalize_q <= normalize;
    top_four_q <= top_four;
    shift_q <= shift;
    width_12_q <= width_12;
    clamp_q <= clamp;
  end

  logic [5:0]        length;
  logic signed [7:0] amount;

  assign length = below_q + 6'd1;

  always_comb begin
    if (normalize_q) begin
      amount = $signed({3'd0, below_q[4:1], 1'b0}) - 8'sd13;
    end else if (top_four_q) begin
      amount = $signed({2'd0, length}) - 8'sd4;
    end else begin
      amount = $signed({shift_q[6], shift_q});
    end
  end

  // Twice the result, floored: a right shift by amount - 1, or a left shift
  // by 1 - amount, which only has to keep bits that can fit
  logic [31:0] right;
  logic [17:0] left;
  logic [17:0] twice;
  logic        fits;

  assign right = $signed(operand_q) >>> 5'(amount - 8'sd1);
  assign left = operand_q[17:0] << 5'(8'sd1 - amount);
  assign twice = (amount > 8'sd0) ? right[17:0] : left;
  assign fits = $signed({2'b00, length}) - amount <= 8'sd16;

  // Shift register
  logic        shift_clk;
  logic [17:0] twice_q;
  logic        fits_q;
  logic        negative_q;
  logic        round_width_12;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (enable_shift),
    .test_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    twice_q <= twice;
    fits_q <= fits;
    negative_q <= operand_q[31];
    round_width_12 <= width_12_q;
    msb <= below_q[4:0];
    clamped <= clamp_q;
  end

  // Round, then saturate where the bits above the result's width are not
  // all copies of its sign
  logic [18:0] rounded;
  logic [17:0] result;
  logic        sign;
  logic        in_range;

  assign rounded = {twice_q[17], twice_q} + 19'd1;
  assign result = rounded[18:1];
  assign sign = fits_q ? result[17] : negative_q;

  logic [15:0] limit;

  assign in_range = round_width_12 ? ((&result[17:11]) | ~(|result[17:11])) : ((&result[17:15]) | ~(|result[17:15]));
  assign limit = round_width_12 ? 16'h07FF : 16'h7FFF;
  assign value = (fits_q & in_range) ? result[15:0] : (limit ^ {16{sign}});

endmodule
