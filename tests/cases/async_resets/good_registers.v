// Registers driving every asynchronous reset

module good_registers (
  input  wire clk,
  input  wire rst_pin,
  input  wire d,
  output wire q
);

  wire rst_in, rst_meta, rst, hold, tail, next, sync_clear;

  // Reset pin through its pad buffer into a synchronizer
  TRELLIS_IO #(.DIR("INPUT")) pad (.B(rst_pin), .O(rst_in));

  TRELLIS_FF #(.SRMODE("ASYNC"), .REGSET("SET")) stage0 (.CLK(clk), .LSR(rst_in), .DI(1'b0), .Q(rst_meta));
  TRELLIS_FF #(.SRMODE("ASYNC"), .REGSET("SET")) stage1 (.CLK(clk), .LSR(rst_in), .DI(rst_meta), .Q(rst));

  // Flop set by the synchronized reset
  TRELLIS_FF #(.SRMODE("ASYNC"), .REGSET("SET")) held (.CLK(clk), .LSR(rst), .DI(d), .Q(hold));

  // Synchronous reset from a gate, which the check leaves alone
  LUT4 #(.INIT(16'h0022)) clear_gate (.A(hold), .B(tail), .C(1'b0), .D(1'b0), .Z(sync_clear));
  TRELLIS_FF #(.SRMODE("LSR_OVER_CE")) tail_flop (.CLK(clk), .LSR(sync_clear), .DI(d), .Q(tail));

  // Output gearing reset from a flop, and a flop without reset
  ODDRX1F gearing (.SCLK(clk), .RST(rst), .D0(tail), .D1(hold), .Q(next));
  TRELLIS_FF plain (.CLK(clk), .LSR(1'b0), .DI(next), .Q(q));

endmodule
