// Queue of two capture words, written through slot 0 or sent to strip N in five beats.
module bdu_capture_queue
  import bdu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [BANKS-1:0] turn,

  input  logic             cap_valid,
  output logic             cap_ready,
  input  logic [14:0]      cap_addr,
  input  logic [63:0]      cap_data,

  // Channel A banks, in the cycle before the pins
  output logic             south_valid,
  output logic [10:0]      south_row,
  output logic [63:0]      south_data,

  // Strip N, into the link
  output logic             north_issue,
  output logic             beat_valid,
  output logic [15:0]      beat_data,

  output logic             active,

  input  logic             test_en
);

  function automatic logic in_strip_n(input logic [3:0] bank);
    return bank == 4'd2 || bank == 4'd5 || bank == 4'd8 || bank == 4'd11;
  endfunction

  // ENTRIES
  // Two slots, each written through slot 0 when its bank comes round, so a word never waits
  // behind one whose bank passed a cycle earlier
  logic [63:0] entry_data [2];
  logic [10:0] entry_row [2];
  logic [3:0]  entry_bank [2];
  logic [1:0]  entry_valid;
  logic [1:0]  entry_split;
  logic [1:0]  entry_issued;
  logic        tail;
  logic        push;

  assign tail = entry_valid[0];
  assign cap_ready = !(&entry_valid) && !clear;
  assign push = cap_valid & cap_ready;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;

    bdu_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && tail == 1'(i)),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= cap_data;
    end

    assign entry_data[i] = data;
  end

  // ADDRESS SPLIT
  // The row and bank are found in the cycle after the word is taken
  logic        stage_valid;
  logic [14:0] stage_addr;
  logic        stage_index;
  logic [10:0] stage_row;
  logic [3:0]  stage_bank;

  bdu_word_split u_split (
    .word (stage_addr),
    .row  (stage_row),
    .bank (stage_bank)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_addr <= '0;
      stage_index <= 1'b0;
    end else begin
      stage_valid <= push;
      stage_addr <= cap_addr;
      stage_index <= tail;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      entry_row[stage_index] <= stage_row;
      entry_bank[stage_index] <= stage_bank;
    end
  end

  // SLOT MATCH
  logic [1:0]  waiting;
  logic [1:0]  north;
  logic [1:0]  south_match;
  logic        south_issue;
  logic        south_index;
  logic [15:0] bank_turn;

  // Bank numbers are four bits wide: numbers past the last bank never hold the turn
  assign bank_turn = {{(16-BANKS){1'b0}}, turn};

  for (genvar i = 0; i < 2; i++) begin : g_match
    assign waiting[i] = entry_valid[i] && entry_split[i] && !entry_issued[i] && !clear;
    assign north[i] = in_strip_n(entry_bank[i]);
    assign south_match[i] = waiting[i] && !north[i] && bank_turn[entry_bank[i]];
  end

  // Slot 0 owns one bank a cycle, so at most one slot matches
  assign south_issue = |south_match;
  assign south_index = south_match[1];

  // CHANNEL A WRITE
  // Two stages match the link's delay, and the slot is released when its data has gone to the pins
  logic        issued_valid [2];
  logic [10:0] issued_row [2];
  logic        issued_index [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid[0] <= 1'b0;
      issued_valid[1] <= 1'b0;
    end else begin
      issued_valid[0] <= south_issue;
      issued_valid[1] <= issued_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    issued_row[0] <= entry_row[south_index];
    issued_index[0] <= south_index;
    issued_row[1] <= issued_row[0];
    issued_index[1] <= issued_index[0];
  end

  assign south_valid = issued_valid[1];
  assign south_row = issued_row[1];
  assign south_data = entry_data[issued_index[1]];

  // STRIP N TRANSFER
  // Beat 0 carries the row, beats 1 to 4 the data from the low end
  logic       sending;
  logic       send_index;
  logic [2:0] beat;
  logic       north_held;
  logic [3:0] north_bank;
  logic       sent;
  logic [1:0] north_ready;
  logic       transfer_start;
  logic       send_next;

  for (genvar i = 0; i < 2; i++) begin : g_north
    assign north_ready[i] = waiting[i] && north[i];
  end

  assign transfer_start = |north_ready && !north_held && !sending;
  assign send_next = north_ready[1] && !north_ready[0];
  assign beat_valid = sending;
  assign sent = sending && beat == 3'd4;
  assign north_issue = north_held & !clear & bank_turn[north_bank];

  always_comb begin
    case (beat)
      3'd0: beat_data = {5'd0, entry_row[send_index]};
      3'd1: beat_data = entry_data[send_index][15:0];
      3'd2: beat_data = entry_data[send_index][31:16];
      3'd3: beat_data = entry_data[send_index][47:32];
      default: beat_data = entry_data[send_index][63:48];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_index <= 1'b0;
      beat <= '0;
      north_held <= 1'b0;
      north_bank <= '0;
    end else begin
      // A transfer runs to its end through a clear, so that strip N keeps count of the beats
      if (transfer_start) begin
        sending <= 1'b1;
        send_index <= send_next;
        beat <= '0;
      end else if (sent) begin
        sending <= 1'b0;
      end else if (sending) begin
        beat <= beat + 3'd1;
      end

      if (clear) begin
        north_held <= 1'b0;
      end else if (sent) begin
        north_held <= 1'b1;
        north_bank <= entry_bank[send_index];
      end else if (north_issue) begin
        north_held <= 1'b0;
      end
    end
  end

  // SLOT STATE
  logic [1:0] release_slot;

  for (genvar i = 0; i < 2; i++) begin : g_release
    assign release_slot[i] = (issued_valid[1] && issued_index[1] == 1'(i)) || (sent && send_index == 1'(i));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_split <= '0;
      entry_issued <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      entry_split <= '0;
      entry_issued <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && tail == 1'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_split[i] <= 1'b0;
          entry_issued[i] <= 1'b0;
        end else begin
          if (release_slot[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (stage_valid && stage_index == 1'(i)) begin
            entry_split[i] <= 1'b1;
          end
          if ((south_issue && south_index == 1'(i)) || (transfer_start && send_next == 1'(i))) begin
            entry_issued[i] <= 1'b1;
          end
        end
      end
    end
  end

  assign active = south_issue | north_issue | sending;

endmodule
