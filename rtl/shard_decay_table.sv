// Decay factor table, 32768 * 2^(-i/64) rounded half up.
module shard_decay_table (
  input  logic [5:0]  step,
  output logic [15:0] factor
);

  always_comb begin
    case (step)
      6'd0: factor = 16'd32768;
      6'd1: factor = 16'd32415;
      6'd2: factor = 16'd32066;
      6'd3: factor = 16'd31720;
      6'd4: factor = 16'd31379;
      6'd5: factor = 16'd31041;
      6'd6: factor = 16'd30706;
      6'd7: factor = 16'd30376;
      6'd8: factor = 16'd30048;
      6'd9: factor = 16'd29725;
      6'd10: factor = 16'd29405;
      6'd11: factor = 16'd29088;
      6'd12: factor = 16'd28774;
      6'd13: factor = 16'd28464;
      6'd14: factor = 16'd28158;
      6'd15: factor = 16'd27855;
      6'd16: factor = 16'd27554;
      6'd17: factor = 16'd27258;
      6'd18: factor = 16'd26964;
      6'd19: factor = 16'd26674;
      6'd20: factor = 16'd26386;
      6'd21: factor = 16'd26102;
      6'd22: factor = 16'd25821;
      6'd23: factor = 16'd25543;
      6'd24: factor = 16'd25268;
      6'd25: factor = 16'd24995;
      6'd26: factor = 16'd24726;
      6'd27: factor = 16'd24460;
      6'd28: factor = 16'd24196;
      6'd29: factor = 16'd23936;
      6'd30: factor = 16'd23678;
      6'd31: factor = 16'd23423;
      6'd32: factor = 16'd23170;
      6'd33: factor = 16'd22921;
      6'd34: factor = 16'd22674;
      6'd35: factor = 16'd22430;
      6'd36: factor = 16'd22188;
      6'd37: factor = 16'd21949;
      6'd38: factor = 16'd21713;
      6'd39: factor = 16'd21479;
      6'd40: factor = 16'd21247;
      6'd41: factor = 16'd21019;
      6'd42: factor = 16'd20792;
      6'd43: factor = 16'd20568;
      6'd44: factor = 16'd20347;
      6'd45: factor = 16'd20127;
      6'd46: factor = 16'd19911;
      6'd47: factor = 16'd19696;
      6'd48: factor = 16'd19484;
      6'd49: factor = 16'd19274;
      6'd50: factor = 16'd19066;
      6'd51: factor = 16'd18861;
      6'd52: factor = 16'd18658;
      6'd53: factor = 16'd18457;
      6'd54: factor = 16'd18258;
      6'd55: factor = 16'd18061;
      6'd56: factor = 16'd17867;
      6'd57: factor = 16'd17674;
      6'd58: factor = 16'd17484;
      6'd59: factor = 16'd17296;
      6'd60: factor = 16'd17109;
      6'd61: factor = 16'd16925;
      6'd62: factor = 16'd16743;
      6'd63: factor = 16'd16562;
    endcase
  end

endmodule
