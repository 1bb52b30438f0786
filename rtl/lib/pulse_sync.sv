// Pulse crossing

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // Reset handshake between the sides
  logic src_req, src_ack, src_held, src_clear, src_pending;
  logic dst_req, dst_ack, dst_held, unused_dst_clear, dst_pending;

  crossing_reset source_reset (
    .clk(src_clk), .rst(src_rst), .peer_req(dst_req), .peer_ack(dst_ack), .peer_pending(dst_pending),
    .req(src_req), .ack(src_ack), .pending(src_pending), .held(src_held), .clear(src_clear)
  );

  crossing_reset destination_reset (
    .clk(dst_clk), .rst(dst_rst), .peer_req(src_req), .peer_ack(src_ack), .peer_pending(src_pending),
    .req(dst_req), .ack(dst_ack), .pending(dst_pending), .held(dst_held), .clear(unused_dst_clear)
  );

  // Toggle on every accepted pulse
  logic toggle;

  always_ff @(posedge src_clk)
    if (src_clear)                  toggle <= 1'b0;
    else if (src_pulse && !src_held) toggle <= !toggle;

  // Synchronize and detect each change
  logic [2:0] toggle_sync;

  always_ff @(posedge dst_clk)
    if (dst_held) toggle_sync <= 3'b000;
    else          toggle_sync <= {toggle_sync[1:0], toggle};

  assign dst_pulse = toggle_sync[2] ^ toggle_sync[1];

endmodule
