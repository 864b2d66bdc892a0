// Interference cancellation: centre terms of levels 3 and 4 for one level-2 survivor a cycle.
// Every s2 level is odd, so each product r12 s is an entry of the odd-multiple tables of r12 re and
// r12 im, negated for a negative level. A centre term is then one sum of 16 z0 and two table entries,
// with the negations folded in as inverted operands and carries.
module kbest_cancel (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic signed [11:0]        z0_real,
  input  logic signed [11:0]        z0_imaginary,
  input  logic signed [7:0][16:0]   real_multiple,
  input  logic signed [7:0][16:0]   imaginary_multiple,
  input  logic signed [4:0]         parent_real,
  input  logic signed [4:0]         parent_imaginary,
  output logic signed [17:0]        centre_real,
  output logic signed [17:0]        centre_imaginary
);

  logic centre_clk;

  clock_gate u_centre_gate (
    .clk       (clk),
    .enable    (enable),
    .test_en   (scan_en),
    .gated_clk (centre_clk)
  );

  // Table entries for |s2 re| and |s2 im|
  logic [2:0]  real_index;
  logic [2:0]  imaginary_index;
  logic        real_negative;
  logic        imaginary_negative;
  logic [17:0] re_by_re;
  logic [17:0] im_by_im;
  logic [17:0] im_by_re;
  logic [17:0] re_by_im;

  assign real_negative = parent_real[4];
  assign imaginary_negative = parent_imaginary[4];
  assign real_index = real_negative ? ~parent_real[3:1] : parent_real[3:1];
  assign imaginary_index = imaginary_negative ? ~parent_imaginary[3:1] : parent_imaginary[3:1];

  assign re_by_re = 18'(signed'(real_multiple[real_index]));
  assign im_by_im = 18'(signed'(imaginary_multiple[imaginary_index]));
  assign im_by_re = 18'(signed'(imaginary_multiple[real_index]));
  assign re_by_im = 18'(signed'(real_multiple[imaginary_index]));

  // centre_real = 16 z0 re - r12 re s2 re + r12 im s2 im
  // centre_imaginary = 16 z0 im - r12 im s2 re - r12 re s2 im
  // An entry is subtracted as its ones' complement plus one.
  logic [17:0] real_first;
  logic [17:0] real_second;
  logic [17:0] imaginary_first;
  logic [17:0] imaginary_second;

  assign real_first = re_by_re ^ {18{!real_negative}};
  assign real_second = im_by_im ^ {18{imaginary_negative}};
  assign imaginary_first = im_by_re ^ {18{!real_negative}};
  assign imaginary_second = re_by_im ^ {18{!imaginary_negative}};

  always_ff @(posedge centre_clk) begin
    centre_real <= signed'((18'(z0_real) << 4) + real_first + real_second + 18'(!real_negative) + 18'(imaginary_negative));
    centre_imaginary <= signed'((18'(z0_imaginary) << 4) + imaginary_first + imaginary_second + 18'(!real_negative) + 18'(!imaginary_negative));
  end

endmodule
