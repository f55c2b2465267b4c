// BCH(250,202) decoder that corrects up to six errors in a burst's decisions.
module bdu_bch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         bit_valid,
  input  logic         bit_value,
  output logic         dec_valid,
  output logic         dec_ok,
  output logic [2:0]   dec_errors,
  output logic [249:0] dec_word,
  input  logic [7:0]   cw_index,
  output logic         cw_bit,
  input  logic         test_en
);

  // GF(2^8) ARITHMETIC
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < exponent; i++) begin
      result = times_alpha(result);
    end
    return result;
  endfunction

  function automatic logic [7:0] multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = right;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (left[i] ? term : 8'h00);
      term = times_alpha(term);
    end
    return product;
  endfunction

  function automatic logic [7:0] square(input logic [7:0] value);
    logic [7:0] result;
    logic [7:0] term;
    result = 8'h00;
    term = 8'h01;
    for (int i = 0; i < 8; i++) begin
      result = result ^ (value[i] ? term : 8'h00);
      term = times_alpha(times_alpha(term));
    end
    return result;
  endfunction

  // CONTROL
  typedef enum logic [1:0] {
    COLLECT,
    SOLVE,
    SEARCH,
    UNDO
  } state_t;

  state_t      state;
  logic [7:0]  count;          // bits received, step of a round, or search position
  logic [2:0]  round;
  logic [3:0]  length;         // locator length L
  logic [2:0]  roots;
  logic        start;
  logic        searching;
  logic        discrepancy_step;
  logic        update_step;
  logic        last_step;
  logic        grow;
  logic        root;
  logic        pass_end;
  logic [2:0]  roots_total;
  logic        correctable;

  logic [7:0]  syndrome [6];   // S1, S3 to S11
  logic [7:0]  locator [7];
  logic [7:0]  correction [7]; // x B(x)
  logic [7:0]  gamma;
  logic [7:0]  discrepancy;
  logic [7:0]  operand;
  logic [7:0]  lag_first;
  logic [7:0]  lag_second;
  logic [7:0]  product_head;
  logic [7:0]  product_correction;
  logic [7:0]  locator_sum;
  logic [249:0] word;

  assign start = (state == COLLECT) && bit_valid && (count == 8'd249);
  assign searching = (state == SEARCH) || (state == UNDO);
  assign discrepancy_step = (state == SOLVE) && (count[3:0] >= 4'd1) && (count[3:0] <= 4'd7);
  assign update_step = (state == SOLVE) && (count[3:0] >= 4'd8);
  assign last_step = (state == SOLVE) && (count[3:0] == 4'd14);
  assign grow = (discrepancy != 8'h00) && ({1'b0, round} >= length);
  assign pass_end = searching && (count == 8'd255);
  assign roots_total = roots + {2'b00, root};
  // A locator longer than six has at most six roots, so it never matches
  assign correctable = ({1'b0, roots_total} == length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT;
      count <= '0;
      round <= '0;
      length <= '0;
      roots <= '0;
      gamma <= '0;
      discrepancy <= '0;
      dec_valid <= 1'b0;
      dec_ok <= 1'b0;
      dec_errors <= '0;
    end else if (clear) begin
      state <= COLLECT;
      count <= '0;
      dec_valid <= 1'b0;
      dec_ok <= 1'b0;
      dec_errors <= '0;
    end else begin
      dec_valid <= 1'b0;

      case (state)
        COLLECT: begin
          if (bit_valid) begin
            count <= count + 8'd1;
          end
          if (start) begin
            state <= SOLVE;
            count <= '0;
            round <= '0;
            length <= '0;
            gamma <= 8'h01;
          end
        end

        SOLVE: begin
          count <= count + 8'd1;
          if (count[3:0] == 4'd0) begin
            discrepancy <= '0;
          end
          if (discrepancy_step) begin
            discrepancy <= discrepancy ^ product_head;
          end
          if (last_step) begin
            count <= '0;
            round <= round + 3'd1;
            if (grow) begin
              length <= {round, 1'b1} - length;
              gamma <= discrepancy;
            end
            if (round == 3'd5) begin
              state <= SEARCH;
              roots <= '0;
            end
          end
        end

        SEARCH: begin
          count <= count + 8'd1;
          if (count >= 8'd6) begin
            roots <= roots_total;
          end
          if (pass_end) begin
            if (correctable) begin
              state <= COLLECT;
              dec_valid <= 1'b1;
              dec_ok <= 1'b1;
              dec_errors <= length[2:0];
            end else begin
              state <= UNDO;
            end
          end
        end

        UNDO: begin
          count <= count + 8'd1;
          if (pass_end) begin
            state <= COLLECT;
            dec_valid <= 1'b1;
            dec_ok <= 1'b0;
            dec_errors <= 3'd7;
          end
        end
      endcase
    end
  end

  // SYNDROMES
  logic syndrome_clock;

  bdu_clock_gate u_syndrome_gate (
    .clk     (clk),
    .enable  ((state == COLLECT) && bit_valid),
    .test_en (test_en),
    .gclk    (syndrome_clock)
  );

  // Horner steps from c[0], restarted by the first bit
  always_ff @(posedge syndrome_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        syndrome[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        syndrome[k] <= ((count == 8'd0) ? 8'h00 : multiply(syndrome[k], alpha_power(2 * k + 1))) ^ {7'b0, bit_value};
      end
    end
  end

  // Syndrome S(2r+1-i) for the discrepancy of round r, loaded one step ahead
  logic [4:0]  select;
  // S2 and S4 of a binary code are S1 squared and S2 squared. Their names carry no syndrome index,
  // so that a name matched by letters and digits alone cannot take them for syndrome[2] or [4].
  logic [7:0]  s1_squared;
  logic [7:0]  s1_fourth;

  assign select = {1'b0, round, 1'b1} - {1'b0, count[3:0]};
  assign s1_squared = square(syndrome[0]);
  assign s1_fourth = square(s1_squared);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else begin
      case (select)
        5'd1: operand <= syndrome[0];
        5'd2: operand <= s1_squared;
        5'd3: operand <= syndrome[1];
        5'd4: operand <= s1_fourth;
        5'd5: operand <= syndrome[2];
        5'd6: operand <= square(syndrome[1]);
        5'd7: operand <= syndrome[3];
        5'd8: operand <= square(s1_fourth);
        5'd9: operand <= syndrome[4];
        5'd10: operand <= square(syndrome[2]);
        5'd11: operand <= syndrome[5];
        default: operand <= 8'h00;
      endcase
    end
  end

  // BERLEKAMP-MASSEY
  // Each round turns both rings once for the discrepancy and once more for the update,
  // reading coefficients at the heads and writing the new ones at the tails.
  assign product_head = multiply(locator[0], discrepancy_step ? operand : gamma);
  assign product_correction = multiply(discrepancy, correction[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_first <= '0;
      lag_second <= '0;
    end else begin
      lag_first <= grow ? locator[0] : correction[0];
      lag_second <= lag_first;
    end
  end

  logic locator_clock;
  logic correction_clock;

  bdu_clock_gate u_locator_gate (
    .clk     (clk),
    .enable  (start || discrepancy_step || update_step || (searching && !pass_end)),
    .test_en (test_en),
    .gclk    (locator_clock)
  );

  bdu_clock_gate u_correction_gate (
    .clk     (clk),
    .enable  (start || update_step),
    .test_en (test_en),
    .gclk    (correction_clock)
  );

  // Chien steps multiply coefficient j by alpha^j, 255 of them restore the locator
  always_ff @(posedge locator_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 7; j++) begin
        locator[j] <= '0;
      end
    end else if (start) begin
      locator[0] <= 8'h01;
      for (int j = 1; j < 7; j++) begin
        locator[j] <= '0;
      end
    end else if (searching) begin
      for (int j = 1; j < 7; j++) begin
        locator[j] <= multiply(locator[j], alpha_power(j));
      end
    end else begin
      for (int j = 0; j < 6; j++) begin
        locator[j] <= locator[j + 1];
      end
      locator[6] <= update_step ? (product_head ^ product_correction) : locator[0];
    end
  end

  always_ff @(posedge correction_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 7; j++) begin
        correction[j] <= '0;
      end
    end else if (start) begin
      correction[1] <= 8'h01;
      correction[0] <= '0;
      for (int j = 2; j < 7; j++) begin
        correction[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 6; j++) begin
        correction[j] <= correction[j + 1];
      end
      correction[6] <= (count[3:0] >= 4'd10) ? lag_second : 8'h00;
    end
  end

  // CHIEN SEARCH
  // Position s holds L(alpha^s), so c[s-6] is tested at s = 6 to 255
  always_comb begin
    locator_sum = locator[0];
    for (int j = 1; j < 7; j++) begin
      locator_sum = locator_sum ^ locator[j];
    end
  end

  assign root = (locator_sum == 8'h00);

  // CODEWORD
  // Bits enter at the top, and each search pass rotates the word once through bit 0
  logic word_clock;

  bdu_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (((state == COLLECT) && bit_valid) || (searching && (count >= 8'd6))),
    .test_en (test_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {(state == COLLECT) ? bit_value : (word[0] ^ root), word[249:1]};
    end
  end

  assign dec_word = word;

  // CANCELLER READ PORT
  logic [7:0] cw_address;
  logic [255:0] word_padded;

  assign word_padded = {6'b000000, word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_address <= '0;
      cw_bit <= 1'b0;
    end else begin
      cw_address <= cw_index;
      cw_bit <= word_padded[cw_address];
    end
  end

endmodule
