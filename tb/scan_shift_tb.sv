// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 20.0;

  // Both clock ports take the one shift clock, as the tester drives them
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  mimo_det dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .axi_aclk      (clock),
    .axi_aresetn   (1'b1),
    .sc_valid      (1'b0),
    .sc_ready      (),
    .sc_sample     (48'd0),
    .sc_tone       (10'd0),
    .sc_qam        (4'd0),
    .mac_slot      (2'd0),
    .llr_valid     (),
    .llr_ready     (1'b0),
    .llr_data      (),
    .llr_count     (),
    .llr_tone      (),
    .tx_in         (96'd0),
    .tx_out        (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .bist_en       (1'b0),
    .bist_addr     (8'd0),
    .bist_wdata    (64'd0),
    .bist_wmask    (64'd0),
    .bist_men      (6'd0),
    .bist_wen      (6'd0),
    .bist_ren      (6'd0),
    .bist_rdata    (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths traced from the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  int tail;

  // 0011 repeated, each chain at its own phase, with one bit inverted as a
  // marker. The repeat alone would hide a length error of a multiple of four.
  function automatic logic pattern(int chain, int cycle);
    logic value;
    value = ((cycle + chain) >> 1) & 1;
    if (cycle == tail / 2 + 7 * chain) begin
      value = ~value;
    end
    return value;
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int cycles;
  bit failed;

  initial begin
    failed = 0;
    cycles = 0;
    if (!$value$plusargs("tail=%d", tail)) begin
      $display("scan_shift_tb FAIL no +tail");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int traced;
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), flag)) begin
        $display("scan_shift_tb FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = traced;
      invert[chain] = flag != 0;
      if (length[chain] + tail > cycles) begin
        cycles = length[chain] + tail;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    // Shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD_NS / 2);
      clock = 1'b1;
      #(PERIOD_NS / 2);

      // Bit shifted in length - 1 cycles ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain] + 1;
        if (source >= 0) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== (pattern(chain, source) ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end
      clock = 1'b0;
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "pass";
      if (checked[chain] <= tail / 2 || mismatches[chain] != 0) begin
        verdict = $sformatf("FAIL (first at cycle %0d)", first_error[chain]);
        failed = 1;
      end
      $display("chain %0d shifted: length %0d, %0d bits checked, %0d wrong, %0d unknown, %s", chain, length[chain],
               checked[chain], mismatches[chain], unknown[chain], verdict);
    end
    $display("scan_shift_tb %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
