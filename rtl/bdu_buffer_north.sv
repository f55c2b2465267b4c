// Channel B side of the sample buffer: link far end and requests for the strip N banks.
module bdu_buffer_north
  import bdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // From channel A
  input  logic [7:0]            command,
  input  logic                  stream_issue,
  input  logic                  cap_issue,
  input  logic                  beat_valid,
  input  logic [15:0]           beat,
  input  logic [31:0]           sub_beat,

  // To channel A
  output logic                  north_mismatch,
  output logic [31:0]           acq_beat,
  output logic [31:0]           trk_beat,

  // Strip N banks 2, 5, 8 and 11
  output logic [BANKS-1:0]      turn,
  output logic                  cap_valid,
  output logic [10:0]           cap_row,
  output logic [63:0]           cap_data,
  output logic                  test_valid,
  output logic                  test_write,
  output logic [10:0]           test_row,
  output logic                  test_bit,
  output logic                  acq_valid,
  output logic [10:0]           acq_row,
  output logic                  back_valid,
  output logic [10:0]           back_row,
  output logic [63:0]           sub_data,
  output logic                  trk_valid,
  output logic [10:0]           trk_row,
  output logic                  cxl_valid,
  output logic [10:0]           cxl_row,
  input  logic [3:0][63:0]      read_data,
  input  logic [3:0]            mismatch,

  input  logic                  test_en
);

  localparam int NORTH_BANK [4] = '{2, 5, 8, 11};
  localparam int STREAM_SLOT [3] = '{4, 6, 8}; // acquisition, tracker, canceller

  // LINK FAR END
  logic [7:0]  command_q;
  logic        stream_issue_q;
  logic        cap_issue_q;
  logic        beat_valid_q;
  logic [15:0] beat_q;
  logic [31:0] sub_beat_q;
  logic        mismatch_any;
  logic [31:0] acq_send;
  logic [31:0] trk_send;

  bdu_link #(
    .OUT_CONTROL (1),
    .OUT_DATA    (64),
    .IN_CONTROL  (11),
    .IN_DATA     (48)
  ) u_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .out_control_d (mismatch_any),
    .out_data_d    ({acq_send, trk_send}),
    .out_control_q (north_mismatch),
    .out_data_q    ({acq_beat, trk_beat}),
    .in_control_d  ({command, stream_issue, cap_issue, beat_valid}),
    .in_data_d     ({beat, sub_beat}),
    .in_control_q  ({command_q, stream_issue_q, cap_issue_q, beat_valid_q}),
    .in_data_q     ({beat_q, sub_beat_q})
  );

  // SCHEDULE
  bdu_bank_sched #(
    .LEAD (1)
  ) u_sched (
    .clk   (clk),
    .rst_n (rst_n),
    .turn  (turn)
  );

  // COMMANDS
  // A message is a header byte {type, payload[12:8]} and a byte payload[7:0]
  logic        header_held;
  logic [7:0]  header;
  logic        message;
  logic [2:0]  message_type;
  logic [12:0] payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_held <= 1'b0;
      header <= '0;
    end else if (header_held) begin
      header_held <= 1'b0;
    end else begin
      header_held <= command_q[7:5] != 3'd0;
      header <= command_q;
    end
  end

  assign message = header_held;
  assign message_type = header[7:5];
  assign payload = {header[4:0], command_q};

  // STREAM ROWS
  // Each stream keeps the row of its last strip N word and the row of its next run, which its
  // first strip N word takes. The slot schedule tells which stream the issue belongs to.
  logic [2:0]  here;
  logic [2:0]  wrap;
  logic [2:0]  fresh;
  logic [10:0] pending [3];
  logic [10:0] last [3];
  logic [2:0]  stream_valid;
  logic [10:0] stream_row [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      here[s] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        here[s] = here[s] | turn[(NORTH_BANK[n] + BANKS - STREAM_SLOT[s]) % BANKS];
      end
      wrap[s] = turn[(2 + BANKS - STREAM_SLOT[s]) % BANKS];
      stream_valid[s] = stream_issue_q & here[s];
      stream_row[s] = fresh[s] ? pending[s] : last[s] + 11'(wrap[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (message && message_type == 3'(s + 1)) begin
          fresh[s] <= 1'b1;
        end else if (stream_valid[s]) begin
          fresh[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (message && message_type == 3'(s + 1)) begin
        pending[s] <= payload[10:0];
      end
      if (stream_valid[s]) begin
        last[s] <= stream_row[s];
      end
    end
  end

  assign acq_valid = stream_valid[0];
  assign acq_row = stream_row[0];
  assign trk_valid = stream_valid[1];
  assign trk_row = stream_row[1];
  assign cxl_valid = stream_valid[2];
  assign cxl_row = stream_row[2];

  // WRITE-BACK
  // Slot 5 reaches the canceller's bank three cycles after slot 8
  logic [2:0]  back_pipe;
  logic [10:0] back_rows [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_pipe <= '0;
    end else begin
      back_pipe <= {back_pipe[1:0], cxl_valid};
    end
  end

  always_ff @(posedge clk) begin
    back_rows[0] <= cxl_row;
    back_rows[1] <= back_rows[0];
    back_rows[2] <= back_rows[1];
  end

  assign back_valid = back_pipe[2];
  assign back_row = back_rows[2];

  // SUBTRAHEND
  // The low beat arrives one cycle before the high beat, in time for the write-back
  logic [31:0] sub_low;

  always_ff @(posedge clk) begin
    sub_low <= sub_beat_q;
  end

  assign sub_data = {sub_beat_q, sub_low};

  // CAPTURE WORD
  logic [2:0]  beat_count;
  logic        shift;
  logic        capture_clk;

  assign shift = beat_valid_q && beat_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid_q) begin
      beat_count <= beat_count == 3'd4 ? 3'd0 : beat_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_q && beat_count == 3'd0) begin
      cap_row <= beat_q[10:0];
    end
  end

  bdu_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (shift),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_data <= {beat_q, cap_data[63:16]};
  end

  assign cap_valid = cap_issue_q;

  // TEST OPERATION
  logic [3:0] window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      test_write <= 1'b0;
      test_bit <= 1'b0;
      test_row <= '0;
    end else if (message && message_type == 3'd4) begin
      window <= 4'd12;
      test_write <= payload[12];
      test_bit <= payload[11];
      test_row <= payload[10:0];
    end else if (window != 4'd0) begin
      window <= window - 4'd1;
    end
  end

  assign test_valid = window != 4'd0;

  // READ RETURN
  // Read data is registered at the macro two cycles after the pins and held for two cycles,
  // so the low half leaves in the first and the high half in the second.
  logic [3:0] acq_pipe;
  logic [3:0] trk_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_pipe <= '0;
      trk_pipe <= '0;
    end else begin
      acq_pipe <= {acq_pipe[2:0], acq_valid};
      trk_pipe <= {trk_pipe[2:0], trk_valid};
    end
  end

  always_comb begin
    acq_send = '0;
    trk_send = '0;
    for (int n = 0; n < 4; n++) begin
      if (acq_pipe[2] && turn[(NORTH_BANK[n] + BANKS - 1) % BANKS]) begin
        acq_send = acq_send | read_data[n][31:0];
      end
      if (acq_pipe[3] && turn[NORTH_BANK[n]]) begin
        acq_send = acq_send | read_data[n][63:32];
      end
      if (trk_pipe[2] && turn[(NORTH_BANK[n] + BANKS - 3) % BANKS]) begin
        trk_send = trk_send | read_data[n][31:0];
      end
      if (trk_pipe[3] && turn[(NORTH_BANK[n] + BANKS - 2) % BANKS]) begin
        trk_send = trk_send | read_data[n][63:32];
      end
    end
  end

  // TEST RESULT
  assign mismatch_any = |mismatch;

endmodule
