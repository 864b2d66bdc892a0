// Max-log LLRs of one lane's final list. The first cycle maps every survivor's levels to Gray bits in
// stream order and takes each survivor's distance above the first. Each weight's exponent is applied
// as a shift ahead of its mantissa, so that rounding and saturation sit at fixed bits, and every
// product is reduced to a carry-save pair in one cycle and added in the next, stream 0 a cycle ahead
// of stream 1. Each bit takes the magnitude of the first survivor whose bit differs, which is the
// closest because the list is sorted by distance.
module llr_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        list_valid,
  input  logic [3:0]  list_survivor_valid,
  input  logic [19:0] list_s2_re,
  input  logic [19:0] list_s2_im,
  input  logic [19:0] list_s1_re,
  input  logic [19:0] list_s1_im,
  input  logic [79:0] list_distance,
  input  logic [6:0]  list_w0,
  input  logic [6:0]  list_w1,
  input  logic        list_order,
  input  logic [3:0]  list_qam,
  input  logic [9:0]  list_tone,

  output logic        out_valid,
  output logic [95:0] out_data,
  output logic [4:0]  out_count,
  output logic [9:0]  out_tone
);

  // Gray bits of a level, most significant first in bit 0, zero beyond the
  // size (bits per dimension less one). For the odd levels of the grid the
  // first bit is the inverted sign, and each further bit is the XOR of two
  // neighbouring level bits, so we take those instead of an index and a code.
  function automatic logic [3:0] gray_bits(input logic [4:1] level, input logic [1:0] size);
    logic [3:1] edge_bits;
    logic [3:0] bits;
    edge_bits = level[3:1] ^ level[4:2];
    bits = {3'd0, ~level[4]};
    case (size)
      2'd1: bits[1] = ~edge_bits[1];
      2'd2: bits[2:1] = {edge_bits[1], ~edge_bits[2]};
      2'd3: bits[3:1] = {edge_bits[1], edge_bits[2], ~edge_bits[3]};
      default: bits[3:1] = 3'd0;
    endcase
    return bits;
  endfunction

  // The weight is a small float, (8 + mantissa) << exponent. The magnitude is
  // min(31, round(distance x weight, 16)), and a distance that reaches 2^18
  // once shifted gives 31 with any mantissa, so we shift first and keep 18
  // bits and a saturation flag.
  function automatic logic [18:0] spread(input logic [19:0] above, input logic [3:0] exponent);
    logic [34:0] shifted;
    shifted = 35'(above) << exponent;
    return {|shifted[34:18], shifted[17:0]};
  endfunction

  function automatic logic [43:0] compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]), 1'b0};
    return {sum, carry};
  endfunction

  // The mantissa as shifted copies, with the rounding half as a fifth operand.
  // The total stays below 2^22, so the pair needs no wider sum.
  function automatic logic [43:0] weigh(input logic [17:0] scaled, input logic [2:0] mantissa);
    logic [21:0] eight;
    logic [21:0] one;
    logic [21:0] two;
    logic [21:0] four;
    logic [21:0] sum;
    logic [21:0] carry;
    eight = {1'b0, scaled, 3'd0};
    one = mantissa[0] ? 22'(scaled) : 22'd0;
    two = mantissa[1] ? 22'({scaled, 1'b0}) : 22'd0;
    four = mantissa[2] ? 22'({scaled, 2'b0}) : 22'd0;
    {sum, carry} = compress(eight, one, two);
    {sum, carry} = compress(sum, carry, four);
    return compress(sum, carry, 22'h008000);
  endfunction

  // Bits 21 to 16 of the completed sum are the rounded magnitude.
  function automatic logic [4:0] magnitude(input logic saturated, input logic [21:0] sum, input logic [21:0] carry);
    logic [21:0] total;
    total = sum + carry;
    return (saturated || total[21]) ? 5'd31 : total[20:16];
  endfunction

  // Valid bits
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic unit_clk;

  // The valid bits run on the unit clock, so its enable takes out_valid too,
  // which lets the last bit clear.

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= list_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      out_valid <= valid_4;
    end
  end

  // Unit gate cover
  assert property (@(posedge clk) disable iff (!rst_n) !u_unit_gate.enable |-> ({list_valid, valid_1, valid_2, valid_3, valid_4} == {valid_1, valid_2, valid_3, valid_4, out_valid}));

  // Clock gates
  logic bits_clk;
  logic weight_clk;
  logic partial_clk;
  logic magnitude_0_clk;
  logic magnitude_1_clk;
  logic pack_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (list_valid | valid_1 | valid_2 | valid_3 | valid_4 | out_valid),
    .test_en   (scan_en),
    .gated_clk (unit_clk)
  );

  clock_gate u_bits_gate (
    .clk       (unit_clk),
    .enable    (list_valid),
    .test_en   (scan_en),
    .gated_clk (bits_clk)
  );

  clock_gate u_weight_gate (
    .clk       (unit_clk),
    .enable    (list_valid | valid_1),
    .test_en   (scan_en),
    .gated_clk (weight_clk)
  );

  clock_gate u_partial_gate (
    .clk       (unit_clk),
    .enable    (valid_1 | valid_2),
    .test_en   (scan_en),
    .gated_clk (partial_clk)
  );

  clock_gate u_magnitude_0_gate (
    .clk       (unit_clk),
    .enable    (valid_2),
    .test_en   (scan_en),
    .gated_clk (magnitude_0_clk)
  );

  clock_gate u_magnitude_1_gate (
    .clk       (unit_clk),
    .enable    (valid_3),
    .test_en   (scan_en),
    .gated_clk (magnitude_1_clk)
  );

  clock_gate u_pack_gate (
    .clk       (unit_clk),
    .enable    (valid_4),
    .test_en   (scan_en),
    .gated_clk (pack_clk)
  );

  // Bits in stream order. A bit's slot is 4 x dimension + position, with the
  // dimensions stream 0 real, stream 0 imaginary, stream 1 real and stream 1
  // imaginary.
  logic [15:0] survivor_bits [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [4:1] s1_re;
      logic [4:1] s1_im;
      logic [4:1] s2_re;
      logic [4:1] s2_im;
      s1_re = list_s1_re[5*j+1 +: 4];
      s1_im = list_s1_im[5*j+1 +: 4];
      s2_re = list_s2_re[5*j+1 +: 4];
      s2_im = list_s2_im[5*j+1 +: 4];
      if (list_order) begin
        survivor_bits[j] = {gray_bits(s1_im, list_qam[3:2]), gray_bits(s1_re, list_qam[3:2]), gray_bits(s2_im, list_qam[1:0]), gray_bits(s2_re, list_qam[1:0])};
      end else begin
        survivor_bits[j] = {gray_bits(s2_im, list_qam[3:2]), gray_bits(s2_re, list_qam[3:2]), gray_bits(s1_im, list_qam[1:0]), gray_bits(s1_re, list_qam[1:0])};
      end
    end
  end

  // This bank is read until the output edge. The next list of the lane comes
  // eight cycles later, so it needs no second copy. Each distance above the
  // first is taken in halves, with the upper half also one less, and the low
  // half's borrow picks between them in the next cycle. Synthesis maps a lone
  // 20-bit subtract as a ripple that does not fit the cycle.
  logic [15:0] ml_bits;
  logic [15:0] differ [1:3];
  logic [10:0] low_above [1:3];
  logic [9:0]  high_above [1:3];
  logic [9:0]  high_above_less [1:3];
  logic [6:0]  weight_1;
  logic [3:0]  qam;
  logic [9:0]  tone;

  always_ff @(posedge bits_clk) begin
    ml_bits <= survivor_bits[0];
    for (int j = 1; j < 4; j++) begin
      differ[j] <= (survivor_bits[j] ^ survivor_bits[0]) & {16{list_survivor_valid[j]}};
      low_above[j] <= {1'b0, list_distance[20*j +: 10]} - {1'b0, list_distance[9:0]};
      high_above[j] <= list_distance[20*j+10 +: 10] - list_distance[19:10];
      high_above_less[j] <= list_distance[20*j+10 +: 10] + ~list_distance[19:10];
    end
    weight_1 <= list_w1;
    qam <= list_qam;
    tone <= list_tone;
  end

  // Weight of the stream being reduced, stream 0 then stream 1
  logic [6:0] weight;

  always_ff @(posedge weight_clk) begin
    weight <= valid_1 ? weight_1 : list_w0;
  end

  // Carry-save products, stream 0 then stream 1
  logic        partial_saturated [1:3];
  logic [21:0] partial_sum [1:3];
  logic [21:0] partial_carry [1:3];

  always_ff @(posedge partial_clk) begin
    for (int j = 1; j < 4; j++) begin
      logic [19:0] above;
      logic [18:0] scaled;
      above = {low_above[j][10] ? high_above_less[j] : high_above[j], low_above[j][9:0]};
      scaled = spread(above, weight[6:3]);
      partial_saturated[j] <= scaled[18];
      {partial_sum[j], partial_carry[j]} <= weigh(scaled[17:0], weight[2:0]);
    end
  end

  // Magnitudes of stream 0, then of stream 1
  logic [4:0] magnitude_0 [1:3];
  logic [4:0] magnitude_1 [1:3];

  always_ff @(posedge magnitude_0_clk) begin
    for (int j = 1; j < 4; j++) begin
      magnitude_0[j] <= magnitude(partial_saturated[j], partial_sum[j], partial_carry[j]);
    end
  end

  always_ff @(posedge magnitude_1_clk) begin
    for (int j = 1; j < 4; j++) begin
      magnitude_1[j] <= magnitude(partial_saturated[j], partial_sum[j], partial_carry[j]);
    end
  end

  // LLRs of one stream from the magnitudes of its weight
  function automatic logic [47:0] stream_llrs(input logic [7:0] ml, input logic [7:0] differ_1, input logic [7:0] differ_2, input logic [7:0] differ_3, input logic [4:0] magnitude_1, input logic [4:0] magnitude_2, input logic [4:0] magnitude_3, input logic [1:0] size);
    logic [5:0] llr [8];
    for (int q = 0; q < 8; q++) begin
      logic [4:0] closest;
      if (differ_1[q]) begin
        closest = magnitude_1;
      end else if (differ_2[q]) begin
        closest = magnitude_2;
      end else if (differ_3[q]) begin
        closest = magnitude_3;
      end else begin
        closest = 5'd31;
      end
      if (q % 4 > int'(size)) begin
        llr[q] = 6'd0;
      end else if (ml[q]) begin
        llr[q] = -{1'b0, closest};
      end else begin
        llr[q] = {1'b0, closest};
      end
    end
    case (size)
      2'd0: return {36'd0, llr[4], llr[0]};
      2'd1: return {24'd0, llr[5], llr[4], llr[1], llr[0]};
      2'd2: return {12'd0, llr[6], llr[5], llr[4], llr[2], llr[1], llr[0]};
      default: return {llr[7], llr[6], llr[5], llr[4], llr[3], llr[2], llr[1], llr[0]};
    endcase
  endfunction

  // Streams, real before imaginary
  logic [47:0] stream_0;
  logic [47:0] stream_1;
  logic [95:0] packed_llr;

  assign stream_0 = stream_llrs(ml_bits[7:0], differ[1][7:0], differ[2][7:0], differ[3][7:0], magnitude_0[1], magnitude_0[2], magnitude_0[3], qam[1:0]);
  assign stream_1 = stream_llrs(ml_bits[15:8], differ[1][15:8], differ[2][15:8], differ[3][15:8], magnitude_1[1], magnitude_1[2], magnitude_1[3], qam[3:2]);

  always_comb begin
    case (qam[1:0])
      2'd0: packed_llr = {36'd0, stream_1, 12'd0} | {48'd0, stream_0};
      2'd1: packed_llr = {24'd0, stream_1, 24'd0} | {48'd0, stream_0};
      2'd2: packed_llr = {12'd0, stream_1, 36'd0} | {48'd0, stream_0};
      default: packed_llr = {stream_1, stream_0};
    endcase
  end

  always_ff @(posedge pack_clk) begin
    out_data <= packed_llr;
    out_count <= ({3'd0, qam[1:0]} + {3'd0, qam[3:2]} + 5'd2) << 1;
    out_tone <= tone;
  end

endmodule
