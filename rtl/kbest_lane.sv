// One K-best search lane. A subcarrier is registered at edge 8, its four survivors leave at edge 28, and
// the next one may follow 8 cycles later. A shift register of phase bits (phase[k] is high in the cycle
// that ends at edge k) drives every bank. Levels 1 and 2 depend on z1 alone, so they are sliced back to
// back and merged from eight candidates, and each level-2 survivor then yields its level-3 and level-4
// children, one a cycle. Levels 3 and 4 merge one parent a cycle into a running list.
module kbest_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [51:0]  in_z,
  input  logic [63:0]  in_r,
  input  logic [3:0]   in_qam,
  input  logic [9:0]   in_tone,
  output logic         list_valid,
  output logic [3:0]   list_survivor_valid,
  output logic [79:0]  list_distance,
  output logic [19:0]  list_s2_re,
  output logic [19:0]  list_s2_im,
  output logic [19:0]  list_s1_re,
  output logic [19:0]  list_s1_im,
  output logic [6:0]   list_w0,
  output logic [6:0]   list_w1,
  output logic         list_order,
  output logic [3:0]   list_qam,
  output logic [9:0]   list_tone
);

  // Phase bits
  logic [29:9] phase;
  logic        phase_clk;

  clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (in_valid | (|phase)),
    .test_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[28:9], in_valid};
    end
  end

  assign list_valid = phase[29];

  // Phase gate cover
  assert property (@(posedge clk) disable iff (!rst_n) !u_phase_gate.enable |-> ({phase[28:9], in_valid} == phase));

  // Unit gates
  logic front_clk;
  logic pair_clk;
  logic third_clk;
  logic fourth_clk;

  clock_gate u_front_gate (
    .clk       (clk),
    .enable    (in_valid || phase[9] || phase[14] || phase[22]),
    .test_en   (scan_en),
    .gated_clk (front_clk)
  );

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (|phase[17:10]),
    .test_en   (scan_en),
    .gated_clk (pair_clk)
  );

  clock_gate u_third_gate (
    .clk       (clk),
    .enable    (|phase[26:15]),
    .test_en   (scan_en),
    .gated_clk (third_clk)
  );

  clock_gate u_fourth_gate (
    .clk       (clk),
    .enable    (|phase[28:16]),
    .test_en   (scan_en),
    .gated_clk (fourth_clk)
  );

  // Front banks
  logic input_clk;
  logic near_table_clk;
  logic context_clk;
  logic side_clk;

  clock_gate u_input_gate (
    .clk       (front_clk),
    .enable    (in_valid),
    .test_en   (scan_en),
    .gated_clk (input_clk)
  );

  clock_gate u_near_table_gate (
    .clk       (front_clk),
    .enable    (phase[9]),
    .test_en   (scan_en),
    .gated_clk (near_table_clk)
  );

  clock_gate u_context_gate (
    .clk       (front_clk),
    .enable    (phase[14]),
    .test_en   (scan_en),
    .gated_clk (context_clk)
  );

  clock_gate u_side_gate (
    .clk       (front_clk),
    .enable    (phase[22]),
    .test_en   (scan_en),
    .gated_clk (side_clk)
  );

  // Input register
  logic signed [13:0] z0_re;
  logic signed [13:0] z0_im;
  logic signed [11:0] z1_re;
  logic signed [11:0] z1_im;
  logic [10:0]        r11;
  logic [10:0]        r22;
  logic signed [11:0] r12_re;
  logic signed [11:0] r12_im;
  logic signed [13:0] r11_triple;
  logic signed [13:0] r22_triple;
  logic signed [13:0] r12_re_triple;
  logic signed [13:0] r12_im_triple;
  logic [6:0]         w0;
  logic [6:0]         w1;
  logic               order;
  logic [3:0]         qam;
  logic [9:0]         tone;

  // The diagonal entries are never negative, so their sign bit is left out. The triples are formed
  // ahead of the register, where the R word has most of a cycle to spare, so that every odd multiple
  // is later a single two-operand sum.
  always_ff @(posedge input_clk) begin
    z0_re <= in_z[13:0];
    z0_im <= in_z[27:14];
    z1_re <= in_z[39:28];
    z1_im <= in_z[51:40];
    r11 <= in_r[10:0];
    r22 <= in_r[22:12];
    r12_re <= in_r[35:24];
    r12_im <= in_r[47:36];
    r11_triple <= 14'(in_r[10:0]) + 14'({in_r[10:0], 1'b0});
    r22_triple <= 14'(in_r[22:12]) + 14'({in_r[22:12], 1'b0});
    r12_re_triple <= 14'(signed'(in_r[35:24])) + 14'(signed'({in_r[35:24], 1'b0}));
    r12_im_triple <= 14'(signed'(in_r[47:36])) + 14'(signed'({in_r[47:36], 1'b0}));
    w0 <= in_r[54:48];
    w1 <= in_r[61:55];
    order <= in_r[62];
    qam <= in_qam;
    tone <= in_tone;
  end

  // Constellation of s2 (levels 1, 2) and s1 (levels 3, 4)
  logic [1:0] pair_size;
  logic [1:0] single_size;

  assign pair_size = order ? qam[1:0] : qam[3:2];
  assign single_size = order ? qam[3:2] : qam[1:0];

  // Odd multiples of r22 at edge 9, and of r11 and r12 at edge 14. Each diagonal entry has its own
  // multiples, because a shared set behind a mux put the select's fanout in front of the adders.
  logic signed [7:0][16:0] near_multiple;
  logic signed [7:0][16:0] far_multiple;
  logic signed [7:0][16:0] r12_re_multiple;
  logic signed [7:0][16:0] r12_im_multiple;

  kbest_multiples u_near_multiples (
    .value    ({1'b0, r22}),
    .triple   (r22_triple),
    .multiple (near_multiple)
  );

  kbest_multiples u_far_multiples (
    .value    ({1'b0, r11}),
    .triple   (r11_triple),
    .multiple (far_multiple)
  );

  kbest_multiples u_r12_re_multiples (
    .value    (r12_re),
    .triple   (r12_re_triple),
    .multiple (r12_re_multiple)
  );

  kbest_multiples u_r12_im_multiples (
    .value    (r12_im),
    .triple   (r12_im_triple),
    .multiple (r12_im_multiple)
  );

  logic [7:0][14:0] near_table;

  always_ff @(posedge near_table_clk) begin
    for (int i = 0; i < 8; i++) begin
      near_table[i] <= near_multiple[i][14:0];
    end
  end

  // Context of levels 3 and 4, kept past edge 16 when the next subcarrier may arrive
  logic [7:0][14:0]        far_table;
  logic signed [7:0][16:0] held_r12_re;
  logic signed [7:0][16:0] held_r12_im;
  logic signed [13:0]      held_z0_re;
  logic signed [13:0]      held_z0_im;
  logic [1:0]              held_size;
  logic [6:0]              held_w0;
  logic [6:0]              held_w1;
  logic                    held_order;
  logic [3:0]              held_qam;
  logic [9:0]              held_tone;

  always_ff @(posedge context_clk) begin
    for (int i = 0; i < 8; i++) begin
      far_table[i] <= far_multiple[i][14:0];
    end
    held_r12_re <= r12_re_multiple;
    held_r12_im <= r12_im_multiple;
    held_z0_re <= z0_re;
    held_z0_im <= z0_im;
    held_size <= single_size;
    held_w0 <= w0;
    held_w1 <= w1;
    held_order <= order;
    held_qam <= qam;
    held_tone <= tone;
  end

  always_ff @(posedge side_clk) begin
    list_w0 <= held_w0;
    list_w1 <= held_w1;
    list_order <= held_order;
    list_qam <= held_qam;
    list_tone <= held_tone;
  end

  // Levels 1 and 2: children of 16 z1 re sliced at edge 10 and of 16 z1 im at edge 11
  logic signed [17:0] pair_centre;
  logic [3:0]         pair_valid;
  logic [3:0][4:0]    pair_level;
  logic [3:0][20:0]   pair_sum;

  assign pair_centre = phase[11] ? (18'(z1_im) <<< 4) : (18'(z1_re) <<< 4);

  kbest_children u_pair_children (
    .clk             (pair_clk),
    .scan_en         (scan_en),
    .slice_enable    (phase[10] || phase[11]),
    .residual_enable (phase[11] || phase[12]),
    .centre          (pair_centre),
    .size            (pair_size),
    .multiple        (near_table),
    .base            (20'd0),
    .child_valid     (pair_valid),
    .child_level     (pair_level),
    .child_sum       (pair_sum)
  );

  // Level-2 survivors enter the list at edges 14 to 17, newest at entry 0.
  logic [3:0]       second_valid;
  logic [3:0][19:0] second_distance;
  logic [3:0][4:0]  second_re;
  logic [3:0][4:0]  second_im;
  logic [15:0]      second_head_re;
  logic [15:0]      second_head_im;

  kbest_level_two u_level_two (
    .clk                   (pair_clk),
    .scan_en               (scan_en),
    .first_enable          (phase[12]),
    .second_enable         (phase[13]),
    .row_enable            (|phase[16:14]),
    .sum_step              (phase[14]),
    .list_enable           (|phase[17:14]),
    .child_valid           (pair_valid),
    .child_level           (pair_level),
    .child_sum             (pair_sum),
    .list_valid            (second_valid),
    .list_distance         (second_distance),
    .list_real             (second_re),
    .list_imaginary        (second_im),
    .head_real_select      (second_head_re),
    .head_imaginary_select (second_head_im)
  );

  // Centre terms of levels 3 and 4 at edges 16 to 19, one level-2 survivor a cycle
  logic signed [17:0] third_centre;
  logic signed [17:0] fourth_centre;

  kbest_cancel u_cancel (
    .clk                     (third_clk),
    .scan_en                 (scan_en),
    .select_enable           (|phase[18:15]),
    .sum_enable              (|phase[19:16]),
    .z0_real                 (held_z0_re),
    .z0_imaginary            (held_z0_im),
    .real_multiple           (held_r12_re),
    .imaginary_multiple      (held_r12_im),
    .parent_real_select      (second_head_re),
    .parent_imaginary_select (second_head_im),
    .centre_real             (third_centre),
    .centre_imaginary        (fourth_centre)
  );

  // Level 3. Level-2 survivor n is the parent at edge 18 + n, so that its distance joins the squares
  // of its children, whose row is registered at edge 19 + n and merged in the cycle after. The list is
  // complete at edge 23 and has entry n at its head at edge 23 + n.
  logic        third_parent_clk;
  logic        third_parent_valid;
  logic [19:0] third_parent_distance;
  logic [13:0] third_parent_payload;

  clock_gate u_third_parent_gate (
    .clk       (third_clk),
    .enable    (|phase[21:18]),
    .test_en   (scan_en),
    .gated_clk (third_parent_clk)
  );

  // The level-2 list holds still from edge 17 until the next subcarrier's at edge 22, with survivor n
  // at entry 3 - n.
  always_ff @(posedge third_parent_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (phase[18 + n]) begin
        third_parent_valid <= second_valid[3 - n];
        third_parent_distance <= second_distance[3 - n];
        third_parent_payload <= {4'b0001 << n, second_re[3 - n], second_im[3 - n]};
      end
    end
  end

  logic [3:0]       third_child_valid;
  logic [3:0][4:0]  third_child_level;
  logic [3:0][20:0] third_child_sum;

  kbest_children u_third_children (
    .clk             (third_clk),
    .scan_en         (scan_en),
    .slice_enable    (|phase[20:17]),
    .residual_enable (|phase[21:18]),
    .centre          (third_centre),
    .size            (held_size),
    .multiple        (far_table),
    .base            (third_parent_distance),
    .child_valid     (third_child_valid),
    .child_level     (third_child_level),
    .child_sum       (third_child_sum)
  );

  logic             third_row_clk;
  logic             third_row_parent_valid;
  logic [13:0]      third_row_payload;
  logic [3:1]       third_row_tail_valid;
  logic [3:0]       third_row_valid;
  logic [3:0][4:0]  third_row_level;
  logic [3:0][20:0] third_row_sum;

  clock_gate u_third_row_gate (
    .clk       (third_clk),
    .enable    (|phase[22:19]),
    .test_en   (scan_en),
    .gated_clk (third_row_clk)
  );

  always_ff @(posedge third_row_clk) begin
    third_row_parent_valid <= third_parent_valid;
    third_row_payload <= third_parent_payload;
    third_row_tail_valid <= third_child_valid[3:1];
    third_row_level <= third_child_level;
    third_row_sum <= third_child_sum;
  end

  // The nearest child is never pruned, so its flag is tied high instead of
  // held in a flop with no reset that synthesis would fold away.
  assign third_row_valid = {third_row_tail_valid, 1'b1};

  // The level-3 list is complete at edge 23 and then shifts out one entry a cycle from edge 24.
  logic             third_list_clk;
  logic [3:0]       third_valid;
  logic [3:0][19:0] third_distance;
  logic [3:0][18:0] third_payload;
  logic [3:0]       third_next_valid;
  logic [3:0][19:0] third_next_distance;
  logic [3:0][18:0] third_next_payload;

  kbest_insert #(
    .PAYLOAD_WIDTH (14)
  ) u_third_insert (
    .first          (phase[20]),
    .list_valid     (third_valid),
    .list_distance  (third_distance),
    .list_payload   (third_payload),
    .parent_valid   (third_row_parent_valid),
    .parent_payload (third_row_payload),
    .child_valid    (third_row_valid),
    .child_level    (third_row_level),
    .child_sum      (third_row_sum),
    .next_valid     (third_next_valid),
    .next_distance  (third_next_distance),
    .next_payload   (third_next_payload)
  );

  clock_gate u_third_list_gate (
    .clk       (third_clk),
    .enable    (|phase[26:20]),
    .test_en   (scan_en),
    .gated_clk (third_list_clk)
  );

  always_ff @(posedge third_list_clk) begin
    if (|phase[23:20]) begin
      third_valid <= third_next_valid;
      third_distance <= third_next_distance;
      third_payload <= third_next_payload;
    end else begin
      third_valid <= {1'b0, third_valid[3:1]};
      third_distance <= {20'd0, third_distance[3:1]};
      third_payload <= {19'd0, third_payload[3:1]};
    end
  end

  // Level 4: children of every level-2 survivor, kept by survivor until the merge
  logic [3:0]       fourth_child_valid;
  logic [3:0][4:0]  fourth_child_level;
  logic [3:0][20:0] fourth_child_sum;

  kbest_children u_fourth_children (
    .clk             (fourth_clk),
    .scan_en         (scan_en),
    .slice_enable    (|phase[20:17]),
    .residual_enable (|phase[21:18]),
    .centre          (fourth_centre),
    .size            (held_size),
    .multiple        (far_table),
    .base            (20'd0),
    .child_valid     (fourth_child_valid),
    .child_level     (fourth_child_level),
    .child_sum       (fourth_child_sum)
  );

  logic [3:0][3:0]       fourth_row_valid;
  logic [3:0][3:0][4:0]  fourth_row_level;
  logic [3:0][3:0][19:0] fourth_row_increment;

  for (genvar n = 0; n < 4; n++) begin : g_fourth_row
    logic             row_clk;
    logic [3:1]       tail_valid;
    logic [3:0][4:0]  level;
    logic [3:0][19:0] increment;

    clock_gate u_row_gate (
      .clk       (fourth_clk),
      .enable    (phase[19 + n]),
      .test_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      tail_valid <= fourth_child_valid[3:1];
      level <= fourth_child_level;
      for (int k = 0; k < 4; k++) begin
        increment[k] <= fourth_child_sum[k][19:0];
      end
    end

    assign fourth_row_valid[n] = {tail_valid, 1'b1};
    assign fourth_row_level[n] = level;
    assign fourth_row_increment[n] = increment;
  end

  // Level-4 parents come from the head of the level-3 list, and each row is summed a cycle ahead of
  // its merge.
  logic             prepare_clk;
  logic [3:0]       prepare_row;
  logic             prepare_valid;
  logic [14:0]      prepare_payload;
  logic [3:0]       prepare_child_valid;
  logic [3:0][4:0]  prepare_child_level;
  logic [3:0][20:0] prepare_child_sum;

  clock_gate u_prepare_gate (
    .clk       (fourth_clk),
    .enable    (|phase[27:24]),
    .test_en   (scan_en),
    .gated_clk (prepare_clk)
  );

  assign prepare_row = third_payload[0][18:15];

  always_ff @(posedge prepare_clk) begin
    prepare_valid <= third_valid[0];
    prepare_payload <= third_payload[0][14:0];
    for (int k = 0; k < 4; k++) begin
      logic [3:0]  row_valid;
      logic [4:0]  row_level;
      logic [19:0] row_increment;
      row_valid = '0;
      row_level = '0;
      row_increment = '0;
      for (int n = 0; n < 4; n++) begin
        row_valid = row_valid | (prepare_row[n] ? fourth_row_valid[n] : 4'd0);
        row_level = row_level | (prepare_row[n] ? fourth_row_level[n][k] : 5'd0);
        row_increment = row_increment | (prepare_row[n] ? fourth_row_increment[n][k] : 20'd0);
      end
      prepare_child_valid[k] <= row_valid[k];
      prepare_child_level[k] <= row_level;
      prepare_child_sum[k] <= 21'(third_distance[0]) + 21'(row_increment);
    end
  end

  logic [3:0]       fourth_next_valid;
  logic [3:0][19:0] fourth_next_distance;
  logic [3:0][19:0] fourth_next_payload;
  logic [3:0][19:0] final_payload;

  kbest_insert #(
    .PAYLOAD_WIDTH (15)
  ) u_fourth_insert (
    .first          (phase[25]),
    .list_valid     (list_survivor_valid),
    .list_distance  (list_distance),
    .list_payload   (final_payload),
    .parent_valid   (prepare_valid),
    .parent_payload (prepare_payload),
    .child_valid    (prepare_child_valid),
    .child_level    (prepare_child_level),
    .child_sum      (prepare_child_sum),
    .next_valid     (fourth_next_valid),
    .next_distance  (fourth_next_distance),
    .next_payload   (fourth_next_payload)
  );

  // Level-4 list, which is the lane output
  logic fourth_list_clk;

  clock_gate u_fourth_list_gate (
    .clk       (fourth_clk),
    .enable    (|phase[28:25]),
    .test_en   (scan_en),
    .gated_clk (fourth_list_clk)
  );

  always_ff @(posedge fourth_list_clk) begin
    list_survivor_valid <= fourth_next_valid;
    list_distance <= fourth_next_distance;
    final_payload <= fourth_next_payload;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      list_s2_re[5 * n +: 5] = final_payload[n][19:15];
      list_s2_im[5 * n +: 5] = final_payload[n][14:10];
      list_s1_re[5 * n +: 5] = final_payload[n][9:5];
      list_s1_im[5 * n +: 5] = final_payload[n][4:0];
    end
  end

endmodule
