// IFFT twiddle factor table

module ifft_twiddle_rom #(
  parameter int STAGE = 1
) (
  input  logic [6:0]  position,
  output logic [31:0] factor
);

  // Factors are W = exp(+j 2 pi e / N) in Q14, real part in 31:16. Positions
  // that are not listed take exponent 0.
  always_comb begin
    factor = {16'sd16384, 16'sd0};
    if (STAGE == 1) begin
      // exponent m of 128 on the difference half
      case (position)
        7'd65: factor = {16'sd16364, 16'sd804};
        7'd66: factor = {16'sd16305, 16'sd1606};
        7'd67: factor = {16'sd16207, 16'sd2404};
        7'd68: factor = {16'sd16069, 16'sd3196};
        7'd69: factor = {16'sd15893, 16'sd3981};
        7'd70: factor = {16'sd15679, 16'sd4756};
        7'd71: factor = {16'sd15426, 16'sd5520};
        7'd72: factor = {16'sd15137, 16'sd6270};
        7'd73: factor = {16'sd14811, 16'sd7005};
        7'd74: factor = {16'sd14449, 16'sd7723};
        7'd75: factor = {16'sd14053, 16'sd8423};
        7'd76: factor = {16'sd13623, 16'sd9102};
        7'd77: factor = {16'sd13160, 16'sd9760};
        7'd78: factor = {16'sd12665, 16'sd10394};
        7'd79: factor = {16'sd12140, 16'sd11003};
        7'd80: factor = {16'sd11585, 16'sd11585};
        7'd81: factor = {16'sd11003, 16'sd12140};
        7'd82: factor = {16'sd10394, 16'sd12665};
        7'd83: factor = {16'sd9760, 16'sd13160};
        7'd84: factor = {16'sd9102, 16'sd13623};
        7'd85: factor = {16'sd8423, 16'sd14053};
        7'd86: factor = {16'sd7723, 16'sd14449};
        7'd87: factor = {16'sd7005, 16'sd14811};
        7'd88: factor = {16'sd6270, 16'sd15137};
        7'd89: factor = {16'sd5520, 16'sd15426};
        7'd90: factor = {16'sd4756, 16'sd15679};
        7'd91: factor = {16'sd3981, 16'sd15893};
        7'd92: factor = {16'sd3196, 16'sd16069};
        7'd93: factor = {16'sd2404, 16'sd16207};
        7'd94: factor = {16'sd1606, 16'sd16305};
        7'd95: factor = {16'sd804, 16'sd16364};
        7'd96: factor = {16'sd0, 16'sd16384};
        7'd97: factor = {-16'sd804, 16'sd16364};
        7'd98: factor = {-16'sd1606, 16'sd16305};
        7'd99: factor = {-16'sd2404, 16'sd16207};
        7'd100: factor = {-16'sd3196, 16'sd16069};
        7'd101: factor = {-16'sd3981, 16'sd15893};
        7'd102: factor = {-16'sd4756, 16'sd15679};
        7'd103: factor = {-16'sd5520, 16'sd15426};
        7'd104: factor = {-16'sd6270, 16'sd15137};
        7'd105: factor = {-16'sd7005, 16'sd14811};
        7'd106: factor = {-16'sd7723, 16'sd14449};
        7'd107: factor = {-16'sd8423, 16'sd14053};
        7'd108: factor = {-16'sd9102, 16'sd13623};
        7'd109: factor = {-16'sd9760, 16'sd13160};
        7'd110: factor = {-16'sd10394, 16'sd12665};
        7'd111: factor = {-16'sd11003, 16'sd12140};
        7'd112: factor = {-16'sd11585, 16'sd11585};
        7'd113: factor = {-16'sd12140, 16'sd11003};
        7'd114: factor = {-16'sd12665, 16'sd10394};
        7'd115: factor = {-16'sd13160, 16'sd9760};
        7'd116: factor = {-16'sd13623, 16'sd9102};
        7'd117: factor = {-16'sd14053, 16'sd8423};
        7'd118: factor = {-16'sd14449, 16'sd7723};
        7'd119: factor = {-16'sd14811, 16'sd7005};
        7'd120: factor = {-16'sd15137, 16'sd6270};
        7'd121: factor = {-16'sd15426, 16'sd5520};
        7'd122: factor = {-16'sd15679, 16'sd4756};
        7'd123: factor = {-16'sd15893, 16'sd3981};
        7'd124: factor = {-16'sd16069, 16'sd3196};
        7'd125: factor = {-16'sd16207, 16'sd2404};
        7'd126: factor = {-16'sd16305, 16'sd1606};
        7'd127: factor = {-16'sd16364, 16'sd804};
        default: factor = {16'sd16384, 16'sd0};
      endcase
    end else if (STAGE == 3) begin
      // exponent m (h + 2 g) of 64
      case (position[5:0])
        6'd17: factor = {16'sd16069, 16'sd3196};
        6'd18: factor = {16'sd15137, 16'sd6270};
        6'd19: factor = {16'sd13623, 16'sd9102};
        6'd20: factor = {16'sd11585, 16'sd11585};
        6'd21: factor = {16'sd9102, 16'sd13623};
        6'd22: factor = {16'sd6270, 16'sd15137};
        6'd23: factor = {16'sd3196, 16'sd16069};
        6'd24: factor = {16'sd0, 16'sd16384};
        6'd25: factor = {-16'sd3196, 16'sd16069};
        6'd26: factor = {-16'sd6270, 16'sd15137};
        6'd27: factor = {-16'sd9102, 16'sd13623};
        6'd28: factor = {-16'sd11585, 16'sd11585};
        6'd29: factor = {-16'sd13623, 16'sd9102};
        6'd30: factor = {-16'sd15137, 16'sd6270};
        6'd31: factor = {-16'sd16069, 16'sd3196};
        6'd33: factor = {16'sd16305, 16'sd1606};
        6'd34: factor = {16'sd16069, 16'sd3196};
        6'd35: factor = {16'sd15679, 16'sd4756};
        6'd36: factor = {16'sd15137, 16'sd6270};
        6'd37: factor = {16'sd14449, 16'sd7723};
        6'd38: factor = {16'sd13623, 16'sd9102};
        6'd39: factor = {16'sd12665, 16'sd10394};
        6'd40: factor = {16'sd11585, 16'sd11585};
        6'd41: factor = {16'sd10394, 16'sd12665};
        6'd42: factor = {16'sd9102, 16'sd13623};
        6'd43: factor = {16'sd7723, 16'sd14449};
        6'd44: factor = {16'sd6270, 16'sd15137};
        6'd45: factor = {16'sd4756, 16'sd15679};
        6'd46: factor = {16'sd3196, 16'sd16069};
        6'd47: factor = {16'sd1606, 16'sd16305};
        6'd49: factor = {16'sd15679, 16'sd4756};
        6'd50: factor = {16'sd13623, 16'sd9102};
        6'd51: factor = {16'sd10394, 16'sd12665};
        6'd52: factor = {16'sd6270, 16'sd15137};
        6'd53: factor = {16'sd1606, 16'sd16305};
        6'd54: factor = {-16'sd3196, 16'sd16069};
        6'd55: factor = {-16'sd7723, 16'sd14449};
        6'd56: factor = {-16'sd11585, 16'sd11585};
        6'd57: factor = {-16'sd14449, 16'sd7723};
        6'd58: factor = {-16'sd16069, 16'sd3196};
        6'd59: factor = {-16'sd16305, -16'sd1606};
        6'd60: factor = {-16'sd15137, -16'sd6270};
        6'd61: factor = {-16'sd12665, -16'sd10394};
        6'd62: factor = {-16'sd9102, -16'sd13623};
        6'd63: factor = {-16'sd4756, -16'sd15679};
        default: factor = {16'sd16384, 16'sd0};
      endcase
    end else begin
      // exponent m (h + 2 g) of 16
      case (position[3:0])
        4'd5: factor = {16'sd11585, 16'sd11585};
        4'd6: factor = {16'sd0, 16'sd16384};
        4'd7: factor = {-16'sd11585, 16'sd11585};
        4'd9: factor = {16'sd15137, 16'sd6270};
        4'd10: factor = {16'sd11585, 16'sd11585};
        4'd11: factor = {16'sd6270, 16'sd15137};
        4'd13: factor = {16'sd6270, 16'sd15137};
        4'd14: factor = {-16'sd11585, 16'sd11585};
        4'd15: factor = {-16'sd15137, -16'sd6270};
        default: factor = {16'sd16384, 16'sd0};
      endcase
    end
  end

endmodule
