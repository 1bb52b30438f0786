// TRELLIS_IO behavioural model

`timescale 1ns / 1ps

// An open T is pulled low with a tri0 input. The Yosys model tests T
// against 1'bz for this, and the netlist build then rejects T as a tristate.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tri0 I,
  input  tri0 T,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire O
);

  /* verilator lint_off WIDTHEXPAND */
  if (DIR == "INPUT") begin : g_input
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'bx;
  end else if (DIR == "BIDIR") begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : g_unknown
    $error("TRELLIS_IO: unknown DIR %s", DIR);
  end
  /* verilator lint_on WIDTHEXPAND */

endmodule
