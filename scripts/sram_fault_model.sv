// Behavioural model of the 2048x64 bank macro, with a coupling fault that can be switched on.
`timescale 1ns/1ps

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam logic [10:0] LAST_ROW = 11'd2047;

  logic [63:0] memory [2048];
  logic [63:0] stored;

  // FAULT AND COUNTS
  // Set by the testbench before the first clock edge. While set, a write that takes bit 0 of any
  // row below the last from 1 to 0 also sets bit 0 of the last row.
  bit coupling = 1'b0;
  int writes = 0;
  int reads = 0;
  int couplings = 0;

  // FUNCTIONAL PORT
  // Write, read and write-through as the datasheet's operation table gives them. A_DLY only trims
  // the macro's internal timing, so it has no effect here.
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b0) begin
      $error("%m: A_BIST_EN is %b, the BIST port is not modelled", A_BIST_EN);
    end

    if ($isunknown(A_MEN) || (A_MEN && $isunknown({A_WEN, A_REN, A_ADDR}))) begin
      $error("%m: unknown control or address (A_MEN %b, A_WEN %b, A_REN %b, A_ADDR %h)",
             A_MEN, A_WEN, A_REN, A_ADDR);
    end else if (A_MEN && A_WEN) begin
      stored = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (coupling && A_ADDR != LAST_ROW && memory[A_ADDR][0] === 1'b1 && stored[0] === 1'b0) begin
        memory[LAST_ROW][0] = 1'b1;
        couplings++;
      end
      memory[A_ADDR] = stored;
      writes++;
      if (A_REN) begin
        A_DOUT <= stored;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
      reads++;
    end
  end

endmodule
