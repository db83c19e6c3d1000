// Yosys gates onto the spare cells' masters

module \$_NOT_ (input A, output Y);
  INVx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .Y(Y));
endmodule

module \$_NAND_ (input A, input B, output Y);
  NAND2x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_NOR_ (input A, input B, output Y);
  NOR2x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_XNOR_ (input A, input B, output Y);
  XNOR2x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

// Y = !((A & B) | C)
module \$_AOI3_ (input A, input B, input C, output Y);
  AOI21x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B(C), .Y(Y));
endmodule

// Y = !((A | B) & C)
module \$_OAI3_ (input A, input B, input C, output Y);
  OAI21x1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(A), .A2(B), .B(C), .Y(Y));
endmodule
