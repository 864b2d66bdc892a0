// Rotation z = W y. Each of the eight 12 x 12 multipliers keeps one W entry
// and takes the products for the real parts of z in the first cycle and
// those for the imaginary parts in the second, so one subcarrier holds them
// for two cycles. The sample operands are Booth coded a cycle ahead, with
// the sign of the subtracted products folded in. Each row's four products
// are reduced to a carry-save pair in the multiply cycle, and the carry
// propagate add, rounding by 10 bits and saturation follow a cycle later.
// Row 0 keeps 14 bits, because r11 s1 + r12 s2 reaches about 4,630 for
// 256-QAM, and row 1 keeps 12.
module rotate #(
  parameter  int LANES     = 2,
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 issue_valid,
  input  logic [LANE_BITS-1:0] issue_lane,
  input  logic [9:0]           issue_tone,
  input  logic [3:0]           issue_qam,
  input  logic [47:0]          issue_sample,

  input  logic [47:0]          w_row0,
  input  logic [47:0]          w_row1,

  output logic                 z_valid,
  output logic [51:0]          z,
  output logic [LANE_BITS-1:0] z_lane,
  output logic [9:0]           z_tone,
  output logic [3:0]           z_qam
);

  localparam int SIDE_BITS = LANE_BITS + 14;

  // Step valid bits, index = edge after the accept
  logic [7:2] step_valid;
  logic       unit_clk;

  // The step valid bits run on the unit clock, so its enable also takes
  // step_valid[7], which lets the last bit clear.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[6:2], issue_valid};
    end
  end

  assign z_valid = step_valid[7];

  // Unit gate cover
  assert property (@(posedge clk) disable iff (!rst_n) !u_unit_gate.enable |-> ({step_valid[6:2], issue_valid} == step_valid));

  // Clock gates
  logic [7:2] step_clk;
  logic       operand_clk;
  logic       product_clk;
  logic [6:1] step_enable;

  assign step_enable = {step_valid[6:2], issue_valid};

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (|step_enable | step_valid[7]),
    .test_en   (scan_en),
    .gated_clk (unit_clk)
  );

  for (genvar k = 2; k <= 7; k++) begin : g_step_gate
    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (step_enable[k-1]),
      .test_en   (scan_en),
      .gated_clk (step_clk[k])
    );
  end

  clock_gate u_operand_gate (
    .clk       (unit_clk),
    .enable    (step_valid[3] | step_valid[4]),
    .test_en   (scan_en),
    .gated_clk (operand_clk)
  );

  clock_gate u_product_gate (
    .clk       (unit_clk),
    .enable    (step_valid[4] | step_valid[5]),
    .test_en   (scan_en),
    .gated_clk (product_clk)
  );

  // Side data delay line
  logic [SIDE_BITS-1:0] side [1:7];

  assign side[1] = {issue_lane, issue_tone, issue_qam};

  for (genvar k = 2; k <= 7; k++) begin : g_side
    logic [SIDE_BITS-1:0] stage;

    always_ff @(posedge step_clk[k]) begin
      stage <= side[k-1];
    end

    assign side[k] = stage;
  end

  assign {z_lane, z_tone, z_qam} = side[7];

  // Sample delay line
  logic [47:0] sample [1:3];

  assign sample[1] = issue_sample;

  for (genvar k = 2; k <= 3; k++) begin : g_sample
    logic [47:0] stage;

    always_ff @(posedge step_clk[k]) begin
      stage <= sample[k-1];
    end

    assign sample[k] = stage;
  end

  // Booth digits (negative, one, two) of a sample operand, radix 4. The
  // operand is negated by inverting every digit triplet.
  function automatic logic [17:0] booth_digits(input logic [11:0] value, input logic negate);
    logic [12:0] padded;
    logic [17:0] digits;
    padded = {value, 1'b0};
    for (int i = 0; i < 6; i++) begin
      logic [2:0] triplet;
      triplet = padded[2*i +: 3] ^ {3{negate}};
      digits[3*i] = triplet[2] & ~(triplet[1] & triplet[0]);
      digits[3*i+1] = triplet[1] ^ triplet[0];
      digits[3*i+2] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    end
    return digits;
  endfunction

  // Sample operands, real-part products at edge 4 and imaginary-part
  // products at edge 5. sample[3] still holds at edge 5 because subcarriers
  // are issued at least two cycles apart, and the W rows hold through both
  // cycles for the same reason.
  logic [11:0] y0_re;
  logic [11:0] y0_im;
  logic [11:0] y1_re;
  logic [11:0] y1_im;
  logic [17:0] operand [4];

  assign {y1_im, y1_re, y0_im, y0_re} = sample[3];

  always_ff @(posedge operand_clk) begin
    if (step_valid[4]) begin
      operand[0] <= booth_digits(y0_im, 1'b0);
      operand[1] <= booth_digits(y0_re, 1'b0);
      operand[2] <= booth_digits(y1_im, 1'b0);
      operand[3] <= booth_digits(y1_re, 1'b0);
    end else begin
      operand[0] <= booth_digits(y0_re, 1'b0);
      operand[1] <= booth_digits(y0_im, 1'b1);
      operand[2] <= booth_digits(y1_re, 1'b0);
      operand[3] <= booth_digits(y1_im, 1'b1);
    end
  end

  // Partial product of one digit, 13 bits with the sign inverted. The
  // constant below takes back the 2^12 that the inverted sign adds.
  function automatic logic [25:0] booth_row(input logic [11:0] entry, input logic [2:0] digit, input int position);
    logic [12:0] multiple;
    logic [12:0] row;
    multiple = 13'd0;
    if (digit[1]) begin
      multiple = {entry[11], entry};
    end
    if (digit[2]) begin
      multiple = {entry, 1'b0};
    end
    row = multiple ^ {13{digit[0]}};
    return 26'({~row[12], row[11:0]}) << (2 * position);
  endfunction

  // Half an output LSB for rounding, less 2^12 for each of the 24 rows
  localparam logic [25:0] OFFSET = 26'(512 - 4 * 4096 * 1365);

  // Reduce 29 vectors to a sum and a carry vector with 3:2 compressors
  function automatic logic [51:0] carry_save(input logic [28:0][25:0] vectors);
    logic [28:0][25:0] level;
    int count;
    level = vectors;
    count = 29;
    for (int step = 0; step < 8; step++) begin
      int next;
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        logic [25:0] a;
        logic [25:0] b;
        logic [25:0] c;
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
    return {level[1], level[0]};
  endfunction

  // Multipliers, W entry k of each row times operand k, as a carry-save pair
  logic [25:0] partial_sum [2];
  logic [25:0] partial_carry [2];

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic [47:0] w_row;
    logic [28:0][25:0] vectors;
    logic [25:0] sum_next;
    logic [25:0] carry_next;
    logic [25:0] sum_q;
    logic [25:0] carry_q;

    assign w_row = (r == 0) ? w_row0 : w_row1;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        logic [25:0] correction;
        correction = 26'd0;
        for (int i = 0; i < 6; i++) begin
          vectors[6*k+i] = booth_row(w_row[12*k +: 12], operand[k][3*i +: 3], i);
          correction[2*i] = operand[k][3*i];
        end
        vectors[24+k] = correction;
      end
      vectors[28] = OFFSET;
    end

    assign {carry_next, sum_next} = carry_save(vectors);

    always_ff @(posedge product_clk) begin
      sum_q <= sum_next;
      carry_q <= carry_next;
    end

    assign partial_sum[r] = sum_q;
    assign partial_carry[r] = carry_q;
  end

  // Carry propagate add, round and saturate
  logic signed [15:0] rounded [2];
  logic [13:0]        z0_part;
  logic [11:0]        z1_part;

  for (genvar r = 0; r < 2; r++) begin : g_sum
    assign rounded[r] = 16'((partial_sum[r] + partial_carry[r]) >> 10);
  end

  assign z0_part = (rounded[0] > 16'sd8191) ? 14'h1FFF : ((rounded[0] < -16'sd8192) ? 14'h2000 : rounded[0][13:0]);
  assign z1_part = (rounded[1] > 16'sd2047) ? 12'h7FF : ((rounded[1] < -16'sd2048) ? 12'h800 : rounded[1][11:0]);

  logic [13:0] z0_re;
  logic [13:0] z0_im;
  logic [11:0] z1_re;
  logic [11:0] z1_im;

  always_ff @(posedge step_clk[6]) begin
    z0_re <= z0_part;
    z1_re <= z1_part;
  end

  always_ff @(posedge step_clk[7]) begin
    z0_im <= z0_part;
    z1_im <= z1_part;
  end

  assign z = {z1_im, z1_re, z0_im, z0_re};

endmodule
