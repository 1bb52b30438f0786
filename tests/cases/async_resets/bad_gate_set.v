// Request set through a gate
// expect: ERROR net request_set from LUT4 request_gate drives TRELLIS_FF LSR of request

module bad_gate_set (
  input  wire clk,
  input  wire rst_pin,
  input  wire ack,
  output wire req
);

  wire rst, tail, request_set;

  TRELLIS_FF #(.SRMODE("ASYNC"), .REGSET("SET")) reset_flop (.CLK(clk), .LSR(rst_pin), .DI(1'b0), .Q(rst));
  TRELLIS_FF tail_flop (.CLK(clk), .LSR(1'b0), .DI(ack), .Q(tail));

  // Set the request with the reset outside the tail, as rst && !tail
  LUT4 #(.INIT(16'h0002)) request_gate (.A(rst), .B(tail), .C(1'b0), .D(1'b0), .Z(request_set));
  TRELLIS_FF #(.SRMODE("ASYNC"), .REGSET("SET")) request (.CLK(clk), .LSR(request_set), .DI(ack), .Q(req));

endmodule
