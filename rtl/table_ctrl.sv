// Core side of the register commands, and the choice of active table.
// A command from axil_regs is a held request that we act on once, answered
// by an acknowledge held until the request drops. A requested swap flips the
// active table at the first mac_slot change with channel preparation idle.
// While no table is in use only the wait for the slot change is waived.
module table_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        regs_early_rst_n,
  input  logic        core_early_rst_n,

  input  logic        cmd_req,
  input  logic        cmd_write,
  input  logic        cmd_swap,
  input  logic [7:0]  cmd_wdata,
  output logic        cmd_ack,
  output logic        cmd_error,
  output logic [31:0] cmd_rdata,

  input  logic [1:0]  mac_slot,
  input  logic        bist_en,
  input  logic        prep_busy,

  output logic        table_valid,
  output logic        active_table,
  output logic        swap_pending,
  output logic        prep_running,
  output logic        bist_active,

  output logic        prep_start,
  output logic [7:0]  prep_entry,
  output logic        prep_table
);

  logic       regs_reset_q;
  logic [1:0] slot_q;
  logic       bist_q;
  logic       bist_held_q;
  logic       accept;
  logic       prep_refused;
  logic       prep_go;
  logic       swap_request;
  logic       slot_change;
  logic       swap_now;
  logic       entry_clk;
  logic [7:0] entry_q;
  logic       read_clk;
  logic       read_load;
  logic [8:0] read_q;
  logic       control_busy;
  logic       control_clk;

  // Control gate
  // Every flop below follows mac_slot, bist_en, the command handshake or the
  // register reset, so the gate opens while one of them differs from what the
  // flops hold, while a swap waits, and throughout a core reset.
  assign control_busy = slot_change | bist_en | bist_q | bist_held_q | swap_pending | (cmd_req ^ cmd_ack)
                        | (cmd_ack & regs_reset_q) | (regs_reset_q ^ ~regs_early_rst_n) | ~rst_n;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_busy),
    .test_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Register domain in reset
  // This flop takes the second stage of the register synchronizer. From the
  // edge after it is set we no longer act on a request, one core cycle before
  // the register logic itself resets.
  always_ff @(posedge control_clk) begin
    regs_reset_q <= ~regs_early_rst_n;
  end

  // Command decode
  // No request is taken once the second stage of our own synchronizer has
  // asserted. The register domain may answer at the edge at which this unit
  // resets, and it must then see no acknowledge and answer SLVERR.
  assign prep_running = prep_busy;
  assign accept = cmd_req & ~cmd_ack & ~regs_reset_q & core_early_rst_n;
  // A start waits behind a pending swap, so that all groups of an update go
  // to the table that is the shadow after it
  assign prep_refused = prep_running | bist_en | swap_pending;
  assign prep_go = accept & cmd_write & ~cmd_swap & ~prep_refused;
  assign swap_request = accept & cmd_write & cmd_swap & cmd_wdata[0];

  // Acknowledge
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ack <= 1'b0;
      cmd_error <= 1'b0;
    end else if (accept) begin
      cmd_ack <= 1'b1;
      cmd_error <= cmd_write & ~cmd_swap & prep_refused;
    end else if (!cmd_req || regs_reset_q) begin
      cmd_ack <= 1'b0;
    end
  end

  // Read data
  assign read_load = accept & ~cmd_write;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .test_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (cmd_swap) begin
      read_q <= {8'd0, swap_pending};
    end else begin
      read_q <= {prep_running, entry_q};
    end
  end

  assign cmd_rdata = {read_q[8], 23'd0, read_q[7:0]};

  // Last entry started, for the PREP read-back
  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (prep_go),
    .test_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= 8'd0;
    end else begin
      entry_q <= cmd_wdata;
    end
  end

  // chan_prep copies the staging registers on the accept edge itself. A
  // register reset can clear them one core edge later, and the command is
  // already answered OKAY by then.
  assign prep_start = prep_go;
  assign prep_entry = cmd_wdata;
  assign prep_table = ~active_table;

  // Slot and memory test edges
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
      bist_q <= 1'b0;
      bist_held_q <= 1'b0;
    end else begin
      slot_q <= mac_slot;
      bist_q <= bist_en;
      bist_held_q <= bist_q;
    end
  end

  // The register domain samples every second core edge and keeps a sticky
  // bit for a memory test, so even a test of one cycle is shown for two.
  assign slot_change = mac_slot != slot_q;
  assign bist_active = bist_q | bist_held_q;

  // Table swap
  // Every swap waits for the group in preparation, and no start is taken
  // while one is pending.
  assign swap_now = swap_pending & ~prep_running & (~table_valid | slot_change);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      active_table <= 1'b0;
      swap_pending <= 1'b0;
    end else if (bist_en) begin
      table_valid <= 1'b0;
      swap_pending <= 1'b0;
    end else if (swap_pending) begin
      if (swap_now) begin
        table_valid <= 1'b1;
        active_table <= ~active_table;
        swap_pending <= 1'b0;
      end
    end else begin
      swap_pending <= swap_request;
    end
  end

  // Control gate cover
  assert property (@(posedge clk) disable iff (!rst_n) !u_control_gate.enable |-> !accept && !swap_request && !swap_now
                   && !(!cmd_req && cmd_ack) && {mac_slot, bist_en, bist_q, ~regs_early_rst_n} == {slot_q, bist_q, bist_held_q, regs_reset_q});

endmodule
