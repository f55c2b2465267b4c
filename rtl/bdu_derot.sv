// Derotator of two samples a cycle by the phase of one frequency bin.
module bdu_derot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [5:0]  in_bin,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [19:0] out_data
);

  // TABLE
  // round(31 sin(2 pi i / 64)) for i from 0 to 16
  function automatic logic [4:0] quarter_sine(input logic [4:0] index);
    case (index)
      5'd0:    return 5'd0;
      5'd1:    return 5'd3;
      5'd2:    return 5'd6;
      5'd3:    return 5'd9;
      5'd4:    return 5'd12;
      5'd5:    return 5'd15;
      5'd6:    return 5'd17;
      5'd7:    return 5'd20;
      5'd8:    return 5'd22;
      5'd9:    return 5'd24;
      5'd10:   return 5'd26;
      5'd11:   return 5'd27;
      5'd12:   return 5'd29;
      5'd13:   return 5'd30;
      5'd14:   return 5'd30;
      default: return 5'd31;
    endcase
  endfunction

  function automatic logic signed [5:0] sine(input logic [5:0] index);
    logic [4:0] magnitude;
    if (index[4]) begin
      magnitude = quarter_sine(5'd16 - {1'b0, index[3:0]});
    end else begin
      magnitude = quarter_sine({1'b0, index[3:0]});
    end
    if (index[5]) begin
      return -$signed({1'b0, magnitude});
    end
    return $signed({1'b0, magnitude});
  endfunction

  // ROTATION
  // Round, shift by five and saturate to -16 and 15
  function automatic logic [4:0] scale(input logic signed [10:0] product);
    logic [5:0] shifted;
    shifted = 6'((product + 11'sd16) >>> 5);
    if (shifted[5] != shifted[4]) begin
      return {shifted[5], {4{~shifted[5]}}};
    end
    return shifted[4:0];
  endfunction

  // PHASE
  // Bin steps are multiples of 128, so the low seven bits of the 16-bit phase stay zero and only
  // its upper nine bits are kept.
  logic [8:0] step;
  logic [8:0] phase;
  logic [8:0] phase_even;
  logic [8:0] phase_odd;

  assign step = 9'(in_bin) - 9'd20;
  assign phase_even = in_first ? 9'd0 : phase;
  assign phase_odd = phase_even + step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 9'd0;
    end else if (clear) begin
      phase <= 9'd0;
    end else if (in_valid) begin
      phase <= phase_odd + step;
    end
  end

  // STAGE 1, TABLE LOOKUP
  logic               valid_1;
  logic               first_1;
  logic               last_1;
  logic [15:0]        samples_1;
  logic [1:0][5:0]    cosine_1;
  logic [1:0][5:0]    sine_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
    end else if (clear) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      first_1 <= in_valid & in_first;
      last_1 <= in_valid & in_last;
    end
  end

  // A bubble carries zero samples, which rotate to zero
  always_ff @(posedge clk) begin
    samples_1 <= in_valid ? in_data : 16'd0;
    cosine_1[0] <= sine(phase_even[8:3] + 6'd16);
    sine_1[0] <= sine(phase_even[8:3]);
    cosine_1[1] <= sine(phase_odd[8:3] + 6'd16);
    sine_1[1] <= sine(phase_odd[8:3]);
  end

  // STAGE 2, COMPLEX MULTIPLY
  logic [19:0] rotated;

  for (genvar j = 0; j < 2; j++) begin : g_sample
    logic signed [3:0]  in_phase;
    logic signed [3:0]  quadrature;
    logic signed [5:0]  cosine_value;
    logic signed [5:0]  sine_value;
    logic signed [10:0] real_product;
    logic signed [10:0] imag_product;

    assign in_phase = samples_1[8*j +: 4];
    assign quadrature = samples_1[8*j+4 +: 4];
    assign cosine_value = cosine_1[j];
    assign sine_value = sine_1[j];
    assign real_product = in_phase * cosine_value + quadrature * sine_value;
    assign imag_product = quadrature * cosine_value - in_phase * sine_value;
    assign rotated[10*j +: 5] = scale(real_product);
    assign rotated[10*j+5 +: 5] = scale(imag_product);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= valid_1;
      out_first <= first_1;
      out_last <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= rotated;
  end

endmodule
