`timescale 1ns/1ps

module epu_chip_tb;

  // REGISTER MAP
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_SETUP = 7'h02;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h03;
  localparam logic [6:0] ADDR_PHASE_SCALE = 7'h04;
  localparam logic [6:0] ADDR_ALPHA = 7'h05;
  localparam logic [6:0] ADDR_BETA = 7'h06;
  localparam logic [6:0] ADDR_STATUS = 7'h07;
  localparam logic [6:0] ADDR_TABLE_ADDR = 7'h08;
  localparam logic [6:0] ADDR_TABLE_DATA = 7'h09;
  localparam logic [6:0] ADDR_RES_INFO = 7'h10;
  localparam logic [6:0] ADDR_RES_DIST = 7'h11;
  localparam logic [6:0] ADDR_RES_RATE = 7'h12;
  localparam logic [6:0] ADDR_RES_PEAK = 7'h13;
  localparam logic [6:0] ADDR_RES_LEVEL = 7'h14;
  localparam logic [6:0] ADDR_RES_PHASE = 7'h15;
  localparam logic [6:0] ADDR_RES_CYCLES = 7'h16;

  localparam logic [31:0] CHIP_ID = 32'h4A45_5055;

  // CTRL BITS
  localparam logic [31:0] ENABLE = 32'h01;
  localparam logic [31:0] PROC_RST = 32'h02;
  localparam logic [31:0] CAP_RST = 32'h04;
  localparam logic [31:0] MAP_EN = 32'h08;
  localparam logic [31:0] STREAM_EN = 32'h10;
  localparam logic [31:0] LARGEST = 32'h20;
  localparam logic [31:0] IRQ_EN = 32'h40;

  // STATUS BITS
  localparam logic [31:0] RESULT_READY = 32'h001;
  localparam logic [31:0] TRIG_EARLY = 32'h002;
  localparam logic [31:0] FIFO_OVF = 32'h004;
  localparam logic [31:0] TABLE_BUSY = 32'h008;
  localparam logic [31:0] RESET_DROP = 32'h010;
  localparam logic [31:0] PASS_BUSY = 32'h100;
  localparam logic [31:0] MEAS_BUSY = 32'h200;
  localparam logic [31:0] STICKY = 32'h01F;

  // TABLES
  localparam logic [1:0] TABLE_WIN = 2'd0;
  localparam logic [1:0] TABLE_TWID = 2'd1;
  localparam logic [1:0] TABLE_MAP = 2'd2;
  localparam logic [1:0] TABLE_CURVE = 2'd3;

  // SIZES
  localparam int SAMPLES = 4096;
  localparam int BINS = 2048;
  localparam int TABLE_WORDS = 1024;
  localparam int MAX_SCENES = 8;
  localparam int RECORD_WORDS = 6 * 40;

  // Pin-level cycles may exceed RES_CYCLES by the input registers, the
  // framing, the sample FIFO and the accumulator, at most this many.
  localparam int INPUT_LATENCY = 48;

  // Two curves of one scene at different counts may differ by the log
  // step's error (-4.39 to +3.00 units) plus the rounding of LOGN, on bins
  // well above the FFT's rounding noise.
  localparam int COUNT_TOLERANCE = 8;
  localparam int COUNT_RANGE = 4250;  // 50 dB

  localparam int FROM_MODEL = 0;
  localparam int PREDICT = 1;
  localparam int WITHOUT_ECHO = 2;  // the model's spectrum under a threshold above every bin

  // CLOCKS AND PINS
  realtime core_period = 10.0;
  realtime adc_period = 50.0;
  realtime ring_period = 40.0;
  realtime ring_stretch = 0.0;

  logic core_clk;
  logic adc_clk;
  logic ring_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  wire [15:0] adc_data;
  wire chirp_trig;
  wire ring_sel;
  wire ring_in;
  wire ring_out;
  wire irq;
  wire fault;
  wire echo_clk;
  wire [15:0] echo_data;
  wire echo_valid;

  epu_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .chirp_trig(chirp_trig),
    .ring_clk(ring_clk),
    .ring_sel(ring_sel),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .irq(irq),
    .fault(fault),
    .echo_clk(echo_clk),
    .echo_data(echo_data),
    .echo_valid(echo_valid)
  );

  ring_host u_ring (
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_sel(ring_sel),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  adc_source u_adc (
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .chirp_trig(chirp_trig)
  );

  echo_monitor u_echo (
    .echo_clk(echo_clk),
    .echo_data(echo_data),
    .echo_valid(echo_valid),
    .rst_n(rst_n)
  );

  // RUN STATE
  string test_name;
  string case_dir;
  int unsigned random_state;
  int errors;
  int longest_pass;
  int longest_input;      // pin cycles beyond RES_CYCLES
  int passes_measured;
  realtime watchdog_limit;

  logic [31:0] ctrl_shadow;
  int record_count;
  int records_checked;
  int streams_seen;

  // irq rising edges
  realtime irq_time [0:255];
  int irq_count;
  int irq_taken;
  bit pins_checking;
  bit fault_expected;

  // tracker state as the bench predicts it
  bit track_valid;
  int track_bin;
  logic [15:0] track_phase;
  logic [31:0] track_distance;
  logic [31:0] track_rate;
  logic [31:0] track_unwrapped;

  // SCENES AND TABLES
  string scene_name [0:MAX_SCENES-1];
  logic [31:0] setup_words [0:MAX_SCENES*16-1];
  logic [31:0] records [0:RECORD_WORDS-1];
  int scene_record_base [0:MAX_SCENES-1];
  int scene_slot [0:MAX_SCENES-1];
  int scenes_loaded;
  int records_loaded;
  int slots_loaded;
  int samples_scene;

  logic [31:0] tables [0:3*TABLE_WORDS-1];  // WIN, TWID and MAP as loaded
  logic [31:0] map_file [0:TABLE_WORDS-1];
  logic [15:0] stream_copy [0:3*BINS-1];

  // CLOCK GENERATORS
  task automatic run_core_clock();
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic set_adc_period(input realtime period);
    adc_period = period;
    u_adc.adc_period = period;
  endtask

  task automatic run_adc_clock(input realtime phase);
    adc_clk = 1'b0;
    #(phase);
    forever begin
      #(adc_period / 2.0);
      adc_clk = ~adc_clk;
    end
  endtask

  // ring_stretch lengthens one low phase, to move the ring clock against the core clock
  task automatic run_ring_clock(input realtime phase);
    ring_clk = 1'b0;
    #(phase);
    forever begin
      #(ring_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
    end
  endtask

  // WATCHDOG
  initial begin
    watchdog_limit = 1.0e9;
    forever begin
      #(10000.0);
      if ($realtime > watchdog_limit) begin
        fail("watchdog expired");
        report();
      end
    end
  end

  // PIN MONITORS
  always @(posedge irq) begin
    if (pins_checking) begin
      irq_time[irq_count % 256] = $realtime;
      irq_count++;
    end
  end

  always @(posedge fault) begin
    if (pins_checking && rst_n && !fault_expected) begin
      fail("fault raised");
    end
  end

  // MESSAGES
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.1f ns %s: %s", $realtime, test_name, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic report();
    int total;

    total = errors + u_ring.errors + u_adc.errors + u_echo.errors;
    if (passes_measured == 0) begin
      $display("ERROR %s: no pass was measured", test_name);
      total++;
    end
    $display("NOTE %s: %0d records, %0d streams (%0d cut by a reset), %0d stream words checked",
             test_name, records_checked, u_echo.streams_started, u_echo.streams_cut,
             u_echo.words_checked);
    $display("NOTE %s: RES_CYCLES at most %0d cycles short of the pins", test_name,
             longest_input);
    $display("FIGURE measurement_cycles %0d", longest_pass);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  // RING ACCESS
  task automatic ring_write(input logic [6:0] address, input logic [31:0] value);
    u_ring.write(address, value);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    u_ring.read(address, value);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] mask,
                            input logic [31:0] want, input string what);
    logic [31:0] value;

    ring_read(address, value);
    if ((value & mask) !== (want & mask)) begin
      fail($sformatf("%s: register %02h reads %h, expected %h (mask %h)", what, address,
                     value, want, mask));
    end
  endtask

  // PROC_RST ends a running stream early. A stream that starts after it must
  // be whole, which the next record checks.
  task automatic set_ctrl(input logic [31:0] value);
    if ((value & PROC_RST) != 0) begin
      u_echo.cut_allowed = 1'b1;
    end
    ctrl_shadow = value;
    ring_write(ADDR_CTRL, value);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] want,
                               input string what);
    expect_reg(ADDR_STATUS, mask, want, what);
  endtask

  task automatic clear_status(input logic [31:0] bits);
    ring_write(ADDR_STATUS, bits);
  endtask

  task automatic set_table_addr(input logic [1:0] table_id, input int word);
    ring_write(ADDR_TABLE_ADDR, {20'd0, table_id, 10'(word)});
  endtask

  // The frame queued here starts at the fourth ring_clk edge after the call.
  // Called as rst_n rises, that is the first edge at which the port takes a
  // frame, since it must see ring_sel low once after its reset release.
  task automatic wait_first_ring_cycle();
    repeat (2) @(posedge ring_clk);
    #(ring_period / 4.0);
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic wait_chirps_finished(input int count);
    realtime deadline;

    deadline = $realtime + (count - u_adc.chirps_finished + 1) * SAMPLES * adc_period + 5000.0;
    while (u_adc.chirps_finished < count && $realtime < deadline) begin
      #(1000.0);
    end
    if (u_adc.chirps_finished < count) begin
      fail($sformatf("chirp %0d never ended", count - 1));
    end
  endtask

  task automatic wait_chirps_started(input int count);
    realtime deadline;

    deadline = $realtime + (count - u_adc.chirps_started + 1) * SAMPLES * adc_period + 5000.0;
    while (u_adc.chirps_started < count && $realtime < deadline) begin
      #(100.0);
    end
    if (u_adc.chirps_started < count) begin
      fail($sformatf("chirp %0d never started", count - 1));
    end
  endtask

  // RESETS
  task automatic check_outputs_in_reset(input string when);
    if (irq !== 1'b0 || fault !== 1'b0 || echo_valid !== 1'b0 || ring_out !== 1'b0) begin
      fail($sformatf("%s: irq %b fault %b echo_valid %b ring_out %b while rst_n is low", when,
                     irq, fault, echo_valid, ring_out));
    end
  endtask

  task automatic clear_tracker();
    track_valid = 1'b0;
    track_distance = '0;
    track_rate = '0;
    track_unwrapped = '0;
  endtask

  task automatic forget_state();
    ctrl_shadow = '0;
    record_count = 0;
    clear_tracker();
    irq_taken = irq_count;
  endtask

  task automatic assert_reset();
    u_echo.cut_allowed = 1'b1;
    rst_n = 1'b0;
    #(5.0);
    check_outputs_in_reset("assertion");
    forget_state();
  endtask

  task automatic release_reset();
    check_outputs_in_reset("release");
    rst_n = 1'b1;
    forget_state();
  endtask

  task automatic pulse_reset(input realtime low_time);
    assert_reset();
    #(low_time - 5.0);
    release_reset();
  endtask

  task automatic settle_after_reset();
    #(20 * core_period);
    streams_seen = u_echo.streams_started;
    u_echo.cut_allowed = 1'b0;
  endtask

  // Set in one frame and cleared in the next, the shortest soft reset.
  // PROC_RST also clears the tracker.
  task automatic soft_reset(input logic [31:0] bits);
    set_ctrl(ctrl_shadow | bits);
    set_ctrl(ctrl_shadow & ~bits);
    if ((bits & PROC_RST) != 0) begin
      clear_tracker();
    end
  endtask

  // From the ring_clk edge that samples the last bit of the CTRL word that
  // ends a soft reset, to the given rising adc_clk edge after the fifth
  // core_clk edge. Edge 3 is the first that takes a chirp_trig, and a trigger
  // must be driven in the cycle before the edge that samples it.
  localparam int RELEASE_CORE_EDGES = 5;
  localparam int FIRST_TRIGGER_EDGE = 3;

  task automatic wait_capture_release(input realtime word_end, input int adc_edges);
    wait_until(word_end);
    repeat (RELEASE_CORE_EDGES) @(posedge core_clk);
    repeat (adc_edges) @(posedge adc_clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    #(20.0);
    pins_checking = 1'b1;
    u_ring.checking = 1'b1;
    u_echo.checking = 1'b1;
    #(480.0 + (next_random() % 1000) / 10.0);
    release_reset();
    wait_first_ring_cycle();
    expect_reg(ADDR_ID, '1, CHIP_ID, "ID after reset");
    settle_after_reset();
  endtask

  // FILES
  function automatic string case_path(input string scene, input string file);
    return {case_dir, "/", scene, "/", file};
  endfunction

  task automatic load_table_files();
    for (int i = 0; i < 2 * TABLE_WORDS; i++) begin
      tables[i] = 'x;
    end
    $readmemh(case_path("tables", "win.hex"), tables, 0, TABLE_WORDS - 1);
    $readmemh(case_path("tables", "twid.hex"), tables, TABLE_WORDS, 2 * TABLE_WORDS - 1);
    for (int i = 0; i < 2 * TABLE_WORDS; i++) begin
      if ($isunknown(tables[i])) begin
        fail($sformatf("table file word %0d is missing", i));
        break;
      end
    end
  endtask

  function automatic int setup_of(input int scene, input int index);
    return int'(setup_words[scene * 16 + index]);
  endfunction

  function automatic int chirps_per(input int scene);
    return setup_of(scene, 1) + 1;
  endfunction

  task automatic load_scene(input string name, output int scene);
    int chirps;
    int measurements;

    scene = scenes_loaded;
    if (scene >= MAX_SCENES) begin
      fail("too many scenes");
      scene = 0;
      return;
    end
    scenes_loaded++;
    scene_name[scene] = name;
    for (int i = 0; i < 16; i++) begin
      setup_words[scene * 16 + i] = 'x;
    end
    $readmemh(case_path(name, "setup.hex"), setup_words, scene * 16, scene * 16 + 15);
    chirps = setup_of(scene, 0);
    measurements = setup_of(scene, 7);
    if ($isunknown(setup_words[scene * 16]) || chirps < 1 || chirps > 64
        || setup_of(scene, 1) > 63 || measurements < 1
        || records_loaded + 6 * measurements > RECORD_WORDS) begin
      fail($sformatf("scene %s: setup.hex unusable", name));
      return;
    end

    scene_record_base[scene] = records_loaded;
    $readmemh(case_path(name, "record.hex"), records, records_loaded,
              records_loaded + 6 * measurements - 1);
    records_loaded += 6 * measurements;

    scene_slot[scene] = slots_loaded;
    u_echo.load(case_path(name, "curve.hex"), slots_loaded, measurements);
    slots_loaded += measurements;
  endtask

  task automatic use_samples(input int scene);
    if (samples_scene != scene) begin
      u_adc.load(case_path(scene_name[scene], "adc.hex"), setup_of(scene, 0));
      samples_scene = scene;
    end
  endtask

  // TABLE LOADS
  task automatic load_table(input logic [1:0] table_id);
    set_table_addr(table_id, 0);
    for (int i = 0; i < TABLE_WORDS; i++) begin
      u_ring.words[i] = tables[table_id * TABLE_WORDS + i];
    end
    u_ring.burst_write(ADDR_TABLE_DATA, TABLE_WORDS);
    expect_reg(ADDR_TABLE_ADDR, '1, {20'd0, table_id, 10'd0}, "TABLE_ADDR after a full table");
  endtask

  task automatic load_tables();
    load_table(TABLE_WIN);
    load_table(TABLE_TWID);
  endtask

  task automatic check_table_words(input logic [1:0] table_id, input int first, input int count);
    int word;

    set_table_addr(table_id, first);
    u_ring.burst_read(ADDR_TABLE_DATA, count);
    for (int i = 0; i < count; i++) begin
      word = (first + i) % TABLE_WORDS;
      if (u_ring.words[i] !== tables[table_id * TABLE_WORDS + word]) begin
        fail($sformatf("table %0d word %0d reads %h, expected %h", table_id, word,
                       u_ring.words[i], tables[table_id * TABLE_WORDS + word]));
      end
    end
  endtask

  // SCENE SET-UP
  task automatic write_setup(input int scene);
    ring_write(ADDR_SETUP, setup_words[scene * 16 + 1]);
    ring_write(ADDR_THRESHOLD, setup_words[scene * 16 + 2]);
    ring_write(ADDR_PHASE_SCALE, setup_words[scene * 16 + 3]);
    ring_write(ADDR_ALPHA, setup_words[scene * 16 + 4]);
    ring_write(ADDR_BETA, setup_words[scene * 16 + 5]);
  endtask

  function automatic logic [31:0] scene_ctrl(input int scene);
    return (setup_words[scene * 16 + 6] & ~(ENABLE | PROC_RST | CAP_RST)) | STREAM_EN | IRQ_EN
           | ENABLE;
  endfunction

  // A table is loaded with ENABLE clear and no pass running.
  task automatic configure(input int scene);
    write_setup(scene);
    if (setup_of(scene, 8) != 0) begin
      if ((ctrl_shadow & ENABLE) != 0) begin
        set_ctrl(ctrl_shadow & ~ENABLE);
      end
      $readmemh(case_path(scene_name[scene], "map.hex"), map_file);
      for (int i = 0; i < TABLE_WORDS; i++) begin
        tables[2 * TABLE_WORDS + i] = map_file[i];
      end
      load_table(TABLE_MAP);
    end
    set_ctrl(scene_ctrl(scene));
  endtask

  // The monitor takes the curve of the next stream from here.
  task automatic expect_curve(input int scene, input int measurement);
    u_echo.next_slot = (ctrl_shadow & STREAM_EN) != 0 ? scene_slot[scene] + measurement : -1;
  endtask

  // RECORD CHECKS
  // Without the map the candidate rule keeps the offset within -128 to 127,
  // so the bin follows from the peak position alone.
  function automatic int bin_of_peak(input logic [31:0] peak);
    return (int'(peak[19:0]) + 128) >> 8;
  endfunction

  function automatic longint signed32(input logic [31:0] value);
    return longint'($signed(value));
  endfunction

  // Tracker update from the record's own peak and phase
  task automatic predict(input int scene, input logic [31:0] info, input logic [31:0] peak,
                         input logic [31:0] phase, output bit seeded,
                         output logic [31:0] distance, output logic [31:0] rate,
                         output logic [15:0] step);
    int bin;
    longint phase_step;
    longint moved;
    longint residual;
    longint alpha;
    longint beta;

    seeded = 1'b0;
    step = '0;
    if (!info[16]) begin
      track_valid = 1'b0;
      distance = track_distance;
      rate = track_rate;
      return;
    end

    bin = bin_of_peak(peak);
    if (!track_valid || bin - track_bin > 1 || track_bin - bin > 1) begin
      seeded = 1'b1;
      track_distance = {4'd0, peak[19:0], 8'd0};
      track_unwrapped = track_distance;
      track_rate = '0;
    end else begin
      alpha = longint'(setup_words[scene * 16 + 4][15:0]);
      beta = longint'(setup_words[scene * 16 + 5][15:0]);
      phase_step = longint'($signed(16'(phase[15:0] - track_phase)));
      moved = (phase_step * longint'(setup_words[scene * 16 + 3][15:0])) >>> 16;
      track_unwrapped = 32'(signed32(track_unwrapped) + moved);
      residual = signed32(32'(track_unwrapped - track_distance - track_rate));
      if (residual > 32767) begin
        residual = 32767;
      end else if (residual < -32768) begin
        residual = -32768;
      end
      track_distance = 32'(signed32(track_distance) + signed32(track_rate)
                           + ((alpha * residual) >>> 16));
      track_rate = 32'(signed32(track_rate) + ((beta * residual) >>> 16));
      step = 16'(phase_step);
    end
    track_bin = bin;
    track_phase = phase[15:0];
    track_valid = 1'b1;
    distance = track_distance;
    rate = track_rate;
  endtask

  // The prediction serves the runs whose history the model does not follow,
  // so it must agree with the model wherever the model applies.
  task automatic check_prediction(input int scene, input string what, input logic [31:0] info,
                                  input logic [31:0] distance, input logic [31:0] rate,
                                  input logic [31:0] peak, input logic [31:0] phase);
    bit seeded;
    logic [31:0] predicted_distance;
    logic [31:0] predicted_rate;
    logic [15:0] step;

    predict(scene, info, peak, phase, seeded, predicted_distance, predicted_rate, step);
    if (seeded !== info[17] || predicted_distance !== distance || predicted_rate !== rate
        || step !== phase[31:16]) begin
      fail($sformatf("%s: bench tracker prediction %b %h %h %h differs from the model", what,
                     seeded, predicted_distance, predicted_rate, step));
    end
  endtask

  task automatic compare(input string what, input logic [31:0] value, input logic [31:0] want);
    if (value !== want) begin
      fail($sformatf("%s is %h, expected %h", what, value, want));
    end
  endtask

  task automatic wait_irq(input realtime deadline, output realtime moment, output bit found);
    while (irq_taken >= irq_count && $realtime < deadline) begin
      #(200.0);
    end
    found = irq_taken < irq_count;
    moment = found ? irq_time[irq_taken % 256] : 0.0;
    if (found) begin
      irq_taken++;
    end
  endtask

  // Reads one record, RES_INFO first, and checks it against measurement m of
  // the scene; last_ordinal is the chirp whose last sample ends it. One
  // process does the work for every caller.
  int record_scene;
  int record_measurement;
  int record_mode;
  int record_last_ordinal;
  bit record_stream;
  int record_requests;
  int records_served;
  int readout_scene;
  int readout_hold;
  int readout_next_slot;

  task automatic take_record(input int scene, input int measurement, input int mode,
                             input int last_ordinal, input bit stream_expected);
    record_scene = scene;
    record_measurement = measurement;
    record_mode = mode;
    record_last_ordinal = last_ordinal;
    record_stream = stream_expected;
    record_requests++;
    wait (records_served == record_requests);
  endtask

  initial begin
    record_requests = 0;
    records_served = 0;
    readout_scene = -1;
    readout_hold = -1;
    readout_next_slot = -1;
    forever begin
      wait (record_requests != records_served);
      check_record(record_scene, record_measurement, record_mode, record_last_ordinal,
                   record_stream);
      records_served++;
    end
  end

  task automatic check_record(input int scene, input int measurement, input int mode,
                              input int last_ordinal, input bit stream_expected);
    realtime deadline;
    realtime moment;
    bit found;
    int base;
    int pins;
    string what;
    logic [31:0] value;
    logic [31:0] want_info;
    logic [31:0] want_distance;
    logic [31:0] want_rate;
    logic [31:0] want_phase;
    logic [31:0] model_info;
    logic [31:0] model_peak;
    logic [31:0] model_level;
    logic [31:0] model_phase;
    bit seeded;
    bit held;
    logic [15:0] step;

    what = $sformatf("%s measurement %0d", scene_name[scene], measurement);
    base = scene_record_base[scene] + 6 * measurement;
    model_info = records[base];
    model_peak = records[base + 3];
    model_level = records[base + 4];
    model_phase = records[base + 5];
    if (mode == WITHOUT_ECHO) begin
      model_info[17:16] = 2'b00;
      model_peak = '0;
      model_level = '0;
      model_phase = '0;
    end

    if (last_ordinal >= 0) begin
      wait_chirps_finished(last_ordinal + 1);
    end
    deadline = $realtime + 60000 * core_period;
    wait_irq(deadline, moment, found);
    if (!found) begin
      fail($sformatf("%s: no result record", what));
      return;
    end
    if (rst_n) begin
      u_echo.cut_allowed = 1'b0;
    end

    want_info = model_info;
    want_distance = records[base + 1];
    want_rate = records[base + 2];
    want_phase = model_phase;
    if (mode != FROM_MODEL) begin
      predict(scene, model_info, model_peak, model_phase, seeded, want_distance, want_rate,
              step);
      want_info[17] = seeded;
      want_phase[31:16] = step;
    end else begin
      check_prediction(scene, what, model_info, want_distance, want_rate, model_peak,
                       model_phase);
    end
    want_info[15:0] = 16'(record_count);

    ring_read(ADDR_RES_INFO, value);
    compare({what, " RES_INFO"}, value, want_info);
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq still high after RES_INFO was read", what));
    end

    // With readout_hold on this measurement the next record comes before the
    // rest is read, and the read buffer must still hold this one.
    held = measurement == readout_hold && scene == readout_scene;
    if (held) begin
      u_echo.next_slot = readout_next_slot;
      deadline = $realtime + 2 * SAMPLES * adc_period;
      while (irq_count <= irq_taken && $realtime < deadline) begin
        #(200.0);
      end
      if (irq_count <= irq_taken) begin
        fail($sformatf("%s: no next record to read across", what));
      end
    end
    ring_read(ADDR_RES_DIST, value);
    compare({what, " RES_DIST"}, value, want_distance);
    ring_read(ADDR_RES_RATE, value);
    compare({what, " RES_RATE"}, value, want_rate);
    ring_read(ADDR_RES_PEAK, value);
    compare({what, " RES_PEAK"}, value, model_peak);
    ring_read(ADDR_RES_LEVEL, value);
    compare({what, " RES_LEVEL"}, value, model_level);
    ring_read(ADDR_RES_PHASE, value);
    compare({what, " RES_PHASE"}, value, want_phase);
    ring_read(ADDR_RES_CYCLES, value);
    if (value[31:16] !== 16'd0) begin
      fail($sformatf("%s: RES_CYCLES is %h", what, value));
    end

    if (last_ordinal >= 0) begin
      pins = int'($ceil((moment - u_adc.end_time[last_ordinal]) / core_period));
      if (int'(value[15:0]) > pins || pins - int'(value[15:0]) > INPUT_LATENCY) begin
        fail($sformatf("%s: RES_CYCLES %0d against %0d cycles at the pins", what, value[15:0],
                       pins));
      end
      if (pins > longest_pass) begin
        longest_pass = pins;
      end
      if (pins - int'(value[15:0]) > longest_input) begin
        longest_input = pins - int'(value[15:0]);
      end
      passes_measured++;
      if (pins > 20000) begin
        note($sformatf("%s took %0d cycles", what, pins));
      end
    end

    record_count++;
    records_checked++;

    if (stream_expected) begin
      if (u_echo.streams_started != streams_seen + (held ? 2 : 1)) begin
        fail($sformatf("%s: %0d echo streams after the record, expected 1", what,
                       u_echo.streams_started - streams_seen));
      end
      streams_seen++;
    end else if (u_echo.streams_started != streams_seen) begin
      fail($sformatf("%s: echo stream without STREAM_EN", what));
      streams_seen = u_echo.streams_started;
    end
  endtask

  task automatic wait_stream_done();
    realtime deadline;

    deadline = $realtime + 3 * BINS * 2.0 * core_period;
    while (u_echo.streams_finished < u_echo.streams_started && $realtime < deadline) begin
      #(200.0);
    end
    if (u_echo.streams_finished < u_echo.streams_started) begin
      fail("echo stream did not end");
    end
  endtask

  // Measurements first to first + count - 1 of a scene, chirps back to back.
  // With tail set, one more chirp starts the next measurement under the last
  // pass, and a chirp that starts with ENABLE clear discards it.
  task automatic measure(input int scene, input int first, input int count, input int mode,
                         input bit tail);
    int chirps;
    int ordinal;
    bit stream_on;

    chirps = chirps_per(scene);
    stream_on = (ctrl_shadow & STREAM_EN) != 0;
    use_samples(scene);
    u_adc.feed(first * chirps, count * chirps + (tail ? 2 : 0), ordinal);
    for (int i = 0; i < count; i++) begin
      expect_curve(scene, first + i);
      if (tail && i == count - 1) begin
        wait_chirps_started(ordinal + count * chirps + 1);
        #(20000.0);
        set_ctrl(ctrl_shadow & ~ENABLE);
      end
      take_record(scene, first + i, mode, ordinal + i * chirps + chirps - 1, stream_on);
    end
    if (tail) begin
      wait_chirps_finished(ordinal + count * chirps + 2);
      #(2000.0);
      expect_status(MEAS_BUSY | PASS_BUSY, '0, "after the discarded chirp");
      set_ctrl(ctrl_shadow | ENABLE);
    end
    wait_stream_done();
  endtask

  // A record read without the model, to compare two measurements
  task automatic read_result(input int last_ordinal, output logic [31:0] result [0:5]);
    realtime moment;
    bit found;

    wait_chirps_finished(last_ordinal + 1);
    wait_irq($realtime + 60000 * core_period, moment, found);
    if (!found) begin
      fail("no result record");
      return;
    end
    for (int i = 0; i < 6; i++) begin
      ring_read(ADDR_RES_INFO + 7'(i), result[i]);
    end
    record_count++;
    streams_seen++;
  endtask

  task automatic check_quiet(input string what);
    #(2000.0);
    if (irq_taken != irq_count) begin
      fail($sformatf("%s: %0d result records not expected", what, irq_count - irq_taken));
      irq_taken = irq_count;
    end
    expect_status('1, '0, what);
    if (fault !== 1'b0 || irq !== 1'b0) begin
      fail($sformatf("%s: fault %b irq %b", what, fault, irq));
    end
  endtask

  task automatic run_scene(input string name);
    int scene;

    load_scene(name, scene);
    configure(scene);
    measure(scene, 0, setup_of(scene, 7), FROM_MODEL, chirps_per(scene) > 1);
    check_quiet({name, " done"});
  endtask

  // TESTS
  // One chirp beyond the scene keeps every pass of it under the next chirp.
  // That chirp is chirp 0 again, so its record is the model's first with the
  // tracker carried on. The power window is the last pass that has a chirp
  // under it, from its last accumulated sample to its record, so the power is
  // the pass's own and not an average over the gaps between passes.
  task automatic test_workload();
    int scene;
    int measurements;
    int ordinal;
    realtime window_end;

    watchdog_limit = 12.0e6;
    power_up();
    load_tables();
    load_scene("workload", scene);
    configure(scene);
    measurements = setup_of(scene, 7);
    use_samples(scene);
    u_adc.feed(0, measurements + 1, ordinal);
    for (int m = 0; m < measurements; m++) begin
      expect_curve(scene, m);
      take_record(scene, m, FROM_MODEL, ordinal + m, 1'b1);
    end
    window_end = irq_time[(irq_count - 1) % 256];
    expect_curve(scene, 0);
    take_record(scene, 0, PREDICT, ordinal + measurements, 1'b1);
    wait_stream_done();
    check_quiet("workload done");
    $display("FIGURE power_from_ns %0d", int'(u_adc.end_time[ordinal + measurements - 1]));
    $display("FIGURE power_to_ns %0d", int'(window_end));
  endtask

  task automatic test_avg64();
    watchdog_limit = 25.0e6;
    power_up();
    load_tables();
    run_scene("avg64");
  endtask

  // The setup of the next scene is written while the pass of the previous
  // one runs, and its chirps start under that pass.
  task automatic setup_during_pass(input int scene);
    #(2000.0);
    expect_status(PASS_BUSY, PASS_BUSY, "before the setup write");
    write_setup(scene);
    set_ctrl(scene_ctrl(scene));
    expect_status(PASS_BUSY, PASS_BUSY, "after the setup write");
  endtask

  task automatic keep_stream(input int index);
    wait_stream_done();
    for (int i = 0; i < BINS; i++) begin
      stream_copy[index * BINS + i] = u_echo.captured[i];
    end
  endtask

  task automatic compare_counts();
    int peak;
    int used;
    int difference;

    peak = 0;
    for (int i = 0; i < BINS; i++) begin
      if (int'(stream_copy[i]) > peak) begin
        peak = int'(stream_copy[i]);
      end
    end
    used = 0;
    for (int i = 0; i < BINS; i++) begin
      if (int'(stream_copy[i]) >= peak - COUNT_RANGE) begin
        used++;
        for (int j = 1; j < 3; j++) begin
          difference = int'(stream_copy[j * BINS + i]) - int'(stream_copy[i]);
          if (difference > COUNT_TOLERANCE || difference < -COUNT_TOLERANCE) begin
            fail($sformatf("bin %0d: curve at N = %0d differs from N = 1 by %0d", i,
                           j == 1 ? 16 : 5, difference));
          end
        end
      end
    end
    note($sformatf("%0d bins within 50 dB of the peak compared across counts", used));
    if (used < 5) begin
      fail("too few bins to compare the counts");
    end
  endtask

  // The first chirp of a measurement writes its sums, so a chirp measured
  // after five must give the same curve as one measured after one. The
  // table window has w[0] = 0, which hides sample 0, so WIN word 0 is set
  // to full scale first.
  task automatic compare_first_chirp(input int scene);
    int ordinal;
    int differ;
    logic [31:0] after_five [0:5];
    logic [31:0] after_one [0:5];

    set_ctrl(ctrl_shadow & ~ENABLE);
    tables[0] = '1;
    set_table_addr(TABLE_WIN, 0);
    ring_write(ADDR_TABLE_DATA, tables[0]);
    configure(scene);
    use_samples(scene);
    u_echo.next_slot = -2;
    u_adc.feed(0, 2, ordinal);
    read_result(ordinal, after_five);
    keep_stream(0);
    read_result(ordinal + 1, after_one);
    keep_stream(1);

    compare("RES_INFO echo and exponent after five chirps", after_five[0] & 32'hFFFD_0000,
            after_one[0] & 32'hFFFD_0000);
    for (int i = 3; i < 5; i++) begin
      compare($sformatf("record word %0d after five chirps", i), after_five[i], after_one[i]);
    end
    compare("RES_PHASE after five chirps", after_five[5] & 32'hFFFF, after_one[5] & 32'hFFFF);
    differ = 0;
    for (int i = 0; i < BINS; i++) begin
      if (stream_copy[i] !== stream_copy[BINS + i]) begin
        differ++;
      end
    end
    if (differ != 0) begin
      fail($sformatf("%0d curve bins after five chirps differ from those after one", differ));
    end
  endtask

  task automatic test_counts();
    int one;
    int sixteen;
    int five;
    int first_one;
    int first_sixteen;
    int first_five;

    watchdog_limit = 14.0e6;
    power_up();
    load_tables();
    load_scene("scale1", one);
    load_scene("scale16", sixteen);
    load_scene("scale5", five);

    configure(one);
    use_samples(one);
    u_adc.feed(0, 1, first_one);
    expect_curve(one, 0);
    wait_chirps_finished(first_one + 1);
    setup_during_pass(sixteen);
    use_samples(sixteen);
    u_adc.feed(0, 16, first_sixteen);
    take_record(one, 0, FROM_MODEL, first_one, 1'b1);
    keep_stream(0);

    expect_curve(sixteen, 0);
    wait_chirps_finished(first_sixteen + 16);
    setup_during_pass(five);
    use_samples(five);
    u_adc.feed(0, 5, first_five);
    take_record(sixteen, 0, PREDICT, first_sixteen + 15, 1'b1);
    keep_stream(1);

    expect_curve(five, 0);
    take_record(five, 0, PREDICT, first_five + 4, 1'b1);
    keep_stream(2);
    compare_counts();

    // a measurement cut by a chirp that starts with ENABLE clear is
    // discarded, and the next one counts its five chirps anew
    u_adc.feed(0, 2, first_five);
    wait_chirps_started(first_five + 1);
    #(20000.0);
    set_ctrl(ctrl_shadow & ~ENABLE);
    wait_chirps_finished(first_five + 2);
    #(2000.0);
    expect_status(MEAS_BUSY | PASS_BUSY, '0, "after the discarded measurement");
    set_ctrl(ctrl_shadow | ENABLE);
    u_adc.feed(0, 5, first_five);
    take_record(five, 0, PREDICT, first_five + 4, 1'b1);
    wait_stream_done();
    compare_first_chirp(one);
    check_quiet("counts done");
  endtask

  // REGISTER ACCESS
  function automatic logic [6:0] unused_address(input int index);
    case (index)
      0: return 7'h0A;
      1: return 7'h0F;
      2: return 7'h17;
      3: return 7'h20;
      4: return 7'h55;
      default: return 7'h7F;
    endcase
  endfunction

  task automatic check_rw(input logic [6:0] address, input logic [31:0] mask, input string name);
    logic [31:0] pattern;

    pattern = next_random();
    ring_write(address, pattern);
    expect_reg(address, '1, pattern & mask, {name, " pattern"});
    ring_write(address, ~pattern);
    expect_reg(address, '1, ~pattern & mask, {name, " inverse"});
    ring_write(address, '0);
    expect_reg(address, '1, '0, {name, " zero"});
  endtask

  task automatic check_registers();
    expect_reg(ADDR_ID, '1, CHIP_ID, "ID");
    for (int address = 1; address <= 8; address++) begin
      if (address != 7) begin
        expect_reg(7'(address), '1, '0, $sformatf("register %02h after reset", address));
      end
    end
    expect_status('1, '0, "STATUS after reset");
    for (int address = 'h10; address <= 'h16; address++) begin
      expect_reg(7'(address), '1, '0, $sformatf("record word %02h after reset", address));
    end

    check_rw(ADDR_SETUP, 32'h3F, "SETUP");
    check_rw(ADDR_THRESHOLD, 32'hFFFF, "THRESHOLD");
    check_rw(ADDR_PHASE_SCALE, 32'hFFFF, "PHASE_SCALE");
    check_rw(ADDR_ALPHA, 32'hFFFF, "ALPHA");
    check_rw(ADDR_BETA, 32'hFFFF, "BETA");
    check_rw(ADDR_TABLE_ADDR, 32'hFFF, "TABLE_ADDR");

    // CTRL with no chirps and no pass: the soft resets and enables do nothing visible
    for (int i = 0; i < 4; i++) begin
      logic [31:0] pattern;

      pattern = next_random();
      ring_write(ADDR_CTRL, pattern);
      expect_reg(ADDR_CTRL, '1, pattern & 32'h7F, "CTRL pattern");
    end
    ring_write(ADDR_CTRL, 32'h7F);
    expect_reg(ADDR_CTRL, '1, 32'h7F, "CTRL all ones");
    ring_write(ADDR_CTRL, '0);
    expect_reg(ADDR_CTRL, '1, '0, "CTRL zero");

    // read-only and unused addresses
    ring_write(ADDR_ID, 32'h1234_5678);
    expect_reg(ADDR_ID, '1, CHIP_ID, "ID after a write");
    ring_write(ADDR_RES_DIST, '1);
    expect_reg(ADDR_RES_INFO, '1, '0, "RES_INFO after writes");
    expect_reg(ADDR_RES_DIST, '1, '0, "RES_DIST after a write");
    ring_write(ADDR_THRESHOLD, 32'h0000_5A5A);
    for (int i = 0; i < 6; i++) begin
      ring_write(unused_address(i), '1);
      expect_reg(unused_address(i), '1, '0, $sformatf("unused address %02h", unused_address(i)));
    end
    expect_reg(ADDR_THRESHOLD, '1, 32'h0000_5A5A, "THRESHOLD after unused writes");
    ring_write(ADDR_THRESHOLD, '0);
    ring_write(ADDR_STATUS, '1);
    expect_status('1, '0, "STATUS after writing ones");
    if (irq !== 1'b0 || fault !== 1'b0) begin
      fail("irq or fault after the register checks");
    end
  endtask

  // Every word of a CURVE burst must be the old or the new curve. A word
  // taken before Load and the FFT could have ended must be old, and one
  // fetched after the record must be new. The port may fetch a word up to two
  // words before the host samples its bit 31.
  task automatic check_curve_read(input int old_slot, input int new_slot, input realtime pass_start,
                                  input realtime record_time, input string what);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    int olds;
    int news;

    olds = 0;
    news = 0;
    for (int i = 0; i < TABLE_WORDS; i++) begin
      value = u_ring.words[i];
      new_word = u_echo.curves[new_slot * TABLE_WORDS + i];
      old_word = old_slot >= 0 ? u_echo.curves[old_slot * TABLE_WORDS + i] : new_word;
      if (value !== new_word && value !== old_word) begin
        fail($sformatf("%s: CURVE word %0d reads %h, expected %h or %h", what, i, value,
                       old_word, new_word));
      end else if (value !== old_word) begin
        news++;
        if (u_ring.word_time[i] < pass_start + 12000 * core_period) begin
          fail($sformatf("%s: CURVE word %0d new before the split step could run", what, i));
        end
      end else if (value !== new_word) begin
        olds++;
        if (u_ring.word_time[i] - 72.0 * ring_period > record_time) begin
          fail($sformatf("%s: CURVE word %0d old after the record", what, i));
        end
      end
    end
    note($sformatf("%s: %0d old and %0d new CURVE words", what, olds, news));
  endtask

  task automatic test_tables();
    int scene;
    int ordinal;
    int first_word;
    realtime record_time;

    watchdog_limit = 12.0e6;
    power_up();
    check_registers();

    // full loads, then bursts that wrap
    load_tables();
    set_table_addr(TABLE_MAP, 1000);
    for (int i = 0; i < 40; i++) begin
      tables[2 * TABLE_WORDS + (1000 + i) % TABLE_WORDS] = next_random();
      u_ring.words[i] = tables[2 * TABLE_WORDS + (1000 + i) % TABLE_WORDS];
    end
    u_ring.burst_write(ADDR_TABLE_DATA, 40);
    expect_reg(ADDR_TABLE_ADDR, '1, {20'd0, TABLE_MAP, 10'd16}, "TABLE_ADDR after a wrapping burst");
    check_table_words(TABLE_MAP, 1000, 40);
    check_table_words(TABLE_WIN, 1010, 30);
    first_word = next_random() % TABLE_WORDS;
    check_table_words(TABLE_WIN, first_word, 24);
    check_table_words(TABLE_TWID, 1020, 12);
    first_word = next_random() % TABLE_WORDS;
    check_table_words(TABLE_TWID, first_word, 24);

    // avg1 back to back. A threshold above every bin, written during the
    // first chirp, is taken by the second measurement and must not reach the
    // first pass, which runs under it.
    load_scene("avg1", scene);
    configure(scene);
    use_samples(scene);
    u_adc.feed(0, 2, ordinal);
    expect_curve(scene, 0);
    wait_chirps_started(ordinal + 1);
    #(20000.0);
    ring_write(ADDR_THRESHOLD, 32'hFFFF);
    wait_chirps_finished(ordinal + 1);
    #(3000.0);
    expect_status(PASS_BUSY, PASS_BUSY, "pass before the table accesses");
    fault_expected = 1'b1;
    set_table_addr(TABLE_WIN, 5);
    ring_write(ADDR_TABLE_DATA, ~tables[5]);
    set_table_addr(TABLE_TWID, 7);
    expect_reg(ADDR_TABLE_DATA, '1, '0, "TWID read during a pass");
    expect_status(PASS_BUSY | STICKY, PASS_BUSY | TABLE_BUSY, "after table accesses in a pass");
    if (fault !== 1'b1) begin
      fail("fault low with TABLE_BUSY set");
    end

    // Both measurements took their setup before these writes, so neither
    // pass may see them.
    ring_write(ADDR_SETUP, 32'd7);
    ring_write(ADDR_THRESHOLD, 32'hFFFF);
    ring_write(ADDR_PHASE_SCALE, next_random());
    ring_write(ADDR_ALPHA, next_random());
    ring_write(ADDR_BETA, next_random());
    set_ctrl(ctrl_shadow ^ (LARGEST | MAP_EN));
    expect_status(PASS_BUSY, PASS_BUSY, "pass after the setup writes");
    take_record(scene, 0, FROM_MODEL, ordinal, 1'b1);

    // one CURVE burst beside the first stream and across the second rewrite
    expect_curve(scene, 1);
    set_table_addr(TABLE_CURVE, 0);
    u_ring.burst_read(ADDR_TABLE_DATA, TABLE_WORDS);
    record_time = irq_taken < irq_count ? irq_time[irq_taken % 256] : 1.0e12;
    check_curve_read(scene_slot[scene], scene_slot[scene] + 1, u_adc.end_time[ordinal + 1],
                     record_time, "CURVE across the stream and its rewrite");
    take_record(scene, 1, WITHOUT_ECHO, ordinal + 1, 1'b1);
    write_setup(scene);
    set_ctrl(scene_ctrl(scene));
    set_table_addr(TABLE_CURVE, 1000);
    u_ring.burst_read(ADDR_TABLE_DATA, 48);
    for (int i = 0; i < 48; i++) begin
      compare($sformatf("CURVE word %0d", (1000 + i) % TABLE_WORDS), u_ring.words[i],
              u_echo.curves[(scene_slot[scene] + 1) * TABLE_WORDS + (1000 + i) % TABLE_WORDS]);
    end
    check_table_words(TABLE_WIN, 0, 8);
    check_table_words(TABLE_TWID, 4, 8);

    // status bits clear on ones only
    clear_status('0);
    expect_status(STICKY, TABLE_BUSY, "TABLE_BUSY after writing zero");
    clear_status(TABLE_BUSY);
    expect_status(STICKY, '0, "TABLE_BUSY after writing one");
    if (fault !== 1'b0) begin
      fail("fault high with no fault bit set");
    end

    // CURVE takes no writes
    set_table_addr(TABLE_CURVE, 10);
    ring_write(ADDR_TABLE_DATA, 32'hDEAD_BEEF);
    expect_status(STICKY, TABLE_BUSY, "after a CURVE write");
    if (fault !== 1'b1) begin
      fail("fault low after a CURVE write");
    end
    set_table_addr(TABLE_CURVE, 10);
    expect_reg(ADDR_TABLE_DATA, '1, u_echo.curves[(scene_slot[scene] + 1) * TABLE_WORDS + 10],
               "CURVE word after a write");
    clear_status(TABLE_BUSY);
    fault_expected = 1'b0;
    wait_stream_done();
    check_quiet("tables done");
  endtask

  task automatic test_modes();
    int noecho;
    int first;
    int largest;
    int flank;
    int plateau;
    int quiet;

    watchdog_limit = 12.0e6;
    power_up();
    load_tables();
    load_scene("noecho", noecho);
    load_scene("modes_first", first);
    load_scene("modes_largest", largest);
    load_scene("flank", flank);
    load_scene("plateau", plateau);
    load_scene("quiet", quiet);

    configure(noecho);
    measure(noecho, 0, setup_of(noecho, 7), FROM_MODEL, 1'b0);
    configure(first);
    measure(first, 0, setup_of(first, 7), FROM_MODEL, 1'b0);

    // no echo after an echo keeps D and V
    configure(noecho);
    measure(noecho, 0, 1, PREDICT, 1'b0);
    configure(largest);
    measure(largest, 0, setup_of(largest, 7), FROM_MODEL, 1'b0);

    // the flank of a stored false echo, with the map
    configure(flank);
    measure(flank, 0, setup_of(flank, 7), FROM_MODEL, 1'b0);

    // a chosen bin whose unmapped neighbours equal it, so the offset is zero
    configure(plateau);
    measure(plateau, 0, setup_of(plateau, 7), FROM_MODEL, 1'b0);

    // a weak echo over eight chirps, whose floor is clamped to 0 in some bins
    configure(quiet);
    measure(quiet, 0, setup_of(quiet, 7), FROM_MODEL, 1'b0);
    check_quiet("modes done");
  endtask

  task automatic test_tracker();
    int halfbin;
    int sweep;
    int dropout;

    watchdog_limit = 10.0e6;
    power_up();
    load_tables();
    load_scene("halfbin", halfbin);
    load_scene("sweep", sweep);
    load_scene("dropout", dropout);
    configure(halfbin);
    measure(halfbin, 0, setup_of(halfbin, 7), FROM_MODEL, 1'b0);
    configure(sweep);
    readout_scene = sweep;
    readout_hold = 3;
    readout_next_slot = scene_slot[sweep] + 4;
    measure(sweep, 0, setup_of(sweep, 7), FROM_MODEL, 1'b0);
    configure(dropout);
    measure(dropout, 0, setup_of(dropout, 7), FROM_MODEL, 1'b0);
    check_quiet("tracker done");
  endtask

  // REPEATED SCENE
  // scale1 has one chirp, so every measurement of it is the same and the
  // tracker part follows from the bench's prediction.
  int repeat_scene;

  task automatic start_repeat();
    load_scene("scale1", repeat_scene);
    configure(repeat_scene);
    use_samples(repeat_scene);
    expect_curve(repeat_scene, 0);
  endtask

  task automatic take_repeat(input int last_ordinal);
    take_record(repeat_scene, 0, PREDICT, last_ordinal, (ctrl_shadow & STREAM_EN) != 0);
  endtask

  task automatic test_trig();
    int ordinal;
    int next;

    watchdog_limit = 12.0e6;
    power_up();
    load_tables();
    start_repeat();

    // back to back
    u_adc.feed(0, 2, ordinal);
    take_repeat(ordinal);
    take_repeat(ordinal + 1);

    // a trigger during capture is dropped and the chirp goes on
    u_adc.extra_ordinal = ordinal + 2;
    u_adc.extra_sample = 1000;
    fault_expected = 1'b1;
    u_adc.feed(0, 2, next);
    wait_chirps_started(next + 1);
    wait_until(u_adc.start_time[next] + 1200 * adc_period);
    expect_status(TRIG_EARLY, TRIG_EARLY, "trigger during capture");
    if (fault !== 1'b1) begin
      fail("fault low with TRIG_EARLY set");
    end
    clear_status(TRIG_EARLY);
    expect_status(STICKY, '0, "TRIG_EARLY cleared");
    take_repeat(next);
    take_repeat(next + 1);

    // a trigger held for two cycles starts the chirp on its first cycle
    u_adc.extra_ordinal = next + 2;
    u_adc.extra_sample = 0;
    u_adc.feed(0, 1, ordinal);
    wait_chirps_started(ordinal + 1);
    #(1000.0);
    expect_status(TRIG_EARLY, TRIG_EARLY, "two-cycle trigger");
    clear_status(TRIG_EARLY);
    take_repeat(ordinal);

    // a trigger one cycle early is dropped, and the next chirp needs its own
    u_adc.extra_ordinal = ordinal + 1;
    u_adc.extra_sample = SAMPLES - 2;
    u_adc.break_ordinal = ordinal + 1;
    u_adc.gap_cycles = 1;
    u_adc.feed(0, 2, next);
    wait_chirps_finished(next + 1);
    #(1000.0);
    expect_status(TRIG_EARLY, TRIG_EARLY, "trigger one cycle early");
    clear_status(TRIG_EARLY);
    fault_expected = 1'b0;
    expect_status(STICKY, '0, "after the early trigger");
    take_repeat(next);
    take_repeat(next + 1);
    u_adc.extra_ordinal = -1;
    u_adc.break_ordinal = -1;
    u_adc.gap_cycles = 8;

    // ENABLE cleared during a chirp: that chirp completes, the next is discarded
    u_adc.feed(0, 2, ordinal);
    wait_chirps_started(ordinal + 1);
    #(20000.0);
    set_ctrl(ctrl_shadow & ~ENABLE);
    take_repeat(ordinal);
    wait_chirps_finished(ordinal + 2);
    #(2000.0);
    expect_status(MEAS_BUSY | PASS_BUSY, '0, "after a chirp with ENABLE clear");

    // no stream without STREAM_EN
    set_ctrl((ctrl_shadow | ENABLE) & ~STREAM_EN);
    expect_curve(repeat_scene, 0);
    u_adc.feed(0, 1, ordinal);
    take_repeat(ordinal);

    // no irq without IRQ_EN; the record waits in RESULT_READY
    set_ctrl(ctrl_shadow & ~IRQ_EN);
    u_adc.feed(0, 1, ordinal);
    wait_chirps_finished(ordinal + 1);
    #(25000 * core_period);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_EN clear");
    end
    expect_status(RESULT_READY | PASS_BUSY, RESULT_READY, "record with IRQ_EN clear");
    set_ctrl(ctrl_shadow | IRQ_EN);
    #(200.0);
    if (irq !== 1'b1) begin
      fail("irq low with IRQ_EN and RESULT_READY set");
    end
    clear_status('0);
    expect_status(RESULT_READY, RESULT_READY, "RESULT_READY after writing zero");
    clear_status(RESULT_READY);
    expect_status(RESULT_READY, '0, "RESULT_READY after writing one");
    if (irq !== 1'b0) begin
      fail("irq high after RESULT_READY was cleared");
    end
    irq_taken = irq_count - 1;
    take_repeat(-1);
    set_ctrl(ctrl_shadow | STREAM_EN);

    // An adc_clk faster than the core clock fills the FIFO whatever the core
    // does, so samples are lost and FIFO_OVF is set. The chirp starts with
    // ENABLE clear and is discarded.
    set_ctrl(ctrl_shadow & ~ENABLE);
    fault_expected = 1'b1;
    wait_until(u_adc.end_time[ordinal] + 1000.0);
    set_adc_period(8.0);
    u_adc.feed(0, 1, ordinal);
    wait_chirps_finished(ordinal + 1);
    set_adc_period(50.0);
    #(2000.0);
    expect_status(STICKY | MEAS_BUSY, FIFO_OVF, "after a chirp at 125 MHz");
    if (fault !== 1'b1) begin
      fail("fault low with FIFO_OVF set");
    end
    clear_status(FIFO_OVF);
    fault_expected = 1'b0;
    expect_status(STICKY, '0, "FIFO_OVF cleared");
    set_ctrl(ctrl_shadow | ENABLE);
    expect_curve(repeat_scene, 0);
    u_adc.feed(0, 1, ordinal);
    take_repeat(ordinal);
    check_quiet("trigger cases done");
  endtask

  // ring_sel dropped at the given cycle of a frame; a cut write carries value
  task automatic cut_frame(input bit write, input logic [6:0] address, input int count,
                           input int stop_cycle);
    u_ring.frame(write, address, count, stop_cycle);
  endtask

  task automatic cut_write(input logic [6:0] address, input logic [31:0] value,
                           input int stop_cycle);
    u_ring.words[0] = value;
    u_ring.frame(1'b1, address, 1, stop_cycle);
  endtask

  task automatic check_frame_cuts();

    u_ring.words[0] = 32'h0000_1111;
    u_ring.words[1] = 32'h0000_2222;
    cut_frame(1'b1, ADDR_THRESHOLD, 2, 8 + 32 + 16);
    expect_reg(ADDR_THRESHOLD, '1, 32'h1111, "burst cut in its second word");
    cut_write(ADDR_THRESHOLD, 32'h0000_3333, 4);
    expect_reg(ADDR_THRESHOLD, '1, 32'h1111, "write cut in its header");
    cut_write(ADDR_THRESHOLD, 32'h0000_3333, 20);
    expect_reg(ADDR_THRESHOLD, '1, 32'h1111, "write cut in its word");
    cut_write(ADDR_THRESHOLD, 32'h0000_3333, 39);
    expect_reg(ADDR_THRESHOLD, '1, 32'h1111, "write cut before its last bit");
    cut_write(ADDR_THRESHOLD, 32'h0000_3333, 40);
    expect_reg(ADDR_THRESHOLD, '1, 32'h3333, "write with ring_sel low after its last bit");
    cut_frame(1'b0, ADDR_ID, 1, 12);
    expect_reg(ADDR_ID, '1, CHIP_ID, "ID after a read cut in its turnaround");
    cut_frame(1'b0, ADDR_ID, 1, 30);
    expect_reg(ADDR_ID, '1, CHIP_ID, "ID after a read cut in its data");

    set_table_addr(TABLE_MAP, 200);
    for (int i = 0; i < 3; i++) begin
      tables[2 * TABLE_WORDS + 200 + i] = next_random();
      u_ring.words[i] = tables[2 * TABLE_WORDS + 200 + i];
    end
    cut_frame(1'b1, ADDR_TABLE_DATA, 3, 8 + 64 + 5);
    expect_reg(ADDR_TABLE_ADDR, '1, {20'd0, TABLE_MAP, 10'd202}, "TABLE_ADDR after a cut burst");
    check_table_words(TABLE_MAP, 200, 2);
    set_table_addr(TABLE_MAP, 200);
    cut_frame(1'b0, ADDR_TABLE_DATA, 2, 16 + 32 + 7);
    check_table_words(TABLE_MAP, 201, 1);
  endtask

  // rst_n across one ring word: the write of TABLE_ADDR, then an access in
  // the first cycle the port can take, that must execute exactly once.
  task automatic sweep_reset_over_word(input int step, input bit read);
    realtime word_end;
    int word;
    logic [31:0] value;

    word = 100 + step;
    u_ring.words[0] = {20'd0, TABLE_MAP, 10'(word)};
    fork
      if (read) begin
        u_ring.frame(1'b0, ADDR_ID, 1, -1);
      end else begin
        u_ring.frame(1'b1, ADDR_TABLE_ADDR, 1, -1);
      end
      begin
        @(posedge ring_sel);
        word_end = u_ring.edge_time + (read ? 17.0 : 40.0) * ring_period;
        wait_until(word_end + (step - 8) * core_period + 2.5);
        assert_reset();
        #(195.0);
        release_reset();
      end
    join
    if (rst_n !== 1'b1) begin
      wait (rst_n === 1'b1);
    end
    wait_first_ring_cycle();
    expect_reg(ADDR_TABLE_ADDR, '1, '0, "TABLE_ADDR in the first frame after rst_n");
    set_table_addr(TABLE_MAP, word);
    value = next_random();
    ring_write(ADDR_TABLE_DATA, value);
    expect_reg(ADDR_TABLE_ADDR, '1, {20'd0, TABLE_MAP, 10'(word + 1)}, "TABLE_ADDR after one write");
    set_table_addr(TABLE_MAP, word);
    expect_reg(ADDR_TABLE_DATA, '1, value, "MAP word written after rst_n");
    expect_reg(ADDR_THRESHOLD, '1, '0, "THRESHOLD after rst_n");
  endtask

  // FRAMES ACROSS THE RING PORT RELEASE
  // The port's logic first acts at the third rising ring_clk edge after rst_n
  // rises. The frames below hold a THRESHOLD write that starts at that edge,
  // which a port counting frame cycles from its first edge would execute.
  localparam int PORT_FIRST_EDGE = 3;
  localparam int FIRST_FRAME_EDGE = 4;

  // Two words whose bits from the given cycle on read as a THRESHOLD write.
  // Bit 7 of the header stays set, so the host sends a write frame.
  function automatic logic [71:0] write_from_cycle(input int cycle, input logic [31:0] value);
    logic [71:0] bits;

    bits = {1'b1, ADDR_THRESHOLD, value, value} >> cycle;
    bits[71] = 1'b1;
    return bits;
  endfunction

  task automatic send_write_bits(input logic [71:0] bits);
    u_ring.words[0] = bits[63:32];
    u_ring.words[1] = bits[31:0];
    u_ring.frame(1'b1, bits[70:64], 2, -1);
  endtask

  task automatic expect_reset_registers(input logic [31:0] threshold, input string what);
    expect_reg(ADDR_ID, '1, CHIP_ID, what);
    for (int address = 1; address <= 'h16; address++) begin
      if (address == ADDR_THRESHOLD) begin
        expect_reg(ADDR_THRESHOLD, '1, threshold, what);
      end else if (address <= ADDR_TABLE_ADDR || address >= ADDR_RES_INFO) begin
        expect_reg(7'(address), '1, '0, what);
      end
    end
  endtask

  // rst_n rises just before the given cycle of a frame begun in reset
  task automatic release_in_frame(input int cycle);
    string what;

    what = $sformatf("frame released before its cycle %0d", cycle);
    assert_reset();
    #(195.0);
    fork
      send_write_bits(write_from_cycle(cycle + PORT_FIRST_EDGE - 1, 32'h0000_C0DE));
      begin
        @(posedge ring_sel);
        wait_until(u_ring.edge_time + (cycle + 0.25) * ring_period);
        release_reset();
      end
    join
    expect_reset_registers('0, what);
  endtask

  // A frame whose cycle 0 is the given rising ring_clk edge after rst_n rises
  task automatic frame_at_edge(input int edge_number, input logic [71:0] bits,
                               input logic [31:0] threshold, input string what);
    realtime last_low_edge;
    realtime first_cycle;

    note(what);
    assert_reset();
    #(195.0);
    @(posedge ring_clk);
    last_low_edge = $realtime + ring_period;
    fork
      begin
        wait_until(last_low_edge + (edge_number - 1.5) * ring_period);
        send_write_bits(bits);
      end
      begin
        wait_until(last_low_edge + 0.25 * ring_period);
        release_reset();
      end
      begin
        @(posedge ring_sel);
        first_cycle = u_ring.edge_time + ring_period;
      end
    join
    if (first_cycle - last_low_edge - edge_number * ring_period > 1.0
        || first_cycle - last_low_edge - edge_number * ring_period < -1.0) begin
      fail($sformatf("%s: cycle 0 at %0.1f ns", what, first_cycle));
    end
    expect_reset_registers(threshold, what);
  endtask

  task automatic frames_across_release();
    logic [31:0] value;
    int offset;

    release_in_frame(6);
    release_in_frame(20);

    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      value = 32'h0000_C0D0 + 32'(edge_number);
      offset = edge_number < PORT_FIRST_EDGE ? PORT_FIRST_EDGE - edge_number : 0;
      frame_at_edge(edge_number, write_from_cycle(offset, value),
                    edge_number >= FIRST_FRAME_EDGE ? value : '0,
                    $sformatf("THRESHOLD write at ring_clk edge %0d after rst_n", edge_number));
    end

    // A write of zeros to ID, taken from its second or third cycle, is a read
    // of ID, which the host would see on ring_out.
    for (int edge_number = 1; edge_number < PORT_FIRST_EDGE; edge_number++) begin
      frame_at_edge(edge_number, {1'b1, ADDR_ID, 64'd0}, '0,
                    $sformatf("ID write at ring_clk edge %0d after rst_n", edge_number));
    end
    settle_after_reset();
  endtask

  // rst_n released just after an adc_clk edge, with chirp_trig high at the
  // next three edges. The capture is in reset at the first two, so only the
  // third trigger starts a chirp, which a trigger at its sample 200 proves.
  // ENABLE is clear after rst_n, so the chirp is discarded.
  task automatic release_on_trigger();
    int ordinal;

    assert_reset();
    #(200.0);
    @(posedge adc_clk);
    u_adc.stray_trigger = 1'b1;
    #(10.0);
    release_reset();
    @(posedge adc_clk);
    #(1.0);
    u_adc.stray_trigger = 1'b1;
    #(9.0);
    u_adc.feed(0, 1, ordinal);
    u_adc.extra_ordinal = ordinal;
    u_adc.extra_sample = 200;
    wait_first_ring_cycle();
    expect_status(STICKY, '0, "trigger at the first two adc_clk edges after rst_n");
    fault_expected = 1'b1;
    wait_chirps_started(ordinal + 1);
    wait_until(u_adc.start_time[ordinal] + 220 * adc_period);
    expect_status(STICKY, TRIG_EARLY, "trigger at the third adc_clk edge after rst_n");
    clear_status(TRIG_EARLY);
    fault_expected = 1'b0;
    u_adc.extra_ordinal = -1;
  endtask

  task automatic test_resets();
    int ordinal;
    realtime target;
    logic [31:0] value;

    watchdog_limit = 14.0e6;
    load_table_files();

    // transfers before the first release take no effect
    rst_n = 1'b0;
    #(20.0);
    pins_checking = 1'b1;
    u_ring.checking = 1'b1;
    u_echo.checking = 1'b1;
    u_echo.cut_allowed = 1'b1;
    start_repeat_samples();
    u_adc.feed(0, 2, ordinal);
    ring_write(ADDR_THRESHOLD, 32'h0000_1234);
    ring_write(ADDR_CTRL, ENABLE | STREAM_EN | IRQ_EN);
    set_table_addr(TABLE_MAP, 3);
    u_ring.words[0] = 32'hCAFE_0001;
    u_ring.words[1] = 32'hCAFE_0002;
    u_ring.burst_write(ADDR_TABLE_DATA, 2);
    ring_read(ADDR_ID, value);
    compare("ID read while in reset", value, '0);
    check_outputs_in_reset("before the first release");
    #(3000.0);
    release_reset();
    wait_first_ring_cycle();
    expect_reg(ADDR_THRESHOLD, '1, '0, "THRESHOLD written in reset");
    expect_reg(ADDR_CTRL, '1, '0, "CTRL written in reset");
    expect_reg(ADDR_TABLE_ADDR, '1, '0, "TABLE_ADDR written in reset");
    expect_reg(ADDR_ID, '1, CHIP_ID, "ID after the first release");
    expect_status('1, '0, "STATUS after chirps in reset");
    settle_after_reset();

    // rst_n in mid-traffic: 0.5 us after the last sample of a chirp, so that
    // the pass has started, the previous stream is ending, the next chirp is
    // accumulating and a CURVE burst is on the ring
    load_tables();
    start_repeat();
    u_adc.feed(0, 3, ordinal);
    take_repeat(ordinal);
    set_table_addr(TABLE_CURVE, 0);
    target = u_adc.start_time[ordinal + 1] + (SAMPLES - 1) * adc_period + 500.0;
    fork
      u_ring.frame(1'b0, ADDR_TABLE_DATA, TABLE_WORDS,
                   int'((target + 500.0 - $realtime) / ring_period));
      begin
        wait_until(target);
        pulse_reset(1000.0);
      end
    join
    wait_first_ring_cycle();
    expect_reg(ADDR_ID, '1, CHIP_ID, "ID after rst_n in traffic");
    expect_reg(ADDR_CTRL, '1, '0, "CTRL after rst_n in traffic");
    expect_reg(ADDR_RES_INFO, '1, '0, "RES_INFO after rst_n");
    expect_reg(ADDR_RES_DIST, '1, '0, "RES_DIST after rst_n");
    expect_status('1, '0, "STATUS after rst_n in traffic");
    settle_after_reset();
    wait_chirps_finished(ordinal + 3);
    check_quiet("after rst_n in traffic");

    // frames under way at the release and at the first five ring_clk edges
    frames_across_release();

    // rst_n of the minimum length across one ring word, with soft resets set
    for (int step = 0; step < 32; step++) begin
      sweep_reset_over_word(step, step % 4 == 3);
    end
    set_ctrl(ENABLE | PROC_RST | CAP_RST | IRQ_EN);
    release_on_trigger();
    expect_reg(ADDR_CTRL, '1, '0, "CTRL after rst_n with soft resets set");
    settle_after_reset();

    // rst_n across the start of a pass
    reset_over_pass_start(12, 8);

    // tables again, then ring_sel dropped in each part of a frame while a
    // chirp is accumulated, and the measurement of that chirp
    load_tables();
    start_repeat();
    u_adc.feed(0, 1, ordinal);
    wait_chirps_started(ordinal + 1);
    #(2000.0);
    check_frame_cuts();
    ring_write(ADDR_THRESHOLD, setup_words[repeat_scene * 16 + 2]);
    expect_status(MEAS_BUSY | PASS_BUSY | STICKY, MEAS_BUSY, "chirp under the cut frames");
    take_repeat(ordinal);
    wait_stream_done();
    check_quiet("resets done");
  endtask

  // rst_n at each core_clk cycle around the start of a pass, which begins
  // some 15 cycles after the edge that takes the last sample. The next chirp
  // follows back to back, so its first samples are crossing the FIFO at the
  // same time, and the reset drops it. The first frames after the reset
  // rewrite WIN words 0 to 7 and read them back, which a Load left running
  // by the reset would send to its own addresses. No record is expected, and
  // the tables are loaded in full afterwards.
  task automatic reset_over_pass_start(input int first_cycle, input int points);
    int ordinal;

    for (int j = 0; j < points; j++) begin
      set_ctrl(ENABLE | IRQ_EN);
      u_adc.feed(0, 2, ordinal);
      wait_chirps_started(ordinal + 1);
      wait_until(u_adc.start_time[ordinal] + (SAMPLES - 1) * adc_period
                 + (first_cycle + j) * core_period + 2.5);
      note($sformatf("rst_n %0d core cycles after the last sample", first_cycle + j));
      pulse_reset(200.0);
      wait_first_ring_cycle();
      set_table_addr(TABLE_WIN, 0);
      for (int i = 0; i < 8; i++) begin
        u_ring.words[i] = tables[i];
      end
      u_ring.burst_write(ADDR_TABLE_DATA, 8);
      check_table_words(TABLE_WIN, 0, 8);
      expect_status('1, '0, $sformatf("rst_n %0d core cycles after the last sample",
                                      first_cycle + j));
      settle_after_reset();
      wait_chirps_finished(ordinal + 2);
    end
  endtask

  task automatic start_repeat_samples();
    int scene;

    load_scene("scale1", scene);
    use_samples(scene);
  endtask

  // A soft reset of one frame, released with chirp_trig high at the last
  // adc_clk edge before the capture takes triggers, which must be ignored,
  // and once more with a chirp triggered at the first edge it takes, which
  // must be measured whole.
  task automatic capture_release(input logic [31:0] bits);
    realtime word_end;
    realtime trigger_edge;
    int ordinal;
    string what;

    what = (bits & PROC_RST) != 0 ? "PROC_RST" : "CAP_RST";
    set_ctrl(ctrl_shadow | bits);
    fork
      set_ctrl(ctrl_shadow & ~bits);
      begin
        @(posedge ring_sel);
        word_end = u_ring.edge_time + 40.0 * ring_period;
        wait_capture_release(word_end, FIRST_TRIGGER_EDGE - 2);
        #(1.0);
        u_adc.stray_trigger = 1'b1;
      end
    join
    if ((bits & PROC_RST) != 0) begin
      clear_tracker();
    end
    check_quiet({"trigger in the last adc_clk cycle of ", what});

    set_ctrl(ctrl_shadow | bits);
    u_adc.hold_start = 1'b1;
    u_adc.feed(0, 1, ordinal);
    fork
      set_ctrl(ctrl_shadow & ~bits);
      begin
        @(posedge ring_sel);
        word_end = u_ring.edge_time + 40.0 * ring_period;
        wait_capture_release(word_end, FIRST_TRIGGER_EDGE - 1);
        trigger_edge = $realtime + adc_period;
        #(1.0);
        u_adc.hold_start = 1'b0;
      end
    join
    if ((bits & PROC_RST) != 0) begin
      clear_tracker();
    end

    // The source must have driven the trigger for that edge, or the test
    // proves nothing.
    wait_chirps_started(ordinal + 1);
    if (u_adc.start_time[ordinal] - adc_period - trigger_edge > 1.0
        || trigger_edge - (u_adc.start_time[ordinal] - adc_period) > 1.0) begin
      fail($sformatf("%s: trigger sampled at %0.1f ns, not at the first edge %0.1f ns", what,
                     u_adc.start_time[ordinal] - adc_period, trigger_edge));
    end
    take_repeat(ordinal);
    wait_stream_done();
  endtask

  // PROC_RST AGAINST THE RECORD
  // Each try ends the CTRL word that sets PROC_RST one core cycle later than
  // the try before, starting RECORD_LEAD core cycles ahead of the irq that a
  // calibration pass gives. The tries stop at the first that finds a new
  // record, and every earlier one must abort its pass and keep the record
  // whole. No core cycle is skipped, so the last aborted try is the one whose
  // PROC_RST meets the cycle that loads the record. A sweep that starts too
  // late or never reaches the record fails on its count.
  localparam int RECORD_LEAD = 26;
  localparam int RECORD_TRIES = 26;
  localparam int RECORD_ABORTS = 20;

  // Moves the ring clock by whole core cycles, so that a rising ring_clk edge
  // falls less than one core cycle before target, and returns that edge.
  // Whole cycles keep the ring edges as far from the core edges as the seed
  // placed them.
  task automatic ring_edge_before(input realtime target, output realtime edge_time);
    realtime ahead;
    realtime offset;
    realtime stretch;

    wait_until(target - 50.0 * ring_period);
    @(posedge ring_clk);
    ahead = target - $realtime;
    offset = ahead - ring_period * $floor(ahead / ring_period);
    stretch = core_period * $floor(offset / core_period);
    ring_stretch = stretch;
    edge_time = target - offset + stretch;
  endtask

  task automatic proc_reset_over_record();
    int ordinal;
    int aborted;
    bit reached;
    realtime record_delay;
    realtime record_time;
    realtime planned_end;
    realtime word_end;
    logic [31:0] kept [0:6];
    logic [31:0] value;
    string what;

    // calibration pass, seeded and alone like every try
    configure(repeat_scene);
    set_ctrl(ctrl_shadow & ~STREAM_EN);
    expect_curve(repeat_scene, 0);
    use_samples(repeat_scene);
    soft_reset(PROC_RST);
    u_adc.feed(0, 1, ordinal);
    take_repeat(ordinal);
    record_delay = irq_time[(irq_taken - 1) % 256] - u_adc.end_time[ordinal];

    // The kept record has no echo, so the figures of any try differ from it.
    ring_write(ADDR_THRESHOLD, 32'hFFFF);
    u_adc.feed(0, 1, ordinal);
    take_record(repeat_scene, 0, WITHOUT_ECHO, ordinal, 1'b0);
    for (int i = 0; i < 7; i++) begin
      ring_read(ADDR_RES_INFO + 7'(i), kept[i]);
    end
    ring_write(ADDR_THRESHOLD, setup_words[repeat_scene * 16 + 2]);
    soft_reset(PROC_RST);

    aborted = 0;
    reached = 1'b0;
    for (int try_index = 0; try_index < RECORD_TRIES && !reached; try_index++) begin
      u_adc.feed(0, 1, ordinal);
      wait_chirps_started(ordinal + 1);
      record_time = u_adc.start_time[ordinal] + (SAMPLES - 1) * adc_period + record_delay;
      ring_edge_before(record_time + (try_index - RECORD_LEAD) * core_period, planned_end);
      wait_until(planned_end - 40.5 * ring_period);
      fork
        soft_reset(PROC_RST);
        begin
          @(posedge ring_sel);
          word_end = u_ring.edge_time + 40.0 * ring_period;
        end
      join
      what = $sformatf("PROC_RST word end %0.1f ns before the irq", record_time - word_end);
      if (word_end - planned_end > 1.0 || planned_end - word_end > 1.0) begin
        fail($sformatf("%s: planned at %0.1f ns", what, planned_end));
      end

      if (irq_count > irq_taken) begin
        note({what, ": record made"});
        take_repeat(ordinal);
        clear_tracker();
        reached = 1'b1;
      end else begin
        aborted++;
        for (int i = 0; i < 7; i++) begin
          ring_read(ADDR_RES_INFO + 7'(i), value);
          compare($sformatf("%s: record word %0d", what, i), value, kept[i]);
        end
        expect_status(STICKY | PASS_BUSY | MEAS_BUSY, '0, what);
      end
    end
    note($sformatf("PROC_RST aborted %0d passes before the first record", aborted));
    if (!reached || aborted < RECORD_ABORTS) begin
      fail($sformatf("PROC_RST sweep: %0d aborted passes, record %s, so it misses the record",
                     aborted, reached ? "reached" : "never reached"));
    end
  endtask

  task automatic test_soft_resets();
    int ordinal;
    int five;
    int next;

    watchdog_limit = 24.0e6;
    power_up();
    load_tables();
    start_repeat();
    u_adc.feed(0, 4, ordinal);
    take_repeat(ordinal);

    // PROC_RST of one frame, 0.5 us after the last sample of a chirp: under a
    // pass, the end of a stream and the next chirp. The first frame after it
    // reads a table.
    set_table_addr(TABLE_TWID, 3);
    wait_until(u_adc.start_time[ordinal + 1] + (SAMPLES - 1) * adc_period + 500.0
               - 40.5 * ring_period);
    soft_reset(PROC_RST);
    expect_reg(ADDR_TABLE_DATA, '1, tables[TABLE_WORDS + 3], "TWID read after PROC_RST");
    expect_status(STICKY | PASS_BUSY, '0, "after PROC_RST");
    take_repeat(ordinal + 3);

    // accesses while PROC_RST is held
    set_ctrl(ctrl_shadow | PROC_RST);
    fault_expected = 1'b1;
    set_table_addr(TABLE_WIN, 9);
    ring_write(ADDR_TABLE_DATA, ~tables[9]);
    expect_status(RESET_DROP, RESET_DROP, "table write during PROC_RST");
    set_table_addr(TABLE_WIN, 9);
    expect_reg(ADDR_TABLE_DATA, '1, '0, "table read during PROC_RST");
    set_table_addr(TABLE_CURVE, 0);
    expect_reg(ADDR_TABLE_DATA, '1, '0, "CURVE read during PROC_RST");
    ring_write(ADDR_ALPHA, 32'h0000_1357);
    expect_reg(ADDR_ALPHA, '1, 32'h1357, "ALPHA during PROC_RST");
    ring_write(ADDR_ALPHA, setup_words[repeat_scene * 16 + 4]);
    u_adc.feed(0, 1, next);
    wait_chirps_started(next + 1);
    #(20000.0);
    expect_status(MEAS_BUSY | PASS_BUSY, '0, "chirp during PROC_RST");
    if (fault !== 1'b1) begin
      fail("fault low with RESET_DROP set");
    end
    soft_reset(PROC_RST);
    clear_status(RESET_DROP);
    fault_expected = 1'b0;
    expect_status(STICKY, '0, "RESET_DROP cleared");
    check_table_words(TABLE_WIN, 9, 1);
    wait_chirps_finished(next + 1);
    u_adc.feed(0, 1, ordinal);
    take_repeat(ordinal);

    // CAP_RST under a pass: the pass finishes, the chirp under it is lost
    u_adc.feed(0, 3, ordinal);
    wait_chirps_finished(ordinal + 1);
    #(20000.0);
    soft_reset(CAP_RST);
    take_repeat(ordinal);
    take_repeat(ordinal + 2);

    // both soft resets in one frame, then staggered
    u_adc.feed(0, 3, ordinal);
    wait_chirps_started(ordinal + 1);
    #(50000.0);
    soft_reset(PROC_RST | CAP_RST);
    take_repeat(ordinal + 1);
    wait_chirps_started(ordinal + 3);
    set_ctrl(ctrl_shadow | PROC_RST);
    set_ctrl(ctrl_shadow | CAP_RST);
    set_ctrl(ctrl_shadow & ~PROC_RST);
    clear_tracker();
    set_ctrl(ctrl_shadow & ~CAP_RST);
    wait_chirps_finished(ordinal + 3);
    u_adc.feed(0, 1, ordinal);
    take_repeat(ordinal);

    // release cycle of the capture after each soft reset
    wait_stream_done();
    capture_release(CAP_RST);
    capture_release(PROC_RST);

    // CAP_RST aborts a measurement of several chirps: the next one starts anew
    load_scene("scale5", five);
    write_setup(five);
    use_samples(five);
    u_adc.feed(0, 3, ordinal);
    wait_chirps_started(ordinal + 3);
    #(40000.0);
    soft_reset(CAP_RST);
    wait_chirps_finished(ordinal + 3);
    expect_status(MEAS_BUSY | PASS_BUSY, '0, "after CAP_RST of a partial measurement");
    u_adc.feed(0, 5, ordinal);
    expect_curve(five, 0);
    take_record(five, 0, PREDICT, ordinal + 4, 1'b1);
    wait_stream_done();

    // PROC_RST in each core cycle up to the record
    proc_reset_over_record();
    check_quiet("soft resets done");
  endtask

  // PROC_RST, set and cleared in consecutive frames, with the set word
  // swept over the adc cycles around a chirp start. The chirp that starts
  // there is lost and the one after it is measured.
  task automatic sweep_proc_reset(input int points);
    int ordinal;
    int point_chirp;
    realtime chirp_start;
    realtime word_end;

    u_adc.feed(0, 3 * points + 2, ordinal);
    take_repeat(ordinal);
    for (int j = 0; j < points; j++) begin
      point_chirp = ordinal + 2 + 3 * j;
      wait_chirps_started(point_chirp);
      chirp_start = u_adc.start_time[point_chirp - 1] + SAMPLES * adc_period;
      wait_until(chirp_start + (j - 4) * ring_period + 10.0 - 40.5 * ring_period);
      fork
        soft_reset(PROC_RST);
        begin
          @(posedge ring_sel);
          word_end = u_ring.edge_time + 40.0 * ring_period;
        end
      join
      note($sformatf("PROC_RST set %0.1f ns from the edge of sample 0", word_end - chirp_start));
      wait_chirps_finished(point_chirp + 2);
      take_repeat(point_chirp + 1);
    end
    take_repeat(ordinal + 3 * points + 1);
  endtask

  // CAP_RST, set and cleared in consecutive frames, with the clear word swept
  // over the adc cycles before a chirp start. The chirp before is lost. The
  // one that starts there must be measured when its trigger is sampled at
  // or after the first edge that the capture takes, and must leave no record
  // otherwise. The one after it is measured. The sweep must meet both sides
  // of that edge.
  task automatic sweep_cap_release(input int points);
    int ordinal;
    int point_chirp;
    int taken_points;
    int ignored_points;
    bit taken;
    realtime chirp_start;
    realtime word_end;
    realtime first_edge;

    taken_points = 0;
    ignored_points = 0;
    u_adc.feed(0, 3 * points + 2, ordinal);
    take_repeat(ordinal);
    for (int j = 0; j < points; j++) begin
      point_chirp = ordinal + 2 + 3 * j;
      wait_chirps_started(point_chirp);
      chirp_start = u_adc.start_time[point_chirp - 1] + SAMPLES * adc_period;
      wait_until(chirp_start + (j - 7) * ring_period + 10.0
                 - (40.0 + u_ring.gap_cycles + 40.5) * ring_period);
      fork
        soft_reset(CAP_RST);
        begin
          @(posedge ring_sel);
          @(posedge ring_sel);
          word_end = u_ring.edge_time + 40.0 * ring_period;
          wait_capture_release(word_end, FIRST_TRIGGER_EDGE);
          first_edge = $realtime;
        end
      join

      // the trigger is sampled one adc_clk cycle before sample 0
      taken = chirp_start - adc_period > first_edge - 1.0;
      if (taken) begin
        taken_points++;
      end else begin
        ignored_points++;
      end
      note($sformatf("CAP_RST cleared %0.1f ns from the edge of sample 0, first trigger %0.1f ns",
                     word_end - chirp_start, first_edge - chirp_start));
      wait_chirps_finished(point_chirp + 2);
      if (taken) begin
        take_repeat(point_chirp);
      end
      take_repeat(point_chirp + 1);
    end
    take_repeat(ordinal + 3 * points + 1);
    if (taken_points == 0 || ignored_points == 0) begin
      fail($sformatf("CAP_RST sweep took %0d chirps and ignored %0d, so it misses one side",
                     taken_points, ignored_points));
    end
  endtask

  // The ring clock is moved by a nanosecond against the core clock between
  // points, so the CTRL words land in every phase of a core cycle.
  task automatic sweep_ring_phase();

    for (int step = 0; step < 10; step++) begin
      @(posedge ring_clk);
      #(1.0);
      ring_stretch = 1.0013;
      set_table_addr(TABLE_TWID, step);
      soft_reset(step % 2 == 0 ? PROC_RST : CAP_RST);
      expect_reg(ADDR_TABLE_DATA, '1, tables[TABLE_WORDS + step], "TWID in the first frame after a soft reset");
      set_table_addr(TABLE_TWID, step);
      set_ctrl(ctrl_shadow | PROC_RST);
      fault_expected = 1'b1;
      expect_reg(ADDR_TABLE_DATA, '1, '0, "TWID in the first frame of PROC_RST");
      set_ctrl(ctrl_shadow & ~PROC_RST);
      expect_status(STICKY, RESET_DROP, "RESET_DROP from the first frame of PROC_RST");
      clear_status(RESET_DROP);
      fault_expected = 1'b0;
    end
    clear_tracker();
    expect_status(STICKY | MEAS_BUSY | PASS_BUSY, '0, "after the ring phase sweep");
  endtask

  task automatic test_sweeps();
    watchdog_limit = 20.0e6;
    power_up();
    load_tables();
    start_repeat();
    sweep_ring_phase();
    sweep_proc_reset(6);
    sweep_cap_release(6);
    wait_stream_done();
    check_quiet("sweeps done");
  endtask

  // COLD START
  // The run starts from whatever state the simulator gives every register
  // and memory, and its first rst_n has the minimum length. The reset
  // values, a table load and a measurement must come from that rst_n alone.
  task automatic test_cold();
    int ordinal;

    watchdog_limit = 6.0e6;

    // The simulator applies an asynchronous reset only at a falling edge of
    // its net, where the silicon's reset is a level. A reset net that starts
    // low would leave its registers random, so rst_n is held high until
    // every reset synchroniser has released, and then falls.
    rst_n = 1'b1;
    fork
      repeat (3) @(posedge adc_clk);
      repeat (3) @(posedge ring_clk);
      repeat (10) @(posedge core_clk);
    join
    rst_n = 1'b0;
    pins_checking = 1'b1;
    u_ring.checking = 1'b1;
    u_echo.checking = 1'b1;
    u_echo.cut_allowed = 1'b1;
    #(200.0);
    release_reset();
    wait_first_ring_cycle();
    expect_reg(ADDR_ID, '1, CHIP_ID, "ID after the first rst_n");
    settle_after_reset();

    check_registers();
    load_tables();
    start_repeat();
    u_adc.feed(0, 1, ordinal);
    take_repeat(ordinal);
    wait_stream_done();
    check_quiet("cold start done");
  endtask

  // MAIN
  initial begin
    realtime period;
    int seed;

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    longest_pass = 0;
    longest_input = 0;
    passes_measured = 0;
    ctrl_shadow = '0;
    record_count = 0;
    records_checked = 0;
    streams_seen = 0;
    irq_count = 0;
    irq_taken = 0;
    pins_checking = 1'b0;
    fault_expected = 1'b0;
    track_valid = 1'b0;
    track_bin = 0;
    track_phase = '0;
    track_distance = '0;
    track_rate = '0;
    track_unwrapped = '0;
    scenes_loaded = 0;
    records_loaded = 0;
    slots_loaded = 0;
    samples_scene = -1;
    repeat_scene = 0;
    for (int i = 0; i < 3 * TABLE_WORDS; i++) begin
      tables[i] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    if ($value$plusargs("adc_period_ns=%f", period)) begin
      adc_period = period;
    end
    if ($value$plusargs("ring_period_ns=%f", period)) begin
      ring_period = period;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    u_adc.adc_period = adc_period;
    u_echo.core_period = core_period;

    fork
      run_core_clock();
      run_adc_clock(3.103 + (next_random() % 4000) / 100.0);
      run_ring_clock(1.707 + (next_random() % 3000) / 100.0);
    join_none

    $display("NOTE %s: core %0.2f ns, adc %0.2f ns, ring %0.2f ns, seed %0d", test_name,
             core_period, adc_period, ring_period, seed);
    if (test_name != "resets") begin
      load_table_files();
    end
    case (test_name)
      "workload": test_workload();
      "avg64": test_avg64();
      "counts": test_counts();
      "tables": test_tables();
      "modes": test_modes();
      "tracker": test_tracker();
      "trig": test_trig();
      "resets": test_resets();
      "soft_resets": test_soft_resets();
      "sweeps": test_sweeps();
      "cold": test_cold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report();
  end

endmodule
