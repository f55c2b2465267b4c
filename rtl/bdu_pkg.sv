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

  // Ring word of a buffer word, named by the low 15 bits of its word count (sample count div 8).
  // Capture writes its words at consecutive ring words from 0 after reset or clear, so a word that
  // lies d words behind capture's next one (word count cap_words, ring word cap_addr) is in ring
  // word (cap_addr - d) mod 24,576, also once the sample count has wrapped. Every word that a
  // client reads or writes lies fewer than 24,576 words behind, so the low 15 bits give d.
  function automatic logic [14:0] ring_addr(input logic [14:0] first, input logic [14:0] cap_words,
                                            input logic [14:0] cap_addr);
    logic [14:0] distance;
    logic [15:0] addr;
    distance = cap_words - first;
    addr = {1'b0, cap_addr} - {1'b0, distance};
    return addr[15] ? 15'(addr + 16'(RING_WORDS)) : addr[14:0];
  endfunction

endpackage
