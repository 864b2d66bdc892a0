// Four-state reset of the gate-level netlist from unknown flop contents
`timescale 1ns/1ps
module reset_xprop_tb;

  localparam real CORE_PERIOD_NS = 6.667;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RUN_CORE_CYCLES = 64;
  localparam int JUDGED = 10;
  localparam int REPORTED = 6;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n;
  logic axi_aresetn;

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

  mimo_det dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .sc_valid      (1'b0),
    .sc_ready      (sc_ready),
    .sc_sample     (48'd0),
    .sc_tone       (10'd0),
    .sc_qam        (4'd0),
    .mac_slot      (2'd0),
    .llr_valid     (llr_valid),
    .llr_ready     (1'b1),
    .llr_data      (llr_data),
    .llr_count     (llr_count),
    .llr_tone      (llr_tone),
    .tx_in         (96'd0),
    .tx_out        (tx_out),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .bist_en       (1'b0),
    .bist_addr     (8'd0),
    .bist_wdata    (64'd0),
    .bist_wmask    (64'd0),
    .bist_men      (6'd0),
    .bist_wen      (6'd0),
    .bist_ren      (6'd0),
    .bist_rdata    (bist_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // One process raises both clocks in the same step, so no flop of one
  // domain can see data that the other launched on that edge.
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(CORE_PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // Outputs under test
  string judged_name [JUDGED] = '{"sc_ready", "llr_valid", "llr_count", "s_axi_awready", "s_axi_wready",
                                   "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
                                   "s_axi_rresp"};
  string reported_name [REPORTED] = '{"llr_data", "llr_tone", "tx_out", "bist_rdata", "s_axi_rdata", "scan_out"};

  function automatic logic [95:0] judged_value(int index);
    case (index)
      0: return {95'd0, sc_ready};
      1: return {95'd0, llr_valid};
      2: return {91'd0, llr_count};
      3: return {95'd0, s_axi_awready};
      4: return {95'd0, s_axi_wready};
      5: return {95'd0, s_axi_bvalid};
      6: return {94'd0, s_axi_bresp};
      7: return {95'd0, s_axi_arready};
      8: return {95'd0, s_axi_rvalid};
      default: return {94'd0, s_axi_rresp};
    endcase
  endfunction

  function automatic logic [95:0] reported_value(int index);
    case (index)
      0: return llr_data;
      1: return {86'd0, llr_tone};
      2: return tx_out;
      3: return {32'd0, bist_rdata};
      4: return {64'd0, s_axi_rdata};
      default: return {92'd0, scan_out};
    endcase
  endfunction

  function automatic int unknown_bits(logic [95:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 96; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  int known_from [JUDGED];
  int unknown_after_release [JUDGED];
  bit failed;

  // Reset, then sample at every falling core edge
  initial begin
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    failed = 0;
    for (int index = 0; index < JUDGED; index++) begin
      known_from[index] = 1;
      unknown_after_release[index] = 0;
    end

    for (int cycle = 1; cycle <= RESET_CORE_CYCLES + RUN_CORE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CORE_CYCLES) begin
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
      end
      for (int index = 0; index < JUDGED; index++) begin
        if (unknown_bits(judged_value(index)) != 0) begin
          known_from[index] = cycle + 1;
          if (cycle >= RESET_CORE_CYCLES) begin
            unknown_after_release[index]++;
          end
        end
      end
    end

    // Results
    for (int index = 0; index < JUDGED; index++) begin
      string known;
      string verdict;
      known = $sformatf("known from core cycle %0d", known_from[index]);
      if (known_from[index] > RESET_CORE_CYCLES + RUN_CORE_CYCLES) begin
        known = "unknown at the end";
      end
      verdict = "pass";
      if (unknown_after_release[index] != 0) begin
        verdict = "FAIL";
        failed = 1;
      end
      $display("judged %s: %s, %0d of %0d samples unknown after release, %s", judged_name[index], known,
               unknown_after_release[index], RUN_CORE_CYCLES + 1, verdict);
    end
    for (int index = 0; index < REPORTED; index++) begin
      $display("reported %s: %0d unknown bits at the end", reported_name[index], unknown_bits(reported_value(index)));
    end
    $display("reset_xprop_tb %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
