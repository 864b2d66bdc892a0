// Core side of the register commands, and the choice of active table.
// A command from axil_regs is a held request that we act on once, answered
// by an acknowledge held until the request drops. A requested swap flips the
// active table at the first mac_slot change with channel preparation idle,
// or at once while no table is in use.
module table_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        regs_early_rst_n,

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

  // Register domain in reset
  // This flop takes the second stage of the register synchronizer. From the
  // edge after it is set we no longer act on a request, one core cycle before
  // the register logic itself resets.
  always_ff @(posedge clk) begin
    regs_reset_q <= ~regs_early_rst_n;
  end

  // Command decode
  assign prep_running = prep_busy;
  assign accept = cmd_req & ~cmd_ack & ~regs_reset_q;
  assign prep_refused = prep_running | bist_en;
  assign prep_go = accept & cmd_write & ~cmd_swap & ~prep_refused;
  assign swap_request = accept & cmd_write & cmd_swap & cmd_wdata[0];

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
      bist_q <= 1'b0;
    end else begin
      slot_q <= mac_slot;
      bist_q <= bist_en;
    end
  end

  assign slot_change = mac_slot != slot_q;
  assign bist_active = bist_q;

  // Table swap
  // A start in the same cycle holds the swap off, so that the group always
  // goes to the table that stays the shadow.
  assign swap_now = swap_pending & ~prep_go & (~table_valid | (slot_change & ~prep_running));

  always_ff @(posedge clk or negedge rst_n) begin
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

endmodule
