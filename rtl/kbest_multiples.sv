// Odd multiples of a matrix entry, 1 to 15 times, from the entry and its registered triple
module kbest_multiples (
  input  logic signed [11:0]       value,
  input  logic signed [13:0]       triple,
  output logic signed [7:0][16:0]  multiple
);

  logic signed [16:0] v1;
  logic signed [16:0] v3;
  logic signed [16:0] v4;
  logic signed [16:0] v8;
  logic signed [16:0] v16;

  assign v1 = 17'(value);
  assign v3 = 17'(triple);
  assign v4 = v1 <<< 2;
  assign v8 = v1 <<< 3;
  assign v16 = v1 <<< 4;

  // Every entry is one two-operand sum, so no entry waits on another.
  assign multiple[0] = v1;
  assign multiple[1] = v3;
  assign multiple[2] = v4 + v1;
  assign multiple[3] = v8 - v1;
  assign multiple[4] = v8 + v1;
  assign multiple[5] = v8 + v3;
  assign multiple[6] = v16 - v3;
  assign multiple[7] = v16 - v1;

endmodule
