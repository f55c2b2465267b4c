// Sample capture into buffer words, with the epoch FIFO and its lookup.
module bdu_capture
  import bdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        epoch,

  output logic        cap_valid,
  input  logic        cap_ready,
  output logic [14:0] cap_addr,
  output logic [63:0] cap_data,
  output logic [31:0] committed,

  input  logic        look_valid,
  output logic        look_ready,
  input  logic [31:0] look_sample,
  output logic        look_done,
  output logic        look_found,
  output logic [15:0] look_seq,
  output logic [31:0] look_stamp,

  output logic        epoch_seen,
  output logic        epoch_lost,
  output logic [7:0]  epochs,

  input  logic        test_en
);

  localparam int EPOCH_SLOTS = 8;

  // BEAT COUNT
  logic        beat;
  logic [29:0] beats;

  assign beat = smp_valid && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats <= '0;
    end else if (clear) begin
      beats <= '0;
    end else if (beat) begin
      beats <= beats + 30'd1;
    end
  end

  // WORD ASSEMBLY
  logic        first_beat;
  logic        word_in;
  logic        low_clk;
  logic [31:0] low_half;
  logic [63:0] word;

  assign first_beat = beat && !beats[0];
  assign word_in = beat && beats[0];
  assign word = {smp_data, low_half};

  bdu_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (first_beat),
    .test_en (test_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
    end else begin
      low_half <= smp_data;
    end
  end

  // WORD QUEUE
  // The output register is the head of the queue and the spare register holds a second word.
  logic        take;
  logic        out_free;
  logic        out_load;
  logic        spare_load;
  logic        out_clk;
  logic        spare_clk;
  logic        spare_valid;
  logic [63:0] spare_data;

  assign take = cap_valid && cap_ready;
  assign out_free = !cap_valid || take;
  assign out_load = out_free && (spare_valid || word_in);
  assign spare_load = word_in && (spare_valid || !out_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (clear) begin
      cap_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        cap_valid <= spare_valid || word_in;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (out_free) begin
        spare_valid <= 1'b0;
      end
    end
  end

  bdu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_data <= '0;
    end else if (spare_valid) begin
      cap_data <= spare_data;
    end else begin
      cap_data <= word;
    end
  end

  bdu_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .test_en (test_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else begin
      spare_data <= word;
    end
  end

  // WRITE POINTER AND COMMITTED COUNT
  logic [28:0] committed_words;

  assign committed = {committed_words, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_addr <= '0;
      committed_words <= '0;
    end else if (clear) begin
      cap_addr <= '0;
      committed_words <= '0;
    end else if (take) begin
      if (cap_addr == 15'(RING_WORDS - 1)) begin
        cap_addr <= '0;
      end else begin
        cap_addr <= cap_addr + 15'd1;
      end
      committed_words <= committed_words + 29'd1;
    end
  end

  // EPOCH FIFO
  // Epoch n sits in slot n mod 8, so a slot's sequence number follows from the epoch count.
  // Stamps count whole beats, so their two low bits are not stored.
  logic                   push;
  logic [2:0]             tail;
  logic [2:0]             head;
  logic [2:0]             second;
  logic                   full;
  logic                   drop;
  logic                   drop_due;
  logic                   old_enough;
  logic [31:0]            second_age;
  logic [15:0]            epoch_count;
  logic [EPOCH_SLOTS-1:0] slot_valid;
  logic [EPOCH_SLOTS-1:0] slot_clk;
  logic [31:0]            stamp [EPOCH_SLOTS];

  assign push = epoch && !clear;
  assign tail = epoch_count[2:0];
  assign full = slot_valid[tail];
  assign second = head + 3'd1;
  assign second_age = committed - stamp[second];
  assign drop = drop_due || (push && full);
  assign epochs = epoch_count[7:0];

  // Oldest droppable once the next epoch is 196,608 samples behind the committed count
  assign old_enough = slot_valid[second] && !second_age[31] && second_age[30:0] >= 31'(RING_SAMPLES);

  // The age test is registered, so a drop lands one cycle late and the next test waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      slot_valid <= '0;
      drop_due <= 1'b0;
      epoch_count <= '0;
      epoch_seen <= 1'b0;
      epoch_lost <= 1'b0;
    end else if (clear) begin
      head <= '0;
      slot_valid <= '0;
      drop_due <= 1'b0;
      epoch_count <= '0;
      epoch_seen <= 1'b0;
      epoch_lost <= 1'b0;
    end else begin
      drop_due <= old_enough && !drop;
      if (drop) begin
        head <= head + 3'd1;
      end
      for (int i = 0; i < EPOCH_SLOTS; i++) begin
        if (push && tail == 3'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (drop && head == 3'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (push) begin
        epoch_count <= epoch_count + 16'd1;
        epoch_seen <= 1'b1;
      end
      if (push && full && !drop_due && !old_enough) begin
        epoch_lost <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < EPOCH_SLOTS; i++) begin : g_slot
    bdu_clock_gate u_stamp_gate (
      .clk     (clk),
      .enable  (push && tail == 3'(i)),
      .test_en (test_en),
      .gclk    (slot_clk[i])
    );

    logic [29:0] value;

    always_ff @(posedge slot_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= beats;
      end
    end

    assign stamp[i] = {value, 2'b00};
  end

  // LOOKUP SCAN
  // Eight slots are visited from the oldest on, and the last hit wins. A slot that an epoch
  // overwrites during the scan holds a stamp after every buffered sample, so it never hits.
  logic        look_take;
  logic        scanning;
  logic [2:0]  scan_slot;
  logic [2:0]  scan_step;
  logic        hit;
  logic [31:0] scan_stamp;
  logic signed [31:0] scan_diff;
  logic [12:0] seq_round;
  logic [15:0] scan_seq;
  logic        target_clk;
  logic        result_clk;
  logic [31:0] target;

  assign look_take = look_valid && look_ready && !clear;
  assign scan_stamp = stamp[scan_slot];
  assign scan_diff = target - scan_stamp;
  assign hit = scanning && slot_valid[scan_slot] && scan_diff >= 0;
  assign seq_round = (scan_slot < tail) ? epoch_count[15:3] : epoch_count[15:3] - 13'd1;
  assign scan_seq = {seq_round, scan_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_slot <= '0;
      scan_step <= '0;
      look_ready <= 1'b0;
      look_done <= 1'b0;
      look_found <= 1'b0;
    end else if (clear) begin
      scanning <= 1'b0;
      scan_slot <= '0;
      scan_step <= '0;
      look_ready <= 1'b0;
      look_done <= 1'b0;
      look_found <= 1'b0;
    end else begin
      look_ready <= !scanning && !look_take;
      look_done <= scanning && scan_step == 3'd7;
      if (look_take) begin
        scanning <= 1'b1;
        scan_slot <= head;
        scan_step <= '0;
        look_found <= 1'b0;
      end else if (scanning) begin
        scanning <= scan_step != 3'd7;
        scan_slot <= scan_slot + 3'd1;
        scan_step <= scan_step + 3'd1;
        if (hit) begin
          look_found <= 1'b1;
        end
      end
    end
  end

  bdu_clock_gate u_target_gate (
    .clk     (clk),
    .enable  (look_take),
    .test_en (test_en),
    .gclk    (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else begin
      target <= look_sample;
    end
  end

  bdu_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (hit),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      look_seq <= '0;
      look_stamp <= '0;
    end else begin
      look_seq <= scan_seq;
      look_stamp <= scan_stamp;
    end
  end

endmodule
