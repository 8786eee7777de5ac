module booth_encoder (
  input  logic [2:0] bits,
  output logic       one,
  output logic       two,
  output logic       negative
);

  // digit = -2*bits[2] + bits[1] + bits[0]
  assign one = bits[1] ^ bits[0];
  assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);

  // digit 0 from 3'b111 stays negative, its inverted zero row and the added one cancel
  assign negative = bits[2];

endmodule
