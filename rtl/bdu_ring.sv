// Configuration ring: the byte chain on ring_clk and its update and capture handshakes with clk.
module bdu_ring
  import bdu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  cfg_in,
  output logic [7:0]  cfg_out,
  input  logic        cfg_shift,
  input  logic        cfg_update,
  input  logic        cfg_capture,

  input  logic        clk,
  input  logic        rst_n,
  output config_t     cfg,
  input  status_t     status,

  input  logic        test_en,
  input  logic        test_mode
);

  // RING CONTROL
  logic              update_request;
  logic              capture_request;
  logic              update_acknowledged;
  logic              capture_acknowledged;
  logic              busy;
  logic              start_update;
  logic              start_capture;
  logic              shift;
  logic              load;

  // Copy of the clk reset
  // The handshakes are held idle while the clk domain is in reset, so update and capture are
  // refused instead of waiting for an acknowledge that cannot come. The copy follows the clk
  // domain's synchronized reset, so it releases only after the clk side has left reset. In test
  // mode the handshakes follow ring_rst_n alone, so that no path leads from the clk reset into
  // ring_clk registers while the scan chains shift.
  logic              handshake_arst_n;
  logic              handshake_rst_n;

  assign handshake_arst_n = (rst_n || test_mode) && ring_rst_n;

  bdu_reset_sync u_clk_reset_sync (
    .clk       (ring_clk),
    .arst_n    (handshake_arst_n),
    .test_mode (test_mode),
    .rst_n     (handshake_rst_n)
  );

  // Acknowledges from clk
  logic              update_acknowledge;
  logic              capture_acknowledge;

  bdu_sync u_update_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (update_acknowledge),
    .q     (update_acknowledged)
  );

  bdu_sync u_capture_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (capture_acknowledge),
    .q     (capture_acknowledged)
  );

  // Controls are ignored until both handshakes have returned to idle
  assign busy = update_request || capture_request || update_acknowledged || capture_acknowledged;
  assign start_capture = cfg_capture && !busy;
  assign start_update = cfg_update && !cfg_capture && !busy;
  assign shift = cfg_shift && !cfg_update && !cfg_capture && !busy;
  assign load = capture_request && capture_acknowledged;

  always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      update_request <= 1'b0;
      capture_request <= 1'b0;
    end else begin
      if (start_update) begin
        update_request <= 1'b1;
      end else if (update_acknowledged) begin
        update_request <= 1'b0;
      end

      if (start_capture) begin
        capture_request <= 1'b1;
      end else if (capture_acknowledged) begin
        capture_request <= 1'b0;
      end
    end
  end

  // SNAPSHOT BYTES
  config_t           config_hold;
  status_t           status_hold;
  logic [9:0][7:0]   config_snapshot;
  logic [21:0][7:0]  status_snapshot;

  assign config_snapshot = {
    config_hold.search_start,
    4'b0000,
    config_hold.groups,
    2'b00,
    config_hold.bin_last,
    2'b00,
    config_hold.bin_first,
    config_hold.threshold,
    6'b000000,
    config_hold.cancel_en,
    config_hold.run
  };

  assign status_snapshot = {
    status_hold.epochs,
    status_hold.committed,
    status_hold.flags,
    status_hold.live,
    status_hold.burst_max,
    status_hold.failed,
    status_hold.decoded,
    status_hold.cancel_skipped,
    status_hold.table_full,
    status_hold.skipped,
    status_hold.passes
  };

  // CHAIN
  logic [9:0][7:0]   chain_config;  // positions 0 to 9
  logic [21:0][7:0]  chain_status;  // positions 10 to 31
  logic              chain_config_clock;
  logic              chain_status_clock;

  bdu_clock_gate u_chain_config_gate (
    .clk     (ring_clk),
    .enable  (shift || load || !ring_rst_n),
    .test_en (test_en),
    .gclk    (chain_config_clock)
  );

  bdu_clock_gate u_chain_status_gate (
    .clk     (ring_clk),
    .enable  (shift || load),
    .test_en (test_en),
    .gclk    (chain_status_clock)
  );

  // Positions 0 to 9 clear on the clock edges of a ring reset instead of at once, so that
  // they stay stable for one ring_clk period while clk may still be copying them. The
  // reset synchronizer gives at least two edges.
  always_ff @(posedge chain_config_clock) begin
    if (!ring_rst_n) begin
      chain_config <= '0;
    end else if (load) begin
      chain_config <= config_snapshot;
    end else begin
      chain_config <= {chain_config[8:0], cfg_in};
    end
  end

  always_ff @(posedge chain_status_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      chain_status <= '0;
    end else if (load) begin
      chain_status <= status_snapshot;
    end else begin
      chain_status <= {chain_status[20:0], chain_config[9]};
    end
  end

  assign cfg_out = chain_status[21];

  // CLK SIDE
  logic              update_requested;
  logic              capture_requested;
  logic              copy;
  logic              snapshot;

  bdu_sync u_update_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_request),
    .q     (update_requested)
  );

  bdu_sync u_capture_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_request),
    .q     (capture_requested)
  );

  assign copy = update_requested && !update_acknowledge;
  assign snapshot = capture_requested && !capture_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_acknowledge <= 1'b0;
      capture_acknowledge <= 1'b0;
    end else begin
      update_acknowledge <= update_requested;
      capture_acknowledge <= capture_requested;
    end
  end

  // CONFIGURATION IN USE
  logic              config_clock;

  bdu_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (copy),
    .test_en (test_en),
    .gclk    (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg.run <= 1'b0;
      cfg.cancel_en <= 1'b0;
      cfg.threshold <= 16'hFFFF;
      cfg.bin_first <= 6'd0;
      cfg.bin_last <= 6'd39;
      cfg.groups <= 12'd784;
      cfg.search_start <= 24'd0;
    end else begin
      cfg.run <= chain_config[0][0];
      cfg.cancel_en <= chain_config[0][1];
      cfg.threshold <= {chain_config[2], chain_config[1]};
      cfg.bin_first <= chain_config[3][5:0];
      cfg.bin_last <= chain_config[4][5:0];
      cfg.groups <= {chain_config[6][3:0], chain_config[5]};
      cfg.search_start <= {chain_config[9], chain_config[8], chain_config[7]};
    end
  end

  // HOLD REGISTERS
  // No reset, so that a clk reset cannot change a snapshot that the ring is loading.
  logic              hold_clock;

  bdu_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (snapshot),
    .test_en (test_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    config_hold <= cfg;
    status_hold <= status;
  end

endmodule
