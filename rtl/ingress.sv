// Subcarrier input. A subcarrier is taken on an edge at which sc_valid and
// sc_ready are both high, together with mac_slot and the active table, and is
// issued to the pipeline one edge later with its table address {slot, group}.
// sc_ready is a flop that we work out a cycle ahead from the credits, the
// table state, bist_en and the issue rate. Lanes take subcarriers in turn.
module ingress #(
  parameter  int LANES     = 2,
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sc_valid,
  output logic                 sc_ready,
  input  logic [47:0]          sc_sample,
  input  logic [9:0]           sc_tone,
  input  logic [3:0]           sc_qam,
  input  logic [1:0]           mac_slot,

  input  logic                 table_in_use,
  input  logic                 active_table,
  input  logic                 bist_en,
  input  logic                 credit_return,

  output logic                 issue_valid,
  output logic                 issue_table,
  output logic [7:0]           issue_addr,
  output logic [LANE_BITS-1:0] issue_lane,
  output logic [9:0]           issue_tone,
  output logic [3:0]           issue_qam,
  output logic [47:0]          issue_sample
);

  localparam int CREDITS = 4 * LANES + 2;
  localparam int GAP     = (LANES > 2) ? 2 : 4;

  logic                 accept;
  logic                 in_valid;
  logic [3:0]           credits;
  logic [3:0]           credits_next;
  logic [1:0]           gap;
  logic [1:0]           gap_next;
  logic [LANE_BITS-1:0] lane;
  logic [LANE_BITS-1:0] lane_next;
  logic                 lane_idle_next;
  logic                 lane_idle_hold;
  logic                 ready_next;
  logic                 unit_clk;

  // Credits and sc_ready follow sc_valid, credit_return and the table state
  // from outside, so their gate opens on sc_valid, on a returned credit,
  // whenever sc_ready differs from what it would load without either, and
  // throughout a core reset. The rest of the control moves only after an
  // accept, and the unit gate stays open until the spacing count and both
  // valid bits have cleared.
  logic control_clk;
  logic ready_hold;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (sc_valid | credit_return | (ready_hold ^ sc_ready) | ~rst_n),
    .test_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (accept | in_valid | issue_valid | (|gap)),
    .test_en   (scan_en),
    .gated_clk (unit_clk)
  );

  assign accept = sc_valid & sc_ready;

  // Credits
  always_comb begin
    credits_next = credits;
    if (accept && !credit_return) begin
      credits_next = credits - 4'd1;
    end
    if (!accept && credit_return) begin
      credits_next = credits + 4'd1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // Spacing between accepts
  always_comb begin
    gap_next = 2'd0;
    if (accept) begin
      gap_next = 2'(GAP - 1);
    end else if (gap != 2'd0) begin
      gap_next = gap - 2'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 2'd0;
    end else begin
      gap <= gap_next;
    end
  end

  // Lane in turn
  always_comb begin
    lane_next = lane;
    if (accept) begin
      lane_next = (lane == LANE_BITS'(LANES - 1)) ? '0 : lane + 1'b1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
    end else begin
      lane <= lane_next;
    end
  end

  // With two lanes the spacing of four cycles already leaves each lane eight.
  // A third lane needs its own timer, because accepts may come two cycles apart.
  if (LANES > 2) begin : g_lane_timers
    logic [2:0] busy [LANES];
    logic [2:0] busy_next [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      always_comb begin
        busy_next[l] = 3'd0;
        if (accept && lane == LANE_BITS'(l)) begin
          busy_next[l] = 3'd7;
        end else if (busy[l] != 3'd0) begin
          busy_next[l] = busy[l] - 3'd1;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          busy[l] <= 3'd0;
        end else begin
          busy[l] <= busy_next[l];
        end
      end
    end

    assign lane_idle_next = (busy_next[lane_next] == 3'd0);
    assign lane_idle_hold = (busy[lane] <= 3'd1);
  end else begin : g_no_lane_timers
    assign lane_idle_next = 1'b1;
    assign lane_idle_hold = 1'b1;
  end

  // Ready for the next cycle, and as it would be without an accept or a
  // returned credit
  assign ready_next = table_in_use & ~bist_en & (credits_next != 4'd0) & (gap_next == 2'd0) & lane_idle_next;
  assign ready_hold = table_in_use & ~bist_en & (credits != 4'd0) & (gap <= 2'd1) & lane_idle_hold;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_ready <= 1'b0;
    end else begin
      sc_ready <= ready_next;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      in_valid <= accept;
      issue_valid <= in_valid;
    end
  end

  // Gate covers
  assert property (@(posedge clk) disable iff (!rst_n) !u_unit_gate.enable |-> gap_next == gap && lane_next == lane && !accept && !in_valid && !issue_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !u_control_gate.enable |-> credits_next == credits && ready_next == sc_ready);

  // Clock gates
  logic in_clk;
  logic issue_clk;

  // The input bank opens on sc_valid itself, so that an idle source with
  // sc_ready high clocks nothing. sc_valid comes from a source flop with
  // the input budget, which leaves the gate most of the cycle.
  clock_gate u_in_gate (
    .clk       (unit_clk),
    .enable    (accept),
    .test_en   (scan_en),
    .gated_clk (in_clk)
  );

  clock_gate u_issue_gate (
    .clk       (unit_clk),
    .enable    (in_valid),
    .test_en   (scan_en),
    .gated_clk (issue_clk)
  );

  // Input register at the accept edge
  logic [47:0]          in_sample;
  logic [9:0]           in_tone;
  logic [3:0]           in_qam;
  logic [1:0]           in_slot;
  logic                 in_table;
  logic [LANE_BITS-1:0] in_lane;

  always_ff @(posedge in_clk) begin
    in_sample <= sc_sample;
    in_tone <= sc_tone;
    in_qam <= sc_qam;
    in_slot <= mac_slot;
    in_table <= active_table;
    in_lane <= lane;
  end

  // Issue register
  logic [1:0] issue_slot;

  always_ff @(posedge issue_clk) begin
    issue_sample <= in_sample;
    issue_tone <= in_tone;
    issue_qam <= in_qam;
    issue_slot <= in_slot;
    issue_table <= in_table;
    issue_lane <= in_lane;
  end

  assign issue_addr = {issue_slot, issue_tone[9:4]};

endmodule
