// Twiddle sine table
module zfe_sine_table (
  input  logic [7:0]        index,
  output logic signed [8:0] cosine,
  output logic signed [8:0] sine
);

  // quarter wave, round(255 sin(2 pi k / 256)) for k = 0 to 64
  function automatic logic [7:0] quarter_wave(input logic [6:0] k);
    case (k)
      7'd0: quarter_wave = 8'd0;
      7'd1: quarter_wave = 8'd6;
      7'd2: quarter_wave = 8'd13;
      7'd3: quarter_wave = 8'd19;
      7'd4: quarter_wave = 8'd25;
      7'd5: quarter_wave = 8'd31;
      7'd6: quarter_wave = 8'd37;
      7'd7: quarter_wave = 8'd44;
      7'd8: quarter_wave = 8'd50;
      7'd9: quarter_wave = 8'd56;
      7'd10: quarter_wave = 8'd62;
      7'd11: quarter_wave = 8'd68;
      7'd12: quarter_wave = 8'd74;
      7'd13: quarter_wave = 8'd80;
      7'd14: quarter_wave = 8'd86;
      7'd15: quarter_wave = 8'd92;
      7'd16: quarter_wave = 8'd98;
      7'd17: quarter_wave = 8'd103;
      7'd18: quarter_wave = 8'd109;
      7'd19: quarter_wave = 8'd115;
      7'd20: quarter_wave = 8'd120;
      7'd21: quarter_wave = 8'd126;
      7'd22: quarter_wave = 8'd131;
      7'd23: quarter_wave = 8'd136;
      7'd24: quarter_wave = 8'd142;
      7'd25: quarter_wave = 8'd147;
      7'd26: quarter_wave = 8'd152;
      7'd27: quarter_wave = 8'd157;
      7'd28: quarter_wave = 8'd162;
      7'd29: quarter_wave = 8'd167;
      7'd30: quarter_wave = 8'd171;
      7'd31: quarter_wave = 8'd176;
      7'd32: quarter_wave = 8'd180;
      7'd33: quarter_wave = 8'd185;
      7'd34: quarter_wave = 8'd189;
      7'd35: quarter_wave = 8'd193;
      7'd36: quarter_wave = 8'd197;
      7'd37: quarter_wave = 8'd201;
      7'd38: quarter_wave = 8'd205;
      7'd39: quarter_wave = 8'd208;
      7'd40: quarter_wave = 8'd212;
      7'd41: quarter_wave = 8'd215;
      7'd42: quarter_wave = 8'd219;
      7'd43: quarter_wave = 8'd222;
      7'd44: quarter_wave = 8'd225;
      7'd45: quarter_wave = 8'd228;
      7'd46: quarter_wave = 8'd231;
      7'd47: quarter_wave = 8'd233;
      7'd48: quarter_wave = 8'd236;
      7'd49: quarter_wave = 8'd238;
      7'd50: quarter_wave = 8'd240;
      7'd51: quarter_wave = 8'd242;
      7'd52: quarter_wave = 8'd244;
      7'd53: quarter_wave = 8'd246;
      7'd54: quarter_wave = 8'd247;
      7'd55: quarter_wave = 8'd249;
      7'd56: quarter_wave = 8'd250;
      7'd57: quarter_wave = 8'd251;
      7'd58: quarter_wave = 8'd252;
      7'd59: quarter_wave = 8'd253;
      7'd60: quarter_wave = 8'd254;
      7'd61: quarter_wave = 8'd254;
      7'd62: quarter_wave = 8'd255;
      7'd63: quarter_wave = 8'd255;
      7'd64: quarter_wave = 8'd255;
      default: quarter_wave = 8'd255;
    endcase
  endfunction

  logic [6:0] half_index;
  logic       second_quarter;
  logic [6:0] sine_index;
  logic [6:0] cosine_index;
  logic [7:0] sine_magnitude;
  logic [7:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  // fold the index into the first quarter
  assign half_index = index[6:0];
  assign second_quarter = half_index > 7'd64;
  assign sine_index = second_quarter ? 7'(8'd128 - 8'(half_index)) : half_index;
  assign cosine_index = second_quarter ? half_index - 7'd64 : 7'd64 - half_index;

  // look up both magnitudes
  assign sine_magnitude = quarter_wave(sine_index);
  assign cosine_magnitude = quarter_wave(cosine_index);

  // restore the signs of the quadrant
  assign sine_negative = index[7];
  assign cosine_negative = index[7] ^ second_quarter;
  assign sine = sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine = cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

endmodule
