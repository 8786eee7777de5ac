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

// A read register's kept AND-OR: the register's value ORed with two read strobes, each ANDed with an
// input on a tie-low cell of its own. A later change in metal moves those two inputs to the new read
// values, so that the strobes' path from the AHB inputs stays within the base's own cells.
module metal_read_hook (
  input  logic a,
  input  logic select_0,
  input  logic select_1,
  output logic y
);

  logic low_0;
  logic low_1;
  logic y_n;

  (* keep *) sg13g2_tielo u_low_0 (.L_LO(low_0));
  (* keep *) sg13g2_tielo u_low_1 (.L_LO(low_1));
  (* keep *) sg13g2_a221oi_1 u_aoi (.A1(select_0), .A2(low_0), .B1(select_1), .B2(low_1), .C1(a), .Y(y_n));
  (* keep *) sg13g2_inv_1 u_inv (.A(y_n), .Y(y));

endmodule
