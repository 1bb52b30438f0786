// Asynchronous reset left undriven
// expect: ERROR undriven net floating drives TRELLIS_FF LSR of flop

module bad_undriven (
  input  wire clk,
  input  wire d,
  output wire q
);

  wire floating;

  TRELLIS_FF #(.SRMODE("ASYNC")) flop (.CLK(clk), .LSR(floating), .DI(d), .Q(q));

endmodule
