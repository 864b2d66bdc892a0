// Interference cancellation: centre terms of levels 3 and 4 for one level-2 survivor a cycle.
// Every s2 level is odd, so each product r12 s is an entry of the odd-multiple tables of r12 re and
// r12 im, negated for a negative level. The level arrives one-hot by magnitude and sign (bit i for
// 2i+1, bit 8+i for -(2i+1)), so each operand is an and-or of entries and their ones' complements.
// The first cycle reduces 16 z0 and the two operands to a carry-save pair, with the carries of the
// complements in the low bits of 16 z0, which are zero, and adds the low 8 bits of the pair. The
// second cycle adds the upper 11 bits with the carry out of the low ones.
// The exact sum needs 19 bits, and we saturate it to 18. Every threshold and product of r11 is at
// most 15 x 2047, so a centre beyond 2^17 slices to the outermost level and leaves every residual
// far outside the 1023 limit either way, and the children do not change.
module kbest_cancel (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      select_enable,
  input  logic                      sum_enable,
  input  logic signed [13:0]        z0_real,
  input  logic signed [13:0]        z0_imaginary,
  input  logic signed [7:0][16:0]   real_multiple,
  input  logic signed [7:0][16:0]   imaginary_multiple,
  input  logic [15:0]               parent_real_select,
  input  logic [15:0]               parent_imaginary_select,
  output logic signed [17:0]        centre_real,
  output logic signed [17:0]        centre_imaginary
);

  logic select_clk;
  logic sum_clk;

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_enable),
    .test_en   (scan_en),
    .gated_clk (select_clk)
  );

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .test_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // centre_real = 16 z0 re - r12 re s2 re + r12 im s2 im
  // centre_imaginary = 16 z0 im - r12 im s2 re - r12 re s2 im
  // A subtracted entry is its ones' complement plus one.
  logic [18:0] real_first;
  logic [18:0] real_second;
  logic [18:0] imaginary_first;
  logic [18:0] imaginary_second;

  always_comb begin
    real_first = '0;
    real_second = '0;
    imaginary_first = '0;
    imaginary_second = '0;
    for (int i = 0; i < 8; i++) begin
      logic [18:0] re_entry;
      logic [18:0] im_entry;
      re_entry = 19'(signed'(real_multiple[i]));
      im_entry = 19'(signed'(imaginary_multiple[i]));
      real_first = real_first | ({19{parent_real_select[i]}} & ~re_entry) | ({19{parent_real_select[8 + i]}} & re_entry);
      real_second = real_second | ({19{parent_imaginary_select[i]}} & im_entry) | ({19{parent_imaginary_select[8 + i]}} & ~im_entry);
      imaginary_first = imaginary_first | ({19{parent_real_select[i]}} & ~im_entry) | ({19{parent_real_select[8 + i]}} & im_entry);
      imaginary_second = imaginary_second | ({19{parent_imaginary_select[i]}} & ~re_entry) | ({19{parent_imaginary_select[8 + i]}} & re_entry);
    end
  end

  // Carries
  logic        real_positive;
  logic        imaginary_positive;
  logic [1:0]  real_carry;
  logic [1:0]  imaginary_carry;
  logic [18:0] real_base;
  logic [18:0] imaginary_base;

  assign real_positive = |parent_real_select[7:0];
  assign imaginary_positive = |parent_imaginary_select[7:0];
  assign real_carry = 2'(real_positive) + 2'(!imaginary_positive);
  assign imaginary_carry = 2'(real_positive) + 2'(imaginary_positive);
  assign real_base = {z0_real[13], z0_real, 2'd0, real_carry};
  assign imaginary_base = {z0_imaginary[13], z0_imaginary, 2'd0, imaginary_carry};

  // Carry-save pairs
  function automatic logic [37:0] compress(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[17:0] & b[17:0]) | (a[17:0] & c[17:0]) | (b[17:0] & c[17:0]), 1'b0};
    return {sum, carry};
  endfunction

  logic [18:0] real_sum;
  logic [18:0] real_carry_vector;
  logic [18:0] imaginary_sum;
  logic [18:0] imaginary_carry_vector;

  assign {real_sum, real_carry_vector} = compress(real_base, real_first, real_second);
  assign {imaginary_sum, imaginary_carry_vector} = compress(imaginary_base, imaginary_first, imaginary_second);

  // Low bits summed, upper bits still a pair
  logic [8:0]  real_low;
  logic [10:0] real_high_sum;
  logic [10:0] real_high_carry;
  logic [8:0]  imaginary_low;
  logic [10:0] imaginary_high_sum;
  logic [10:0] imaginary_high_carry;

  always_ff @(posedge select_clk) begin
    real_low <= 9'(real_sum[7:0]) + 9'(real_carry_vector[7:0]);
    real_high_sum <= real_sum[18:8];
    real_high_carry <= real_carry_vector[18:8];
    imaginary_low <= 9'(imaginary_sum[7:0]) + 9'(imaginary_carry_vector[7:0]);
    imaginary_high_sum <= imaginary_sum[18:8];
    imaginary_high_carry <= imaginary_carry_vector[18:8];
  end

  // Final sums, saturated to 18 bits
  function automatic logic [17:0] narrow(input logic [18:0] value);
    if (value[18] != value[17]) begin
      return value[18] ? 18'h20000 : 18'h1FFFF;
    end
    return value[17:0];
  endfunction

  always_ff @(posedge sum_clk) begin
    centre_real <= signed'(narrow({real_high_sum + real_high_carry + 11'(real_low[8]), real_low[7:0]}));
    centre_imaginary <= signed'(narrow({imaginary_high_sum + imaginary_high_carry + 11'(imaginary_low[8]), imaginary_low[7:0]}));
  end

endmodule
