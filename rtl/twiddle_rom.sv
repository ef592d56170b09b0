module twiddle_rom (
  input  logic [5:0]  index,
  output logic [31:0] value
);

  // cos and -sin of 2 pi e / 128 in Q1.15, rounded half up
  always_comb begin
    case (index)
      6'd0: value = 32'h7FFF_0000;
      6'd1: value = 32'h7FD8_F9B8;
      6'd2: value = 32'h7F61_F374;
      6'd3: value = 32'h7E9C_ED38;
      6'd4: value = 32'h7D89_E707;
      6'd5: value = 32'h7C29_E0E6;
      6'd6: value = 32'h7A7C_DAD8;
      6'd7: value = 32'h7884_D4E1;
      6'd8: value = 32'h7641_CF05;
      6'd9: value = 32'h73B5_C946;
      6'd10: value = 32'h70E2_C3AA;
      6'd11: value = 32'h6DC9_BE32;
      6'd12: value = 32'h6A6D_B8E4;
      6'd13: value = 32'h66CF_B3C1;
      6'd14: value = 32'h62F1_AECD;
      6'd15: value = 32'h5ED7_AA0B;
      6'd16: value = 32'h5A82_A57E;
      6'd17: value = 32'h55F5_A129;
      6'd18: value = 32'h5133_9D0F;
      6'd19: value = 32'h4C3F_9931;
      6'd20: value = 32'h471C_9593;
      6'd21: value = 32'h41CE_9237;
      6'd22: value = 32'h3C56_8F1E;
      6'd23: value = 32'h36BA_8C4B;
      6'd24: value = 32'h30FB_89BF;
      6'd25: value = 32'h2B1F_877C;
      6'd26: value = 32'h2528_8584;
      6'd27: value = 32'h1F1A_83D7;
      6'd28: value = 32'h18F9_8277;
      6'd29: value = 32'h12C8_8164;
      6'd30: value = 32'h0C8C_809F;
      6'd31: value = 32'h0648_8028;
      6'd32: value = 32'h0000_8001;
      6'd33: value = 32'hF9B8_8028;
      6'd34: value = 32'hF374_809F;
      6'd35: value = 32'hED38_8164;
      6'd36: value = 32'hE707_8277;
      6'd37: value = 32'hE0E6_83D7;
      6'd38: value = 32'hDAD8_8584;
      6'd39: value = 32'hD4E1_877C;
      6'd40: value = 32'hCF05_89BF;
      6'd41: value = 32'hC946_8C4B;
      6'd42: value = 32'hC3AA_8F1E;
      6'd43: value = 32'hBE32_9237;
      6'd44: value = 32'hB8E4_9593;
      6'd45: value = 32'hB3C1_9931;
      6'd46: value = 32'hAECD_9D0F;
      6'd47: value = 32'hAA0B_A129;
      6'd48: value = 32'hA57E_A57E;
      6'd49: value = 32'hA129_AA0B;
      6'd50: value = 32'h9D0F_AECD;
      6'd51: value = 32'h9931_B3C1;
      6'd52: value = 32'h9593_B8E4;
      6'd53: value = 32'h9237_BE32;
      6'd54: value = 32'h8F1E_C3AA;
      6'd55: value = 32'h8C4B_C946;
      6'd56: value = 32'h89BF_CF05;
      6'd57: value = 32'h877C_D4E1;
      6'd58: value = 32'h8584_DAD8;
      6'd59: value = 32'h83D7_E0E6;
      6'd60: value = 32'h8277_E707;
      6'd61: value = 32'h8164_ED38;
      6'd62: value = 32'h809F_F374;
      6'd63: value = 32'h8028_F9B8;
    endcase
  end

endmodule
