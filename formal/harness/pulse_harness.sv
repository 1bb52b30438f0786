// Toggle handshake properties

module pulse_harness #(
  parameter SPACING = 3,
  parameter DOOM_EDGES = 4,
  parameter DELIVER_EDGES = 4
) (
  input src_clk,
  input dst_clk,
  input src_rst_in,
  input dst_rst_in,
  input src_pulse_in,
  input pick
);

  // Domain resets as the shell makes them
  wire src_rst, dst_rst;

  reset_sync source_domain (.clk(src_clk), .rst_async(src_rst_in), .rst(src_rst));
  reset_sync destination_domain (.clk(dst_clk), .rst_async(dst_rst_in), .rst(dst_rst));

  reg src_pulse;

  always @(posedge src_clk)
    src_pulse <= src_pulse_in;

  wire dst_pulse;

  pulse_sync dut (
    .src_clk(src_clk), .src_rst(src_rst), .src_pulse(src_pulse),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_pulse(dst_pulse)
  );

  // Hold state of each side, the source clear and the destination's pending
  // reset, tied to the crossing's own signals
  wire src_held, dst_held, src_clear, dst_pending;

  // Count global steps from configuration
  reg [2:0] step = 0;

  always @($global_clock)
    if (step != 3'd7) step <= step + 3'd1;

  // Sample the previous global step
  reg src_clk_q = 0, dst_clk_q = 0, src_clk_qq = 0, dst_clk_qq = 0;
  reg src_pulse_q, dst_pulse_q, src_held_q, dst_held_q, src_rst_q, dst_rst_q;
  reg src_clear_q, dst_pending_q;

  always @($global_clock) begin
    src_clk_q   <= src_clk;
    dst_clk_q   <= dst_clk;
    src_clk_qq  <= src_clk_q;
    dst_clk_qq  <= dst_clk_q;
    src_pulse_q <= src_pulse;
    dst_pulse_q <= dst_pulse;
    src_held_q  <= src_held;
    dst_held_q  <= dst_held;
    src_rst_q   <= src_rst;
    dst_rst_q   <= dst_rst;
    src_clear_q   <= src_clear;
    dst_pending_q <= dst_pending;
  end

  wire src_edge = src_clk && !src_clk_q;
  wire dst_edge = dst_clk && !dst_clk_q;

  // Ignore the output until the first destination edge has loaded it
  reg dst_started = 0;

  always @($global_clock)
    if (dst_edge) dst_started <= 1'b1;

  // Start with both domains in reset and the clocks low
  always @(*) begin
    if (step == 0) assume (src_rst_in && dst_rst_in);
    if (step < 3) assume (!src_clk && !dst_clk);
  end

  // Keep each clock high for two steps, so a period spans three or more
  always @(*) begin
    if (src_clk_q && !src_clk_qq) assume (src_clk);
    if (dst_clk_q && !dst_clk_qq) assume (dst_clk);
  end

  // Count a pulse as delivered where the destination samples it out of reset
  wire accept  = src_edge && src_pulse_q && !src_held_q;
  wire deliver = dst_edge && dst_pulse_q && dst_started && !dst_rst && !dst_rst_q;
  wire reset_active = src_rst || dst_rst;

  // Space the pulses by SPACING destination edges
  reg [2:0] since_accept = 3'd7;

  always @($global_clock)
    if (accept)
      since_accept <= 0;
    else if (dst_edge && since_accept != 3'd7)
      since_accept <= since_accept + 3'd1;

  always @(*) if (accept) assume (since_accept >= SPACING);

  // Pulses still owed: doomed ones from before a reset, then clean ones.
  // A pulse is clean once the toggle has been cleared after the last reset.
  // A clear serves a destination reset only once that side's handshake is no
  // longer pending, because a clear from the previous handshake can still
  // arrive in the first edges after a new reset.
  reg [2:0] doom_age = 0;
  reg [2:0] doomed = 0, pending = 0;
  reg       src_stale_own = 0, src_stale_peer = 0, replayed = 0;

  wire src_cleared = src_edge && src_clear_q;
  wire src_stale = src_stale_own || src_stale_peer;

  wire       dead_accept = accept && (src_stale || step < 3);
  wire [2:0] doomed_deliver = doomed - (deliver && doomed != 0);
  wire [2:0] pending_deliver = pending - (deliver && doomed == 0 && pending != 0);
  wire [2:0] pending_accept = pending_deliver + (accept && !dead_accept);
  wire [2:0] doomed_reset = reset_active ? doomed_deliver + pending_accept : doomed_deliver;
  wire [2:0] pending_reset = reset_active ? 3'd0 : pending_accept;
  wire       cut_off = doomed_reset != 0 &&
                       (dst_rst || doom_age >= DOOM_EDGES);

  always @($global_clock) begin
    replayed  <= deliver && doomed == 0 && pending == 0;
    src_stale_own  <= src_rst || (src_stale_own && !src_cleared);
    src_stale_peer <= dst_rst || (src_stale_peer && !(src_cleared && !dst_pending_q));
    doomed  <= cut_off ? 3'd0 : doomed_reset;
    pending <= pending_reset;
    if (doomed_reset == 0)
      doom_age <= 0;
    else if (dst_edge && doom_age != 3'd7)
      doom_age <= doom_age + 3'd1;
  end

  // Follow one clean pulse chosen by the solver
  reg       tracking = 0, track_doomed;
  reg [2:0] position, track_age;

  always @($global_clock)
    if (!tracking) begin
      if (accept && !dead_accept && !reset_active && !cut_off && pick) begin
        tracking     <= 1'b1;
        position     <= doomed_deliver + pending_deliver;
        track_doomed <= 1'b0;
        track_age    <= 0;
      end
    end else begin
      if (deliver && position == 0)
        tracking <= 1'b0;
      else if (cut_off && (track_doomed || reset_active))
        tracking <= 1'b0;
      position <= position - (deliver && position != 0) - (cut_off ? doomed_reset : 3'd0);
      if (reset_active)
        track_doomed <= 1'b1;
      if (dst_edge && !dst_held_q && track_age != 3'd7)
        track_age <= track_age + 3'd1;
    end

  always @(*) if (step > 3) begin
    // No pulse replayed or lost
    assert (!replayed);
    if (tracking && !track_doomed)
      assert (track_age < DELIVER_EDGES);

    // Change the output only on a destination edge
    if (!dst_edge && !dst_rst)
      assert (dst_pulse == dst_pulse_q && dst_held == dst_held_q);
    if (!src_edge && !src_rst)
      assert (src_held == src_held_q);
  end

  // Reach the cases that the properties are about
  always @(*) if (step > 3) begin
    cover (deliver && doomed == 0 && pending == 1 && src_stale == 0 && !reset_active);
    cover (deliver && doomed != 0);
    cover (accept && since_accept == SPACING);
  end

endmodule
