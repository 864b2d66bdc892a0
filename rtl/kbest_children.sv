// Child generator of the K-best search. The slice step finds how many of the multiples k r (k = 1 to
// M-1) the magnitude of the centre reaches and from that the nearest level and its zig-zag neighbours.
// A negative centre is sliced by its ones' complement, so both signs see the same constellation. The
// residual step forms the rounded residuals, and the consumer registers the children's distances, each
// the parent's plus a square, in the cycle after.
module kbest_children (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   slice_enable,
  input  logic                   residual_enable,
  input  logic signed [17:0]     centre,
  input  logic [1:0]             size,
  input  logic [7:0][14:0]       multiple,
  input  logic [19:0]            base,
  output logic [3:0]             child_valid,
  output logic [3:0][4:0]        child_level,
  output logic [3:0][20:0]       child_sum
);

  logic slice_clk;
  logic residual_clk;

  clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (slice_enable),
    .test_en   (scan_en),
    .gated_clk (slice_clk)
  );

  clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (residual_enable),
    .test_en   (scan_en),
    .gated_clk (residual_clk)
  );

  // Thresholds
  logic [16:0] magnitude;
  logic [14:0] threshold [1:15];

  assign magnitude = centre[16:0] ^ {17{centre[17]}};

  assign threshold[1] = multiple[0];
  assign threshold[2] = multiple[0] << 1;
  assign threshold[3] = multiple[1];
  assign threshold[4] = multiple[0] << 2;
  assign threshold[5] = multiple[2];
  assign threshold[6] = multiple[1] << 1;
  assign threshold[7] = multiple[3];
  assign threshold[8] = multiple[0] << 3;
  assign threshold[9] = multiple[4];
  assign threshold[10] = multiple[2] << 1;
  assign threshold[11] = multiple[5];
  assign threshold[12] = multiple[1] << 2;
  assign threshold[13] = multiple[6];
  assign threshold[14] = multiple[3] << 1;
  assign threshold[15] = multiple[7];

  // Count of thresholds reached, limited to M-1. With r >= 0 the comparisons form a thermometer.
  logic [15:1] reach;

  always_comb begin
    for (int k = 1; k <= 15; k++) begin
      reach[k] = magnitude >= 17'(threshold[k]);
    end
  end

  logic [15:1] allowed;
  logic [15:1] level_reach;
  logic [15:0] place;

  always_comb begin
    case (size)
      2'd0: allowed = 15'h0001;
      2'd1: allowed = 15'h0007;
      2'd2: allowed = 15'h007F;
      default: allowed = 15'h7FFF;
    endcase
  end

  assign level_reach = reach & allowed;
  assign place = {level_reach, 1'b1} & ~{1'b0, level_reach};

  // Zig-zag order: mirrored level of child k when count q is reached in a constellation of size s.
  // The side of the first step is the side of the centre against the nearest level, which is q odd.
  function automatic int zigzag(input int q, input int s, input int k);
    int top;
    int nearest;
    int room_up;
    int offset [4];
    top = (2 << s) - 1;
    nearest = q | 1;
    room_up = (top - nearest) / 2;
    offset[0] = 0;
    if (room_up == 0) begin
      offset[1] = -2;
      offset[2] = -4;
      offset[3] = -6;
    end else if (q % 2 == 0) begin
      offset[1] = -2;
      offset[2] = 2;
      offset[3] = -4;
    end else if (room_up == 1) begin
      offset[1] = 2;
      offset[2] = -2;
      offset[3] = -4;
    end else begin
      offset[1] = 2;
      offset[2] = -2;
      offset[3] = 4;
    end
    return nearest + offset[k];
  endfunction

  // Table entry of every child, one-hot by |level|, and whether the level lies below zero
  logic [3:0][7:0] select;
  logic [3:0]      below;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      select[k] = '0;
      below[k] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        for (int q = 0; q < (2 << s); q++) begin
          int child;
          int span;
          logic hit;
          child = zigzag(q, s, k);
          span = child < 0 ? -child : child;
          hit = place[q] && (size == 2'(s));
          select[k][span / 2] = select[k][span / 2] | hit;
          below[k] = below[k] | (hit && child < 0);
        end
      end
    end
  end

  // Slice registers
  logic [3:0][7:0] slice_select;
  logic [3:0]      slice_below;
  logic [17:0]     slice_magnitude;
  logic            slice_negative;
  logic            slice_pair;

  always_ff @(posedge slice_clk) begin
    slice_select <= select;
    slice_below <= below;
    slice_magnitude <= 18'(magnitude) + 18'd8;
    slice_negative <= centre[17];
    slice_pair <= (size == 2'd0);
  end

  // Residuals, with the rounding offset already in the magnitude
  logic signed [17:0] residual [0:3];
  logic signed [4:0]  level [0:3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [14:0] product;
      logic [4:0]  span;
      product = '0;
      span = '0;
      for (int i = 0; i < 8; i++) begin
        product = product | (slice_select[k][i] ? multiple[i] : 15'd0);
        span = span | (slice_select[k][i] ? 5'(2 * i + 1) : 5'd0);
      end
      level[k] = slice_below[k] ? -signed'(span) : signed'(span);
      if (slice_below[k]) begin
        residual[k] = signed'(slice_magnitude + 18'(product));
      end else begin
        residual[k] = signed'(slice_magnitude - 18'(product));
      end
    end
  end

  // Residual registers
  logic signed [13:0] rounded [0:3];
  logic signed [4:0]  decided [0:3];
  logic               pair;

  always_ff @(posedge residual_clk) begin
    for (int k = 0; k < 4; k++) begin
      rounded[k] <= residual[k][17:4];
      decided[k] <= slice_negative ? -level[k] : level[k];
    end
    pair <= slice_pair;
  end

  // Pruning
  logic [3:0] overflow;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      overflow[k] = (rounded[k] > 14'sd1023) || (rounded[k] < -14'sd1023);
      child_level[k] = decided[k];
    end
  end

  assign child_valid[0] = 1'b1;
  assign child_valid[1] = !overflow[1];
  assign child_valid[2] = !overflow[1] && !overflow[2] && !pair;
  assign child_valid[3] = !overflow[1] && !overflow[2] && !overflow[3] && !pair;

  // Distances: the parent distance joins the partial products of the square. The sum is left to
  // saturate in the merge, and only the first child can overflow and still count, as 1023 squared.
  logic [20:0] clipped;

  assign clipped = 21'(base) + 21'd1046529;

  for (genvar k = 0; k < 4; k++) begin : g_square
    logic [19:0] square;
    logic [20:0] sum;

    kbest_square u_square (
      .value  (rounded[k][10:0]),
      .square (square)
    );

    assign sum = 21'(base) + 21'(square);

    if (k == 0) begin : g_first
      assign child_sum[k] = overflow[0] ? clipped : sum;
    end else begin : g_other
      assign child_sum[k] = sum;
    end
  end

endmodule
