// Gray count crossing properties

module count_harness #(
  parameter SETTLE_EDGES = 4
) (
  input       src_clk,
  input       dst_clk,
  input       src_rst_in,
  input       dst_rst_in,
  input [2:0] next_count
);

  localparam WIDTH = 3;

  // Domain resets as the shell makes them
  wire src_rst, dst_rst;

  reset_sync source_domain (.clk(src_clk), .rst_async(src_rst_in), .rst(src_rst));
  reset_sync destination_domain (.clk(dst_clk), .rst_async(dst_rst_in), .rst(dst_rst));

  // Source counter, cleared by its domain reset as the egress word count is
  reg [WIDTH-1:0] src_count;

  always @(posedge src_clk or posedge src_rst)
    if (src_rst) src_count <= 0;
    else         src_count <= next_count;

  wire [WIDTH-1:0] dst_count;

  count_sync dut (
    .src_clk(src_clk), .src_rst(src_rst), .src_count(src_count),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_count(dst_count)
  );

  // Hold state of each side, tied to the crossing's own held outputs
  wire dst_held;

  // Count global steps from configuration
  reg [2:0] step = 0;

  always @($global_clock)
    if (step != 3'd7) step <= step + 3'd1;

  // Sample the previous global step
  reg             src_clk_q = 0, dst_clk_q = 0, src_clk_qq = 0, dst_clk_qq = 0;
  reg             src_rst_q, dst_rst_q, dst_held_q;
  reg [WIDTH-1:0] dst_count_q, src_count_q;

  always @($global_clock) begin
    src_clk_q   <= src_clk;
    dst_clk_q   <= dst_clk;
    src_clk_qq  <= src_clk_q;
    dst_clk_qq  <= dst_clk_q;
    src_rst_q   <= src_rst;
    dst_rst_q   <= dst_rst;
    dst_held_q  <= dst_held;
    dst_count_q <= dst_count;
    src_count_q <= src_count;
  end

  wire src_edge = src_clk && !src_clk_q;
  wire dst_edge = dst_clk && !dst_clk_q;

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

  // Lowest and highest value the destination may show next. The top stops
  // when a source reset begins and follows the source again once the
  // destination has been held. The first five destination edges after a
  // hold are not checked, because the output restarts from zero there. The
  // values after them start from the source's count at the release, or one
  // increment back.
  reg [WIDTH-1:0] low = 0, top = 0;
  reg             frozen = 1;
  reg             jumped = 0;
  reg [2:0]       restart = 0;

  wire [WIDTH-1:0] reach = top - low;
  wire [WIDTH-1:0] moved = dst_count - low;

  // The crossing carries the count as registered at the last source edge
  reg [WIDTH-1:0] registered_count = 0;

  always @($global_clock)
    if (src_edge) registered_count <= src_count_q;

  always @($global_clock) begin
    frozen <= src_rst || (frozen && !dst_held);
    if (!frozen)
      top <= src_edge ? src_count_q : registered_count;
    if (dst_held)
      restart <= 0;
    else if (dst_edge && restart != 3'd5)
      restart <= restart + 3'd1;
    if (dst_held)
      low <= registered_count - 3'd1;
    else if (dst_edge && restart == 3'd5)
      low <= dst_count;
    jumped <= dst_edge && restart == 3'd5 && !dst_held_q && moved > reach;
  end

  // Let the source count up by one, and never lap the destination
  wire [WIDTH-1:0] step_count = next_count - src_count;
  wire [WIDTH-1:0] lead = next_count - low;

  always @(*) if (!src_rst) begin
    assume (step_count <= 1);
    assume (lead <= 3'd6);
  end

  // Settle on the source's value once the source has registered it
  reg [2:0] stable_edges = 0;
  reg       registered = 0;

  always @($global_clock) begin
    if (src_count != src_count_q || dst_held || frozen || src_rst)
      registered <= 0;
    else if (src_edge)
      registered <= 1;
    if (src_count != src_count_q || dst_held || frozen || src_rst || !registered)
      stable_edges <= 0;
    else if (dst_edge && stable_edges != 3'd7)
      stable_edges <= stable_edges + 3'd1;
  end

  always @(*) if (step > 3) begin
    assert (!jumped);
    if (stable_edges >= SETTLE_EDGES && !dst_edge && src_count == src_count_q)
      assert (dst_count == src_count);
    if (!dst_edge && !dst_rst)
      assert (dst_count == dst_count_q && dst_held == dst_held_q);
  end

  // Reach the cases that the properties are about
  always @(*) if (step > 3) begin
    cover (dst_edge && !dst_held && dst_count == 3'd5);
    cover (dst_edge && !dst_held && dst_count - dst_count_q == 3'd2);
    cover (!dst_held && !frozen && low == 3'd6 && top == 3'd1);
  end

endmodule
