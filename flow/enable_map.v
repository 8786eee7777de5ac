(* techmap_celltype = "$_DFFE_PN0P_" *)
module enable_flop (input C, D, E, R, output Q);
  wire next;
  sg13g2_mux2_1 enable (.A0(Q), .A1(D), .S(E), .X(next));
  \$_DFF_PN0_ _TECHMAP_REPLACE_ (.C(C), .D(next), .R(R), .Q(Q));
endmodule
