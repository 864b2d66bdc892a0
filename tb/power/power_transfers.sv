// Log of the transfers at the detector's ports, compared between the RTL run and its replay
module power_transfers (
  input logic clk,
  input logic axi_aclk,
  input logic sc_valid,
  input logic sc_ready,
  input logic [9:0] sc_tone,
  input logic llr_valid,
  input logic llr_ready,
  input logic [95:0] llr_data,
  input logic [4:0] llr_count,
  input logic [9:0] llr_tone,
  input logic s_axi_bvalid,
  input logic s_axi_bready,
  input logic [1:0] s_axi_bresp,
  input logic s_axi_rvalid,
  input logic s_axi_rready,
  input logic [1:0] s_axi_rresp,
  input logic [31:0] s_axi_rdata
);

  timeunit 1ps;
  timeprecision 1ps;

  int file;
  string path;
  realtime end_ns;

  initial begin
    if (!$value$plusargs("transfers=%s", path)) $fatal(1, "no +transfers file given");
    if (!$value$plusargs("window_to_ns=%f", end_ns)) $fatal(1, "no +window_to_ns given");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
  end

  // Handshakes are sampled at the falling edge, where every input and output
  // has settled in both simulations. The register port is sampled in the
  // second half of its cycle, where axi_aclk is low.
  always @(negedge clk) begin
    if ($time < end_ns * 1000.0) begin
      if (sc_valid && sc_ready) $fwrite(file, "%0d accept %h\n", $time, sc_tone);
      if (llr_valid && llr_ready) begin
        $fwrite(file, "%0d llr %h %h %h\n", $time, llr_tone, llr_count, llr_data);
      end
      if (!axi_aclk && s_axi_bvalid && s_axi_bready) $fwrite(file, "%0d write %h\n", $time, s_axi_bresp);
      if (!axi_aclk && s_axi_rvalid && s_axi_rready) begin
        $fwrite(file, "%0d read %h %h\n", $time, s_axi_rresp, s_axi_rdata);
      end
    end
    else if (file != 0) begin
      $fclose(file);
      file = 0;
    end
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule
