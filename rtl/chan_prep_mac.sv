// Shared 16 x 16 multiplier and 32-bit accumulator of channel preparation.
// In the issue cycle the multiplier operand is Booth coded, with a product's
// sign folded in, and the digits are registered with the multiplicand. The
// next cycle reduces the rows, with the Newton constant for a Newton step,
// to a carry-save pair, and the one after adds the pair to zero or to the
// accumulator, whose halves are kept apart by a held carry.
module chan_prep_mac (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        issue,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        negate,

  input  logic        reduce,
  input  logic        newton,
  input  logic        add,
  input  logic        accumulate_next,
  output logic [31:0] acc
);

  // 3 in units of 2^27, the Newton step's constant for mantissas of 13 fraction bits
  localparam logic [31:0] NEWTON = 32'h1800_0000;

  // Less 2^16 for each of the 8 rows, whose sign bits are inverted
  localparam logic [31:0] OFFSET = 32'hAAAB_0000;

  // Clock gates
  logic digit_clk;
  logic product_clk;
  logic acc_clk;

  clock_gate u_digit_gate (
    .clk       (clk),
    .enable    (issue),
    .test_en   (scan_en),
    .gated_clk (digit_clk)
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (reduce),
    .test_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (add),
    .test_en   (scan_en),
    .gated_clk (acc_clk)
  );

  // Booth digits (negative, one, two), negated by inverting every triplet
  logic [23:0] digits;

  always_comb begin
    logic [16:0] padded;
    padded = {multiplier, 1'b0};
    for (int i = 0; i < 8; i++) begin
      logic [2:0] triplet;
      triplet = padded[2*i +: 3] ^ {3{negate}};
      digits[3*i] = triplet[2] & ~(triplet[1] & triplet[0]);
      digits[3*i+1] = triplet[1] ^ triplet[0];
      digits[3*i+2] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    end
  end

  // Issue register
  logic [23:0] digits_q;
  logic [15:0] multiplicand_q;

  always_ff @(posedge digit_clk) begin
    digits_q <= digits;
    multiplicand_q <= multiplicand;
  end

  // Rows with the sign inverted, the negation carries and the offset
  logic [9:0][31:0] vectors;

  always_comb begin
    logic [31:0] correction;
    correction = 32'd0;
    for (int i = 0; i < 8; i++) begin
      logic [16:0] multiple;
      logic [16:0] row;
      multiple = 17'd0;
      if (digits_q[3*i+1]) begin
        multiple = {multiplicand_q[15], multiplicand_q};
      end
      if (digits_q[3*i+2]) begin
        multiple = {multiplicand_q, 1'b0};
      end
      row = multiple ^ {17{digits_q[3*i]}};
      vectors[i] = 32'({~row[16], row[15:0]}) << (2 * i);
      correction[2*i] = digits_q[3*i];
    end
    vectors[8] = correction;
    vectors[9] = newton ? OFFSET + NEWTON : OFFSET;
  end

  // 3:2 reduction to a sum and a carry vector
  logic [31:0] sum_next;
  logic [31:0] carry_next;

  always_comb begin
    logic [9:0][31:0] level;
    int count;
    level = vectors;
    count = 10;
    for (int step = 0; step < 5; step++) begin
      int next;
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        a = level[i];
        b = level[i+1];
        c = level[i+2];
        level[next] = a ^ b ^ c;
        level[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        level[next] = level[i];
        next += 1;
      end
      count = next;
    end
    sum_next = level[0];
    carry_next = level[1];
  end

  logic [31:0] sum_q;
  logic [31:0] carry_q;

  always_ff @(posedge product_clk) begin
    sum_q <= sum_next;
    carry_q <= carry_next;
  end

  // Accumulate. The carry out of the low half is held in its own flop and
  // enters the high half one add later, so the loop holds two 16-bit adds
  // side by side rather than one 32-bit carry chain.
  logic [31:0] loop_sum;
  logic        loop_carry;
  logic [31:0] half_sum;
  logic [31:0] half_carry;
  logic [16:0] low_total;
  logic [16:0] high_total;
  logic [15:0] high_next;

  assign half_sum = loop_sum ^ sum_q ^ carry_q;
  assign half_carry = ((loop_sum & sum_q) | (loop_sum & carry_q) | (sum_q & carry_q)) << 1;
  assign low_total = {1'b0, half_sum[15:0]} + {1'b0, half_carry[15:0]};
  assign high_total = {half_sum[31:16], 1'b1} + {half_carry[31:16], loop_carry};
  assign high_next = half_sum[31:16] + half_carry[31:16] + 16'(loop_carry) + 16'd1;

  // The adds read their own copy of the sum, which is written on every edge
  // and cleared unless the next product accumulates. That keeps the clear
  // off the front of the adds, but it needs the products of a group on
  // consecutive steps.
  always_ff @(posedge clk) begin
    loop_sum <= {high_total[16:1], low_total[15:0]} & {32{accumulate_next}};
    loop_carry <= low_total[16] & accumulate_next;
  end

  logic [15:0] acc_low;
  logic [15:0] acc_high;
  logic [15:0] acc_high_next;
  logic        acc_carry;

  always_ff @(posedge acc_clk) begin
    acc_low <= low_total[15:0];
    acc_high <= high_total[16:1];
    acc_high_next <= high_next;
    acc_carry <= low_total[16];
  end

  // The held carry picks the high half on the way out to the narrowing, from
  // a copy that was formed with one more
  assign acc = {acc_carry ? acc_high_next : acc_high, acc_low};

endmodule
