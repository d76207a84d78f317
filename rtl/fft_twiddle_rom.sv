module fft_twiddle_rom (
  input  logic        clk,
  input  logic [9:0]  index,
  output logic [15:0] w_re,
  output logic [15:0] w_im
);

  logic [1:0]  quadrant;
  logic        mirror;
  logic [7:0]  offset;
  logic [31:0] magnitude;
  logic [1:0]  quadrant_late;
  logic [15:0] cos_magnitude;
  logic [15:0] sin_magnitude;

  // fold into the first octant
  always_ff @(posedge clk) begin
    quadrant <= index[9:8];
    mirror <= index[7] && index[6:0] != 7'd0;
    offset <= index[7] && index[6:0] != 7'd0 ? 8'd0 - index[7:0] : index[7:0];
  end

  // cos and sin of 2*pi*offset/1024, scaled by 32768 and rounded half away from zero
  always_comb begin
    case (offset)
      8'd0: magnitude = {16'd32768, 16'd0};
      8'd1: magnitude = {16'd32767, 16'd201};
      8'd2: magnitude = {16'd32766, 16'd402};
      8'd3: magnitude = {16'd32762, 16'd603};
      8'd4: magnitude = {16'd32758, 16'd804};
      8'd5: magnitude = {16'd32753, 16'd1005};
      8'd6: magnitude = {16'd32746, 16'd1206};
      8'd7: magnitude = {16'd32738, 16'd1407};
      8'd8: magnitude = {16'd32729, 16'd1608};
      8'd9: magnitude = {16'd32718, 16'd1809};
      8'd10: magnitude = {16'd32706, 16'd2009};
      8'd11: magnitude = {16'd32693, 16'd2210};
      8'd12: magnitude = {16'd32679, 16'd2411};
      8'd13: magnitude = {16'd32664, 16'd2611};
      8'd14: magnitude = {16'd32647, 16'd2811};
      8'd15: magnitude = {16'd32629, 16'd3012};
      8'd16: magnitude = {16'd32610, 16'd3212};
      8'd17: magnitude = {16'd32590, 16'd3412};
      8'd18: magnitude = {16'd32568, 16'd3612};
      8'd19: magnitude = {16'd32546, 16'd3812};
      8'd20: magnitude = {16'd32522, 16'd4011};
      8'd21: magnitude = {16'd32496, 16'd4211};
      8'd22: magnitude = {16'd32470, 16'd4410};
      8'd23: magnitude = {16'd32442, 16'd4609};
      8'd24: magnitude = {16'd32413, 16'd4808};
      8'd25: magnitude = {16'd32383, 16'd5007};
      8'd26: magnitude = {16'd32352, 16'd5205};
      8'd27: magnitude = {16'd32319, 16'd5404};
      8'd28: magnitude = {16'd32286, 16'd5602};
      8'd29: magnitude = {16'd32251, 16'd5800};
      8'd30: magnitude = {16'd32214, 16'd5998};
      8'd31: magnitude = {16'd32177, 16'd6195};
      8'd32: magnitude = {16'd32138, 16'd6393};
      8'd33: magnitude = {16'd32099, 16'd6590};
      8'd34: magnitude = {16'd32058, 16'd6787};
      8'd35: magnitude = {16'd32015, 16'd6983};
      8'd36: magnitude = {16'd31972, 16'd7180};
      8'd37: magnitude = {16'd31927, 16'd7376};
      8'd38: magnitude = {16'd31881, 16'd7571};
      8'd39: magnitude = {16'd31834, 16'd7767};
      8'd40: magnitude = {16'd31786, 16'd7962};
      8'd41: magnitude = {16'd31737, 16'd8157};
      8'd42: magnitude = {16'd31686, 16'd8351};
      8'd43: magnitude = {16'd31634, 16'd8546};
      8'd44: magnitude = {16'd31581, 16'd8740};
      8'd45: magnitude = {16'd31527, 16'd8933};
      8'd46: magnitude = {16'd31471, 16'd9127};
      8'd47: magnitude = {16'd31415, 16'd9319};
      8'd48: magnitude = {16'd31357, 16'd9512};
      8'd49: magnitude = {16'd31298, 16'd9704};
      8'd50: magnitude = {16'd31238, 16'd9896};
      8'd51: magnitude = {16'd31177, 16'd10088};
      8'd52: magnitude = {16'd31114, 16'd10279};
      8'd53: magnitude = {16'd31050, 16'd10469};
      8'd54: magnitude = {16'd30986, 16'd10660};
      8'd55: magnitude = {16'd30920, 16'd10850};
      8'd56: magnitude = {16'd30853, 16'd11039};
      8'd57: magnitude = {16'd30784, 16'd11228};
      8'd58: magnitude = {16'd30715, 16'd11417};
      8'd59: magnitude = {16'd30644, 16'd11605};
      8'd60: magnitude = {16'd30572, 16'd11793};
      8'd61: magnitude = {16'd30499, 16'd11980};
      8'd62: magnitude = {16'd30425, 16'd12167};
      8'd63: magnitude = {16'd30350, 16'd12354};
      8'd64: magnitude = {16'd30274, 16'd12540};
      8'd65: magnitude = {16'd30196, 16'd12725};
      8'd66: magnitude = {16'd30118, 16'd12910};
      8'd67: magnitude = {16'd30038, 16'd13095};
      8'd68: magnitude = {16'd29957, 16'd13279};
      8'd69: magnitude = {16'd29875, 16'd13463};
      8'd70: magnitude = {16'd29792, 16'd13646};
      8'd71: magnitude = {16'd29707, 16'd13828};
      8'd72: magnitude = {16'd29622, 16'd14010};
      8'd73: magnitude = {16'd29535, 16'd14192};
      8'd74: magnitude = {16'd29448, 16'd14373};
      8'd75: magnitude = {16'd29359, 16'd14553};
      8'd76: magnitude = {16'd29269, 16'd14733};
      8'd77: magnitude = {16'd29178, 16'd14912};
      8'd78: magnitude = {16'd29086, 16'd15091};
      8'd79: magnitude = {16'd28993, 16'd15269};
      8'd80: magnitude = {16'd28899, 16'd15447};
      8'd81: magnitude = {16'd28803, 16'd15624};
      8'd82: magnitude = {16'd28707, 16'd15800};
      8'd83: magnitude = {16'd28610, 16'd15976};
      8'd84: magnitude = {16'd28511, 16'd16151};
      8'd85: magnitude = {16'd28411, 16'd16326};
      8'd86: magnitude = {16'd28311, 16'd16500};
      8'd87: magnitude = {16'd28209, 16'd16673};
      8'd88: magnitude = {16'd28106, 16'd16846};
      8'd89: magnitude = {16'd28002, 16'd17018};
      8'd90: magnitude = {16'd27897, 16'd17190};
      8'd91: magnitude = {16'd27791, 16'd17361};
      8'd92: magnitude = {16'd27684, 16'd17531};
      8'd93: magnitude = {16'd27576, 16'd17700};
      8'd94: magnitude = {16'd27467, 16'd17869};
      8'd95: magnitude = {16'd27357, 16'd18037};
      8'd96: magnitude = {16'd27246, 16'd18205};
      8'd97: magnitude = {16'd27133, 16'd18372};
      8'd98: magnitude = {16'd27020, 16'd18538};
      8'd99: magnitude = {16'd26906, 16'd18703};
      8'd100: magnitude = {16'd26791, 16'd18868};
      8'd101: magnitude = {16'd26674, 16'd19032};
      8'd102: magnitude = {16'd26557, 16'd19195};
      8'd103: magnitude = {16'd26439, 16'd19358};
      8'd104: magnitude = {16'd26320, 16'd19520};
      8'd105: magnitude = {16'd26199, 16'd19681};
      8'd106: magnitude = {16'd26078, 16'd19841};
      8'd107: magnitude = {16'd25956, 16'd20001};
      8'd108: magnitude = {16'd25833, 16'd20160};
      8'd109: magnitude = {16'd25708, 16'd20318};
      8'd110: magnitude = {16'd25583, 16'd20475};
      8'd111: magnitude = {16'd25457, 16'd20632};
      8'd112: magnitude = {16'd25330, 16'd20788};
      8'd113: magnitude = {16'd25202, 16'd20943};
      8'd114: magnitude = {16'd25073, 16'd21097};
      8'd115: magnitude = {16'd24943, 16'd21251};
      8'd116: magnitude = {16'd24812, 16'd21403};
      8'd117: magnitude = {16'd24680, 16'd21555};
      8'd118: magnitude = {16'd24548, 16'd21706};
      8'd119: magnitude = {16'd24414, 16'd21856};
      8'd120: magnitude = {16'd24279, 16'd22006};
      8'd121: magnitude = {16'd24144, 16'd22154};
      8'd122: magnitude = {16'd24008, 16'd22302};
      8'd123: magnitude = {16'd23870, 16'd22449};
      8'd124: magnitude = {16'd23732, 16'd22595};
      8'd125: magnitude = {16'd23593, 16'd22740};
      8'd126: magnitude = {16'd23453, 16'd22884};
      8'd127: magnitude = {16'd23312, 16'd23028};
      8'd128: magnitude = {16'd23170, 16'd23170};
      default: magnitude = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    quadrant_late <= quadrant;
    cos_magnitude <= mirror ? magnitude[15:0] : magnitude[31:16];
    sin_magnitude <= mirror ? magnitude[31:16] : magnitude[15:0];
  end

  // The cosine at offset 0 scales to 32768, which fits only as a negative
  // value, so quadrant 0 clamps it to 32767.
  always_ff @(posedge clk) begin
    case (quadrant_late)
      2'd0: begin
        w_re <= cos_magnitude[15] ? 16'h7fff : cos_magnitude;
        w_im <= 16'd0 - sin_magnitude;
      end
      2'd1: begin
        w_re <= 16'd0 - sin_magnitude;
        w_im <= 16'd0 - cos_magnitude;
      end
      default: begin
        w_re <= 16'd0 - cos_magnitude;
        w_im <= sin_magnitude;
      end
    endcase
  end

endmodule
