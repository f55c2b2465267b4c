// Derotation of one sample by a table angle, rounded and saturated to five bits.
module bdu_track_rotate (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        sample,
  input  logic [5:0]        angle,
  output logic signed [4:0] out_i,
  output logic signed [4:0] out_q
);

  // Quarter wave of round(31 cos(2 pi k / 64)), k = 0 to 16
  function automatic logic [4:0] quarter(input logic [4:0] k);
    case (k)
      5'd0:    return 5'd31;
      5'd1:    return 5'd31;
      5'd2:    return 5'd30;
      5'd3:    return 5'd30;
      5'd4:    return 5'd29;
      5'd5:    return 5'd27;
      5'd6:    return 5'd26;
      5'd7:    return 5'd24;
      5'd8:    return 5'd22;
      5'd9:    return 5'd20;
      5'd10:   return 5'd17;
      5'd11:   return 5'd15;
      5'd12:   return 5'd12;
      5'd13:   return 5'd9;
      5'd14:   return 5'd6;
      5'd15:   return 5'd3;
      default: return 5'd0;
    endcase
  endfunction

  // TABLE
  logic [4:0]        near;
  logic [4:0]        far;
  logic signed [6:0] cosine;
  logic signed [6:0] sine;

  assign near = quarter({1'b0, angle[3:0]});
  assign far = quarter(5'd16 - {1'b0, angle[3:0]});

  always_comb begin
    case (angle[5:4])
      2'd0: begin
        cosine = $signed({2'b00, near});
        sine = $signed({2'b00, far});
      end
      2'd1: begin
        cosine = -$signed({2'b00, far});
        sine = $signed({2'b00, near});
      end
      2'd2: begin
        cosine = -$signed({2'b00, near});
        sine = -$signed({2'b00, far});
      end
      default: begin
        cosine = $signed({2'b00, far});
        sine = -$signed({2'b00, near});
      end
    endcase
  end

  // PRODUCTS
  logic signed [3:0]  in_i;
  logic signed [3:0]  in_q;
  logic signed [10:0] prod_i;
  logic signed [10:0] prod_q;

  assign in_i = $signed(sample[3:0]);
  assign in_q = $signed(sample[7:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_i <= '0;
      prod_q <= '0;
    end else begin
      prod_i <= 11'(in_i * cosine) + 11'(in_q * sine);
      prod_q <= 11'(in_q * cosine) - 11'(in_i * sine);
    end
  end

  // ROUND AND SATURATE
  function automatic logic signed [4:0] scale(input logic signed [10:0] value);
    logic signed [10:0] rounded;
    rounded = (value + 11'sd16) >>> 5;
    if (rounded > 11'sd15)
      return 5'sd15;
    else if (rounded < -11'sd16)
      return -5'sd16;
    else
      return rounded[4:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= scale(prod_i);
      out_q <= scale(prod_q);
    end
  end

endmodule
