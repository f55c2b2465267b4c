`timescale 1ns/1ps

module bdu_tb;

  // EVENT KINDS
  localparam logic [7:0] KIND_HEADER     = 8'h00;
  localparam logic [7:0] KIND_BEAT       = 8'h01;
  localparam logic [7:0] KIND_BEATS      = 8'h02;
  localparam logic [7:0] KIND_QUIET      = 8'h03;
  localparam logic [7:0] KIND_EPOCH      = 8'h04;
  localparam logic [7:0] KIND_BEAT_EPOCH = 8'h05;
  localparam logic [7:0] KIND_WAIT       = 8'h06;
  localparam logic [7:0] KIND_CONFIG     = 8'h07;
  localparam logic [7:0] KIND_RESET      = 8'h08;
  localparam logic [7:0] KIND_RING_RESET = 8'h09;
  localparam logic [7:0] KIND_MBIST      = 8'h0A;
  localparam logic [7:0] KIND_STATUS     = 8'h0B;
  localparam logic [7:0] KIND_MEASURE    = 8'h0C;
  localparam logic [7:0] KIND_READY      = 8'h0D;
  localparam logic [7:0] KIND_END        = 8'h0F;
  localparam logic [7:0] KIND_OFFERED    = 8'h10;
  localparam logic [7:0] KIND_UPDATE_ABORT = 8'h11;
  localparam logic [7:0] KIND_UPDATE_KEPT  = 8'h12;
  localparam logic [7:0] KIND_RESET_UPDATE  = 8'h13;
  localparam logic [7:0] KIND_RESET_CAPTURE = 8'h14;
  localparam logic [7:0] KIND_RESET_SHIFT   = 8'h15;
  localparam logic [7:0] KIND_COUNT         = 8'h16;

  localparam int MBIST_CYCLES = 10 * 2048 * 12;
  localparam int MBIST_EXTRA = 4096;
  localparam int MBIST_QUIET = 245779;   // plan's length from a quiet start, both end cycles counted
  localparam int BURST_LIMIT = 50000;
  localparam int BURST_FLOOR = 19200 + 9602;
  localparam int RING_WAIT = 8;
  localparam int RING_REFUSED_EDGE = 2;  // last ring_clk edge after rst_n rises that refuses update and capture
  localparam int RING_TAKEN_EDGE = 4;    // first edge that surely takes them again
  localparam longint COUNT_STEP = 8;  // samples of a buffer word, so the beat and word counts agree

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        epoch = 1'b0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  cfg_in = '0;
  logic [7:0]  cfg_out;
  logic        cfg_shift = 1'b0;
  logic        cfg_update = 1'b0;
  logic        cfg_capture = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  bdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .epoch(epoch),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cfg_in(cfg_in),
    .cfg_out(cfg_out),
    .cfg_shift(cfg_shift),
    .cfg_update(cfg_update),
    .cfg_capture(cfg_capture),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // RUN SELECTION
  string test_name;
  string case_dir;
  int unsigned seed = 1;
  int ready_mode = 0;
  real clk_half = 5.5555;

  // CASE DATA
  logic [63:0] events[$];
  logic [31:0] beat_words[$];
  logic [7:0]  config_bytes[$];
  logic [63:0] expect_words[$];
  logic [15:0] status_words[$];
  int          expected_reports = 0;

  // BENCH STATE
  longint unsigned cycle = 0;
  longint unsigned watchdog = 0;
  int  errors = 0;
  int  checks = 0;
  string first_error = "";
  int  reports_received = 0;
  int  beat_index = 0;
  logic [63:0] report_beats[5];
  logic        in_reset = 1'b1;
  logic        in_mbist = 1'b0;
  logic        ready_hold = 1'b0;
  logic        check_burst_max = 1'b0;
  int          current_config = -1;
  logic [7:0]  chain_read[32];
  logic        measuring = 1'b0;
  int          window_passes = 0;
  int          measure_spacing = 0;
  longint unsigned sample_cycle[$];
  longint unsigned sample_passes[$];
  int          burst_max_seen = -1;
  logic        ring_busy = 1'b0;
  int          ring_queue_kind[$];
  int          ring_queue_data[$];
  longint unsigned capture_cycle = 0;
  realtime     clk_edge_time = 0.0;
  longint unsigned offered_since = 0;

  // Sample count set by the count testbench, which wraps this one
  logic        count_request = 1'b0;
  logic        count_done = 1'b0;
  logic [31:0] count_value = '0;

  // REPORTING
  task automatic error(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("[%0d] mismatch: %s", cycle, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0 && checks == 0) begin
      error("no check was made");
    end
    if (errors == 0) begin
      $display("checks %0d, reports %0d, cycles %0d", checks, reports_received, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish(0);
  endtask

  // CLOCKS
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 11.111;
    end
    clk_half = period / 2.0;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  // resets runs the ring at 40 ns from an offset unrelated to clk, so that its crossings meet
  // every phase. The other runs take ring_clk from every second falling edge of clk (four clk
  // periods), because a ring edge of its own costs the simulator a time step, about a tenth of
  // its time.
  logic ring_free = 1'b0;
  logic ring_phase = 1'b0;

  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) begin
      ring_free = name == "resets";
    end
    if (ring_free) begin
      #7.3;
      forever begin
        #20.0;
        ring_clk = ~ring_clk;
      end
    end
  end

  always @(negedge clk) begin
    if (!ring_free) begin
      ring_phase <= ~ring_phase;
      if (ring_phase) begin
        ring_clk = ~ring_clk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_time = $realtime;
  end

  // Reports offered so far, the one on the port included
  function automatic int reports_offered();
    return reports_received + ((beat_index != 0 || rpt_valid === 1'b1) ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    if (rpt_valid !== 1'b1) begin
      offered_since <= cycle + 1;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (watchdog != 0 && cycle > watchdog) begin
      error($sformatf("watchdog after %0d cycles, %0d of %0d reports", cycle, reports_received, expected_reports));
      finish_run();
    end
  end

  // FILES
  // One hexadecimal value a line. A line that starts with a slash names the generator and is
  // skipped, and any other line with a character that is not a hexadecimal digit fails the run.
  function automatic bit hex_line(input string line);
    int digits = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] inside {["0":"9"], ["a":"f"], ["A":"F"]}) begin
        digits++;
      end else if (line[i] != "\n" && line[i] != "\r") begin
        return 1'b0;
      end
    end
    return digits > 0;
  endfunction

  task automatic load_hex(input string name, ref logic [63:0] store[$]);
    int fd;
    string line;
    logic [63:0] word;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      error({"cannot open ", name});
      finish_run();
    end
    while ($fgets(line, fd) != 0) begin
      if (line[0] == "/") begin
        continue;
      end
      if (!hex_line(line) || $sscanf(line, "%h", word) != 1) begin
        error({"unreadable line in ", name, ": ", line});
        finish_run();
      end
      store.push_back(word);
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    logic [63:0] values[$];
    load_hex({case_dir, "/events.hex"}, events);
    load_hex({case_dir, "/expect.hex"}, expect_words);
    load_hex({case_dir, "/beats.hex"}, values);
    foreach (values[i]) begin
      beat_words.push_back(values[i][31:0]);
    end
    values.delete();
    load_hex({case_dir, "/config.hex"}, values);
    foreach (values[i]) begin
      config_bytes.push_back(values[i][7:0]);
    end
    values.delete();
    load_hex({case_dir, "/status.hex"}, values);
    foreach (values[i]) begin
      status_words.push_back(values[i][15:0]);
    end
    if (events.size() == 0 || events[0][63:56] != KIND_HEADER || expect_words.size() == 0) begin
      error("case files are incomplete");
      finish_run();
    end
    expected_reports = int'(expect_words[0]);
    if (expect_words.size() != 1 + 10 * expected_reports || status_words.size() % 32 != 0 ||
        status_words.size() == 0) begin
      error("case files have the wrong length");
      finish_run();
    end
    watchdog = longint'(events[0][31:0]);
    check_burst_max = events[0][32];
  endtask

  // CLK DOMAIN DRIVING
  // Inputs change on the falling edge, which costs no time step of its own.
  task automatic next_slot();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic idle_slots(input int count);
    repeat (count) begin
      next_slot();
    end
  endtask

  // A beat or an epoch is driven for one slot and sampled at the edge that ends it.
  task automatic drive_slot(input logic valid, input logic [31:0] data, input logic pulse);
    smp_valid = valid;
    smp_data = valid ? data : 32'h0;
    epoch = pulse;
    next_slot();
    smp_valid = 1'b0;
    smp_data = 32'h0;
    epoch = 1'b0;
  endtask

  // REPORT PORT
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 0;
    end else if (rpt_valid && rpt_ready) begin
      report_beats[beat_index] = rpt_data;
      if (beat_index == 4) begin
        check_report();
        beat_index <= 0;
      end else begin
        beat_index <= beat_index + 1;
      end
    end
  end

  task automatic check_report();
    int base;
    logic [63:0] value;
    logic [63:0] mask;
    if (reports_received >= expected_reports) begin
      error($sformatf("unexpected report %0d, header %016h", reports_received, report_beats[0]));
      reports_received++;
      return;
    end
    base = 1 + 10 * reports_received;
    for (int k = 0; k < 5; k++) begin
      value = expect_words[base + k];
      mask = expect_words[base + 5 + k];
      checks++;
      if (((report_beats[k] ^ value) & mask) != 64'h0) begin
        error($sformatf("report %0d beat %0d is %016h, expected %016h (mask %016h)", reports_received, k,
                        report_beats[k], value, mask));
      end
    end
    reports_received++;
  endtask

  // READY PATTERN
  always @(negedge clk) begin
    if (ready_hold || in_reset) begin
      rpt_ready = 1'b0;
    end else if (ready_mode == 1) begin
      rpt_ready = ($urandom % 4) != 0;
    end else if (ready_mode == 2) begin
      rpt_ready = ($urandom % 3) == 0;
    end else begin
      rpt_ready = 1'b1;
    end
  end

  // PORT PROTOCOL CHECKS
  logic        held_valid = 1'b0;
  logic [63:0] held_data = '0;

  always @(posedge clk) begin
    if (rst_n && !in_reset) begin
      if ($isunknown(rpt_valid) || $isunknown(mbist_done) || (rpt_valid && $isunknown(rpt_data)) ||
          (mbist_done && $isunknown(mbist_fail))) begin
        error("unknown value on a control output");
      end
      if (held_valid && !in_mbist) begin
        if (!rpt_valid || rpt_data != held_data) begin
          error($sformatf("report beat changed while not taken: %016h to %0d/%016h", held_data, rpt_valid,
                          rpt_data));
        end
      end
      held_valid <= rpt_valid && !rpt_ready;
      held_data <= rpt_data;
    end else begin
      held_valid <= 1'b0;
    end
    if (!rst_n) begin
      if (rpt_valid !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        error("report or self-test output active in reset");
      end
    end
    if (in_mbist && rpt_valid !== 1'b0) begin
      error("report offered during the self-test");
    end

    // The interface note leaves mbist_fail open while mbist_done is low. The design holds it low
    // then, from reset and from each start, so the bench holds it to that in every cycle.
    if (mbist_done === 1'b0 && mbist_fail !== 1'b0) begin
      error("mbist_fail high while mbist_done is low");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && cfg_out !== 8'h00) begin
      error($sformatf("cfg_out is %02h in ring reset", cfg_out));
    end
    if (ring_rst_n && $isunknown(cfg_out)) begin
      error("unknown value on cfg_out");
    end
  end

  // RING DRIVING
  task automatic ring_cycle(input logic shift, input logic update, input logic capture, input logic [7:0] data);
    @(negedge ring_clk);
    cfg_shift = shift;
    cfg_update = update;
    cfg_capture = capture;
    cfg_in = data;
    @(posedge ring_clk);
  endtask

  task automatic ring_quiet(input int count);
    repeat (count) begin
      ring_cycle(1'b0, 1'b0, 1'b0, 8'h00);
    end
  endtask

  function automatic logic [7:0] chain_image(input int config_index, input int position);
    if (position < 10) begin
      return config_bytes[10 * config_index + position];
    end
    return 8'h00;
  endfunction

  task automatic ring_shift_image(input int config_index, input int first);
    for (int position = 31 - first; position >= 0; position--) begin
      ring_cycle(1'b1, 1'b0, 1'b0, chain_image(config_index, position));
    end
  endtask

  task automatic ring_update(input int config_index);
    if (10 * config_index + 9 >= config_bytes.size()) begin
      error($sformatf("configuration %0d is not in the case", config_index));
      return;
    end
    ring_shift_image(config_index, 0);
    ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
    ring_quiet(RING_WAIT);
    current_config = config_index;
  endtask

  task automatic ring_capture();
    ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
    capture_cycle = cycle;
    ring_quiet(RING_WAIT);
    @(negedge ring_clk);
    chain_read[31] = cfg_out;
    for (int position = 30; position >= 0; position--) begin
      ring_cycle(1'b1, 1'b0, 1'b0, 8'h00);
      #1.0;
      chain_read[position] = cfg_out;
    end
    ring_cycle(1'b0, 1'b0, 1'b0, 8'h00);
  endtask

  task automatic check_status(input int set, input string where);
    logic [7:0] value;
    logic [7:0] mask;
    int errors_before;
    errors_before = errors;
    if (32 * set + 31 >= status_words.size()) begin
      error($sformatf("status set %0d is not in the case", set));
      return;
    end
    for (int position = 0; position < 32; position++) begin
      mask = status_words[32 * set + position][15:8];
      value = status_words[32 * set + position][7:0];
      if (mask != 8'h00) begin
        checks++;
        if (((chain_read[position] ^ value) & mask) != 8'h00) begin
          error($sformatf("%s: chain position %0d is %02h, expected %02h (mask %02h)", where, position,
                          chain_read[position], value, mask));
        end
      end
    end
    if (errors != errors_before) begin
      $display("%s read: passes %0d skipped %0d table_full %0d cancel_skipped %0d decoded %0d failed %0d",
               where, chain_field(10, 4), chain_field(14, 2), chain_field(16, 1), chain_field(17, 1),
               chain_field(18, 2), chain_field(20, 2));
      $display("%s read: burst_max %0d live %02h flags %02h committed %0d epochs %0d", where, chain_field(22, 3),
               chain_field(25, 1), chain_field(26, 1), chain_field(27, 4), chain_field(31, 1));
    end
  endtask

  function automatic int unsigned chain_field(input int position, input int width);
    int unsigned value = 0;
    for (int i = width - 1; i >= 0; i--) begin
      value = (value << 8) | chain_read[position + i];
    end
    return value;
  endfunction

  // A ring reset in the middle of a shift sequence, with every control driven while it is low.
  // A pattern is then shifted in from the first ring cycle after the release and read back, and a
  // capture shows the configuration that the clk domain kept.
  task automatic ring_reset_scenario();
    repeat (10) begin
      ring_cycle(1'b1, 1'b0, 1'b0, 8'h00);
    end
    @(posedge ring_clk);
    #13.0;
    ring_rst_n = 1'b0;
    ring_cycle(1'b1, 1'b0, 1'b0, 8'h5A);
    ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
    ring_cycle(1'b1, 1'b1, 1'b0, 8'h00);
    ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
    ring_cycle(1'b1, 1'b0, 1'b0, 8'hFF);
    ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
    @(negedge ring_clk);
    cfg_shift = 1'b0;
    cfg_update = 1'b0;
    cfg_capture = 1'b0;
    @(posedge ring_clk);
    #11.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #1.0;
    cfg_shift = 1'b1;
    cfg_in = 8'h40;
    @(posedge ring_clk);
    for (int i = 1; i < 32; i++) begin
      ring_cycle(1'b1, 1'b0, 1'b0, 8'h40 + 8'(i));
    end
    for (int i = 0; i < 32; i++) begin
      #1.0;
      checks++;
      if (cfg_out != 8'h40 + 8'(i)) begin
        error($sformatf("after the ring reset, byte %0d shifted out as %02h, expected %02h", i, cfg_out,
                        8'h40 + 8'(i)));
      end
      ring_cycle(1'b1, 1'b0, 1'b0, 8'h00);
    end
    ring_cycle(1'b0, 1'b0, 1'b0, 8'h00);
    ring_capture();
    for (int position = 0; position < 10; position++) begin
      checks++;
      if (chain_read[position] != chain_image(current_config, position)) begin
        error($sformatf("after the ring reset, configuration position %0d reads %02h, expected %02h", position,
                        chain_read[position], chain_image(current_config, position)));
      end
    end
  endtask

  // A ring reset during an update handshake. Early, the reset comes 0.2 ns after the edge that
  // raises the request, before any clk edge can sample it, so the update must have no effect.
  // Late, it comes two ring cycles after that edge, after the clk domain has taken the update.
  task automatic ring_update_reset(input int config_index, input logic late);
    realtime request_time;
    if (10 * config_index + 9 >= config_bytes.size()) begin
      error($sformatf("configuration %0d is not in the case", config_index));
      return;
    end
    ring_shift_image(config_index, 0);
    ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
    request_time = $realtime;
    if (late) begin
      @(posedge ring_clk);
      @(posedge ring_clk);
      #1.0;
    end else begin
      #0.2;
      if (clk_edge_time >= request_time - 0.05) begin
        error("a clk edge lies too close to the update request for the early ring reset");
      end
    end
    ring_rst_n = 1'b0;
    #1.0;
    cfg_update = 1'b0;
    checks++;
    if (cfg_out !== 8'h00) begin
      error($sformatf("cfg_out is %02h at once after the ring reset", cfg_out));
    end
    repeat (3) @(posedge ring_clk);
    #11.0;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_quiet(RING_WAIT);
    if (late) begin
      current_config = config_index;
    end
  endtask

  // CLK RESET WITH RING CONTROLS
  // A chain image of 32 bytes for the ring sequences in a clk reset: the configuration set in
  // positions 0 to 9, and bytes that differ between sets in the rest.
  function automatic logic [7:0] pattern_image(input int config_index, input int position);
    if (position < 10) begin
      return config_bytes[10 * config_index + position];
    end
    return {3'(config_index), 5'(position)};
  endfunction

  // What a capture loads after a clk reset with no beat since: the reset configuration and a
  // status of zeros.
  function automatic logic [7:0] reset_image(input int position);
    case (position)
      1, 2: return 8'hFF;
      4: return 8'd39;
      5: return 8'h10;
      6: return 8'h03;
      default: return 8'h00;
    endcase
  endfunction

  localparam int IMAGE_PATTERN = 0;
  localparam int IMAGE_RESET = 1;
  localparam int IMAGE_CONFIG = 2;

  function automatic logic [7:0] expected_image(input int image, input int config_index, input int position);
    case (image)
      IMAGE_PATTERN: return pattern_image(config_index, position);
      IMAGE_RESET: return reset_image(position);
      default: return chain_image(config_index, position);
    endcase
  endfunction

  task automatic ring_shift_pattern(input int config_index);
    for (int position = 31; position >= 0; position--) begin
      ring_cycle(1'b1, 1'b0, 1'b0, pattern_image(config_index, position));
    end
  endtask

  // Reads the chain through 32 shifts into chain_read. With refill below zero each byte read goes
  // back in, so the chain ends as it was; otherwise the image of set refill goes in.
  task automatic ring_read_chain(input int refill);
    logic [7:0] value;
    for (int step = 0; step < 32; step++) begin
      @(negedge ring_clk);
      value = cfg_out;
      chain_read[31 - step] = value;
      cfg_shift = 1'b1;
      cfg_update = 1'b0;
      cfg_capture = 1'b0;
      cfg_in = refill < 0 ? value : pattern_image(refill, 31 - step);
      @(posedge ring_clk);
    end
    ring_cycle(1'b0, 1'b0, 1'b0, 8'h00);
  endtask

  task automatic check_chain(input int image, input int config_index, input string where);
    for (int position = 0; position < 32; position++) begin
      checks++;
      if (chain_read[position] !== expected_image(image, config_index, position)) begin
        error($sformatf("%s: chain position %0d is %02h, expected %02h", where, position, chain_read[position],
                        expected_image(image, config_index, position)));
      end
    end
  endtask

  task automatic ring_capture_check(input int image, input int config_index, input int refill, input string where);
    ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
    ring_quiet(RING_WAIT);
    ring_read_chain(refill);
    check_chain(image, config_index, where);
  endtask

  // Traffic that the clk domain must ignore while rst_n is low: beats, an epoch and mbist_start.
  logic reset_traffic = 1'b0;

  task automatic drive_reset_traffic();
    int slot = 0;
    while (reset_traffic) begin
      smp_valid = (slot % 4) == 1;
      smp_data = 32'h7777_7777;
      epoch = slot == 6;
      mbist_start = slot == 9;
      next_slot();
      slot++;
    end
    smp_valid = 1'b0;
    smp_data = 32'h0;
    epoch = 1'b0;
    mbist_start = 1'b0;
  endtask

  task automatic enter_clk_reset();
    ring_drain();
    @(negedge clk);
    #2.0;
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_traffic = 1'b1;
    fork
      drive_reset_traffic();
    join_none
  endtask

  // rst_n rises 2 ns after a falling edge of ring_clk, apart from every clock edge. Rising edges of
  // ring_clk are counted from there.
  task automatic leave_clk_reset();
    reset_traffic = 1'b0;
    @(negedge ring_clk);
    #2.0;
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  // A control driven for the given rising edge of ring_clk after rst_n rises
  task automatic ring_control_at(input int edge_number, input logic update, input logic capture);
    repeat (edge_number - 1) @(posedge ring_clk);
    ring_cycle(1'b0, update, capture, 8'h00);
  endtask

  // The ring works while rst_n is low. Update and capture are refused in a clk reset and on the
  // first edges after it, with no effect and without making the ring busy, and shifts are taken.
  task automatic ring_in_clk_reset(input logic [7:0] kind, input int config_index);
    if (10 * config_index + 19 >= config_bytes.size()) begin
      error($sformatf("configuration %0d or the next is not in the case", config_index));
      return;
    end
    enter_clk_reset();
    case (kind)
      // An update and then the next set shifted in, all while rst_n is low, and an update on the
      // last edge that surely refuses it. The chain then holds the second set, the configuration
      // is the reset's, and the next update applies the chain.
      KIND_RESET_UPDATE: begin
        ring_shift_pattern(config_index);
        ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
        ring_quiet(RING_WAIT);
        ring_shift_pattern(config_index + 1);
        ring_quiet(10);
        leave_clk_reset();
        ring_control_at(RING_REFUSED_EDGE, 1'b1, 1'b0);
        ring_quiet(RING_WAIT);
        ring_read_chain(-1);
        check_chain(IMAGE_PATTERN, config_index + 1, "chain shifted in during the clk reset");
        ring_capture_check(IMAGE_RESET, 0, config_index + 1, "capture after the clk reset");
        ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
        ring_quiet(RING_WAIT);
        ring_capture_check(IMAGE_CONFIG, config_index + 1, config_index + 1, "update after the clk reset");
        current_config = config_index + 1;
      end
      // An update and, eight cycles later, a capture while rst_n is low, then the next set shifted
      // in and read back before the reset ends. A capture on the first edge that surely takes it
      // loads the reset's configuration.
      KIND_RESET_CAPTURE: begin
        ring_shift_pattern(config_index);
        ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
        ring_quiet(RING_WAIT);
        ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
        ring_quiet(RING_WAIT);
        ring_shift_pattern(config_index + 1);
        ring_quiet(10);
        ring_read_chain(-1);
        check_chain(IMAGE_PATTERN, config_index + 1, "chain after a capture refused in the clk reset");
        leave_clk_reset();
        ring_control_at(RING_TAKEN_EDGE, 1'b0, 1'b1);
        ring_quiet(RING_WAIT);
        ring_read_chain(config_index + 1);
        check_chain(IMAGE_RESET, 0, "capture on the first edge that takes it after the clk reset");
      end
      // A set shifted in while rst_n is low and an update on the first edge that surely takes it
      default: begin
        ring_shift_pattern(config_index);
        ring_quiet(2);
        leave_clk_reset();
        ring_control_at(RING_TAKEN_EDGE, 1'b1, 1'b0);
        ring_quiet(RING_WAIT);
        ring_capture_check(IMAGE_CONFIG, config_index, config_index,
                           "update on the first edge that takes it after the clk reset");
        current_config = config_index;
      end
    endcase
    @(negedge clk);
  endtask

  // The count testbench sets the sample count while capture is idle after a reset, and checks its
  // ring word against capture's write address. Run alone, this testbench cannot, and the case fails.
  task automatic set_count(input logic [31:0] count);
    checks++;
    if (longint'(count) % COUNT_STEP != 0) begin
      error($sformatf("sample count %0d is not a multiple of %0d", count, COUNT_STEP));
      return;
    end
    count_value = count;
    count_request = 1'b1;
    for (int slot = 0; slot < 4 && !count_done; slot++) begin
      next_slot();
    end
    if (!count_done) begin
      error("the case sets the sample count, which only the count testbench does");
      finish_run();
    end
    count_request = 1'b0;
    count_done = 1'b0;
  endtask

  // RING ENGINE
  localparam int RING_UPDATE = 0;
  localparam int RING_STATUS = 1;
  localparam int RING_MEASURE = 2;
  localparam int RING_RESET_RUN = 3;
  localparam int RING_UPDATE_ABORT = 4;
  localparam int RING_UPDATE_KEPT = 5;

  initial begin
    forever begin
      wait (ring_queue_kind.size() != 0);
      ring_busy = 1'b1;
      case (ring_queue_kind[0])
        RING_UPDATE: ring_update(ring_queue_data[0]);
        RING_STATUS: begin
          ring_capture();
          check_status(ring_queue_data[0], $sformatf("status set %0d", ring_queue_data[0]));
        end
        // Captures follow each other with a varying gap, so that their snapshots fall at every
        // phase of a pass.
        RING_MEASURE: begin
          measure_spacing = 0;
          while (measuring) begin
            ring_quiet(measure_spacing);
            ring_capture();
            sample_cycle.push_back(capture_cycle);
            sample_passes.push_back(longint'(chain_field(10, 4)));
            measure_spacing = (measure_spacing + 3) % 7;
          end
        end
        RING_RESET_RUN: ring_reset_scenario();
        RING_UPDATE_ABORT: ring_update_reset(ring_queue_data[0], 1'b0);
        RING_UPDATE_KEPT: ring_update_reset(ring_queue_data[0], 1'b1);
        default: error("unknown ring request");
      endcase
      void'(ring_queue_kind.pop_front());
      void'(ring_queue_data.pop_front());
      ring_busy = 1'b0;
    end
  end

  task automatic ring_request(input int kind, input int data);
    ring_queue_kind.push_back(kind);
    ring_queue_data.push_back(data);
  endtask

  task automatic ring_drain();
    while (ring_queue_kind.size() != 0 || ring_busy) begin
      next_slot();
    end
  endtask

  // CLK RESET AND SELF-TEST WITH TRAFFIC THAT MUST BE IGNORED
  task automatic clk_reset(input int slots);
    if (rpt_valid === 1'b1) begin
      $display("clk reset with a report offered for %0d cycles", cycle - offered_since);
    end
    #2.0;
    rst_n = 1'b0;
    in_reset = 1'b1;
    for (int i = 0; i < slots; i++) begin
      smp_valid = (i % 4) == 1;
      smp_data = 32'h7777_7777;
      epoch = i == 6;
      mbist_start = i == 9;
      next_slot();
    end
    smp_valid = 1'b0;
    smp_data = 32'h0;
    epoch = 1'b0;
    mbist_start = 1'b0;
    rst_n = 1'b1;
    in_reset = 1'b0;
    next_slot();
  endtask

  task automatic self_test();
    longint unsigned started;
    longint unsigned length;
    mbist_start = 1'b1;
    next_slot();
    mbist_start = 1'b0;
    in_mbist = 1'b1;
    started = cycle;
    while (mbist_done !== 1'b1) begin
      smp_valid = ((cycle - started) % 8) == 3;
      smp_data = 32'h7171_7171;
      epoch = (cycle - started) == 500;
      mbist_start = (cycle - started) == 1000;
      next_slot();
      if (cycle - started > MBIST_CYCLES + MBIST_EXTRA) begin
        error("self-test did not end");
        finish_run();
      end
    end
    smp_valid = 1'b0;
    epoch = 1'b0;
    mbist_start = 1'b0;
    in_mbist = 1'b0;
    // A drain of words in flight can only lengthen the test, so the quiet figure is its least
    // length. The count takes in the cycle of mbist_start and the first cycle of mbist_done.
    length = cycle - started + 2;
    checks++;
    if (length < MBIST_QUIET) begin
      error($sformatf("self-test took %0d cycles, at least %0d expected", length, MBIST_QUIET));
    end
    checks++;
    if (mbist_fail !== 1'b0) begin
      error("self-test reports a failure");
    end
    $display("self-test took %0d cycles", length);
  endtask

  logic mbist_done_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !in_reset && !in_mbist && mbist_done_seen && mbist_done !== 1'b1) begin
      error("mbist_done fell without a new start");
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mbist_done_seen <= 1'b0;
    end else if (!in_mbist && mbist_done === 1'b1) begin
      mbist_done_seen <= 1'b1;
    end else if (in_mbist) begin
      mbist_done_seen <= 1'b0;
    end
  end

  // STIMULUS PLAYER
  task automatic play();
    int beats_used = 0;
    for (int i = 1; i < events.size(); i++) begin
      logic [7:0] kind;
      int gap;
      int data;
      kind = events[i][63:56];
      gap = int'(events[i][55:32]);
      data = int'(events[i][31:0]);
      case (kind)
        KIND_BEATS, KIND_QUIET: begin
          for (int k = 0; k < data; k++) begin
            idle_slots(gap - 1);
            if (kind == KIND_BEATS) begin
              drive_slot(1'b1, beat_words[beats_used], 1'b0);
              beats_used++;
            end else begin
              drive_slot(1'b1, 32'h0, 1'b0);
            end
          end
        end
        KIND_WAIT: begin
          while (reports_received < data) begin
            next_slot();
          end
          idle_slots(gap);
        end
        KIND_OFFERED: begin
          while (reports_offered() < data) begin
            next_slot();
          end
          idle_slots(gap);
        end
        KIND_END: begin
          while (reports_received < data) begin
            next_slot();
          end
          idle_slots(gap);
          return;
        end
        default: begin
          idle_slots(gap - 1);
          case (kind)
            KIND_BEAT: drive_slot(1'b1, events[i][31:0], 1'b0);
            KIND_EPOCH: drive_slot(1'b0, 32'h0, 1'b1);
            KIND_BEAT_EPOCH: drive_slot(1'b1, events[i][31:0], 1'b1);
            KIND_CONFIG: begin
              ring_request(RING_UPDATE, data);
              next_slot();
            end
            KIND_RESET: clk_reset(data);
            KIND_RING_RESET: begin
              ring_request(RING_RESET_RUN, data);
              next_slot();
            end
            KIND_UPDATE_ABORT: begin
              ring_request(RING_UPDATE_ABORT, data);
              next_slot();
            end
            KIND_UPDATE_KEPT: begin
              ring_request(RING_UPDATE_KEPT, data);
              next_slot();
            end
            KIND_MBIST: self_test();
            KIND_RESET_UPDATE, KIND_RESET_CAPTURE, KIND_RESET_SHIFT: ring_in_clk_reset(kind, data);
            KIND_COUNT: set_count(events[i][31:0]);
            KIND_STATUS: begin
              ring_request(RING_STATUS, data);
              next_slot();
            end
            KIND_MEASURE: begin
              if (data != 0) begin
                measuring = 1'b1;
                window_passes = data;
                ring_request(RING_MEASURE, data);
              end else begin
                measuring = 1'b0;
              end
              next_slot();
            end
            KIND_READY: begin
              ready_hold = 1'b1;
              fork
                begin
                  repeat (data) @(posedge clk);
                  ready_hold = 1'b0;
                end
              join_none
              next_slot();
            end
            default: begin
              error($sformatf("unknown event kind %02h", kind));
              finish_run();
            end
          endcase
        end
      endcase
    end
    error("events end without an end event");
  endtask

  // THROUGHPUT
  // Pass k of the run has loaded its lane results by the snapshot that reads passes = k. Two
  // snapshots in one window bound the steady-state spacing of the loads from both sides, and
  // the bounds of every pair are intersected. A snapshot is placed to within one cycle.
  localparam real SNAPSHOT_SLACK = 1.0;

  function automatic longint unsigned window_of(input longint unsigned load);
    return (load - 1) / longint'(window_passes);
  endfunction

  task automatic measure_throughput();
    real lower = 0.0;
    real upper = 1.0e9;
    real span;
    longint unsigned first;
    longint unsigned last;
    int pairs = 0;
    first = 0;
    last = sample_cycle.size() - 1;
    checks++;
    if (sample_cycle.size() < 2 || window_passes <= 0) begin
      error($sformatf("%0d throughput snapshots", sample_cycle.size()));
      return;
    end
    for (int i = 0; i < sample_cycle.size(); i++) begin
      for (int j = i + 1; j < sample_cycle.size(); j++) begin
        longint unsigned a = sample_passes[i];
        longint unsigned b = sample_passes[j];
        span = real'(sample_cycle[j] - sample_cycle[i]);
        if (a == 0 || b < a) begin
          continue;
        end
        if (b >= a + 2 && window_of(a + 1) == window_of(b)) begin
          if ((span + SNAPSHOT_SLACK) / real'(b - a - 1) < upper) begin
            upper = (span + SNAPSHOT_SLACK) / real'(b - a - 1);
          end
          pairs++;
        end
        if (window_of(a) == window_of(b + 1)) begin
          if ((span - SNAPSHOT_SLACK) / real'(b - a + 1) > lower) begin
            lower = (span - SNAPSHOT_SLACK) / real'(b - a + 1);
          end
        end
      end
    end
    $display("%0d snapshots, %0d passes in %0d cycles, window changes included", sample_cycle.size(),
             sample_passes[last] - sample_passes[first], sample_cycle[last] - sample_cycle[first]);
    $display("steady-state pass within a window: %.2f to %.2f cycles (%0d pairs)", lower, upper, pairs);
    if (pairs == 0 || lower > upper) begin
      error($sformatf("no constant pass length within a window (%.2f to %.2f)", lower, upper));
      return;
    end
    if (upper - lower > 1.0) begin
      error($sformatf("pass length known only to %.2f to %.2f cycles", lower, upper));
      return;
    end
    $display("FIGURE test_cycles %0d", $rtoi((lower + upper) / 2.0 + 0.5));
    if (lower > 128.0 || upper < 128.0) begin
      error($sformatf("a pass takes %.2f to %.2f cycles instead of 128", lower, upper));
    end
    span = real'(sample_cycle[last] - sample_cycle[first]) / real'(sample_passes[last] - sample_passes[first]);
    if (span > 131.0) begin
      error($sformatf("%.2f cycles a pass with window changes, over 131", span));
    end
  endtask

  // FIGURES
  task automatic report_figures();
    int unsigned burst_max;
    burst_max = chain_field(22, 3);
    if (check_burst_max) begin
      checks++;
      if (burst_max < BURST_FLOOR || burst_max > BURST_LIMIT) begin
        error($sformatf("burst_max is %0d cycles, outside %0d to %0d", burst_max, BURST_FLOOR, BURST_LIMIT));
      end
      $display("FIGURE burst_cycles %0d", burst_max);
    end
    if (window_passes != 0) begin
      measure_throughput();
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_dir = {"tests/cases/", test_name};
    case (test_name)
      "table", "wrap", "retry": ready_mode = 1;
      "resets": ready_mode = 2;
      default: ready_mode = 0;
    endcase
    load_case();
    $display("test %s: %0d events, %0d beats, %0d reports expected", test_name, events.size(), beat_words.size(),
             expected_reports);

    // both resets, asserted from time zero, released apart from the clock edges
    repeat (6) @(posedge ring_clk);
    #9.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    in_reset = 1'b0;
    idle_slots(4);

    play();
    ring_drain();
    ring_capture();
    check_status(0, "final status");
    if (reports_received != expected_reports) begin
      error($sformatf("%0d reports received, %0d expected", reports_received, expected_reports));
    end
    report_figures();
    finish_run();
  end

endmodule
