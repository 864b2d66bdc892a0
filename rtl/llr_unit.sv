// Max-log LLRs of one lane's final list. The first cycle maps every
// survivor's levels to Gray bits in stream order and takes each survivor's
// distance above the first. Three multipliers then weigh those distances by
// the mantissa of stream 0 and, a cycle later, of stream 1, and each product
// is shifted, rounded and saturated in the cycle after its multiply. Each bit
// takes the magnitude of the first survivor in the list whose bit differs,
// which is the closest because the list is sorted by distance.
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

  // The weight is a small float, (8 + mantissa) << exponent, so one cheap
  // multiply and a shift cover the whole range of noise levels. The multiply
  // is written as shifted copies because synthesis Booth-codes a product
  // and puts the coder's fanout in front of the adders.
  function automatic logic [22:0] weigh(input logic [18:0] distance, input logic [2:0] mantissa);
    logic [22:0] eight;
    logic [22:0] one;
    logic [22:0] two;
    logic [22:0] four;
    eight = {1'b0, distance, 3'd0};
    one = mantissa[0] ? 23'(distance) : 23'd0;
    two = mantissa[1] ? 23'({distance, 1'b0}) : 23'd0;
    four = mantissa[2] ? 23'({distance, 2'b0}) : 23'd0;
    return eight + one + two + four;
  endfunction

  // Shift, round by 16 bits and saturate at 31. Only bits 20 to 15 of the
  // shifted product reach the result, so the rounding is a 6-bit increment
  // and every higher bit saturates.
  function automatic logic [4:0] scale(input logic [22:0] product, input logic [3:0] exponent);
    logic [37:0] shifted;
    logic [5:0]  window;
    shifted = {15'd0, product} << exponent;
    window = shifted[20:15];
    if (shifted[37:21] != 17'd0 || window == 6'h3F) begin
      return 5'd31;
    end
    return 5'(({1'b0, window} + 7'd1) >> 1);
  endfunction

  // Valid bits
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic unit_clk;

  // The valid bits run on the unit clock, so its enable takes out_valid too,
  // which lets the last bit clear.

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= list_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      out_valid <= valid_3;
    end
  end

  // Unit gate cover
  assert property (@(posedge clk) disable iff (!rst_n) !u_unit_gate.enable |-> ({list_valid, valid_1, valid_2, valid_3} == {valid_1, valid_2, valid_3, out_valid}));

  // Clock gates
  logic bits_clk;
  logic weight_clk;
  logic product_clk;
  logic magnitude_clk;
  logic pack_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (list_valid | valid_1 | valid_2 | valid_3 | out_valid),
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

  clock_gate u_product_gate (
    .clk       (unit_clk),
    .enable    (valid_1 | valid_2),
    .test_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_magnitude_gate (
    .clk       (unit_clk),
    .enable    (valid_2),
    .test_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  clock_gate u_pack_gate (
    .clk       (unit_clk),
    .enable    (valid_3),
    .test_en   (scan_en),
    .gated_clk (pack_clk)
  );

  // Bits in stream order and distances above the first survivor. A bit's
  // slot is 4 x dimension + position, with the dimensions stream 0 real,
  // stream 0 imaginary, stream 1 real and stream 1 imaginary.
  logic [15:0] survivor_bits [4];
  logic [18:0] survivor_distance [1:3];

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

  // A distance of 2^19 or more scales to 31 even with the smallest weight,
  // so we clamp it there to keep the multipliers narrow.
  for (genvar j = 1; j < 4; j++) begin : g_distance
    logic [19:0] above;
    assign above = list_distance[20*j +: 20] - list_distance[19:0];
    assign survivor_distance[j] = above[19] ? 19'h7FFFF : above[18:0];
  end

  // This bank is read until the output edge. The next list of the lane comes
  // eight cycles later, so it needs no second copy.
  logic [15:0] ml_bits;
  logic [15:0] differ [1:3];
  logic [18:0] distance [1:3];
  logic [6:0]  weight_1;
  logic [3:0]  qam;
  logic [9:0]  tone;

  always_ff @(posedge bits_clk) begin
    ml_bits <= survivor_bits[0];
    for (int j = 1; j < 4; j++) begin
      differ[j] <= (survivor_bits[j] ^ survivor_bits[0]) & {16{list_survivor_valid[j]}};
      distance[j] <= survivor_distance[j];
    end
    weight_1 <= list_w1;
    qam <= list_qam;
    tone <= list_tone;
  end

  // Weight of the stream being scaled, stream 0 then stream 1
  logic [6:0] weight;

  always_ff @(posedge weight_clk) begin
    weight <= valid_1 ? weight_1 : list_w0;
  end

  // Products, stream 0 then stream 1
  logic [22:0] product [1:3];
  logic [3:0]  exponent;

  always_ff @(posedge product_clk) begin
    for (int j = 1; j < 4; j++) begin
      product[j] <= weigh(distance[j], weight[2:0]);
    end
    exponent <= weight[6:3];
  end

  // Magnitudes of stream 0. Those of stream 1 are formed in the output cycle.
  logic [4:0] magnitude_0 [1:3];
  logic [4:0] magnitude_1 [1:3];

  always_ff @(posedge magnitude_clk) begin
    for (int j = 1; j < 4; j++) begin
      magnitude_0[j] <= scale(product[j], exponent);
    end
  end

  always_comb begin
    for (int j = 1; j < 4; j++) begin
      magnitude_1[j] = scale(product[j], exponent);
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
