// Raster position to scan index, progressive and interlaced orders
module vdec_inverse_scan (
  input  logic       interlaced,
  input  logic [5:0] raster,
  output logic [5:0] scan_index
);

  always_comb begin
    case ({interlaced, raster})
      // progressive
      7'd0: scan_index = 6'd0;
      7'd1: scan_index = 6'd1;
      7'd2: scan_index = 6'd4;
      7'd3: scan_index = 6'd5;
      7'd4: scan_index = 6'd16;
      7'd5: scan_index = 6'd17;
      7'd6: scan_index = 6'd21;
      7'd7: scan_index = 6'd22;
      7'd8: scan_index = 6'd2;
      7'd9: scan_index = 6'd3;
      7'd10: scan_index = 6'd6;
      7'd11: scan_index = 6'd7;
      7'd12: scan_index = 6'd18;
      7'd13: scan_index = 6'd20;
      7'd14: scan_index = 6'd23;
      7'd15: scan_index = 6'd28;
      7'd16: scan_index = 6'd8;
      7'd17: scan_index = 6'd9;
      7'd18: scan_index = 6'd12;
      7'd19: scan_index = 6'd13;
      7'd20: scan_index = 6'd19;
      7'd21: scan_index = 6'd24;
      7'd22: scan_index = 6'd27;
      7'd23: scan_index = 6'd29;
      7'd24: scan_index = 6'd10;
      7'd25: scan_index = 6'd11;
      7'd26: scan_index = 6'd14;
      7'd27: scan_index = 6'd15;
      7'd28: scan_index = 6'd25;
      7'd29: scan_index = 6'd26;
      7'd30: scan_index = 6'd30;
      7'd31: scan_index = 6'd31;
      7'd32: scan_index = 6'd32;
      7'd33: scan_index = 6'd33;
      7'd34: scan_index = 6'd37;
      7'd35: scan_index = 6'd38;
      7'd36: scan_index = 6'd45;
      7'd37: scan_index = 6'd46;
      7'd38: scan_index = 6'd53;
      7'd39: scan_index = 6'd54;
      7'd40: scan_index = 6'd34;
      7'd41: scan_index = 6'd36;
      7'd42: scan_index = 6'd39;
      7'd43: scan_index = 6'd44;
      7'd44: scan_index = 6'd47;
      7'd45: scan_index = 6'd52;
      7'd46: scan_index = 6'd55;
      7'd47: scan_index = 6'd60;
      7'd48: scan_index = 6'd35;
      7'd49: scan_index = 6'd40;
      7'd50: scan_index = 6'd43;
      7'd51: scan_index = 6'd48;
      7'd52: scan_index = 6'd51;
      7'd53: scan_index = 6'd56;
      7'd54: scan_index = 6'd59;
      7'd55: scan_index = 6'd61;
      7'd56: scan_index = 6'd41;
      7'd57: scan_index = 6'd42;
      7'd58: scan_index = 6'd49;
      7'd59: scan_index = 6'd50;
      7'd60: scan_index = 6'd57;
      7'd61: scan_index = 6'd58;
      7'd62: scan_index = 6'd62;
      7'd63: scan_index = 6'd63;

      // interlaced
      7'd64: scan_index = 6'd0;
      7'd65: scan_index = 6'd2;
      7'd66: scan_index = 6'd8;
      7'd67: scan_index = 6'd10;
      7'd68: scan_index = 6'd32;
      7'd69: scan_index = 6'd34;
      7'd70: scan_index = 6'd35;
      7'd71: scan_index = 6'd41;
      7'd72: scan_index = 6'd1;
      7'd73: scan_index = 6'd3;
      7'd74: scan_index = 6'd9;
      7'd75: scan_index = 6'd11;
      7'd76: scan_index = 6'd33;
      7'd77: scan_index = 6'd36;
      7'd78: scan_index = 6'd40;
      7'd79: scan_index = 6'd42;
      7'd80: scan_index = 6'd4;
      7'd81: scan_index = 6'd6;
      7'd82: scan_index = 6'd12;
      7'd83: scan_index = 6'd14;
      7'd84: scan_index = 6'd37;
      7'd85: scan_index = 6'd39;
      7'd86: scan_index = 6'd43;
      7'd87: scan_index = 6'd49;
      7'd88: scan_index = 6'd5;
      7'd89: scan_index = 6'd7;
      7'd90: scan_index = 6'd13;
      7'd91: scan_index = 6'd15;
      7'd92: scan_index = 6'd38;
      7'd93: scan_index = 6'd44;
      7'd94: scan_index = 6'd48;
      7'd95: scan_index = 6'd50;
      7'd96: scan_index = 6'd16;
      7'd97: scan_index = 6'd18;
      7'd98: scan_index = 6'd19;
      7'd99: scan_index = 6'd25;
      7'd100: scan_index = 6'd45;
      7'd101: scan_index = 6'd47;
      7'd102: scan_index = 6'd51;
      7'd103: scan_index = 6'd57;
      7'd104: scan_index = 6'd17;
      7'd105: scan_index = 6'd20;
      7'd106: scan_index = 6'd24;
      7'd107: scan_index = 6'd26;
      7'd108: scan_index = 6'd46;
      7'd109: scan_index = 6'd52;
      7'd110: scan_index = 6'd56;
      7'd111: scan_index = 6'd58;
      7'd112: scan_index = 6'd21;
      7'd113: scan_index = 6'd23;
      7'd114: scan_index = 6'd27;
      7'd115: scan_index = 6'd30;
      7'd116: scan_index = 6'd53;
      7'd117: scan_index = 6'd55;
      7'd118: scan_index = 6'd59;
      7'd119: scan_index = 6'd62;
      7'd120: scan_index = 6'd22;
      7'd121: scan_index = 6'd28;
      7'd122: scan_index = 6'd29;
      7'd123: scan_index = 6'd31;
      7'd124: scan_index = 6'd54;
      7'd125: scan_index = 6'd60;
      7'd126: scan_index = 6'd61;
      default: scan_index = 6'd63;
    endcase
  end

endmodule
