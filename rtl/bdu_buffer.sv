// Sample buffer of twelve banks with their slot schedule, client queues and link to strip N.
module bdu_buffer
  import bdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic [14:0] cap_addr,
  input  logic [63:0] cap_data,
  input  logic [14:0] cap_words,

  input  logic        acq_req_valid,
  output logic        acq_req_ready,
  input  logic [14:0] acq_req_first,
  input  logic [13:0] acq_req_words,
  output logic        acq_rd_valid,
  input  logic        acq_rd_ready,
  output logic [63:0] acq_rd_data,

  input  logic        trk_req_valid,
  output logic        trk_req_ready,
  input  logic [14:0] trk_req_first,
  input  logic [13:0] trk_req_words,
  output logic        trk_rd_valid,
  input  logic        trk_rd_ready,
  output logic [63:0] trk_rd_data,

  input  logic        cxl_req_valid,
  output logic        cxl_req_ready,
  input  logic [14:0] cxl_req_first,
  input  logic [13:0] cxl_req_words,
  input  logic        sub_valid,
  output logic        sub_ready,
  input  logic [63:0] sub_data,
  output logic        cxl_done,

  input  logic        tst_valid,
  output logic        tst_ready,
  input  logic        tst_write,
  input  logic [10:0] tst_row,
  input  logic        tst_bit,
  output logic        tst_fail,
  input  logic        tst_clear,
  output logic        tst_idle,

  input  logic        test_en
);

  localparam int ACQ_DEPTH = 8;
  localparam int TRK_DEPTH = 16;

  // SCHEDULE
  // Clients decide three cycles ahead of the pins and the banks one cycle ahead
  logic [BANKS-1:0] issue_turn;
  logic [BANKS-1:0] south_turn;

  bdu_bank_sched #(
    .LEAD (3)
  ) u_issue_sched (
    .clk   (clk),
    .rst_n (rst_n),
    .turn  (issue_turn)
  );

  bdu_bank_sched #(
    .LEAD (1)
  ) u_south_sched (
    .clk   (clk),
    .rst_n (rst_n),
    .turn  (south_turn)
  );

  // STREAMS
  logic        acq_allow;
  logic        acq_issue;
  logic        acq_north;
  logic [10:0] acq_row;
  logic        acq_message_valid;
  logic [10:0] acq_message_row;
  logic        acq_grant;
  logic        trk_allow;
  logic        trk_issue;
  logic        trk_north;
  logic [10:0] trk_row;
  logic        trk_message_valid;
  logic [10:0] trk_message_row;
  logic        trk_grant;
  logic        cxl_allow;
  logic        cxl_issue;
  logic        cxl_north;
  logic        cxl_last;
  logic [10:0] cxl_row;
  logic        cxl_message_valid;
  logic [10:0] cxl_message_row;
  logic        cxl_grant;

  bdu_stream #(
    .SLOT (4)
  ) u_acq_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .turn          (issue_turn),
    .cap_words     (cap_words),
    .cap_addr      (cap_addr),
    .req_valid     (acq_req_valid),
    .req_ready     (acq_req_ready),
    .req_first     (acq_req_first),
    .req_words     (acq_req_words),
    .allow         (acq_allow),
    .issue         (acq_issue),
    .issue_north   (acq_north),
    .issue_last    (),
    .issue_row     (acq_row),
    .message_valid (acq_message_valid),
    .message_row   (acq_message_row),
    .message_grant (acq_grant)
  );

  bdu_stream #(
    .SLOT (6)
  ) u_trk_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .turn          (issue_turn),
    .cap_words     (cap_words),
    .cap_addr      (cap_addr),
    .req_valid     (trk_req_valid),
    .req_ready     (trk_req_ready),
    .req_first     (trk_req_first),
    .req_words     (trk_req_words),
    .allow         (trk_allow),
    .issue         (trk_issue),
    .issue_north   (trk_north),
    .issue_last    (),
    .issue_row     (trk_row),
    .message_valid (trk_message_valid),
    .message_row   (trk_message_row),
    .message_grant (trk_grant)
  );

  bdu_stream #(
    .SLOT (8)
  ) u_cxl_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .turn          (issue_turn),
    .cap_words     (cap_words),
    .cap_addr      (cap_addr),
    .req_valid     (cxl_req_valid),
    .req_ready     (cxl_req_ready),
    .req_first     (cxl_req_first),
    .req_words     (cxl_req_words),
    .allow         (cxl_allow),
    .issue         (cxl_issue),
    .issue_north   (cxl_north),
    .issue_last    (cxl_last),
    .issue_row     (cxl_row),
    .message_valid (cxl_message_valid),
    .message_row   (cxl_message_row),
    .message_grant (cxl_grant)
  );

  // READ QUEUES
  logic        acq_write;
  logic [63:0] acq_word;
  logic        trk_write;
  logic [63:0] trk_word;

  bdu_read_queue #(
    .DEPTH (ACQ_DEPTH)
  ) u_acq_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .issue       (acq_issue),
    .allow       (acq_allow),
    .write_valid (acq_write),
    .write_data  (acq_word),
    .rd_valid    (acq_rd_valid),
    .rd_ready    (acq_rd_ready),
    .rd_data     (acq_rd_data),
    .test_en     (test_en)
  );

  bdu_read_queue #(
    .DEPTH (TRK_DEPTH)
  ) u_trk_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .issue       (trk_issue),
    .allow       (trk_allow),
    .write_valid (trk_write),
    .write_data  (trk_word),
    .rd_valid    (trk_rd_valid),
    .rd_ready    (trk_rd_ready),
    .rd_data     (trk_rd_data),
    .test_en     (test_en)
  );

  // SUBTRAHENDS
  // A canceller word is read only with its subtrahend at the head of this queue
  logic [63:0] sub_entry [2];
  logic        sub_head;
  logic [1:0]  sub_count;
  logic        sub_push;

  assign sub_ready = sub_count != 2'd2 && !clear;
  assign sub_push = sub_valid & sub_ready;
  assign cxl_allow = sub_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_head <= 1'b0;
      sub_count <= '0;
    end else if (clear) begin
      sub_head <= 1'b0;
      sub_count <= '0;
    end else begin
      if (cxl_issue) begin
        sub_head <= !sub_head;
      end
      sub_count <= sub_count + 2'(sub_push) - 2'(cxl_issue);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_sub_entry
    logic        entry_clk;
    logic [63:0] data;

    bdu_clock_gate u_gate (
      .clk     (clk),
      .enable  (sub_push && (sub_head ^ sub_count[0]) == 1'(i)),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= sub_data;
    end

    assign sub_entry[i] = data;
  end

  // The word travels with its read and meets the read data in the bank five cycles after the issue
  logic [63:0] sub_stage [1:5];

  always_ff @(posedge clk) begin
    sub_stage[1] <= sub_entry[sub_head];
    for (int i = 2; i <= 5; i++) begin
      sub_stage[i] <= sub_stage[i-1];
    end
  end

  logic [3:1]  cxl_north_pipe;
  logic [31:0] sub_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cxl_north_pipe <= '0;
    end else begin
      cxl_north_pipe <= {cxl_north_pipe[2:1], cxl_issue & cxl_north};
    end
  end

  assign sub_send = cxl_north_pipe[3] ? sub_stage[3][63:32] : sub_stage[2][31:0];

  // CAPTURE
  logic        cap_south_valid;
  logic [10:0] cap_south_row;
  logic [63:0] cap_south_data;
  logic        cap_north_issue;
  logic        beat_valid;
  logic [15:0] beat_data;
  logic        cap_active;

  bdu_capture_queue u_capture_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .turn        (issue_turn),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .cap_addr    (cap_addr),
    .cap_data    (cap_data),
    .south_valid (cap_south_valid),
    .south_row   (cap_south_row),
    .south_data  (cap_south_data),
    .north_issue (cap_north_issue),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .active      (cap_active),
    .test_en     (test_en)
  );

  // TEST OPERATIONS
  // One operation a turn, decided for the banks from two cycles after it is taken
  logic [3:0]  test_gap;
  logic        test_take;
  logic        test_next;
  logic        test_next_write;
  logic        test_next_bit;
  logic [10:0] test_next_row;
  logic [3:0]  window;
  logic        window_write;
  logic        window_bit;
  logic [10:0] window_row;
  logic        test_active;
  logic        sending;

  assign tst_ready = !sending && test_gap == 4'd0;
  assign test_take = tst_valid & tst_ready;
  assign test_active = window != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_gap <= '0;
      test_next <= 1'b0;
      test_next_write <= 1'b0;
      test_next_bit <= 1'b0;
      test_next_row <= '0;
      window <= '0;
      window_write <= 1'b0;
      window_bit <= 1'b0;
      window_row <= '0;
    end else begin
      if (test_take) begin
        test_gap <= 4'(BANKS - 1);
      end else if (test_gap != 4'd0) begin
        test_gap <= test_gap - 4'd1;
      end

      test_next <= test_take;
      if (test_take) begin
        test_next_write <= tst_write;
        test_next_bit <= tst_bit;
        test_next_row <= tst_row;
      end

      if (test_next) begin
        window <= 4'(BANKS);
        window_write <= test_next_write;
        window_bit <= test_next_bit;
        window_row <= test_next_row;
      end else if (window != 4'd0) begin
        window <= window - 4'd1;
      end
    end
  end

  // COMMAND LINK
  // Messages of two bytes: {type, payload[12:8]} then payload[7:0]. Types: 1 acquisition row,
  // 2 tracker row, 3 canceller row, 4 test operation {write, bit, row}. Zero is idle.
  logic [7:0] command_send;
  logic [7:0] second;
  logic [7:0] second_next;

  always_comb begin
    acq_grant = 1'b0;
    trk_grant = 1'b0;
    cxl_grant = 1'b0;
    second_next = '0;
    if (sending) begin
      command_send = second;
    end else if (test_take) begin
      command_send = {3'd4, tst_write, tst_bit, tst_row[10:8]};
      second_next = tst_row[7:0];
    end else if (cxl_message_valid) begin
      command_send = {3'd3, 2'b00, cxl_message_row[10:8]};
      second_next = cxl_message_row[7:0];
      cxl_grant = 1'b1;
    end else if (trk_message_valid) begin
      command_send = {3'd2, 2'b00, trk_message_row[10:8]};
      second_next = trk_message_row[7:0];
      trk_grant = 1'b1;
    end else if (acq_message_valid) begin
      command_send = {3'd1, 2'b00, acq_message_row[10:8]};
      second_next = acq_message_row[7:0];
      acq_grant = 1'b1;
    end else begin
      command_send = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      second <= '0;
    end else begin
      sending <= !sending && command_send != 8'd0;
      second <= second_next;
    end
  end

  // CHANNEL A REQUESTS
  // Two stages, as long as the link, so that every bank sees its requests at the same time
  logic        acq_stage_valid [2];
  logic [10:0] acq_stage_row [2];
  logic        trk_stage_valid [2];
  logic [10:0] trk_stage_row [2];
  logic        cxl_stage_valid [2];
  logic [10:0] cxl_stage_row [2];
  logic        test_stage_valid [2];
  logic        test_stage_write [2];
  logic        test_stage_bit [2];
  logic [10:0] test_stage_row [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        acq_stage_valid[i] <= 1'b0;
        trk_stage_valid[i] <= 1'b0;
        cxl_stage_valid[i] <= 1'b0;
        test_stage_valid[i] <= 1'b0;
        test_stage_write[i] <= 1'b0;
        test_stage_bit[i] <= 1'b0;
        test_stage_row[i] <= '0;
      end
    end else begin
      acq_stage_valid[0] <= acq_issue & !acq_north;
      trk_stage_valid[0] <= trk_issue & !trk_north;
      cxl_stage_valid[0] <= cxl_issue & !cxl_north;
      test_stage_valid[0] <= test_active;
      test_stage_write[0] <= window_write;
      test_stage_bit[0] <= window_bit;
      test_stage_row[0] <= window_row;
      acq_stage_valid[1] <= acq_stage_valid[0];
      trk_stage_valid[1] <= trk_stage_valid[0];
      cxl_stage_valid[1] <= cxl_stage_valid[0];
      test_stage_valid[1] <= test_stage_valid[0];
      test_stage_write[1] <= test_stage_write[0];
      test_stage_bit[1] <= test_stage_bit[0];
      test_stage_row[1] <= test_stage_row[0];
    end
  end

  always_ff @(posedge clk) begin
    acq_stage_row[0] <= acq_row;
    trk_stage_row[0] <= trk_row;
    cxl_stage_row[0] <= cxl_row;
    acq_stage_row[1] <= acq_stage_row[0];
    trk_stage_row[1] <= trk_stage_row[0];
    cxl_stage_row[1] <= cxl_stage_row[0];
  end

  // Slot 5 reaches the canceller's bank three cycles after slot 8
  logic [2:0]  back_pipe;
  logic [10:0] back_rows [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_pipe <= '0;
    end else begin
      back_pipe <= {back_pipe[1:0], cxl_stage_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    back_rows[0] <= cxl_stage_row[1];
    back_rows[1] <= back_rows[0];
    back_rows[2] <= back_rows[1];
  end

  // LINK TO STRIP N
  logic        stream_issue;
  logic [7:0]  command_out;
  logic        stream_issue_out;
  logic        cap_issue_out;
  logic        beat_valid_out;
  logic [15:0] beat_out;
  logic [31:0] sub_beat_out;
  logic        north_mismatch_out;
  logic [31:0] acq_beat_out;
  logic [31:0] trk_beat_out;
  logic        north_mismatch;
  logic [31:0] acq_beat;
  logic [31:0] trk_beat;

  assign stream_issue = (acq_issue & acq_north) | (trk_issue & trk_north) | (cxl_issue & cxl_north);

  bdu_link #(
    .OUT_CONTROL (11),
    .OUT_DATA    (48),
    .IN_CONTROL  (1),
    .IN_DATA     (64)
  ) u_south_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .out_control_d ({command_send, stream_issue, cap_north_issue, beat_valid}),
    .out_data_d    ({beat_data, sub_send}),
    .out_control_q ({command_out, stream_issue_out, cap_issue_out, beat_valid_out}),
    .out_data_q    ({beat_out, sub_beat_out}),
    .in_control_d  (north_mismatch_out),
    .in_data_d     ({acq_beat_out, trk_beat_out}),
    .in_control_q  (north_mismatch),
    .in_data_q     ({acq_beat, trk_beat})
  );

  // STRIP N
  logic [BANKS-1:0] north_turn;
  logic             north_cap_valid;
  logic [10:0]      north_cap_row;
  logic [63:0]      north_cap_data;
  logic             north_test_valid;
  logic             north_test_write;
  logic [10:0]      north_test_row;
  logic             north_test_bit;
  logic             north_acq_valid;
  logic [10:0]      north_acq_row;
  logic             north_back_valid;
  logic [10:0]      north_back_row;
  logic [63:0]      north_sub_data;
  logic             north_trk_valid;
  logic [10:0]      north_trk_row;
  logic             north_cxl_valid;
  logic [10:0]      north_cxl_row;
  logic [63:0]      read_data [BANKS];
  logic [BANKS-1:0] mismatch;

  bdu_buffer_north u_north (
    .clk            (clk),
    .rst_n          (rst_n),
    .command        (command_out),
    .stream_issue   (stream_issue_out),
    .cap_issue      (cap_issue_out),
    .beat_valid     (beat_valid_out),
    .beat           (beat_out),
    .sub_beat       (sub_beat_out),
    .north_mismatch (north_mismatch_out),
    .acq_beat       (acq_beat_out),
    .trk_beat       (trk_beat_out),
    .turn           (north_turn),
    .cap_valid      (north_cap_valid),
    .cap_row        (north_cap_row),
    .cap_data       (north_cap_data),
    .test_valid     (north_test_valid),
    .test_write     (north_test_write),
    .test_row       (north_test_row),
    .test_bit       (north_test_bit),
    .acq_valid      (north_acq_valid),
    .acq_row        (north_acq_row),
    .back_valid     (north_back_valid),
    .back_row       (north_back_row),
    .sub_data       (north_sub_data),
    .trk_valid      (north_trk_valid),
    .trk_row        (north_trk_row),
    .cxl_valid      (north_cxl_valid),
    .cxl_row        (north_cxl_row),
    .read_data      ({read_data[11], read_data[8], read_data[5], read_data[2]}),
    .mismatch       ({mismatch[11], mismatch[8], mismatch[5], mismatch[2]}),
    .test_en        (test_en)
  );

  // BANKS
  // Banks 2, 5, 8 and 11 are strip N and take their requests from channel B
  for (genvar B = 0; B < BANKS; B++) begin : g_bank
    localparam bit NORTH = (B % 3) == 2;

    bdu_bank #(
      .BANK (B)
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .turn       (NORTH ? north_turn : south_turn),
      .cap_valid  (NORTH ? north_cap_valid : cap_south_valid),
      .cap_row    (NORTH ? north_cap_row : cap_south_row),
      .cap_data   (NORTH ? north_cap_data : cap_south_data),
      .test_valid (NORTH ? north_test_valid : test_stage_valid[1]),
      .test_write (NORTH ? north_test_write : test_stage_write[1]),
      .test_row   (NORTH ? north_test_row : test_stage_row[1]),
      .test_bit   (NORTH ? north_test_bit : test_stage_bit[1]),
      .acq_valid  (NORTH ? north_acq_valid : acq_stage_valid[1]),
      .acq_row    (NORTH ? north_acq_row : acq_stage_row[1]),
      .back_valid (NORTH ? north_back_valid : back_pipe[2]),
      .back_row   (NORTH ? north_back_row : back_rows[2]),
      .sub_data   (NORTH ? north_sub_data : sub_stage[5]),
      .trk_valid  (NORTH ? north_trk_valid : trk_stage_valid[1]),
      .trk_row    (NORTH ? north_trk_row : trk_stage_row[1]),
      .cxl_valid  (NORTH ? north_cxl_valid : cxl_stage_valid[1]),
      .cxl_row    (NORTH ? north_cxl_row : cxl_stage_row[1]),
      .read_data  (read_data[B]),
      .mismatch   (mismatch[B]),
      .test_en    (test_en)
    );
  end

  // READ RETURN
  // Every word reaches its queue eight cycles after its issue. Channel A words wait in two
  // stages while strip N words come in two beats.
  logic [8:1]  acq_track;
  logic [8:1]  acq_track_north;
  logic [8:1]  trk_track;
  logic [8:1]  trk_track_north;
  logic [63:0] acq_south;
  logic [63:0] trk_south;
  logic [63:0] acq_south_stage [2];
  logic [63:0] trk_south_stage [2];
  logic [31:0] acq_low;
  logic [31:0] trk_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_track <= '0;
      acq_track_north <= '0;
      trk_track <= '0;
      trk_track_north <= '0;
    end else begin
      acq_track <= {acq_track[7:1], acq_issue};
      acq_track_north <= {acq_track_north[7:1], acq_north};
      trk_track <= {trk_track[7:1], trk_issue};
      trk_track_north <= {trk_track_north[7:1], trk_north};
    end
  end

  always_comb begin
    acq_south = '0;
    trk_south = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (b % 3 != 2) begin
        if (acq_track[6] && !acq_track_north[6] && south_turn[b]) begin
          acq_south = acq_south | read_data[b];
        end
        if (trk_track[6] && !trk_track_north[6] && south_turn[(b + BANKS - 2) % BANKS]) begin
          trk_south = trk_south | read_data[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    acq_south_stage[0] <= acq_south;
    acq_south_stage[1] <= acq_south_stage[0];
    trk_south_stage[0] <= trk_south;
    trk_south_stage[1] <= trk_south_stage[0];
    acq_low <= acq_beat;
    trk_low <= trk_beat;
  end

  assign acq_write = acq_track[8];
  assign acq_word = acq_track_north[8] ? {acq_beat, acq_low} : acq_south_stage[1];
  assign trk_write = trk_track[8];
  assign trk_word = trk_track_north[8] ? {trk_beat, trk_low} : trk_south_stage[1];

  // CANCELLER COMPLETION
  // The last write-back is at the pins six cycles after its read is issued
  logic [7:1] cxl_last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cxl_last_pipe <= '0;
    end else begin
      cxl_last_pipe <= {cxl_last_pipe[6:1], cxl_last};
    end
  end

  assign cxl_done = cxl_last_pipe[7];

  // TEST RESULT
  logic south_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_mismatch <= 1'b0;
      tst_fail <= 1'b0;
    end else begin
      south_mismatch <= |(mismatch & ~{BANKS/3{3'b100}});
      if (tst_clear) begin
        tst_fail <= 1'b0;
      end else if (south_mismatch || north_mismatch) begin
        tst_fail <= 1'b1;
      end
    end
  end

  // IDLE
  // Twelve quiet cycles cover the longest tail, a strip N compare reaching tst_fail
  logic       activity;
  logic [3:0] quiet;

  assign activity = acq_issue | trk_issue | cxl_issue | cap_active | test_active | test_next
                  | (command_send != 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (activity) begin
      quiet <= 4'd12;
    end else if (quiet != 4'd0) begin
      quiet <= quiet - 4'd1;
    end
  end

  assign tst_idle = quiet == 4'd0 && !activity;

endmodule
