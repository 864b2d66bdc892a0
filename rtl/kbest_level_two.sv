// Level 2 of the K-best search: merges the children of the level-1 survivors into a list of four.
// Every parent shares the same level-2 children and both child lists are sorted, so pair (i, k) has at
// least (i+1)(k+1)-1 candidates ahead of it and only eight pairs can survive. Pair (0, 0) comes first,
// and the other three survivors are popped one a cycle from four short rows, ties going to the lower
// parent. The list shifts in each survivor at entry 0, and the levels of that newest entry are also
// kept one-hot for the cancellation that follows.
module kbest_level_two (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  first_enable,
  input  logic                  second_enable,
  input  logic                  row_enable,
  input  logic                  sum_step,
  input  logic                  list_enable,
  input  logic [3:0]            child_valid,
  input  logic [3:0][4:0]       child_level,
  input  logic [3:0][20:0]      child_sum,
  output logic [3:0]            list_valid,
  output logic [3:0][19:0]      list_distance,
  output logic [3:0][4:0]       list_real,
  output logic [3:0][4:0]       list_imaginary,
  output logic [15:0]           head_real_select,
  output logic [15:0]           head_imaginary_select
);

  logic first_clk;
  logic second_clk;
  logic row_clk;
  logic list_clk;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_enable),
    .test_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_enable),
    .test_en   (scan_en),
    .gated_clk (second_clk)
  );

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_enable),
    .test_en   (scan_en),
    .gated_clk (row_clk)
  );

  clock_gate u_list_gate (
    .clk       (clk),
    .enable    (list_enable),
    .test_en   (scan_en),
    .gated_clk (list_clk)
  );

  // Children of both levels
  logic [3:1]       first_valid;
  logic [3:0][4:0]  first_level;
  logic [3:0][19:0] first_increment;
  logic [3:1]       second_valid;
  logic [3:0][4:0]  second_level;
  logic [3:0][19:0] second_increment;

  always_ff @(posedge first_clk) begin
    first_valid <= child_valid[3:1];
    first_level <= child_level;
    for (int k = 0; k < 4; k++) begin
      first_increment[k] <= child_sum[k][19:0];
    end
  end

  always_ff @(posedge second_clk) begin
    second_valid <= child_valid[3:1];
    second_level <= child_level;
    for (int k = 0; k < 4; k++) begin
      second_increment[k] <= child_sum[k][19:0];
    end
  end

  // Candidate distances
  function automatic logic [19:0] saturate(input logic [20:0] sum);
    return sum[20] ? 20'hFFFFF : sum[19:0];
  endfunction

  logic [19:0] corner;
  logic [19:0] along [1:3];
  logic [19:0] down [1:3];
  logic [19:0] diagonal;

  assign corner = saturate(21'(first_increment[0]) + 21'(second_increment[0]));
  assign diagonal = saturate(21'(first_increment[1]) + 21'(second_increment[1]));

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      along[k] = saturate(21'(first_increment[0]) + 21'(second_increment[k]));
      down[k] = saturate(21'(first_increment[k]) + 21'(second_increment[0]));
    end
  end

  // Rows, head first: parent 0 holds (0,1) to (0,3), parent 1 holds (1,0) and (1,1)
  logic [2:0]       zero_valid;
  logic [2:0][19:0] zero_distance;
  logic [2:0][1:0]  zero_child;
  logic [1:0]       one_valid;
  logic [1:0][19:0] one_distance;
  logic [1:0]       one_child;
  logic             two_valid;
  logic [19:0]      two_distance;
  logic             three_valid;
  logic [19:0]      three_distance;

  // Merge step
  logic [3:0]        head_valid;
  logic [3:0][19:0]  head_distance;
  logic [3:0]        win;
  logic              pop_valid;
  logic [19:0]       pop_distance;
  logic [4:0]        pop_real;
  logic [4:0]        pop_imaginary;

  assign head_valid = {three_valid, two_valid, one_valid[0], zero_valid[0]};
  assign head_distance = {three_distance, two_distance, one_distance[0], zero_distance[0]};

  always_comb begin
    logic [3:0][3:0] beats;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (p < q) begin
          beats[p][q] = head_valid[p] && (!head_valid[q] || (head_distance[p] <= head_distance[q]));
        end else if (p > q) begin
          beats[p][q] = !beats[q][p];
        end else begin
          beats[p][q] = 1'b1;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      win[p] = &beats[p];
    end
  end

  always_comb begin
    pop_valid = 1'b0;
    pop_distance = '0;
    pop_real = '0;
    pop_imaginary = '0;
    for (int p = 0; p < 4; p++) begin
      if (win[p]) begin
        pop_valid = head_valid[p];
        pop_distance = head_distance[p];
        pop_real = first_level[p];
      end
    end
    if (win[0]) begin
      pop_imaginary = second_level[zero_child[0]];
    end else if (win[1]) begin
      pop_imaginary = second_level[one_child[0]];
    end else begin
      pop_imaginary = second_level[0];
    end
  end

  // One-hot levels: bit i for 2i+1 and bit 8+i for -(2i+1). Each is decoded from a register that
  // holds still through the merge, so that the compare only steers the selection.
  function automatic logic [15:0] one_hot(input logic [4:0] level);
    logic [2:0] index;
    index = level[4] ? ~level[3:1] : level[3:1];
    return 16'd1 << {level[4], index};
  endfunction

  logic [15:0] first_select [4];
  logic [15:0] second_select [4];
  logic [15:0] pop_real_select;
  logic [15:0] pop_imaginary_select;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first_select[k] = one_hot(first_level[k]);
      second_select[k] = one_hot(second_level[k]);
    end
  end

  always_comb begin
    pop_real_select = '0;
    for (int p = 0; p < 4; p++) begin
      if (win[p]) begin
        pop_real_select = first_select[p];
      end
    end
    if (win[0]) begin
      pop_imaginary_select = second_select[zero_child[0]];
    end else if (win[1]) begin
      pop_imaginary_select = second_select[one_child[0]];
    end else begin
      pop_imaginary_select = second_select[0];
    end
  end

  // Row update: load the candidates, then shift the row that was popped
  always_ff @(posedge row_clk) begin
    if (sum_step) begin
      zero_valid <= second_valid[3:1];
      zero_distance <= {along[3], along[2], along[1]};
      zero_child <= {2'd3, 2'd2, 2'd1};
      one_valid <= {first_valid[1] && second_valid[1], first_valid[1]};
      one_distance <= {diagonal, down[1]};
      one_child <= 2'b10;
      two_valid <= first_valid[2];
      two_distance <= down[2];
      three_valid <= first_valid[3];
      three_distance <= down[3];
    end else begin
      if (win[0]) begin
        zero_valid <= {1'b0, zero_valid[2:1]};
        zero_distance <= {20'd0, zero_distance[2:1]};
        zero_child <= {2'd0, zero_child[2:1]};
      end
      if (win[1]) begin
        one_valid <= {1'b0, one_valid[1]};
        one_distance <= {20'd0, one_distance[1]};
        one_child <= {1'b0, one_child[1]};
      end
      if (win[2]) begin
        two_valid <= 1'b0;
      end
      if (win[3]) begin
        three_valid <= 1'b0;
      end
    end
  end

  // List, newest survivor first
  always_ff @(posedge list_clk) begin
    list_valid <= {list_valid[2:0], sum_step || pop_valid};
    list_distance <= {list_distance[2:0], sum_step ? corner : pop_distance};
    list_real <= {list_real[2:0], sum_step ? first_level[0] : pop_real};
    list_imaginary <= {list_imaginary[2:0], sum_step ? second_level[0] : pop_imaginary};
    head_real_select <= sum_step ? first_select[0] : pop_real_select;
    head_imaginary_select <= sum_step ? second_select[0] : pop_imaginary_select;
  end

endmodule
