// Tracker of one burst with its loops and segment records.
module bdu_track
  import bdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        trk_start_valid,
  output logic        trk_start_ready,
  input  logic [31:0] trk_start_sample,
  input  logic [5:0]  trk_start_bin,
  output logic        trk_done,

  output logic        trk_req_valid,
  input  logic        trk_req_ready,
  output logic [14:0] trk_req_first,
  output logic [13:0] trk_req_words,
  input  logic        trk_rd_valid,
  output logic        trk_rd_ready,
  input  logic [63:0] trk_rd_data,

  output logic        bit_valid,
  output logic        bit_value,

  input  logic [4:0]  rec_index,
  output logic [33:0] rec_phase,
  output logic [7:0]  rec_amp,
  output logic [3:0]  rec_delta,

  input  logic        test_en
);

  localparam logic [13:0] RUN_WORDS = 14'd9602;
  localparam logic [14:0] LAST_GROUP = 15'd19199;
  localparam int SEGMENTS = 19;

  // I generator starts one step before its seed, because the late replica of sample 0 needs chip -1
  localparam logic [22:0] INIT_I = {SEED_I[0] ^ SEED_I[18], SEED_I[22:1]};

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    REQUEST,
    RUN,
    END_PHASE,
    FINISH
  } state_t;

  state_t state;

  // START AND REQUEST
  logic        start;
  logic [31:0] start_sample;
  logic signed [6:0] bin_offset;

  assign start = trk_start_valid && trk_start_ready;
  assign trk_start_ready = state == IDLE;
  assign trk_req_valid = state == REQUEST;
  assign trk_req_words = RUN_WORDS;
  assign bin_offset = $signed({1'b0, trk_start_bin}) - 7'sd20;

  // FEED
  logic [63:0] word_0;
  logic [63:0] word_1;
  logic        full_0;
  logic        full_1;
  logic [2:0]  offset;
  logic [13:0] words_in;
  logic        accept;

  // Words left over after the last group are taken and dropped
  assign trk_rd_ready = (words_in != RUN_WORDS) &&
                        (((state == RUN) && !full_1) || (state == END_PHASE) || (state == FINISH));
  assign accept = trk_rd_valid && trk_rd_ready;

  // ISSUE
  logic [14:0] group;
  logic [8:0]  group_bit;
  logic        first_in_bit;
  logic        last_in_bit;
  logic        need_update;
  logic        have_data;
  logic        issue;
  logic        apply;
  logic        upd_valid;
  logic signed [24:0] upd_phase;
  logic signed [15:0] upd_freq;
  logic        upd_early;
  logic        upd_late;
  logic signed [3:0] delta;
  logic        go_early;
  logic        go_late;
  logic [3:0]  step;
  logic [3:0]  offset_next;
  logic        pop;
  logic [127:0] window;
  logic [31:0] samples;

  assign group_bit = group[14:6];
  assign first_in_bit = group[5:0] == 6'd0;
  assign last_in_bit = group[5:0] == 6'd63;
  assign have_data = full_0 && ((offset <= 3'd4) || full_1);
  assign issue = (state == RUN) && have_data && (!need_update || upd_valid);
  assign apply = issue && need_update;

  assign go_early = apply && upd_early && (delta != -4'sd8);
  assign go_late = apply && upd_late && (delta != 4'sd7);
  assign step = 4'd4 + {3'd0, go_late} - {3'd0, go_early};
  assign offset_next = {1'b0, offset} + step;
  assign pop = issue && offset_next[3];

  assign window = {word_1, word_0};
  assign samples = window[8*offset +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_0 <= '0;
      word_1 <= '0;
      full_0 <= 1'b0;
      full_1 <= 1'b0;
      offset <= '0;
      words_in <= '0;
    end else if (clear) begin
      full_0 <= 1'b0;
      full_1 <= 1'b0;
      words_in <= '0;
    end else if (start) begin
      full_0 <= 1'b0;
      full_1 <= 1'b0;
      offset <= trk_start_sample[2:0];
      words_in <= '0;
    end else begin
      if (issue)
        offset <= offset_next[2:0];
      if (accept)
        words_in <= words_in + 14'd1;
      if (accept && (state == RUN)) begin
        if (pop) begin
          if (full_1) begin
            word_0 <= word_1;
            word_1 <= trk_rd_data;
          end else begin
            word_0 <= trk_rd_data;
          end
        end else if (full_0) begin
          word_1 <= trk_rd_data;
          full_1 <= 1'b1;
        end else begin
          word_0 <= trk_rd_data;
          full_0 <= 1'b1;
        end
      end else if (pop) begin
        word_0 <= word_1;
        full_0 <= full_1;
        full_1 <= 1'b0;
      end
    end
  end

  // OSCILLATOR
  logic [33:0]        phase;
  logic signed [23:0] freq;
  logic [33:0]        phase_step;
  logic [33:0]        phase_sum;
  logic signed [24:0] freq_sum;

  assign phase_step = (state == END_PHASE) ? {freq, 10'd0} : {{8{freq[23]}}, freq, 2'b00};
  assign phase_sum = phase + phase_step + (need_update ? 34'(upd_phase) : 34'd0);
  assign freq_sum = 25'(freq) + 25'(upd_freq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      freq <= '0;
      delta <= '0;
    end else if (start) begin
      phase <= '0;
      freq <= {{2{bin_offset[6]}}, bin_offset, 15'd0};
      delta <= '0;
    end else if (issue) begin
      phase <= phase_sum;
      if (apply) begin
        if (freq_sum > 25'sd8388607)
          freq <= 24'sd8388607;
        else if (freq_sum < -25'sd8388608)
          freq <= -24'sd8388608;
        else
          freq <= freq_sum[23:0];
      end
      if (go_early)
        delta <= delta - 4'sd1;
      else if (go_late)
        delta <= delta + 4'sd1;
    end
  end

  // CHIP GENERATORS
  logic [22:0] lfsr_i;
  logic [22:0] lfsr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_i <= INIT_I;
      lfsr_q <= SEED_Q;
    end else if (start) begin
      lfsr_i <= INIT_I;
      lfsr_q <= SEED_Q;
    end else if (issue) begin
      lfsr_i <= {lfsr_i[20:0], lfsr_i[22] ^ lfsr_i[17], lfsr_i[21] ^ lfsr_i[16]};
      lfsr_q <= {lfsr_q[20:0], lfsr_q[22] ^ lfsr_q[17], lfsr_q[21] ^ lfsr_q[16]};
    end
  end

  // CONTROL
  logic last_seen;
  logic last_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      start_sample <= '0;
      trk_req_first <= '0;
      group <= '0;
      need_update <= 1'b0;
      last_seen <= 1'b0;
      trk_done <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      trk_done <= 1'b0;
    end else begin
      trk_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            start_sample <= trk_start_sample;
            group <= '0;
            need_update <= 1'b0;
            last_seen <= 1'b0;
          end
        end
        PREPARE: begin
          trk_req_first <= start_sample[17:3];
          state <= REQUEST;
        end
        REQUEST: begin
          if (trk_req_ready)
            state <= RUN;
        end
        RUN: begin
          // The next group ends a bit whose update is due
          if (issue) begin
            group <= group + 15'd1;
            need_update <= (group[5:0] == 6'd62) && (group_bit >= 9'd1) && (group_bit <= 9'd298);
            if (group == LAST_GROUP)
              state <= END_PHASE;
          end
        end
        END_PHASE: begin
          state <= FINISH;
        end
        default: begin
          if (last_seen && (words_in == RUN_WORDS)) begin
            state <= IDLE;
            trk_done <= 1'b1;
          end
        end
      endcase
      if (last_bit)
        last_seen <= 1'b1;
    end
  end

  // DESPREADING
  logic               s0_valid;
  logic               s0_first;
  logic               s0_last;
  logic [31:0]        s0_samples;
  logic [23:0]        s0_phase;
  logic [23:0]        s0_freq;
  logic [3:0]         s0_chip_i;
  logic [2:0]         s0_chip_q;

  // The Q chip of the last sample wraps to chip 0 of the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_first <= 1'b0;
      s0_last <= 1'b0;
      s0_samples <= '0;
      s0_phase <= '0;
      s0_freq <= '0;
      s0_chip_i <= '0;
      s0_chip_q <= '0;
    end else begin
      s0_valid <= issue && !clear;
      s0_first <= first_in_bit;
      s0_last <= last_in_bit;
      s0_samples <= samples;
      s0_phase <= phase[23:0];
      s0_freq <= freq;
      s0_chip_i <= {lfsr_i[19], lfsr_i[20], lfsr_i[21], lfsr_i[22]};
      s0_chip_q <= {(group == LAST_GROUP) ? SEED_Q[22] : lfsr_q[20], lfsr_q[21], lfsr_q[22]};
    end
  end

  logic               sum_valid;
  logic signed [14:0] prompt_re;
  logic signed [14:0] prompt_im;
  logic signed [14:0] early_re;
  logic signed [14:0] early_im;
  logic signed [14:0] late_re;
  logic signed [14:0] late_im;

  bdu_track_despread u_despread (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .in_valid   (s0_valid),
    .in_first   (s0_first),
    .in_last    (s0_last),
    .in_samples (s0_samples),
    .in_phase   (s0_phase),
    .in_freq    (s0_freq),
    .in_chip_i  (s0_chip_i),
    .in_chip_q  (s0_chip_q),
    .sum_valid  (sum_valid),
    .prompt_re  (prompt_re),
    .prompt_im  (prompt_im),
    .early_re   (early_re),
    .early_im   (early_im),
    .late_re    (late_re),
    .late_im    (late_im)
  );

  // LOOPS
  logic       amp_valid;
  logic [7:0] amp_value;
  logic [4:0] amp_segment;

  bdu_track_loop u_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .start       (start),
    .sum_valid   (sum_valid),
    .prompt_re   (prompt_re),
    .prompt_im   (prompt_im),
    .early_re    (early_re),
    .early_im    (early_im),
    .late_re     (late_re),
    .late_im     (late_im),
    .upd_valid   (upd_valid),
    .upd_take    (apply),
    .upd_phase   (upd_phase),
    .upd_freq    (upd_freq),
    .upd_early   (upd_early),
    .upd_late    (upd_late),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .amp_valid   (amp_valid),
    .amp_value   (amp_value),
    .amp_segment (amp_segment),
    .last_bit    (last_bit)
  );

  // SEGMENT RECORDS
  logic [33:0] stage_phase;
  logic [3:0]  stage_delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_phase <= '0;
      stage_delta <= '0;
    end else if (issue && (group[9:0] == 10'd0)) begin
      stage_phase <= phase;
      stage_delta <= delta;
    end
  end

  // Segments 0 to 3 hold the pull-in of the loops, so once A_4 is known their records are
  // replaced by the line of segment 4 at the frequency then in force, and by A_4.
  logic        fit_busy;
  logic [1:0]  fit_index;
  logic [33:0] fit_phase;
  logic [21:0] fit_freq;
  logic [7:0]  fit_amp;
  logic [33:0] fit_next;

  assign fit_next = fit_phase - {fit_freq[21:0], 12'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_busy <= 1'b0;
      fit_index <= '0;
      fit_phase <= '0;
      fit_freq <= '0;
      fit_amp <= '0;
    end else if (clear || start) begin
      fit_busy <= 1'b0;
    end else if (amp_valid && (amp_segment == 5'd4)) begin
      fit_busy <= 1'b1;
      fit_index <= 2'd3;
      fit_phase <= stage_phase - {freq[21:0], 12'd0};
      fit_freq <= freq[21:0];
      fit_amp <= amp_value;
    end else if (fit_busy) begin
      fit_busy <= fit_index != 2'd0;
      fit_index <= fit_index - 2'd1;
      fit_phase <= fit_next;
    end
  end

  logic [45:0] record [SEGMENTS];
  logic [33:0] record_end;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_record
    logic        write;
    logic        gclk;
    logic [45:0] data;
    logic [45:0] data_next;

    if (s < 4) begin : g_fit
      logic fit;

      assign fit = fit_busy && (fit_index == 2'(s));
      assign write = (amp_valid && (amp_segment == 5'(s))) || fit;
      assign data_next = fit ? {fit_phase, fit_amp, data[3:0]} : {stage_phase, amp_value, stage_delta};
    end else begin : g_plain
      assign write = amp_valid && (amp_segment == 5'(s));
      assign data_next = {stage_phase, amp_value, stage_delta};
    end

    bdu_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n)
        data <= '0;
      else
        data <= data_next;
    end

    assign record[s] = data;
  end

  logic end_write;
  logic end_gclk;

  assign end_write = state == END_PHASE;

  bdu_clock_gate u_end_gate (
    .clk     (clk),
    .enable  (end_write),
    .test_en (test_en),
    .gclk    (end_gclk)
  );

  always_ff @(posedge end_gclk or negedge rst_n) begin
    if (!rst_n)
      record_end <= '0;
    else
      record_end <= phase_sum;
  end

  // RECORD READ
  logic [4:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      rec_phase <= '0;
      rec_amp <= '0;
      rec_delta <= '0;
    end else begin
      read_index <= rec_index;
      if (read_index < 5'(SEGMENTS)) begin
        rec_phase <= record[read_index][45:12];
        rec_amp <= record[read_index][11:4];
        rec_delta <= record[read_index][3:0];
      end else if (read_index == 5'(SEGMENTS)) begin
        rec_phase <= record_end;
        rec_amp <= '0;
        rec_delta <= '0;
      end else begin
        rec_phase <= '0;
        rec_amp <= '0;
        rec_delta <= '0;
      end
    end
  end

endmodule
