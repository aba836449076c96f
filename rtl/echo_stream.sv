// Echo curve read-out from CURVE onto the echo pins, one bin per echo clock cycle.
module echo_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  output logic        busy,
  input  logic        div_phase,
  output logic        cs_req,
  output logic [9:0]  cs_addr,
  input  logic        cs_gnt,
  input  logic [31:0] cs_rdata,
  input  logic        echo_clk_int,
  input  logic        echo_rst_n,
  output logic [15:0] echo_data,
  output logic        echo_valid
);

  // CORE SIDE
  logic [10:0] fetch_count;   // words granted, 1,024 when all are
  logic        read_wait;
  logic        read_land;
  logic [31:0] word;
  logic        primed;        // word 0 has landed
  logic        showing;
  logic [10:0] bin;           // next bin to show
  logic [15:0] half;
  logic        accept;
  logic        slot;
  logic        begin_show;
  logic        next_word;

  // half and showing change only on the core edges between echo edges, so
  // the echo registers never sample them as they switch. Showing begins on
  // the slot right after word 1 is requested, while cs_req still marks it.
  assign accept = start && !busy;
  assign slot = !div_phase;
  assign begin_show = slot && primed && !showing && cs_req;
  assign next_word = div_phase && ((showing && !bin[0] && !fetch_count[10]) || (primed && !showing && !cs_req));
  assign cs_addr = fetch_count[9:0];

  // FETCH
  // Word j + 1 is requested on the echo edge before bin 2j is taken into
  // half and lands three cycles later, or four after one lost grant, which
  // is after half takes bin 2j + 1 and before it takes bin 2j + 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count <= '0;
      cs_req <= 1'b0;
      read_wait <= 1'b0;
      read_land <= 1'b0;
    end else if (clear) begin
      fetch_count <= '0;
      cs_req <= 1'b0;
      read_wait <= 1'b0;
      read_land <= 1'b0;
    end else begin
      if (accept) begin
        fetch_count <= '0;
        cs_req <= 1'b1;
      end else if (cs_req && cs_gnt) begin
        fetch_count <= fetch_count + 11'd1;
        cs_req <= 1'b0;
      end else if (next_word) begin
        cs_req <= 1'b1;
      end
      read_wait <= cs_req && cs_gnt;
      read_land <= read_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (read_land) begin
      word <= cs_rdata;
    end
  end

  // SHOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      primed <= 1'b0;
      showing <= 1'b0;
      bin <= '0;
      half <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      primed <= 1'b0;
      showing <= 1'b0;
      bin <= '0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (slot && showing && bin == 11'd0) begin
        busy <= 1'b0;
      end
      if (begin_show) begin
        primed <= 1'b0;
      end else if (read_land && !showing) begin
        primed <= 1'b1;
      end
      if (begin_show) begin
        showing <= 1'b1;
        bin <= 11'd1;
        half <= word[15:0];
      end else if (slot && showing) begin
        showing <= bin != 11'd0;
        bin <= bin + 11'd1;
        half <= bin[0] ? word[31:16] : word[15:0];
      end
    end
  end

  // ECHO SIDE
  always_ff @(posedge echo_clk_int or negedge echo_rst_n) begin
    if (!echo_rst_n) begin
      echo_data <= '0;
      echo_valid <= 1'b0;
    end else begin
      echo_data <= half;
      echo_valid <= showing;
    end
  end

endmodule
