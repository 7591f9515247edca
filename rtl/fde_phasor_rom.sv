module fde_phasor_rom (
  input  logic [8:0]  index,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  // first quadrant, cos and sin of 2 pi r / 512 in Q15
  logic [29:0] quarter;

  always_comb begin
    case (index[6:0])
      7'd0: quarter = {15'd32767, 15'd0};
      7'd1: quarter = {15'd32766, 15'd402};
      7'd2: quarter = {15'd32758, 15'd804};
      7'd3: quarter = {15'd32746, 15'd1206};
      7'd4: quarter = {15'd32729, 15'd1608};
      7'd5: quarter = {15'd32706, 15'd2009};
      7'd6: quarter = {15'd32679, 15'd2411};
      7'd7: quarter = {15'd32647, 15'd2811};
      7'd8: quarter = {15'd32610, 15'd3212};
      7'd9: quarter = {15'd32568, 15'd3612};
      7'd10: quarter = {15'd32522, 15'd4011};
      7'd11: quarter = {15'd32470, 15'd4410};
      7'd12: quarter = {15'd32413, 15'd4808};
      7'd13: quarter = {15'd32352, 15'd5205};
      7'd14: quarter = {15'd32286, 15'd5602};
      7'd15: quarter = {15'd32214, 15'd5998};
      7'd16: quarter = {15'd32138, 15'd6393};
      7'd17: quarter = {15'd32058, 15'd6787};
      7'd18: quarter = {15'd31972, 15'd7180};
      7'd19: quarter = {15'd31881, 15'd7571};
      7'd20: quarter = {15'd31786, 15'd7962};
      7'd21: quarter = {15'd31686, 15'd8351};
      7'd22: quarter = {15'd31581, 15'd8740};
      7'd23: quarter = {15'd31471, 15'd9127};
      7'd24: quarter = {15'd31357, 15'd9512};
      7'd25: quarter = {15'd31238, 15'd9896};
      7'd26: quarter = {15'd31114, 15'd10279};
      7'd27: quarter = {15'd30986, 15'd10660};
      7'd28: quarter = {15'd30853, 15'd11039};
      7'd29: quarter = {15'd30715, 15'd11417};
      7'd30: quarter = {15'd30572, 15'd11793};
      7'd31: quarter = {15'd30425, 15'd12167};
      7'd32: quarter = {15'd30274, 15'd12540};
      7'd33: quarter = {15'd30118, 15'd12910};
      7'd34: quarter = {15'd29957, 15'd13279};
      7'd35: quarter = {15'd29792, 15'd13646};
      7'd36: quarter = {15'd29622, 15'd14010};
      7'd37: quarter = {15'd29448, 15'd14373};
      7'd38: quarter = {15'd29269, 15'd14733};
      7'd39: quarter = {15'd29086, 15'd15091};
      7'd40: quarter = {15'd28899, 15'd15447};
      7'd41: quarter = {15'd28707, 15'd15800};
      7'd42: quarter = {15'd28511, 15'd16151};
      7'd43: quarter = {15'd28311, 15'd16500};
      7'd44: quarter = {15'd28106, 15'd16846};
      7'd45: quarter = {15'd27897, 15'd17190};
      7'd46: quarter = {15'd27684, 15'd17531};
      7'd47: quarter = {15'd27467, 15'd17869};
      7'd48: quarter = {15'd27246, 15'd18205};
      7'd49: quarter = {15'd27020, 15'd18538};
      7'd50: quarter = {15'd26791, 15'd18868};
      7'd51: quarter = {15'd26557, 15'd19195};
      7'd52: quarter = {15'd26320, 15'd19520};
      7'd53: quarter = {15'd26078, 15'd19841};
      7'd54: quarter = {15'd25833, 15'd20160};
      7'd55: quarter = {15'd25583, 15'd20475};
      7'd56: quarter = {15'd25330, 15'd20788};
      7'd57: quarter = {15'd25073, 15'd21097};
      7'd58: quarter = {15'd24812, 15'd21403};
      7'd59: quarter = {15'd24548, 15'd21706};
      7'd60: quarter = {15'd24279, 15'd22006};
      7'd61: quarter = {15'd24008, 15'd22302};
      7'd62: quarter = {15'd23732, 15'd22595};
      7'd63: quarter = {15'd23453, 15'd22884};
      7'd64: quarter = {15'd23170, 15'd23170};
      7'd65: quarter = {15'd22884, 15'd23453};
      7'd66: quarter = {15'd22595, 15'd23732};
      7'd67: quarter = {15'd22302, 15'd24008};
      7'd68: quarter = {15'd22006, 15'd24279};
      7'd69: quarter = {15'd21706, 15'd24548};
      7'd70: quarter = {15'd21403, 15'd24812};
      7'd71: quarter = {15'd21097, 15'd25073};
      7'd72: quarter = {15'd20788, 15'd25330};
      7'd73: quarter = {15'd20475, 15'd25583};
      7'd74: quarter = {15'd20160, 15'd25833};
      7'd75: quarter = {15'd19841, 15'd26078};
      7'd76: quarter = {15'd19520, 15'd26320};
      7'd77: quarter = {15'd19195, 15'd26557};
      7'd78: quarter = {15'd18868, 15'd26791};
      7'd79: quarter = {15'd18538, 15'd27020};
      7'd80: quarter = {15'd18205, 15'd27246};
      7'd81: quarter = {15'd17869, 15'd27467};
      7'd82: quarter = {15'd17531, 15'd27684};
      7'd83: quarter = {15'd17190, 15'd27897};
      7'd84: quarter = {15'd16846, 15'd28106};
      7'd85: quarter = {15'd16500, 15'd28311};
      7'd86: quarter = {15'd16151, 15'd28511};
      7'd87: quarter = {15'd15800, 15'd28707};
      7'd88: quarter = {15'd15447, 15'd28899};
      7'd89: quarter = {15'd15091, 15'd29086};
      7'd90: quarter = {15'd14733, 15'd29269};
      7'd91: quarter = {15'd14373, 15'd29448};
      7'd92: quarter = {15'd14010, 15'd29622};
      7'd93: quarter = {15'd13646, 15'd29792};
      7'd94: quarter = {15'd13279, 15'd29957};
      7'd95: quarter = {15'd12910, 15'd30118};
      7'd96: quarter = {15'd12540, 15'd30274};
      7'd97: quarter = {15'd12167, 15'd30425};
      7'd98: quarter = {15'd11793, 15'd30572};
      7'd99: quarter = {15'd11417, 15'd30715};
      7'd100: quarter = {15'd11039, 15'd30853};
      7'd101: quarter = {15'd10660, 15'd30986};
      7'd102: quarter = {15'd10279, 15'd31114};
      7'd103: quarter = {15'd9896, 15'd31238};
      7'd104: quarter = {15'd9512, 15'd31357};
      7'd105: quarter = {15'd9127, 15'd31471};
      7'd106: quarter = {15'd8740, 15'd31581};
      7'd107: quarter = {15'd8351, 15'd31686};
      7'd108: quarter = {15'd7962, 15'd31786};
      7'd109: quarter = {15'd7571, 15'd31881};
      7'd110: quarter = {15'd7180, 15'd31972};
      7'd111: quarter = {15'd6787, 15'd32058};
      7'd112: quarter = {15'd6393, 15'd32138};
      7'd113: quarter = {15'd5998, 15'd32214};
      7'd114: quarter = {15'd5602, 15'd32286};
      7'd115: quarter = {15'd5205, 15'd32352};
      7'd116: quarter = {15'd4808, 15'd32413};
      7'd117: quarter = {15'd4410, 15'd32470};
      7'd118: quarter = {15'd4011, 15'd32522};
      7'd119: quarter = {15'd3612, 15'd32568};
      7'd120: quarter = {15'd3212, 15'd32610};
      7'd121: quarter = {15'd2811, 15'd32647};
      7'd122: quarter = {15'd2411, 15'd32679};
      7'd123: quarter = {15'd2009, 15'd32706};
      7'd124: quarter = {15'd1608, 15'd32729};
      7'd125: quarter = {15'd1206, 15'd32746};
      7'd126: quarter = {15'd804, 15'd32758};
      7'd127: quarter = {15'd402, 15'd32766};
    endcase
  end

  // the other quadrants turn the first by multiples of 90 degrees
  logic [15:0] near;
  logic [15:0] far;

  assign near = {1'b0, quarter[29:15]};
  assign far = {1'b0, quarter[14:0]};

  always_comb begin
    case (index[8:7])
      2'd0: begin
        cosine = near;
        sine = far;
      end
      2'd1: begin
        cosine = -far;
        sine = near;
      end
      2'd2: begin
        cosine = -near;
        sine = -far;
      end
      default: begin
        cosine = far;
        sine = -near;
      end
    endcase
  end

endmodule
