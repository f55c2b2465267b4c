// Runs the self-test of the RTL on the bank model, fault-free or with the coupling fault in bank 5.
`timescale 1ns/1ps

module mbist_fault;

  localparam real CLK_PERIOD = 11.111;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_CYCLES = 8;
  // The plan's length from a quiet start is 245,779 cycles
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int ROWS = 2048;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [7:0]  cfg_out;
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
    .rpt_ready   (1'b1),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .cfg_in      (8'd0),
    .cfg_out     (cfg_out),
    .cfg_shift   (1'b0),
    .cfg_update  (1'b0),
    .cfg_capture (1'b0),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // FAULT SELECTION
  string fault;
  logic  fail_expected;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      $fatal(1, "mbist fault check: +fault=none or +fault=coupling is required");
    end
    if (fault == "coupling") begin
      dut.u_buffer.g_bank[5].u_bank.u_sram.u_macro.coupling = 1'b1;
      fail_expected = 1'b1;
    end else if (fault == "none") begin
      fail_expected = 1'b0;
    end else begin
      $fatal(1, "mbist fault check: unknown fault %s", fault);
    end
  end

  // RESET
  // Both resets fall before the first clock edge, so that the macro pins are known from that edge.
  int cycles;
  int writes;
  int reads;
  int couplings;

  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);

    // SELF-TEST
    // Inputs change on the falling edge. The count takes in the cycle of mbist_start and the first
    // cycle of mbist_done.
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    cycles = 2;
    while (mbist_done !== 1'b1) begin
      if (cycles > WATCHDOG_CYCLES) begin
        $fatal(1, "mbist fault check FAILED: no mbist_done after %0d cycles", cycles);
      end
      @(negedge clk);
      cycles++;
    end

    writes = dut.u_buffer.g_bank[5].u_bank.u_sram.u_macro.writes;
    reads = dut.u_buffer.g_bank[5].u_bank.u_sram.u_macro.reads;
    couplings = dut.u_buffer.g_bank[5].u_bank.u_sram.u_macro.couplings;
    $display("mbist fault check: fault %s, mbist_fail %b after %0d cycles",
             fault, mbist_fail, cycles);
    $display("mbist fault check: bank 5 model %0d writes, %0d reads, %0d coupled writes",
             writes, reads, couplings);

    // Too few accesses, or a fault that never acted, would make a pass prove nothing.
    if (writes < ROWS || reads < ROWS) begin
      $fatal(1, "mbist fault check FAILED: the bank 5 model saw too few accesses");
    end
    if (fail_expected && couplings == 0) begin
      $fatal(1, "mbist fault check FAILED: the coupling fault never acted");
    end
    if (mbist_fail !== fail_expected) begin
      $fatal(1, "mbist fault check FAILED: fault %s, mbist_fail %b, %b expected",
             fault, mbist_fail, fail_expected);
    end
    $display("mbist fault check passed: fault %s, mbist_fail %b", fault, mbist_fail);
    $finish;
  end

endmodule
