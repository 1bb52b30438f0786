// Reset handshake invariants

// The reset harness proves these over both sides of one crossing, and the
// FIFO harness assumes them (ASSUME set), since its handshake is the same
// pair of modules driven the same way.
module handshake_invariants #(
  parameter ASSUME = 0
) (
  input       checking,
  input       a_edge,
  input       b_edge,
  input       a_rst,
  input       b_rst,
  input       a_pending,
  input       b_pending,
  input       a_req,
  input       b_req,
  input       a_tail,
  input       b_tail,
  input       a_held,
  input       b_held,
  input [1:0] a_req_sync,
  input [1:0] b_req_sync,
  input [1:0] a_ack_sync,
  input [1:0] b_ack_sync,
  input       a_pending_sync,
  input       b_pending_sync
);

  // Remember the pending flag each side sampled before its last edge, which
  // is the second stage of its synchronizer inside the hold register
  reg  a_pending_sync_q = 0, b_pending_sync_q = 0, a_pending_seen_q = 0, b_pending_seen_q = 0;
  wire a_pending_seen = a_edge ? a_pending_sync_q : a_pending_seen_q;
  wire b_pending_seen = b_edge ? b_pending_sync_q : b_pending_seen_q;

  always @($global_clock) begin
    a_pending_sync_q <= a_pending_sync;
    b_pending_sync_q <= b_pending_sync;
    a_pending_seen_q <= a_pending_seen;
    b_pending_seen_q <= b_pending_seen;
  end

  // Mark a pending flag that an own edge has seen outside the tail, after
  // which the request is up or the tail of its completed handshake runs
  reg  a_pending_q = 0, b_pending_q = 0, a_tail_q = 0, b_tail_q = 0, a_armed_q = 0, b_armed_q = 0;
  wire a_armed = a_pending && (a_edge ? a_pending_q && !a_tail_q : a_armed_q);
  wire b_armed = b_pending && (b_edge ? b_pending_q && !b_tail_q : b_armed_q);

  always @($global_clock) begin
    a_pending_q <= a_pending;
    b_pending_q <= b_pending;
    a_tail_q    <= a_tail;
    b_tail_q    <= b_tail;
    a_armed_q   <= a_armed;
    b_armed_q   <= b_armed;
  end

  // Each request travels to the other side and back as acknowledge, one
  // wave at a time
  wire [4:0] a_wave = {a_req, b_req_sync[0], b_req_sync[1], a_ack_sync[0], a_ack_sync[1]};
  wire [4:0] b_wave = {b_req, a_req_sync[0], a_req_sync[1], b_ack_sync[0], b_ack_sync[1]};

  function one_step(input [4:0] wave);
    one_step = wave == 5'b00000 || wave == 5'b11111 ||
               wave == 5'b10000 || wave == 5'b11000 || wave == 5'b11100 || wave == 5'b11110 ||
               wave == 5'b01111 || wave == 5'b00111 || wave == 5'b00011 || wave == 5'b00001;
  endfunction

  wire a_ok = one_step(a_wave) &&
              (!a_tail || !a_req) &&
              (a_tail || a_req || a_wave == 5'b00000) &&
              (!a_req || a_pending) &&
              (!a_rst || a_pending) &&
              (!a_armed || a_req || a_tail) &&
              (!a_tail || !a_wave[4]) &&
              a_held == (a_rst || a_pending || a_req || a_ack_sync[1] || a_req_sync[1] || a_pending_seen);
  wire b_ok = one_step(b_wave) &&
              (!b_tail || !b_req) &&
              (b_tail || b_req || b_wave == 5'b00000) &&
              (!b_req || b_pending) &&
              (!b_rst || b_pending) &&
              (!b_armed || b_req || b_tail) &&
              (!b_tail || !b_wave[4]) &&
              b_held == (b_rst || b_pending || b_req || b_ack_sync[1] || b_req_sync[1] || b_pending_seen);

  generate if (ASSUME) begin : g_assume
    always @(*) if (checking) assume (a_ok && b_ok);
  end else begin : g_assert
    always @(*) if (checking) assert (a_ok && b_ok);
  end endgenerate

endmodule
