// Reciprocal square root table

module clip_rsqrt (
  input  logic [6:0]  index,
  output logic [14:0] rsqrt
);

  // Indices below 32 never occur, because the normalized power has one of its top two bits set
  always_comb begin
    case (index)
      7'd32: rsqrt = 15'd32515;
      7'd33: rsqrt = 15'd32026;
      7'd34: rsqrt = 15'd31558;
      7'd35: rsqrt = 15'd31111;
      7'd36: rsqrt = 15'd30682;
      7'd37: rsqrt = 15'd30270;
      7'd38: rsqrt = 15'd29874;
      7'd39: rsqrt = 15'd29494;
      7'd40: rsqrt = 15'd29127;
      7'd41: rsqrt = 15'd28774;
      7'd42: rsqrt = 15'd28434;
      7'd43: rsqrt = 15'd28105;
      7'd44: rsqrt = 15'd27787;
      7'd45: rsqrt = 15'd27480;
      7'd46: rsqrt = 15'd27183;
      7'd47: rsqrt = 15'd26895;
      7'd48: rsqrt = 15'd26617;
      7'd49: rsqrt = 15'd26346;
      7'd50: rsqrt = 15'd26084;
      7'd51: rsqrt = 15'd25830;
      7'd52: rsqrt = 15'd25583;
      7'd53: rsqrt = 15'd25342;
      7'd54: rsqrt = 15'd25109;
      7'd55: rsqrt = 15'd24882;
      7'd56: rsqrt = 15'd24660;
      7'd57: rsqrt = 15'd24445;
      7'd58: rsqrt = 15'd24235;
      7'd59: rsqrt = 15'd24031;
      7'd60: rsqrt = 15'd23831;
      7'd61: rsqrt = 15'd23637;
      7'd62: rsqrt = 15'd23447;
      7'd63: rsqrt = 15'd23262;
      7'd64: rsqrt = 15'd23080;
      7'd65: rsqrt = 15'd22904;
      7'd66: rsqrt = 15'd22731;
      7'd67: rsqrt = 15'd22562;
      7'd68: rsqrt = 15'd22396;
      7'd69: rsqrt = 15'd22235;
      7'd70: rsqrt = 15'd22077;
      7'd71: rsqrt = 15'd21922;
      7'd72: rsqrt = 15'd21770;
      7'd73: rsqrt = 15'd21621;
      7'd74: rsqrt = 15'd21476;
      7'd75: rsqrt = 15'd21333;
      7'd76: rsqrt = 15'd21193;
      7'd77: rsqrt = 15'd21056;
      7'd78: rsqrt = 15'd20921;
      7'd79: rsqrt = 15'd20789;
      7'd80: rsqrt = 15'd20660;
      7'd81: rsqrt = 15'd20533;
      7'd82: rsqrt = 15'd20408;
      7'd83: rsqrt = 15'd20285;
      7'd84: rsqrt = 15'd20165;
      7'd85: rsqrt = 15'd20047;
      7'd86: rsqrt = 15'd19930;
      7'd87: rsqrt = 15'd19816;
      7'd88: rsqrt = 15'd19704;
      7'd89: rsqrt = 15'd19594;
      7'd90: rsqrt = 15'd19485;
      7'd91: rsqrt = 15'd19378;
      7'd92: rsqrt = 15'd19273;
      7'd93: rsqrt = 15'd19170;
      7'd94: rsqrt = 15'd19068;
      7'd95: rsqrt = 15'd18968;
      7'd96: rsqrt = 15'd18870;
      7'd97: rsqrt = 15'd18773;
      7'd98: rsqrt = 15'd18677;
      7'd99: rsqrt = 15'd18583;
      7'd100: rsqrt = 15'd18490;
      7'd101: rsqrt = 15'd18399;
      7'd102: rsqrt = 15'd18309;
      7'd103: rsqrt = 15'd18220;
      7'd104: rsqrt = 15'd18133;
      7'd105: rsqrt = 15'd18047;
      7'd106: rsqrt = 15'd17962;
      7'd107: rsqrt = 15'd17878;
      7'd108: rsqrt = 15'd17795;
      7'd109: rsqrt = 15'd17714;
      7'd110: rsqrt = 15'd17634;
      7'd111: rsqrt = 15'd17554;
      7'd112: rsqrt = 15'd17476;
      7'd113: rsqrt = 15'd17399;
      7'd114: rsqrt = 15'd17323;
      7'd115: rsqrt = 15'd17248;
      7'd116: rsqrt = 15'd17174;
      7'd117: rsqrt = 15'd17100;
      7'd118: rsqrt = 15'd17028;
      7'd119: rsqrt = 15'd16957;
      7'd120: rsqrt = 15'd16886;
      7'd121: rsqrt = 15'd16817;
      7'd122: rsqrt = 15'd16748;
      7'd123: rsqrt = 15'd16680;
      7'd124: rsqrt = 15'd16613;
      7'd125: rsqrt = 15'd16546;
      7'd126: rsqrt = 15'd16481;
      7'd127: rsqrt = 15'd16416;
      default: rsqrt = 15'd0;
    endcase
  end

endmodule
