// Core half of the ring word handshake, one register access per request toggle.
module ring_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        reg_req,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  logic req_sync;
  logic req_seen;
  logic new_req;

  sync2 u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  assign new_req = req_sync ^ req_seen;

  // REQUEST CAPTURE
  // The ring holds the word until the acknowledgement, so it is stable here
  // two cycles before the synchronised toggle shows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      req_seen <= req_sync;
      reg_req <= new_req;
      if (new_req) begin
        reg_write <= req_write;
        reg_addr <= req_addr;
        reg_wdata <= req_wdata;
      end
    end
  end

  // ACKNOWLEDGE
  // reg_rdata is a register of regs held until the next access, so it is
  // returned as it is, a cycle ahead of the toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (reg_ack) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  assign ack_rdata = reg_rdata;

endmodule
