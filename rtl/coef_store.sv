// Table macros, their read registers and the table select. The W rows of a
// subcarrier are read with the issue address, registered at the macro pins
// and selected by table a cycle later. The R word is read three cycles after
// the W rows, so that it reaches the lane together with z. chan_prep writes
// a macro only in a cycle in which the pipeline does not read it, and memory
// test takes the macros over through their own BIST pins. Its read data is
// registered again near the north pins before it leaves the block.
module coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic        issue_table,
  input  logic [7:0]  issue_addr,

  output logic        w_valid,
  output logic [47:0] w_row0,
  output logic [47:0] w_row1,
  output logic        r_valid,
  output logic [63:0] r_word,

  input  logic [2:0]  prep_wr_valid,
  output logic [2:0]  prep_wr_ready,
  input  logic        prep_wr_table,
  input  logic [7:0]  prep_wr_addr,
  input  logic [63:0] prep_wr_r,
  input  logic [47:0] prep_wr_w0,
  input  logic [47:0] prep_wr_w1,

  input  logic        bist_en,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  input  logic [5:0]  bist_men,
  input  logic [5:0]  bist_wen,
  input  logic [5:0]  bist_ren,
  output logic [63:0] bist_rdata
);

  // Read requests by table (index 0 for A, 1 for B)
  logic [1:0] w_read;
  logic [1:0] w_read_q;
  logic [1:0] w_select_q;
  logic [1:0] r_read;
  logic [1:0] r_read_q;
  logic [1:0] r_select_q;

  assign w_read[0] = issue_valid & ~issue_table;
  assign w_read[1] = issue_valid & issue_table;

  // Clock gates
  logic       unit_clk;
  logic       address_2_clk;
  logic       address_3_clk;
  logic       w_select_clk;
  logic       r_select_clk;
  logic [5:0] capture_clk;
  logic       unit_busy;
  logic [5:0] bist_read_q;
  logic [5:0] bist_show_q;

  // The read strobes run on the unit clock, so the enable takes every one of
  // them, which lets the last one clear.
  assign unit_busy = issue_valid | (|w_read_q) | (|w_select_q) | w_valid | (|r_read) | (|r_read_q) | (|r_select_q) | r_valid | (|bist_read_q);

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_busy),
    .test_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_read_q <= 2'b00;
      w_select_q <= 2'b00;
      w_valid <= 1'b0;
      r_read <= 2'b00;
      r_read_q <= 2'b00;
      r_select_q <= 2'b00;
      r_valid <= 1'b0;
    end else begin
      w_read_q <= w_read;
      w_select_q <= w_read_q;
      w_valid <= |w_select_q;
      r_read <= w_select_q;
      r_read_q <= r_read;
      r_select_q <= r_read_q;
      r_valid <= |r_select_q;
    end
  end

  // Delayed BIST read strobes. They have no reset, so that read-back works
  // while the core is held in reset. Their gate opens while any strobe is
  // set or arriving, and throughout a core reset so that they settle after
  // power-up.
  logic strobe_clk;

  clock_gate u_strobe_gate (
    .clk       (clk),
    .enable    ((|bist_ren) | (|bist_read_q) | (|bist_show_q) | ~rst_n),
    .test_en   (scan_en),
    .gated_clk (strobe_clk)
  );

  always_ff @(posedge strobe_clk) begin
    bist_read_q <= bist_ren;
    bist_show_q <= bist_read_q;
  end

  // Strobe gate cover
  assert property (@(posedge clk) !u_strobe_gate.enable |-> {bist_ren, bist_read_q} == {bist_read_q, bist_show_q});

  // Unit gate cover
  assert property (@(posedge clk) disable iff (!rst_n) !u_unit_gate.enable |-> {w_read, w_read_q, |w_select_q, w_select_q, r_read, r_read_q, |r_select_q} == {w_read_q, w_select_q, w_valid, r_read, r_read_q, r_select_q, r_valid});

  // Functional strobe of each macro after its sampling edge
  logic [5:0] read_done;

  assign read_done = {w_read_q[1], w_read_q[1], r_read_q[1], w_read_q[0], w_read_q[0], r_read_q[0]};

  // Bank gates
  clock_gate u_address_2_gate (
    .clk       (unit_clk),
    .enable    (|w_read),
    .test_en   (scan_en),
    .gated_clk (address_2_clk)
  );

  clock_gate u_address_3_gate (
    .clk       (unit_clk),
    .enable    (|w_read_q),
    .test_en   (scan_en),
    .gated_clk (address_3_clk)
  );

  clock_gate u_w_select_gate (
    .clk       (unit_clk),
    .enable    (|w_select_q),
    .test_en   (scan_en),
    .gated_clk (w_select_clk)
  );

  clock_gate u_r_select_gate (
    .clk       (unit_clk),
    .enable    (|r_select_q),
    .test_en   (scan_en),
    .gated_clk (r_select_clk)
  );

  for (genvar i = 0; i < 6; i++) begin : g_capture_gate
    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (read_done[i] | bist_read_q[i]),
      .test_en   (scan_en),
      .gated_clk (capture_clk[i])
    );
  end

  // R address, three cycles behind the W address
  logic [7:0] address_2;
  logic [7:0] address_3;
  logic [7:0] r_address;

  always_ff @(posedge address_2_clk) begin
    address_2 <= issue_addr;
  end

  always_ff @(posedge address_3_clk) begin
    address_3 <= address_2;
  end

  always_ff @(posedge w_select_clk) begin
    r_address <= address_3;
  end

  // Write grants
  logic r_busy;
  logic w_busy;

  assign r_busy = prep_wr_table ? r_read[1] : r_read[0];
  assign w_busy = prep_wr_table ? w_read[1] : w_read[0];
  assign prep_wr_ready[0] = ~bist_en & ~r_busy;
  assign prep_wr_ready[1] = ~bist_en & ~w_busy;
  assign prep_wr_ready[2] = ~bist_en & ~w_busy;

  // Macros
  logic [63:0] r_dout [2];
  logic [47:0] w0_dout [2];
  logic [47:0] w1_dout [2];
  logic [63:0] r_capture [2];
  logic [47:0] w0_capture [2];
  logic [47:0] w1_capture [2];

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic r_write;
    logic w0_write;
    logic w1_write;
    logic table_match;

    assign table_match = (prep_wr_table == 1'(t));
    assign r_write = prep_wr_valid[0] & prep_wr_ready[0] & table_match;
    assign w0_write = prep_wr_valid[1] & prep_wr_ready[1] & table_match;
    assign w1_write = prep_wr_valid[2] & prep_wr_ready[2] & table_match;

    sram_256x64 u_r (
      .clk       (clk),
      .men       (r_read[t] | r_write),
      .wen       (r_write),
      .ren       (r_read[t]),
      .addr      (r_read[t] ? r_address : prep_wr_addr),
      .din       (prep_wr_r),
      .dout      (r_dout[t]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[3*t]),
      .bist_wen  (bist_wen[3*t]),
      .bist_ren  (bist_ren[3*t]),
      .bist_addr (bist_addr),
      .bist_din  (bist_wdata),
      .bist_mask (bist_wmask)
    );

    sram_256x48 u_w0 (
      .clk       (clk),
      .men       (w_read[t] | w0_write),
      .wen       (w0_write),
      .ren       (w_read[t]),
      .addr      (w_read[t] ? issue_addr : prep_wr_addr),
      .din       (prep_wr_w0),
      .dout      (w0_dout[t]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[3*t+1]),
      .bist_wen  (bist_wen[3*t+1]),
      .bist_ren  (bist_ren[3*t+1]),
      .bist_addr (bist_addr),
      .bist_din  (bist_wdata[47:0]),
      .bist_mask (bist_wmask[47:0])
    );

    sram_256x48 u_w1 (
      .clk       (clk),
      .men       (w_read[t] | w1_write),
      .wen       (w1_write),
      .ren       (w_read[t]),
      .addr      (w_read[t] ? issue_addr : prep_wr_addr),
      .din       (prep_wr_w1),
      .dout      (w1_dout[t]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[3*t+2]),
      .bist_wen  (bist_wen[3*t+2]),
      .bist_ren  (bist_ren[3*t+2]),
      .bist_addr (bist_addr),
      .bist_din  (bist_wdata[47:0]),
      .bist_mask (bist_wmask[47:0])
    );

    // Read registers at the macro pins
    logic [63:0] r_held;
    logic [47:0] w0_held;
    logic [47:0] w1_held;

    always_ff @(posedge capture_clk[3*t]) begin
      r_held <= r_dout[t];
    end

    always_ff @(posedge capture_clk[3*t+1]) begin
      w0_held <= w0_dout[t];
    end

    always_ff @(posedge capture_clk[3*t+2]) begin
      w1_held <= w1_dout[t];
    end

    assign r_capture[t] = r_held;
    assign w0_capture[t] = w0_held;
    assign w1_capture[t] = w1_held;
  end

  // Table select
  always_ff @(posedge w_select_clk) begin
    w_row0 <= w_select_q[1] ? w0_capture[1] : w0_capture[0];
    w_row1 <= w_select_q[1] ? w1_capture[1] : w1_capture[0];
  end

  always_ff @(posedge r_select_clk) begin
    r_word <= r_select_q[1] ? r_capture[1] : r_capture[0];
  end

  // Memory test read-back
  logic [63:0] read_back;

  always_comb begin
    read_back = 64'd0;
    for (int t = 0; t < 2; t++) begin
      if (bist_show_q[3*t]) begin
        read_back = read_back | r_capture[t];
      end
      if (bist_show_q[3*t+1]) begin
        read_back = read_back | {16'd0, w0_capture[t]};
      end
      if (bist_show_q[3*t+2]) begin
        read_back = read_back | {16'd0, w1_capture[t]};
      end
    end
  end

  // Read-back register near the pins
  // The AND-OR crosses up to 1.5 mm from the R row and gets a whole cycle to
  // this register, because driving the pins directly missed the output
  // budget once routed. The gate takes the free-running clock, since the
  // unit gate can already be closed while bist_show_q is set. Like the
  // strobes it has no reset, and it holds the last read-back until the next.
  logic read_back_clk;

  clock_gate u_read_back_gate (
    .clk       (clk),
    .enable    (|bist_show_q),
    .test_en   (scan_en),
    .gated_clk (read_back_clk)
  );

  always_ff @(posedge read_back_clk) begin
    bist_rdata <= read_back;
  end

endmodule
