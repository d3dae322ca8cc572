// Decay complement 1 - 2^(-c/2^20) scaled by 2^53, written by gate_tables.py.
module gate_decay_fine_table (
    input  wire [5:0] index,
    output reg  [39:0] complement
);

    always @* begin
        case ({index})
            6'd0: complement = 40'd0;
            6'd1: complement = 40'd5954086976;
            6'd2: complement = 40'd11908170016;
            6'd3: complement = 40'd17862249120;
            6'd4: complement = 40'd23816324288;
            6'd5: complement = 40'd29770395520;
            6'd6: complement = 40'd35724462816;
            6'd7: complement = 40'd41678526177;
            6'd8: complement = 40'd47632585601;
            6'd9: complement = 40'd53586641090;
            6'd10: complement = 40'd59540692643;
            6'd11: complement = 40'd65494740260;
            6'd12: complement = 40'd71448783942;
            6'd13: complement = 40'd77402823687;
            6'd14: complement = 40'd83356859497;
            6'd15: complement = 40'd89310891371;
            6'd16: complement = 40'd95264919309;
            6'd17: complement = 40'd101218943311;
            6'd18: complement = 40'd107172963377;
            6'd19: complement = 40'd113126979507;
            6'd20: complement = 40'd119080991702;
            6'd21: complement = 40'd125034999961;
            6'd22: complement = 40'd130989004284;
            6'd23: complement = 40'd136943004671;
            6'd24: complement = 40'd142897001122;
            6'd25: complement = 40'd148850993638;
            6'd26: complement = 40'd154804982218;
            6'd27: complement = 40'd160758966862;
            6'd28: complement = 40'd166712947570;
            6'd29: complement = 40'd172666924342;
            6'd30: complement = 40'd178620897179;
            6'd31: complement = 40'd184574866080;
            6'd32: complement = 40'd190528831045;
            6'd33: complement = 40'd196482792074;
            6'd34: complement = 40'd202436749167;
            6'd35: complement = 40'd208390702325;
            6'd36: complement = 40'd214344651547;
            6'd37: complement = 40'd220298596833;
            6'd38: complement = 40'd226252538183;
            6'd39: complement = 40'd232206475598;
            6'd40: complement = 40'd238160409076;
            6'd41: complement = 40'd244114338619;
            6'd42: complement = 40'd250068264227;
            6'd43: complement = 40'd256022185898;
            6'd44: complement = 40'd261976103634;
            6'd45: complement = 40'd267930017434;
            6'd46: complement = 40'd273883927298;
            6'd47: complement = 40'd279837833226;
            6'd48: complement = 40'd285791735219;
            6'd49: complement = 40'd291745633276;
            6'd50: complement = 40'd297699527397;
            6'd51: complement = 40'd303653417583;
            6'd52: complement = 40'd309607303832;
            6'd53: complement = 40'd315561186146;
            6'd54: complement = 40'd321515064525;
            6'd55: complement = 40'd327468938967;
            6'd56: complement = 40'd333422809474;
            6'd57: complement = 40'd339376676045;
            6'd58: complement = 40'd345330538681;
            6'd59: complement = 40'd351284397380;
            6'd60: complement = 40'd357238252144;
            6'd61: complement = 40'd363192102972;
            6'd62: complement = 40'd369145949865;
            6'd63: complement = 40'd375099792822;
            default: complement = 40'd0;
        endcase
    end

endmodule
