// An OR kept ahead of a register's D pin, with its second input on a tie-low cell of its own. A later
// change made with metal and vias only moves that input to a new term, so that it adds no gate to the
// register's path (Physical design, "Spare cells and the revision field").
module metal_hook (
  input  logic a,
  output logic y
);

  logic low;

  (* keep *) sg13g2_tielo u_low (.L_LO(low));
  (* keep *) sg13g2_or2_1 u_or (.A(a), .B(low), .X(y));

endmodule
