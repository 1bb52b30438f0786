// Primitive that the check does not know
// expect: cell types not known to this check: MULT18X18D

module bad_unknown_cell (
  input  wire clk,
  input  wire d,
  output wire q
);

  wire product;

  TRELLIS_FF flop (.CLK(clk), .LSR(1'b0), .DI(d), .Q(q));
  MULT18X18D multiplier (.CLK0(clk), .RST0(d), .A0(d), .B0(q), .P0(product));

endmodule
