// Alignment of burst-sample groups to buffer words, with the timing moves of the segments.
module bdu_cancel_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [2:0]  start_offset,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_late,
  input  logic        in_early,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  // WINDOW
  // Group 0 holds window samples 0 to 7 and group 1 samples 8 to 15. The burst sample of word
  // sample j is window sample position + j, adjusted once where a segment moves.
  logic [63:0]  group_0;
  logic [63:0]  group_1;
  logic         full_1;
  logic         late_0;
  logic         late_1;
  logic         early_1;
  logic [3:0]   position;
  logic [127:0] window;

  assign window = {group_1, group_0};

  // MOVES
  logic       cross_late;
  logic       cross_early;
  logic [3:0] bound;
  logic [4:0] position_next;

  assign cross_late = (late_0 && (position == 4'd0)) || (late_1 && (position != 4'd0));
  assign cross_early = early_1;
  assign bound = late_0 ? 4'd0 : 4'd8;
  assign position_next = 5'(position) + 5'd8 - {4'd0, cross_late} + {4'd0, cross_early};

  // WORD
  // Byte b of the window is byte b + 1 here, so that a place one before or past the window's
  // sixteen bytes reads zero
  logic [279:0] window_wide;

  assign window_wide = {144'd0, window, 8'd0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [4:0] place;
      place = 5'(position) + 5'(j);
      if (cross_late && (place == 5'(bound)))
        out_data[8*j +: 8] = 8'd0;
      else if (cross_late && (place > 5'(bound)))
        out_data[8*j +: 8] = window_wide[8*place +: 8];
      else if (cross_early && (place >= 5'd7))
        out_data[8*j +: 8] = window_wide[8*(place + 5'd2) +: 8];
      else
        out_data[8*j +: 8] = window[8*place[3:0] +: 8];
    end
  end

  // ADVANCE
  logic emit;
  logic shift;

  assign out_valid = full_1 && (position != 4'd8);
  assign emit = out_valid && out_ready;
  assign shift = (emit && (position_next >= 5'd8)) || (full_1 && (position == 4'd8));
  assign in_ready = !full_1 || shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_0 <= '0;
      group_1 <= '0;
      full_1 <= 1'b0;
      late_0 <= 1'b0;
      late_1 <= 1'b0;
      early_1 <= 1'b0;
      position <= '0;
    end else if (clear || start) begin
      group_0 <= '0;
      full_1 <= 1'b0;
      late_0 <= 1'b0;
      late_1 <= 1'b0;
      early_1 <= 1'b0;
      position <= 4'd8 - {1'b0, start_offset};
    end else begin
      if (shift) begin
        group_0 <= group_1;
        late_0 <= late_1 && !(emit && cross_late);
        full_1 <= in_valid;
        group_1 <= in_data;
        late_1 <= in_late;
        early_1 <= in_early;
      end else begin
        if (emit) begin
          late_0 <= late_0 && !cross_late;
          late_1 <= late_1 && !cross_late;
          early_1 <= 1'b0;
        end
        if (!full_1 && in_valid) begin
          full_1 <= 1'b1;
          group_1 <= in_data;
          late_1 <= in_late;
          early_1 <= in_early;
        end
      end
      if (emit)
        position <= position_next[4] ? 4'd8 : position_next[3:0] & 4'd7;
      else if (shift)
        position <= 4'd0;
    end
  end

endmodule
