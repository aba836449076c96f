// Table memories WIN, TWID, MAP and CURVE shared by the pass, the echo stream and the ring.
module table_arb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        pass_busy,
  input  logic        win_rd_en,
  input  logic [9:0]  win_rd_addr,
  output logic [31:0] win_rd_data,
  input  logic        tw_fft_en,
  input  logic [9:0]  tw_fft_addr,
  input  logic        tw_post_en,
  input  logic [9:0]  tw_post_addr,
  output logic [31:0] tw_rd_data,
  input  logic        map_rd_en,
  input  logic [9:0]  map_rd_addr,
  output logic [31:0] map_rd_data,
  input  logic        curve_we,
  input  logic [9:0]  curve_addr,
  input  logic [31:0] curve_wdata,
  input  logic        cs_req,
  input  logic [9:0]  cs_addr,
  output logic        cs_gnt,
  output logic [31:0] cs_rdata,
  input  logic        tr_req,
  input  logic        tr_write,
  input  logic [1:0]  tr_table,
  input  logic [9:0]  tr_addr,
  input  logic [31:0] tr_wdata,
  output logic        tr_ack,
  output logic [31:0] tr_rdata,
  output logic        tr_busy_drop,
  output logic        tr_reset_drop
);

  import epu_pkg::*;

  // RING ACCESS STATE
  logic [3:0]  ring_men;     // one-hot table request, drives the macro enables
  logic [2:0]  ring_wen;     // WIN, TWID and MAP writes
  logic        ring_busy;    // tr_req taken, tr_ack not yet given
  logic        ring_issued;   // granted, acknowledged in the next cycle

  logic        accept;
  logic        curve_table;
  logic        reset_drop;
  logic        busy_drop;
  logic        curve_gnt;
  logic        ring_gnt;
  logic        abandon;
  logic        dropping;
  logic        pin_clear;
  logic [3:0]  table_hit;

  logic [31:0] win_data;
  logic [31:0] twid_data;
  logic [31:0] map_data;
  logic [31:0] curve_data;
  logic [31:0] table_data;

  // RING DECISION
  assign accept = tr_req && !ring_busy;
  assign curve_table = tr_table == TABLE_CURVE;
  assign reset_drop = clear;
  assign busy_drop = !clear && (curve_table ? tr_write : pass_busy);
  assign table_hit = 4'b0001 << tr_table;

  // The split write always wins CURVE, then the stream, then the ring.
  assign curve_gnt = ring_men[3] && !curve_we && !cs_req;
  assign ring_gnt = |ring_men[2:0] || curve_gnt;
  assign abandon = clear && ring_men[3] && !curve_gnt;
  assign dropping = (accept && (reset_drop || busy_drop)) || abandon;
  assign cs_gnt = cs_req && !curve_we;

  // Registers on macro pins take clear and rst_n synchronously, so a soft
  // reset never lands inside a macro setup window.
  assign pin_clear = clear || !rst_n;

  always_ff @(posedge clk) begin
    if (pin_clear) begin
      ring_men <= '0;
      ring_wen <= '0;
    end else if (accept && !busy_drop) begin
      ring_men <= table_hit;
      ring_wen <= tr_write ? table_hit[2:0] : 3'b000;
    end else begin
      ring_men[2:0] <= '0;
      ring_men[3] <= ring_men[3] && !curve_gnt;
      ring_wen <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_issued <= 1'b0;
      tr_ack <= 1'b0;
      tr_busy_drop <= 1'b0;
      tr_reset_drop <= 1'b0;
    end else begin
      if (accept) begin
        ring_busy <= 1'b1;
      end else if (tr_ack) begin
        ring_busy <= 1'b0;
      end
      ring_issued <= ring_gnt;
      tr_ack <= ring_issued || dropping;
      tr_busy_drop <= accept && busy_drop;
      tr_reset_drop <= (accept && reset_drop) || abandon;
    end
  end

  // MACROS
  table_ram u_win (
    .clk(clk),
    .men(win_rd_en || ring_men[0]),
    .wen(ring_wen[0]),
    .addr(win_rd_en ? win_rd_addr : tr_addr),
    .wdata(tr_wdata),
    .rdata(win_data)
  );

  table_ram u_twid (
    .clk(clk),
    .men(tw_fft_en || tw_post_en || ring_men[1]),
    .wen(ring_wen[1]),
    .addr(tw_fft_en ? tw_fft_addr : tw_post_en ? tw_post_addr : tr_addr),
    .wdata(tr_wdata),
    .rdata(twid_data)
  );

  table_ram u_map (
    .clk(clk),
    .men(map_rd_en || ring_men[2]),
    .wen(ring_wen[2]),
    .addr(map_rd_en ? map_rd_addr : tr_addr),
    .wdata(tr_wdata),
    .rdata(map_data)
  );

  table_ram u_curve (
    .clk(clk),
    .men(curve_we || cs_req || ring_men[3]),
    .wen(curve_we),
    .addr(curve_we ? curve_addr : cs_req ? cs_addr : tr_addr),
    .wdata(curve_wdata),
    .rdata(curve_data)
  );

  // READ DATA
  assign win_rd_data = win_data;
  assign tw_rd_data = twid_data;
  assign map_rd_data = map_data;
  assign cs_rdata = curve_data;

  always_comb begin
    case (tr_table)
      TABLE_WIN: table_data = win_data;
      TABLE_TWID: table_data = twid_data;
      TABLE_MAP: table_data = map_data;
      default: table_data = curve_data;
    endcase
  end

  assign tr_rdata = tr_busy_drop || tr_reset_drop ? 32'd0 : table_data;

endmodule
