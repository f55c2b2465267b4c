// Shifts a pattern through every scan chain of the netlist and records the chain outputs.
`timescale 1ns/1ps

module scan_shift;

  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_done;
  logic        mbist_fail;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [7:0]  cfg_out;

  // SHIFT CLOCKS
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  bdu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_data    (32'd0),
    .epoch       (1'b0),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (1'b0),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .cfg_in      (8'd0),
    .cfg_out     (cfg_out),
    .cfg_shift   (1'b0),
    .cfg_update  (1'b0),
    .cfg_capture (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // Both clocks rise together, and each word is applied and each output read at the falling edge,
  // so that the record of cycle n holds the chains' outputs after n rising edges.
  string       pattern_file;
  string       shifted_file;
  int          pattern;
  int          shifted;
  int          cycles = 0;
  logic [7:0]  word;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("shifted=%s", shifted_file)) begin
      $fatal(1, "scan shift: +pattern= and +shifted= are required");
    end
    pattern = $fopen(pattern_file, "r");
    shifted = $fopen(shifted_file, "w");
    if (pattern == 0 || shifted == 0) begin
      $fatal(1, "scan shift: cannot open %s or %s", pattern_file, shifted_file);
    end

    #1;
    while ($fscanf(pattern, "%b\n", word) == 1) begin
      $fdisplay(shifted, "%b", scan_out);
      scan_in = word;
      cycles++;
      @(negedge clk);
    end

    $fclose(pattern);
    $fclose(shifted);
    $display("scan shift: %0d cycles recorded", cycles);
    $finish;
  end

endmodule
