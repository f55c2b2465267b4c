// Frequency, phase and chip-timing loop updates and decisions at each bit end.
module bdu_track_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic               sum_valid,
  input  logic signed [14:0] prompt_re,
  input  logic signed [14:0] prompt_im,
  input  logic signed [14:0] early_re,
  input  logic signed [14:0] early_im,
  input  logic signed [14:0] late_re,
  input  logic signed [14:0] late_im,
  output logic               upd_valid,
  input  logic               upd_take,
  output logic signed [24:0] upd_phase,
  output logic signed [15:0] upd_freq,
  output logic               upd_early,
  output logic               upd_late,
  output logic               bit_valid,
  output logic               bit_value,
  output logic               amp_valid,
  output logic [7:0]         amp_value,
  output logic [4:0]         amp_segment,
  output logic               last_bit
);

  function automatic logic [14:0] magnitude(input logic signed [14:0] value);
    return value[14] ? 15'(-value) : 15'(value);
  endfunction

  // BIT SUMS
  logic               busy;
  logic [4:0]         step;
  logic [8:0]         bit_count;
  logic [8:0]         bit_index;
  logic signed [14:0] cur_re;
  logic signed [14:0] cur_im;
  logic signed [14:0] prev_re;
  logic signed [14:0] prev_im;
  logic [15:0]        mag_early;
  logic [15:0]        mag_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      bit_index <= '0;
      cur_re <= '0;
      cur_im <= '0;
      prev_re <= '0;
      prev_im <= '0;
      mag_early <= '0;
      mag_late <= '0;
    end else if (clear || start) begin
      bit_count <= '0;
      cur_re <= '0;
      cur_im <= '0;
    end else if (sum_valid) begin
      bit_count <= bit_count + 9'd1;
      bit_index <= bit_count;
      cur_re <= prompt_re;
      cur_im <= prompt_im;
      prev_re <= cur_re;
      prev_im <= cur_im;
      mag_early <= 16'(magnitude(early_re)) + 16'(magnitude(early_im));
      mag_late <= 16'(magnitude(late_re)) + 16'(magnitude(late_im));
    end
  end

  // SEQUENCE
  // Step 0 closes the bit, steps 1 to 13 divide for the phase error, steps 1 to 15 form
  // P_j conj(P_(j-1)), steps 17 to 29 divide for the frequency error, step 30 updates. The chip
  // timing adds at step 0 and tests at step 1.
  logic first_step;
  logic last_step;

  assign first_step = busy && (step == 5'd0);
  assign last_step = busy && (step == 5'd30);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (clear || start) begin
      busy <= 1'b0;
      step <= '0;
    end else if (sum_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= !last_step;
      step <= step + 5'd1;
    end
  end

  // BIT CLASSES
  logic in_message;
  logic decided;
  logic polarity_check;
  logic phase_on;
  logic freq_on;
  logic move_check;
  logic [3:0] bit_in_segment;

  assign bit_in_segment = bit_index[3:0];
  assign in_message = bit_index >= 9'd50;
  assign decided = bit_index >= 9'd49;
  assign polarity_check = bit_index == 9'd48;
  assign phase_on = bit_index != 9'd0;
  assign freq_on = phase_on && !in_message;
  assign move_check = (bit_in_segment == 4'd14) && (bit_index <= 9'd286);

  // DECISIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      last_bit <= 1'b0;
    end else begin
      bit_valid <= first_step && in_message && !clear;
      last_bit <= first_step && (bit_index == 9'd299) && !clear;
      if (first_step && in_message)
        bit_value <= cur_re[14];
    end
  end

  // AMPLITUDE
  logic [16:0] amp_sum;
  logic [16:0] amp_next;

  assign amp_next = ((bit_in_segment == 4'd0) ? 17'd0 : amp_sum) + 17'(magnitude(cur_re));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_sum <= '0;
      amp_valid <= 1'b0;
      amp_value <= '0;
      amp_segment <= '0;
    end else begin
      amp_valid <= first_step && (bit_in_segment == 4'd7) && !clear;
      if (first_step && !bit_in_segment[3]) begin
        amp_sum <= amp_next;
        amp_value <= amp_next[16] ? 8'd255 : amp_next[15:8];
        amp_segment <= bit_index[8:4];
      end
    end
  end

  // CHIP TIMING
  logic signed [19:0] timing_sum;
  logic signed [19:0] timing_total;
  logic               timing_test;
  logic               timing_high;
  logic               timing_low;
  logic               move_early;
  logic               move_late;

  assign timing_test = busy && (step == 5'd1);
  assign timing_high = timing_total >= 20'sd8192;
  assign timing_low = timing_total <= -20'sd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_sum <= '0;
      timing_total <= '0;
      move_early <= 1'b0;
      move_late <= 1'b0;
    end else if (clear || start) begin
      timing_sum <= '0;
      timing_total <= '0;
      move_early <= 1'b0;
      move_late <= 1'b0;
    end else if (first_step) begin
      timing_total <= timing_sum + 20'(mag_early) - 20'(mag_late);
    end else if (timing_test) begin
      move_early <= move_check && timing_high;
      move_late <= move_check && timing_low;
      if (move_check && (timing_high || timing_low))
        timing_sum <= '0;
      else
        timing_sum <= timing_total;
    end
  end

  // PRODUCT P_j conj(P_(j-1)), one bit of the previous sum a step
  logic signed [17:0] prod_re_hi;
  logic signed [17:0] prod_im_hi;
  logic [14:0]        prod_re_lo;
  logic [14:0]        prod_im_lo;
  logic [14:0]        mult_re;
  logic [14:0]        mult_im;
  logic signed [15:0] term_re;
  logic signed [15:0] term_im;
  logic signed [17:0] acc_re;
  logic signed [17:0] acc_im;
  logic               mult_run;
  logic               mult_sign;

  assign mult_run = busy && (step >= 5'd1) && (step <= 5'd15);
  assign mult_sign = step == 5'd15;

  always_comb begin
    term_re = (mult_re[0] ? 16'(cur_re) : 16'sd0) + (mult_im[0] ? 16'(cur_im) : 16'sd0);
    term_im = (mult_re[0] ? 16'(cur_im) : 16'sd0) - (mult_im[0] ? 16'(cur_re) : 16'sd0);
    if (mult_sign) begin
      term_re = -term_re;
      term_im = -term_im;
    end
    acc_re = prod_re_hi + 18'(term_re);
    acc_im = prod_im_hi + 18'(term_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_re_hi <= '0;
      prod_im_hi <= '0;
      prod_re_lo <= '0;
      prod_im_lo <= '0;
      mult_re <= '0;
      mult_im <= '0;
    end else if (first_step) begin
      prod_re_hi <= '0;
      prod_im_hi <= '0;
      mult_re <= prev_re;
      mult_im <= prev_im;
    end else if (mult_run) begin
      prod_re_hi <= acc_re >>> 1;
      prod_im_hi <= acc_im >>> 1;
      prod_re_lo <= {acc_re[0], prod_re_lo[14:1]};
      prod_im_lo <= {acc_im[0], prod_im_lo[14:1]};
      mult_re <= mult_re >> 1;
      mult_im <= mult_im >> 1;
    end
  end

  logic signed [28:0] z_re;
  logic signed [28:0] z_im;
  logic [28:0]        z_mag_re;
  logic [28:0]        z_mag_im;

  assign z_re = {prod_re_hi[13:0], prod_re_lo};
  assign z_im = {prod_im_hi[13:0], prod_im_lo};
  assign z_mag_re = z_re[28] ? 29'(-z_re) : 29'(z_re);
  assign z_mag_im = z_im[28] ? 29'(-z_im) : 29'(z_im);

  // DIVISION 4096 a / d for a <= d, one quotient bit a step
  logic [29:0] rem;
  logic [28:0] den;
  logic [12:0] quo;
  logic [30:0] diff;
  logic        div_run;

  assign diff = {1'b0, rem} - {2'b00, den};
  assign div_run = busy && (((step >= 5'd1) && (step <= 5'd13)) ||
                            ((step >= 5'd17) && (step <= 5'd29)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem <= '0;
      den <= '0;
      quo <= '0;
    end else if (first_step) begin
      rem <= 30'(magnitude(cur_im));
      den <= 29'(magnitude(cur_re)) + 29'(magnitude(cur_im));
    end else if (busy && (step == 5'd16)) begin
      rem <= 30'(z_mag_im);
      den <= z_mag_re + z_mag_im;
    end else if (div_run) begin
      rem <= 30'((diff[30] ? rem : diff[29:0]) << 1);
      quo <= {quo[11:0], ~diff[30]};
    end
  end

  // ERRORS
  logic               phase_neg;
  logic signed [13:0] phase_error;
  logic signed [13:0] freq_error;
  logic               freq_neg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_neg <= 1'b0;
      phase_error <= '0;
    end else if (clear || start) begin
      phase_error <= '0;
    end else if (first_step) begin
      phase_neg <= cur_im[14] ^ (decided & cur_re[14]);
    end else if (busy && (step == 5'd14)) begin
      if (!phase_on || (den == 29'd0))
        phase_error <= '0;
      else
        phase_error <= phase_neg ? -$signed({1'b0, quo}) : $signed({1'b0, quo});
    end
  end

  assign freq_neg = z_im[28];

  // Phase errors of the two previous bits; the older one was applied between P_(j-1) and P_j
  logic signed [13:0] phase_error_1;
  logic signed [13:0] phase_error_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error_1 <= '0;
      phase_error_2 <= '0;
    end else if (clear || start) begin
      phase_error_1 <= '0;
      phase_error_2 <= '0;
    end else if (first_step) begin
      phase_error_1 <= phase_error;
      phase_error_2 <= phase_error_1;
    end
  end

  // The step of 256 e_p turned P_j by about (pi / 8) e_p in the units of e_f, which the
  // frequency error gets back so that the two loops do not work against each other.
  logic signed [14:0] freq_raw;

  always_comb begin
    if (den == 29'd0)
      freq_raw = '0;
    else
      freq_raw = freq_neg ? -$signed({2'b00, quo}) : $signed({2'b00, quo});
    if (freq_on)
      freq_error = 14'(freq_raw + 15'(phase_error_2 >>> 1) - 15'(phase_error_2 >>> 3));
    else
      freq_error = '0;
  end

  // A preamble locked at half a turn is turned over before the message
  logic flip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flip <= 1'b0;
    else if (first_step)
      flip <= polarity_check && cur_re[14];
  end

  // UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_phase <= '0;
      upd_freq <= '0;
      upd_early <= 1'b0;
      upd_late <= 1'b0;
    end else if (clear || start) begin
      upd_valid <= 1'b0;
    end else if (last_step) begin
      upd_valid <= 1'b1;
      upd_phase <= {1'b0, flip, 23'd0} + 25'($signed({phase_error, 8'd0}));
      upd_freq <= {freq_error[13], freq_error, 1'b0} + 16'(phase_error >>> 3);
      upd_early <= move_early;
      upd_late <= move_late;
    end else if (upd_take) begin
      upd_valid <= 1'b0;
    end
  end

endmodule
