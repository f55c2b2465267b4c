// Acquisition: window sequencing, sample stream, lane fan-out and peak search.
module bdu_acq
  import bdu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     cfg,         // cancel_en belongs to the sequencer
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] committed,

  output logic        acq_req_valid,
  input  logic        acq_req_ready,
  output logic [14:0] acq_req_first,
  output logic [13:0] acq_req_words,
  input  logic        acq_rd_valid,
  output logic        acq_rd_ready,
  input  logic [63:0] acq_rd_data,

  output logic        peak_valid,
  input  logic        peak_ready,
  output logic [31:0] peak_start,
  output logic [5:0]  peak_bin,
  output logic [15:0] peak_mag,
  input  logic        resume_valid,
  input  logic        resume_again,
  input  logic        resume_skipped,

  input  logic        supp_valid,
  input  logic [2:0]  supp_entry,
  input  logic        supp_on,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] supp_start,  // low 24 bits kept
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  supp_bin,

  output logic [31:0] passes,
  output logic [15:0] skipped,
  output logic        paused,
  input  logic        test_en
);

  // SIZES
  localparam int GROUPS_MAX = 12545 / LANES;
  localparam int HALF = LANES / 2;
  localparam int BRANCH_LANES = 8;
  localparam int BRANCHES = (LANES + BRANCH_LANES - 1) / BRANCH_LANES;
  localparam int CHIP_STRIDE = BRANCH_LANES / 2 + 1;
  localparam int CHIP_BITS = CHIP_STRIDE * (LANES / BRANCH_LANES)
                           + ((LANES % BRANCH_LANES) == 0 ? 0 : (LANES % BRANCH_LANES) / 2 + 1);
  localparam int TABLE_BITS = 24;
  localparam logic [13:0] RUN_WORDS = 14'd33;
  localparam logic [5:0] LAST_WORD = 6'd32;
  localparam logic [6:0] LAST_TOKEN = 7'd127;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);
  localparam logic signed [23:0] NEAR_LOW = -24'sd2;
  localparam logic signed [23:0] NEAR_HIGH = 24'(LANES + 1);

  // LFSR STEPS
  function automatic logic [22:0] lfsr_step(input logic [22:0] state);
    return {state[21:0], state[22] ^ state[17]};
  endfunction

  function automatic logic [22:0] lfsr_group_step(input logic [22:0] state);
    logic [22:0] stepped;
    stepped = state;
    for (int n = 0; n < HALF; n++) begin
      stepped = lfsr_step(stepped);
    end
    return stepped;
  endfunction

  // COMMITTED COUNT
  // Registered on arrival from capture, so the window rules see the count one cycle late
  logic [31:0] committed_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_seen <= '0;
    end else begin
      committed_seen <= committed;
    end
  end

  // WINDOW STATE
  typedef enum logic [2:0] {
    IDLE,
    TURN,
    CHECK,
    READY,
    SEARCH,
    DRAIN,
    OFFER,
    PAUSE
  } window_state_t;

  window_state_t state;
  logic          run_seen;
  logic          run_rise;
  logic          restart;
  logic          restart_now;
  logic          stale;
  logic          ripe;
  logic          window_start;
  logic          window_done;
  logic          searching;
  logic          give_up;
  logic          abandon;
  logic          abandon_done;
  logic          flush;
  logic          window_scanned;
  logic          issue_done;
  logic          best_valid;
  logic [1:0]    runs_open;

  assign run_rise = cfg.run & ~run_seen;
  assign restart_now = restart | run_rise;
  assign window_start = state == READY && ripe;
  assign window_done = state == DRAIN && !abandon && !stale && window_scanned && runs_open == 2'd0;

  // A window whose first start falls too far behind while it is searched or offered is given up.
  // The words of its open runs are still taken and dropped, and the pass pipeline is flushed, so
  // the next window starts clean.
  assign searching = state == SEARCH || state == DRAIN || state == OFFER;
  assign give_up = searching && stale && !abandon;
  assign abandon_done = state == DRAIN && abandon && runs_open == 2'd0;
  assign flush = clear || abandon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      run_seen <= 1'b0;
      restart <= 1'b0;
      abandon <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      run_seen <= 1'b0;
      restart <= 1'b0;
      abandon <= 1'b0;
    end else begin
      run_seen <= cfg.run;
      restart <= restart_now && state != TURN;
      if (give_up && state != OFFER) begin
        abandon <= 1'b1;
      end else if (abandon_done) begin
        abandon <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (cfg.run) begin
            state <= TURN;
          end
        end
        TURN: begin
          state <= cfg.run ? CHECK : IDLE;
        end
        CHECK: begin
          state <= stale ? TURN : READY;
        end
        READY: begin
          state <= ripe ? SEARCH : TURN;
        end
        SEARCH: begin
          if (issue_done || stale) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (abandon_done) begin
            state <= cfg.run ? TURN : IDLE;
          end else if (window_done) begin
            if (best_valid) begin
              state <= OFFER;
            end else begin
              state <= cfg.run ? TURN : IDLE;
            end
          end
        end
        OFFER: begin
          if (stale) begin
            state <= cfg.run ? TURN : IDLE;
          end else if (peak_ready) begin
            state <= PAUSE;
          end
        end
        default: begin
          if (resume_valid) begin
            state <= cfg.run ? TURN : IDLE;
          end
        end
      endcase
    end
  end

  // WINDOW CONFIGURATION
  logic        config_clock;
  logic [11:0] groups_clipped;
  logic [15:0] threshold;
  logic [5:0]  bin_first;
  logic [5:0]  bin_last;
  logic [11:0] group_last;
  logic [13:0] span;  // starts in the window less one

  always_comb begin
    if (cfg.groups == 12'd0) begin
      groups_clipped = 12'd1;
    end else if (cfg.groups > 12'(GROUPS_MAX)) begin
      groups_clipped = 12'(GROUPS_MAX);
    end else begin
      groups_clipped = cfg.groups;
    end
  end

  bdu_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (state == TURN),
    .test_en (test_en),
    .gclk    (config_clock)
  );

  always_ff @(posedge config_clock) begin
    threshold <= cfg.threshold;
    bin_first <= cfg.bin_first;
    bin_last <= cfg.bin_last;
    group_last <= groups_clipped - 12'd1;
    span <= 14'(groups_clipped) * 14'(LANES) - 14'd1;
  end

  // CURSOR AND WINDOW BASE
  // base is the first sample s = B + N - 1 at the window start, and the start of lane 0 in the
  // pass being scanned after that.
  logic        cursor_clock;
  logic        cursor_load;
  logic        cursor_carry;
  logic [31:0] cursor;
  logic [31:0] cursor_sum;
  logic [23:0] restart_offset;
  logic [31:0] restart_cursor;
  logic        base_clock;
  logic        base_load;
  logic        group_scanned;
  logic [31:0] base;
  logic [31:0] behind;

  // search_start names the count with its low 24 bits that lies from 2^23 before the committed
  // count to 2^23 - 1 after it.
  assign restart_offset = cfg.search_start - committed_seen[23:0];
  assign restart_cursor = committed_seen + {{8{restart_offset[23]}}, restart_offset};

  assign cursor_carry = state != CHECK || stale;
  assign cursor_sum = cursor + 32'(span) + 32'(cursor_carry);
  assign behind = committed_seen - (state == READY ? base : cursor);
  assign stale = $signed(behind) > $signed(32'(STALE_SAMPLES));
  assign ripe = $signed(behind) >= $signed(32'(BURST_SAMPLES));

  assign cursor_load = (state == TURN && restart_now)
                     || (state == CHECK && stale)
                     || (window_done && !best_valid)
                     || abandon_done
                     || (state == OFFER && stale)
                     || (state == PAUSE && resume_valid && !resume_again);

  bdu_clock_gate u_cursor_gate (
    .clk     (clk),
    .enable  (cursor_load),
    .test_en (test_en),
    .gclk    (cursor_clock)
  );

  always_ff @(posedge cursor_clock) begin
    if (state == TURN) begin
      cursor <= restart_cursor;
    end else begin
      cursor <= cursor_sum;
    end
  end

  assign base_load = (state == CHECK && !stale) || group_scanned;

  bdu_clock_gate u_base_gate (
    .clk     (clk),
    .enable  (base_load),
    .test_en (test_en),
    .gclk    (base_clock)
  );

  always_ff @(posedge base_clock) begin
    if (state == CHECK) begin
      base <= cursor_sum;
    end else begin
      base <= base - 32'(LANES);
    end
  end

  // First word (low 15 bits of its word count) and sample offset of the window
  logic        start_clock;
  logic [14:0] request_first;
  logic [2:0]  offset;

  bdu_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (window_start),
    .test_en (test_en),
    .gclk    (start_clock)
  );

  always_ff @(posedge start_clock) begin
    request_first <= base[17:3];
    offset <= base[2:0];
  end

  // RUN REQUESTS
  // At most two runs are open, which keeps the next pass's words queued behind the current ones.
  logic        request_take;
  logic        request_done;
  logic [11:0] group_request;
  logic [5:0]  bin_request;
  logic        word_take;
  logic [5:0]  word_index;
  logic        run_end;

  assign acq_req_valid = state == SEARCH && !request_done && runs_open != 2'd2;
  assign acq_req_first = request_first;
  assign acq_req_words = RUN_WORDS;
  assign request_take = acq_req_valid && acq_req_ready;
  assign run_end = word_take && word_index == LAST_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_done <= 1'b0;
      group_request <= 12'd0;
      bin_request <= 6'd0;
      runs_open <= 2'd0;
    end else if (clear) begin
      request_done <= 1'b0;
      group_request <= 12'd0;
      bin_request <= 6'd0;
      runs_open <= 2'd0;
    end else begin
      runs_open <= runs_open + 2'(request_take) - 2'(run_end);
      if (window_start) begin
        request_done <= 1'b0;
        group_request <= 12'd0;
        bin_request <= bin_first;
      end else if (request_take) begin
        if (bin_request != bin_last) begin
          bin_request <= bin_request + 6'd1;
        end else begin
          bin_request <= bin_first;
          group_request <= group_request + 12'd1;
          request_done <= group_request == group_last;
        end
      end
    end
  end

  // STREAM INTAKE
  // next_word collects the word after current_word. Word 32 of a run and word 0 of the next run
  // share one slot: the samples below offset come from word 32 and the rest from word 0, so the
  // 256 samples of consecutive passes follow each other without a gap.
  typedef enum logic [1:0] {
    EMPTY,
    PARTIAL,
    FULL
  } fill_t;

  fill_t       next_fill;
  logic [63:0] next_word;
  logic [63:0] current_word;
  logic        current_valid;
  logic        current_clock;
  logic        promote;
  logic        consume;
  logic        token;
  logic [2:0]  pair_position;
  logic        last_pass;
  logic [7:0]  sample_write;
  logic [7:0]  below_offset;

  assign acq_rd_ready = (state == SEARCH || state == DRAIN) && (next_fill != FULL || abandon);
  assign word_take = acq_rd_valid && acq_rd_ready;
  assign below_offset = (8'd1 << offset) - 8'd1;

  for (genvar x = 0; x < 8; x++) begin : g_sample
    logic sample_clock;

    always_comb begin
      if (word_index == LAST_WORD) begin
        sample_write[x] = word_take && below_offset[x];
      end else if (word_index == 6'd0) begin
        sample_write[x] = word_take && !below_offset[x];
      end else begin
        sample_write[x] = word_take;
      end
    end

    bdu_clock_gate u_sample_gate (
      .clk     (clk),
      .enable  (sample_write[x]),
      .test_en (test_en),
      .gclk    (sample_clock)
    );

    logic [7:0] sample;

    always_ff @(posedge sample_clock) begin
      sample <= acq_rd_data[8*x +: 8];
    end

    assign next_word[8*x +: 8] = sample;
  end

  assign consume = token && pair_position[2:1] == 2'b11;
  assign promote = next_fill == FULL && (!current_valid || consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_fill <= EMPTY;
      current_valid <= 1'b0;
      word_index <= 6'd0;
    end else if (clear || window_start) begin
      next_fill <= EMPTY;
      current_valid <= 1'b0;
      word_index <= 6'd0;
    end else begin
      if (promote) begin
        next_fill <= EMPTY;
      end else if (word_take) begin
        if (word_index != LAST_WORD) begin
          next_fill <= FULL;
        end else if (offset != 3'd0) begin
          next_fill <= last_pass ? FULL : PARTIAL;
        end
      end
      if (promote) begin
        current_valid <= 1'b1;
      end else if (consume) begin
        current_valid <= 1'b0;
      end
      if (word_take) begin
        word_index <= word_index == LAST_WORD ? 6'd0 : word_index + 6'd1;
      end
    end
  end

  bdu_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (promote),
    .test_en (test_en),
    .gclk    (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_word <= next_word;
  end

  // TOKEN ISSUE
  // A token is one pair of samples. Position 7 pairs the last sample of current_word with the
  // first of next_word, which a partial slot already holds.
  logic [6:0]  token_count;
  logic [11:0] group_issue;
  logic [5:0]  bin_issue;
  logic [71:0] pair_source;
  logic [15:0] pair;

  assign token = state == SEARCH && !issue_done && current_valid
               && (pair_position != 3'd7 || next_fill != EMPTY);
  assign last_pass = group_issue == group_last && bin_issue == bin_last;
  assign pair_source = {next_word[7:0], current_word};
  assign pair = pair_source[8*pair_position +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_done <= 1'b0;
      token_count <= 7'd0;
      group_issue <= 12'd0;
      bin_issue <= 6'd0;
      pair_position <= 3'd0;
    end else if (clear) begin
      issue_done <= 1'b0;
      token_count <= 7'd0;
      group_issue <= 12'd0;
      bin_issue <= 6'd0;
      pair_position <= 3'd0;
    end else if (window_start) begin
      issue_done <= 1'b0;
      token_count <= 7'd0;
      group_issue <= 12'd0;
      bin_issue <= bin_first;
      pair_position <= base[2:0];
    end else if (token) begin
      token_count <= token_count + 7'd1;
      pair_position <= pair_position + 3'd2;
      if (token_count == LAST_TOKEN) begin
        if (last_pass) begin
          issue_done <= 1'b1;
        end else if (bin_issue != bin_last) begin
          bin_issue <= bin_issue + 6'd1;
        end else begin
          bin_issue <= bin_first;
          group_issue <= group_issue + 12'd1;
        end
      end
    end
  end

  // DEROTATOR
  logic        rotated_valid;
  logic        rotated_first;
  logic        rotated_last;
  logic [19:0] rotated;

  bdu_derot u_derot (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush),
    .in_valid  (token),
    .in_first  (token_count == 7'd0),
    .in_last   (token_count == LAST_TOKEN),
    .in_bin    (bin_issue),
    .in_data   (pair),
    .out_valid (rotated_valid),
    .out_first (rotated_first),
    .out_last  (rotated_last),
    .out_data  (rotated)
  );

  // ROOT STAGE, PAIR TERMS
  // Every lane adds one of these six sums of the token's two samples, or its negation, to each
  // of its sums.
  logic signed [4:0] rotated_i0;
  logic signed [4:0] rotated_q0;
  logic signed [4:0] rotated_i1;
  logic signed [4:0] rotated_q1;
  logic signed [5:0] sum_i;
  logic signed [5:0] sum_q;
  logic signed [5:0] difference_i;
  logic signed [5:0] difference_q;
  logic [5:0][6:0]   root_terms;
  logic              root_first;
  logic              root_last;

  assign rotated_i0 = rotated[4:0];
  assign rotated_q0 = rotated[9:5];
  assign rotated_i1 = rotated[14:10];
  assign rotated_q1 = rotated[19:15];
  assign sum_i = 6'(rotated_i0) + 6'(rotated_i1);
  assign sum_q = 6'(rotated_q0) + 6'(rotated_q1);
  assign difference_i = 6'(rotated_i0) - 6'(rotated_i1);
  assign difference_q = 6'(rotated_q0) - 6'(rotated_q1);

  always_ff @(posedge clk) begin
    root_terms[0] <= 7'(sum_i) + 7'(sum_q);
    root_terms[1] <= 7'(sum_i) - 7'(sum_q);
    root_terms[2] <= 7'(sum_i) + 7'(difference_q);
    root_terms[3] <= 7'(sum_i) - 7'(difference_q);
    root_terms[4] <= 7'(sum_q) + 7'(difference_i);
    root_terms[5] <= 7'(sum_q) - 7'(difference_i);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_first <= 1'b0;
      root_last <= 1'b0;
    end else if (flush) begin
      root_first <= 1'b0;
      root_last <= 1'b0;
    end else begin
      root_first <= rotated_first;
      root_last <= rotated_last;
    end
  end

  // ROOT STAGE, PASS CONTEXT
  // A pass lasts at least 128 cycles, so the issue counters still describe the pass when its
  // first token reaches the root.
  logic       context_new;
  logic       context_take;
  logic [5:0] root_bin;
  logic       root_group_end;
  logic       root_window_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_new <= 1'b0;
      root_bin <= 6'd0;
      root_group_end <= 1'b0;
      root_window_end <= 1'b0;
    end else if (flush) begin
      context_new <= 1'b0;
      root_bin <= 6'd0;
      root_group_end <= 1'b0;
      root_window_end <= 1'b0;
    end else if (rotated_first) begin
      context_new <= 1'b1;
      root_bin <= bin_issue;
      root_group_end <= bin_issue == bin_last;
      root_window_end <= last_pass;
    end else if (context_take) begin
      context_new <= 1'b0;
    end
  end

  // ROOT STAGE, CHIPS
  // Bit 22 - t of a chip register is the chip t steps ahead, so one register gives the chips of
  // every lane pair. group_* holds the chips from q = g LANES on.
  logic        group_clock;
  logic        group_load;
  logic [22:0] group_i;
  logic [22:0] group_q;
  logic        chip_clock;
  logic [22:0] chip_i;
  logic [22:0] chip_q;

  assign group_load = window_start || (rotated_last && root_group_end);

  bdu_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (group_load),
    .test_en (test_en),
    .gclk    (group_clock)
  );

  always_ff @(posedge group_clock) begin
    if (window_start) begin
      group_i <= SEED_I;
      group_q <= SEED_Q;
    end else begin
      group_i <= lfsr_group_step(group_i);
      group_q <= lfsr_group_step(group_q);
    end
  end

  bdu_clock_gate u_chip_gate (
    .clk     (clk),
    .enable  (rotated_valid),
    .test_en (test_en),
    .gclk    (chip_clock)
  );

  always_ff @(posedge chip_clock) begin
    if (rotated_first) begin
      chip_i <= group_i;
      chip_q <= group_q;
    end else begin
      chip_i <= lfsr_step(chip_i);
      chip_q <= lfsr_step(chip_q);
    end
  end

  // FAN-OUT BRANCHES
  // One branch register per eight lanes, placed among them, so no wire from the root or a branch
  // runs much over half a millimetre. Branch j holds the I and Q chips of pairs 4j to 4j + 4 from
  // bit 5j on.
  logic [BRANCHES-1:0][5:0][6:0] branch_terms;
  logic [BRANCHES-1:0]           branch_first;
  logic [BRANCHES-1:0]           branch_last;
  logic [CHIP_BITS-1:0]          branch_chip_i;
  logic [CHIP_BITS-1:0]          branch_chip_q;

  for (genvar j = 0; j < BRANCHES; j++) begin : g_branch
    localparam int COUNT = (LANES - BRANCH_LANES * j) < BRANCH_LANES ? LANES - BRANCH_LANES * j : BRANCH_LANES;
    localparam int PAIRS = COUNT / 2;

    logic [5:0][6:0] terms;
    logic            first;
    logic            last;
    logic [PAIRS:0]  chips_i;
    logic [PAIRS:0]  chips_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= 1'b0;
        last <= 1'b0;
      end else if (flush) begin
        first <= 1'b0;
        last <= 1'b0;
      end else begin
        first <= root_first;
        last <= root_last;
      end
    end

    always_ff @(posedge clk) begin
      terms <= root_terms;
      for (int t = 0; t <= PAIRS; t++) begin
        chips_i[t] <= chip_i[22 - BRANCH_LANES / 2 * j - t];
        chips_q[t] <= chip_q[22 - BRANCH_LANES / 2 * j - t];
      end
    end

    assign branch_terms[j] = terms;
    assign branch_first[j] = first;
    assign branch_last[j] = last;
    assign branch_chip_i[CHIP_STRIDE * j +: PAIRS + 1] = chips_i;
    assign branch_chip_q[CHIP_STRIDE * j +: PAIRS + 1] = chips_q;
  end

  // LANES
  logic [LANES:0][27:0] lane_result;

  assign lane_result[LANES] = 28'd0;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int BRANCH = i / BRANCH_LANES;
    localparam int CHIP = CHIP_STRIDE * BRANCH + (i % BRANCH_LANES) / 2;

    logic       chip_common;
    logic [1:0] chip_pair;

    if (i % 2 == 0) begin : g_even
      assign chip_common = branch_chip_i[CHIP];
      assign chip_pair = {branch_chip_q[CHIP+1], branch_chip_q[CHIP]};
    end else begin : g_odd
      assign chip_common = branch_chip_q[CHIP+1];
      assign chip_pair = ~{branch_chip_i[CHIP+1], branch_chip_i[CHIP]};
    end

    bdu_lane u_lane (
      .clk         (clk),
      .first       (branch_first[BRANCH]),
      .last        (branch_last[BRANCH]),
      .terms       (branch_terms[BRANCH]),
      .chip_common (chip_common),
      .chip_pair   (chip_pair),
      .result_in   (lane_result[i+1]),
      .result_out  (lane_result[i])
    );
  end

  // SUPPRESSION TABLE
  // Live entries lie within 2^23 samples of every start the search tests, so 24 bits of the
  // entry start give the exact distance.
  logic [ENTRIES-1:0]                 table_on;
  logic [ENTRIES-1:0][TABLE_BITS-1:0] table_start;
  logic [ENTRIES-1:0][5:0]            table_bin;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_write;
    logic entry_clock;

    assign entry_write = supp_valid && supp_entry == 3'(e);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_on[e] <= 1'b0;
      end else if (clear) begin
        table_on[e] <= 1'b0;
      end else if (entry_write) begin
        table_on[e] <= supp_on;
      end
    end

    bdu_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_write),
      .test_en (test_en),
      .gclk    (entry_clock)
    );

    logic [TABLE_BITS-1:0] start;
    logic [5:0]            bin;

    always_ff @(posedge entry_clock) begin
      start <= supp_start[TABLE_BITS-1:0];
      bin <= supp_bin;
    end

    assign table_start[e] = start;
    assign table_bin[e] = bin;
  end

  // SCANNER STATE
  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_BUILD,
    SCAN_WAIT,
    SCAN_LANES
  } scan_state_t;

  scan_state_t scan_state;
  logic        magnitude_valid;
  logic [3:0]  build_count;
  logic        scan_load;
  logic        scan_end;
  logic [5:0]  scan_bin;
  logic        scan_group_end;
  logic        scan_window_end;

  assign context_take = scan_state == SCAN_IDLE && context_new;
  assign group_scanned = scan_end && scan_group_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      build_count <= 4'd0;
      scan_load <= 1'b0;
      scan_bin <= 6'd0;
      scan_group_end <= 1'b0;
      scan_window_end <= 1'b0;
      window_scanned <= 1'b0;
    end else if (flush) begin
      scan_state <= SCAN_IDLE;
      build_count <= 4'd0;
      scan_load <= 1'b0;
      scan_bin <= 6'd0;
      scan_group_end <= 1'b0;
      scan_window_end <= 1'b0;
      window_scanned <= 1'b0;
    end else begin
      scan_load <= branch_last[0];
      if (window_start) begin
        window_scanned <= 1'b0;
      end else if (scan_end && scan_window_end) begin
        window_scanned <= 1'b1;
      end
      case (scan_state)
        SCAN_IDLE: begin
          if (context_new) begin
            scan_state <= SCAN_BUILD;
            build_count <= 4'd0;
            scan_bin <= root_bin;
            scan_group_end <= root_group_end;
            scan_window_end <= root_window_end;
          end
        end
        SCAN_BUILD: begin
          build_count <= build_count + 4'd1;
          if (build_count == 4'd9) begin
            scan_state <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (scan_load) begin
            scan_state <= SCAN_LANES;
          end
        end
        default: begin
          if (scan_end) begin
            scan_state <= SCAN_IDLE;
          end
        end
      endcase
    end
  end

  // SUPPRESSION MASK
  // One entry a cycle: lane i of the pass is suppressed when -2 <= base - i - start <= 2 and
  // its bin is within one of the entry's. The entry is read in one cycle and compared in the
  // next. The scan shifts the mask so that bit 0 belongs to the lane being judged.
  logic [2:0]            build_entry;
  logic                  build_on;
  logic [TABLE_BITS-1:0] build_start;
  logic [5:0]            build_bin;
  logic [TABLE_BITS-1:0] distance;
  logic [6:0]            bin_distance;
  logic                  entry_near;
  logic                  build_hit;
  logic [5:0]            build_offset;
  logic [LANES-1:0]      mask;

  assign build_entry = build_count[2:0];
  assign distance = base[TABLE_BITS-1:0] - build_start;
  assign bin_distance = {1'b0, scan_bin} - {1'b0, build_bin};
  assign entry_near = build_on
                    && $signed(distance) >= NEAR_LOW
                    && $signed(distance) <= NEAR_HIGH
                    && $signed(bin_distance) >= -1
                    && $signed(bin_distance) <= 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_on <= 1'b0;
      build_hit <= 1'b0;
    end else if (flush) begin
      build_on <= 1'b0;
      build_hit <= 1'b0;
    end else begin
      build_on <= scan_state == SCAN_BUILD && !build_count[3] && table_on[build_entry];
      build_hit <= entry_near;
    end
  end

  always_ff @(posedge clk) begin
    build_start <= table_start[build_entry];
    build_bin <= table_bin[build_entry];
    build_offset <= distance[5:0];
    if (context_take) begin
      mask <= '0;
    end else if (build_hit) begin
      for (int i = 0; i < LANES; i++) begin
        if ($signed(build_offset) >= 6'(i - 2) && $signed(build_offset) <= 6'(i + 2)) begin
          mask[i] <= 1'b1;
        end
      end
    end else if (magnitude_valid) begin
      mask <= mask >> 1;
    end
  end

  // RESULT SCAN
  // Lane i's result leaves the chain i cycles after the load, so the scan takes LANES cycles.
  logic [27:0] chain_head;
  logic        shifting;
  logic [LANE_BITS-1:0] shift_lane;
  logic [13:0] head_real;
  logic [13:0] head_imag;
  logic [13:0] magnitude;
  logic [LANE_BITS-1:0] magnitude_lane;

  assign head_real = chain_head[13:0];
  assign head_imag = chain_head[27:14];

  always_ff @(posedge clk) begin
    chain_head <= lane_result[0];
    magnitude <= (head_real[13] ? -head_real : head_real) + (head_imag[13] ? -head_imag : head_imag);
    magnitude_lane <= shift_lane;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifting <= 1'b0;
      shift_lane <= '0;
      magnitude_valid <= 1'b0;
    end else if (flush) begin
      shifting <= 1'b0;
      shift_lane <= '0;
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= shifting;
      if (scan_load) begin
        shifting <= 1'b1;
        shift_lane <= '0;
      end else if (shifting) begin
        shifting <= shift_lane != LAST_LANE;
        shift_lane <= shift_lane + 1'b1;
      end
    end
  end

  assign scan_end = magnitude_valid && magnitude_lane == LAST_LANE;

  // BEST CANDIDATE
  // A later test replaces the best only when strictly larger, so ties keep the first in test order.
  logic        candidate;
  logic        best_update;
  logic        best_clock;
  logic [31:0] best_start;
  logic [5:0]  best_bin;
  logic [13:0] best_mag;

  assign candidate = magnitude_valid && {2'b00, magnitude} >= threshold && !mask[0];
  assign best_update = candidate && (!best_valid || magnitude > best_mag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (clear || window_start) begin
      best_valid <= 1'b0;
    end else if (best_update) begin
      best_valid <= 1'b1;
    end
  end

  bdu_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (best_update || clear),
    .test_en (test_en),
    .gclk    (best_clock)
  );

  always_ff @(posedge best_clock or negedge rst_n) begin
    if (!rst_n) begin
      best_start <= 32'd0;
      best_bin <= 6'd0;
      best_mag <= 14'd0;
    end else if (clear) begin
      best_start <= 32'd0;
      best_bin <= 6'd0;
      best_mag <= 14'd0;
    end else begin
      best_start <= base - 32'(magnitude_lane);
      best_bin <= scan_bin;
      best_mag <= magnitude;
    end
  end

  // PEAK
  // Low in a cycle in which the window is given up, so a stale peak is never handed over
  assign peak_valid = state == OFFER && !stale;
  assign peak_start = best_start;
  assign peak_bin = best_bin;
  assign peak_mag = {2'b00, best_mag};
  assign paused = state == OFFER || state == PAUSE;

  // COUNTERS
  logic passes_clock;
  logic passes_count;
  logic skip;

  assign skip = (state == CHECK && stale) || give_up || (state == PAUSE && resume_valid && resume_skipped);

  assign passes_count = scan_load && passes != 32'hFFFF_FFFF;

  bdu_clock_gate u_passes_gate (
    .clk     (clk),
    .enable  (passes_count || clear),
    .test_en (test_en),
    .gclk    (passes_clock)
  );

  always_ff @(posedge passes_clock or negedge rst_n) begin
    if (!rst_n) begin
      passes <= 32'd0;
    end else if (clear) begin
      passes <= 32'd0;
    end else begin
      passes <= passes + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped <= 16'd0;
    end else if (clear) begin
      skipped <= 16'd0;
    end else if (skip && skipped != 16'hFFFF) begin
      skipped <= skipped + 16'd1;
    end
  end

endmodule
