// Burst sequencer with the eight-entry burst table.
module bdu_seq
  import bdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  // Only cancel_en is read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t      cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  committed,

  input  logic         peak_valid,
  output logic         peak_ready,
  input  logic [31:0]  peak_start,
  input  logic [5:0]   peak_bin,
  // The acquisition has already chosen the strongest peak of its window
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  peak_mag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         resume_valid,
  output logic         resume_again,
  output logic         resume_skipped,

  output logic         supp_valid,
  output logic [2:0]   supp_entry,
  output logic         supp_on,
  output logic [31:0]  supp_start,
  output logic [5:0]   supp_bin,

  output logic         trk_start_valid,
  input  logic         trk_start_ready,
  output logic [31:0]  trk_start_sample,
  output logic [5:0]   trk_start_bin,
  input  logic         trk_done,

  input  logic         dec_valid,
  input  logic         dec_ok,
  input  logic [2:0]   dec_errors,

  output logic         cxl_start_valid,
  input  logic         cxl_start_ready,
  output logic [31:0]  cxl_start_sample,
  input  logic         cxl_end,

  output logic         look_valid,
  input  logic         look_ready,
  output logic [31:0]  look_sample,
  input  logic         look_done,
  input  logic         look_found,
  input  logic [15:0]  look_seq,
  input  logic [31:0]  look_stamp,

  output logic         rep_valid,
  input  logic         rep_ready,
  output logic [63:0]  rep_header,

  output logic [7:0]   table_full,
  output logic [7:0]   cancel_skipped,
  output logic [15:0]  decoded,
  output logic [15:0]  failed,
  output logic [23:0]  burst_max,
  output logic [7:0]   live,
  output logic         busy,

  input  logic         test_en
);

  typedef enum logic [2:0] {
    FREE,
    PROGRESS,
    DECODED,
    FAILED,
    RETRY
  } entry_state_e;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    TAKE,
    TRACK,
    DECODE,
    FINISH,
    MARK,
    CLOSE,
    RESUME
  } seq_state_e;

  // Peak near a retry entry, and failed entry near a cancelled burst
  localparam logic [31:0] NEAR_SAMPLES = 32'd2;
  localparam logic [31:0] CLOSE_SAMPLES = 32'd76800;

  function automatic logic suppressing(input entry_state_e value);
    return value == PROGRESS || value == DECODED || value == FAILED;
  endfunction

  seq_state_e   state;
  entry_state_e entry_state [ENTRIES];
  logic [31:0]  entry_start [ENTRIES];
  logic [5:0]   entry_bin [ENTRIES];

  logic [31:0]  ref_start;
  logic [5:0]   ref_bin;
  logic [2:0]   current;
  logic         retry_burst;
  logic [3:0]   steps;
  logic [7:0]   dirty;
  logic         ok_burst;
  logic [2:0]   errors_burst;
  logic         report_wait;
  logic         cancel_wait;
  logic         cancelled;
  logic         look_wait;
  logic         look_settle;
  logic         report_take;
  logic         decided;
  logic         cancel;
  logic [23:0]  timer;

  // DIFFERENCES
  // A 32-bit difference takes two cycles: the first registers the low half with its borrow and the
  // high half without it, and the second subtracts the borrow.
  function automatic logic [32:0] difference_halves(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [16:0] low;
    logic [15:0] high;
    low = {1'b0, minuend[15:0]} - {1'b0, subtrahend[15:0]};
    high = minuend[31:16] - subtrahend[31:16];
    return {high, low};
  endfunction

  function automatic logic [31:0] difference(input logic [32:0] halves);
    return {halves[32:17] - 16'(halves[16]), halves[15:0]};
  endfunction

  // COMMITTED COUNT
  logic [31:0] committed_seen;
  logic [32:0] burst_age;
  logic        cancel_reach;
  logic        take_reach;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_seen <= '0;
      burst_age <= '0;
      cancel_reach <= 1'b0;
      take_reach <= 1'b0;
    end else begin
      committed_seen <= committed;
      burst_age <= difference_halves(committed_seen, ref_start);
      cancel_reach <= difference(burst_age) <= 32'(CANCEL_LIMIT);
      take_reach <= difference(burst_age) <= 32'(STALE_SAMPLES);
    end
  end

  // ENTRY SCAN
  // One entry a cycle passes four stages: read, measure, check, act. The read stage also drives
  // the acquisition's copy, so a changed entry is sent when the scan next reaches it.
  logic [2:0]  scan;
  logic [2:0]  probe;
  logic [31:0] probe_start;
  logic [5:0]  probe_bin;
  logic [2:0]  measure;
  logic [32:0] measure_age;
  logic [32:0] measure_dist;
  logic [6:0]  measure_bin_dist;
  logic [31:0] entry_age;
  logic [31:0] entry_dist;
  logic        entry_near;
  logic        entry_close;
  logic        entry_old;
  logic [2:0]  check;
  logic        check_near;
  logic        check_close;
  logic        check_old;

  assign supp_start = probe_start;
  assign supp_bin = probe_bin;
  assign supp_entry = probe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan <= '0;
      probe <= '0;
      measure <= '0;
      supp_valid <= 1'b0;
      supp_on <= 1'b0;
    end else if (clear) begin
      scan <= '0;
      probe <= '0;
      measure <= '0;
      supp_valid <= 1'b0;
      supp_on <= 1'b0;
    end else begin
      scan <= scan + 3'd1;
      probe <= scan;
      measure <= probe;
      supp_valid <= dirty[scan];
      supp_on <= suppressing(entry_state[scan]);
    end
  end

  // The entry data is used only behind supp_valid and the check stage, which clear resets, so
  // clear leaves it alone and keeps off its wide fan-out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_start <= '0;
      probe_bin <= '0;
      measure_age <= '0;
      measure_dist <= '0;
      measure_bin_dist <= '0;
    end else begin
      probe_start <= entry_start[scan];
      probe_bin <= entry_bin[scan];
      measure_age <= difference_halves(committed_seen, probe_start);
      measure_dist <= difference_halves(probe_start, ref_start);
      measure_bin_dist <= {1'b0, probe_bin} - {1'b0, ref_bin};
    end
  end

  assign entry_age = difference(measure_age);
  assign entry_dist = difference(measure_dist);
  assign entry_old = entry_age >= 32'(RING_SAMPLES);
  assign entry_close = entry_dist <= CLOSE_SAMPLES || entry_dist >= -CLOSE_SAMPLES;
  assign entry_near = (entry_dist <= NEAR_SAMPLES || entry_dist >= -NEAR_SAMPLES) && (measure_bin_dist <= 7'd1 || measure_bin_dist == 7'h7F);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      check_near <= 1'b0;
      check_close <= 1'b0;
      check_old <= 1'b0;
    end else if (clear) begin
      check <= '0;
      check_near <= 1'b0;
      check_close <= 1'b0;
      check_old <= 1'b0;
    end else begin
      check <= measure;
      check_near <= entry_near;
      check_close <= entry_close;
      check_old <= entry_old;
    end
  end

  // SELECTION
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] retry_hits;
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRIES-1:0] candidates;
  logic [2:0]         chosen;
  logic               peak_take;
  logic               take;

  assign peak_take = peak_valid && peak_ready && !clear;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      retry_hits[i] = match[i] && entry_state[i] == RETRY;
      free_entries[i] = entry_state[i] == FREE;
      live[i] = entry_state[i] != FREE;
    end
  end

  assign candidates = (retry_hits != '0) ? retry_hits : free_entries;
  // The acquisition tests the window's first start only up to the hand-over, and capture goes on
  // during selection, so the peak's own start is tested again here.
  assign take = state == TAKE && take_reach && candidates != '0;

  always_comb begin
    chosen = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        chosen = 3'(i);
      end
    end
  end

  // ENTRY STATES
  // A new burst wins over an expiry of the retry entry that it takes over.
  logic               expire;
  logic               mark;
  logic               close;
  logic [ENTRIES-1:0] changed;

  assign expire = check_old && entry_state[check] != FREE && entry_state[check] != PROGRESS;
  assign mark = state == MARK && check_close && entry_state[check] == FAILED;
  assign close = state == CLOSE;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      changed[i] = (take && chosen == 3'(i)) || (expire && check == 3'(i) && entry_state[i] != RETRY) || (mark && check == 3'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= FREE;
      end
    end else if (clear) begin
      dirty <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= FREE;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (changed[i]) begin
          dirty[i] <= 1'b1;
        end else if (scan == 3'(i)) begin
          dirty[i] <= 1'b0;
        end
        if (take && chosen == 3'(i)) begin
          entry_state[i] <= PROGRESS;
        end else if (expire && check == 3'(i)) begin
          entry_state[i] <= FREE;
        end else if (mark && check == 3'(i)) begin
          entry_state[i] <= RETRY;
        end else if (close && current == 3'(i) && ok_burst) begin
          entry_state[i] <= DECODED;
        end else if (close && current == 3'(i)) begin
          entry_state[i] <= FAILED;
        end
      end
    end
  end

  logic [ENTRIES-1:0] entry_clk;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    bdu_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (take && chosen == 3'(i)),
      .test_en (test_en),
      .gclk    (entry_clk[i])
    );

    logic [31:0] start;
    logic [5:0]  bin;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        start <= '0;
        bin <= '0;
      end else begin
        start <= ref_start;
        bin <= ref_bin;
      end
    end

    assign entry_start[i] = start;
    assign entry_bin[i] = bin;
  end

  // BURST SEQUENCE
  assign report_take = rep_valid && rep_ready;
  assign cancel = dec_ok && cfg.cancel_en && cancel_reach;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      peak_ready <= 1'b0;
      steps <= '0;
      match <= '0;
      current <= '0;
      retry_burst <= 1'b0;
      ok_burst <= 1'b0;
      errors_burst <= '0;
      busy <= 1'b0;
      trk_start_valid <= 1'b0;
      look_valid <= 1'b0;
      look_wait <= 1'b0;
      look_settle <= 1'b0;
      cxl_start_valid <= 1'b0;
      cancel_wait <= 1'b0;
      cancelled <= 1'b0;
      report_wait <= 1'b0;
      rep_valid <= 1'b0;
      resume_valid <= 1'b0;
      resume_again <= 1'b0;
      resume_skipped <= 1'b0;
      timer <= '0;
      table_full <= '0;
      cancel_skipped <= '0;
      decoded <= '0;
      failed <= '0;
      burst_max <= '0;
    end else if (clear) begin
      state <= IDLE;
      peak_ready <= 1'b0;
      steps <= '0;
      match <= '0;
      current <= '0;
      retry_burst <= 1'b0;
      ok_burst <= 1'b0;
      errors_burst <= '0;
      busy <= 1'b0;
      trk_start_valid <= 1'b0;
      look_valid <= 1'b0;
      look_wait <= 1'b0;
      look_settle <= 1'b0;
      cxl_start_valid <= 1'b0;
      cancel_wait <= 1'b0;
      cancelled <= 1'b0;
      report_wait <= 1'b0;
      rep_valid <= 1'b0;
      resume_valid <= 1'b0;
      resume_again <= 1'b0;
      resume_skipped <= 1'b0;
      timer <= '0;
      table_full <= '0;
      cancel_skipped <= '0;
      decoded <= '0;
      failed <= '0;
      burst_max <= '0;
    end else begin
      resume_valid <= 1'b0;
      peak_ready <= state == IDLE && !peak_take;
      look_settle <= look_wait;
      steps <= steps + 4'd1;

      // Cycles since selection
      if (peak_take) begin
        timer <= 24'd1;
      end else if (state != IDLE && timer != '1) begin
        timer <= timer + 24'd1;
      end

      // Hand-shakes in flight
      if (trk_start_ready) begin
        trk_start_valid <= 1'b0;
      end
      if (look_ready) begin
        look_valid <= 1'b0;
      end
      if (look_done) begin
        look_wait <= 1'b0;
      end
      if (cxl_start_ready) begin
        cxl_start_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (peak_take) begin
            state <= SELECT;
            steps <= '0;
            match <= '0;
          end
        end

        // Compare results reach the act stage three cycles after the peak is latched
        SELECT: begin
          if (steps >= 4'd2) begin
            match[check] <= check_near;
          end
          if (steps == 4'd9) begin
            state <= TAKE;
          end
        end

        TAKE: begin
          resume_skipped <= !take_reach;
          if (take) begin
            state <= TRACK;
            current <= chosen;
            retry_burst <= retry_hits != '0;
            busy <= 1'b1;
            trk_start_valid <= 1'b1;
            look_valid <= 1'b1;
            look_wait <= 1'b1;
          end else if (!take_reach) begin
            state <= RESUME;
            resume_again <= 1'b0;
          end else begin
            state <= RESUME;
            resume_again <= 1'b0;
            if (table_full != '1) begin
              table_full <= table_full + 8'd1;
            end
          end
        end

        TRACK: begin
          if (trk_done) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (dec_valid) begin
            state <= FINISH;
            ok_burst <= dec_ok;
            errors_burst <= dec_errors;
            report_wait <= dec_ok || !retry_burst;
            cxl_start_valid <= cancel;
            cancel_wait <= cancel;
            cancelled <= cancel;
            if (dec_ok && cfg.cancel_en && !cancel_reach && cancel_skipped != '1) begin
              cancel_skipped <= cancel_skipped + 8'd1;
            end
          end
        end

        FINISH: begin
          if (report_wait && !rep_valid && !look_wait && !look_settle) begin
            rep_valid <= 1'b1;
          end
          if (report_take) begin
            rep_valid <= 1'b0;
            report_wait <= 1'b0;
            if (ok_burst && decoded != '1) begin
              decoded <= decoded + 16'd1;
            end
            if (!ok_burst && failed != '1) begin
              failed <= failed + 16'd1;
            end
          end
          if (cxl_end && cancel_wait) begin
            cancel_wait <= 1'b0;
            if (timer > burst_max) begin
              burst_max <= timer;
            end
          end
          if (decided && cancelled) begin
            state <= MARK;
            steps <= '0;
          end else if (decided) begin
            state <= CLOSE;
          end
        end

        // Any eight consecutive compare results cover the table
        MARK: begin
          if (steps == 4'd7) begin
            state <= CLOSE;
          end
        end

        CLOSE: begin
          state <= RESUME;
          busy <= 1'b0;
          resume_again <= 1'b1;
        end

        // Wait until the acquisition's copy is up to date
        RESUME: begin
          if (dirty == '0) begin
            state <= IDLE;
            resume_valid <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign decided = !report_wait && !cancel_wait;

  // HAND-OVER DATA
  logic ref_clk;
  logic epoch_clk;
  logic no_epoch;
  logic [15:0] epoch_seq;
  logic [31:0] epoch_stamp;

  assign trk_start_sample = ref_start;
  assign trk_start_bin = ref_bin;
  assign cxl_start_sample = ref_start;
  assign look_sample = ref_start;

  bdu_clock_gate u_ref_gate (
    .clk     (clk),
    .enable  (peak_take),
    .test_en (test_en),
    .gclk    (ref_clk)
  );

  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_start <= '0;
      ref_bin <= '0;
    end else begin
      ref_start <= peak_start;
      ref_bin <= peak_bin;
    end
  end

  // A burst without an epoch is referred to sample count 0
  bdu_clock_gate u_epoch_gate (
    .clk     (clk),
    .enable  (look_done && look_wait),
    .test_en (test_en),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      no_epoch <= 1'b0;
      epoch_seq <= '0;
      epoch_stamp <= '0;
    end else begin
      no_epoch <= !look_found;
      epoch_seq <= look_found ? look_seq : '0;
      epoch_stamp <= look_found ? look_stamp : '0;
    end
  end

  // REPORT OFFSET
  // The offset takes two cycles after the lookup's result, so the report waits one cycle longer
  // after look_done than the lookup alone would need.
  logic [32:0] offset_halves;
  logic [31:0] offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_halves <= '0;
      offset <= '0;
    end else begin
      offset_halves <= difference_halves(ref_start, epoch_stamp);
      offset <= difference(offset_halves);
    end
  end

  // Stable from the decoding result until the hand-over
  assign rep_header[63:62] = ok_burst ? 2'b01 : 2'b10;
  assign rep_header[61:59] = current;
  assign rep_header[58:56] = ok_burst ? errors_burst : 3'd7;
  assign rep_header[55:50] = ref_bin;
  assign rep_header[49] = no_epoch;
  assign rep_header[48] = retry_burst;
  assign rep_header[47:32] = epoch_seq;
  assign rep_header[31:0] = offset;

endmodule
