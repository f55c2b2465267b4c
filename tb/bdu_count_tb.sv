`timescale 1ns/1ps

module bdu_count_tb;

  bdu_tb bench ();

  // SAMPLE COUNT
  // The testbench asks for a count only while capture is idle after a reset, with no beat taken
  // and the write address at word 0. The beat count and the committed count then start from the
  // count, and the epoch stamps and the search follow them. The write address stays as it is, so
  // the count must be one that capture reaches from a reset with that address: its ring word,
  // (count div 8) mod 24,576, must equal the write address.
  always @(posedge bench.count_request) begin
    if (bench.dut.u_capture.beats != '0 || bench.dut.u_capture.committed_words != '0) begin
      bench.error("sample count asked for after capture has taken a beat");
    end
    if ((bench.count_value >> 3) % bdu_pkg::RING_WORDS != bench.dut.u_capture.cap_addr) begin
      bench.error($sformatf("sample count %0d lies in ring word %0d, but capture writes word %0d",
                            bench.count_value, (bench.count_value >> 3) % bdu_pkg::RING_WORDS,
                            bench.dut.u_capture.cap_addr));
    end
    // Forced and released at once, the registers keep the count until capture next writes them.
    force bench.dut.u_capture.beats = bench.count_value[31:2];
    force bench.dut.u_capture.committed_words = bench.count_value[31:3];
    #1.0;
    release bench.dut.u_capture.beats;
    release bench.dut.u_capture.committed_words;
    bench.count_done = 1'b1;
  end

endmodule
