// Interface of one sample bank, registered at the macro pins.
module bdu_bank
  import bdu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  // Requests for the next pins cycle, shared by the banks of a region
  input  logic [BANKS-1:0] turn,
  input  logic             cap_valid,
  input  logic [10:0]      cap_row,
  input  logic [63:0]      cap_data,
  input  logic             test_valid,
  input  logic             test_write,
  input  logic [10:0]      test_row,
  input  logic             test_bit,
  input  logic             acq_valid,
  input  logic [10:0]      acq_row,
  input  logic             back_valid,
  input  logic [10:0]      back_row,
  input  logic [63:0]      sub_data,
  input  logic             trk_valid,
  input  logic [10:0]      trk_row,
  input  logic             cxl_valid,
  input  logic [10:0]      cxl_row,

  output logic [63:0]      read_data,
  output logic             mismatch,

  input  logic             test_en
);

  localparam int CAPTURE_SLOT = 0;
  localparam int TEST_SLOT = 2;
  localparam int ACQ_SLOT = 4;
  localparam int BACK_SLOT = 5;
  localparam int TRK_SLOT = 6;
  localparam int CXL_SLOT = 8;

  // SLOT DECODE
  logic capture;
  logic test;
  logic acquire;
  logic back;
  logic track;
  logic cancel;
  logic access;
  logic store;
  logic check;
  logic [10:0] row;

  assign capture = cap_valid & turn[(BANK + BANKS - CAPTURE_SLOT) % BANKS];
  assign test = test_valid & turn[(BANK + BANKS - TEST_SLOT) % BANKS];
  assign acquire = acq_valid & turn[(BANK + BANKS - ACQ_SLOT) % BANKS];
  assign back = back_valid & turn[(BANK + BANKS - BACK_SLOT) % BANKS];
  assign track = trk_valid & turn[(BANK + BANKS - TRK_SLOT) % BANKS];
  assign cancel = cxl_valid & turn[(BANK + BANKS - CXL_SLOT) % BANKS];

  assign access = capture | test | acquire | back | track | cancel;
  assign store = capture | back | (test & test_write);
  assign check = test & !test_write;

  assign row = ({11{capture}} & cap_row)
             | ({11{test}} & test_row)
             | ({11{acquire}} & acq_row)
             | ({11{back}} & back_row)
             | ({11{track}} & trk_row)
             | ({11{cancel}} & cxl_row);

  // WRITE-BACK
  // Each 4-bit I or Q sample saturates to -8..7
  logic [63:0] difference;
  logic [4:0]  sample_difference;

  always_comb begin
    sample_difference = 5'd0;
    for (int j = 0; j < 16; j++) begin
      sample_difference = {read_data[4*j+3], read_data[4*j +: 4]} - {sub_data[4*j+3], sub_data[4*j +: 4]};
      if (sample_difference[4] != sample_difference[3]) begin
        difference[4*j +: 4] = sample_difference[4] ? 4'b1000 : 4'b0111;
      end else begin
        difference[4*j +: 4] = sample_difference[3:0];
      end
    end
  end

  // MACRO PINS
  logic        enable;
  logic        write;
  logic [10:0] address;
  logic [63:0] write_data;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= access;
      write <= store;
    end
  end

  always_ff @(posedge clk) begin
    address <= row;
  end

  bdu_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (store),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (capture) begin
      write_data <= cap_data;
    end else if (back) begin
      write_data <= difference;
    end else begin
      write_data <= {64{test_bit}};
    end
  end

  logic [63:0] macro_data;

  bdu_sram u_sram (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (address),
    .wdata  (write_data),
    .rdata  (macro_data)
  );

  // READ REGISTER
  // The macro output goes straight into this register, because the read path has about 1 ns left
  logic reading;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= enable & !write;
    end
  end

  bdu_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (reading),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // TEST COMPARE
  logic [2:0] checking;
  logic [2:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 3'b000;
      expected <= 3'b000;
      mismatch <= 1'b0;
    end else begin
      checking <= {checking[1:0], check};
      expected <= {expected[1:0], test_bit};
      mismatch <= checking[2] & (read_data != {64{expected[2]}});
    end
  end

endmodule
