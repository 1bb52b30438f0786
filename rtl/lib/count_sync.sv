// Counter crossing

module count_sync #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  // Reset handshake between the sides
  logic src_req, src_ack, src_pending, src_clear, unused_src_held;
  logic dst_req, dst_ack, dst_held, dst_pending, unused_dst_clear;

  crossing_reset source_reset (
    .clk(src_clk), .rst(src_rst), .peer_req(dst_req), .peer_ack(dst_ack), .peer_pending(dst_pending),
    .req(src_req), .ack(src_ack), .pending(src_pending), .held(unused_src_held), .clear(src_clear)
  );

  crossing_reset destination_reset (
    .clk(dst_clk), .rst(dst_rst), .peer_req(src_req), .peer_ack(src_ack), .peer_pending(src_pending),
    .req(dst_req), .ack(dst_ack), .pending(dst_pending), .held(dst_held), .clear(unused_dst_clear)
  );

  // Follow the count in gray code. Freeze it through the own reset, when the
  // count may jump, until the destination is held.
  logic [WIDTH-1:0] count_gray;

  always_ff @(posedge src_clk)
    if (!src_pending || src_clear)
      count_gray <= src_count ^ (src_count >> 1);

  // Synchronize and convert back
  logic [WIDTH-1:0] gray_meta;
  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary;

  always_ff @(posedge dst_clk)
    if (dst_held) begin
      gray_meta <= '0;
      gray_sync <= '0;
    end else begin
      gray_meta <= count_gray;
      gray_sync <= gray_meta;
    end

  always_comb begin
    binary[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray_sync[i];
  end

  always_ff @(posedge dst_clk)
    if (dst_held) dst_count <= '0;
    else          dst_count <= binary;

endmodule
