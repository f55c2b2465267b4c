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
  logic         full;
  logic [2:0]   beat;           // next beat to load from the store
  logic         accept;
  logic         load;
  logic         last_load;
  logic [63:0]  header;
  logic [249:0] word;
  logic [63:0]  beat_data;

  assign accept = rep_valid && rep_ready;
  assign load = full && (!rpt_valid || rpt_ready);
  assign last_load = load && (beat == 3'd4);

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
      if (accept) begin
        full <= 1'b1;
      end else if (last_load) begin
        full <= 1'b0;
      end

      if (load) begin
        beat <= last_load ? 3'd0 : beat + 3'd1;
      end

      if (load) begin
        rpt_valid <= 1'b1;
      end else if (rpt_ready) begin
        rpt_valid <= 1'b0;
      end

      rep_ready <= !accept && (!full || last_load);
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
