// One flop stage of the transmit pass-through bus
module tx_pipe #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
