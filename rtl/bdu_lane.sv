// Correlator lane: two running sums of one code offset over one preamble symbol.
module bdu_lane (
  input  logic            clk,
  input  logic            first,        // token opens a test
  input  logic            last,         // token closes a test
  input  logic [5:0][6:0] terms,        // pair terms A to F of the token
  input  logic            chip_common,  // chip shared by both samples
  input  logic [1:0]      chip_pair,    // chips of sample 0 and sample 1
  input  logic [27:0]     result_in,
  output logic [27:0]     result_out
);

  // TERM SELECTION
  // Even lanes get the I chip as common chip and the Q chips as pair, odd lanes the Q chip and
  // the inverted I chips. Odd lanes then hold the quadrature sum in real_sum and the negated
  // in-phase sum in imag_sum, which leaves |re| + |im| unchanged.
  logic       pair_equal;
  logic       common_differs;
  logic [6:0] real_term;
  logic [6:0] imag_term;
  logic       real_negate;
  logic       imag_negate;

  assign pair_equal = chip_pair[0] == chip_pair[1];
  assign common_differs = chip_common ^ chip_pair[0];

  always_comb begin
    case ({pair_equal, common_differs})
      2'b10:   real_term = terms[0];
      2'b11:   real_term = terms[1];
      2'b00:   real_term = terms[2];
      default: real_term = terms[3];
    endcase
  end

  always_comb begin
    case ({pair_equal, common_differs})
      2'b11:   imag_term = terms[0];
      2'b10:   imag_term = terms[1];
      2'b01:   imag_term = terms[4];
      default: imag_term = terms[5];
    endcase
  end

  assign real_negate = chip_common;
  assign imag_negate = chip_common ^ (pair_equal & ~common_differs);

  // ACCUMULATION
  // Fourteen bits hold every sum exactly: |re| + |im| is at most 8,192, and +8,192 wraps to
  // -8,192, whose magnitude is the same.
  logic [13:0] real_sum;
  logic [13:0] imag_sum;
  logic [13:0] real_base;
  logic [13:0] imag_base;
  logic [13:0] real_next;
  logic [13:0] imag_next;

  assign real_base = first ? 14'd0 : real_sum;
  assign imag_base = first ? 14'd0 : imag_sum;
  assign real_next = real_base + {{7{real_term[6] ^ real_negate}}, real_term ^ {7{real_negate}}} + 14'(real_negate);
  assign imag_next = imag_base + {{7{imag_term[6] ^ imag_negate}}, imag_term ^ {7{imag_negate}}} + 14'(imag_negate);

  // RESULT CHAIN
  // The chain shifts every cycle, so a result reaches the scanner one lane per cycle after it
  // is loaded.
  always_ff @(posedge clk) begin
    real_sum <= real_next;
    imag_sum <= imag_next;
    result_out <= last ? {imag_next, real_next} : result_in;
  end

endmodule
