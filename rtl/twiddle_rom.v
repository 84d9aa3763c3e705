module twiddle_rom (
    input  wire [7:0]  index,
    output reg  [15:0] cos,
    output reg  [15:0] sin
);

    // quarter wave, round(32767 sin(pi i / 128)) for i = 0 to 63
    function [15:0] quarter;
        input [5:0] i;
        begin
            case (i)
                6'd0: quarter = 16'd0;
                6'd1: quarter = 16'd804;
                6'd2: quarter = 16'd1608;
                6'd3: quarter = 16'd2410;
                6'd4: quarter = 16'd3212;
                6'd5: quarter = 16'd4011;
                6'd6: quarter = 16'd4808;
                6'd7: quarter = 16'd5602;
                6'd8: quarter = 16'd6393;
                6'd9: quarter = 16'd7179;
                6'd10: quarter = 16'd7962;
                6'd11: quarter = 16'd8739;
                6'd12: quarter = 16'd9512;
                6'd13: quarter = 16'd10278;
                6'd14: quarter = 16'd11039;
                6'd15: quarter = 16'd11793;
                6'd16: quarter = 16'd12539;
                6'd17: quarter = 16'd13279;
                6'd18: quarter = 16'd14010;
                6'd19: quarter = 16'd14732;
                6'd20: quarter = 16'd15446;
                6'd21: quarter = 16'd16151;
                6'd22: quarter = 16'd16846;
                6'd23: quarter = 16'd17530;
                6'd24: quarter = 16'd18204;
                6'd25: quarter = 16'd18868;
                6'd26: quarter = 16'd19519;
                6'd27: quarter = 16'd20159;
                6'd28: quarter = 16'd20787;
                6'd29: quarter = 16'd21403;
                6'd30: quarter = 16'd22005;
                6'd31: quarter = 16'd22594;
                6'd32: quarter = 16'd23170;
                6'd33: quarter = 16'd23731;
                6'd34: quarter = 16'd24279;
                6'd35: quarter = 16'd24811;
                6'd36: quarter = 16'd25329;
                6'd37: quarter = 16'd25832;
                6'd38: quarter = 16'd26319;
                6'd39: quarter = 16'd26790;
                6'd40: quarter = 16'd27245;
                6'd41: quarter = 16'd27683;
                6'd42: quarter = 16'd28105;
                6'd43: quarter = 16'd28510;
                6'd44: quarter = 16'd28898;
                6'd45: quarter = 16'd29268;
                6'd46: quarter = 16'd29621;
                6'd47: quarter = 16'd29956;
                6'd48: quarter = 16'd30273;
                6'd49: quarter = 16'd30571;
                6'd50: quarter = 16'd30852;
                6'd51: quarter = 16'd31113;
                6'd52: quarter = 16'd31356;
                6'd53: quarter = 16'd31580;
                6'd54: quarter = 16'd31785;
                6'd55: quarter = 16'd31971;
                6'd56: quarter = 16'd32137;
                6'd57: quarter = 16'd32285;
                6'd58: quarter = 16'd32412;
                6'd59: quarter = 16'd32521;
                6'd60: quarter = 16'd32609;
                6'd61: quarter = 16'd32678;
                6'd62: quarter = 16'd32728;
                6'd63: quarter = 16'd32757;
            endcase
        end
    endfunction

    wire [5:0]  offset = index[5:0];
    wire [15:0] near   = quarter(offset);

    // quarter(64 - offset), with Q[64] = 32767
    wire [15:0] far = (offset == 6'd0) ? 16'd32767 : quarter(6'd0 - offset);

    // quadrant
    always @(*) begin
        case (index[7:6])
            2'd0: begin
                cos = far;
                sin = near;
            end
            2'd1: begin
                cos = 16'd0 - near;
                sin = far;
            end
            2'd2: begin
                cos = 16'd0 - far;
                sin = 16'd0 - near;
            end
            default: begin
                cos = near;
                sin = 16'd0 - far;
            end
        endcase
    end

endmodule
