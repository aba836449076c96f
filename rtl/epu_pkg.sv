// Shared sizes, register addresses and constant tables of the EPU.
package epu_pkg;

  // SIZES
  localparam int FFT_WIDTH = 20;

  // REGISTER ADDRESSES
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_SETUP = 7'h02;
  localparam logic [6:0] REG_THRESHOLD = 7'h03;
  localparam logic [6:0] REG_PHASE_SCALE = 7'h04;
  localparam logic [6:0] REG_ALPHA = 7'h05;
  localparam logic [6:0] REG_BETA = 7'h06;
  localparam logic [6:0] REG_STATUS = 7'h07;
  localparam logic [6:0] REG_TABLE_ADDR = 7'h08;
  localparam logic [6:0] REG_TABLE_DATA = 7'h09;
  localparam logic [6:0] REG_RES_INFO = 7'h10;
  localparam logic [6:0] REG_RES_DIST = 7'h11;
  localparam logic [6:0] REG_RES_RATE = 7'h12;
  localparam logic [6:0] REG_RES_PEAK = 7'h13;
  localparam logic [6:0] REG_RES_LEVEL = 7'h14;
  localparam logic [6:0] REG_RES_PHASE = 7'h15;
  localparam logic [6:0] REG_RES_CYCLES = 7'h16;

  localparam logic [31:0] CHIP_ID = 32'h4A45_5055;

  // TABLE SELECT
  localparam logic [1:0] TABLE_WIN = 2'd0;
  localparam logic [1:0] TABLE_TWID = 2'd1;
  localparam logic [1:0] TABLE_MAP = 2'd2;
  localparam logic [1:0] TABLE_CURVE = 2'd3;

  // LOG STEP
  function automatic logic [4:0] log_corr(input logic [3:0] index);
    case (index)
      4'd0: log_corr = 5'd3;
      4'd1: log_corr = 5'd9;
      4'd2: log_corr = 5'd14;
      4'd3: log_corr = 5'd17;
      4'd4: log_corr = 5'd20;
      4'd5: log_corr = 5'd21;
      4'd6: log_corr = 5'd22;
      4'd7: log_corr = 5'd22;
      4'd8: log_corr = 5'd21;
      4'd9: log_corr = 5'd20;
      4'd10: log_corr = 5'd18;
      4'd11: log_corr = 5'd16;
      4'd12: log_corr = 5'd13;
      4'd13: log_corr = 5'd10;
      4'd14: log_corr = 5'd6;
      default: log_corr = 5'd2;
    endcase
  endfunction

  // round(512 log2 N) for N = chirps_m1 + 1
  function automatic logic [11:0] log_chirps(input logic [5:0] chirps_m1);
    case (chirps_m1)
      6'd0: log_chirps = 12'd0;
      6'd1: log_chirps = 12'd512;
      6'd2: log_chirps = 12'd812;
      6'd3: log_chirps = 12'd1024;
      6'd4: log_chirps = 12'd1189;
      6'd5: log_chirps = 12'd1324;
      6'd6: log_chirps = 12'd1437;
      6'd7: log_chirps = 12'd1536;
      6'd8: log_chirps = 12'd1623;
      6'd9: log_chirps = 12'd1701;
      6'd10: log_chirps = 12'd1771;
      6'd11: log_chirps = 12'd1836;
      6'd12: log_chirps = 12'd1895;
      6'd13: log_chirps = 12'd1949;
      6'd14: log_chirps = 12'd2000;
      6'd15: log_chirps = 12'd2048;
      6'd16: log_chirps = 12'd2093;
      6'd17: log_chirps = 12'd2135;
      6'd18: log_chirps = 12'd2175;
      6'd19: log_chirps = 12'd2213;
      6'd20: log_chirps = 12'd2249;
      6'd21: log_chirps = 12'd2283;
      6'd22: log_chirps = 12'd2316;
      6'd23: log_chirps = 12'd2348;
      6'd24: log_chirps = 12'd2378;
      6'd25: log_chirps = 12'd2407;
      6'd26: log_chirps = 12'd2435;
      6'd27: log_chirps = 12'd2461;
      6'd28: log_chirps = 12'd2487;
      6'd29: log_chirps = 12'd2512;
      6'd30: log_chirps = 12'd2537;
      6'd31: log_chirps = 12'd2560;
      6'd32: log_chirps = 12'd2583;
      6'd33: log_chirps = 12'd2605;
      6'd34: log_chirps = 12'd2626;
      6'd35: log_chirps = 12'd2647;
      6'd36: log_chirps = 12'd2667;
      6'd37: log_chirps = 12'd2687;
      6'd38: log_chirps = 12'd2706;
      6'd39: log_chirps = 12'd2725;
      6'd40: log_chirps = 12'd2743;
      6'd41: log_chirps = 12'd2761;
      6'd42: log_chirps = 12'd2778;
      6'd43: log_chirps = 12'd2795;
      6'd44: log_chirps = 12'd2812;
      6'd45: log_chirps = 12'd2828;
      6'd46: log_chirps = 12'd2844;
      6'd47: log_chirps = 12'd2860;
      6'd48: log_chirps = 12'd2875;
      6'd49: log_chirps = 12'd2890;
      6'd50: log_chirps = 12'd2904;
      6'd51: log_chirps = 12'd2919;
      6'd52: log_chirps = 12'd2933;
      6'd53: log_chirps = 12'd2947;
      6'd54: log_chirps = 12'd2960;
      6'd55: log_chirps = 12'd2973;
      6'd56: log_chirps = 12'd2986;
      6'd57: log_chirps = 12'd2999;
      6'd58: log_chirps = 12'd3012;
      6'd59: log_chirps = 12'd3024;
      6'd60: log_chirps = 12'd3037;
      6'd61: log_chirps = 12'd3049;
      6'd62: log_chirps = 12'd3060;
      default: log_chirps = 12'd3072;
    endcase
  endfunction

  // CORDIC
  function automatic logic [15:0] cordic_angle(input logic [3:0] step);
    case (step)
      4'd0: cordic_angle = 16'd8192;
      4'd1: cordic_angle = 16'd4836;
      4'd2: cordic_angle = 16'd2555;
      4'd3: cordic_angle = 16'd1297;
      4'd4: cordic_angle = 16'd651;
      4'd5: cordic_angle = 16'd326;
      4'd6: cordic_angle = 16'd163;
      4'd7: cordic_angle = 16'd81;
      4'd8: cordic_angle = 16'd41;
      4'd9: cordic_angle = 16'd20;
      4'd10: cordic_angle = 16'd10;
      4'd11: cordic_angle = 16'd5;
      4'd12: cordic_angle = 16'd3;
      4'd13: cordic_angle = 16'd1;
      default: cordic_angle = 16'd0;
    endcase
  endfunction

endpackage
