// Burst decoder of one satellite downlink, top level.
module bdu
  import bdu_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        epoch,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  cfg_in,
  output logic [7:0]  cfg_out,
  input  logic        cfg_shift,
  input  logic        cfg_update,
  input  logic        cfg_capture,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // RESETS
  logic clk_rst_n;
  logic ring_rst_sync_n;

  bdu_reset_sync u_clk_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (clk_rst_n)
  );

  bdu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Clock gates open for scan
  logic test_en;

  assign test_en = scan_en | test_mode;

  // SELF-TEST CLEAR
  // Each unit takes its own copy of clear from the self-test's next value, so that no one register
  // drives the whole die and every unit still sees clear in the same cycle as the test's state.
  logic clear_next;
  logic capture_clear;
  logic buffer_clear;
  logic acq_clear;
  logic track_clear;
  logic bch_clear;
  logic cancel_clear;
  logic seq_clear;
  logic report_clear;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      capture_clear <= 1'b0;
      buffer_clear <= 1'b0;
      acq_clear <= 1'b0;
      track_clear <= 1'b0;
      bch_clear <= 1'b0;
      cancel_clear <= 1'b0;
      seq_clear <= 1'b0;
      report_clear <= 1'b0;
    end else begin
      capture_clear <= clear_next;
      buffer_clear <= clear_next;
      acq_clear <= clear_next;
      track_clear <= clear_next;
      bch_clear <= clear_next;
      cancel_clear <= clear_next;
      seq_clear <= clear_next;
      report_clear <= clear_next;
    end
  end

  // CONFIGURATION AND STATUS
  config_t cfg;
  status_t status;

  // CAPTURE
  logic        cap_valid;
  logic        cap_ready;
  logic [14:0] cap_addr;
  logic [63:0] cap_data;
  logic [31:0] committed;
  logic        look_valid;
  logic        look_ready;
  logic [31:0] look_sample;
  logic        look_done;
  logic        look_found;
  logic [15:0] look_seq;
  logic [31:0] look_stamp;
  logic        epoch_seen;
  logic        epoch_lost;
  logic [7:0]  epochs;

  bdu_capture u_capture (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .clear       (capture_clear),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .epoch       (epoch),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .cap_addr    (cap_addr),
    .cap_data    (cap_data),
    .committed   (committed),
    .look_valid  (look_valid),
    .look_ready  (look_ready),
    .look_sample (look_sample),
    .look_done   (look_done),
    .look_found  (look_found),
    .look_seq    (look_seq),
    .look_stamp  (look_stamp),
    .epoch_seen  (epoch_seen),
    .epoch_lost  (epoch_lost),
    .epochs      (epochs),
    .test_en     (test_en)
  );

  // SAMPLE BUFFER
  logic        acq_req_valid;
  logic        acq_req_ready;
  logic [14:0] acq_req_first;
  logic [13:0] acq_req_words;
  logic        acq_rd_valid;
  logic        acq_rd_ready;
  logic [63:0] acq_rd_data;
  logic        trk_req_valid;
  logic        trk_req_ready;
  logic [14:0] trk_req_first;
  logic [13:0] trk_req_words;
  logic        trk_rd_valid;
  logic        trk_rd_ready;
  logic [63:0] trk_rd_data;
  logic        cxl_req_valid;
  logic        cxl_req_ready;
  logic [14:0] cxl_req_first;
  logic [13:0] cxl_req_words;
  logic        sub_valid;
  logic        sub_ready;
  logic [63:0] sub_data;
  logic        cxl_done;
  logic        tst_valid;
  logic        tst_ready;
  logic        tst_write;
  logic [10:0] tst_row;
  logic        tst_bit;
  logic        tst_fail;
  logic        tst_clear;
  logic        tst_idle;

  bdu_buffer u_buffer (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .clear         (buffer_clear),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_addr      (cap_addr),
    .cap_data      (cap_data),
    .cap_words     (committed[17:3]),
    .acq_req_valid (acq_req_valid),
    .acq_req_ready (acq_req_ready),
    .acq_req_first (acq_req_first),
    .acq_req_words (acq_req_words),
    .acq_rd_valid  (acq_rd_valid),
    .acq_rd_ready  (acq_rd_ready),
    .acq_rd_data   (acq_rd_data),
    .trk_req_valid (trk_req_valid),
    .trk_req_ready (trk_req_ready),
    .trk_req_first (trk_req_first),
    .trk_req_words (trk_req_words),
    .trk_rd_valid  (trk_rd_valid),
    .trk_rd_ready  (trk_rd_ready),
    .trk_rd_data   (trk_rd_data),
    .cxl_req_valid (cxl_req_valid),
    .cxl_req_ready (cxl_req_ready),
    .cxl_req_first (cxl_req_first),
    .cxl_req_words (cxl_req_words),
    .sub_valid     (sub_valid),
    .sub_ready     (sub_ready),
    .sub_data      (sub_data),
    .cxl_done      (cxl_done),
    .tst_valid     (tst_valid),
    .tst_ready     (tst_ready),
    .tst_write     (tst_write),
    .tst_row       (tst_row),
    .tst_bit       (tst_bit),
    .tst_fail      (tst_fail),
    .tst_clear     (tst_clear),
    .tst_idle      (tst_idle),
    .test_en       (test_en)
  );

  // ACQUISITION
  logic        peak_valid;
  logic        peak_ready;
  logic [31:0] peak_start;
  logic [5:0]  peak_bin;
  logic [15:0] peak_mag;
  logic        resume_valid;
  logic        resume_again;
  logic        resume_skipped;
  logic        supp_valid;
  logic [2:0]  supp_entry;
  logic        supp_on;
  logic [31:0] supp_start;
  logic [5:0]  supp_bin;
  logic [31:0] passes;
  logic [15:0] skipped;
  logic        paused;

  bdu_acq #(
    .LANES (LANES)
  ) u_acq (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .clear         (acq_clear),
    .cfg           (cfg),
    .committed     (committed),
    .acq_req_valid (acq_req_valid),
    .acq_req_ready (acq_req_ready),
    .acq_req_first (acq_req_first),
    .acq_req_words (acq_req_words),
    .acq_rd_valid  (acq_rd_valid),
    .acq_rd_ready  (acq_rd_ready),
    .acq_rd_data   (acq_rd_data),
    .peak_valid    (peak_valid),
    .peak_ready    (peak_ready),
    .peak_start    (peak_start),
    .peak_bin      (peak_bin),
    .peak_mag      (peak_mag),
    .resume_valid  (resume_valid),
    .resume_again  (resume_again),
    .resume_skipped (resume_skipped),
    .supp_valid    (supp_valid),
    .supp_entry    (supp_entry),
    .supp_on       (supp_on),
    .supp_start    (supp_start),
    .supp_bin      (supp_bin),
    .passes        (passes),
    .skipped       (skipped),
    .paused        (paused),
    .test_en       (test_en)
  );

  // TRACKER
  logic        trk_start_valid;
  logic        trk_start_ready;
  logic [31:0] trk_start_sample;
  logic [5:0]  trk_start_bin;
  logic        trk_done;
  logic        bit_valid;
  logic        bit_value;
  logic [4:0]  rec_index;
  logic [33:0] rec_phase;
  logic [7:0]  rec_amp;
  logic [3:0]  rec_delta;

  bdu_track u_track (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .clear            (track_clear),
    .trk_start_valid  (trk_start_valid),
    .trk_start_ready  (trk_start_ready),
    .trk_start_sample (trk_start_sample),
    .trk_start_bin    (trk_start_bin),
    .trk_done         (trk_done),
    .trk_req_valid    (trk_req_valid),
    .trk_req_ready    (trk_req_ready),
    .trk_req_first    (trk_req_first),
    .trk_req_words    (trk_req_words),
    .trk_rd_valid     (trk_rd_valid),
    .trk_rd_ready     (trk_rd_ready),
    .trk_rd_data      (trk_rd_data),
    .bit_valid        (bit_valid),
    .bit_value        (bit_value),
    .rec_index        (rec_index),
    .rec_phase        (rec_phase),
    .rec_amp          (rec_amp),
    .rec_delta        (rec_delta),
    .test_en          (test_en)
  );

  // BCH DECODER
  logic         dec_valid;
  logic         dec_ok;
  logic [2:0]   dec_errors;
  logic [249:0] dec_word;
  logic [7:0]   cw_index;
  logic         cw_bit;

  bdu_bch u_bch (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .clear      (bch_clear),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value),
    .dec_valid  (dec_valid),
    .dec_ok     (dec_ok),
    .dec_errors (dec_errors),
    .dec_word   (dec_word),
    .cw_index   (cw_index),
    .cw_bit     (cw_bit),
    .test_en    (test_en)
  );

  // CANCELLER
  logic        cxl_start_valid;
  logic        cxl_start_ready;
  logic [31:0] cxl_start_sample;
  logic        cxl_end;

  bdu_cancel u_cancel (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .clear            (cancel_clear),
    .cxl_start_valid  (cxl_start_valid),
    .cxl_start_ready  (cxl_start_ready),
    .cxl_start_sample (cxl_start_sample),
    .cxl_end          (cxl_end),
    .cxl_req_valid    (cxl_req_valid),
    .cxl_req_ready    (cxl_req_ready),
    .cxl_req_first    (cxl_req_first),
    .cxl_req_words    (cxl_req_words),
    .sub_valid        (sub_valid),
    .sub_ready        (sub_ready),
    .sub_data         (sub_data),
    .cxl_done         (cxl_done),
    .rec_index        (rec_index),
    .rec_phase        (rec_phase),
    .rec_amp          (rec_amp),
    .rec_delta        (rec_delta),
    .cw_index         (cw_index),
    .cw_bit           (cw_bit)
  );

  // SEQUENCER
  logic        rep_valid;
  logic        rep_ready;
  logic [63:0] rep_header;
  logic [7:0]  table_full;
  logic [7:0]  cancel_skipped;
  logic [15:0] decoded;
  logic [15:0] failed;
  logic [23:0] burst_max;
  logic [7:0]  live;
  logic        busy;

  bdu_seq u_seq (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .clear            (seq_clear),
    .cfg              (cfg),
    .committed        (committed),
    .peak_valid       (peak_valid),
    .peak_ready       (peak_ready),
    .peak_start       (peak_start),
    .peak_bin         (peak_bin),
    .peak_mag         (peak_mag),
    .resume_valid     (resume_valid),
    .resume_again     (resume_again),
    .resume_skipped   (resume_skipped),
    .supp_valid       (supp_valid),
    .supp_entry       (supp_entry),
    .supp_on          (supp_on),
    .supp_start       (supp_start),
    .supp_bin         (supp_bin),
    .trk_start_valid  (trk_start_valid),
    .trk_start_ready  (trk_start_ready),
    .trk_start_sample (trk_start_sample),
    .trk_start_bin    (trk_start_bin),
    .trk_done         (trk_done),
    .dec_valid        (dec_valid),
    .dec_ok           (dec_ok),
    .dec_errors       (dec_errors),
    .cxl_start_valid  (cxl_start_valid),
    .cxl_start_ready  (cxl_start_ready),
    .cxl_start_sample (cxl_start_sample),
    .cxl_end          (cxl_end),
    .look_valid       (look_valid),
    .look_ready       (look_ready),
    .look_sample      (look_sample),
    .look_done        (look_done),
    .look_found       (look_found),
    .look_seq         (look_seq),
    .look_stamp       (look_stamp),
    .rep_valid        (rep_valid),
    .rep_ready        (rep_ready),
    .rep_header       (rep_header),
    .table_full       (table_full),
    .cancel_skipped   (cancel_skipped),
    .decoded          (decoded),
    .failed           (failed),
    .burst_max        (burst_max),
    .live             (live),
    .busy             (busy),
    .test_en          (test_en)
  );

  // REPORT
  bdu_report u_report (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .clear      (report_clear),
    .rep_valid  (rep_valid),
    .rep_ready  (rep_ready),
    .rep_header (rep_header),
    .dec_word   (dec_word),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .test_en    (test_en)
  );

  // STATUS
  assign status.passes = passes;
  assign status.skipped = skipped;
  assign status.table_full = table_full;
  assign status.cancel_skipped = cancel_skipped;
  assign status.decoded = decoded;
  assign status.failed = failed;
  assign status.burst_max = burst_max;
  assign status.live = live;
  assign status.flags = {4'b0000, paused, busy, epoch_lost, epoch_seen};
  assign status.committed = committed;
  assign status.epochs = epochs;

  // CONFIGURATION RING
  bdu_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_sync_n),
    .cfg_in      (cfg_in),
    .cfg_out     (cfg_out),
    .cfg_shift   (cfg_shift),
    .cfg_update  (cfg_update),
    .cfg_capture (cfg_capture),
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .cfg         (cfg),
    .status      (status),
    .test_en     (test_en),
    .test_mode   (test_mode)
  );

  // SRAM SELF-TEST
  bdu_mbist u_mbist (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .clear_next  (clear_next),
    .tst_valid   (tst_valid),
    .tst_ready   (tst_ready),
    .tst_write   (tst_write),
    .tst_row     (tst_row),
    .tst_bit     (tst_bit),
    .tst_fail    (tst_fail),
    .tst_clear   (tst_clear),
    .tst_idle    (tst_idle)
  );

endmodule
