// Crossing reset handshake, one side

module crossing_reset (
  input  logic clk,
  input  logic rst,
  input  logic peer_req,
  input  logic peer_ack,
  input  logic peer_pending,
  output logic req,
  output logic ack,
  output logic pending,
  output logic held,
  output logic clear
);

  logic [1:0] req_sync;
  logic [1:0] ack_sync;
  logic       pending_sync;
  logic       ack_seen;
  logic       tail;
  logic       complete;

  // Start the handshake flops at zero at configuration. They take no reset,
  // because the own reset must not cut a handshake short.
  initial begin
    req_sync     = 2'b00;
    ack_sync     = 2'b00;
    pending_sync = 1'b0;
    tail         = 1'b0;
    req          = 1'b0;
  end

  // Synchronize the other side's request, acknowledge and pending reset
  always_ff @(posedge clk) begin
    req_sync     <= {req_sync[0], peer_req};
    ack_sync     <= {ack_sync[0], peer_ack};
    pending_sync <= peer_pending;
  end

  assign ack      = req_sync[1];
  assign ack_seen = ack_sync[1];

  // Remember the own reset until the other side has acknowledged it
  always_ff @(posedge clk or posedge rst)
    if (rst)                  pending <= 1'b1;
    else if (req && ack_seen) pending <= 1'b0;

  // Keep the request low after a handshake until the other side has seen it
  // low, then raise it again. Raising it at once could leave the other
  // side's acknowledge high from the old handshake and end the new one early.
  assign complete = req && ack_seen && !rst;

  always_ff @(posedge clk)
    if (complete)       tail <= 1'b1;
    else if (!ack_seen) tail <= 1'b0;

  // Raise the request on the own clock, one edge after the pending flag.
  // While the own clock is stopped the pending flag alone holds the other
  // side. A reset asserted at the edge that ends a handshake can reach the
  // request and the tail differently, so the request also waits for the
  // acknowledge to fall and never starts on the old one.
  always_ff @(posedge clk)
    if (complete)                           req <= 1'b0;
    else if (pending && !tail && !ack_seen) req <= 1'b1;

  // Hold this side, and clear its state only while the other side is held.
  // The hold is kept in its own register, loaded with the next state of the
  // four flops it stands for, so that it is exactly their OR without a LUT
  // in front of the readers that fan out from it.
  // The other side's pending flag enters through one flop, with the hold as
  // its second stage. A reset there that lands in the tail of the last
  // handshake cannot raise its request until the tail ends, and this side
  // must not run on meanwhile, or the late request clears its new words.
  always_ff @(posedge clk or posedge rst)
    if (rst) held <= 1'b1;
    else     held <= (pending && !(req && ack_seen))
                     || (!complete && (req || (pending && !tail)))
                     || ack_sync[0] || req_sync[0] || pending_sync;

  assign clear = ack || (req && ack_seen);

endmodule
