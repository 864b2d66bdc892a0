// 2x2 MIMO K-best detector, top level
module mimo_det #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,

  input  logic        sc_valid,
  output logic        sc_ready,
  input  logic [47:0] sc_sample,
  input  logic [9:0]  sc_tone,
  input  logic [3:0]  sc_qam,
  input  logic [1:0]  mac_slot,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [95:0] llr_data,
  output logic [4:0]  llr_count,
  output logic [9:0]  llr_tone,

  input  logic [95:0] tx_in,
  output logic [95:0] tx_out,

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

  input  logic        bist_en,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  input  logic [5:0]  bist_men,
  input  logic [5:0]  bist_wen,
  input  logic [5:0]  bist_ren,
  output logic [63:0] bist_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  logic core_early_rst_n;
  logic core_rst_n;
  logic regs_early_rst_n;
  logic regs_rst_n;

  logic        cmd_req;
  logic        cmd_write;
  logic        cmd_swap;
  logic [7:0]  cmd_wdata;
  logic        cmd_ack;
  logic        cmd_error;
  logic [31:0] cmd_rdata;
  logic        table_valid;
  logic        active_table;
  logic        swap_pending;
  logic        prep_running;
  logic        bist_active;
  logic        prep_start;
  logic [7:0]  prep_entry;
  logic        prep_table;
  logic        prep_busy;
  logic [23:0] stage_h00;
  logic [23:0] stage_h01;
  logic [23:0] stage_h10;
  logic [23:0] stage_h11;
  logic [23:0] stage_n_diag;
  logic [23:0] stage_n_cross;

  logic [2:0]  prep_wr_valid;
  logic [2:0]  prep_wr_ready;
  logic        prep_wr_table;
  logic [7:0]  prep_wr_addr;
  logic [63:0] prep_wr_r;
  logic [47:0] prep_wr_w0;
  logic [47:0] prep_wr_w1;

  logic                 issue_valid;
  logic                 issue_table;
  logic [7:0]           issue_addr;
  logic [LANE_BITS-1:0] issue_lane;
  logic [9:0]           issue_tone;
  logic [3:0]           issue_qam;
  logic [47:0]          issue_sample;

  logic [47:0] w_row0;
  logic [47:0] w_row1;
  logic [63:0] r_word;

  logic                 z_valid;
  logic [51:0]          z;
  logic [LANE_BITS-1:0] z_lane;
  logic [9:0]           z_tone;
  logic [3:0]           z_qam;

  logic [LANES-1:0]    out_valid;
  logic [96*LANES-1:0] out_data;
  logic [5*LANES-1:0]  out_count;
  logic [10*LANES-1:0] out_tone;
  logic                credit_return;

  logic [95:0] tx_middle;

  // Reset synchronizers
  // The core chain is one stage longer so that the register domain sees a
  // core reset before or with the core logic, and its release no later.
  reset_sync #(.STAGES(4)) u_core_reset (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .scan_mode   (scan_mode),
    .early_rst_n (core_early_rst_n),
    .rst_n       (core_rst_n)
  );

  reset_sync #(.STAGES(3)) u_regs_reset (
    .clk         (axi_aclk),
    .rst_pin_n   (axi_aresetn),
    .scan_mode   (scan_mode),
    .early_rst_n (regs_early_rst_n),
    .rst_n       (regs_rst_n)
  );

  // Register port
  axil_regs u_axil_regs (
    .clk              (axi_aclk),
    .rst_n            (regs_rst_n),
    .scan_en          (scan_en),
    .core_early_rst_n (core_early_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .cmd_req          (cmd_req),
    .cmd_write        (cmd_write),
    .cmd_swap         (cmd_swap),
    .cmd_wdata        (cmd_wdata),
    .cmd_ack          (cmd_ack),
    .cmd_error        (cmd_error),
    .cmd_rdata        (cmd_rdata),
    .prep_running     (prep_running),
    .swap_pending     (swap_pending),
    .table_valid      (table_valid),
    .active_table     (active_table),
    .bist_active      (bist_active),
    .stage_h00        (stage_h00),
    .stage_h01        (stage_h01),
    .stage_h10        (stage_h10),
    .stage_h11        (stage_h11),
    .stage_n_diag     (stage_n_diag),
    .stage_n_cross    (stage_n_cross)
  );

  // Table control and channel preparation
  table_ctrl u_table_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .regs_early_rst_n (regs_early_rst_n),
    .core_early_rst_n (core_early_rst_n),
    .cmd_req          (cmd_req),
    .cmd_write        (cmd_write),
    .cmd_swap         (cmd_swap),
    .cmd_wdata        (cmd_wdata),
    .cmd_ack          (cmd_ack),
    .cmd_error        (cmd_error),
    .cmd_rdata        (cmd_rdata),
    .mac_slot         (mac_slot),
    .bist_en          (bist_en),
    .prep_busy        (prep_busy),
    .table_valid      (table_valid),
    .active_table     (active_table),
    .swap_pending     (swap_pending),
    .prep_running     (prep_running),
    .bist_active      (bist_active),
    .prep_start       (prep_start),
    .prep_entry       (prep_entry),
    .prep_table       (prep_table)
  );

  chan_prep u_chan_prep (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .start         (prep_start),
    .start_entry   (prep_entry),
    .start_table   (prep_table),
    .stage_h00     (stage_h00),
    .stage_h01     (stage_h01),
    .stage_h10     (stage_h10),
    .stage_h11     (stage_h11),
    .stage_n_diag  (stage_n_diag),
    .stage_n_cross (stage_n_cross),
    .busy          (prep_busy),
    .prep_wr_valid (prep_wr_valid),
    .prep_wr_ready (prep_wr_ready),
    .prep_wr_table (prep_wr_table),
    .prep_wr_addr  (prep_wr_addr),
    .prep_wr_r     (prep_wr_r),
    .prep_wr_w0    (prep_wr_w0),
    .prep_wr_w1    (prep_wr_w1)
  );

  // Subcarrier path
  ingress #(.LANES(LANES)) u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sc_valid      (sc_valid),
    .sc_ready      (sc_ready),
    .sc_sample     (sc_sample),
    .sc_tone       (sc_tone),
    .sc_qam        (sc_qam),
    .mac_slot      (mac_slot),
    .table_in_use  (table_valid),
    .active_table  (active_table),
    .bist_en       (bist_en),
    .credit_return (credit_return),
    .issue_valid   (issue_valid),
    .issue_table   (issue_table),
    .issue_addr    (issue_addr),
    .issue_lane    (issue_lane),
    .issue_tone    (issue_tone),
    .issue_qam     (issue_qam),
    .issue_sample  (issue_sample)
  );

  coef_store u_coef_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_table   (issue_table),
    .issue_addr    (issue_addr),
    .w_valid       (),
    .w_row0        (w_row0),
    .w_row1        (w_row1),
    .r_valid       (),
    .r_word        (r_word),
    .prep_wr_valid (prep_wr_valid),
    .prep_wr_ready (prep_wr_ready),
    .prep_wr_table (prep_wr_table),
    .prep_wr_addr  (prep_wr_addr),
    .prep_wr_r     (prep_wr_r),
    .prep_wr_w0    (prep_wr_w0),
    .prep_wr_w1    (prep_wr_w1),
    .bist_en       (bist_en),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_wmask    (bist_wmask),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_rdata    (bist_rdata)
  );

  rotate #(.LANES(LANES)) u_rotate (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_lane   (issue_lane),
    .issue_tone   (issue_tone),
    .issue_qam    (issue_qam),
    .issue_sample (issue_sample),
    .w_row0       (w_row0),
    .w_row1       (w_row1),
    .z_valid      (z_valid),
    .z            (z),
    .z_lane       (z_lane),
    .z_tone       (z_tone),
    .z_qam        (z_qam)
  );

  // Search lanes and their LLR units
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        lane_valid;
    logic        list_valid;
    logic [3:0]  list_survivor_valid;
    logic [79:0] list_distance;
    logic [19:0] list_s2_re;
    logic [19:0] list_s2_im;
    logic [19:0] list_s1_re;
    logic [19:0] list_s1_im;
    logic [6:0]  list_w0;
    logic [6:0]  list_w1;
    logic        list_order;
    logic [3:0]  list_qam;
    logic [9:0]  list_tone;

    assign lane_valid = z_valid & (z_lane == LANE_BITS'(i));

    kbest_lane u_lane (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .in_valid            (lane_valid),
      .in_z                (z),
      .in_r                (r_word),
      .in_qam              (z_qam),
      .in_tone             (z_tone),
      .list_valid          (list_valid),
      .list_survivor_valid (list_survivor_valid),
      .list_distance       (list_distance),
      .list_s2_re          (list_s2_re),
      .list_s2_im          (list_s2_im),
      .list_s1_re          (list_s1_re),
      .list_s1_im          (list_s1_im),
      .list_w0             (list_w0),
      .list_w1             (list_w1),
      .list_order          (list_order),
      .list_qam            (list_qam),
      .list_tone           (list_tone)
    );

    llr_unit u_llr (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .list_valid          (list_valid),
      .list_survivor_valid (list_survivor_valid),
      .list_s2_re          (list_s2_re),
      .list_s2_im          (list_s2_im),
      .list_s1_re          (list_s1_re),
      .list_s1_im          (list_s1_im),
      .list_distance       (list_distance),
      .list_w0             (list_w0),
      .list_w1             (list_w1),
      .list_order          (list_order),
      .list_qam            (list_qam),
      .list_tone           (list_tone),
      .out_valid           (out_valid[i]),
      .out_data            (out_data[96*i +: 96]),
      .out_count           (out_count[5*i +: 5]),
      .out_tone            (out_tone[10*i +: 10])
    );
  end

  egress #(.LANES(LANES)) u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_count      (out_count),
    .in_tone       (out_tone),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_count     (llr_count),
    .llr_tone      (llr_tone),
    .credit_return (credit_return)
  );

  // Transmit pass-through
  tx_pipe #(.WIDTH(96)) u_tx_west (
    .clk      (clk),
    .data_in  (tx_in),
    .data_out (tx_middle)
  );

  tx_pipe #(.WIDTH(96)) u_tx_east (
    .clk      (clk),
    .data_in  (tx_middle),
    .data_out (tx_out)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule
