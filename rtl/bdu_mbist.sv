// March C- self-test of the twelve sample banks through their functional ports.
module bdu_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  output logic        clear_next,   // clear of the next cycle, registered in each unit

  output logic        tst_valid,
  input  logic        tst_ready,
  output logic        tst_write,
  output logic [10:0] tst_row,
  output logic        tst_bit,
  input  logic        tst_fail,
  output logic        tst_clear,
  input  logic        tst_idle
);

  // Elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic        second;
  logic [10:0] address;
  logic        paired;
  logic        descending;
  logic        last_address;
  logic        last_operation;

  assign paired = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = address == 11'd2047;
  assign last_operation = element == 3'd5 && last_address;

  // IDLE SEEN
  // tst_idle comes from deep in the buffer and the clear copies sit across the die, so the end of
  // a test waits on tst_idle registered during FINISH. No operation is sent then and the other
  // units are cleared, so tst_idle cannot fall again and the test ends one cycle later.
  logic idle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= tst_idle && state == FINISH;
    end
  end

  // CLEAR
  // The other units are cleared in every cycle outside IDLE
  assign clear_next = (state == IDLE) ? mbist_start : !(state == FINISH && idle_seen);

  // OPERATION
  // Reads expect the bit left by the element before
  assign tst_write = element == 3'd0 || second;
  assign tst_row = descending ? ~address : address;
  assign tst_bit = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      tst_valid <= 1'b0;
      tst_clear <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      tst_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (mbist_start) begin
            state <= DRAIN;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
          end
        end

        // Accesses issued before the clear land before the first write
        DRAIN: begin
          if (tst_idle) begin
            state <= MARCH;
            element <= '0;
            second <= 1'b0;
            address <= '0;
            tst_clear <= 1'b1;
            tst_valid <= 1'b1;
          end
        end

        MARCH: begin
          if (tst_ready) begin
            if (paired && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              address <= address + 11'd1;
              if (last_operation) begin
                state <= FINISH;
                tst_valid <= 1'b0;
              end else if (last_address) begin
                element <= element + 3'd1;
              end
            end
          end
        end

        default: begin
          if (idle_seen) begin
            state <= IDLE;
            mbist_done <= 1'b1;
            mbist_fail <= tst_fail;
          end
        end
      endcase
    end
  end

endmodule
