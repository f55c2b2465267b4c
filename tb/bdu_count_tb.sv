`timescale 1ns/1ps

module bdu_count_tb;

  bdu_tb bench ();

  // SAMPLE COUNT
  // The testbench asks for a count only while capture is idle after a reset, with no beat taken
  // and the write address at word 0. The beat count and the committed count then start from the
  // count, and the epoch stamps and the search follow them. A multiple of 196,608 keeps the
  // count's ring word at 0, so the write address stays as it is.
  always @(posedge bench.count_request) begin
    if (bench.dut.u_capture.beats != '0 || bench.dut.u_capture.committed_words != '0) begin
      bench.error("sample count asked for after capture has taken a beat");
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
