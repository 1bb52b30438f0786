// Crossing reset properties

module reset_harness #(
  parameter HOLD_EDGES = 3
) (
  input a_clk,
  input b_clk,
  input a_rst_in,
  input b_rst_in
);

  // Domain resets as the shell makes them, and each reported to the other
  wire a_rst, b_rst, a_rst_at_b, b_rst_at_a;

  reset_sync a_domain (.clk(a_clk), .rst_async(a_rst_in), .rst(a_rst));
  reset_sync b_domain (.clk(b_clk), .rst_async(b_rst_in), .rst(b_rst));

  sync_bit a_state (.clk(b_clk), .rst(b_rst), .d(a_rst), .q(a_rst_at_b));
  sync_bit b_state (.clk(a_clk), .rst(a_rst), .d(b_rst), .q(b_rst_at_a));

  // Both sides of one crossing
  wire a_req, a_ack, a_pending, a_held, a_clear;
  wire b_req, b_ack, b_pending, b_held, b_clear;

  crossing_reset a_side (
    .clk(a_clk), .rst(a_rst), .peer_req(b_req), .peer_ack(b_ack), .peer_pending(b_pending),
    .req(a_req), .ack(a_ack), .pending(a_pending), .held(a_held), .clear(a_clear)
  );

  crossing_reset b_side (
    .clk(b_clk), .rst(b_rst), .peer_req(a_req), .peer_ack(a_ack), .peer_pending(a_pending),
    .req(b_req), .ack(b_ack), .pending(b_pending), .held(b_held), .clear(b_clear)
  );

  // Internal state of both sides, tied to these wires by formal/run.py
  wire       a_tail, b_tail, a_pending_sync, b_pending_sync;
  wire [1:0] a_req_sync, b_req_sync, a_ack_sync, b_ack_sync;

  // Count global steps from configuration
  reg [2:0] step = 0;

  always @($global_clock)
    if (step != 3'd7) step <= step + 3'd1;

  // Sample the previous global step
  reg a_clk_q = 0, b_clk_q = 0, a_clk_qq = 0, b_clk_qq = 0;
  reg a_rst_q, b_rst_q;
  reg a_req_q, a_ack_q, a_pending_q, a_held_q, a_clear_q, b_rst_at_a_q;
  reg b_req_q, b_ack_q, b_pending_q, b_held_q, b_clear_q, a_rst_at_b_q;

  always @($global_clock) begin
    a_clk_q      <= a_clk;
    b_clk_q      <= b_clk;
    a_clk_qq     <= a_clk_q;
    b_clk_qq     <= b_clk_q;
    a_rst_q      <= a_rst;
    b_rst_q      <= b_rst;
    a_req_q      <= a_req;
    a_ack_q      <= a_ack;
    a_pending_q  <= a_pending;
    a_held_q     <= a_held;
    a_clear_q    <= a_clear;
    b_rst_at_a_q <= b_rst_at_a;
    b_req_q      <= b_req;
    b_ack_q      <= b_ack;
    b_pending_q  <= b_pending;
    b_held_q     <= b_held;
    b_clear_q    <= b_clear;
    a_rst_at_b_q <= a_rst_at_b;
  end

  wire a_edge = a_clk && !a_clk_q;
  wire b_edge = b_clk && !b_clk_q;

  // Start with both domains in reset and the clocks low
  always @(*) begin
    if (step == 0) assume (a_rst_in && b_rst_in);
    if (step < 3) assume (!a_clk && !b_clk);
  end

  // Keep each clock high for two steps, so a period spans three or more
  always @(*) begin
    if (a_clk_q && !a_clk_qq) assume (a_clk);
    if (b_clk_q && !b_clk_qq) assume (b_clk);
  end

  // Count each side's edges since the other side's reset, its pending
  // handshake and its request
  reg [2:0] b_edges_in_a_reset = 0, a_edges_in_b_reset = 0;
  reg [2:0] b_edges_in_a_pending = 0, a_edges_in_b_pending = 0;
  reg [2:0] b_edges_since_a_req = 0, a_edges_since_b_req = 0;

  always @($global_clock) begin
    if (!a_rst)
      b_edges_in_a_reset <= 0;
    else if (b_edge && b_edges_in_a_reset != 3'd7)
      b_edges_in_a_reset <= b_edges_in_a_reset + 3'd1;
    if (!b_rst)
      a_edges_in_b_reset <= 0;
    else if (a_edge && a_edges_in_b_reset != 3'd7)
      a_edges_in_b_reset <= a_edges_in_b_reset + 3'd1;

    if (!a_pending)
      b_edges_in_a_pending <= 0;
    else if (b_edge && b_edges_in_a_pending != 3'd7)
      b_edges_in_a_pending <= b_edges_in_a_pending + 3'd1;
    if (!b_pending)
      a_edges_in_b_pending <= 0;
    else if (a_edge && a_edges_in_b_pending != 3'd7)
      a_edges_in_b_pending <= a_edges_in_b_pending + 3'd1;

    if (!a_req && !a_pending)
      b_edges_since_a_req <= 0;
    else if (b_edge && b_edges_since_a_req != 3'd7)
      b_edges_since_a_req <= b_edges_since_a_req + 3'd1;
    if (!b_req && !b_pending)
      a_edges_since_b_req <= 0;
    else if (a_edge && a_edges_since_b_req != 3'd7)
      a_edges_since_b_req <= a_edges_since_b_req + 3'd1;
  end

  always @(*) if (step > 3) begin
    // Clear a side only while the other side is held
    if (a_clear) assert (b_held);
    if (b_clear) assert (a_held);

    // Change nothing in a running side between its own clock edges
    if (!a_edge && !a_rst)
      assert (a_req == a_req_q && a_ack == a_ack_q && a_pending == a_pending_q &&
              a_held == a_held_q && a_clear == a_clear_q && b_rst_at_a == b_rst_at_a_q);
    if (!b_edge && !b_rst)
      assert (b_req == b_req_q && b_ack == b_ack_q && b_pending == b_pending_q &&
              b_held == b_held_q && b_clear == b_clear_q && a_rst_at_b == a_rst_at_b_q);

    // Take the other side's request and pending flag through two own flops
    // or more, so the hold rises on the second own edge after them at the
    // earliest
    if (b_held && !b_held_q && !b_rst && !b_pending)
      assert (b_edge && b_edges_since_a_req >= 1);
    if (a_held && !a_held_q && !a_rst && !a_pending)
      assert (a_edge && a_edges_since_b_req >= 1);

    // Hold the running side within HOLD_EDGES of the other side's reset
    if (b_edges_in_a_reset >= HOLD_EDGES) assert (b_held);
    if (a_edges_in_b_reset >= HOLD_EDGES) assert (a_held);

    // Keep the running side held until the other side's handshake is done
    if (b_edges_in_a_pending >= HOLD_EDGES) assert (b_held);
    if (a_edges_in_b_pending >= HOLD_EDGES) assert (a_held);

    // Report the other side's reset within three own edges
    if (b_edges_in_a_reset >= 3 && !b_rst) assert (a_rst_at_b);
    if (a_edges_in_b_reset >= 3 && !a_rst) assert (b_rst_at_a);
  end

  // Invariants of the handshake, which the FIFO proof takes as given
  handshake_invariants invariants (
    .checking(step > 3), .a_edge(a_edge), .b_edge(b_edge), .a_rst(a_rst), .b_rst(b_rst),
    .a_pending(a_pending), .b_pending(b_pending), .a_req(a_req), .b_req(b_req),
    .a_tail(a_tail), .b_tail(b_tail), .a_held(a_held), .b_held(b_held),
    .a_req_sync(a_req_sync), .b_req_sync(b_req_sync), .a_ack_sync(a_ack_sync), .b_ack_sync(b_ack_sync),
    .a_pending_sync(a_pending_sync), .b_pending_sync(b_pending_sync)
  );

  // Reach the cases that the properties are about
  always @(*) if (step > 3) begin
    cover (!a_held && !b_held && !a_rst && !b_rst && a_rst_at_b == 0 && b_rst_at_a == 0);
    cover (a_rst && !b_rst && b_held && b_clear);
    cover (b_rst && !a_rst && a_held && a_clear);
  end

endmodule
