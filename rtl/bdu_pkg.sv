// Shared sizes, configuration and status of the burst decoder.
package bdu_pkg;

  // BURST AND BUFFER
  localparam int BURST_SAMPLES = 76800;
  localparam int RING_WORDS = 24576;
  localparam int RING_SAMPLES = 196608;
  localparam int BANKS = 12;

  // SEARCH AND ENTRY LIMITS
  localparam int STALE_SAMPLES = 131072;
  localparam int CANCEL_LIMIT = 180224;
  localparam int ENTRIES = 8;

  // CHIP GENERATORS
  localparam logic [22:0] SEED_I = 23'h000001;
  localparam logic [22:0] SEED_Q = 23'h5A5A5A;

  typedef struct packed {
    logic        run;
    logic        cancel_en;
    logic [15:0] threshold;
    logic [5:0]  bin_first;
    logic [5:0]  bin_last;
    logic [11:0] groups;
    logic [23:0] search_start;
  } config_t;

  typedef struct packed {
    logic [31:0] passes;
    logic [15:0] skipped;
    logic [7:0]  table_full;
    logic [7:0]  cancel_skipped;
    logic [15:0] decoded;
    logic [15:0] failed;
    logic [23:0] burst_max;
    logic [7:0]  live;
    logic [7:0]  flags;
    logic [31:0] committed;
    logic [7:0]  epochs;
  } status_t;

  // Ring word of a sample count, (count div 8) mod 24,576
  function automatic logic [14:0] ring_word(input logic [31:0] count);
    logic [1:0] turn;
    turn = 2'(count[31:16] % 16'd3);
    return {turn, count[15:3]};
  endfunction

endpackage
