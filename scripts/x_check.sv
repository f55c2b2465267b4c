// Resets both clock domains of the netlist and checks that no control output is unknown.
`timescale 1ns/1ps

module x_check;

  localparam real CLK_PERIOD = 11.1;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_TIME = 400.0;
  localparam real RUN_TIME = 4000.0;
  // Outputs settle within a few edges of reset assertion; the check starts after these cycles.
  localparam int SETTLE_CYCLES = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [7:0]  cfg_out;
  logic        mbist_done;
  logic        mbist_fail;
  logic [7:0]  scan_out;

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  bdu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_data    (32'd0),
    .epoch       (1'b0),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (1'b0),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .cfg_in      (8'd0),
    .cfg_out     (cfg_out),
    .cfg_shift   (1'b0),
    .cfg_update  (1'b0),
    .cfg_capture (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // RESET
  // Both resets rise between clock edges.
  initial begin
    #(RESET_TIME + 3.3);
    rst_n = 1'b1;
    #7.1;
    ring_rst_n = 1'b1;
  end

  // CHECKS
  int checked = 0;
  int unknown = 0;
  int valid = 0;

  task automatic expect_known(string name, logic [7:0] value, int width);
    string bits;
    if ($isunknown(value)) begin
      bits = $sformatf("%b", value);
      if (unknown < 20) begin
        $display("x check: %s is %s at %0.1f ns", name, bits.substr(8 - width, 7), $realtime);
      end
      unknown++;
    end
  endtask

  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk);
    while ($realtime < RESET_TIME + RUN_TIME) begin
      expect_known("rpt_valid", 8'(rpt_valid), 1);
      expect_known("mbist_done", 8'(mbist_done), 1);
      expect_known("mbist_fail", 8'(mbist_fail), 1);
      expect_known("cfg_out", cfg_out, 8);
      if (rpt_valid === 1'b1) begin
        if (valid < 20) begin
          $display("x check: rpt_valid is 1 at %0.1f ns", $realtime);
        end
        valid++;
      end
      checked++;
      @(negedge clk);
    end

    $display("x check: %0d cycles checked, %0d unknown outputs, %0d cycles with rpt_valid high",
             checked, unknown, valid);
    if (checked == 0 || unknown != 0 || valid != 0) begin
      $fatal(1, "x check FAILED");
    end
    $display("x check passed");
    $finish;
  end

endmodule
