// Square of a residual in -1023 to 1023, folded partial products
module kbest_square (
  input  logic signed [10:0] value,
  output logic [19:0]        square
);

  logic [9:0]       low;
  logic [11:0][19:0] row;

  assign low = value[9:0];

  // Each cross product appears twice, so row i carries bit i times the bits above it, one place up,
  // plus the diagonal bit i at 2i.
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      row[i] = low[i] ? ((20'(low >> (i + 1)) << (i + i + 2)) | (20'd1 << (i + i))) : 20'd0;
    end
  end

  // A negative value is low - 1024, which adds -2048 * low modulo 2^20 (the 2^20 term drops out).
  assign row[10] = value[10] ? 20'({~low[8:0], 11'd0}) : 20'd0;
  assign row[11] = value[10] ? 20'd2048 : 20'd0;

  assign square = row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7] + row[8] + row[9] + row[10] + row[11];

endmodule
