// Merges the children of one parent into a survivor list of four.
// Parents arrive in list order and each one's children are sorted, so the new list is the first four
// of the old list and the new row merged, with ties going to the old list. Every pair that can still
// land in the first four is compared once, which gives each entry its place directly.
module kbest_insert #(
  parameter int PAYLOAD_WIDTH = 15
) (
  input  logic                            first,
  input  logic [3:0]                      list_valid,
  input  logic [3:0][19:0]                list_distance,
  input  logic [3:0][PAYLOAD_WIDTH+4:0]   list_payload,
  input  logic                            parent_valid,
  input  logic [PAYLOAD_WIDTH-1:0]        parent_payload,
  input  logic [3:0]                      child_valid,
  input  logic [3:0][4:0]                 child_level,
  input  logic [3:0][20:0]                child_sum,
  output logic [3:0]                      next_valid,
  output logic [3:0][19:0]                next_distance,
  output logic [3:0][PAYLOAD_WIDTH+4:0]   next_payload
);

  // Old entries and new candidates
  logic [3:0]                    old_valid;
  logic [3:0]                    new_valid;
  logic [3:0][19:0]              new_distance;
  logic [3:0][PAYLOAD_WIDTH+4:0] new_payload;

  assign old_valid = first ? 4'b0000 : list_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      new_valid[b] = parent_valid && child_valid[b];
      new_distance[b] = child_sum[b][20] ? 20'hFFFFF : child_sum[b][19:0];
      new_payload[b] = {parent_payload, child_level[b]};
    end
  end

  // Old entry a goes ahead of new entry b, also on equal distances. An old distance never exceeds
  // 2^20-1, so the unsaturated sum gives the same order as the saturated one and the saturation stays
  // off the comparison path.
  logic [3:0][3:0] ahead;

  always_comb begin
    ahead = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4 - a; b++) begin
        ahead[a][b] = !new_valid[b] || (old_valid[a] && ({1'b0, list_distance[a]} <= child_sum[b]));
      end
    end
  end

  // Selection. The comparisons form a thermometer along each list, so old entry a lands at place n when
  // exactly n-a new entries go ahead of it, and new entry b when exactly n-b old entries do.
  always_comb begin
    next_valid = '0;
    next_distance = '0;
    next_payload = '0;
    for (int n = 0; n < 4; n++) begin
      for (int a = 0; a <= n; a++) begin
        logic lands;
        lands = ahead[a][n - a];
        if (a < n) begin
          lands = lands && !ahead[a][n - a - 1];
        end
        if (lands) begin
          next_valid[n] = next_valid[n] | old_valid[a];
          next_distance[n] = next_distance[n] | list_distance[a];
          next_payload[n] = next_payload[n] | list_payload[a];
        end
      end
      for (int b = 0; b <= n; b++) begin
        logic lands;
        lands = !ahead[n - b][b];
        if (b < n) begin
          lands = lands && ahead[n - b - 1][b];
        end
        if (lands) begin
          next_valid[n] = next_valid[n] | new_valid[b];
          next_distance[n] = next_distance[n] | new_distance[b];
          next_payload[n] = next_payload[n] | new_payload[b];
        end
      end
    end
  end

endmodule
