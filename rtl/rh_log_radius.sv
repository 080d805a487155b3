module rh_log_radius (
  input  logic [12:0] square,
  output logic [6:0]  radius
);

  logic [15:0] extended;
  logic [3:0]  exponent;

  assign extended = {square, 3'b000};

  // leading one
  always_comb begin
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 13; bit_index++) begin
      if (square[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
  end

  // three bits below the leading one
  assign radius = {exponent, extended[exponent +: 3]};

endmodule
