// Register file behind the ring: control, setup, status, table window and result buffer.
module regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [6:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         enable,
  output logic         proc_rst,
  output logic         cap_rst,
  output logic         map_en,
  output logic         stream_en,
  output logic         largest,
  output logic [5:0]   chirps_m1,
  output logic [15:0]  threshold,
  output logic [15:0]  phase_scale,
  output logic [15:0]  alpha,
  output logic [15:0]  beta,
  output logic         tr_req,
  output logic         tr_write,
  output logic [1:0]   tr_table,
  output logic [9:0]   tr_addr,
  output logic [31:0]  tr_wdata,
  input  logic         tr_ack,
  input  logic [31:0]  tr_rdata,
  input  logic         tr_busy_drop,
  input  logic         tr_reset_drop,
  input  logic         trig_early,
  input  logic         fifo_ovf,
  input  logic         pass_busy,
  input  logic         meas_busy,
  input  logic         res_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:16] res_info,     // only ECHO, SEEDED and E are defined
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  res_dist,
  input  logic [31:0]  res_rate,
  input  logic [19:0]  res_peak,
  input  logic [31:0]  res_level,
  input  logic [31:0]  res_phase,
  input  logic [15:0]  res_cycles,
  output logic         irq,
  output logic         fault
);

  import epu_pkg::*;

  // REGISTERS
  logic [6:0]  ctrl;
  logic [11:0] table_addr;
  logic        result_ready;
  logic        trig_sticky;
  logic        ovf_sticky;
  logic        busy_sticky;
  logic        reset_sticky;
  logic [15:0] record_number;
  logic        record_any;
  logic [15:0] number_next;
  logic [15:0] number_now;
  logic        respond;

  // READ BUFFER
  logic [15:0] buf_number;
  logic        buf_echo;
  logic        buf_seeded;
  logic [4:0]  buf_exponent;
  logic [31:0] buf_dist;
  logic [31:0] buf_rate;
  logic [19:0] buf_peak;
  logic [31:0] buf_level;
  logic [31:0] buf_phase;
  logic [15:0] buf_cycles;

  logic        access_write;
  logic        table_data;
  logic        continued;
  logic        info_read;
  logic        status_write;
  logic        table_step;
  logic [31:0] read_value;

  // ACCESS DECODE
  // On a read, reg_wdata[0] is set when the ring has already shifted out the
  // previous word of the same frame.
  assign access_write = reg_req && reg_write;
  assign table_data = reg_addr == REG_TABLE_DATA;
  assign continued = reg_wdata[0];
  assign info_read = reg_req && !reg_write && reg_addr == REG_RES_INFO && !continued;
  assign status_write = access_write && reg_addr == REG_STATUS;
  assign table_step = (reg_req && table_data && !reg_write && continued) || (tr_ack && reg_write);

  // CONTROL AND SETUP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      chirps_m1 <= '0;
      threshold <= '0;
      phase_scale <= '0;
      alpha <= '0;
      beta <= '0;
    end else if (access_write) begin
      case (reg_addr)
        REG_CTRL: ctrl <= reg_wdata[6:0];
        REG_SETUP: chirps_m1 <= reg_wdata[5:0];
        REG_THRESHOLD: threshold <= reg_wdata[15:0];
        REG_PHASE_SCALE: phase_scale <= reg_wdata[15:0];
        REG_ALPHA: alpha <= reg_wdata[15:0];
        REG_BETA: beta <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  assign enable = ctrl[0];
  assign proc_rst = ctrl[1];
  assign cap_rst = ctrl[2];
  assign map_en = ctrl[3];
  assign stream_en = ctrl[4];
  assign largest = ctrl[5];

  // TABLE WINDOW
  // A continued read first steps past the word the ring has taken, so a
  // burst leaves TABLE_ADDR on the first word it did not deliver.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= '0;
    end else if (access_write && reg_addr == REG_TABLE_ADDR) begin
      table_addr <= reg_wdata[11:0];
    end else if (table_step) begin
      table_addr[9:0] <= table_addr[9:0] + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_req <= 1'b0;
    end else if (reg_req && table_data) begin
      tr_req <= 1'b1;
    end else if (tr_ack) begin
      tr_req <= 1'b0;
    end
  end

  assign tr_write = reg_write;
  assign tr_table = table_addr[11:10];
  assign tr_addr = table_addr[9:0];
  assign tr_wdata = reg_wdata;

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
      trig_sticky <= 1'b0;
      ovf_sticky <= 1'b0;
      busy_sticky <= 1'b0;
      reset_sticky <= 1'b0;
    end else begin
      result_ready <= !info_read && (res_write || (result_ready && !(status_write && reg_wdata[0])));
      trig_sticky <= trig_early || (trig_sticky && !(status_write && reg_wdata[1]));
      ovf_sticky <= fifo_ovf || (ovf_sticky && !(status_write && reg_wdata[2]));
      busy_sticky <= tr_busy_drop || (busy_sticky && !(status_write && reg_wdata[3]));
      reset_sticky <= tr_reset_drop || (reset_sticky && !(status_write && reg_wdata[4]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
      fault <= 1'b0;
    end else begin
      irq <= ctrl[6] && result_ready;
      fault <= trig_sticky || ovf_sticky || busy_sticky || reset_sticky;
    end
  end

  // RECORD NUMBER
  // The record inputs already hold the new record while res_write is high,
  // so a copy in that cycle takes the new number and clears RESULT_READY.
  assign number_next = record_number + {15'd0, record_any};
  assign number_now = res_write ? number_next : record_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_number <= '0;
      record_any <= 1'b0;
    end else if (res_write) begin
      record_number <= number_next;
      record_any <= 1'b1;
    end
  end

  // RECORD COPY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_number <= '0;
      buf_echo <= 1'b0;
      buf_seeded <= 1'b0;
      buf_exponent <= '0;
      buf_dist <= '0;
      buf_rate <= '0;
      buf_peak <= '0;
      buf_level <= '0;
      buf_phase <= '0;
      buf_cycles <= '0;
    end else if (info_read) begin
      buf_number <= number_now;
      buf_echo <= res_info[16];
      buf_seeded <= res_info[17];
      buf_exponent <= res_info[28:24];
      buf_dist <= res_dist;
      buf_rate <= res_rate;
      buf_peak <= res_peak;
      buf_level <= res_level;
      buf_phase <= res_phase;
      buf_cycles <= res_cycles;
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    case (reg_addr)
      REG_ID: read_value = CHIP_ID;
      REG_CTRL: read_value[6:0] = ctrl;
      REG_SETUP: read_value[5:0] = chirps_m1;
      REG_THRESHOLD: read_value[15:0] = threshold;
      REG_PHASE_SCALE: read_value[15:0] = phase_scale;
      REG_ALPHA: read_value[15:0] = alpha;
      REG_BETA: read_value[15:0] = beta;
      REG_STATUS: begin
        read_value[0] = result_ready;
        read_value[1] = trig_sticky;
        read_value[2] = ovf_sticky;
        read_value[3] = busy_sticky;
        read_value[4] = reset_sticky;
        read_value[8] = pass_busy;
        read_value[9] = meas_busy;
      end
      REG_TABLE_ADDR: read_value[11:0] = table_addr;
      REG_RES_INFO: begin
        read_value[15:0] = buf_number;
        read_value[16] = buf_echo;
        read_value[17] = buf_seeded;
        read_value[28:24] = buf_exponent;
      end
      REG_RES_DIST: read_value = buf_dist;
      REG_RES_RATE: read_value = buf_rate;
      REG_RES_PEAK: read_value[19:0] = buf_peak;
      REG_RES_LEVEL: read_value = buf_level;
      REG_RES_PHASE: read_value = buf_phase;
      REG_RES_CYCLES: read_value[15:0] = buf_cycles;
      default: ;
    endcase
  end

  // RESPONSE
  // Register reads answer a cycle after the request, so RES_INFO returns the
  // buffer it has just filled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      respond <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      respond <= reg_req && !table_data;
      reg_ack <= respond || tr_ack;
      if (respond) begin
        reg_rdata <= read_value;
      end else if (tr_ack) begin
        reg_rdata <= tr_rdata;
      end
    end
  end

endmodule
