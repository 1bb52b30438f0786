// Engine shell, the same netlist in both variants

module encap_shell
  import encap_pkg::*;
(
  input  logic        clk_ref,

  input  logic        ing_clk,
  input  logic        ing_frame,
  input  logic [11:0] ing_data,
  output logic        ing_fc,

  output logic        eg_clk,
  output logic        eg_frame,
  output logic [15:0] eg_data,
  input  logic        eg_fc,

  output logic        sram_clk,
  output logic [19:0] sram_addr,
  output logic [35:0] sram_dq_out,
  output logic [35:0] sram_dq_release,
  input  logic [35:0] sram_dq_in,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_n,
  output logic [3:0]  sram_bw_n,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_in,
  output logic [3:0]  qspi_out,
  output logic [3:0]  qspi_release,
  output logic        host_irq_n,

  // core side
  output logic              clk_core,
  output logic              rst_core,
  output logic              in_valid,
  output logic [95:0]       in_data,
  output logic [3:0]        in_bytes,
  output logic              in_sof,
  output logic              in_eof,
  output logic              in_error,
  output logic [2:0]        in_cause,
  output logic              in_writeoff,
  output logic              ingress_held_core,
  output logic [16:0]       ingress_sofs_core,
  output logic [10:0]       ingress_entries_core,
  output logic [16:0]       frames_sent_core,
  output logic [16:0]       frames_fenced_core,
  output logic              egress_quiet_core,
  output logic              egress_paused_core,
  output logic              order_ready,
  output logic [2:0]        egress_held_core,
  output logic [1:0]        lane_ready,
  output logic              table_valid,
  output logic [11:0]       table_pointer,
  output logic [511:0]      table_data,
  output logic [18:0]       table_inject,
  output logic              scrub_enable_core,
  output logic [9:0]        header_limit,
  input  logic              in_ready,
  input  logic [3:0]        grant_next,
  input  logic              grant_clear,
  input  logic              order_valid,
  input  logic [1:0]        order_data,
  input  logic [1:0]        lane_valid,
  input  logic [1:0][1:0]   lane_kind,
  input  logic [1:0][127:0] lane_data,
  input  logic [1:0][4:0]   lane_bytes,
  input  logic [1:0]        lane_sof,
  input  logic [1:0]        lane_eof,
  input  logic [1:0]        lane_error,
  input  logic              table_ready,
  input  logic              table_done,
  input  logic [1:0]        cnt_valid,
  input  logic [1:0][17:0]  cnt_set,
  input  logic [1:0][13:0]  cnt_in_bytes,
  input  logic [1:0][15:0]  cnt_out_bytes,
  input  logic [2:0]        drop_valid,
  input  logic [2:0][2:0]   drop_cause,
  input  logic              ecc_corrected,
  input  logic              ecc_uncorrectable,
  input  logic              scrub_corrected,
  input  logic [7:0]        id_variant,
  input  logic [7:0]        id_depth,
  input  logic [9:0]        header_max,
  input  logic [9:0]        limit_in_effect,
  input  logic              header_over,
  input  logic              recall,
  input  logic              room_held
);

  localparam int INGRESS_THRESHOLD = 480;
  localparam int INGRESS_ROOM      = 510;

  // Clocks and resets
  logic clk_sram, clk_sram_capture, clk_egress_edge, clk_egress, clk_ingress;
  logic rst_ref, rst_qspi, rst_sram, rst_egress, rst_ingress;
  logic gear_rst, gear_stop, egress_gear_rst, egress_gear_stop, egress_quiesce;
  logic core_lock, sram_lock, egress_lock, ingress_present, ingress_locked_ref;
  logic core_in_reset, egress_in_reset, ingress_in_reset, sram_in_reset, link_lost;
  logic [3:0] soft_reset;
  logic rx_locked;

  clock_reset u_clocks (
    .clk_ref, .clk_core, .clk_sram, .clk_sram_capture, .clk_egress_edge,
    .clk_egress, .clk_ingress, .soft_reset, .ingress_locked(rx_locked),
    .rst_ref, .rst_qspi, .rst_core, .rst_sram, .rst_egress, .rst_ingress,
    .gear_rst, .gear_stop, .egress_gear_rst, .egress_gear_stop, .egress_quiesce,
    .core_lock, .sram_lock, .egress_lock, .ingress_present, .ingress_locked_ref,
    .core_in_reset, .egress_in_reset, .ingress_in_reset, .sram_in_reset, .link_lost
  );

  // Copy the core reset for each unit on the core clock, so that no logic
  // path starts at the die-wide reset net
  logic rst_ingress_read, rst_order_write, rst_host_core, rst_counter_core, rst_count_read;

  reset_copy u_ingress_read_reset (.clk(clk_core), .rst(rst_core), .rst_copy(rst_ingress_read));
  reset_copy u_order_write_reset (.clk(clk_core), .rst(rst_core), .rst_copy(rst_order_write));
  reset_copy u_host_core_reset (.clk(clk_core), .rst(rst_core), .rst_copy(rst_host_core));
  reset_copy u_counter_core_reset (.clk(clk_core), .rst(rst_core), .rst_copy(rst_counter_core));
  reset_copy u_count_read_reset (.clk(clk_core), .rst(rst_core), .rst_copy(rst_count_read));

  // Flow control from the MAC ASIC, after its input buffer
  logic fc_in;

  // Ingress pins and gearing
  logic [12:0][3:0] ingress_nibble;
  logic [6:0]       delay_taps;

  ingress_io #(.PAIRS(12)) u_ingress_io (
    .ing_clk, .ing_frame, .ing_data, .gear_rst, .gear_stop, .delay_taps,
    .word_clk(clk_ingress), .nibble(ingress_nibble)
  );

  // Ingress receiver
  logic        rx_valid, rx_ready, rx_sof, rx_eof, rx_error, rx_writeoff;
  logic [95:0] rx_data;
  logic [3:0]  rx_bytes;
  logic [2:0]  rx_cause;
  logic        event_crc, event_mismatch, event_lock_loss, event_overflow, event_uncharged;
  logic        credit_available, sof_spent, empty_outside, rx_frame_word;
  logic        writeoff_valid, writeoff_withdraw, writeoff_taken;
  logic [3:0]  writeoff_count;
  logic [4:0]  rx_discarded;
  logic        rx_egress_held;

  // Ingress to core crossing, with the write-off flag beside each entry
  localparam int INGRESS_WIDTH = 96 + 4 + 3 + 3 + 1;
  logic                     ingress_wr_held, ingress_held, ingress_wr_ready;
  logic [9:0]               ingress_used, ingress_fill;
  logic                     ingress_room, ingress_full_ingress;

  link_rx #(.PAIRS(12)) u_link_rx (
    .clk(clk_ingress), .rst(rst_ingress), .nibble(ingress_nibble),
    .out_valid(rx_valid), .out_ready(rx_ready), .out_data(rx_data), .out_bytes(rx_bytes),
    .out_sof(rx_sof), .out_eof(rx_eof), .out_error(rx_error), .out_cause(rx_cause),
    .out_writeoff(rx_writeoff),
    .write_held(ingress_wr_held), .egress_held(rx_egress_held), .discarded(rx_discarded),
    .credit_available, .sof_spent, .empty_outside, .frame_word(rx_frame_word),
    .writeoff_valid, .writeoff_count, .writeoff_withdraw, .writeoff_taken,
    .locked(rx_locked), .event_crc, .event_mismatch, .event_lock_loss, .event_uncharged, .event_overflow
  );

  // Write the FIFO only on a transfer that the receiver sees. The room flag
  // rises two writes after the FIFO's own ready, at the end of a hold too,
  // so the receiver's ready is the only one that counts.
  logic rx_write;

  assign rx_write = rx_valid && rx_ready;

  async_fifo #(.WIDTH(INGRESS_WIDTH), .ADDR_BITS(9)) u_ingress_fifo (
    .wr_clk(clk_ingress), .wr_rst(rst_ingress), .wr_valid(rx_write),
    .wr_data({rx_data, rx_bytes, rx_sof, rx_eof, rx_error, rx_cause, rx_writeoff}),
    .wr_ready(ingress_wr_ready), .wr_used(ingress_used),
    .rd_clk(clk_core), .rd_rst(rst_ingress_read), .rd_ready(in_ready), .rd_valid(in_valid),
    .rd_data({in_data, in_bytes, in_sof, in_eof, in_error, in_cause, in_writeoff}),
    .wr_held(ingress_wr_held), .rd_held(ingress_held)
  );

  // Count frame starts written, and the frames that the receiver discards
  // with a hold of the write side, for the frames a crossing reset loses.
  // The count takes no reset and reads as not valid in the core while
  // the crossing is held.
  // The steps are registered first, because the write's ready comes from
  // the FIFO's write reset at the far end of the ingress strip.
  logic [15:0] ingress_sofs;
  logic        sof_written;
  logic [4:0]  frame_discarded;

  initial begin
    ingress_sofs    = '0;
    sof_written     = 1'b0;
    frame_discarded = '0;
  end

  always_ff @(posedge clk_ingress) begin
    sof_written     <= rx_write && rx_sof;
    frame_discarded <= rx_discarded;
    ingress_sofs    <= ingress_sofs + 16'(sof_written) + 16'(frame_discarded);
  end

  count_sync #(.WIDTH(17)) u_ingress_sofs_sync (
    .src_clk(clk_ingress), .src_rst(rst_ingress), .src_count({1'b1, ingress_sofs}),
    .dst_clk(clk_core), .dst_rst(rst_count_read), .dst_count(ingress_sofs_core)
  );

  // Count the entries written, so that the core can charge the payload
  // still waiting in the FIFO. Like the frame starts, the count takes no
  // reset and reads as not valid in the core while the crossing is held.
  // The step is registered first, as for the frame starts. The count may
  // then trail the FIFO's write pointer by a cycle, and a count behind the
  // entries read only prices the entries waiting higher for that cycle.
  logic [9:0] ingress_entries;
  logic       entry_written;

  initial begin
    ingress_entries = '0;
    entry_written   = 1'b0;
  end

  always_ff @(posedge clk_ingress) begin
    entry_written   <= rx_write;
    ingress_entries <= ingress_entries + 10'(entry_written);
  end

  count_sync #(.WIDTH(11)) u_ingress_entries_sync (
    .src_clk(clk_ingress), .src_rst(rst_ingress), .src_count({1'b1, ingress_entries}),
    .dst_clk(clk_core), .dst_rst(rst_count_read), .dst_count(ingress_entries_core)
  );

  // Register the fill, then test it for room and for the threshold
  // The room test sees the fill two writes late, so the receiver is offered
  // room only below INGRESS_ROOM and never writes into a full FIFO. This
  // keeps the gray pointer subtractor off the receiver's output registers.
  always_ff @(posedge clk_ingress or posedge rst_ingress)
    if (rst_ingress) begin
      ingress_fill         <= 10'(INGRESS_ROOM);
      ingress_room         <= 1'b0;
      ingress_full_ingress <= 1'b1;
    end else begin
      ingress_fill         <= ingress_used;
      ingress_room         <= ingress_fill < 10'(INGRESS_ROOM);
      ingress_full_ingress <= ingress_fill >= 10'(INGRESS_THRESHOLD);
    end

  assign rx_ready = ingress_room && !ingress_wr_held;

  // Grant count from the dispatcher. The dispatcher holds the count's
  // source side in reset while it clears the count, so the driver sees the
  // count as not valid before it restarts.
  logic [4:0] grant_ingress;

  count_sync #(.WIDTH(5)) u_grant_sync (
    .src_clk(clk_core), .src_rst(grant_clear), .src_count({1'b1, grant_next}),
    .dst_clk(clk_ingress), .dst_rst(rst_ingress), .dst_count(grant_ingress)
  );

  // Hold sources of ing_fc, two flops each into the ingress domain
  logic core_reset_ingress, egress_reset_ingress, egress_held_ingress, eg_fc_ingress;
  logic egress_held_edge;

  sync_bit #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk(clk_ingress), .rst(rst_ingress), .d(rst_core), .q(core_reset_ingress)
  );
  sync_bit #(.RESET_VALUE(1'b1)) u_egress_reset_sync (
    .clk(clk_ingress), .rst(rst_ingress), .d(rst_egress), .q(egress_reset_ingress)
  );
  sync_bit #(.RESET_VALUE(1'b1)) u_egress_held_sync (
    .clk(clk_ingress), .rst(rst_ingress), .d(egress_held_edge), .q(egress_held_ingress)
  );
  sync_bit #(.RESET_VALUE(1'b1)) u_eg_fc_sync (
    .clk(clk_ingress), .rst(rst_ingress), .d(fc_in), .q(eg_fc_ingress)
  );

  // Withdraw every credit when the core recalls them at a raise of the
  // header limit. The credit driver stretches the request to a full withdraw.
  logic recall_ingress;

  sync_bit #(.RESET_VALUE(1'b1)) u_recall_sync (
    .clk(clk_ingress), .rst(rst_ingress), .d(recall), .q(recall_ingress)
  );

  // Mark frames that reach the receiver while the egress crossings are held,
  // so that the dispatcher drops them whatever time their first entry arrives
  always_ff @(posedge clk_ingress or posedge rst_ingress)
    if (rst_ingress) rx_egress_held <= 1'b1;
    else             rx_egress_held <= egress_reset_ingress || egress_held_ingress;

  // Keep the deficit of payload that met eg_fc
  // Payload that reaches the pins while eg_fc is high arrives in time that
  // is not counted in the latency, so it delays the frames on credits
  // granted before it. The deficit adds three quarter words for every
  // frame word and takes off four for every word time that eg_fc leaves
  // free, which is what egress sends meanwhile. It never falls below zero,
  // so it bounds what every credit out has lost since its grant.
  //
  // A frame word reaches the receiver's frame state stage 6 to 7 words
  // after the pins, and eg_fc_ingress trails the pin by 1 to 3 words, so
  // the sample taken 5 words back lies within 2 words of the word's own
  // time at the pins. Shifting the free word times by up to 2 words moves
  // the deficit by up to 8 quarters, so the limit is taken that much lower.
  localparam int DEFICIT_WORDS  = 4;
  localparam int DEFICIT_SPREAD = 2;

  logic [4:0] eg_fc_seen;
  logic       word_free;
  logic       room_ingress;
  logic [7:0] deficit;
  logic [8:0] deficit_next;

  assign word_free = !eg_fc_seen[4];

  always_comb begin
    logic [9:0] sum;

    sum = {2'b00, deficit} + (rx_frame_word ? 10'd3 : 10'd0);
    deficit_next = !word_free ? sum[8:0] : sum > 10'd4 ? 9'(sum - 10'd4) : 9'd0;
  end

  // Start the deficit again while the core's first check holds
  // The flag reaches this register at most 5 words after the check, and a
  // frame word reaches it at least 6 words after the pins, so every word
  // cleared had reached the pins before the check that covers it.
  sync_bit u_room_sync (.clk(clk_ingress), .rst(rst_ingress), .d(room_held), .q(room_ingress));

  always_ff @(posedge clk_ingress or posedge rst_ingress)
    if (rst_ingress) begin
      eg_fc_seen <= '0;
      deficit    <= '0;
    end else begin
      eg_fc_seen <= {eg_fc_seen[3:0], eg_fc_ingress};
      deficit    <= room_ingress ? 8'd0 : deficit_next[8] ? 8'hff : deficit_next[7:0];
    end

  // Credit driver and its pin register
  logic lost_event, ing_fc_pin;

  // Register the driver's requests, which gather sources from across the shell
  logic withdraw_request, pause_request, damage_request;

  always_ff @(posedge clk_ingress or posedge rst_ingress)
    if (rst_ingress) begin
      withdraw_request <= 1'b1;
      pause_request    <= 1'b1;
      damage_request   <= 1'b0;
    end else begin
      withdraw_request <= !rx_locked || core_reset_ingress || egress_reset_ingress || egress_held_ingress
                          || recall_ingress;
      pause_request    <= ingress_full_ingress;
      damage_request   <= deficit >= 8'(4 * (DEFICIT_WORDS - DEFICIT_SPREAD));
    end

  credit_driver #(.GRANT_BITS(4)) u_credit_driver (
    .clk(clk_ingress), .rst(rst_ingress),
    .grant_count(grant_ingress), .clear(ingress_wr_held),
    .withdraw_request, .pause_request, .damage_request,
    .sof_spent, .empty_outside, .credit_available,
    .writeoff_valid, .writeoff_count, .writeoff_withdraw, .writeoff_taken,
    .lost_event, .ing_fc(ing_fc_pin)
  );

  assign ing_fc = ing_fc_pin;

  // Count lost credits and uncharged frames for the register file. The
  // counts take no reset, and the register file keeps its last copy while
  // a crossing is held.
  logic [31:0] credits_lost_ingress, uncharged_ingress;
  logic [32:0] credits_lost_ref, uncharged_ref;

  initial begin
    credits_lost_ingress = '0;
    uncharged_ingress    = '0;
  end

  always_ff @(posedge clk_ingress) begin
    if (lost_event)      credits_lost_ingress <= credits_lost_ingress + 32'd1;
    if (event_uncharged) uncharged_ingress    <= uncharged_ingress + 32'd1;
  end

  count_sync #(.WIDTH(33)) u_credits_lost_sync (
    .src_clk(clk_ingress), .src_rst(rst_ingress), .src_count({1'b1, credits_lost_ingress}),
    .dst_clk(clk_ref), .dst_rst(rst_ref), .dst_count(credits_lost_ref)
  );

  count_sync #(.WIDTH(33)) u_uncharged_sync (
    .src_clk(clk_ingress), .src_rst(rst_ingress), .src_count({1'b1, uncharged_ingress}),
    .dst_clk(clk_ref), .dst_rst(rst_ref), .dst_count(uncharged_ref)
  );

  logic sent_word, egress_stopped;

  // Frames sent whole at the pins and good frames discarded at a fence, for
  // the flush count. Neither count is reset, and the constant top bit reads
  // zero in the core while a crossing is held.
  logic [15:0] frames_sent_egress, frames_fenced_egress;

  count_sync #(.WIDTH(17)) u_frames_sent_sync (
    .src_clk(clk_egress), .src_rst(rst_egress), .src_count({1'b1, frames_sent_egress}),
    .dst_clk(clk_core), .dst_rst(rst_count_read), .dst_count(frames_sent_core)
  );

  count_sync #(.WIDTH(17)) u_frames_fenced_sync (
    .src_clk(clk_egress), .src_rst(rst_egress), .src_count({1'b1, frames_fenced_egress}),
    .dst_clk(clk_core), .dst_rst(rst_count_read), .dst_count(frames_fenced_core)
  );

  // Register the ingress hold on the core side, away from the FIFO corner

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) ingress_held_core <= 1'b1;
    else          ingress_held_core <= ingress_held;

  // Core to egress crossings
  localparam int LANE_WIDTH = 2 + 128 + 5 + 3 + 3;
  logic                  order_held_egress;
  logic                  merge_order_valid, merge_order_ready;
  logic [1:0]            merge_order_data;
  logic                  order_wr_held;
  logic [9:0]            order_used;
  logic [1:0][9:0]       lane_used;
  logic [1:0]            lane_wr_held;
  logic [1:0]            merge_lane_valid, merge_lane_ready, merge_lane_sof, merge_lane_eof;
  logic [1:0]            merge_lane_error, merge_lane_held;
  logic [1:0]            merge_lane_packet, merge_lane_short, merge_lane_whole;
  logic [1:0][1:0]       merge_lane_kind;
  logic [1:0][127:0]     merge_lane_data;
  logic [1:0][4:0]       merge_lane_bytes;

  logic       order_slice_valid, order_slice_ready;
  logic [1:0] order_slice_data;

  // Register the order writes at the crossing, both ways
  reg_slice #(.WIDTH(2)) u_order_slice (
    .clk(clk_core), .clear(order_wr_held),
    .in_valid(order_valid), .in_ready(order_ready), .in_data(order_data),
    .out_valid(order_slice_valid), .out_ready(order_slice_ready), .out_data(order_slice_data)
  );

  async_fifo #(.WIDTH(2), .ADDR_BITS(9), .READ_STAGE(1'b1)) u_order_fifo (
    .wr_clk(clk_core), .wr_rst(rst_order_write), .wr_valid(order_slice_valid), .wr_data(order_slice_data),
    .wr_ready(order_slice_ready), .wr_used(order_used),
    .rd_clk(clk_egress), .rd_rst(rst_egress), .rd_ready(merge_order_ready),
    .rd_valid(merge_order_valid), .rd_data(merge_order_data),
    .wr_held(order_wr_held), .rd_held(order_held_egress)
  );

  logic [1:0] lane_empty;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_fifo
    logic                  write_rst;
    logic                  slice_valid, slice_ready;
    logic [LANE_WIDTH-1:0] slice_data;

    // Work out the merger's head flags before the crossing
    // The flags ride in spare bits of the block RAM word, so the merger
    // reads them from the head registers without decoding the word.
    logic is_packet, is_short, is_whole;

    assign is_packet = lane_kind[lane] == 2'd0;
    assign is_short  = lane_bytes[lane] <= 5'd8;
    assign is_whole  = is_packet && lane_eof[lane] && !lane_error[lane];

    // Register each lane's output at its crossing, both ways
    reg_slice #(.WIDTH(LANE_WIDTH)) u_slice (
      .clk(clk_core), .clear(lane_wr_held[lane]),
      .in_valid(lane_valid[lane]), .in_ready(lane_ready[lane]),
      .in_data({lane_kind[lane], lane_data[lane], lane_bytes[lane], lane_sof[lane],
                lane_eof[lane], lane_error[lane], is_packet, is_short, is_whole}),
      .out_valid(slice_valid), .out_ready(slice_ready), .out_data(slice_data)
    );

    reset_copy u_write_reset (.clk(clk_core), .rst(rst_core), .rst_copy(write_rst));

    async_fifo #(.WIDTH(LANE_WIDTH), .ADDR_BITS(9), .READ_STAGE(1'b1)) u_lane_fifo (
      .wr_clk(clk_core), .wr_rst(write_rst), .wr_valid(slice_valid),
      .wr_data(slice_data), .wr_ready(slice_ready), .wr_used(lane_used[lane]),
      .rd_clk(clk_egress), .rd_rst(rst_egress), .rd_ready(merge_lane_ready[lane]),
      .rd_valid(merge_lane_valid[lane]),
      .rd_data({merge_lane_kind[lane], merge_lane_data[lane], merge_lane_bytes[lane],
                merge_lane_sof[lane], merge_lane_eof[lane], merge_lane_error[lane],
                merge_lane_packet[lane], merge_lane_short[lane], merge_lane_whole[lane]}),
      .wr_held(lane_wr_held[lane]), .rd_held(merge_lane_held[lane])
    );

    assign lane_empty[lane] = !lane_valid[lane] && !slice_valid && lane_used[lane] == 10'd0;
  end

  // Register the egress hold on the core side, the crossings sit at the far edge
  // The hold passes two flops, one by the crossings and one copy beside each
  // of the dispatcher and the lanes, because one cycle does not cover the
  // die. The hold comes from a handshake through synchronizers anyway, and
  // the slices clear on the crossings' own hold, so the extra cycle is only a
  // later reaction of the core.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) egress_held_edge <= 1'b1;
    else          egress_held_edge <= order_wr_held || (|lane_wr_held);

  for (genvar copy = 0; copy < 3; copy++) begin : g_egress_held
    (* replica *) logic held;

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core) held <= 1'b1;
      else          held <= egress_held_edge;

    assign egress_held_core[copy] = held;
  end

  // Merger
  logic        tx_valid, tx_ready, tx_sof, tx_eof, tx_abort, merge_busy;
  logic [63:0] tx_data;
  logic [3:0]  tx_bytes;

  merger u_merger (
    .clk(clk_egress), .rst(rst_egress),
    .order_valid(merge_order_valid), .order_ready(merge_order_ready),
    .order_data(merge_order_data), .order_held(order_held_egress),
    .lane_valid(merge_lane_valid), .lane_ready(merge_lane_ready), .lane_kind(merge_lane_kind),
    .lane_data(merge_lane_data), .lane_bytes(merge_lane_bytes), .lane_sof(merge_lane_sof),
    .lane_eof(merge_lane_eof), .lane_error(merge_lane_error), .lane_packet(merge_lane_packet),
    .lane_short(merge_lane_short), .lane_whole(merge_lane_whole), .lane_held(merge_lane_held),
    .out_valid(tx_valid), .out_ready(tx_ready), .out_data(tx_data), .out_bytes(tx_bytes),
    .out_sof(tx_sof), .out_eof(tx_eof), .out_abort(tx_abort), .busy(merge_busy),
    .frames_fenced(frames_fenced_egress)
  );

  // Egress transmitter and pins
  logic [16:0][3:0] egress_nibble;

  link_tx #(.PAIRS(16)) u_link_tx (
    .clk(clk_egress), .rst(rst_egress),
    .in_valid(tx_valid), .in_ready(tx_ready), .in_data(tx_data), .in_bytes(tx_bytes),
    .in_sof(tx_sof), .in_eof(tx_eof), .in_abort(tx_abort),
    .fc_in, .nibble(egress_nibble), .sent_word, .stopped(egress_stopped)
  );

  // Close an open frame with ABORT ahead of a soft egress reset, then send IDLE
  logic             closer_rst, quiesce_egress, egress_frame_open;
  logic [16:0][3:0] egress_pins_nibble;

  reset_sync u_closer_reset (.clk(clk_egress), .rst_async(egress_gear_rst), .rst(closer_rst));
  sync_bit u_quiesce_sync (.clk(clk_egress), .rst(closer_rst), .d(egress_quiesce), .q(quiesce_egress));

  always_comb begin
    egress_pins_nibble = egress_nibble;
    if (quiesce_egress)
      egress_pins_nibble = {egress_frame_open ? CODE_ABORT : CODE_IDLE, {16{TRAIN_NIBBLE}}};
  end

  always_ff @(posedge clk_egress or posedge closer_rst)
    if (closer_rst)                                  egress_frame_open <= 1'b0;
    else if (egress_pins_nibble[16] == CODE_SOF)     egress_frame_open <= 1'b1;
    else if (egress_pins_nibble[16] == CODE_ABORT ||
             egress_pins_nibble[16][3])              egress_frame_open <= 1'b0;

  // Find egress quiet for the flush count, with nothing offered to the
  // transmitter, no frame open at the pins and no word sent for 32 cycles.
  // A MAC hold alone does not break it, because nothing can then be sent
  // that the other terms would miss. The core adds its own side of the
  // crossings.
  logic [5:0] egress_idle_cycles;
  logic       egress_quiet, egress_quiet_sync;

  // Register the merger's offer, which comes straight from its decision
  logic tx_offered;

  always_ff @(posedge clk_egress or posedge rst_egress)
    if (rst_egress) tx_offered <= 1'b0;
    else            tx_offered <= tx_valid;

  always_ff @(posedge clk_egress or posedge rst_egress)
    if (rst_egress)
      egress_idle_cycles <= '0;
    else if (merge_order_valid || merge_lane_valid != 2'b00 || merge_busy || tx_offered || egress_frame_open
             || sent_word)
      egress_idle_cycles <= '0;
    else if (!egress_idle_cycles[5])
      egress_idle_cycles <= egress_idle_cycles + 6'd1;

  assign egress_quiet = egress_idle_cycles[5];

  sync_bit u_egress_quiet_sync (.clk(clk_core), .rst(rst_core), .d(egress_quiet), .q(egress_quiet_sync));

  // Count the word times in which egress sends no word of what is ahead
  // Besides the stops on eg_fc, a HOLD inside a frame while egress runs
  // means that the frame's next word has not reached the transmitter. That
  // frame and every frame behind it then leave a word time later, so the
  // horizon stands still for it too.
  logic [7:0] stops_egress;
  logic [8:0] stops_core;
  logic       stopped_sent;

  initial begin
    stops_egress = '0;
    stopped_sent = 1'b0;
  end

  always_ff @(posedge clk_egress)
    stopped_sent <= egress_stopped;

  always_ff @(posedge clk_egress)
    if (stopped_sent || egress_nibble[16] == CODE_HOLD) stops_egress <= stops_egress + 8'd1;

  count_sync #(.WIDTH(9)) u_stops_sync (
    .src_clk(clk_egress), .src_rst(rst_egress), .src_count({1'b1, stops_egress}),
    .dst_clk(clk_core), .dst_rst(rst_count_read), .dst_count(stops_core)
  );

  // Pause the admission horizon for a core cycle whenever a word time or
  // more is owed. A hold of one word falls between two core edges as often
  // as not, so the stops are counted in the egress domain rather than
  // sampled. The owed time is kept in thirds of a word, five to a core
  // cycle, and the pause repays it to within two thirds. Each new count
  // is tripled a cycle ahead, with and without the repayment, so that the
  // owed register steps through one adder. It stops growing at 1,024
  // thirds, far beyond any hold of the two clocks' tolerance.
  logic [7:0]         stops_seen;
  logic               stops_fresh;
  logic [9:0]         stops_thirds;
  logic signed [11:0] stops_repaid;
  logic signed [11:0] stops_owed;
  logic               owing;
  logic               owed_full;
  logic signed [11:0] owed_step;

  assign owing     = stops_owed >= 12'sd3;
  assign owed_full = !stops_owed[11] && stops_owed[10];

  always_comb
    case ({owing, owed_full})
      2'b00:   owed_step = $signed({2'b00, stops_thirds});
      2'b01:   owed_step = 12'sd0;
      2'b10:   owed_step = stops_repaid;
      default: owed_step = -12'sd5;
    endcase

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      stops_seen         <= '0;
      stops_fresh        <= 1'b0;
      stops_thirds       <= '0;
      stops_repaid       <= -12'sd5;
      stops_owed         <= '0;
      egress_paused_core <= 1'b1;
    end else begin
      logic [7:0] stops_new;

      stops_new    = stops_fresh && stops_core[8] ? stops_core[7:0] - stops_seen : 8'd0;
      stops_seen   <= stops_core[7:0];
      stops_fresh  <= stops_core[8];
      stops_thirds <= {1'b0, stops_new, 1'b0} + {2'b00, stops_new};
      stops_repaid <= $signed({2'b00, {1'b0, stops_new, 1'b0} + {2'b00, stops_new}}) - 12'sd5;
      if (!stops_core[8]) begin
        stops_owed         <= '0;
        egress_paused_core <= 1'b1;
      end else begin
        stops_owed         <= stops_owed + owed_step;
        egress_paused_core <= owing;
      end
    end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) egress_quiet_core <= 1'b0;
    else          egress_quiet_core <= egress_quiet_sync && !order_valid && !order_slice_valid
                                       && order_used == 10'd0 && lane_empty == 2'b11;

  // Count every EOF that reaches the pins
  initial frames_sent_egress = '0;

  always_ff @(posedge clk_egress)
    if (egress_pins_nibble[16][3]) frames_sent_egress <= frames_sent_egress + 16'd1;

  egress_io #(.PAIRS(16)) u_egress_io (
    .edge_clk(clk_egress_edge), .gear_rst(egress_gear_rst), .gear_stop(egress_gear_stop), .word_clk(clk_egress),
    .nibble(egress_pins_nibble), .eg_clk, .eg_frame, .eg_data, .eg_fc, .fc_in
  );

  // Host port
  logic        request, request_write;
  logic [15:0] request_address;
  logic [31:0] request_data, read_data;

  qspi_slave u_qspi (
    .qspi_sck, .qspi_cs_n, .rst_qspi, .io_in(qspi_in), .io_out(qspi_out), .io_release(qspi_release),
    .request, .request_write, .request_address, .request_data, .read_data
  );

  // Register file and its crossings to the core
  logic              counter_go, counter_clear, counter_done, counter_held;
  logic [17:0]       counter_set;
  logic [2:0][35:0]  counter_result;
  logic [31:0]       lost_updates;
  logic         commit_go, commit_done, core_held;
  logic [11:0]  commit_pointer;
  logic [511:0] commit_data;
  logic [18:0]  commit_inject;
  logic         counts_valid;
  logic [9:0][31:0] counts;
  logic         scrub_enable;
  logic         limit_go, limit_done, limit_settled, header_over_ref;
  logic [9:0]   limit_sent;

  // Flow-control levels read by the host, two flops each
  logic fc_in_ref, ing_fc_ref;

  sync_bit u_fc_in_sync (.clk(clk_ref), .rst(rst_ref), .d(fc_in), .q(fc_in_ref));
  sync_bit u_ing_fc_sync (.clk(clk_ref), .rst(rst_ref), .d(ing_fc_pin), .q(ing_fc_ref));

  reg_file u_reg_file (
    .clk_ref, .rst_ref, .id_variant, .id_depth, .header_max,
    .request, .request_write, .request_address, .request_data, .read_data,
    .soft_reset, .scrub_enable, .ingress_delay(delay_taps),
    .core_lock, .sram_lock, .egress_lock, .ingress_present, .ingress_locked(ingress_locked_ref),
    .core_in_reset, .egress_in_reset, .ingress_in_reset, .sram_in_reset, .link_lost,
    .egress_fc(fc_in_ref), .ingress_fc(ing_fc_ref),
    .credits_lost(credits_lost_ref), .uncharged_frames(uncharged_ref),
    .commit_go, .commit_pointer, .commit_data, .commit_inject, .commit_done, .core_held,
    .counter_go, .counter_set, .counter_clear, .counter_done, .counter_held, .counter_result,
    .counts_valid, .counts, .limit_go, .limit_sent, .limit_done, .limit_settled, .header_over(header_over_ref),
    .counter_lost(lost_updates), .host_irq_n
  );

  host_bridge #(.DROP_PORTS(3)) u_host_bridge (
    .clk_ref, .rst_ref, .clk_core, .rst_core(rst_host_core),
    .commit_go, .commit_pointer, .commit_data, .commit_inject, .commit_done, .core_held,
    .counts_valid, .counts, .scrub_enable, .scrub_enable_core,
    .limit_go, .limit_value(limit_sent), .limit_done, .limit_settled_ref(limit_settled), .header_over_ref,
    .header_max, .header_limit, .limit_in_effect, .header_over,
    .table_valid, .table_ready, .table_pointer, .table_data, .table_inject, .table_done,
    .drop_valid, .drop_cause, .ecc_corrected, .ecc_uncorrectable, .scrub_corrected
  );

  // Register the counter updates once more, the counter FIFOs sit at the top edge
  // An update that meets the start of a core reset is passed on, so that the
  // counter shell counts it as refused. Only the first core cycle after
  // configuration, before the lanes' reset has reached their outputs, is
  // cleared.
  logic [1:0]       cnt_valid_shell;
  logic [1:0][17:0] cnt_set_shell;
  logic [1:0][13:0] cnt_in_bytes_shell;
  logic [1:0][15:0] cnt_out_bytes_shell;
  logic             core_started;

  initial core_started = 1'b0;

  always_ff @(posedge clk_core)
    core_started <= 1'b1;

  always_ff @(posedge clk_core) begin
    cnt_valid_shell     <= core_started ? cnt_valid : 2'b00;
    cnt_set_shell       <= cnt_set;
    cnt_in_bytes_shell  <= cnt_in_bytes;
    cnt_out_bytes_shell <= cnt_out_bytes;
  end

  // Counter SRAM
  counter_shell u_counters (
    .clk_core, .rst_core(rst_counter_core), .clk_sram, .rst_sram, .clk_ref, .rst_ref,
    .cnt_valid(cnt_valid_shell), .cnt_set(cnt_set_shell), .cnt_in_bytes(cnt_in_bytes_shell),
    .cnt_out_bytes(cnt_out_bytes_shell), .lost_updates,
    .command_go(counter_go), .command_set(counter_set), .command_clear(counter_clear),
    .command_done(counter_done), .command_held(counter_held), .command_result(counter_result),
    .sram_clk, .sram_addr, .sram_dq_out, .sram_dq_release, .sram_dq_in,
    .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_bw_n
  );


endmodule
