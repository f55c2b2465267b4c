// Bank schedule counter, one copy for each region that decodes slots.
module bdu_bank_sched
  import bdu_pkg::*;
#(
  parameter int LEAD = 1 // cycles ahead of the macro pins
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [BANKS-1:0]  turn
);

  // Bit j is high when slot k owns bank (j + k) mod 12 at the pins, LEAD cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= BANKS'(1) << (LEAD % BANKS);
    end else begin
      turn <= {turn[BANKS-2:0], turn[BANKS-1]};
    end
  end

endmodule
