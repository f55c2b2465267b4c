// Derotation and early, prompt and late despreading of four samples a cycle.
module bdu_track_despread (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [31:0]        in_samples,
  input  logic [23:0]        in_phase,
  input  logic [23:0]        in_freq,
  input  logic [3:0]         in_chip_i,
  input  logic [2:0]         in_chip_q,
  output logic               sum_valid,
  output logic signed [14:0] prompt_re,
  output logic signed [14:0] prompt_im,
  output logic signed [14:0] early_re,
  output logic signed [14:0] early_im,
  output logic signed [14:0] late_re,
  output logic signed [14:0] late_im
);

  // ANGLES
  logic [23:0] phase_1;
  logic [5:0]  top_2;
  logic [5:0]  top_3;
  logic [5:0]  angle [4];
  logic [31:0] angle_samples;
  logic [6:0]  chips_1;
  logic [2:0]  flags_1;

  assign phase_1 = in_phase + in_freq;
  assign top_2 = 6'((in_phase + {in_freq[22:0], 1'b0}) >> 18);
  assign top_3 = 6'((phase_1 + {in_freq[22:0], 1'b0}) >> 18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle[0] <= '0;
      angle[1] <= '0;
      angle[2] <= '0;
      angle[3] <= '0;
      angle_samples <= '0;
      chips_1 <= '0;
      flags_1 <= '0;
    end else begin
      angle[0] <= in_phase[23:18];
      angle[1] <= phase_1[23:18];
      angle[2] <= top_2;
      angle[3] <= top_3;
      angle_samples <= in_samples;
      chips_1 <= {in_chip_q, in_chip_i};
      flags_1 <= {in_valid & ~clear, in_first, in_last};
    end
  end

  // DEROTATION
  logic signed [4:0] rot_i [4];
  logic signed [4:0] rot_q [4];

  for (genvar t = 0; t < 4; t++) begin : g_rotate
    bdu_track_rotate u_rotate (
      .clk    (clk),
      .rst_n  (rst_n),
      .sample (angle_samples[8*t +: 8]),
      .angle  (angle[t]),
      .out_i  (rot_i[t]),
      .out_q  (rot_q[t])
    );
  end

  // Chips and flags wait for the two rotation stages
  logic [6:0] chips_2;
  logic [6:0] chips_3;
  logic [2:0] flags_2;
  logic [2:0] flags_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_2 <= '0;
      chips_3 <= '0;
      flags_2 <= '0;
      flags_3 <= '0;
    end else begin
      chips_2 <= chips_1;
      chips_3 <= chips_2;
      flags_2 <= flags_1 & {~clear, 2'b11};
      flags_3 <= flags_2 & {~clear, 2'b11};
    end
  end

  // CHIPS OF EACH REPLICA
  // I chips 2g-1 to 2g+2 sit in bits 0 to 3 and Q chips 2g to 2g+2 in bits 4 to 6
  logic [3:0] prompt_ci;
  logic [3:0] prompt_cq;
  logic [3:0] early_ci;
  logic [3:0] early_cq;
  logic [3:0] late_ci;
  logic [3:0] late_cq;

  assign prompt_ci = {chips_3[2], chips_3[2], chips_3[1], chips_3[1]};
  assign prompt_cq = {chips_3[6], chips_3[5], chips_3[5], chips_3[4]};
  assign early_ci = {chips_3[3], chips_3[2], chips_3[2], chips_3[1]};
  assign early_cq = {chips_3[6], chips_3[6], chips_3[5], chips_3[5]};
  assign late_ci = {chips_3[2], chips_3[1], chips_3[1], chips_3[0]};
  assign late_cq = {chips_3[5], chips_3[5], chips_3[4], chips_3[4]};

  // Sum of y conj(c) over the four samples
  function automatic logic signed [8:0] correlate_re(input logic [3:0] ci, input logic [3:0] cq,
                                                     input logic signed [4:0] yi [4],
                                                     input logic signed [4:0] yq [4]);
    logic signed [8:0] total;
    total = '0;
    for (int t = 0; t < 4; t++) begin
      total = total + (ci[t] ? -9'(yi[t]) : 9'(yi[t]));
      total = total + (cq[t] ? -9'(yq[t]) : 9'(yq[t]));
    end
    return total;
  endfunction

  function automatic logic signed [8:0] correlate_im(input logic [3:0] ci, input logic [3:0] cq,
                                                     input logic signed [4:0] yi [4],
                                                     input logic signed [4:0] yq [4]);
    logic signed [8:0] total;
    total = '0;
    for (int t = 0; t < 4; t++) begin
      total = total + (ci[t] ? -9'(yq[t]) : 9'(yq[t]));
      total = total + (cq[t] ? 9'(yi[t]) : -9'(yi[t]));
    end
    return total;
  endfunction

  logic signed [8:0] part [6];
  logic [2:0]        flags_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 6; r++)
        part[r] <= '0;
      flags_4 <= '0;
    end else begin
      part[0] <= correlate_re(prompt_ci, prompt_cq, rot_i, rot_q);
      part[1] <= correlate_im(prompt_ci, prompt_cq, rot_i, rot_q);
      part[2] <= correlate_re(early_ci, early_cq, rot_i, rot_q);
      part[3] <= correlate_im(early_ci, early_cq, rot_i, rot_q);
      part[4] <= correlate_re(late_ci, late_cq, rot_i, rot_q);
      part[5] <= correlate_im(late_ci, late_cq, rot_i, rot_q);
      flags_4 <= flags_3 & {~clear, 2'b11};
    end
  end

  // BIT SUMS
  logic signed [14:0] total [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 6; r++)
        total[r] <= '0;
      sum_valid <= 1'b0;
    end else begin
      if (flags_4[2]) begin
        for (int r = 0; r < 6; r++)
          total[r] <= (flags_4[1] ? 15'sd0 : total[r]) + 15'(part[r]);
      end
      sum_valid <= flags_4[2] & flags_4[0] & ~clear;
    end
  end

  assign prompt_re = total[0];
  assign prompt_im = total[1];
  assign early_re = total[2];
  assign early_im = total[3];
  assign late_re = total[4];
  assign late_im = total[5];

endmodule
