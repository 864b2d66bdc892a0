// Replays a recorded bench run on the zero-delay netlist and dumps its activity over the power window
module power_replay;

  timeunit 1ps;
  timeprecision 1ps;

  power_inputs_pkg::inputs_t inputs;

  wire sc_ready;
  wire llr_valid;
  wire [95:0] llr_data;
  wire [4:0] llr_count;
  wire [9:0] llr_tone;
  wire [95:0] tx_out;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [63:0] bist_rdata;
  wire [3:0] scan_out;

  mimo_det gates (
    .clk           (inputs.clk),
    .rst_n         (inputs.rst_n),
    .axi_aclk      (inputs.axi_aclk),
    .axi_aresetn   (inputs.axi_aresetn),
    .sc_valid      (inputs.sc_valid),
    .sc_ready      (sc_ready),
    .sc_sample     (inputs.sc_sample),
    .sc_tone       (inputs.sc_tone),
    .sc_qam        (inputs.sc_qam),
    .mac_slot      (inputs.mac_slot),
    .llr_valid     (llr_valid),
    .llr_ready     (inputs.llr_ready),
    .llr_data      (llr_data),
    .llr_count     (llr_count),
    .llr_tone      (llr_tone),
    .tx_in         (inputs.tx_in),
    .tx_out        (tx_out),
    .s_axi_awvalid (inputs.s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (inputs.s_axi_awaddr),
    .s_axi_wvalid  (inputs.s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (inputs.s_axi_wdata),
    .s_axi_wstrb   (inputs.s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (inputs.s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (inputs.s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (inputs.s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (inputs.s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .bist_en       (inputs.bist_en),
    .bist_addr     (inputs.bist_addr),
    .bist_wdata    (inputs.bist_wdata),
    .bist_wmask    (inputs.bist_wmask),
    .bist_men      (inputs.bist_men),
    .bist_wen      (inputs.bist_wen),
    .bist_ren      (inputs.bist_ren),
    .bist_rdata    (bist_rdata),
    .scan_en       (inputs.scan_en),
    .scan_mode     (inputs.scan_mode),
    .scan_in       (inputs.scan_in),
    .scan_out      (scan_out)
  );

  power_transfers transfers (
    .clk          (inputs.clk),
    .axi_aclk     (inputs.axi_aclk),
    .sc_valid     (inputs.sc_valid),
    .sc_ready     (sc_ready),
    .sc_tone      (inputs.sc_tone),
    .llr_valid    (llr_valid),
    .llr_ready    (inputs.llr_ready),
    .llr_data     (llr_data),
    .llr_count    (llr_count),
    .llr_tone     (llr_tone),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (inputs.s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (inputs.s_axi_rready),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rdata  (s_axi_rdata)
  );

  // Stimulus
  // Both clocks come from the record, so axi_aclk toggles in the same time
  // step as every rising edge of clk, as it does in the bench.
  int file;
  string path;
  longint time_ps;
  longint last_ps = 0;
  power_inputs_pkg::inputs_t value;

  initial begin
    if (!$value$plusargs("record=%s", path)) $fatal(1, "no +record file given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    while ($fscanf(file, "%d %h\n", time_ps, value) == 2) begin
      #(time_ps - last_ps);
      last_ps = time_ps;
      inputs = value;
    end
    $fclose(file);
  end

  // Power window
  string vcd;
  realtime from_ns;
  realtime to_ns;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd)) $fatal(1, "no +vcd file given");
    if (!$value$plusargs("window_from_ns=%f", from_ns)) $fatal(1, "no +window_from_ns given");
    if (!$value$plusargs("window_to_ns=%f", to_ns)) $fatal(1, "no +window_to_ns given");
    #(from_ns * 1000.0);
    $dumpfile(vcd);
    $dumpvars(0, gates);
    #((to_ns - from_ns) * 1000.0);
    $dumpflush;
    $display("replay reached %0d ps", $time);
    $finish;
  end

endmodule
