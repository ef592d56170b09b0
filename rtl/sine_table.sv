module sine_table (
  input  logic [7:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] minus_sine
);

  // quarter-wave tables
  logic [1:0]  quadrant;
  logic [5:0]  offset;
  logic [14:0] quarter_sine;
  logic [14:0] quarter_cosine;
  logic [14:0] magnitude_i;
  logic [14:0] magnitude_q;

  assign quadrant = index[7:6];
  assign offset = index[5:0];

  always_comb begin
    case (offset)
      6'd0: quarter_sine = 15'd0;
      6'd1: quarter_sine = 15'd804;
      6'd2: quarter_sine = 15'd1608;
      6'd3: quarter_sine = 15'd2410;
      6'd4: quarter_sine = 15'd3212;
      6'd5: quarter_sine = 15'd4011;
      6'd6: quarter_sine = 15'd4808;
      6'd7: quarter_sine = 15'd5602;
      6'd8: quarter_sine = 15'd6393;
      6'd9: quarter_sine = 15'd7179;
      6'd10: quarter_sine = 15'd7962;
      6'd11: quarter_sine = 15'd8739;
      6'd12: quarter_sine = 15'd9512;
      6'd13: quarter_sine = 15'd10278;
      6'd14: quarter_sine = 15'd11039;
      6'd15: quarter_sine = 15'd11793;
      6'd16: quarter_sine = 15'd12539;
      6'd17: quarter_sine = 15'd13279;
      6'd18: quarter_sine = 15'd14010;
      6'd19: quarter_sine = 15'd14732;
      6'd20: quarter_sine = 15'd15446;
      6'd21: quarter_sine = 15'd16151;
      6'd22: quarter_sine = 15'd16846;
      6'd23: quarter_sine = 15'd17530;
      6'd24: quarter_sine = 15'd18204;
      6'd25: quarter_sine = 15'd18868;
      6'd26: quarter_sine = 15'd19519;
      6'd27: quarter_sine = 15'd20159;
      6'd28: quarter_sine = 15'd20787;
      6'd29: quarter_sine = 15'd21403;
      6'd30: quarter_sine = 15'd22005;
      6'd31: quarter_sine = 15'd22594;
      6'd32: quarter_sine = 15'd23170;
      6'd33: quarter_sine = 15'd23731;
      6'd34: quarter_sine = 15'd24279;
      6'd35: quarter_sine = 15'd24811;
      6'd36: quarter_sine = 15'd25329;
      6'd37: quarter_sine = 15'd25832;
      6'd38: quarter_sine = 15'd26319;
      6'd39: quarter_sine = 15'd26790;
      6'd40: quarter_sine = 15'd27245;
      6'd41: quarter_sine = 15'd27683;
      6'd42: quarter_sine = 15'd28105;
      6'd43: quarter_sine = 15'd28510;
      6'd44: quarter_sine = 15'd28898;
      6'd45: quarter_sine = 15'd29268;
      6'd46: quarter_sine = 15'd29621;
      6'd47: quarter_sine = 15'd29956;
      6'd48: quarter_sine = 15'd30273;
      6'd49: quarter_sine = 15'd30571;
      6'd50: quarter_sine = 15'd30852;
      6'd51: quarter_sine = 15'd31113;
      6'd52: quarter_sine = 15'd31356;
      6'd53: quarter_sine = 15'd31580;
      6'd54: quarter_sine = 15'd31785;
      6'd55: quarter_sine = 15'd31971;
      6'd56: quarter_sine = 15'd32137;
      6'd57: quarter_sine = 15'd32285;
      6'd58: quarter_sine = 15'd32412;
      6'd59: quarter_sine = 15'd32521;
      6'd60: quarter_sine = 15'd32609;
      6'd61: quarter_sine = 15'd32678;
      6'd62: quarter_sine = 15'd32728;
      6'd63: quarter_sine = 15'd32757;
    endcase
  end

  always_comb begin
    case (offset)
      6'd0: quarter_cosine = 15'd32767;
      6'd1: quarter_cosine = 15'd32757;
      6'd2: quarter_cosine = 15'd32728;
      6'd3: quarter_cosine = 15'd32678;
      6'd4: quarter_cosine = 15'd32609;
      6'd5: quarter_cosine = 15'd32521;
      6'd6: quarter_cosine = 15'd32412;
      6'd7: quarter_cosine = 15'd32285;
      6'd8: quarter_cosine = 15'd32137;
      6'd9: quarter_cosine = 15'd31971;
      6'd10: quarter_cosine = 15'd31785;
      6'd11: quarter_cosine = 15'd31580;
      6'd12: quarter_cosine = 15'd31356;
      6'd13: quarter_cosine = 15'd31113;
      6'd14: quarter_cosine = 15'd30852;
      6'd15: quarter_cosine = 15'd30571;
      6'd16: quarter_cosine = 15'd30273;
      6'd17: quarter_cosine = 15'd29956;
      6'd18: quarter_cosine = 15'd29621;
      6'd19: quarter_cosine = 15'd29268;
      6'd20: quarter_cosine = 15'd28898;
      6'd21: quarter_cosine = 15'd28510;
      6'd22: quarter_cosine = 15'd28105;
      6'd23: quarter_cosine = 15'd27683;
      6'd24: quarter_cosine = 15'd27245;
      6'd25: quarter_cosine = 15'd26790;
      6'd26: quarter_cosine = 15'd26319;
      6'd27: quarter_cosine = 15'd25832;
      6'd28: quarter_cosine = 15'd25329;
      6'd29: quarter_cosine = 15'd24811;
      6'd30: quarter_cosine = 15'd24279;
      6'd31: quarter_cosine = 15'd23731;
      6'd32: quarter_cosine = 15'd23170;
      6'd33: quarter_cosine = 15'd22594;
      6'd34: quarter_cosine = 15'd22005;
      6'd35: quarter_cosine = 15'd21403;
      6'd36: quarter_cosine = 15'd20787;
      6'd37: quarter_cosine = 15'd20159;
      6'd38: quarter_cosine = 15'd19519;
      6'd39: quarter_cosine = 15'd18868;
      6'd40: quarter_cosine = 15'd18204;
      6'd41: quarter_cosine = 15'd17530;
      6'd42: quarter_cosine = 15'd16846;
      6'd43: quarter_cosine = 15'd16151;
      6'd44: quarter_cosine = 15'd15446;
      6'd45: quarter_cosine = 15'd14732;
      6'd46: quarter_cosine = 15'd14010;
      6'd47: quarter_cosine = 15'd13279;
      6'd48: quarter_cosine = 15'd12539;
      6'd49: quarter_cosine = 15'd11793;
      6'd50: quarter_cosine = 15'd11039;
      6'd51: quarter_cosine = 15'd10278;
      6'd52: quarter_cosine = 15'd9512;
      6'd53: quarter_cosine = 15'd8739;
      6'd54: quarter_cosine = 15'd7962;
      6'd55: quarter_cosine = 15'd7179;
      6'd56: quarter_cosine = 15'd6393;
      6'd57: quarter_cosine = 15'd5602;
      6'd58: quarter_cosine = 15'd4808;
      6'd59: quarter_cosine = 15'd4011;
      6'd60: quarter_cosine = 15'd3212;
      6'd61: quarter_cosine = 15'd2410;
      6'd62: quarter_cosine = 15'd1608;
      6'd63: quarter_cosine = 15'd804;
    endcase
  end

  // fold into the full circle
  assign magnitude_i = quadrant[0] ? quarter_sine : quarter_cosine;
  assign magnitude_q = quadrant[0] ? quarter_cosine : quarter_sine;
  assign cosine = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, magnitude_i}) : $signed({1'b0, magnitude_i});
  assign minus_sine = quadrant[1] ? $signed({1'b0, magnitude_q}) : -$signed({1'b0, magnitude_q});

endmodule
