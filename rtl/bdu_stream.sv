// Run address generator of one buffer stream, deciding each access three cycles ahead of the pins.
module bdu_stream
  import bdu_pkg::*;
#(
  parameter int SLOT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [BANKS-1:0] turn,
  input  logic [14:0]      cap_words,
  input  logic [14:0]      cap_addr,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [14:0]      req_first,
  input  logic [13:0]      req_words,

  input  logic             allow,
  output logic             issue,
  output logic             issue_north,
  output logic             issue_last,
  output logic [10:0]      issue_row,

  output logic             message_valid,
  output logic [10:0]      message_row,
  input  logic             message_grant
);

  function automatic logic in_strip_n(input logic [3:0] bank);
    return bank == 4'd2 || bank == 4'd5 || bank == 4'd8 || bank == 4'd11;
  endfunction

  // Whether the words from this bank on include a bank of strip N
  function automatic logic reaches_strip_n(input logic [3:0] bank, input logic [13:0] words);
    logic before_strip_n;
    before_strip_n = bank == 4'd1 || bank == 4'd4 || bank == 4'd7 || bank == 4'd10;
    return words >= 14'd3 || (words != 14'd0 && in_strip_n(bank)) || (words == 14'd2 && before_strip_n);
  endfunction

  // NEXT RUN
  logic        next_valid;
  logic [14:0] next_addr;
  logic [13:0] next_words;
  logic        next_sent;
  logic [10:0] next_row;
  logic [3:0]  next_bank;

  bdu_word_split u_split (
    .word (next_addr),
    .row  (next_row),
    .bank (next_bank)
  );

  // RUN IN PROGRESS
  logic        run_valid;
  logic [10:0] run_row;
  logic [3:0]  run_bank;
  logic [13:0] run_left;
  logic        run_sent;
  logic        run_delivered;

  // SLOT MATCH
  logic [15:0] slot_turn;
  logic        match;

  always_comb begin
    slot_turn = '0;
    for (int b = 0; b < BANKS; b++) begin
      slot_turn[b] = turn[(b + BANKS - SLOT) % BANKS];
    end
  end

  assign match = run_valid & slot_turn[run_bank];
  assign issue_north = in_strip_n(run_bank);
  assign issue = match & allow & !clear & (!issue_north | run_delivered);
  assign issue_last = issue & (run_left == 14'd1);
  assign issue_row = run_row;

  // STRIP N ROW MESSAGE
  // A run's row goes to strip N only once the run before it has no strip N word left, so that
  // strip N takes it for the first strip N word of this run.
  logic run_wants;
  logic next_wants;
  logic grant_run;
  logic grant_next;

  assign run_wants = run_valid & !run_sent & reaches_strip_n(run_bank, run_left);
  assign next_wants = next_valid & !next_sent & reaches_strip_n(next_bank, next_words)
                    & !(run_valid & reaches_strip_n(run_bank, run_left));
  assign message_valid = (run_wants | next_wants) & !clear;
  assign message_row = run_wants ? run_row : next_row;
  assign grant_run = message_grant & run_wants;
  assign grant_next = message_grant & !run_wants;

  // RUN HANDSHAKE AND STATE
  // An accepted run's first word becomes its ring word against capture's counts of that cycle.
  logic start;

  assign req_ready = !next_valid & !clear;
  assign start = next_valid & (!run_valid | issue_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_addr <= '0;
      next_words <= '0;
      next_sent <= 1'b0;
      run_valid <= 1'b0;
      run_row <= '0;
      run_bank <= '0;
      run_left <= '0;
      run_sent <= 1'b0;
      run_delivered <= 1'b0;
    end else if (clear) begin
      next_valid <= 1'b0;
      next_sent <= 1'b0;
      run_valid <= 1'b0;
      run_sent <= 1'b0;
      run_delivered <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        next_valid <= req_words != 14'd0;
        next_addr <= ring_addr(req_first, cap_words, cap_addr);
        next_words <= req_words;
        next_sent <= 1'b0;
      end else if (start) begin
        next_valid <= 1'b0;
      end else if (grant_next) begin
        next_sent <= 1'b1;
      end

      if (start) begin
        run_valid <= 1'b1;
        run_row <= next_row;
        run_bank <= next_bank;
        run_left <= next_words;
        run_sent <= next_sent | grant_next;
        run_delivered <= next_sent;
      end else begin
        if (issue_last) begin
          run_valid <= 1'b0;
        end else if (issue) begin
          run_bank <= run_bank == 4'd11 ? 4'd0 : run_bank + 4'd1;
          run_row <= run_bank == 4'd11 ? run_row + 11'd1 : run_row;
          run_left <= run_left - 14'd1;
        end
        run_sent <= run_sent | grant_run;
        run_delivered <= run_sent;
      end
    end
  end

endmodule
