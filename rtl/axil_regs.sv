// AXI4-Lite register slave on the register clock.
// One transaction at a time: an idle cycle looks at the valids, and the next
// edge completes the handshake with ready flops, a write winning over a read.
// Registers of the core side are passed to table_ctrl as a held request and
// answered from its acknowledge, or at once with SLVERR while the core is in
// reset (writes also while STATUS.CORE_WAS_RESET is set).
module axil_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_early_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        cmd_req,
  output logic        cmd_write,
  output logic        cmd_swap,
  output logic [7:0]  cmd_wdata,
  input  logic        cmd_ack,
  input  logic        cmd_error,
  input  logic [31:0] cmd_rdata,

  input  logic        prep_running,
  input  logic        swap_pending,
  input  logic        table_valid,
  input  logic        active_table,
  input  logic        bist_active,

  output logic [23:0] stage_h00,
  output logic [23:0] stage_h01,
  output logic [23:0] stage_h10,
  output logic [23:0] stage_h11,
  output logic [23:0] stage_n_diag,
  output logic [23:0] stage_n_cross
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_PREP = 4'd12;
  localparam logic [3:0] INDEX_SWAP = 4'd13;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    CORE_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        core_reset_q;
  logic        was_reset_q;
  logic [4:0]  core_status_q;
  logic        write_pending;
  logic        start;
  logic        address_clk;
  logic        is_write;
  logic [3:0]  index;
  logic        mapped;
  logic [11:0] address;
  logic        address_mapped;
  logic        core_access;
  logic        forward;
  logic        finish;
  logic [1:0]  finish_resp;
  logic [31:0] finish_rdata;
  logic        status_clear;
  logic [31:0] status_word;
  logic [31:0] register_rdata;
  logic        rdata_clk;
  logic        wdata_clk;
  logic [23:0] stage_q [6];

  // Core reset seen from this domain
  // Taken from the second stage of the core synchronizer, two core edges
  // ahead of the fourth, so this flop is set no later than the core logic
  // resets and clears no later than the core leaves reset.
  always_ff @(posedge clk) begin
    core_reset_q <= ~core_early_rst_n;
  end

  // Address capture
  // The address is sampled in the idle cycle, one edge before the handshake,
  // which is legal because it is held with its valid until ready.
  assign write_pending = s_axi_awvalid & s_axi_wvalid;
  assign start = (state == IDLE) & (write_pending | s_axi_arvalid);
  assign address = write_pending ? s_axi_awaddr : s_axi_araddr;

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (start),
    .test_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_comb begin
    case (address[5:2])
      4'd2, 4'd3, 4'd10, 4'd11, 4'd14, 4'd15: address_mapped = 1'b0;
      default: address_mapped = address[11:6] == 6'd0;
    endcase
  end

  always_ff @(posedge address_clk) begin
    is_write <= write_pending;
    index <= address[5:2];
    mapped <= address_mapped;
  end

  assign core_access = mapped & ((index == INDEX_PREP) | (index == INDEX_SWAP));

  // Accept and forward
  // A command write without wstrb[0] is answered OKAY here and never
  // reaches the core.
  always_comb begin
    forward = 1'b0;
    finish = 1'b0;
    finish_resp = OKAY;
    finish_rdata = 32'd0;
    case (state)
      WRITE_ACCEPT: begin
        finish = 1'b1;
        if (!mapped) begin
          finish_resp = DECERR;
        end else if (core_access && (core_reset_q || was_reset_q)) begin
          finish_resp = SLVERR;
        end else if (core_access && s_axi_wstrb[0]) begin
          forward = 1'b1;
          finish = 1'b0;
        end
      end
      READ_ACCEPT: begin
        finish = 1'b1;
        if (!mapped) begin
          finish_resp = DECERR;
        end else if (core_access && core_reset_q) begin
          finish_resp = SLVERR;
        end else if (core_access) begin
          forward = 1'b1;
          finish = 1'b0;
        end else begin
          finish_rdata = register_rdata;
        end
      end
      CORE_WAIT: begin
        if (cmd_req && cmd_ack) begin
          finish = 1'b1;
          finish_resp = cmd_error ? SLVERR : OKAY;
          finish_rdata = cmd_error ? 32'd0 : cmd_rdata;
        end else if (core_reset_q) begin
          finish = 1'b1;
          finish_resp = SLVERR;
        end
      end
      default: begin
      end
    endcase
  end

  // Transaction state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      cmd_req <= 1'b0;
    end else begin
      s_axi_awready <= start & write_pending;
      s_axi_wready <= start & write_pending;
      s_axi_arready <= start & ~write_pending;

      if (start && write_pending) begin
        state <= WRITE_ACCEPT;
      end else if (start) begin
        state <= READ_ACCEPT;
      end else if (forward) begin
        state <= CORE_WAIT;
      end else if (finish) begin
        state <= RESPOND;
      end else if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
        state <= IDLE;
      end

      if (finish) begin
        s_axi_bvalid <= is_write;
        s_axi_rvalid <= ~is_write;
        s_axi_bresp <= finish_resp;
      end else begin
        if (s_axi_bready) begin
          s_axi_bvalid <= 1'b0;
        end
        if (s_axi_rready) begin
          s_axi_rvalid <= 1'b0;
        end
      end

      // Request held until the acknowledge, raised only once a previous
      // acknowledge has dropped
      if (finish) begin
        cmd_req <= 1'b0;
      end else if (forward || state == CORE_WAIT) begin
        cmd_req <= ~cmd_ack & ~core_reset_q;
      end
    end
  end

  assign s_axi_rresp = s_axi_bresp;

  // Command data
  clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (forward),
    .test_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cmd_wdata <= s_axi_wdata[7:0];
  end

  assign cmd_write = is_write;
  assign cmd_swap = index == INDEX_SWAP;

  // Read data
  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (finish & ~is_write),
    .test_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s_axi_rdata <= finish_rdata;
  end

  // Status
  assign status_clear = (state == WRITE_ACCEPT) & mapped & (index == INDEX_STATUS) & s_axi_wstrb[0] & s_axi_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_reset_q <= 1'b1;
      core_status_q <= 5'd0;
    end else begin
      if (core_reset_q || bist_active) begin
        was_reset_q <= 1'b1;
      end else if (status_clear) begin
        was_reset_q <= 1'b0;
      end
      core_status_q <= {bist_active, active_table, table_valid, swap_pending, prep_running};
    end
  end

  assign status_word = {25'd0, core_status_q, was_reset_q, core_reset_q};

  // Staging registers, one gate for each byte lane
  for (genvar i = 0; i < 6; i++) begin : g_stage
    logic        write;
    logic [23:0] value;

    assign write = (state == WRITE_ACCEPT) & mapped & (index == 4'(i + 4));

    for (genvar b = 0; b < 4; b++) begin : g_byte
      localparam int LOW = (b == 0) ? 0 : (b == 1) ? 8 : (b == 2) ? 12 : 20;
      localparam int WIDTH = (b % 2 == 0) ? 8 : 4;

      logic             byte_clk;
      logic [WIDTH-1:0] byte_q;

      clock_gate u_byte_gate (
        .clk       (clk),
        .enable    (write & s_axi_wstrb[b]),
        .test_en   (scan_en),
        .gated_clk (byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
          byte_q <= '0;
        end else begin
          byte_q <= s_axi_wdata[8*b +: WIDTH];
        end
      end

      assign value[LOW +: WIDTH] = byte_q;
    end

    assign stage_q[i] = value;
  end

  assign stage_h00 = stage_q[0];
  assign stage_h01 = stage_q[1];
  assign stage_h10 = stage_q[2];
  assign stage_h11 = stage_q[3];
  assign stage_n_diag = stage_q[4];
  assign stage_n_cross = stage_q[5];

  // Register read mux
  always_comb begin
    case (index)
      INDEX_ID: register_rdata = 32'h4D49_4D4F;
      INDEX_STATUS: register_rdata = status_word;
      4'd4: register_rdata = {4'd0, stage_q[0][23:12], 4'd0, stage_q[0][11:0]};
      4'd5: register_rdata = {4'd0, stage_q[1][23:12], 4'd0, stage_q[1][11:0]};
      4'd6: register_rdata = {4'd0, stage_q[2][23:12], 4'd0, stage_q[2][11:0]};
      4'd7: register_rdata = {4'd0, stage_q[3][23:12], 4'd0, stage_q[3][11:0]};
      4'd8: register_rdata = {4'd0, stage_q[4][23:12], 4'd0, stage_q[4][11:0]};
      4'd9: register_rdata = {4'd0, stage_q[5][23:12], 4'd0, stage_q[5][11:0]};
      default: register_rdata = 32'd0;
    endcase
  end

endmodule
