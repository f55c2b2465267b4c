// Row and bank of a ring word address.
module bdu_word_split (
  input  logic [14:0] word,
  output logic [10:0] row,
  output logic [3:0]  bank
);

  // Word div 4 is below 6,144, so its top two bits are already below 3
  logic [12:0] quad;
  logic [1:0]  rest;
  logic [2:0]  partial;

  assign quad = word[14:2];

  always_comb begin
    rest = quad[12:11];
    partial = 3'd0;
    for (int i = 10; i >= 0; i--) begin
      partial = {rest, quad[i]};
      row[i] = partial >= 3'd3;
      rest = 2'(row[i] ? partial - 3'd3 : partial);
    end
  end

  assign bank = {rest, word[1:0]};

endmodule
