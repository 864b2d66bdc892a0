// Top-level testbench run that records every change at the detector's inputs
module power_record;

  timeunit 1ps;
  timeprecision 1ps;

  mimo_det_tb bench ();

  power_inputs_pkg::inputs_t inputs;

  assign inputs.clk = bench.clk;
  assign inputs.rst_n = bench.rst_n;
  assign inputs.axi_aclk = bench.axi_aclk;
  assign inputs.axi_aresetn = bench.axi_aresetn;
  assign inputs.sc_valid = bench.sc_valid;
  assign inputs.sc_sample = bench.sc_sample;
  assign inputs.sc_tone = bench.sc_tone;
  assign inputs.sc_qam = bench.sc_qam;
  assign inputs.mac_slot = bench.mac_slot;
  assign inputs.llr_ready = bench.llr_ready;
  assign inputs.tx_in = bench.tx_in;
  assign inputs.s_axi_awvalid = bench.s_axi_awvalid;
  assign inputs.s_axi_awaddr = bench.s_axi_awaddr;
  assign inputs.s_axi_wvalid = bench.s_axi_wvalid;
  assign inputs.s_axi_wdata = bench.s_axi_wdata;
  assign inputs.s_axi_wstrb = bench.s_axi_wstrb;
  assign inputs.s_axi_bready = bench.s_axi_bready;
  assign inputs.s_axi_arvalid = bench.s_axi_arvalid;
  assign inputs.s_axi_araddr = bench.s_axi_araddr;
  assign inputs.s_axi_rready = bench.s_axi_rready;
  assign inputs.bist_en = bench.bist_en;
  assign inputs.bist_addr = bench.bist_addr;
  assign inputs.bist_wdata = bench.bist_wdata;
  assign inputs.bist_wmask = bench.bist_wmask;
  assign inputs.bist_men = bench.bist_men;
  assign inputs.bist_wen = bench.bist_wen;
  assign inputs.bist_ren = bench.bist_ren;
  assign inputs.scan_en = bench.scan_en;
  assign inputs.scan_mode = bench.scan_mode;
  assign inputs.scan_in = bench.scan_in;

  power_transfers transfers (
    .clk          (bench.clk),
    .axi_aclk     (bench.axi_aclk),
    .sc_valid     (bench.sc_valid),
    .sc_ready     (bench.sc_ready),
    .sc_tone      (bench.sc_tone),
    .llr_valid    (bench.llr_valid),
    .llr_ready    (bench.llr_ready),
    .llr_data     (bench.llr_data),
    .llr_count    (bench.llr_count),
    .llr_tone     (bench.llr_tone),
    .s_axi_bvalid (bench.s_axi_bvalid),
    .s_axi_bready (bench.s_axi_bready),
    .s_axi_bresp  (bench.s_axi_bresp),
    .s_axi_rvalid (bench.s_axi_rvalid),
    .s_axi_rready (bench.s_axi_rready),
    .s_axi_rresp  (bench.s_axi_rresp),
    .s_axi_rdata  (bench.s_axi_rdata)
  );

  int file;
  string path;
  realtime end_ns;

  initial begin
    if (!$value$plusargs("record=%s", path)) $fatal(1, "no +record file given");
    if (!$value$plusargs("window_to_ns=%f", end_ns)) $fatal(1, "no +window_to_ns given");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    $fwrite(file, "0 %h\n", inputs);
  end

  // The bench runs on to its own verdict after the window has ended
  always @(inputs) begin
    if (file != 0 && $time < end_ns * 1000.0) $fwrite(file, "%0d %h\n", $time, inputs);
  end

  always @(posedge bench.clk) begin
    if (file != 0 && $time >= end_ns * 1000.0) begin
      $fclose(file);
      file = 0;
    end
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule
