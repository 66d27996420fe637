package primula_pkg;

  localparam int H = 2;
  localparam int N = 4 * (H - 1);

  // tile register addresses
  localparam logic [5:0] ADDR_OFF_SIN = 6'h00;
  localparam logic [5:0] ADDR_OFF_COS = 6'h01;
  localparam logic [5:0] ADDR_GAIN_SIN = 6'h02;
  localparam logic [5:0] ADDR_GAIN_COS = 6'h03;
  localparam logic [5:0] ADDR_QUAD = 6'h04;
  localparam logic [5:0] ADDR_OBS_GAIN = 6'h05;
  localparam logic [5:0] ADDR_LMS_CTRL = 6'h06;
  localparam logic [5:0] ADDR_SETTLE_TOL = 6'h07;
  localparam logic [5:0] ADDR_MAG_MIN = 6'h08;
  localparam logic [5:0] ADDR_HCOEF = 6'h10;
  localparam logic [5:0] ADDR_ANGLE = 6'h20;
  localparam logic [5:0] ADDR_VELOCITY = 6'h21;
  localparam logic [5:0] ADDR_MAGNITUDE = 6'h22;
  localparam logic [5:0] ADDR_TRACK_STATUS = 6'h23;
  localparam logic [5:0] ADDR_TILE_PARAM = 6'h24;

  // tile register reset values
  localparam logic [15:0] RESET_GAIN = 16'h4000;
  localparam logic [3:0] RESET_KA = 4'd4;
  localparam logic [4:0] RESET_KV = 5'd10;
  localparam logic [7:0] RESET_MU = 8'd2;
  localparam logic [15:0] RESET_SETTLE_TOL = 16'h4000;
  localparam logic [15:0] RESET_MAG_MIN = 16'h0800;

  // cordic angle steps, round(2^24 atan(2^-i) / 2 pi)
  function automatic logic [23:0] atan_step(input int i);
    case (i)
      0: return 24'd2097152;
      1: return 24'd1238021;
      2: return 24'd654136;
      3: return 24'd332050;
      4: return 24'd166669;
      5: return 24'd83416;
      6: return 24'd41718;
      7: return 24'd20860;
      8: return 24'd10430;
      9: return 24'd5215;
      10: return 24'd2608;
      11: return 24'd1304;
      12: return 24'd652;
      13: return 24'd326;
      14: return 24'd163;
      15: return 24'd81;
      16: return 24'd41;
      17: return 24'd20;
      18: return 24'd10;
      19: return 24'd5;
      20: return 24'd3;
      21: return 24'd1;
      22: return 24'd1;
      default: return 24'd0;
    endcase
  endfunction

  // quarter-wave table, round(2047 sin(pi j / 128))
  function automatic logic [10:0] quarter_wave(input logic [6:0] j);
    case (j)
      7'd0: return 11'd0;
      7'd1: return 11'd50;
      7'd2: return 11'd100;
      7'd3: return 11'd151;
      7'd4: return 11'd201;
      7'd5: return 11'd251;
      7'd6: return 11'd300;
      7'd7: return 11'd350;
      7'd8: return 11'd399;
      7'd9: return 11'd449;
      7'd10: return 11'd497;
      7'd11: return 11'd546;
      7'd12: return 11'd594;
      7'd13: return 11'd642;
      7'd14: return 11'd690;
      7'd15: return 11'd737;
      7'd16: return 11'd783;
      7'd17: return 11'd830;
      7'd18: return 11'd875;
      7'd19: return 11'd920;
      7'd20: return 11'd965;
      7'd21: return 11'd1009;
      7'd22: return 11'd1052;
      7'd23: return 11'd1095;
      7'd24: return 11'd1137;
      7'd25: return 11'd1179;
      7'd26: return 11'd1219;
      7'd27: return 11'd1259;
      7'd28: return 11'd1299;
      7'd29: return 11'd1337;
      7'd30: return 11'd1375;
      7'd31: return 11'd1411;
      7'd32: return 11'd1447;
      7'd33: return 11'd1483;
      7'd34: return 11'd1517;
      7'd35: return 11'd1550;
      7'd36: return 11'd1582;
      7'd37: return 11'd1614;
      7'd38: return 11'd1644;
      7'd39: return 11'd1674;
      7'd40: return 11'd1702;
      7'd41: return 11'd1729;
      7'd42: return 11'd1756;
      7'd43: return 11'd1781;
      7'd44: return 11'd1805;
      7'd45: return 11'd1828;
      7'd46: return 11'd1850;
      7'd47: return 11'd1871;
      7'd48: return 11'd1891;
      7'd49: return 11'd1910;
      7'd50: return 11'd1927;
      7'd51: return 11'd1944;
      7'd52: return 11'd1959;
      7'd53: return 11'd1973;
      7'd54: return 11'd1986;
      7'd55: return 11'd1997;
      7'd56: return 11'd2008;
      7'd57: return 11'd2017;
      7'd58: return 11'd2025;
      7'd59: return 11'd2032;
      7'd60: return 11'd2037;
      7'd61: return 11'd2041;
      7'd62: return 11'd2045;
      7'd63: return 11'd2046;
      default: return 11'd2047;
    endcase
  endfunction

  // full-wave sine from the quarter-wave table, 2047 is 1.0
  function automatic logic signed [11:0] sine_table(input logic [7:0] u);
    logic [6:0] index;
    logic signed [11:0] magnitude;
    index = u[6] ? 7'd64 - {1'b0, u[5:0]} : {1'b0, u[5:0]};
    magnitude = $signed({1'b0, quarter_wave(index)});
    return u[7] ? -magnitude : magnitude;
  endfunction

endpackage
