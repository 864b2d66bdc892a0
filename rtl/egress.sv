// Output buffer. The head entry drives the llr_* ports straight from its
// flops, and a FIFO behind it holds the rest. A result from an LLR unit goes
// to the head when the head is free and the FIFO is empty, else to the FIFO.
// ingress hands out one credit per entry, and every pop returns one, so the
// buffer never overflows and the detector never stalls.
module egress #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [LANES-1:0]      in_valid,
  input  logic [96*LANES-1:0]   in_data,
  input  logic [5*LANES-1:0]    in_count,
  input  logic [10*LANES-1:0]   in_tone,

  output logic                  llr_valid,
  input  logic                  llr_ready,
  output logic [95:0]           llr_data,
  output logic [4:0]            llr_count,
  output logic [9:0]            llr_tone,

  output logic                  credit_return
);

  localparam int DEPTH = 4 * LANES + 1;
  localparam int WIDTH = 111;

  // Result from whichever LLR unit is valid
  logic             arrive;
  logic [WIDTH-1:0] incoming;

  always_comb begin
    incoming = '0;
    for (int l = 0; l < LANES; l++) begin
      if (in_valid[l]) begin
        incoming = incoming | {in_count[5*l +: 5], in_tone[10*l +: 10], in_data[96*l +: 96]};
      end
    end
  end

  assign arrive = |in_valid;

  // Head and FIFO control
  logic [3:0] used;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       pop;
  logic       head_free;
  logic       fifo_empty;
  logic       from_fifo;
  logic       push;

  assign pop = llr_valid & llr_ready;
  assign head_free = ~llr_valid | llr_ready;
  assign fifo_empty = (used == 4'd0);
  assign from_fifo = head_free & ~fifo_empty;
  assign push = arrive & ~(head_free & fifo_empty);

  // The head valid and the credit follow llr_ready, which matters only while
  // the head is valid, so their gate opens while a result arrives or is
  // held, for the cycle of the returned credit and throughout a core reset.
  // The count and pointers move only on a push or a FIFO read, both inside
  // the unit gate's enable.
  logic valid_clk;

  clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (arrive | ~fifo_empty | llr_valid | credit_return | ~rst_n),
    .test_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (head_free) begin
        llr_valid <= arrive | ~fifo_empty;
      end
      credit_return <= pop;
    end
  end

  // Clock gates
  logic             unit_clk;
  logic [DEPTH-1:0] entry_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (arrive | ~fifo_empty),
    .test_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 4'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (push && !from_fifo) begin
        used <= used + 4'd1;
      end
      if (!push && from_fifo) begin
        used <= used - 4'd1;
      end
      if (push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (from_fifo) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
    end
  end

  // Gate covers
  assert property (@(posedge clk) disable iff (!rst_n) !u_unit_gate.enable |-> !push && !from_fifo);
  assert property (@(posedge clk) disable iff (!rst_n) !u_valid_gate.enable |-> (head_free ? (arrive | ~fifo_empty) : llr_valid) == llr_valid && pop == credit_return);

  // An arriving result is written at the write pointer even when it goes to
  // the head. The entry is free then, and the enable stays off llr_ready.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry_gate
    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (arrive & (write_pointer == 4'(e))),
      .test_en   (scan_en),
      .gated_clk (entry_clk[e])
    );
  end

  // FIFO entries
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= incoming;
    end

    assign entry[e] = stored;
  end

  // Head entry
  logic [WIDTH-1:0] head;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (from_fifo) begin
      head <= entry[read_pointer];
    end else if (head_free) begin
      head <= incoming;
    end
  end

  assign {llr_count, llr_tone, llr_data} = head;

endmodule
