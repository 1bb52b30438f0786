// Egress read path for timing alone

module egress_read #(
  parameter bit READ_STAGE = 1'b1
) (
  input  logic                 clk_core,
  input  logic                 rst_core,
  input  logic                 clk_egress,
  input  logic                 rst_egress,

  input  logic                 order_valid,
  input  logic [1:0]           order_data,
  output logic                 order_ready,
  input  logic [1:0]           lane_valid,
  input  logic [1:0][137:0]    lane_word,
  output logic [1:0]           lane_ready,

  input  logic                 fc_in,
  output logic [16:0][3:0]     nibble,
  output logic                 sent_word,
  output logic [15:0]          frames_fenced
);

  // Crossings as the top level builds them
  logic                  merge_order_valid, merge_order_ready, order_held;
  logic [1:0]            merge_order_data;
  logic [1:0]            merge_lane_valid, merge_lane_ready, merge_lane_held;
  logic [1:0][140:0]     merge_lane_word;
  logic [9:0]            unused_order_used;
  logic [1:0][9:0]       unused_lane_used;
  logic                  unused_order_wr_held;
  logic [1:0]            unused_lane_wr_held;

  async_fifo #(.WIDTH(2), .ADDR_BITS(9), .READ_STAGE(READ_STAGE)) u_order_fifo (
    .wr_clk(clk_core), .wr_rst(rst_core), .wr_valid(order_valid), .wr_data(order_data),
    .wr_ready(order_ready), .wr_used(unused_order_used),
    .rd_clk(clk_egress), .rd_rst(rst_egress), .rd_ready(merge_order_ready),
    .rd_valid(merge_order_valid), .rd_data(merge_order_data),
    .wr_held(unused_order_wr_held), .rd_held(order_held)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_fifo
    logic [2:0] flags;

    // Add the merger's head flags as the top level does
    assign flags = {lane_word[lane][137:136] == 2'd0, lane_word[lane][7:3] <= 5'd8,
                    lane_word[lane][137:136] == 2'd0 && lane_word[lane][1] && !lane_word[lane][0]};

    async_fifo #(.WIDTH(141), .ADDR_BITS(9), .READ_STAGE(READ_STAGE)) u_lane_fifo (
      .wr_clk(clk_core), .wr_rst(rst_core), .wr_valid(lane_valid[lane]), .wr_data({lane_word[lane], flags}),
      .wr_ready(lane_ready[lane]), .wr_used(unused_lane_used[lane]),
      .rd_clk(clk_egress), .rd_rst(rst_egress), .rd_ready(merge_lane_ready[lane]),
      .rd_valid(merge_lane_valid[lane]), .rd_data(merge_lane_word[lane]),
      .wr_held(unused_lane_wr_held[lane]), .rd_held(merge_lane_held[lane])
    );
  end

  // Merger and transmitter
  logic [1:0][1:0]   lane_kind;
  logic [1:0][127:0] lane_data;
  logic [1:0][4:0]   lane_bytes;
  logic [1:0]        lane_sof, lane_eof, lane_error, lane_packet, lane_short, lane_whole;
  logic              tx_valid, tx_ready, tx_sof, tx_eof, tx_abort;
  logic [63:0]       tx_data;
  logic [3:0]        tx_bytes;

  always_comb
    for (int lane = 0; lane < 2; lane++)
      {lane_kind[lane], lane_data[lane], lane_bytes[lane], lane_sof[lane], lane_eof[lane],
       lane_error[lane], lane_packet[lane], lane_short[lane], lane_whole[lane]} = merge_lane_word[lane];

  merger u_merger (
    .clk(clk_egress), .rst(rst_egress),
    .order_valid(merge_order_valid), .order_ready(merge_order_ready),
    .order_data(merge_order_data), .order_held,
    .lane_valid(merge_lane_valid), .lane_ready(merge_lane_ready), .lane_kind,
    .lane_data, .lane_bytes, .lane_sof, .lane_eof, .lane_error, .lane_packet, .lane_short,
    .lane_whole, .lane_held(merge_lane_held),
    .out_valid(tx_valid), .out_ready(tx_ready), .out_data(tx_data), .out_bytes(tx_bytes),
    .out_sof(tx_sof), .out_eof(tx_eof), .out_abort(tx_abort), .busy(), .frames_fenced
  );

  link_tx #(.PAIRS(16)) u_link_tx (
    .clk(clk_egress), .rst(rst_egress),
    .in_valid(tx_valid), .in_ready(tx_ready), .in_data(tx_data), .in_bytes(tx_bytes),
    .in_sof(tx_sof), .in_eof(tx_eof), .in_abort(tx_abort),
    .fc_in, .nibble, .sent_word
  );

endmodule
