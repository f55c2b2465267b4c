// Canceller that re-spreads a decoded burst into subtrahend words for the sample buffer.
module bdu_cancel
  import bdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        cxl_start_valid,
  output logic        cxl_start_ready,
  input  logic [31:0] cxl_start_sample,
  output logic        cxl_end,

  output logic        cxl_req_valid,
  input  logic        cxl_req_ready,
  output logic [14:0] cxl_req_first,
  output logic [13:0] cxl_req_words,
  output logic        sub_valid,
  input  logic        sub_ready,
  output logic [63:0] sub_data,
  input  logic        cxl_done,

  output logic [4:0]  rec_index,
  input  logic [33:0] rec_phase,
  input  logic [7:0]  rec_amp,
  input  logic [3:0]  rec_delta,

  output logic [7:0]  cw_index,
  input  logic        cw_bit
);

  localparam logic [13:0] RUN_WORDS = 14'd9602;
  localparam logic [13:0] GROUPS = 14'd9600;
  localparam logic [4:0]  LAST_SEGMENT = 5'd18;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    RUN,
    FINISH
  } state_t;

  state_t state;

  // PRODUCER STATE
  // Burst groups of eight samples, group g holding burst samples 8g to 8g + 7.
  logic        running;
  logic        advance;
  logic        produce;
  logic        next_take;
  logic [13:0] group;
  logic        in_burst;
  logic        segment_end;
  logic [23:0] acc;
  logic [23:0] inc;
  logic        seg_late;
  logic        seg_early;
  logic [22:0] lfsr_i;
  logic [22:0] lfsr_q;
  logic        data_cur;
  logic        data_next;

  // CONTROL
  logic        start;
  logic [31:0] start_sample;
  logic        request_open;
  logic [13:0] words_out;
  logic        done_seen;

  assign start = cxl_start_valid && cxl_start_ready;
  assign cxl_start_ready = state == IDLE;
  assign cxl_req_valid = request_open;
  assign cxl_req_words = RUN_WORDS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      start_sample <= '0;
      cxl_req_first <= '0;
      request_open <= 1'b0;
      done_seen <= 1'b0;
      cxl_end <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      request_open <= 1'b0;
      done_seen <= 1'b0;
      cxl_end <= 1'b0;
    end else begin
      cxl_end <= 1'b0;
      if (request_open && cxl_req_ready)
        request_open <= 1'b0;
      if (cxl_done)
        done_seen <= 1'b1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            start_sample <= cxl_start_sample;
            done_seen <= 1'b0;
          end
        end
        PREPARE: begin
          cxl_req_first <= start_sample[17:3];
          request_open <= 1'b1;
          state <= RUN;
        end
        RUN: begin
          if (words_out == RUN_WORDS)
            state <= FINISH;
        end
        default: begin
          if (done_seen || cxl_done) begin
            state <= IDLE;
            cxl_end <= 1'b1;
          end
        end
      endcase
    end
  end

  // SEGMENT SETUP
  // Records s and s + 1 give the phase step a sample, and the levels
  // M[k] = min(8, round(A_s W[k] / 4096)) take one product bit a cycle.
  function automatic logic [8:0] level_weight(input logic [3:0] k);
    case (k)
      4'd0:    return 9'd374;
      4'd1:    return 9'd372;
      4'd2:    return 9'd367;
      4'd3:    return 9'd358;
      4'd4:    return 9'd345;
      4'd5:    return 9'd330;
      4'd6:    return 9'd311;
      4'd7:    return 9'd289;
      4'd8:    return 9'd264;
      4'd9:    return 9'd237;
      4'd10:   return 9'd208;
      4'd11:   return 9'd176;
      4'd12:   return 9'd143;
      4'd13:   return 9'd108;
      4'd14:   return 9'd73;
      default: return 9'd37;
    endcase
  endfunction

  logic              setup_busy;
  logic [7:0]        setup_count;
  logic [4:0]        setup_segment;
  logic              setup_go;
  logic [33:0]       seg_phase;
  logic [7:0]        seg_amp;
  logic signed [3:0] seg_delta;
  logic signed [3:0] prev_delta;
  logic [15:0]       product;
  logic [16:0]       product_next;
  logic [4:0]        level;
  logic [6:0]        level_count;   // setup_count - 6
  logic [3:0]        level_index;
  logic [2:0]        level_bit;
  logic              level_write;
  logic [23:0]       next_base;
  logic [23:0]       next_inc;
  logic              next_late;
  logic              next_early;
  logic              next_ready;
  logic [3:0]        levels [2][16];

  assign level_index = level_count[6:3];
  assign level_bit = ~level_count[2:0];
  assign product_next = {product, 1'b0} + (seg_amp[level_bit] ? 17'(level_weight(level_index)) : 17'd0);
  assign level = 5'((product_next + 17'd2048) >> 12);
  assign level_write = setup_busy && (setup_count >= 8'd6) && (level_bit == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_count <= '0;
      level_count <= 7'd122;
      setup_segment <= '0;
      rec_index <= '0;
      seg_phase <= '0;
      seg_amp <= '0;
      seg_delta <= '0;
      prev_delta <= '0;
      product <= '0;
      next_base <= '0;
      next_inc <= '0;
      next_late <= 1'b0;
      next_early <= 1'b0;
      next_ready <= 1'b0;
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 16; k++)
          levels[p][k] <= '0;
    end else if (clear || start) begin
      setup_busy <= 1'b0;
      setup_segment <= '0;
      prev_delta <= '0;
      next_ready <= 1'b0;
    end else begin
      if (next_take)
        next_ready <= 1'b0;
      if (setup_go) begin
        setup_busy <= 1'b1;
        setup_count <= '0;
        level_count <= 7'd122;
        rec_index <= setup_segment;
      end else if (setup_busy) begin
        setup_count <= setup_count + 8'd1;
        level_count <= level_count + 7'd1;
        if (setup_count == 8'd0)
          rec_index <= setup_segment + 5'd1;
        if (setup_count == 8'd2) begin
          seg_phase <= rec_phase;
          seg_amp <= rec_amp;
          seg_delta <= $signed(rec_delta);
        end
        if (setup_count == 8'd3) begin
          next_base <= seg_phase[23:0];
          next_inc <= 24'($signed(rec_phase - seg_phase + 34'd2048) >>> 12);
          next_late <= seg_delta > prev_delta;
          next_early <= seg_delta < prev_delta;
          prev_delta <= seg_delta;
        end
        if (setup_count >= 8'd6)
          product <= (level_bit == 3'd0) ? 16'd0 : product_next[15:0];
        if (level_write)
          levels[setup_segment[0]][level_index] <= (level > 5'd8) ? 4'd8 : level[3:0];
        if (setup_count == 8'd133) begin
          setup_busy <= 1'b0;
          setup_segment <= setup_segment + 5'd1;
          next_ready <= 1'b1;
        end
      end
    end
  end

  // PRODUCER
  assign in_burst = group < GROUPS;
  assign segment_end = in_burst && (group[8:0] == 9'd511);
  assign produce = running && (!segment_end || next_ready);
  assign next_take = (advance && produce && segment_end) || (state == RUN && !running && next_ready);
  assign setup_go = !setup_busy && !next_ready && (setup_segment <= LAST_SEGMENT) &&
                    ((state == RUN && !running && setup_segment == 5'd0) ||
                     (running && (group[13:9] == setup_segment - 5'd1) && (group[8:0] >= 9'd4)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      group <= '0;
      acc <= '0;
      inc <= '0;
      seg_late <= 1'b0;
      seg_early <= 1'b0;
      lfsr_i <= SEED_I;
      lfsr_q <= SEED_Q;
      data_cur <= 1'b0;
    end else if (clear || start) begin
      running <= 1'b0;
      group <= '0;
      lfsr_i <= SEED_I;
      lfsr_q <= SEED_Q;
      data_cur <= 1'b0;
    end else if (state == RUN && !running) begin
      if (next_ready) begin
        running <= 1'b1;
        acc <= next_base;
        inc <= next_inc;
        seg_late <= 1'b0;
        seg_early <= 1'b0;
      end
    end else if (state != RUN) begin
      running <= 1'b0;
    end else if (advance && produce) begin
      group <= group + 14'd1;
      lfsr_i <= {lfsr_i[18:0], lfsr_i[22] ^ lfsr_i[17], lfsr_i[21] ^ lfsr_i[16],
                 lfsr_i[20] ^ lfsr_i[15], lfsr_i[19] ^ lfsr_i[14]};
      lfsr_q <= {lfsr_q[18:0], lfsr_q[22] ^ lfsr_q[17], lfsr_q[21] ^ lfsr_q[16],
                 lfsr_q[20] ^ lfsr_q[15], lfsr_q[19] ^ lfsr_q[14]};
      if (group[4:0] == 5'd31)
        data_cur <= data_next;
      if (segment_end) begin
        acc <= next_base;
        inc <= next_inc;
        seg_late <= next_late;
        seg_early <= next_early;
      end else begin
        acc <= acc + {inc[20:0], 3'b000};
      end
    end
  end

  // CODEWORD BITS
  // The value of bit j + 1 is fetched while group 32 j is produced.
  logic [8:0] fetch_bit;
  logic [2:0] fetch_wait;
  logic       fetch_real;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bit <= '0;
      fetch_wait <= '0;
      fetch_real <= 1'b0;
      cw_index <= '0;
      data_next <= 1'b0;
    end else if (clear || start) begin
      fetch_bit <= 9'd1;
      fetch_wait <= '0;
      data_next <= 1'b0;
    end else begin
      fetch_wait <= {fetch_wait[1:0], 1'b0};
      if (advance && produce && (group[4:0] == 5'd31)) begin
        fetch_bit <= fetch_bit + 9'd1;
        cw_index <= 8'(fetch_bit + 9'd1 - 9'd50);
        fetch_real <= (fetch_bit + 9'd1 >= 9'd50) && (fetch_bit + 9'd1 < 9'd300);
        fetch_wait <= 3'b001;
      end
      if (fetch_wait[2])
        data_next <= fetch_real & cw_bit;
    end
  end

  // STAGE A: ANGLES AND CHIPS
  logic       a_valid;
  logic [5:0] a_angle [8];
  logic [7:0] a_chip_i;
  logic [7:0] a_chip_q;
  logic       a_zero;
  logic       a_late;
  logic       a_early;
  logic [7:0] a_bank;   // one copy a sample, for the fan-out of the level selects
  logic [23:0] inc_2;
  logic [23:0] inc_4;

  assign inc_2 = {inc[22:0], 1'b0};
  assign inc_4 = {inc[21:0], 2'b00};

  // The Q chip of the last sample wraps to chip 0 of the sequence
  logic q_last;

  assign q_last = (group == GROUPS - 14'd1) ? SEED_Q[22] : lfsr_q[18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      for (int t = 0; t < 8; t++)
        a_angle[t] <= '0;
      a_chip_i <= '0;
      a_chip_q <= '0;
      a_zero <= 1'b0;
      a_late <= 1'b0;
      a_early <= 1'b0;
      a_bank <= '0;
    end else if (clear || start) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= produce;
      a_angle[0] <= acc[23:18];
      a_angle[1] <= 6'((acc + inc) >> 18);
      a_angle[2] <= 6'((acc + inc_2) >> 18);
      a_angle[3] <= 6'((acc + inc + inc_2) >> 18);
      a_angle[4] <= 6'((acc + inc_4) >> 18);
      a_angle[5] <= 6'((acc + inc_4 + inc) >> 18);
      a_angle[6] <= 6'((acc + inc_4 + inc_2) >> 18);
      a_angle[7] <= 6'((acc + {inc[20:0], 3'b000} - inc) >> 18);
      a_chip_i <= {{2{lfsr_i[19] ^ data_cur}}, {2{lfsr_i[20] ^ data_cur}},
                   {2{lfsr_i[21] ^ data_cur}}, {2{lfsr_i[22] ^ data_cur}}};
      a_chip_q <= {q_last ^ ((group[4:0] == 5'd31) ? data_next : data_cur),
                   {2{lfsr_q[19] ^ data_cur}}, {2{lfsr_q[20] ^ data_cur}},
                   {2{lfsr_q[21] ^ data_cur}}, lfsr_q[22] ^ data_cur};
      a_zero <= !in_burst;
      a_late <= in_burst && (group[8:0] == 9'd0) && seg_late;
      a_early <= in_burst && (group[8:0] == 9'd0) && seg_early;
      a_bank <= {8{group[9]}};
    end
  end

  // STAGE B: SUBTRAHEND SAMPLES
  function automatic logic [3:0] signed_level(input logic [3:0] value, input logic negative);
    if (negative)
      return 4'(-value);
    else if (value[3])
      return 4'd7;
    else
      return value;
  endfunction

  logic        b_valid;
  logic [63:0] b_data;
  logic        b_late;
  logic        b_early;
  logic        align_ready;
  logic [63:0] group_data;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic [5:0] turn;
      logic [3:0] near;
      logic [3:0] far;
      logic [3:0] value_i;
      logic [3:0] value_q;
      turn = a_angle[t] + {a_chip_q[t], a_chip_q[t] ^ a_chip_i[t], 4'b1000};
      near = levels[a_bank[t]][turn[3:0]];
      far = (turn[3:0] == 4'd0) ? 4'd0 : levels[a_bank[t]][4'd0 - turn[3:0]];
      value_i = signed_level(turn[4] ? far : near, turn[5] ^ turn[4]);
      value_q = signed_level(turn[4] ? near : far, turn[5]);
      group_data[8*t +: 8] = a_zero ? 8'd0 : {value_q, value_i};
    end
  end

  assign advance = !b_valid || align_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_data <= '0;
      b_late <= 1'b0;
      b_early <= 1'b0;
    end else if (clear || start) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
      b_data <= group_data;
      b_late <= a_late;
      b_early <= a_early;
    end
  end

  // ALIGNMENT TO BUFFER WORDS
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        skid_full;
  logic [63:0] skid_data;

  assign word_ready = !skid_full && (state == RUN) && (words_out != RUN_WORDS);

  bdu_cancel_align u_align (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (start),
    .start_offset (cxl_start_sample[2:0]),
    .in_valid     (b_valid),
    .in_ready     (align_ready),
    .in_data      (b_data),
    .in_late      (b_late),
    .in_early     (b_early),
    .out_valid    (word_valid),
    .out_ready    (word_ready),
    .out_data     (word_data)
  );

  // SUBTRAHEND PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_valid <= 1'b0;
      sub_data <= '0;
      skid_full <= 1'b0;
      skid_data <= '0;
      words_out <= '0;
    end else if (clear || start) begin
      sub_valid <= 1'b0;
      skid_full <= 1'b0;
      words_out <= '0;
    end else begin
      if (word_valid && word_ready)
        words_out <= words_out + 14'd1;
      if (sub_valid && !sub_ready) begin
        if (word_valid && word_ready) begin
          skid_full <= 1'b1;
          skid_data <= word_data;
        end
      end else if (skid_full) begin
        sub_valid <= 1'b1;
        sub_data <= skid_data;
        skid_full <= 1'b0;
      end else begin
        sub_valid <= word_valid && word_ready;
        sub_data <= word_data;
      end
    end
  end

endmodule
