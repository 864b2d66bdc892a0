// Channel preparation of one tone group: whitening by the adjugate of N,
// sorted QR of the whitened channel, W, R and the noise weight, written to
// the shadow table. A fixed microprogram of 125 steps issues one product a
// cycle into a shared multiplier-accumulator, and each result is narrowed
// into a scratch, exponent or output register five cycles after its last
// product.
module chan_prep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_en,

  input  logic        start,
  input  logic [7:0]  start_entry,
  input  logic        start_table,
  input  logic [23:0] stage_h00,
  input  logic [23:0] stage_h01,
  input  logic [23:0] stage_h10,
  input  logic [23:0] stage_h11,
  input  logic [23:0] stage_n_diag,
  input  logic [23:0] stage_n_cross,

  output logic        busy,
  output logic [2:0]  prep_wr_valid,
  input  logic [2:0]  prep_wr_ready,
  output logic        prep_wr_table,
  output logic [7:0]  prep_wr_addr,
  output logic [63:0] prep_wr_r,
  output logic [47:0] prep_wr_w0,
  output logic [47:0] prep_wr_w1
);

  // Operand A sources
  localparam logic [4:0] A_NONE = 5'd0;
  localparam logic [4:0] A_N00 = 5'd1;
  localparam logic [4:0] A_N11 = 5'd2;
  localparam logic [4:0] A_N01R = 5'd3;
  localparam logic [4:0] A_N01I = 5'd4;
  localparam logic [4:0] A_H00R = 5'd5;
  localparam logic [4:0] A_H00I = 5'd6;
  localparam logic [4:0] A_H10R = 5'd7;
  localparam logic [4:0] A_H10I = 5'd8;
  localparam logic [4:0] A_X0 = 5'd9;
  localparam logic [4:0] A_X1 = 5'd10;
  localparam logic [4:0] A_X2 = 5'd11;
  localparam logic [4:0] A_B0 = 5'd12;
  localparam logic [4:0] A_B1 = 5'd13;
  localparam logic [4:0] A_B2 = 5'd14;
  localparam logic [4:0] A_B3 = 5'd15;
  localparam logic [4:0] A_MU = 5'd16;
  localparam logic [4:0] A_MV = 5'd17;
  localparam logic [4:0] A_MD = 5'd18;
  localparam logic [4:0] A_DR = 5'd19;
  localparam logic [4:0] A_DI = 5'd20;
  localparam logic [4:0] A_SEEDD = 5'd21;
  localparam logic [4:0] A_SEEDQ = 5'd22;
  localparam logic [4:0] A_SEEDU = 5'd23;

  // Operand B sources, HU and HV being the columns u and v of H after the sort
  localparam logic [4:0] B_NONE = 5'd0;
  localparam logic [4:0] B_N11 = 5'd1;
  localparam logic [4:0] B_N01R = 5'd2;
  localparam logic [4:0] B_N01I = 5'd3;
  localparam logic [4:0] B_H00R = 5'd4;
  localparam logic [4:0] B_H00I = 5'd5;
  localparam logic [4:0] B_H01R = 5'd6;
  localparam logic [4:0] B_H01I = 5'd7;
  localparam logic [4:0] B_H10R = 5'd8;
  localparam logic [4:0] B_H10I = 5'd9;
  localparam logic [4:0] B_H11R = 5'd10;
  localparam logic [4:0] B_H11I = 5'd11;
  localparam logic [4:0] B_HU0R = 5'd12;
  localparam logic [4:0] B_HU0I = 5'd13;
  localparam logic [4:0] B_HU1R = 5'd14;
  localparam logic [4:0] B_HU1I = 5'd15;
  localparam logic [4:0] B_HV0R = 5'd16;
  localparam logic [4:0] B_HV0I = 5'd17;
  localparam logic [4:0] B_HV1R = 5'd18;
  localparam logic [4:0] B_HV1I = 5'd19;
  localparam logic [4:0] B_X0 = 5'd20;
  localparam logic [4:0] B_X1 = 5'd21;
  localparam logic [4:0] B_X2 = 5'd22;
  localparam logic [4:0] B_B0 = 5'd23;
  localparam logic [4:0] B_B1 = 5'd24;
  localparam logic [4:0] B_B2 = 5'd25;
  localparam logic [4:0] B_B3 = 5'd26;
  localparam logic [4:0] B_DR = 5'd27;
  localparam logic [4:0] B_DI = 5'd28;
  localparam logic [4:0] B_SEED = 5'd29;

  // Accumulator modes
  localparam logic [1:0] M_NONE = 2'd0;
  localparam logic [1:0] M_FIRST = 2'd1;
  localparam logic [1:0] M_ACC = 2'd2;
  localparam logic [1:0] M_NEWTON = 2'd3;

  // Product signs
  localparam logic [1:0] S_PLUS = 2'd0;
  localparam logic [1:0] S_MINUS = 2'd1;
  localparam logic [1:0] S_ORDER = 2'd2;
  localparam logic [1:0] S_NOT_ORDER = 2'd3;

  // Destinations, MV being the mantissa register of column v
  localparam logic [4:0] D_NONE = 5'd0;
  localparam logic [4:0] D_X0 = 5'd1;
  localparam logic [4:0] D_X1 = 5'd2;
  localparam logic [4:0] D_X2 = 5'd3;
  localparam logic [4:0] D_B0 = 5'd4;
  localparam logic [4:0] D_B1 = 5'd5;
  localparam logic [4:0] D_B2 = 5'd6;
  localparam logic [4:0] D_B3 = 5'd7;
  localparam logic [4:0] D_M0 = 5'd8;
  localparam logic [4:0] D_M1 = 5'd9;
  localparam logic [4:0] D_MV = 5'd10;
  localparam logic [4:0] D_MD = 5'd11;
  localparam logic [4:0] D_DR = 5'd12;
  localparam logic [4:0] D_DI = 5'd13;
  localparam logic [4:0] D_R11 = 5'd14;
  localparam logic [4:0] D_R22 = 5'd15;
  localparam logic [4:0] D_R12R = 5'd16;
  localparam logic [4:0] D_R12I = 5'd17;
  localparam logic [4:0] D_W00R = 5'd18;
  localparam logic [4:0] D_W00I = 5'd19;
  localparam logic [4:0] D_W01R = 5'd20;
  localparam logic [4:0] D_W01I = 5'd21;
  localparam logic [4:0] D_W10R = 5'd22;
  localparam logic [4:0] D_W10I = 5'd23;
  localparam logic [4:0] D_W11R = 5'd24;
  localparam logic [4:0] D_W11I = 5'd25;
  localparam logic [4:0] D_WT = 5'd26;

  // Result formats, which set the shift and the saturation
  localparam logic [3:0] F_NONE = 4'd0;
  localparam logic [3:0] F_NORM = 4'd1;
  localparam logic [3:0] F_Y0 = 4'd2;
  localparam logic [3:0] F_Y1 = 4'd3;
  localparam logic [3:0] F_YU = 4'd4;
  localparam logic [3:0] F_D = 4'd5;
  localparam logic [3:0] F_Q13 = 4'd6;
  localparam logic [3:0] F_Q14 = 4'd7;
  localparam logic [3:0] F_WT = 4'd8;
  localparam logic [3:0] F_C = 4'd9;
  localparam logic [3:0] F_Z = 4'd10;
  localparam logic [3:0] F_R11 = 4'd11;
  localparam logic [3:0] F_R12 = 4'd12;
  localparam logic [3:0] F_R22 = 4'd13;
  localparam logic [3:0] F_W0 = 4'd14;
  localparam logic [3:0] F_W1 = 4'd15;

  localparam logic [6:0] LAST_STEP = 7'd124;

  // Sequencer
  logic       running;
  logic [6:0] step;
  logic [2:0] pending;
  logic       launch;
  logic       finish;
  logic [2:0] drain;
  logic       unit_clk;

  assign busy = running | (|pending);
  assign launch = start & ~busy & ~bist_en;
  assign finish = running & (step == LAST_STEP);

  // The sequencer runs on the unit clock. Out of busy it holds step at 0 and
  // pending at 0, and it leaves that state only on a start.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 7'd0;
      pending <= 3'b000;
    end else if (bist_en) begin
      running <= 1'b0;
      step <= 7'd0;
      pending <= 3'b000;
    end else if (launch) begin
      running <= 1'b1;
      step <= 7'd0;
    end else if (finish) begin
      running <= 1'b0;
      step <= 7'd0;
      pending <= 3'b111;
    end else if (running) begin
      step <= step + 7'd1;
    end else begin
      pending <= pending & ~prep_wr_ready;
    end
  end

  assign prep_wr_valid = pending;

  // The stage B to F control and the shift terms run on the unit clock and
  // settle six edges after the last step, so the unit gate stays open for six
  // edges after running falls. The count also starts at 6 out of reset,
  // because the fetched word is not reset and the form fields follow it.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 3'd6;
    end else if (running) begin
      drain <= 3'd6;
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  // Unit gate cover
  assert property (@(posedge clk) disable iff (!rst_n) !u_unit_gate.enable |-> !running && step == 7'd0 && pending == 3'b000 && !launch && drain == 3'd0);

  // Microprogram, fetched a step ahead so that the operand selects come from
  // flops. Independent groups are interleaved, because a product can read a
  // result only six cycles after the last product of the group that writes
  // it. A register may be rewritten once its last reader has issued, so the
  // steps must not be moved without checking both distances.
  function automatic logic [23:0] microcode(input logic [6:0] index);
    case (index)
      7'd0: return {A_N00, B_N11, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd1: return {A_N01R, B_N01R, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd2: return {A_N01I, B_N01I, M_ACC, S_MINUS, D_X0, F_NORM, 1'b0};
      7'd3: return {A_N11, B_H00I, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd4: return {A_N01R, B_H10I, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd5: return {A_N01I, B_H10R, M_ACC, S_MINUS, D_B1, F_Y0, 1'b0};
      7'd6: return {A_N00, B_H10I, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd7: return {A_N01R, B_H00I, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd8: return {A_N01I, B_H00R, M_ACC, S_PLUS, D_B3, F_Y0, 1'b0};
      7'd9: return {A_N00, B_H10R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd10: return {A_N01R, B_H00R, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd11: return {A_N01I, B_H00I, M_ACC, S_MINUS, D_B2, F_Y0, 1'b0};
      7'd12: return {A_N11, B_H00R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd13: return {A_N01R, B_H10R, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd14: return {A_N01I, B_H10I, M_ACC, S_PLUS, D_B0, F_Y0, 1'b0};
      7'd15: return {A_SEEDD, B_SEED, M_FIRST, S_PLUS, D_X1, F_Q14, 1'b0};
      7'd16: return {A_H00R, B_H11I, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd17: return {A_H00I, B_H11R, M_ACC, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd18: return {A_H10R, B_H01I, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd19: return {A_H10I, B_H01R, M_ACC, S_MINUS, D_DI, F_D, 1'b0};
      7'd20: return {A_B0, B_H00R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd21: return {A_B1, B_H00I, M_ACC, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd22: return {A_B2, B_H10R, M_ACC, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd23: return {A_B3, B_H10I, M_ACC, S_PLUS, D_M0, F_NORM, 1'b0};
      7'd24: return {A_X0, B_X1, M_NEWTON, S_PLUS, D_X1, F_Q14, 1'b0};
      7'd25: return {A_N00, B_H11R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd26: return {A_N01R, B_H01R, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd27: return {A_N01I, B_H01I, M_ACC, S_MINUS, D_B2, F_Y1, 1'b0};
      7'd28: return {A_N11, B_H01R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd29: return {A_N01R, B_H11R, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd30: return {A_N01I, B_H11I, M_ACC, S_PLUS, D_B0, F_Y1, 1'b0};
      7'd31: return {A_SEEDD, B_X1, M_FIRST, S_PLUS, D_X2, F_Q14, 1'b0};
      7'd32: return {A_N00, B_H11I, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd33: return {A_N01R, B_H01I, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd34: return {A_N01I, B_H01R, M_ACC, S_PLUS, D_B3, F_Y1, 1'b0};
      7'd35: return {A_N11, B_H01I, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd36: return {A_N01R, B_H11I, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd37: return {A_N01I, B_H11R, M_ACC, S_MINUS, D_B1, F_Y1, 1'b0};
      7'd38: return {A_X2, B_X2, M_FIRST, S_PLUS, D_X1, F_Q14, 1'b0};
      7'd39: return {A_H00R, B_H11R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd40: return {A_H00I, B_H11I, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd41: return {A_H10R, B_H01R, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd42: return {A_H10I, B_H01I, M_ACC, S_PLUS, D_DR, F_D, 1'b0};
      7'd43: return {A_B0, B_H01R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd44: return {A_B1, B_H01I, M_ACC, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd45: return {A_B2, B_H11R, M_ACC, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd46: return {A_B3, B_H11I, M_ACC, S_PLUS, D_M1, F_NORM, 1'b0};
      7'd47: return {A_X0, B_X1, M_NEWTON, S_PLUS, D_X1, F_Q14, 1'b0};
      7'd48: return {A_DR, B_DR, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd49: return {A_DI, B_DI, M_ACC, S_PLUS, D_MD, F_NORM, 1'b0};
      7'd50: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd51: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};

      // Sort
      7'd52: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b1};
      7'd53: return {A_X2, B_X1, M_FIRST, S_PLUS, D_X2, F_Q14, 1'b0};
      7'd54: return {A_SEEDU, B_SEED, M_FIRST, S_PLUS, D_B1, F_Q14, 1'b0};
      7'd55: return {A_SEEDQ, B_SEED, M_FIRST, S_PLUS, D_X1, F_Q14, 1'b0};
      7'd56: return {A_N11, B_HU0I, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd57: return {A_N01R, B_HU1I, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd58: return {A_N01I, B_HU1R, M_ACC, S_MINUS, D_B2, F_YU, 1'b0};
      7'd59: return {A_X0, B_X2, M_FIRST, S_PLUS, D_X0, F_Q13, 1'b0};
      7'd60: return {A_MU, B_B1, M_NEWTON, S_PLUS, D_B1, F_Q14, 1'b0};
      7'd61: return {A_MD, B_X1, M_NEWTON, S_PLUS, D_X1, F_Q14, 1'b0};
      7'd62: return {A_X2, B_X2, M_FIRST, S_PLUS, D_WT, F_WT, 1'b0};
      7'd63: return {A_N00, B_HU1R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd64: return {A_N01R, B_HU0R, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd65: return {A_N01I, B_HU0I, M_ACC, S_MINUS, D_B3, F_YU, 1'b0};
      7'd66: return {A_SEEDU, B_B1, M_FIRST, S_PLUS, D_B0, F_Q14, 1'b0};
      7'd67: return {A_SEEDQ, B_X1, M_FIRST, S_PLUS, D_X2, F_Q14, 1'b0};
      7'd68: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd69: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd70: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd71: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd72: return {A_B0, B_B0, M_FIRST, S_PLUS, D_B1, F_Q14, 1'b0};
      7'd73: return {A_X2, B_X2, M_FIRST, S_PLUS, D_X1, F_Q14, 1'b0};
      7'd74: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd75: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd76: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd77: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd78: return {A_MU, B_B1, M_NEWTON, S_PLUS, D_B1, F_Q14, 1'b0};
      7'd79: return {A_MD, B_X1, M_NEWTON, S_PLUS, D_X1, F_Q14, 1'b0};
      7'd80: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd81: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd82: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd83: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd84: return {A_B0, B_B1, M_FIRST, S_PLUS, D_B0, F_Q14, 1'b0};
      7'd85: return {A_X2, B_X1, M_FIRST, S_PLUS, D_X2, F_Q14, 1'b0};
      7'd86: return {A_N11, B_HU0R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd87: return {A_N01R, B_HU1R, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd88: return {A_N01I, B_HU1I, M_ACC, S_PLUS, D_X1, F_YU, 1'b0};
      7'd89: return {A_N00, B_HU1I, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd90: return {A_N01R, B_HU0I, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd91: return {A_N01I, B_HU0R, M_ACC, S_PLUS, D_B1, F_YU, 1'b0};
      7'd92: return {A_X0, B_B0, M_FIRST, S_PLUS, D_X0, F_Q14, 1'b0};
      7'd93: return {A_MU, B_B0, M_FIRST, S_PLUS, D_R11, F_R11, 1'b0};
      7'd94: return {A_X1, B_HV0R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd95: return {A_B2, B_HV0I, M_ACC, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd96: return {A_B3, B_HV1R, M_ACC, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd97: return {A_B1, B_HV1I, M_ACC, S_PLUS, D_MV, F_C, 1'b0};
      7'd98: return {A_X0, B_X2, M_FIRST, S_PLUS, D_X0, F_Q14, 1'b0};
      7'd99: return {A_B2, B_B0, M_FIRST, S_MINUS, D_W00I, F_W0, 1'b0};
      7'd100: return {A_X1, B_B0, M_FIRST, S_PLUS, D_W00R, F_W0, 1'b0};
      7'd101: return {A_B1, B_B0, M_FIRST, S_MINUS, D_W01I, F_W0, 1'b0};
      7'd102: return {A_B3, B_B0, M_FIRST, S_PLUS, D_W01R, F_W0, 1'b0};
      7'd103: return {A_MV, B_B0, M_FIRST, S_PLUS, D_R12R, F_R12, 1'b0};
      7'd104: return {A_DI, B_X0, M_FIRST, S_NOT_ORDER, D_DI, F_Z, 1'b0};
      7'd105: return {A_DR, B_X0, M_FIRST, S_ORDER, D_DR, F_Z, 1'b0};
      7'd106: return {A_X1, B_HV0I, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd107: return {A_B2, B_HV0R, M_ACC, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd108: return {A_B3, B_HV1I, M_ACC, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd109: return {A_B1, B_HV1R, M_ACC, S_MINUS, D_MV, F_C, 1'b0};
      7'd110: return {A_MD, B_X0, M_FIRST, S_PLUS, D_R22, F_R22, 1'b0};
      7'd111: return {A_DR, B_HU1R, M_FIRST, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd112: return {A_DI, B_HU1I, M_ACC, S_PLUS, D_W10R, F_W1, 1'b0};
      7'd113: return {A_DR, B_HU1I, M_FIRST, S_MINUS, D_NONE, F_NONE, 1'b0};
      7'd114: return {A_DI, B_HU1R, M_ACC, S_MINUS, D_W10I, F_W1, 1'b0};
      7'd115: return {A_DR, B_HU0I, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd116: return {A_DI, B_HU0R, M_ACC, S_PLUS, D_W11I, F_W1, 1'b0};
      7'd117: return {A_DR, B_HU0R, M_FIRST, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd118: return {A_DI, B_HU0I, M_ACC, S_MINUS, D_W11R, F_W1, 1'b0};
      7'd119: return {A_MV, B_B0, M_FIRST, S_PLUS, D_R12I, F_R12, 1'b0};

      // Drain
      7'd120: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd121: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd122: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd123: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
      7'd124: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};

      default: return {A_NONE, B_NONE, M_NONE, S_PLUS, D_NONE, F_NONE, 1'b0};
    endcase
  endfunction

  // The first word is a constant, so that the late launch only selects it
  logic [6:0]  step_next;
  logic [23:0] fetched;

  assign step_next = step + 7'd1;
  assign fetched = launch ? microcode(7'd0) : microcode(step_next);

  logic [23:0] word;
  logic [4:0]  source_a;
  logic [4:0]  source_b;
  logic [1:0]  mode_a;
  logic [1:0]  sign_a;
  logic [4:0]  dest_a;
  logic [3:0]  form_a;
  logic        sort_a;

  assign source_a = word[23:19];
  assign source_b = word[18:14];
  assign mode_a = running ? word[13:12] : M_NONE;
  assign sign_a = word[11:10];
  assign dest_a = running ? word[9:5] : D_NONE;
  assign form_a = word[4:1];
  assign sort_a = running & word[0];

  // Pipeline control: stage B reduces the product, C accumulates, D counts
  // the bits of the sum, E shifts, F rounds and writes
  logic [1:0] mode_b;
  logic [1:0] mode_c;
  logic [4:0] dest_b;
  logic [3:0] form_b;
  logic [4:0] dest_c;
  logic [3:0] form_c;
  logic [4:0] dest_d;
  logic [3:0] form_d;
  logic signed [7:0] term_1_d;
  logic signed [7:0] term_2_d;
  logic signed [7:0] term_3_d;
  logic [4:0] dest_e;
  logic [3:0] form_e;
  logic [4:0] dest_f;
  logic [3:0] form_f;

  logic signed [7:0] term_1;
  logic signed [7:0] term_2;
  logic signed [7:0] term_3;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_b <= M_NONE;
      mode_c <= M_NONE;
      dest_b <= D_NONE;
      form_b <= F_NONE;
      dest_c <= D_NONE;
      form_c <= F_NONE;
      dest_d <= D_NONE;
      form_d <= F_NONE;
      term_1_d <= 8'sd0;
      term_2_d <= 8'sd0;
      term_3_d <= 8'sd0;
      dest_e <= D_NONE;
      form_e <= F_NONE;
      dest_f <= D_NONE;
      form_f <= F_NONE;
    end else begin
      mode_b <= mode_a;
      mode_c <= mode_b;
      dest_b <= dest_a;
      form_b <= form_a;
      dest_c <= dest_b;
      form_c <= form_b;
      dest_d <= dest_c;
      form_d <= form_c;
      term_1_d <= term_1;
      term_2_d <= term_2;
      term_3_d <= term_3;
      dest_e <= dest_d;
      form_e <= form_d;
      dest_f <= dest_e;
      form_f <= form_e;
    end
  end

  // Pipeline control cover
  assert property (@(posedge clk) disable iff (!rst_n) !u_unit_gate.enable |-> {mode_a, mode_b, dest_a, form_a, dest_b, form_b, dest_c, form_c, term_1, term_2, term_3, dest_d, form_d, dest_e, form_e} == {mode_b, mode_c, dest_b, form_b, dest_c, form_c, dest_d, form_d, term_1_d, term_2_d, term_3_d, dest_e, form_e, dest_f, form_f});

  // Clock gates
  logic input_clk;
  logic setup_clk;
  logic sort_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (busy | start | (|drain)),
    .test_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // The copy takes no bist_en term, so the enable stays early. A start is
  // never given during memory test, and a copy while idle is harmless.
  clock_gate u_input_gate (
    .clk       (unit_clk),
    .enable    (start & ~busy),
    .test_en   (scan_en),
    .gated_clk (input_clk)
  );

  clock_gate u_setup_gate (
    .clk       (unit_clk),
    .enable    (running & (step == 7'd0)),
    .test_en   (scan_en),
    .gated_clk (setup_clk)
  );

  clock_gate u_sort_gate (
    .clk       (unit_clk),
    .enable    (sort_a),
    .test_en   (scan_en),
    .gated_clk (sort_clk)
  );

  always_ff @(posedge unit_clk) begin
    word <= fetched;
  end

  // Copy of the staging registers, diagonal of N taken as at least 1
  logic [11:0] h00_re;
  logic [11:0] h00_im;
  logic [11:0] h01_re;
  logic [11:0] h01_im;
  logic [11:0] h10_re;
  logic [11:0] h10_im;
  logic [11:0] h11_re;
  logic [11:0] h11_im;
  logic [11:0] n00;
  logic [11:0] n11;
  logic [11:0] n01_re;
  logic [11:0] n01_im;
  logic [7:0]  entry;
  logic        table_bit;

  function automatic logic [11:0] at_least_one(input logic [11:0] value);
    return ($signed(value) < 12'sd1) ? 12'd1 : value;
  endfunction

  always_ff @(posedge input_clk) begin
    h00_re <= stage_h00[11:0];
    h00_im <= stage_h00[23:12];
    h01_re <= stage_h01[11:0];
    h01_im <= stage_h01[23:12];
    h10_re <= stage_h10[11:0];
    h10_im <= stage_h10[23:12];
    h11_re <= stage_h11[11:0];
    h11_im <= stage_h11[23:12];
    n00 <= at_least_one(stage_n_diag[11:0]);
    n11 <= at_least_one(stage_n_diag[23:12]);
    n01_re <= stage_n_cross[11:0];
    n01_im <= stage_n_cross[23:12];
    entry <= start_entry;
    table_bit <= start_table;
  end

  assign prep_wr_table = table_bit;
  assign prep_wr_addr = entry;

  // Block exponents of the inputs, from the bit length of the largest
  // magnitude (~x for a negative x)
  function automatic logic [3:0] bit_length(input logic [10:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (value[i]) begin
        length = 4'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [10:0] magnitude(input logic [11:0] value);
    return value[10:0] ^ {11{value[11]}};
  endfunction

  logic [3:0]        n_bits;
  logic [3:0]        h0_bits;
  logic [3:0]        h1_bits;
  logic [3:0]        h_bits;
  logic signed [5:0] y0_raw;
  logic signed [5:0] y1_raw;

  assign n_bits = bit_length(n00[10:0] | n11[10:0] | magnitude(n01_re) | magnitude(n01_im));
  assign h0_bits = bit_length(magnitude(h00_re) | magnitude(h00_im) | magnitude(h10_re) | magnitude(h10_im));
  assign h1_bits = bit_length(magnitude(h01_re) | magnitude(h01_im) | magnitude(h11_re) | magnitude(h11_im));
  assign h_bits = (h0_bits > h1_bits) ? h0_bits : h1_bits;
  assign y0_raw = $signed({2'b00, n_bits}) + $signed({2'b00, h0_bits}) - 6'sd13;
  assign y1_raw = $signed({2'b00, n_bits}) + $signed({2'b00, h1_bits}) - 6'sd13;

  logic signed [4:0] shift_y0;
  logic signed [4:0] shift_y1;
  logic signed [4:0] shift_d;
  logic signed [3:0] shift_d_upper;
  logic [2:0]        exp_w;

  // The y shifts are rounded up to even so that half of them is exact
  always_ff @(posedge setup_clk) begin
    shift_y0 <= 5'(y0_raw + 6'(y0_raw[0]));
    shift_y1 <= 5'(y1_raw + 6'(y1_raw[0]));
    shift_d_upper <= 4'(h_bits - 4'd7);
    exp_w <= 3'((bit_length(n00[10:0] | n11[10:0]) - 4'd1) >> 1);
  end

  // shift_d = 2 h_bits - 13 is always odd. Its low bit is tied rather than
  // held in a flop, because synthesis folds a constant flop with no reset
  // and the RTL comparison then sees an unmatched register.
  assign shift_d = {shift_d_upper, 1'b1};

  // Scratch registers
  logic [15:0] x0;
  logic [15:0] x1;
  logic [15:0] x2;
  logic [15:0] b0;
  logic [15:0] b1;
  logic [15:0] b2;
  logic [15:0] b3;
  logic [15:0] m0;
  logic [15:0] m1;
  logic [15:0] md;
  logic [15:0] dr;
  logic [15:0] di;

  // Exponents from the normalizations and the sort
  logic [3:0]        exp_d;
  logic signed [5:0] exp_p0;
  logic signed [5:0] exp_p1;
  logic signed [5:0] exp_q;
  logic              order;
  logic [3:0]        exp_e;
  logic signed [5:0] exp_ue;

  logic [15:0]       mu;
  logic signed [5:0] exp_u;
  logic signed [5:0] exp_v;
  logic signed [4:0] shift_yu;

  assign mu = order ? m1 : m0;
  assign exp_u = order ? exp_p1 : exp_p0;
  assign exp_v = order ? exp_p0 : exp_p1;
  assign shift_yu = order ? shift_y1 : shift_y0;

  // Stage A: operands, each picked by a one-hot select over its registers
  function automatic logic [15:0] widen(input logic [11:0] value);
    return {{4{value[11]}}, value};
  endfunction

  logic [15:0] seed_source;
  logic [13:0] seed;

  always_comb begin
    case (source_a)
      A_SEEDQ: seed_source = md;
      A_SEEDU: seed_source = mu;
      default: seed_source = x0;
    endcase
  end

  rsqrt_seed u_seed (
    .index (seed_source[14:10]),
    .seed  (seed)
  );

  logic [20:0][15:0] from_a;
  logic [20:0][15:0] from_b;
  logic [20:0]       pick_a;
  logic [20:0]       pick_b;

  assign from_a = {{2'b00, seed}, di, dr, md, m1, m0, b3, b2, b1, b0, x2, x1, x0,
                   widen(h10_im), widen(h10_re), widen(h00_im), widen(h00_re),
                   widen(n01_im), widen(n01_re), widen(n11), widen(n00)};
  assign from_b = {{2'b00, seed}, di, dr, b3, b2, b1, b0, x2, x1, x0,
                   widen(h11_im), widen(h11_re), widen(h10_im), widen(h10_re),
                   widen(h01_im), widen(h01_re), widen(h00_im), widen(h00_re),
                   widen(n01_im), widen(n01_re), widen(n11)};

  always_comb begin
    pick_a = '0;
    case (source_a)
      A_N00:   pick_a[0] = 1'b1;
      A_N11:   pick_a[1] = 1'b1;
      A_N01R:  pick_a[2] = 1'b1;
      A_N01I:  pick_a[3] = 1'b1;
      A_H00R:  pick_a[4] = 1'b1;
      A_H00I:  pick_a[5] = 1'b1;
      A_H10R:  pick_a[6] = 1'b1;
      A_H10I:  pick_a[7] = 1'b1;
      A_X0:    pick_a[8] = 1'b1;
      A_X1:    pick_a[9] = 1'b1;
      A_X2:    pick_a[10] = 1'b1;
      A_B0:    pick_a[11] = 1'b1;
      A_B1:    pick_a[12] = 1'b1;
      A_B2:    pick_a[13] = 1'b1;
      A_B3:    pick_a[14] = 1'b1;
      A_MU:    pick_a[order ? 16 : 15] = 1'b1;
      A_MV:    pick_a[order ? 15 : 16] = 1'b1;
      A_MD:    pick_a[17] = 1'b1;
      A_DR:    pick_a[18] = 1'b1;
      A_DI:    pick_a[19] = 1'b1;
      A_SEEDD: pick_a[20] = 1'b1;
      A_SEEDQ: pick_a[20] = 1'b1;
      A_SEEDU: pick_a[20] = 1'b1;
      default: pick_a = '0;
    endcase
  end

  // Column u is column 1 after a swap, v the other one
  always_comb begin
    pick_b = '0;
    case (source_b)
      B_N11:   pick_b[0] = 1'b1;
      B_N01R:  pick_b[1] = 1'b1;
      B_N01I:  pick_b[2] = 1'b1;
      B_H00R:  pick_b[3] = 1'b1;
      B_H00I:  pick_b[4] = 1'b1;
      B_H01R:  pick_b[5] = 1'b1;
      B_H01I:  pick_b[6] = 1'b1;
      B_H10R:  pick_b[7] = 1'b1;
      B_H10I:  pick_b[8] = 1'b1;
      B_H11R:  pick_b[9] = 1'b1;
      B_H11I:  pick_b[10] = 1'b1;
      B_HU0R:  pick_b[order ? 5 : 3] = 1'b1;
      B_HU0I:  pick_b[order ? 6 : 4] = 1'b1;
      B_HU1R:  pick_b[order ? 9 : 7] = 1'b1;
      B_HU1I:  pick_b[order ? 10 : 8] = 1'b1;
      B_HV0R:  pick_b[order ? 3 : 5] = 1'b1;
      B_HV0I:  pick_b[order ? 4 : 6] = 1'b1;
      B_HV1R:  pick_b[order ? 7 : 9] = 1'b1;
      B_HV1I:  pick_b[order ? 8 : 10] = 1'b1;
      B_X0:    pick_b[11] = 1'b1;
      B_X1:    pick_b[12] = 1'b1;
      B_X2:    pick_b[13] = 1'b1;
      B_B0:    pick_b[14] = 1'b1;
      B_B1:    pick_b[15] = 1'b1;
      B_B2:    pick_b[16] = 1'b1;
      B_B3:    pick_b[17] = 1'b1;
      B_DR:    pick_b[18] = 1'b1;
      B_DI:    pick_b[19] = 1'b1;
      B_SEED:  pick_b[20] = 1'b1;
      default: pick_b = '0;
    endcase
  end

  logic [15:0] operand_a;
  logic [15:0] operand_b;

  always_comb begin
    operand_a = 16'd0;
    operand_b = 16'd0;
    for (int k = 0; k < 21; k++) begin
      operand_a = operand_a | (from_a[k] & {16{pick_a[k]}});
      operand_b = operand_b | (from_b[k] & {16{pick_b[k]}});
    end
  end

  logic negate_a;

  always_comb begin
    case (sign_a)
      S_MINUS:     negate_a = 1'b1;
      S_ORDER:     negate_a = order;
      S_NOT_ORDER: negate_a = ~order;
      default:     negate_a = 1'b0;
    endcase
  end

  // Stages A to C: multiply and accumulate
  logic [31:0] acc;

  chan_prep_mac u_mac (
    .clk             (unit_clk),
    .scan_en         (scan_en),
    .issue           (mode_a != M_NONE),
    .multiplicand    (operand_a),
    .multiplier      (operand_b),
    .negate          (negate_a | (mode_a == M_NEWTON)),
    .reduce          (mode_b != M_NONE),
    .newton          (mode_b == M_NEWTON),
    .add             (mode_c != M_NONE),
    .accumulate_next (mode_b == M_ACC),
    .acc             (acc)
  );

  // Stage C: terms of the shift of the result that stages D to F narrow
  always_comb begin
    term_1 = 8'sd0;
    term_2 = 8'sd0;
    term_3 = 8'sd0;
    case (form_c)
      F_Y0: begin
        term_1 = 8'(shift_y0);
      end
      F_Y1: begin
        term_1 = 8'(shift_y1);
      end
      F_YU: begin
        term_1 = 8'(shift_yu);
      end
      F_D: begin
        term_1 = 8'(shift_d);
      end
      F_Q13: begin
        term_1 = 8'sd13;
      end
      F_Q14: begin
        term_1 = 8'sd14;
      end
      F_C: begin
        term_1 = 8'(exp_p0) - 8'sd13;
        term_2 = 8'(exp_p1);
        term_3 = -8'(shift_yu);
      end
      F_Z: begin
        term_1 = 8'(exp_q);
        term_2 = -8'(shift_d);
      end
      F_R11: begin
        term_1 = $signed({4'd0, exp_e}) + 8'sd27;
        term_2 = -8'(exp_u);
      end
      F_R12: begin
        term_1 = $signed({4'd0, exp_e}) + 8'sd27;
        term_2 = -8'(exp_v);
      end
      F_R22: begin
        term_1 = 8'(exp_ue) + 8'sd27;
        term_2 = -$signed({4'd0, exp_d});
        term_3 = -8'(exp_q);
      end
      F_W0: begin
        term_1 = 8'(exp_ue) + 8'sd4;
        term_2 = -8'(shift_yu);
      end
      F_W1: begin
        term_1 = 8'(exp_ue) + 8'sd4;
        term_2 = -$signed({4'd0, exp_d});
      end
      default: begin
        term_1 = 8'sd0;
      end
    endcase
  end

  // Stage D adds the terms. A shift beyond 32 gives zero and one beyond -16
  // saturates, so both are clamped.
  logic signed [7:0] shift_sum;
  logic [6:0]        shift_clamped;

  assign shift_sum = term_1_d + term_2_d + term_3_d;
  assign shift_clamped = (shift_sum > 8'sd32) ? 7'sd32 : ((shift_sum < -8'sd16) ? -7'sd16 : 7'(shift_sum));

  // Stages D to F: narrow
  logic        normalize_d;
  logic        width_12_d;
  logic [15:0] result;
  logic [4:0]  result_msb;
  logic        result_clamped;
  logic [3:0]  result_exp;

  assign normalize_d = form_d == F_NORM;
  assign width_12_d = form_d >= F_R11;

  chan_prep_narrow u_narrow (
    .clk           (unit_clk),
    .scan_en       (scan_en),
    .enable_count  (dest_d != D_NONE),
    .enable_shift  (dest_e != D_NONE),
    .acc           (acc),
    .normalize     (normalize_d),
    .top_four      (form_d == F_WT),
    .shift         (shift_clamped),
    .width_12      (width_12_d),
    .value         (result),
    .msb           (result_msb),
    .clamped       (result_clamped)
  );

  assign result_exp = result_msb[4:1];

  // Register writes, each register behind its own gate
  logic [26:1] write;

  always_comb begin
    write = '0;
    if (dest_f != D_NONE) begin
      write[dest_f] = 1'b1;
    end
  end

  logic write_m0;
  logic write_m1;

  assign write_m0 = write[D_M0] | (write[D_MV] & order);
  assign write_m1 = write[D_M1] | (write[D_MV] & ~order);

  logic [11:0] enable_scratch;
  logic [11:0] scratch_clk;

  assign enable_scratch = {write[D_DI], write[D_DR], write[D_MD], write_m1, write_m0,
                           write[D_B3], write[D_B2], write[D_B1], write[D_B0], write[D_X2], write[D_X1], write[D_X0]};

  for (genvar k = 0; k < 12; k++) begin : g_scratch_gate
    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (enable_scratch[k]),
      .test_en   (scan_en),
      .gated_clk (scratch_clk[k])
    );
  end

  always_ff @(posedge scratch_clk[0]) begin
    x0 <= result;
  end

  always_ff @(posedge scratch_clk[1]) begin
    x1 <= result;
  end

  always_ff @(posedge scratch_clk[2]) begin
    x2 <= result;
  end

  always_ff @(posedge scratch_clk[3]) begin
    b0 <= result;
  end

  always_ff @(posedge scratch_clk[4]) begin
    b1 <= result;
  end

  always_ff @(posedge scratch_clk[5]) begin
    b2 <= result;
  end

  always_ff @(posedge scratch_clk[6]) begin
    b3 <= result;
  end

  always_ff @(posedge scratch_clk[7]) begin
    m0 <= result;
  end

  always_ff @(posedge scratch_clk[8]) begin
    m1 <= result;
  end

  always_ff @(posedge scratch_clk[9]) begin
    md <= result;
  end

  always_ff @(posedge scratch_clk[10]) begin
    dr <= result;
  end

  always_ff @(posedge scratch_clk[11]) begin
    di <= result;
  end

  // Exponents of the normalized values, column exponents counted in
  // whitened units
  logic [3:0] exp_clk;
  logic [3:0] enable_exp;

  assign enable_exp = {write[D_MD], write[D_M1], write[D_M0], write[D_X0]} & {4{form_f == F_NORM}};

  for (genvar k = 0; k < 4; k++) begin : g_exp_gate
    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (enable_exp[k]),
      .test_en   (scan_en),
      .gated_clk (exp_clk[k])
    );
  end

  logic signed [5:0] result_k;

  assign result_k = $signed({2'b00, result_exp});

  always_ff @(posedge exp_clk[0]) begin
    exp_d <= result_exp;
  end

  always_ff @(posedge exp_clk[1]) begin
    exp_p0 <= result_k + 6'(shift_y0 >>> 1);
  end

  always_ff @(posedge exp_clk[2]) begin
    exp_p1 <= result_k + 6'(shift_y1 >>> 1);
  end

  // A zero |det H|^2 was taken as 1 for its square root, so r22 is forced to 0
  logic delta_zero;

  always_ff @(posedge exp_clk[3]) begin
    exp_q <= result_k + 6'(shift_d);
    delta_zero <= result_clamped;
  end

  // Sort and output scale: the weaker column goes first, column 0 on a tie.
  // The scale 2^-exp_e is the largest that keeps R and W in 12 bits.
  function automatic logic [3:0] output_scale(input logic signed [5:0] exp_v_next);
    logic signed [5:0] scale_r;
    scale_r = exp_v_next - 6'sd10;
    return 4'((scale_r > $signed({3'b000, exp_w})) ? scale_r : $signed({3'b000, exp_w}));
  endfunction

  // Both outcomes are formed beside the mantissa compare, which is the long path
  logic              swap;
  logic [3:0]        e_kept;
  logic [3:0]        e_swapped;
  logic signed [5:0] ue_kept;
  logic signed [5:0] ue_swapped;
  logic [3:0]        next_e;

  assign swap = (exp_p1 < exp_p0) | ((exp_p1 == exp_p0) & (m1 < m0));
  assign e_kept = output_scale(exp_p1);
  assign e_swapped = output_scale(exp_p0);
  assign ue_kept = exp_p0 + $signed({2'b00, e_kept});
  assign ue_swapped = exp_p1 + $signed({2'b00, e_swapped});
  assign next_e = swap ? e_swapped : e_kept;

  always_ff @(posedge sort_clk) begin
    order <= swap;
    exp_e <= next_e;
    exp_ue <= swap ? ue_swapped : ue_kept;
  end

  // Output fields
  logic [12:0] output_clk;
  logic [12:0] enable_output;

  assign enable_output = write[D_WT:D_R11];

  for (genvar k = 0; k < 13; k++) begin : g_output_gate
    clock_gate u_gate (
      .clk       (unit_clk),
      .enable    (enable_output[k]),
      .test_en   (scan_en),
      .gated_clk (output_clk[k])
    );
  end

  logic [11:0] field [12];
  logic [4:0]  weight_msb;
  logic [2:0]  weight_mantissa;

  for (genvar k = 0; k < 12; k++) begin : g_field
    logic [11:0] value;

    always_ff @(posedge output_clk[k]) begin
      value <= result[11:0];
    end

    assign field[k] = value;
  end

  // Top four bits of yd^2, renormalized when the rounding carries to 16
  always_ff @(posedge output_clk[12]) begin
    weight_msb <= result_msb + 5'(result[4]);
    weight_mantissa <= result[2:0];
  end

  // Weight exponent of f = yd^2 * 2^(2 exp_e - 2 exp_d - 17), saturated to 0..15.
  // Both streams take the same weight, because the whitened noise is white.
  logic signed [7:0] weight_exp;
  logic [6:0]        weight_out;

  assign weight_exp = $signed({3'b000, weight_msb}) - 8'sd20 + $signed({3'b000, exp_e, 1'b0}) - $signed({3'b000, exp_d, 1'b0});

  always_comb begin
    if (weight_exp < 8'sd0) begin
      weight_out = 7'd0;
    end else if (weight_exp > 8'sd15) begin
      weight_out = 7'd127;
    end else begin
      weight_out = {weight_exp[3:0], weight_mantissa};
    end
  end
  assign prep_wr_r = {1'b0, order, weight_out, weight_out, field[3], field[2], field[1] & {12{~delta_zero}}, field[0]};
  assign prep_wr_w0 = {field[7], field[6], field[5], field[4]};
  assign prep_wr_w1 = {field[11], field[10], field[9], field[8]};

endmodule
