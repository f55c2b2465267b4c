// One end of the registered link across strip M.
module bdu_link #(
  parameter int OUT_CONTROL = 1,
  parameter int OUT_DATA    = 1,
  parameter int IN_CONTROL  = 1,
  parameter int IN_DATA     = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [OUT_CONTROL-1:0] out_control_d,
  input  logic [OUT_DATA-1:0]    out_data_d,
  output logic [OUT_CONTROL-1:0] out_control_q,
  output logic [OUT_DATA-1:0]    out_data_q,

  input  logic [IN_CONTROL-1:0]  in_control_d,
  input  logic [IN_DATA-1:0]     in_data_d,
  output logic [IN_CONTROL-1:0]  in_control_q,
  output logic [IN_DATA-1:0]     in_data_q
);

  // LAUNCH AND CAPTURE OF CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_control_q <= '0;
      in_control_q <= '0;
    end else begin
      out_control_q <= out_control_d;
      in_control_q <= in_control_d;
    end
  end

  // LAUNCH AND CAPTURE OF DATA
  always_ff @(posedge clk) begin
    out_data_q <= out_data_d;
    in_data_q <= in_data_d;
  end

endmodule
