// Interference cancellation: centre terms of levels 3 and 4 for one level-2 survivor a cycle.
// Every s2 level is odd, so each product r12 s is an entry of the odd-multiple tables of r12 re and
// r12 im, negated for a negative level. The level arrives one-hot by magnitude and sign (bit i for
// 2i+1, bit 8+i for -(2i+1)), so each operand is an and-or of entries and their ones' complements.
// The first cycle reduces 16 z0 and the two operands to a carry-save pair, with the carries of the
// complements in the low bits of 16 z0, which are zero, and the second cycle adds the pair.
module kbest_cancel (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      select_enable,
  input  logic                      sum_enable,
  input  logic signed [11:0]        z0_real,
  input  logic signed [11:0]        z0_imaginary,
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
  logic [17:0] real_first;
  logic [17:0] real_second;
  logic [17:0] imaginary_first;
  logic [17:0] imaginary_second;

  always_comb begin
    real_first = '0;
    real_second = '0;
    imaginary_first = '0;
    imaginary_second = '0;
    for (int i = 0; i < 8; i++) begin
      logic [17:0] re_entry;
      logic [17:0] im_entry;
      re_entry = 18'(signed'(real_multiple[i]));
      im_entry = 18'(signed'(imaginary_multiple[i]));
      real_first = real_first | ({18{parent_real_select[i]}} & ~re_entry) | ({18{parent_real_select[8 + i]}} & re_entry);
      real_second = real_second | ({18{parent_imaginary_select[i]}} & im_entry) | ({18{parent_imaginary_select[8 + i]}} & ~im_entry);
      imaginary_first = imaginary_first | ({18{parent_real_select[i]}} & ~im_entry) | ({18{parent_real_select[8 + i]}} & im_entry);
      imaginary_second = imaginary_second | ({18{parent_imaginary_select[i]}} & ~re_entry) | ({18{parent_imaginary_select[8 + i]}} & re_entry);
    end
  end

  // Carries
  logic        real_positive;
  logic        imaginary_positive;
  logic [1:0]  real_carry;
  logic [1:0]  imaginary_carry;
  logic [17:0] real_base;
  logic [17:0] imaginary_base;

  assign real_positive = |parent_real_select[7:0];
  assign imaginary_positive = |parent_imaginary_select[7:0];
  assign real_carry = 2'(real_positive) + 2'(!imaginary_positive);
  assign imaginary_carry = 2'(real_positive) + 2'(imaginary_positive);
  assign real_base = {{2{z0_real[11]}}, z0_real, 2'd0, real_carry};
  assign imaginary_base = {{2{z0_imaginary[11]}}, z0_imaginary, 2'd0, imaginary_carry};

  // Carry-save pairs
  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [17:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
    return {sum, carry};
  endfunction

  logic [17:0] real_partial_sum;
  logic [17:0] real_partial_carry;
  logic [17:0] imaginary_partial_sum;
  logic [17:0] imaginary_partial_carry;

  always_ff @(posedge select_clk) begin
    {real_partial_sum, real_partial_carry} <= compress(real_base, real_first, real_second);
    {imaginary_partial_sum, imaginary_partial_carry} <= compress(imaginary_base, imaginary_first, imaginary_second);
  end

  // Final sums
  always_ff @(posedge sum_clk) begin
    centre_real <= signed'(real_partial_sum + real_partial_carry);
    centre_imaginary <= signed'(imaginary_partial_sum + imaginary_partial_carry);
  end

endmodule
