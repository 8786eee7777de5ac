// One bit of the revision field of ID (bits 7:0), from a tie-cell pair of its own.
// Both cells are always present; the bit's value is which of the two outputs the read logic is
// connected to. Synthesis sees the cells as black boxes, so it cannot fold the constant into the read
// multiplexer, and a change made with metal and vias only can move the connection from one cell's
// output to the other's (Physical design, "Spare cells and the revision field").
module revision_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *) sg13g2_tiehi u_high (.L_HI(high));
  (* keep *) sg13g2_tielo u_low (.L_LO(low));

  assign value = VALUE ? high : low;

endmodule
