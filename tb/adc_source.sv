`timescale 1ns/1ps

module adc_source (
  input  logic adc_clk,
  output logic [15:0] adc_data,
  output logic chirp_trig
);

  localparam int SAMPLES = 4096;
  localparam int MAX_CHIRPS = 64;
  localparam int MAX_ORDINALS = 1024;

  // SETTINGS
  realtime drive_delay = 6.0;  // adc_data and chirp_trig may arrive 2 to 22 ns after the edge
  realtime adc_period = 50.0;

  // SCENE
  logic [15:0] samples [0:MAX_CHIRPS*SAMPLES-1];
  int scene_chirps;

  // FEED CONTROL
  int next_chirp;         // scene chirp of the next chirp to start
  int remaining;          // chirps still to start
  int gap_cycles;         // idle cycles before a chirp that does not follow back to back
  int extra_ordinal;      // chirp that gets an extra trigger, -1 for none
  int extra_sample;       // sample cycle of that extra trigger
  int break_ordinal;      // chirp after which the next one waits gap_cycles
  bit stray_trigger;      // one trigger cycle at the next drive, with no chirp after it
  bit hold_start;         // a queued chirp waits while set, unless it follows back to back

  // CHIRP LOG, by ordinal
  realtime start_time [0:MAX_ORDINALS-1];  // edge that takes sample 0, known once it is driven
  realtime end_time [0:MAX_ORDINALS-1];    // edge that takes sample 4095
  int chirps_started;
  int chirps_finished;
  int errors;

  // DRIVE STATE
  int position;           // sample driven in this cycle, -1 when idle
  int ordinal;
  int base;
  int idle_run;
  bit start_pending;

  initial begin
    adc_data = '0;
    chirp_trig = 1'b0;
    scene_chirps = 0;
    next_chirp = 0;
    remaining = 0;
    gap_cycles = 8;
    extra_ordinal = -1;
    extra_sample = 0;
    break_ordinal = -1;
    stray_trigger = 1'b0;
    hold_start = 1'b0;
    chirps_started = 0;
    chirps_finished = 0;
    errors = 0;
    position = -1;
    ordinal = -1;
    base = 0;
    idle_run = 0;
    start_pending = 1'b0;
    for (int i = 0; i < MAX_ORDINALS; i++) begin
      start_time[i] = 0.0;
      end_time[i] = 0.0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns adc: %s", $realtime, message);
    end
  endtask

  task automatic load(input string path, input int chirps);
    if (chirps < 1 || chirps > MAX_CHIRPS) begin
      fail($sformatf("%s: %0d chirps do not fit", path, chirps));
      return;
    end
    if (position >= 0 || start_pending || remaining > 0) begin
      fail("samples loaded while a chirp is fed");
    end
    $readmemh(path, samples, 0, chirps * SAMPLES - 1);
    scene_chirps = chirps;
    next_chirp = 0;
  endtask

  // Queues count chirps, back to back with any running ones; returns the
  // ordinal of the first.
  task automatic feed(input int first_chirp, input int count, output int first_ordinal);
    if (position < 0 && !start_pending && remaining == 0) begin
      next_chirp = first_chirp % scene_chirps;
    end
    first_ordinal = chirps_started + (start_pending ? 1 : 0) + remaining;
    remaining += count;
  endtask

  task automatic stop();
    remaining = 0;
  endtask

  function automatic bit idle();
    return position < 0 && !start_pending && remaining == 0;
  endfunction

  // CYCLE ENGINE
  always @(posedge adc_clk) begin
    realtime edge_time;

    edge_time = $realtime;
    if (position == SAMPLES - 1) begin
      end_time[ordinal] = $realtime;
      chirps_finished = ordinal + 1;
    end

    #(drive_delay);

    // next sample
    if (start_pending) begin
      start_pending = 1'b0;
      ordinal = chirps_started;
      chirps_started++;
      if (ordinal >= MAX_ORDINALS) begin
        fail("chirp log overflow");
        ordinal = MAX_ORDINALS - 1;
      end
      start_time[ordinal] = edge_time + adc_period;
      base = next_chirp * SAMPLES;
      next_chirp = (next_chirp + 1) % scene_chirps;
      position = 0;
    end else if (position >= 0 && position < SAMPLES - 1) begin
      position++;
    end else begin
      position = -1;
    end

    // trigger
    chirp_trig = 1'b0;
    if (remaining > 0) begin
      if ((position == SAMPLES - 1 && ordinal != break_ordinal)
          || (position < 0 && idle_run >= gap_cycles && !hold_start)) begin
        chirp_trig = 1'b1;
        start_pending = 1'b1;
        remaining--;
      end
    end
    if (position >= 0 && ordinal == extra_ordinal && position == extra_sample) begin
      chirp_trig = 1'b1;
    end
    if (stray_trigger) begin
      chirp_trig = 1'b1;
      stray_trigger = 1'b0;
    end

    if (position >= 0) begin
      adc_data = samples[base + position];
      idle_run = 0;
    end else begin
      adc_data = 16'($urandom);
      idle_run++;
    end
  end

endmodule
