// Narrowing of the channel preparation accumulator in two stages. The first
// shifts by a signed amount, normalizes to a mantissa in [2^13, 2^15) with
// an even shift, or keeps the top 4 bits, and holds twice the result,
// floored. The second rounds half up and saturates to 16 or 12 bits.
module chan_prep_narrow (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [31:0] acc,
  input  logic        normalize,
  input  logic        top_four,
  input  logic [6:0]  shift,
  input  logic        width_12,

  output logic [15:0] value,
  output logic [4:0]  msb,
  output logic        clamped
);

  // A value to normalize is taken as at least 1
  logic        at_most_zero;
  logic [31:0] operand;

  assign at_most_zero = acc[31] | (acc == 32'd0);
  assign operand = (normalize & at_most_zero) ? 32'd1 : acc;

  // Magnitude bits, counting ~x for a negative x, by a binary search
  logic [31:0] magnitude;
  logic [5:0]  length;

  assign magnitude = operand ^ {32{operand[31]}};

  always_comb begin
    logic [31:0] rest;
    logic [4:0]  top;
    rest = magnitude;
    top = 5'd0;
    for (int level = 4; level >= 0; level--) begin
      if (|(rest >> (1 << level))) begin
        top[level] = 1'b1;
        rest = rest >> (1 << level);
      end
    end
    length = (magnitude == 32'd0) ? 6'd0 : {1'b0, top} + 6'd1;
  end

  logic [5:0] below;

  assign below = length - 6'd1;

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

  // Twice the result, floored: a right shift by amount - 1, or a left shift
  // by 1 - amount, which only has to keep bits that can fit
  logic [31:0] right;
  logic [17:0] left;
  logic [17:0] twice;
  logic        fits;

  assign right = $signed(operand) >>> 5'(amount - 8'sd1);
  assign left = operand[17:0] << 5'(8'sd1 - amount);
  assign twice = (amount > 8'sd0) ? right[17:0] : left;
  assign fits = $signed({2'b00, length}) - amount <= 8'sd16;

  // Stage register
  logic        stage_clk;
  logic [17:0] twice_q;
  logic        fits_q;
  logic        negative_q;
  logic        width_12_q;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (enable),
    .test_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    twice_q <= twice;
    fits_q <= fits;
    negative_q <= operand[31];
    width_12_q <= width_12;
    msb <= below[4:0];
    clamped <= normalize & at_most_zero;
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

  assign in_range = width_12_q ? ((&result[17:11]) | ~(|result[17:11])) : ((&result[17:15]) | ~(|result[17:15]));
  assign limit = width_12_q ? 16'h07FF : 16'h7FFF;
  assign value = (fits_q & in_range) ? result[15:0] : (limit ^ {16{sign}});

endmodule
