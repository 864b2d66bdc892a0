// Seed of the reciprocal square root, indexed by mantissa bits [14:10]
module rsqrt_seed (
  input  logic [4:0]  index,
  output logic [13:0] seed
);

  always_comb begin
    case (index)
      5'd8:    seed = 14'd15909;
      5'd9:    seed = 14'd15045;
      5'd10:   seed = 14'd14309;
      5'd11:   seed = 14'd13672;
      5'd12:   seed = 14'd13112;
      5'd13:   seed = 14'd12617;
      5'd14:   seed = 14'd12173;
      5'd15:   seed = 14'd11774;
      5'd16:   seed = 14'd11411;
      5'd17:   seed = 14'd11080;
      5'd18:   seed = 14'd10776;
      5'd19:   seed = 14'd10496;
      5'd20:   seed = 14'd10237;
      5'd21:   seed = 14'd9995;
      5'd22:   seed = 14'd9771;
      5'd23:   seed = 14'd9560;
      5'd24:   seed = 14'd9363;
      5'd25:   seed = 14'd9178;
      5'd26:   seed = 14'd9003;
      5'd27:   seed = 14'd8838;
      5'd28:   seed = 14'd8681;
      5'd29:   seed = 14'd8533;
      5'd30:   seed = 14'd8392;
      5'd31:   seed = 14'd8257;
      default: seed = 14'd15909;
    endcase
  end

endmodule
