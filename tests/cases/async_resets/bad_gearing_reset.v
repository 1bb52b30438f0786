// Gearing reset from a gate
// expect: ERROR net gear_rst from LUT4 gear_gate drives ODDRX1F RST of gearing

module bad_gearing_reset (
  input  wire clk,
  input  wire soft,
  input  wire d,
  output wire q
);

  wire lock, gear_rst;

  TRELLIS_FF lock_flop (.CLK(clk), .LSR(1'b0), .DI(d), .Q(lock));

  // Reset the gearing on a soft request or without lock
  LUT4 #(.INIT(16'hbbbb)) gear_gate (.A(soft), .B(lock), .C(1'b0), .D(1'b0), .Z(gear_rst));
  ODDRX1F gearing (.SCLK(clk), .RST(gear_rst), .D0(d), .D1(lock), .Q(q));

endmodule
