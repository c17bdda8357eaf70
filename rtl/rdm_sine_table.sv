// Quarter-wave sine table, T[k] = round(511 sin(pi/2 (k + 0.5) / 64))
module rdm_sine_table (
  input  logic [5:0] index,
  output logic [8:0] value
);

  always_comb begin
    unique case (index)
    6'd0 : value = 9'd6;
    6'd1 : value = 9'd19;
    6'd2 : value = 9'd31;
    6'd3 : value = 9'd44;
    6'd4 : value = 9'd56;
    6'd5 : value = 9'd69;
    6'd6 : value = 9'd81;
    6'd7 : value = 9'd94;
    6'd8 : value = 9'd106;
    6'd9 : value = 9'd118;
    6'd10: value = 9'd130;
    6'd11: value = 9'd142;
    6'd12: value = 9'd154;
    6'd13: value = 9'd166;
    6'd14: value = 9'd178;
    6'd15: value = 9'd190;
    6'd16: value = 9'd201;
    6'd17: value = 9'd213;
    6'd18: value = 9'd224;
    6'd19: value = 9'd235;
    6'd20: value = 9'd246;
    6'd21: value = 9'd257;
    6'd22: value = 9'd268;
    6'd23: value = 9'd279;
    6'd24: value = 9'd289;
    6'd25: value = 9'd299;
    6'd26: value = 9'd309;
    6'd27: value = 9'd319;
    6'd28: value = 9'd329;
    6'd29: value = 9'd338;
    6'd30: value = 9'd348;
    6'd31: value = 9'd357;
    6'd32: value = 9'd366;
    6'd33: value = 9'd374;
    6'd34: value = 9'd383;
    6'd35: value = 9'd391;
    6'd36: value = 9'd399;
    6'd37: value = 9'd407;
    6'd38: value = 9'd414;
    6'd39: value = 9'd421;
    6'd40: value = 9'd428;
    6'd41: value = 9'd435;
    6'd42: value = 9'd441;
    6'd43: value = 9'd448;
    6'd44: value = 9'd454;
    6'd45: value = 9'd459;
    6'd46: value = 9'd465;
    6'd47: value = 9'd470;
    6'd48: value = 9'd474;
    6'd49: value = 9'd479;
    6'd50: value = 9'd483;
    6'd51: value = 9'd487;
    6'd52: value = 9'd491;
    6'd53: value = 9'd494;
    6'd54: value = 9'd497;
    6'd55: value = 9'd500;
    6'd56: value = 9'd502;
    6'd57: value = 9'd505;
    6'd58: value = 9'd506;
    6'd59: value = 9'd508;
    6'd60: value = 9'd509;
    6'd61: value = 9'd510;
    6'd62: value = 9'd511;
    6'd63: value = 9'd511;
    endcase
  end

endmodule
