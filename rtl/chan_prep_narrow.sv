// Narrowing of the channel preparation accumulator in three stages. The
// first finds the signed shift, which normalizes to a mantissa in
// [2^13, 2^15) with an even shift, keeps the top 4 bits or is given. The
// second shifts and holds twice the result, floored. The third rounds half
// up and saturates to 16 or 12 bits.
module chan_prep_narrow (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable_amount,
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

  // Magnitude bits, counting ~x for a negative x, by a binary search
  logic [31:0] magnitude;
  logic [4:0]  top;

  assign magnitude = acc ^ {32{acc[31]}};

  always_comb begin
    logic [31:0] rest;
    rest = magnitude;
    top = 5'd0;
    for (int level = 4; level >= 0; level--) begin
      if (|(rest >> (1 << level))) begin
        top[level] = 1'b1;
        rest = rest >> (1 << level);
      end
    end
  end

  logic [5:0] length;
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

  assign length = below + 6'd1;

  logic signed [7:0] amount;

  always_comb begin
    if (normalize) begin
      amount = $signed({3'd0, below[4:1], 1'b0}) - 8'sd13;
    end else if (top_four) begin
      amount = $signed({2'd0, length}) - 8'sd4;
    end else begin
      amount = $signed({shift[6], shift});
    end
  end

  // A normalized value and the top four bits always fit
  logic fits;

  assign fits = normalize | top_four | ($signed({2'b00, length}) - $signed({shift[6], shift}) <= 8'sd16);

  // Amount register. Twice the result is a right shift by amount - 1, or a
  // left shift by 1 - amount.
  logic        amount_clk;
  logic [31:0] operand_q;
  logic        right_q;
  logic [4:0]  right_amount_q;
  logic [4:0]  left_amount_q;
  logic        fits_q;
  logic        width_12_q;
  logic [4:0]  msb_q;
  logic        clamped_q;

  clock_gate u_amount_gate (
    .clk       (clk),
    .enable    (enable_amount),
    .test_en   (scan_en),
    .gated_clk (amount_clk)
  );

  always_ff @(posedge amount_clk) begin
    operand_q <= clamp ? 32'd1 : acc;
    right_q <= amount > 8'sd0;
    right_amount_q <= 5'(amount - 8'sd1);
    left_amount_q <= 5'(8'sd1 - amount);
    fits_q <= fits;
    width_12_q <= width_12;
    msb_q <= below[4:0];
    clamped_q <= clamp;
  end

  // Shift, where the left shift only has to keep bits that can fit
  logic [31:0] right;
  logic [17:0] left;
  logic [17:0] twice;

  assign right = $signed(operand_q) >>> right_amount_q;
  assign left = operand_q[17:0] << left_amount_q;
  assign twice = right_q ? right[17:0] : left;

  // Shift register
  logic        shift_clk;
  logic [17:0] twice_q;
  logic        twice_fits;
  logic        twice_negative;
  logic        twice_width_12;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (enable_shift),
    .test_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    twice_q <= twice;
    twice_fits <= fits_q;
    twice_negative <= operand_q[31];
    twice_width_12 <= width_12_q;
    msb <= msb_q;
    clamped <= clamped_q;
  end

  // Round, then saturate where the bits above the result's width are not
  // all copies of its sign
  logic [18:0] rounded;
  logic [17:0] result;
  logic        sign;
  logic        in_range;

  assign rounded = {twice_q[17], twice_q} + 19'd1;
  assign result = rounded[18:1];
  assign sign = twice_fits ? result[17] : twice_negative;

  logic [15:0] limit;

  assign in_range = twice_width_12 ? ((&result[17:11]) | ~(|result[17:11])) : ((&result[17:15]) | ~(|result[17:15]));
  assign limit = twice_width_12 ? 16'h07FF : 16'h7FFF;
  assign value = (twice_fits & in_range) ? result[15:0] : (limit ^ {16{sign}});

endmodule
