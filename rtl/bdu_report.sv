// Report sender: a header and the codeword in five beats on the message processor's port.
module bdu_report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         rep_valid,
  output logic         rep_ready,
  input  logic [63:0]  rep_header,
  input  logic [249:0] dec_word,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  input  logic         test_en
);

  // CONTROL
  // rpt_ready arrives late in the cycle, so each control register has its next value ready for a
  // taken and for a held output beat, and rpt_ready only selects between them.
  logic         full;
  logic [2:0]   beat;           // next beat to load from the store
  logic         accept;
  logic         load;
  logic         last_beat;
  logic         held_last;
  logic [2:0]   beat_after;
  logic [63:0]  header;
  logic [249:0] word;
  logic [63:0]  beat_data;

  assign accept = rep_valid && rep_ready;
  assign load = full && (!rpt_valid || rpt_ready);
  assign last_beat = beat == 3'd4;
  assign held_last = !rpt_valid && last_beat;
  assign beat_after = last_beat ? 3'd0 : beat + 3'd1;

  // Next values with the output beat taken
  logic       full_taken;
  logic [2:0] beat_taken;
  logic       valid_taken;
  logic       ready_taken;

  assign full_taken = accept || (full && !last_beat);
  assign beat_taken = full ? beat_after : beat;
  assign valid_taken = full;
  assign ready_taken = !accept && (!full || last_beat);

  // Next values with the output beat held
  logic       full_held;
  logic [2:0] beat_held;
  logic       valid_held;
  logic       ready_held;

  assign full_held = accept || (full && !held_last);
  assign beat_held = (full && !rpt_valid) ? beat_after : beat;
  assign valid_held = full || rpt_valid;
  assign ready_held = !accept && (!full || held_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      beat <= '0;
      rpt_valid <= 1'b0;
      rep_ready <= 1'b0;
    end else if (clear) begin
      full <= 1'b0;
      beat <= '0;
      rpt_valid <= 1'b0;
      rep_ready <= 1'b0;
    end else begin
      full <= rpt_ready ? full_taken : full_held;
      beat <= rpt_ready ? beat_taken : beat_held;
      rpt_valid <= rpt_ready ? valid_taken : valid_held;
      rep_ready <= rpt_ready ? ready_taken : ready_held;
    end
  end

  // STORE
  logic store_clock;

  bdu_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (test_en),
    .gclk    (store_clock)
  );

  always_ff @(posedge store_clock or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
      word <= '0;
    end else begin
      header <= rep_header;
      word <= dec_word;
    end
  end

  // OUTPUT BEAT
  always_comb begin
    case (beat)
      3'd0: beat_data = header;
      3'd1: beat_data = word[63:0];
      3'd2: beat_data = word[127:64];
      3'd3: beat_data = word[191:128];
      default: beat_data = {6'b000000, word[249:192]};
    endcase
  end

  logic data_clock;

  bdu_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (test_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      rpt_data <= '0;
    end else begin
      rpt_data <= beat_data;
    end
  end

endmodule
