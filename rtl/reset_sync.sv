// Reset synchronizer with scan bypass, early stage for the partner domain
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic early_rst_n,
  output logic rst_n
);

  logic              first_q;
  logic [STAGES-1:1] later_q;
  logic [STAGES-1:0] stage;

  // Only the first stage sees the pin asynchronously, so release and
  // assertion both reach the rest of the domain on a clock edge.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
    end
  end

  assign stage = {later_q, first_q};

  always_ff @(posedge clk) begin
    later_q <= stage[STAGES-2:0];
  end

  // Scan bypass
  assign early_rst_n = scan_mode ? rst_pin_n : stage[1];
  assign rst_n = scan_mode ? rst_pin_n : stage[STAGES-1];

endmodule
