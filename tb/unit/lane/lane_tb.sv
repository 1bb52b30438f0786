// Lane path testbench

`timescale 1ps/1ps

module lane_tb
  import encap_pkg::*;
  import lane_tb_pkg::*;
#(
  parameter int VARIANT   = VARIANT_OVERLAY,
  parameter int MAX_DEPTH = 6,
  parameter int SEED      = 1
);

  localparam int HEADER_MAX   = (VARIANT == VARIANT_LABEL) ? 26 + 4 * MAX_DEPTH : 74 * MAX_DEPTH;
  localparam int UNLOADED_WORDS = VARIANT == VARIANT_LABEL ? (MAX_DEPTH > 6 ? 107 : 100)
                                                           : (MAX_DEPTH > 6 ? 110 : 103);
  localparam int BUDGET_WORDS   = 275;
  localparam int UNCOUNTED_WORDS = 22;
  localparam int CREDITS_MAX    = 8;

  // Drive clocks and resets

  logic core_clk = 1'b0;
  logic egress_clk = 1'b0;
  logic core_rst = 1'b1;
  logic egress_rst = 1'b1;

  always #5556 core_clk = !core_clk;
  always #3333 egress_clk = !egress_clk;

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Connect the lane path

  logic              in_valid;
  logic              in_ready;
  logic [95:0]       in_data;
  logic [3:0]        in_bytes;
  logic              in_sof;
  logic              in_eof;
  logic              in_error;
  logic [2:0]        in_cause;
  logic              in_writeoff;
  logic              ingress_held;
  logic              egress_held;
  logic [10:0]       ingress_entries = '0;
  logic              egress_paused;
  logic [17:0]       horizon;
  logic              recall;
  logic [3:0]        grant_next;
  logic              grant_clear;
  logic [15:0]       sofs_taken = '0;
  logic [15:0]       sofs_lost = '0;
  logic              egress_quiet;
  logic [9:0]        header_limit = 10'(HEADER_MAX);
  logic [9:0]        limit_in_effect;
  logic              header_over;

  logic [1:0]        desc_valid;
  logic [1:0]        desc_ready;
  descriptor_t [1:0] desc;
  logic [1:0]        pay_valid;
  logic [1:0]        pay_ready;
  logic [1:0]        pay_room;
  logic [127:0]      pay_data;
  logic [4:0]        pay_bytes;
  logic              pay_last;
  logic              pay_error;
  logic [2:0]        pay_cause;
  logic [1:0][9:0]   pay_used;
  logic [1:0]        walk_valid;
  logic [1:0][9:0]   walk_length;
  logic [1:0]        walk_dropped;
  logic [1:0]        marker_pending;
  logic              order_wr_valid;
  logic              order_wr_ready;
  logic [1:0]        order_wr_data;
  logic [1:0]        flush;
  logic              flush_marker;
  logic              dispatch_drop_valid;
  logic [2:0]        dispatch_drop_cause;

  logic              order_rd_valid;
  logic              order_rd_ready;
  logic [1:0]        order_rd_data;
  logic              order_wr_held;
  logic              order_rd_held;

  logic [1:0]        lane_wr_held;
  logic [1:0]        lane_rd_valid;
  logic [1:0]        lane_rd_ready;
  logic [1:0][1:0]   lane_kind;
  logic [1:0][127:0] lane_data;
  logic [1:0][4:0]   lane_bytes;
  logic [1:0]        lane_sof;
  logic [1:0]        lane_eof;
  logic [1:0]        lane_error;
  logic [1:0]        lane_packet;
  logic [1:0]        lane_short;
  logic [1:0]        lane_whole;
  logic [1:0]        lane_rd_held;

  logic [1:0]        cnt_valid;
  logic [1:0][17:0]  cnt_set;
  logic [1:0][13:0]  cnt_in_bytes;
  logic [1:0][15:0]  cnt_out_bytes;
  logic [1:0]        lane_drop_valid;
  logic [1:0][2:0]   lane_drop_cause;

  logic              out_valid;
  logic              out_ready;
  logic [63:0]       out_data;
  logic [3:0]        out_bytes;
  logic              out_sof;
  logic              out_eof;
  logic              out_abort;
  logic              merge_busy;

  logic [15:0]       transmit_count;
  logic [15:0]       frames_sent_egress = '0;
  logic [15:0]       frames_fenced_egress;
  logic [16:0]       frames_sent_core;
  logic [16:0]       frames_fenced_core;
  int                walk_min = 8;
  int                walk_spread = 30;
  int                walk_ids [2];
  logic              table_request = 1'b0;
  logic              table_written = 1'b0;
  logic              table_open;
  logic              flush_now;

  assign egress_held = order_wr_held || lane_wr_held != 2'b00;

  dispatcher #(
    .VARIANT(VARIANT),
    .MAX_DEPTH(MAX_DEPTH),
    .UNLOADED_WORDS(UNLOADED_WORDS),
    .BUDGET_WORDS(BUDGET_WORDS)
  ) dispatch (
    .clk(core_clk), .rst(core_rst),
    .in_valid, .in_ready, .in_data, .in_bytes, .in_sof, .in_eof, .in_error, .in_cause, .in_writeoff,
    .ingress_held, .egress_held, .ingress_sofs({1'b1, sofs_taken + sofs_lost}), .ingress_entries,
    .egress_quiet, .egress_paused, .grant_next, .grant_clear, .horizon, .header_limit, .limit_in_effect,
    .header_over, .recall, .table_request, .table_written, .table_open,
    .desc_valid, .desc_ready, .desc,
    .pay_valid, .pay_room, .pay_data, .pay_bytes, .pay_last, .pay_error, .pay_cause, .pay_used,
    .walk_valid, .walk_length, .walk_dropped, .marker_pending, .walk_wait({3'd0, 3'd0}),
    .lane_counted(cnt_valid), .lane_dropped(lane_drop_valid), .frames_sent(frames_sent_core),
    .frames_fenced(frames_fenced_core),
    .order_valid(order_wr_valid), .order_ready(order_wr_ready), .order_data(order_wr_data),
    .flush, .flush_now, .flush_marker, .drop_valid(dispatch_drop_valid), .drop_cause(dispatch_drop_cause)
  );

  async_fifo #(.WIDTH(2), .ADDR_BITS(5), .READ_STAGE(1'b1)) order_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(order_wr_valid), .wr_data(order_wr_data),
    .wr_ready(order_wr_ready), .wr_used(),
    .rd_clk(egress_clk), .rd_rst(egress_rst), .rd_ready(order_rd_ready), .rd_valid(order_rd_valid),
    .rd_data(order_rd_data), .wr_held(order_wr_held), .rd_held(order_rd_held)
  );

  for (genvar l = 0; l < 2; l++) begin : gen_lane
    logic         info_valid;
    logic         info_ready;
    logic [9:0]   info_length;
    logic [2:0]   info_cause;
    logic [63:0]  info_desc;
    logic         hdr_valid;
    logic         hdr_ready;
    logic [127:0] hdr_data;
    logic [4:0]   hdr_bytes;
    logic         hdr_last;
    logic         out_valid;
    logic         out_ready;
    logic [1:0]   out_kind;
    logic [127:0] out_data;
    logic [4:0]   out_bytes;
    logic         out_sof;
    logic         out_eof;
    logic         out_error;

    lane_walk_model walk (
      .clk(core_clk), .rst(core_rst), .flush(flush[l]), .walk_min, .walk_spread,
      .desc_valid(desc_valid[l]), .desc_ready(desc_ready[l]), .desc(desc[l]),
      .info_valid, .info_ready, .info_length, .info_cause, .info_desc,
      .hdr_valid, .hdr_ready, .hdr_data, .hdr_bytes, .hdr_last
    );

    assign walk_ids[l] = walk.id;

    insert_shift shift (
      .clk(core_clk), .rst(core_rst), .flush(flush[l]), .flush_marker, .egress_held,
      .pay_valid(pay_valid[l]), .pay_ready(pay_ready[l]), .pay_room(pay_room[l]), .pay_data, .pay_bytes, .pay_last,
      .pay_error, .pay_cause, .pay_used(pay_used[l]),
      .info_valid, .info_ready, .info_length, .info_cause, .info_desc,
      .hdr_valid, .hdr_ready, .hdr_data, .hdr_bytes, .hdr_last,
      .out_valid, .out_ready, .out_kind, .out_data, .out_bytes, .out_sof, .out_eof, .out_error,
      .cnt_valid(cnt_valid[l]), .cnt_set(cnt_set[l]), .cnt_in_bytes(cnt_in_bytes[l]),
      .cnt_out_bytes(cnt_out_bytes[l]), .drop_valid(lane_drop_valid[l]), .drop_cause(lane_drop_cause[l]),
      .walk_length_valid(walk_valid[l]), .walk_length(walk_length[l]), .walk_dropped(walk_dropped[l]),
      .marker_pending(marker_pending[l])
    );

    logic         slice_valid;
    logic         slice_ready;
    logic [137:0] slice_data;

    reg_slice #(.WIDTH(138)) output_slice (
      .clk(core_clk), .clear(lane_wr_held[l]),
      .in_valid(out_valid), .in_ready(out_ready),
      .in_data({out_kind, out_data, out_bytes, out_sof, out_eof, out_error}),
      .out_valid(slice_valid), .out_ready(slice_ready), .out_data(slice_data)
    );

    // Check that the slice passes every beat it takes, in order, until a
    // crossing reset clears it
    logic [137:0] slice_queue [$];

    always @(posedge core_clk) begin
      if (lane_wr_held[l]) begin
        slice_queue.delete();
      end else begin
        if (slice_valid && slice_ready) begin
          if (slice_queue.size() == 0)
            fail($sformatf("lane %0d slice wrote a beat it never took", l));
          else if (slice_queue.pop_front() != slice_data)
            fail($sformatf("lane %0d slice wrote a beat out of order or changed", l));
        end
        if (out_valid && out_ready)
          slice_queue.push_back({out_kind, out_data, out_bytes, out_sof, out_eof, out_error});
        if (slice_queue.size() > 2)
          fail($sformatf("lane %0d slice holds %0d beats", l, slice_queue.size()));
      end
    end

    // Check that the lane never has to refuse an offered payload beat
    always @(posedge core_clk)
      if (!core_rst && pay_valid[l] && !pay_ready[l])
        fail($sformatf("lane %0d payload FIFO refused an offered beat", l));

    // Add the merger's head flags at the crossing, as the top level does
    logic [2:0] slice_flags;

    assign slice_flags = {slice_data[137:136] == 2'd0, slice_data[7:3] <= 5'd8,
                          slice_data[137:136] == 2'd0 && slice_data[1] && !slice_data[0]};

    async_fifo #(.WIDTH(141), .ADDR_BITS(4), .READ_STAGE(1'b1)) output_fifo (
      .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(slice_valid),
      .wr_data({slice_data, slice_flags}),
      .wr_ready(slice_ready), .wr_used(),
      .rd_clk(egress_clk), .rd_rst(egress_rst), .rd_ready(lane_rd_ready[l]), .rd_valid(lane_rd_valid[l]),
      .rd_data({lane_kind[l], lane_data[l], lane_bytes[l], lane_sof[l], lane_eof[l], lane_error[l],
                lane_packet[l], lane_short[l], lane_whole[l]}),
      .wr_held(lane_wr_held[l]), .rd_held(lane_rd_held[l])
    );
  end

  merger merge (
    .clk(egress_clk), .rst(egress_rst),
    .order_valid(order_rd_valid), .order_ready(order_rd_ready), .order_data(order_rd_data),
    .order_held(order_rd_held),
    .lane_valid(lane_rd_valid), .lane_ready(lane_rd_ready), .lane_kind, .lane_data, .lane_bytes,
    .lane_sof, .lane_eof, .lane_error, .lane_packet, .lane_short, .lane_whole, .lane_held(lane_rd_held),
    .out_valid, .out_ready, .out_data, .out_bytes, .out_sof, .out_eof, .out_abort, .busy(merge_busy),
    .frames_fenced(frames_fenced_egress)
  );

  // Count the frames that leave egress whole as the sink sends their last
  // word, as the top level does at the pins

  count_sync #(.WIDTH(17)) frames_sent_crossing (
    .src_clk(egress_clk), .src_rst(egress_rst), .src_count({1'b1, frames_sent_egress}),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_count(frames_sent_core)
  );

  count_sync #(.WIDTH(17)) frames_fenced_crossing (
    .src_clk(egress_clk), .src_rst(egress_rst), .src_count({1'b1, frames_fenced_egress}),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_count(frames_fenced_core)
  );

  // Count errors

  int errors = 0;
  int scenario_errors = 0;

  task automatic fail(input string message);
    errors++;
    scenario_errors++;
    if (errors <= 30)
      $display("  ERROR at core cycle %0d: %s", core_cycle, message);
  endtask

  // Check that no frame is dispatched while a fence is still being written,
  // since the dispatcher reads its fence conditions from a register
  always @(posedge core_clk)
    if (!core_rst && dispatch.dispatch
        && (dispatch.flush != 2'b00 || dispatch.marker_pending != 2'b00
            || dispatch.order_flush_pending || dispatch.reset_owed))
      fail("dispatch during a fence");

  // Check that the count of frames waiting for egress never wraps
  always @(posedge core_clk)
    if (dispatch.waiting > 16'd4096)
      fail($sformatf("%0d frames counted as waiting for egress", dispatch.waiting));

  // Send ingress frames

  int  next_send = 0;
  int  send_limit = 0;
  bit  source_busy = 1'b0;
  int  source_id;
  int  source_offset;
  int  source_size;
  int  in_duty = 90;

  // Bytes of an ingress frame: descriptor, packet, CRC field
  function automatic logic [7:0] ingress_byte(input int id, input int index, input int entropy);
    logic [63:0] word;
    word = {12'(frames[id].head), 14'(frames[id].length), 18'(id), 16'(entropy), 4'd0};
    if (index < 8) return word[63 - 8 * index -: 8];
    if (index < 8 + frames[id].length - 4) return payload_byte(id, index - 8);
    return 8'hc5;
  endfunction

  // Frame size on the link: short frames end early, length drops carry
  // whatever size their bad S does not describe
  function automatic int ingress_size(input int id);
    case (frames[id].kind)
      KIND_SHORT:  return 8 + frames[id].payload;
      KIND_LENGTH: return 8 + 40 + (id % 200);
      default:     return 8 + frames[id].length;
    endcase
  endfunction

  // Deliver grants as credit pulses and withdraw them on a recall
  // The driver sends no pulse from a recall until its write-off, so a grant
  // made just before a raise stays outstanding and the recall must repeat.
  localparam int PULSE_CYCLES    = 5;
  localparam int CLEAR_CYCLES    = 22;
  localparam int WRITEOFF_CYCLES = 50;

  bit         honor_fc = 1'b1;
  int         source_credits = 0;
  logic [3:0] grant_previous = '0;
  int         grants_total = 0;
  longint     pulse_due [$];
  bit         withdrawing = 1'b0;
  longint     withdraw_start;
  int         withdraw_credits = 0;
  int         writeoffs_sent = 0;
  logic       recall_previous = 1'b0;

  always @(posedge core_clk) begin
    automatic int step = int'(4'(grant_next - grant_previous));
    grant_previous <= grant_clear ? 4'd0 : grant_next;
    recall_previous <= recall;
    if (grant_clear || core_rst) begin
      source_credits = 0;
      pulse_due.delete();
      withdrawing = 1'b0;
      withdraw_credits = 0;
    end else begin
      if (step != 0) begin
        grants_total += step;
        repeat (step) pulse_due.push_back(core_cycle + PULSE_CYCLES);
      end

      // Start a withdraw at each request
      if (recall && !recall_previous) begin
        withdrawing = 1'b1;
        withdraw_start = core_cycle;
      end
      // Clear the sender's credits once the withdraw is long enough
      if (withdrawing && core_cycle == withdraw_start + CLEAR_CYCLES) begin
        withdraw_credits += source_credits;
        source_credits = 0;
      end

      // Deliver the pulses due
      while (!withdrawing && pulse_due.size() != 0 && pulse_due[0] <= core_cycle) begin
        void'(pulse_due.pop_front());
        source_credits++;
      end
    end
  end

  // Ingress FIFO and its count of entries written
  localparam int FIFO_LIMIT = 480;

  typedef struct {
    logic [95:0] data;
    logic [3:0]  bytes;
    logic        sof;
    logic        eof;
    logic        error;
    logic [2:0]  cause;
    logic        writeoff;
    int          id;
  } entry_t;

  entry_t fifo_entries [$];
  entry_t presented;
  int     entries_written = 0;
  int     fifo_peak = 0;
  int     valid_run = 0;
  int     entropy_of [MAX_FRAMES];
  bit     entered [MAX_FRAMES];

  // Cycles in which each frame's second and third entries were taken, and
  // the number of its EOF entry, for the length cache model
  localparam longint NEVER = 64'h7fff_ffff_ffff;
  int     entries_taken [MAX_FRAMES];
  int     eof_entry [MAX_FRAMES];
  longint second_taken_at [MAX_FRAMES];
  longint third_taken_at [MAX_FRAMES];

  // Empty the FIFO at a reset or link loss
  // The frame whose start the dispatcher took is lost, and every frame whose
  // start was still in the FIFO is sent again from the start.
  task automatic empty_fifo();
    automatic int resend = -1;
    if (in_valid) fifo_entries.push_front(presented);
    foreach (fifo_entries[i])
      if (!fifo_entries[i].writeoff) begin
        if (fifo_entries[i].sof && resend < 0) resend = fifo_entries[i].id;
        else if (!fifo_entries[i].sof && entered[fifo_entries[i].id]) frames[fifo_entries[i].id].may_lose = 1'b1;
      end
    if (source_busy) begin
      if (entered[source_id]) frames[source_id].may_lose = 1'b1;
      else if (resend < 0) resend = source_id;
    end
    if (resend >= 0) next_send = resend;
    fifo_entries.delete();
    source_busy = 1'b0;
  endtask

  always @(posedge core_clk) begin
    automatic bit fire = in_valid && in_ready && !core_rst;
    if (core_rst || ingress_held) begin
      empty_fifo();
      in_valid <= 1'b0;
      valid_run = 0;
    end else begin
      if (fire && !in_writeoff && in_sof) begin
        frames[presented.id].started = 1'b1;
        entered[presented.id] = 1'b1;
        // A frame that arrives while the egress crossings are held is dropped
        if (egress_held) frames[presented.id].may_lose = 1'b1;
        sofs_taken <= sofs_taken + 16'd1;
      end

      // Note the frame's first entries, which start again on a resend
      if (fire && !in_writeoff) begin
        automatic int id = presented.id;
        if (presented.sof) begin
          entries_taken[id]   = 0;
          eof_entry[id]       = 0;
          second_taken_at[id] = NEVER;
          third_taken_at[id]  = NEVER;
        end
        entries_taken[id]++;
        if (entries_taken[id] == 2) second_taken_at[id] = core_cycle;
        if (entries_taken[id] == 3) third_taken_at[id] = core_cycle;
        if (presented.eof) eof_entry[id] = entries_taken[id];
      end
      valid_run++;

      // Write off withdrawn credits between frames
      if (withdrawing && !source_busy && core_cycle >= withdraw_start + WRITEOFF_CYCLES && valid_run > 4) begin
        if (withdraw_credits > 0) begin
          fifo_entries.push_back('{data: 96'(withdraw_credits), bytes: 4'd0, sof: 1'b0, eof: 1'b0, error: 1'b0,
                                   cause: DROP_NONE, writeoff: 1'b1, id: -1});
          entries_written++;
          writeoffs_sent++;
        end
        withdrawing = 1'b0;
        withdraw_credits = 0;
      end

      // Begin a frame on a credit
      if (!source_busy && next_send < send_limit && valid_run > 4
          && (!honor_fc || (source_credits > 0 && !withdrawing))) begin
        if (source_credits > 0) source_credits--;
        source_id     = next_send;
        source_offset = 0;
        source_size   = ingress_size(next_send);
        source_busy   = 1'b1;
        next_send     = next_send + 1;
      end

      // Write the next entry, with random gaps
      if (source_busy && fifo_entries.size() < FIFO_LIMIT && $urandom_range(0, 99) < in_duty) begin
        automatic int left = source_size - source_offset;
        automatic entry_t entry;
        for (int b = 0; b < 12; b++)
          entry.data[8*b +: 8] = b < left ? ingress_byte(source_id, source_offset + b, entropy_of[source_id]) : 8'd0;
        entry.bytes    = 4'(left >= 12 ? 12 : left);
        entry.sof      = source_offset == 0;
        entry.eof      = left <= 12;
        entry.error    = left <= 12 && (frames[source_id].kind == KIND_CRC || frames[source_id].kind == KIND_SHORT)
                         || (source_offset == 0 && frames[source_id].kind == KIND_MARKED);
        entry.cause    = frames[source_id].kind == KIND_CRC ? DROP_CRC
                         : frames[source_id].kind == KIND_SHORT ? DROP_MISMATCH
                         : frames[source_id].kind == KIND_MARKED && source_offset == 0 ? DROP_FLUSH : DROP_NONE;
        entry.writeoff = 1'b0;
        entry.id       = source_id;
        fifo_entries.push_back(entry);
        entries_written++;
        source_offset = source_offset + 12;
        if (left <= 12) source_busy = 1'b0;
      end

      // Present the FIFO head
      if (!in_valid || fire) begin
        if (fifo_entries.size() != 0) begin
          presented = fifo_entries.pop_front();
          in_valid    <= 1'b1;
          in_data     <= presented.data;
          in_bytes    <= presented.bytes;
          in_sof      <= presented.sof;
          in_eof      <= presented.eof;
          in_error    <= presented.error;
          in_cause    <= presented.cause;
          in_writeoff <= presented.writeoff;
        end else begin
          in_valid <= 1'b0;
        end
      end
      // Track the FIFO fill
      if (fifo_entries.size() + int'(in_valid && !fire) > fifo_peak)
        fifo_peak = fifo_entries.size() + int'(in_valid && !fire);
    end
    // Show the count, invalid while either side is in reset
    // The source writes nothing for four cycles after a reset, because the
    // dispatcher restarts its count of entries read from the first valid
    // count and an entry counted before then would read as 1,023 waiting.
    ingress_entries <= {valid_run > 0, 10'(entries_written)};
  end

  // Receive egress words

  int          stall_percent = 20;
  bit          egress_stop = 1'b0;
  bit          sink_open = 1'b0;
  int          sink_id;
  int          sink_bytes;
  int          last_seen = -1;
  int          words_pending = 0;
  bit          sink_bad;
  longint      sink_activity = 0;
  int          aborted_ids [$];

  int          words_taken = 0;
  int          words_sent = 0;
  int          frame_ends [$];
  bit          stop_at_eof = 1'b0;

  // Frame of each word taken, as id * 2 plus 1 on its last word
  int          word_frames [$];
  int          sent_words [MAX_FRAMES];
  bit          frame_left [MAX_FRAMES];

  always @(posedge egress_clk) begin
    if (egress_rst) begin
      out_ready      <= 1'b0;
      transmit_count <= '0;
      words_pending  = 0;
      words_taken    = 0;
      words_sent     = 0;
      // Lose every frame whose last word the reset clears from the transmitter
      foreach (word_frames[i])
        if (word_frames[i] >= 0 && word_frames[i] % 2 == 1 && word_frames[i] / 2 < MAX_FRAMES) begin
          frames[word_frames[i] / 2].seen     = SEEN_ABORT;
          frames[word_frames[i] / 2].may_lose = 1'b1;
        end
      frame_ends.delete();
      word_frames.delete();
      if (sink_open) begin
        frames[sink_id].seen = SEEN_ABORT;
        aborted_ids.push_back(sink_id);
      end
      sink_open = 1'b0;
    end else begin
      out_ready <= !egress_stop && $urandom_range(0, 99) >= stall_percent;

      // Count one link word a cycle, as the transmitter sends them. Words
      // already taken wait while egress is stopped, as in the transmitter,
      // which a core reset does not clear, and a frame counts as sent with
      // its last word.
      if (words_pending > 0 && !egress_stop) begin
        automatic int word = word_frames.pop_front();
        transmit_count <= transmit_count + 16'd1;
        words_pending = words_pending - 1;
        words_sent++;
        if (word >= 0 && word / 2 < MAX_FRAMES) begin
          sent_words[word / 2]++;
          if (word % 2 == 1) frame_left[word / 2] = 1'b1;
        end
        while (frame_ends.size() != 0 && frame_ends[0] <= words_sent) begin
          void'(frame_ends.pop_front());
          frames_sent_egress <= frames_sent_egress + 16'd1;
        end
      end

      if (out_valid && out_ready) begin
        sink_activity <= sink_activity + 1;
        words_pending = words_pending + 1;
        words_taken++;
        word_frames.push_back(!sink_open && !out_sof ? -1
                              : 2 * (out_sof ? int'(out_data[15:0]) : sink_id)
                                + int'(out_abort || (out_eof && out_bytes <= 4'd4)));
        if (out_abort) begin
          if (!sink_open) fail("abort outside a frame");
          else begin
            frames[sink_id].seen = SEEN_ABORT;
            aborted_ids.push_back(sink_id);
          end
          sink_open = 1'b0;
        end else begin
          if (out_sof) begin
            if (sink_open) fail($sformatf("SOF inside frame %0d", sink_id));
            sink_id = {16'd0, out_data[15:0]};
            sink_open = 1'b1;
            sink_bytes = 0;
            sink_bad = 1'b0;
            if (sink_id >= frame_total || sink_id <= last_seen)
              fail($sformatf("frame %0d out of order after %0d", sink_id, last_seen));
            else
              last_seen = sink_id;
          end else if (!sink_open) begin
            fail("data word outside a frame");
          end
          if (sink_open) begin
            if (out_bytes == 4'd0 || out_bytes > 4'd8) fail($sformatf("word of %0d bytes", out_bytes));
            for (int b = 0; b < 8; b++)
              if (b < int'(out_bytes) && sink_bytes + b < frame_bytes(sink_id)
                  && out_data[8*b +: 8] != expected_byte(sink_id, sink_bytes + b) && !sink_bad) begin
                fail($sformatf("frame %0d (S %0d, H %0d, kind %0d) byte %0d is %02x, expected %02x", sink_id,
                               frames[sink_id].length, frames[sink_id].header, frames[sink_id].kind,
                               sink_bytes + b, out_data[8*b +: 8], expected_byte(sink_id, sink_bytes + b)));
                sink_bad = 1'b1;
              end
            sink_bytes = sink_bytes + int'(out_bytes);
            if (out_eof) begin
              if (frames[sink_id].kind != KIND_GOOD)
                fail($sformatf("frame %0d of kind %0d ended good", sink_id, frames[sink_id].kind));
              if (sink_bytes != frames[sink_id].header + frames[sink_id].length - 4)
                fail($sformatf("frame %0d has %0d bytes, expected %0d", sink_id, sink_bytes,
                               frames[sink_id].header + frames[sink_id].length - 4));
              frames[sink_id].seen = SEEN_GOOD;
              sink_open = 1'b0;
              if (out_bytes > 4'd4) begin
                words_pending = words_pending + 1;
                words_taken++;
                word_frames.push_back(2 * sink_id + 1);
              end
              frame_ends.push_back(words_taken);
              // Stop egress with the frame's last words still to send
              if (stop_at_eof) begin
                egress_stop = 1'b1;
                stop_at_eof = 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // Find egress quiet as the shell does: nothing at the merger or the sink
  // and no word sent for 32 egress cycles, then two flops into the core
  int         egress_idle_cycles = 0;
  logic [1:0] egress_quiet_sync = 2'b00;

  always @(posedge egress_clk)
    if (egress_rst || out_valid || merge_busy || lane_rd_valid != 2'b00 || order_rd_valid || words_pending != 0 || egress_stop
        || gen_lane[0].slice_valid || gen_lane[1].slice_valid || gen_lane[0].out_valid || gen_lane[1].out_valid
        || order_wr_valid)
      egress_idle_cycles <= 0;
    else if (egress_idle_cycles < 32)
      egress_idle_cycles <= egress_idle_cycles + 1;

  always @(posedge core_clk)
    egress_quiet_sync <= {egress_quiet_sync[0], egress_idle_cycles >= 32};

  assign egress_quiet = egress_quiet_sync[1];

  // Synchronize the egress stop as eg_fc
  logic [1:0] paused_sync = 2'b00;

  always @(posedge core_clk)
    paused_sync <= {paused_sync[0], egress_stop};

  assign egress_paused = paused_sync[1];

  // Bytes of a frame on egress, a bad frame without payload adds one filler
  function automatic int frame_bytes(input int id);
    return frames[id].header + (frames[id].kind == KIND_SHORT ? frames[id].payload : frames[id].length - 4);
  endfunction

  // Check an aborted frame's length once its loss is known to be allowed
  task automatic check_aborts();
    foreach (aborted_ids[i]) begin
      automatic int id = aborted_ids[i];
      if (!frames[id].may_lose && frames[id].kind != KIND_CRC && frames[id].kind != KIND_SHORT)
        fail($sformatf("frame %0d aborted", id));
    end
    aborted_ids.delete();
  endtask

  // Check counter updates and drop events

  int drop_events [8];

  always @(posedge core_clk)
    begin
      for (int l = 0; l < 2; l++) begin
        if (cnt_valid[l]) begin
          automatic int id = int'(cnt_set[l]);
          if (id >= frame_total) fail($sformatf("counter update for unknown set %0d", id));
          else begin
            frames[id].counted++;
            if (int'(cnt_in_bytes[l]) != frames[id].length
                || int'(cnt_out_bytes[l]) != frames[id].length + frames[id].header)
              fail($sformatf("counter update of frame %0d: %0d, %0d", id, cnt_in_bytes[l], cnt_out_bytes[l]));
          end
        end
        if (lane_drop_valid[l]) drop_events[lane_drop_cause[l]]++;
      end
      if (dispatch_drop_valid) drop_events[dispatch_drop_cause]++;
    end

  // Check the admission horizon, the grants and the recalls

  // A change reaches the horizon eight cycles after it happens, which is
  // seven after it shows on a port and eight for a walk length, an input.
  // Each cycle's values are kept in a ring for the checks that look back.
  // A dispatch raises the horizon to T_u - 14 words less the countdown of
  // the latest start in the cycle that the raise is worked out, four cycles
  // after the dispatch. That countdown stops a cycle after egress_paused
  // rises, four cycles before the horizon's own clock, so the frame's ready
  // time is taken from the raise when it reaches the horizon.
  localparam int PIN_WORDS     = 14;
  localparam int START_THIRDS  = 3 * (UNLOADED_WORDS - PIN_WORDS);
  localparam int ENTRY_THIRDS  = 20;
  localparam int BUDGET_THIRDS = 3 * BUDGET_WORDS;
  localparam int FREE_THIRDS   = 3 * (BUDGET_WORDS + UNCOUNTED_WORDS - UNLOADED_WORDS);
  localparam int PORT_LAG      = 7;
  localparam int ENTRY_CYCLES  = 12;
  localparam int RING          = 32;
  localparam int RECENT_MAX    = 8;

  function automatic int charge_of(input int limit);
    return (limit + 7) / 8 + 1;
  endfunction

  function automatic int idle_credits(input int limit);
    automatic int count = (BUDGET_WORDS + UNCOUNTED_WORDS - UNLOADED_WORDS) / charge_of(limit) + 1;
    return count < CREDITS_MAX ? count : CREDITS_MAX;
  endfunction

  // Cut of a cached frame's start, 20 thirds for each layer short of
  // MAX_DEPTH that a header of this many words cannot hold
  function automatic int depth_cut(input int words);
    automatic int depth = VARIANT == VARIANT_LABEL ? (8 * words - 14) / 4 : 8 * words / 38;
    if (depth < 1) depth = 1;
    if (depth > MAX_DEPTH) depth = MAX_DEPTH;
    return ENTRY_THIRDS * (MAX_DEPTH - depth);
  endfunction

  // Waiting ingress FIFO entries at 9/2 thirds each, rounded up
  function automatic int waiting_thirds(input int entries);
    return entries > 512 ? 2304 : (9 * entries + 1) / 2;
  endfunction

  // Frames dispatched and not yet sent
  // Each keeps the live time from which egress may send it and the fewest
  // egress words it can take. Walk drops are left out.
  typedef struct {
    int     id;
    longint seen;
    int     header;
    int     limit;
    int     beats;
    int     words;
    bit     errored;
  } bound_t;

  bound_t bound_frames [$];
  int     open_id = -1;

  function automatic int least_words(input bound_t frame);
    return frame.words >= 0 ? frame.words : (frame.header + 16 * frame.beats) / 8;
  endfunction

  // Per frame: its cached charge and start cut once the fall is settled,
  // its raise and its ready time on the horizon's clock
  int     cached_price [MAX_FRAMES];
  int     cut_of       [MAX_FRAMES];
  int     raise_of     [MAX_FRAMES];
  longint ready_of     [MAX_FRAMES];

  // Frames shown in each cycle, and the terms of the bound for those whose
  // ready time was not yet known
  int     shown_count_at [RING];
  int     step_at        [RING];
  bit     grant_state_at [RING];
  int     shown_id_at    [RING][2];
  int     start_next_at  [RING];
  longint known_bound_at [RING];
  bit     known_on_at    [RING];
  int     recent_count_at  [RING];
  int     recent_id_at     [RING][RECENT_MAX];
  longint recent_behind_at [RING][RECENT_MAX];

  longint live = 0;
  int     credits_out = 0;
  int     reads_counted = 0;
  longint reads_due [$];

  int     horizon_at     [RING];
  int     outstanding_at [RING];
  int     dispatched_at  [RING];
  int     waiting_at     [RING];
  int     charge_at      [RING];
  bit     pending_at     [RING];
  bit     paused_at      [RING];
  bit     changed_at     [RING];
  bit     walked_at      [RING];
  bit     ended_at       [RING];
  bit     reset_at       [RING];
  longint live_at        [RING];
  longint bound_at       [RING];
  bit     bound_on_at    [RING];

  logic [1:0] desc_valid_q = 2'b00;
  logic [1:0] desc_ready_q = 2'b00;
  bit         held_drop_seen = 1'b0;
  int         writeoff_seen = 0;
  logic [3:0] grant_seen = '0;
  logic [9:0] limit_written_value = 10'(HEADER_MAX);
  logic [9:0] limit_effect_seen = 10'(HEADER_MAX);
  logic       recall_seen = 1'b0;

  longint last_grant = -100;
  int     room_run = 0;
  longint limit_written = -100;
  int     limit_before = HEADER_MAX;
  bit     write_clean = 1'b0;
  bit     recalled_since_write = 1'b0;
  int     recall_high = 0;
  int     recall_period = -1;
  int     gap_least_out = 0;

  int     bound_checks = 0;
  longint bound_margin = 1 << 30;
  longint bound_closest = 0;
  int     need_peak = 0;
  int     late_peak = 0;
  int     still_checks = 0;
  int     pause_checks = 0;
  int     grants_checked = 0;
  int     waiting_peak = 0;
  int     lowerings_checked = 0;
  int     raises_checked = 0;
  int     raises_effective = 0;
  int     recall_requests = 0;
  int     recall_repeats = 0;

  function automatic int ring(input longint cycle);
    return int'(cycle % RING);
  endfunction

  // Find a flag in a span of past cycles
  function automatic bit any_in(input bit flags [RING], input longint now, input int first, input int last);
    for (int back = first; back <= last; back++)
      if (flags[ring(now - back)]) return 1'b1;
    return 1'b0;
  endfunction

  // Price the frames shown in a past cycle while they still count as
  // credits, at the cached charge where the cache lowered it
  function automatic int shown_thirds(input longint cycle, input int charge);
    automatic int total = 0;
    for (int n = 0; n < shown_count_at[ring(cycle)]; n++) begin
      automatic int id = shown_id_at[ring(cycle)][n];
      total += id >= 0 && cached_price[id] > 0 ? 3 * cached_price[id] : 3 * charge;
    end
    return total;
  endfunction

  // Price the credits as a check sees them lag cycles before a grant at
  // cycle g: the count outstanding and the newest frame at the charge of
  // that cycle, and the five frames shown before it at their own prices
  function automatic int price_seen(input longint g, input int lag);
    automatic int charge = charge_at[ring(g - lag)];
    automatic int total  = 3 * charge * (outstanding_at[ring(g - lag - 1)] + dispatched_at[ring(g - lag - 1)]);
    for (int back = lag + 2; back <= lag + 6; back++)
      total += shown_thirds(g - back, charge);
    return total;
  endfunction

  always @(posedge core_clk) begin
    automatic longint k = core_cycle;
    automatic int     step = grant_clear ? 0 : int'(4'(grant_next - grant_seen));
    automatic int     dispatched = 0;
    automatic int     spends;
    automatic bit     changed = pay_valid != 2'b00;
    automatic bit     ended = pay_valid != 2'b00 && pay_last;
    automatic int     waiting;
    automatic longint bound = 0;
    automatic bit     bound_on = 1'b0;
    automatic int     recent = 0;
    automatic int     start_next;
    automatic bit     warm = k > 2 * RING;

    // Count the entries waiting
    // An entry read leaves e ENTRY_CYCLES after its read, counted to the
    // room register, which takes this cycle's count in the next.
    if (core_rst || ingress_held || !ingress_entries[10]) begin
      reads_counted = int'(ingress_entries[9:0]);
      reads_due.delete();
      waiting = 0;
    end else begin
      while (reads_due.size() != 0 && reads_due[0] <= k - ENTRY_CYCLES + 1) begin
        void'(reads_due.pop_front());
        reads_counted = (reads_counted + 1) % 1024;
      end
      waiting = int'(10'(ingress_entries[9:0] - 10'(reads_counted)));
    end
    if (in_valid && in_ready && !core_rst && !ingress_held)
      reads_due.push_back(k);
    if (waiting > waiting_peak) waiting_peak = waiting;

    // Count the credits outstanding after this cycle
    // A frame sent without a credit spends none and is priced only while
    // the dispatcher prices it, because the receiver drops such a frame.
    shown_count_at[ring(k)] = 0;
    for (int l = 0; l < 2; l++)
      if (desc_valid[l] && !(desc_valid_q[l] && !desc_ready_q[l])) begin
        automatic int id = int'(desc[l].counter);
        shown_id_at[ring(k)][dispatched] = id < MAX_FRAMES ? id : -1;
        if (id < MAX_FRAMES) begin
          cached_price[id] = 0;
          cut_of[id]       = 0;
        end
        dispatched++;
        changed = 1'b1;
      end
    shown_count_at[ring(k)] = dispatched;
    spends = dispatched + int'(dispatch_drop_valid && dispatch_drop_cause != DROP_FLUSH) + int'(held_drop_seen);
    begin
      automatic int freed = writeoff_seen < credits_out ? writeoff_seen : credits_out;
      automatic int left = credits_out + step - int'(spends != 0 && credits_out != 0) - freed;
      credits_out = core_rst || ingress_held || left < 0 ? 0 : left;
    end
    if (credits_out > CREDITS_MAX)
      fail($sformatf("%0d credits outstanding, more than %0d", credits_out, CREDITS_MAX));

    // Count live time
    // The horizon's own clock stops five cycles after egress_paused rises
    if (warm) live = live_at[ring(k - 1)] + (paused_at[ring(k - 5)] ? 0 : 5);

    // Count the latest start down as the dispatcher does, restarting it a
    // cycle after each dispatch and stopping it a cycle after egress_paused
    // rises
    begin
      automatic int left = reset_at[ring(k - 1)] ? 0 : start_next_at[ring(k - 1)];
      start_next = dispatched != 0 && !reset_at[ring(k - 1)] ? START_THIRDS
                   : !paused_at[ring(k - 1)] ? (left > 5 ? left - 5 : 0) : left;
    end

    // Work out each raise from the start four cycles after the dispatch,
    // less the cut of a frame charged from the cache, and its ready time
    // once it reaches the horizon
    if (warm) begin
      for (int n = 0; n < shown_count_at[ring(k - 4)]; n++) begin
        automatic int id = shown_id_at[ring(k - 4)][n];
        if (id >= 0) raise_of[id] = start_next > cut_of[id] ? start_next - cut_of[id] : 0;
      end
      for (int n = 0; n < shown_count_at[ring(k - PORT_LAG)]; n++) begin
        automatic int id = shown_id_at[ring(k - PORT_LAG)][n];
        if (id >= 0) ready_of[id] = live + raise_of[id];
      end
    end

    // Follow the frames dispatched
    // A last beat shown with a descriptor belongs to the frame before it.
    if (core_rst || ingress_held || egress_held || flush != 2'b00) begin
      bound_frames.delete();
      open_id = -1;
    end else begin
      if (pay_valid != 2'b00 && bound_frames.size() != 0 && bound_frames[$].id == open_id
          && bound_frames[$].words < 0) begin
        if (!pay_last)
          bound_frames[$].beats++;
        else begin
          bound_frames[$].errored = pay_error;
          bound_frames[$].words = pay_error ? least_words(bound_frames[$])
                                  : (bound_frames[$].header + frames[open_id].length + 7) / 8;
        end
      end

      // Take the header that the walk found, which a table write may have
      // changed since the dispatch
      for (int l = 0; l < 2; l++)
        if (walk_valid[l] && !walk_dropped[l] && !flush_now)
          foreach (bound_frames[i])
            if (bound_frames[i].id == walk_ids[l]) begin
              bound_frames[i].header = int'(walk_length[l]) < bound_frames[i].limit ? int'(walk_length[l])
                                       : bound_frames[i].limit;
              if (bound_frames[i].words >= 0)
                bound_frames[i].words = bound_frames[i].errored
                                        ? (bound_frames[i].header + 16 * bound_frames[i].beats) / 8
                                        : (bound_frames[i].header + frames[bound_frames[i].id].length + 7) / 8;
            end

      for (int l = 0; l < 2; l++)
        if (desc_valid[l] && !(desc_valid_q[l] && !desc_ready_q[l])) begin
          open_id = int'(desc[l].counter);
          if (open_id < frame_total) frames[open_id].lane = l;
          if (open_id < frame_total && frames[open_id].kind != KIND_WALK)
            bound_frames.push_back('{id: open_id, seen: k,
                                     header: head_header[frames[open_id].head] < int'(limit_in_effect)
                                             ? head_header[frames[open_id].head] : int'(limit_in_effect),
                                     limit: int'(limit_in_effect), beats: 0, words: -1, errored: 1'b0});
        end
      for (int i = bound_frames.size() - 1; i >= 0; i--)
        if (frame_left[bound_frames[i].id]) bound_frames.delete(i);
    end

    // Find the bound of the frames dispatched. A frame shown in the last
    // seven cycles has no ready time yet, so its words behind are kept and
    // its term is taken at the compare.
    begin
      automatic longint behind = 0;
      for (int i = bound_frames.size() - 1; i >= 0; i--) begin
        automatic int owed = least_words(bound_frames[i]) - sent_words[bound_frames[i].id];
        behind += 3 * (owed > 0 ? owed : 0);
        if (bound_frames[i].seen <= k - PORT_LAG) begin
          if (!bound_on || ready_of[bound_frames[i].id] + behind > bound)
            bound = ready_of[bound_frames[i].id] + behind;
          bound_on = 1'b1;
        end else if (recent < RECENT_MAX) begin
          recent_id_at[ring(k)][recent]     = bound_frames[i].id;
          recent_behind_at[ring(k)][recent] = behind;
          recent++;
        end else
          fail($sformatf("more than %0d frames shown in %0d cycles", RECENT_MAX, PORT_LAG));
      end
    end
    recent_count_at[ring(k)] = recent;

    if (warm && !core_rst && !any_in(reset_at, k, 1, PORT_LAG + 2)) begin
      automatic bit     then_on = bound_on_at[ring(k - PORT_LAG)];
      automatic longint then_bound = bound_at[ring(k - PORT_LAG)];

      // Add the terms of the frames whose ready time was not known then
      for (int n = 0; n < recent_count_at[ring(k - PORT_LAG)]; n++) begin
        automatic longint term = ready_of[recent_id_at[ring(k - PORT_LAG)][n]]
                                 + recent_behind_at[ring(k - PORT_LAG)][n];
        if (!then_on || term > then_bound) then_bound = term;
        then_on = 1'b1;
      end

      // Compare with the bound as the ports showed it seven cycles back
      if (then_on) begin
        automatic longint least = then_bound - live;
        bound_checks++;
        if (longint'(horizon) - least < bound_margin) begin
          bound_margin  = longint'(horizon) - least;
          bound_closest = k;
        end
        if (longint'(horizon) < least)
          fail($sformatf("horizon %0d thirds, below the %0d that the frames dispatched need", horizon, least));
      end

      // Check the fall with nothing new
      if (!any_in(changed_at, k, PORT_LAG - 2, PORT_LAG + 2) && !any_in(walked_at, k, PORT_LAG - 1, PORT_LAG + 3)) begin
        automatic int previous = horizon_at[ring(k - 1)];
        automatic int fall = paused_at[ring(k - 5)] ? 0 : 5;
        automatic bit steady = paused_at[ring(k - 4)] == paused_at[ring(k - 5)]
                               && paused_at[ring(k - 5)] == paused_at[ring(k - 6)];
        automatic int expected = previous > fall ? previous - fall : 0;
        automatic int other = previous > 5 - fall ? previous - (5 - fall) : 0;
        still_checks++;
        if (int'(horizon) != expected && (steady || int'(horizon) != other))
          fail($sformatf("horizon went from %0d to %0d thirds with no change pending, egress %0s", previous, horizon,
                         paused_at[ring(k - 5)] ? "paused" : "running"));
      end

      // Check the horizon while paused
      if (paused_at[ring(k - 4)] && paused_at[ring(k - 5)] && paused_at[ring(k - 6)]) begin
        pause_checks++;
        if (int'(horizon) < horizon_at[ring(k - 1)] && !any_in(walked_at, k, PORT_LAG, PORT_LAG + 3)
            && !any_in(ended_at, k, PORT_LAG - 1, PORT_LAG + 2))
          fail($sformatf("horizon fell from %0d to %0d thirds while egress was paused", horizon_at[ring(k - 1)],
                         horizon));
      end
    end

    // Check each grant against both checks, the first with the prices of
    // two cycles before, the second of one
    // The count kept for a cycle is the one in force in the next. A frame
    // stays priced from its dispatch until its charge has reached the
    // horizon, which is six cycles of descriptors on the port, and from the
    // cycle of the cache's fall, the second of those, at its cached charge.
    // Each grant is judged a cycle late, once the fall of the frame shown
    // three cycles before it is settled.
    if (warm) begin
      automatic longint g = k - 1;
      automatic int priced = outstanding_at[ring(g - 3)] + dispatched_at[ring(g - 8)] + dispatched_at[ring(g - 7)]
                             + dispatched_at[ring(g - 6)] + dispatched_at[ring(g - 5)] + dispatched_at[ring(g - 4)]
                             + dispatched_at[ring(g - 3)];
      automatic int price = price_seen(g, 2);
      automatic int price_late = price_seen(g, 1);
      automatic int seen = horizon_at[ring(g - 1)];
      automatic int need = seen + price + waiting_thirds(waiting_at[ring(g - 3)]);
      automatic bit room = !grant_state_at[ring(g)] && !any_in(pending_at, g, 1, 3)
                           && outstanding_at[ring(g - 1)] < CREDITS_MAX
                           && need + 3 <= BUDGET_THIRDS && price_late <= FREE_THIRDS
                           && !any_in(reset_at, g, 1, PORT_LAG + 2);
      if (step_at[ring(g)] != 0) begin
        grants_checked++;
        if (need > need_peak) need_peak = need;
        if (3 * UNLOADED_WORDS + price_late > late_peak) late_peak = 3 * UNLOADED_WORDS + price_late;
        if (need > BUDGET_THIRDS)
          fail($sformatf("grant with horizon + P + 1.5 x e at %0d thirds, above %0d (horizon %0d, n %0d, P %0d, e %0d)",
                         need, BUDGET_THIRDS, seen, priced, price, waiting_at[ring(g - 3)]));
        if (price_late > FREE_THIRDS)
          fail($sformatf("grant with T_u + P at %0d thirds, above %0d (P %0d a cycle before)",
                         3 * UNLOADED_WORDS + price_late, 3 * (BUDGET_WORDS + UNCOUNTED_WORDS), price_late));
        if (outstanding_at[ring(g - 1)] >= CREDITS_MAX)
          fail($sformatf("grant with %0d credits outstanding", outstanding_at[ring(g - 1)]));
        if (pending_at[ring(g - 1)])
          fail("grant while a new header limit waits");
        if (g - last_grant < 5)
          fail($sformatf("grants %0d cycles apart", g - last_grant));
        last_grant = g;
      end

      // Check that room is used
      room_run = step_at[ring(g)] != 0 || !room ? 0 : room_run + 1;
      if (room_run == 12)
        fail($sformatf("no grant for 12 cycles with room (%0d of %0d thirds, T_u + P at %0d of %0d, n %0d, e %0d)",
                       need, BUDGET_THIRDS, 3 * UNLOADED_WORDS + price_late, 3 * (BUDGET_WORDS + UNCOUNTED_WORDS),
                       priced, waiting_at[ring(g - 3)]));
    end

    // Check limit changes and recalls
    if (core_rst) begin
      recall_high   = 0;
      recall_period = -1;
      limit_written = k + 1;
      limit_before  = HEADER_MAX;
      write_clean   = 1'b1;
      recalled_since_write = 1'b0;
    end else if (warm) begin
      automatic bit raise_waits = header_limit > limit_in_effect;

      if (header_limit != limit_written_value) begin
        limit_written = k;
        limit_before  = int'(limit_in_effect);
        write_clean   = !pending_at[ring(k - 1)];
        recalled_since_write = 1'b0;
      end

      // Check a lowering in five cycles, also one that replaces a raise
      if (k == limit_written + 5 && int'(header_limit) <= limit_before) begin
        lowerings_checked++;
        if (limit_in_effect != header_limit)
          fail($sformatf("limit %0d not in effect 5 cycles after it was written, %0d still in effect", header_limit,
                         limit_in_effect));
      end

      // Check the recall at a raise
      if (k == limit_written + 7 && write_clean && int'(header_limit) > limit_before) begin
        automatic bit all_out = 1'b1;
        automatic bit none_out = 1'b1;
        for (int back = 3; back <= 9; back++) begin
          if (back <= 7 && outstanding_at[ring(k - back)] == 0) all_out = 1'b0;
          if (outstanding_at[ring(k - back)] != 0) none_out = 1'b0;
        end
        raises_checked++;
        if (all_out && !recalled_since_write)
          fail($sformatf("no recall within 7 cycles of a raise to %0d with credits outstanding", header_limit));
        if (none_out && (recalled_since_write || limit_in_effect != header_limit))
          fail($sformatf("raise to %0d with no credit outstanding: %0d in effect after 7 cycles%s", header_limit,
                         limit_in_effect, recalled_since_write ? ", recalled" : ""));
      end

      // Check the request length and repeat
      // The interface's 2.8 us between withdraws is the same period of 255
      // cycles, counted from the start of one request to the next.
      if (recall && !recall_seen) begin
        recall_requests++;
        if (!raise_waits)
          fail($sformatf("recall with no raise waiting, limit %0d written and %0d in effect", header_limit,
                         limit_in_effect));
        else if (recalled_since_write || k - limit_written > 7) begin
          recall_repeats++;
          if (recall_period != 255)
            fail($sformatf("recall repeated %0d cycles after the last one began, 255 expected", recall_period));
        end
        recalled_since_write = 1'b1;
        recall_high   = 0;
        recall_period = 0;
        gap_least_out = CREDITS_MAX;
      end
      if (recall) recall_high++;
      if (!recall && recall_seen && recall_high != 16)
        fail($sformatf("recall held for %0d cycles", recall_high));
      if (recall_period >= 0) begin
        recall_period++;
        if (!recall && credits_out < gap_least_out) gap_least_out = credits_out;
        if (recall_period == 256 && !recall && raise_waits && gap_least_out > 0)
          fail($sformatf("no recall 255 cycles after the last one began, with a raise to %0d waiting and credits outstanding",
                         header_limit));
      end

      // Check a raise in effect
      if (limit_in_effect != limit_effect_seen && !any_in(reset_at, k, 1, 2)) begin
        if (limit_in_effect > limit_effect_seen) begin
          raises_effective++;
          if (outstanding_at[ring(k - 2)] != 0)
            fail($sformatf("raise to %0d in effect with %0d credits outstanding", limit_in_effect,
                           outstanding_at[ring(k - 2)]));
        end
        if (limit_in_effect != header_limit && k - limit_written >= 5)
          fail($sformatf("limit %0d in effect, %0d written", limit_in_effect, header_limit));
      end
    end

    // Keep this cycle's values
    horizon_at[ring(k)]     = int'(horizon);
    step_at[ring(k)]        = step;
    grant_state_at[ring(k)] = core_rst || grant_clear || ingress_held;
    start_next_at[ring(k)]  = start_next;
    outstanding_at[ring(k)] = credits_out;
    dispatched_at[ring(k)]  = dispatched;
    waiting_at[ring(k)]     = waiting;
    charge_at[ring(k)]      = charge_of(int'(limit_in_effect));
    pending_at[ring(k)]     = header_limit != limit_in_effect;
    paused_at[ring(k)]      = egress_paused;
    changed_at[ring(k)]     = changed;
    walked_at[ring(k)]      = walk_valid != 2'b00;
    ended_at[ring(k)]       = ended;
    reset_at[ring(k)]       = core_rst;
    live_at[ring(k)]        = live;
    bound_at[ring(k)]       = bound;
    bound_on_at[ring(k)]    = bound_on && !core_rst;

    desc_valid_q        = desc_valid;
    desc_ready_q        = desc_ready;
    held_drop_seen      = dispatch.drop_held;
    writeoff_seen       = in_valid && in_ready && in_writeoff && !core_rst && !ingress_held ? int'(in_data[3:0]) : 0;
    grant_seen          = grant_clear ? 4'd0 : grant_next;
    limit_written_value = header_limit;
    limit_effect_seen   = limit_in_effect;
    recall_seen         = recall;
  end

  // Model the header length cache and drive the table write gate

  // The model follows the dispatcher's register timing. A sample k holds
  // what the ports showed in core cycle k, so a descriptor seen in s was
  // dispatched in d = s - 1, and its cache entry is read in d. A hit lowers
  // the charge in d + 3, so a frame's charge is settled three samples after
  // its descriptor shows. A walk reported in r fills its entry in r + 1,
  // and a lookup of the row written in that cycle misses.
  localparam int SWEEP_CYCLES = 512;
  localparam int ROW_ENTRIES  = 8;
  localparam int WAIT_SLACK   = 12;

  typedef enum int {
    MODEL_SWEEP,
    MODEL_ON,
    MODEL_DRAIN
  } model_state_t;

  model_state_t model_state = MODEL_SWEEP;
  int           model_row = 0;
  bit           model_swept = 1'b0;
  bit           model_busy = 1'b0;
  int           model_words [HEADS];
  model_state_t state_at [RING];

  longint seen_at     [MAX_FRAMES];
  int     lookup_of   [MAX_FRAMES];
  int     lane_of     [MAX_FRAMES];
  int     limit_of    [MAX_FRAMES];
  int     charge_of_frame [MAX_FRAMES];
  bit     cached_of   [MAX_FRAMES];
  bit     fill_of     [MAX_FRAMES];
  bit     sure_of     [MAX_FRAMES];
  int     limit_then  [MAX_FRAMES];
  longint reported_at [MAX_FRAMES];
  longint cut_at      [MAX_FRAMES];

  int     walking [$];
  int     unsettled [$];
  int     charge_queue [$];
  longint takes_due [$];

  longint last_write_cycle = -10;
  int     last_write_row = -1;
  bit     fill_due = 1'b0;
  int     fill_head;
  int     fill_words;

  longint limit_changed = 0;
  longint limit_changed_before = 0;
  int     limit_last = HEADER_MAX;
  int     limit_previous = HEADER_MAX;
  longint last_quiet = 0;

  // Each lane's queue of frames whose walk is still to report, as the
  // dispatcher counts it, to find a frame's own drop reported in the cycle
  // after its dispatch
  int     queue_model [2] = '{0, 0};
  bit     queue_reported [2] = '{0, 0};
  bit     quiet_previous = 1'b1;

  logic [1:0] model_valid_q = 2'b00;
  logic [1:0] model_ready_q = 2'b00;
  int     horizon_seen [RING];
  bit     pay_seen     [RING];
  bit     walk_seen    [RING];
  int     dispatch_seen [RING];
  bit     pause_seen   [RING];
  logic [1:0] lone_drop_seen [RING];

  // Table writes asked for, each a head and its new header length
  typedef struct {
    int head;
    int header;
    int change_least;
    int change_spread;
    int done_spread;
    int done_least;
  } table_write_t;

  table_write_t write_queue [$];
  int           writer_phase = 0;
  longint       writer_due;
  int           writer_wait = 0;
  longint       writer_taken_at = -1;

  int     writes_taken = 0;
  int     writes_reissued = 0;
  int     wait_worst = 0;
  int     wait_horizon = 0;
  longint writer_asked;
  int     wait_over_microsecond = 0;
  int     frames_cached = 0;
  int     frames_settled = 0;
  int     charges_checked = 0;
  int     charges_cached = 0;
  int     walks_checked = 0;
  int     takes_checked = 0;
  int     takes_with_cached_before = 0;
  int     taken_first_after_reset = 0;
  longint reset_ended = -10;

  function automatic int header_words(input int bytes);
    return (bytes + 7) / 8;
  endfunction

  function automatic bit on_at(input longint cycle);
    return state_at[ring(cycle)] == MODEL_ON;
  endfunction

  // Write a table entry through the gate, as the host bridge and write
  // sequencer do
  task automatic table_write(input int head, input int header, input int change_least = 2,
                             input int change_spread = 10, input int done_spread = 3,
                             input int done_least = 1);
    write_queue.push_back('{head: head, header: header, change_least: change_least,
                            change_spread: change_spread, done_spread: done_spread,
                            done_least: done_least});
  endtask

  task automatic writes_settle(input string what);
    automatic longint start = core_cycle;
    while ((write_queue.size() != 0 || writer_phase != 0) && core_cycle - start < 100000) @(posedge core_clk);
    if (write_queue.size() != 0 || writer_phase != 0)
      fail($sformatf("%s: %0d table writes not done after 100,000 core cycles", what,
                     write_queue.size()));
    repeat (2) @(posedge core_clk);
  endtask

  // Change an entry, and lower the least words of every frame on that head
  // whose walk has not yet read it
  task automatic change_entry(input int head, input int header);
    head_header[head] = header;
    foreach (bound_frames[i])
      if (frames[bound_frames[i].id].head == head && reported_at[bound_frames[i].id] < 0
          && header < bound_frames[i].header)
        bound_frames[i].header = header;
  endtask

  always @(posedge core_clk) begin
    automatic longint     x = core_cycle;
    automatic bit         quiet = core_rst || flush_now;
    automatic int         shown = 0;
    automatic logic [1:0] shown_lanes = 2'b00;
    automatic logic [1:0] lone_drop = 2'b00;

    state_at[ring(x)] = model_state;
    if (header_limit != 10'(limit_last)) begin
      limit_changed_before = limit_changed;
      limit_changed = x;
      limit_previous = limit_last;
      limit_last = int'(header_limit);
    end
    // Drop every frame that a flush or reset cuts. A frame whose fall came
    // in the cycle before still settles, because it keeps that charge.
    if (quiet) begin
      last_quiet = x;
      foreach (walking[i]) cut_at[walking[i]] = x;
      walking.delete();
      for (int i = unsettled.size() - 1; i >= 0; i--)
        if (seen_at[unsettled[i]] > x - 3) unsettled.delete(i);
      charge_queue.delete();
    end

    // Look up the head of each frame dispatched in the last cycle
    // A written limit is priced five cycles after it shows, so a frame
    // dispatched sooner keeps the limit before it.
    for (int l = 0; l < 2; l++)
      if (desc_valid[l] && !(model_valid_q[l] && !model_ready_q[l])) begin
        automatic int id = int'(desc[l].counter);
        automatic int head = int'(desc[l].head);
        shown++;
        shown_lanes[l] = 1'b1;
        if (!quiet && id < frame_total) begin
          seen_at[id]       = x;
          lane_of[id]       = l;
          lookup_of[id]     = last_write_cycle == x - 1 && last_write_row == head / ROW_ENTRIES ? -1 : model_words[head];
          limit_then[id]    = x - limit_changed >= 6 ? int'(header_limit)
                              : limit_changed - limit_changed_before >= 6 ? limit_previous : -1;
          limit_of[id]      = limit_then[id] >= 0 ? limit_then[id] : int'(header_limit);
          fill_of[id]       = on_at(x - 1) && lookup_of[id] < 0;
          reported_at[id]   = -1;
          cut_at[id]        = -1;
          cached_of[id]     = 1'b0;
          charge_of_frame[id] = 0;
          sure_of[id]       = x - limit_changed > 8 && x - last_quiet > 4;
          walking.push_back(id);
          unsettled.push_back(id);
        end
      end

    // Count each lane's queue as the dispatcher does, and find the walks
    // reported while a lane holds exactly one frame
    for (int l = 0; l < 2; l++) begin
      queue_model[l] = quiet_previous ? 0 : queue_model[l] + int'(shown_lanes[l]) - int'(queue_reported[l]);
      queue_reported[l] = walk_valid[l] && queue_model[l] != 0 && !flush_now;
      if (walk_valid[l] && queue_model[l] == 1) lone_drop[l] = walk_dropped[l];
    end
    quiet_previous = quiet;

    // Settle each charge three samples after its descriptor showed
    // A hit lowers the charge only with the cache on from the lookup to the
    // fall, no dispatch in the two cycles after the frame's own, the frame's
    // EOF not yet taken and no drop reported for it. A walk report of
    // another frame does not stop the fall.
    while (unsettled.size() != 0 && seen_at[unsettled[0]] <= x - 3) begin
      automatic int     id = unsettled.pop_front();
      automatic longint s = seen_at[id];
      automatic longint d = s - 1;
      automatic bit     eof_taken = eof_entry[id] == 1
                                    || (eof_entry[id] == 2 && second_taken_at[id] <= d + 1)
                                    || (eof_entry[id] == 3 && third_taken_at[id] <= d + 1 && second_taken_at[id] <= d);
      automatic bit     open = on_at(s - 1) && on_at(s) && on_at(s + 1) && on_at(s + 2)
                               && dispatch_seen[ring(s + 1)] == 0 && dispatch_seen[ring(s + 2)] == 0
                               && !lone_drop_seen[ring(s)][lane_of[id]] && !eof_taken;
      automatic bit     limit_known = limit_then[id] >= 0;
      automatic int     full = charge_of(limit_of[id]);
      automatic bit     hit = open && lookup_of[id] >= 0 && lookup_of[id] + 1 < full;
      frames_settled++;
      if (open && lookup_of[id] >= 0 && !limit_known)
        fail($sformatf("frame %0d dispatched between two limit writes 6 or fewer cycles apart with its head cached, which the model cannot price",
                       id));
      cached_of[id] = hit;
      if (hit) begin
        frames_cached++;
        cached_price[id] = lookup_of[id] + 1;
        cut_of[id]       = depth_cut(lookup_of[id]);
      end
      if (limit_known) charge_of_frame[id] = hit ? lookup_of[id] + 1 : full;
      if (limit_known && sure_of[id]) charge_queue.push_back(id);
    end

    // Fill the entry of a walk reported in the last cycle
    if (fill_due && on_at(x)) begin
      model_words[fill_head] = fill_words;
      last_write_cycle = x;
      last_write_row = fill_head / ROW_ENTRIES;
    end
    fill_due = 1'b0;

    // Take each walk report, lane 0 first for the fill
    // Only a frame whose lookup missed fills, never one charged from the
    // cache.
    for (int l = 0; l < 2; l++)
      if (walk_valid[l] && !quiet) begin
        automatic int id = walk_ids[l];
        if (id >= 0 && id < frame_total && reported_at[id] < 0 && seen_at[id] >= 0) begin
          reported_at[id] = x;
          foreach (walking[i])
            if (walking[i] == id) begin
              walking.delete(i);
              break;
            end
          if (!walk_dropped[l] && fill_of[id] && on_at(x) && !cached_of[id] && !fill_due) begin
            fill_due   = 1'b1;
            fill_head  = frames[id].head;
            fill_words = header_words(int'(walk_length[l]));
          end

          // Check that no frame walks above its own charge within its limit
          if (!walk_dropped[l] && charge_of_frame[id] > 0 && int'(walk_length[l]) <= limit_of[id]) begin
            walks_checked++;
            if (header_words(int'(walk_length[l])) + 1 > charge_of_frame[id])
              fail($sformatf("frame %0d on head %0d walked %0d bytes (charge %0d words) above its charge of %0d words%s",
                             id, frames[id].head, walk_length[l], header_words(int'(walk_length[l])) + 1,
                             charge_of_frame[id], cached_of[id] ? " from the cache" : ""));
          end
        end
      end

    // Check each take two samples late, once every charge before it settled.
    // A frame charged from the cache counts from the cycle after its fall,
    // three cycles after its dispatch, until the cycle of its report.
    while (takes_due.size() != 0 && takes_due[0] <= x - 2) begin
      automatic longint c = takes_due.pop_front();
      takes_checked++;
      for (int id = frame_total - 1; id >= 0 && id >= frame_total - 2000; id--)
        if (cached_of[id] && seen_at[id] + 2 <= c - 1 && !(reported_at[id] >= 0 && reported_at[id] <= c - 1)
            && !(cut_at[id] >= 0 && cut_at[id] <= c - 1)) begin
          fail($sformatf("table write taken in cycle %0d while frame %0d, charged from the cache, had not reported its walk",
                         c, id));
          break;
        end
    end

    // Check the charge with which each frame reached the horizon, where
    // nothing else changed it in that cycle
    while (charge_queue.size() != 0 && seen_at[charge_queue[0]] <= x - PORT_LAG) begin
      automatic int     id = charge_queue.pop_front();
      automatic longint s = seen_at[id];
      if (s == x - PORT_LAG && !pay_seen[ring(s)] && !walk_seen[ring(s - 1)] && dispatch_seen[ring(s)] == 1
          && last_quiet < s - 4 && !quiet) begin
        automatic int previous = horizon_seen[ring(x - 1)];
        automatic int fall = pause_seen[ring(x - 5)] ? 0 : 5;
        automatic bit steady = pause_seen[ring(x - 4)] == pause_seen[ring(x - 5)]
                               && pause_seen[ring(x - 5)] == pause_seen[ring(x - 6)];
        automatic int base = previous - fall > raise_of[id] ? previous - fall : raise_of[id];
        automatic int other = previous - (5 - fall) > raise_of[id] ? previous - (5 - fall) : raise_of[id];
        charges_checked++;
        if (cached_of[id]) charges_cached++;
        if (int'(horizon) != base + 3 * charge_of_frame[id]
            && (steady || int'(horizon) != other + 3 * charge_of_frame[id]))
          fail($sformatf("frame %0d on head %0d reached the horizon at %0d thirds, %0d modelled (%0s, limit %0d)",
                         id, frames[id].head, int'(horizon) - base, 3 * charge_of_frame[id],
                         cached_of[id] ? $sformatf("cached %0d words", lookup_of[id]) : "not cached", limit_of[id]));
      end
    end

    // Drive the write gate
    // The bridge holds the request until the sequencer takes it, which it
    // cannot while in reset. A reset cuts a write not yet done, and the
    // bridge asks again, so the request is high in the first cycle after
    // the reset.
    if (core_rst) begin
      table_written <= 1'b0;
      if (writer_phase != 0) begin
        if (writer_phase != 1) writes_reissued++;
        writer_wait = 0;
        writer_asked = x + 1;
        wait_horizon = 0;
        writer_phase = 1;
        table_request <= 1'b1;
      end
      reset_ended = x + 1;
    end else begin
      table_written <= 1'b0;
      case (writer_phase)
        0: if (write_queue.size() != 0) begin
          table_request <= 1'b1;
          writer_phase = 1;
          writer_wait = 0;
          writer_asked = x + 1;
          wait_horizon = 0;
        end
        1: if (table_request && table_open) begin
          table_request <= 1'b0;
          writes_taken++;
          if (reset_ended == x) taken_first_after_reset++;
          takes_due.push_back(x);
          writer_taken_at = x;
          writer_due = x + write_queue[0].change_least + $urandom_range(0, write_queue[0].change_spread);
          writer_phase = 2;
          if (writer_wait > wait_worst) wait_worst = writer_wait;
          if (writer_wait > 90) wait_over_microsecond++;
          if (writer_wait > (wait_horizon + 4) / 5 + WAIT_SLACK)
            fail($sformatf("table write waited %0d cycles with egress moving, more than the %0d that a horizon of %0d thirds allows",
                           writer_wait, (wait_horizon + 4) / 5 + WAIT_SLACK, wait_horizon));
        end else if (table_request) begin
          if (!egress_stop && !egress_paused) writer_wait++;
          // Every frame charged from the cache was dispatched before the
          // lookups stopped, and reaches the horizon within 12 cycles of
          // the request. Its walk is reported before egress can send it.
          if (x - writer_asked <= WAIT_SLACK && int'(horizon) > wait_horizon) wait_horizon = int'(horizon);
        end
        2: if (x >= writer_due) begin
          change_entry(write_queue[0].head, write_queue[0].header);
          writer_due = x + write_queue[0].done_least + $urandom_range(0, write_queue[0].done_spread);
          writer_phase = 3;
        end
        3: if (x >= writer_due) begin
          table_written <= 1'b1;
          void'(write_queue.pop_front());
          writer_phase = 0;
        end
        default: ;
      endcase
    end

    // Keep no fill from a walk that a finished write may have overtaken
    if (table_written && !core_rst)
      foreach (walking[i]) fill_of[walking[i]] = 1'b0;

    // Step the cache state as the dispatcher does, from the gate's ports
    if (core_rst) begin
      model_state = MODEL_SWEEP;
      model_row   = 0;
      model_swept = 1'b0;
      model_busy  = 1'b0;
    end else begin
      if (table_request && table_open) model_busy = 1'b1;
      if (table_written) begin
        model_busy  = 1'b0;
        model_state = MODEL_SWEEP;
        model_row   = 0;
        model_swept = 1'b0;
      end else begin
        case (model_state)
          MODEL_SWEEP:
            if (!model_swept) begin
              model_swept = model_row == SWEEP_CYCLES - 1;
              model_row++;
            end else if (!table_request && !model_busy) begin
              model_state = MODEL_ON;
            end
          MODEL_ON:
            if (table_request) model_state = MODEL_DRAIN;
          default: ;
        endcase
      end
    end
    if (model_state == MODEL_SWEEP && model_row == 0)
      for (int head = 0; head < HEADS; head++) model_words[head] = -1;

    horizon_seen[ring(x)]  = int'(horizon);
    pay_seen[ring(x)]      = pay_valid != 2'b00;
    walk_seen[ring(x)]     = walk_valid != 2'b00;
    dispatch_seen[ring(x)] = shown;
    pause_seen[ring(x)]    = egress_paused;
    lone_drop_seen[ring(x)] = lone_drop;
    model_valid_q = desc_valid;
    model_ready_q = desc_ready;
  end

  // Mark frames a flush may lose

  // Any frame that has entered the design and not left it may be lost
  logic flush_q;
  always @(posedge core_clk) begin
    flush_q <= flush[0];
    if (flush[0] && (!flush_q || core_rst))
      for (int id = 0; id < frame_total; id++)
        if (frames[id].started && frames[id].seen != SEEN_GOOD)
          frames[id].may_lose = 1'b1;
  end

  // Build and run scenarios

  // Add frames of random kind and size
  task automatic add_frames(input int count, input int small_percent, input int error_percent);
    for (int i = 0; i < count; i++) begin
      automatic int id = frame_total;
      automatic int pick = $urandom_range(0, 99);
      automatic int size_pick = $urandom_range(0, 99);
      frames[id] = '{length: 0, head: 0, header: 0, kind: KIND_GOOD, walk_cause: 0, payload: 0,
                     started: 0, may_lose: 0, seen: SEEN_NONE, lane: -1, counted: 0};
      if (size_pick < small_percent)        frames[id].length = $urandom_range(64, 200);
      else if (size_pick < small_percent + (100 - small_percent) / 2)
                                            frames[id].length = $urandom_range(201, 1600);
      else if ($urandom_range(0, 9) < 8)    frames[id].length = $urandom_range(1601, 4000);
      else if ($urandom_range(0, 1) == 0)   frames[id].length = 9216;
      else                                  frames[id].length = $urandom_range(4001, 9216);
      set_header(id, $urandom_range(0, 3) == 0 ? 16 * $urandom_range(1, HEADER_MAX / 16)
                               : $urandom_range(14, HEADER_MAX));
      if (pick < error_percent) begin
        case ($urandom_range(0, 3))
          0: frames[id].kind = KIND_CRC;
          1: begin
            frames[id].kind = KIND_SHORT;
            frames[id].payload = $urandom_range(0, frames[id].length - 5);
          end
          2: begin
            frames[id].kind = KIND_WALK;
            frames[id].walk_cause = $urandom_range(1, 3);
          end
          default: begin
            frames[id].kind = KIND_LENGTH;
            frames[id].length = $urandom_range(0, 1) == 0 ? $urandom_range(0, 63) : $urandom_range(9217, 16383);
          end
        endcase
      end
      entropy_of[id] = $urandom_range(0, 65535);
      frame_total++;
    end
  endtask

  task automatic add_frame(input int length, input int header);
    add_frame_on(length, header);
  endtask

  // Send a frame on a chain head, which gives the header the table holds
  // when its walk reads it
  task automatic add_frame_on(input int length, input int head);
    automatic int id = frame_total;
    frames[id] = '{length: length, head: head, header: head_header[head], kind: KIND_GOOD, walk_cause: 0,
                   payload: 0, started: 0, may_lose: 0, seen: SEEN_NONE, lane: -1, counted: 0};
    entropy_of[id] = $urandom_range(0, 65535);
    frame_total++;
  endtask

  // Put a frame on the fixed head that gives the header asked for
  task automatic set_header(input int id, input int header);
    frames[id].head   = header;
    frames[id].header = head_header[header];
  endtask

  task automatic send_all();
    send_limit = frame_total;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait until every frame has been sent and the design is empty
  task automatic drain(input string what);
    automatic longint start = core_cycle;
    automatic int quiet = 0;
    while (quiet < 400) begin
      @(posedge core_clk);
      if (next_send == send_limit && !source_busy && !in_valid && fifo_entries.size() == 0 && !withdrawing
          && dispatch.state == 0 && pay_used == '0 && pay_valid == 2'b00 && desc_valid == 2'b00
          && gen_lane[0].walk.count == 0 && gen_lane[1].walk.count == 0
          && !gen_lane[0].out_valid && !gen_lane[1].out_valid
          && lane_rd_valid == 2'b00 && !order_rd_valid && !out_valid && !merge_busy && words_pending == 0
          && !egress_stop && !egress_paused)
        quiet++;
      else
        quiet = 0;
      if (core_cycle - start > 400000) begin
        fail($sformatf("%s: design did not drain", what));
        $display("  sent %0d of %0d, dispatcher state %0d, payload used %0d %0d, walks %0d %0d",
                 next_send, send_limit, dispatch.state, pay_used[0], pay_used[1],
                 gen_lane[0].walk.count, gen_lane[1].walk.count);
        $display("  shifters %0d %0d, lane heads %b, order head %b, merger modes %b, words pending %0d",
                 gen_lane[0].shift.state, gen_lane[1].shift.state, lane_rd_valid, order_rd_valid,
                 {merge.waiting, merge.sending, merge.closing, merge.fencing}, words_pending);
        return;
      end
    end
    check_aborts();
    horizon_runs_out(what);
    if (!ingress_held && header_limit == limit_in_effect) idle_credits_held(what);
  endtask

  // With the engine empty the horizon must reach zero within its value
  // over five thirds a core cycle
  task automatic horizon_runs_out(input string what);
    automatic int start = int'(horizon);
    automatic int allowed = (start + 4) / 5 + PORT_LAG + 1;
    automatic int waited = 0;
    while (horizon != '0 && waited <= allowed) begin
      @(posedge core_clk);
      waited++;
    end
    if (horizon != '0)
      fail($sformatf("%s: horizon at %0d thirds %0d cycles after the engine emptied at %0d", what, horizon,
                     waited, start));
  endtask

  // Let the grants settle, then an idle engine must hold
  // min(8, floor((297 - T_u) / Q) + 1) credits at the limit in effect.
  // The first check leaves the second to decide once the horizon is
  // within T_u - 22 words.
  task automatic idle_credits_held(input string what);
    automatic int quiet = 0;
    automatic int waited = 0;
    automatic logic [3:0] grants_before;
    while (int'(horizon) > 3 * (UNLOADED_WORDS - UNCOUNTED_WORDS) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    grants_before = grant_next;
    while (quiet < 40 && waited < 2000) begin
      @(posedge core_clk);
      quiet = grant_next == grants_before ? quiet + 1 : 0;
      grants_before = grant_next;
      waited++;
    end
    if (credits_out != idle_credits(int'(limit_in_effect)))
      fail($sformatf("%s: %0d credits outstanding at idle, %0d expected at a charge of %0d words", what,
                     credits_out, idle_credits(int'(limit_in_effect)), charge_of(int'(limit_in_effect))));
  endtask

  // Count the walks flagged as longer than the header limit
  int over_seen = 0;

  always @(posedge core_clk)
    if (header_over) over_seen++;

  // Request a header limit and wait until it is in effect and the grants
  // have settled
  task automatic set_limit(input int limit, input string what);
    automatic longint start = core_cycle;
    automatic int requests = recall_requests;
    header_limit <= 10'(limit);
    @(posedge core_clk);
    while (int'(limit_in_effect) != limit) begin
      @(posedge core_clk);
      if (core_cycle - start > 2000) begin
        fail($sformatf("%s: limit %0d not in effect after 2,000 core cycles", what, limit));
        break;
      end
    end
    $display("  limit %0d in effect %0d core cycles after the request, %0d recall requests", limit,
             core_cycle - start, recall_requests - requests);
    idle_credits_held(what);
  endtask

  // Check every frame sent so far against what egress showed
  task automatic check_frames(input string what);
    automatic int counts [8] = '{default: 0};
    automatic int limits [8] = '{default: 0};
    for (int id = 0; id < frame_total; id++) begin
      automatic frame_kind_t kind = frames[id].kind;
      if (kind == KIND_GOOD && !frames[id].may_lose && frames[id].seen != SEEN_GOOD)
        fail($sformatf("%s: frame %0d (S %0d, H %0d) not delivered", what, id, frames[id].length,
                       frames[id].header));
      if ((kind == KIND_CRC || kind == KIND_SHORT) && !frames[id].may_lose && frames[id].seen != SEEN_ABORT)
        fail($sformatf("%s: bad frame %0d not aborted", what, id));
      if ((kind == KIND_WALK || kind == KIND_LENGTH || kind == KIND_MARKED) && frames[id].seen != SEEN_NONE)
        fail($sformatf("%s: dropped frame %0d reached egress", what, id));
      if (kind == KIND_GOOD && !frames[id].may_lose && frames[id].counted != 1)
        fail($sformatf("%s: frame %0d counted %0d times", what, id, frames[id].counted));
      if ((kind != KIND_GOOD && frames[id].counted != 0) || frames[id].counted > 1)
        fail($sformatf("%s: frame %0d counted %0d times", what, id, frames[id].counted));
      case (kind)
        KIND_CRC:    begin counts[DROP_CRC]      += int'(!frames[id].may_lose); limits[DROP_CRC]++; end
        KIND_SHORT:  begin counts[DROP_MISMATCH] += int'(!frames[id].may_lose); limits[DROP_MISMATCH]++; end
        KIND_LENGTH: begin counts[DROP_LENGTH]   += int'(!frames[id].may_lose); limits[DROP_LENGTH]++; end
        KIND_WALK: begin
          counts[frames[id].walk_cause] += int'(!frames[id].may_lose);
          limits[frames[id].walk_cause]++;
        end
        default: ;
      endcase
    end
    for (int c = 1; c < 7; c++)
      if (drop_events[c] < counts[c] || drop_events[c] > limits[c])
        fail($sformatf("%s: %0d drop events of cause %0d, expected %0d to %0d", what, drop_events[c], c,
                       counts[c], limits[c]));

    // Count every frame that entered and did not leave whole exactly once,
    // the ones lost to a flush under DROP_FLUSH
    begin
      automatic int lost = 0;
      automatic int events = 0;
      for (int id = 0; id < frame_total; id++)
        if (entered[id] && frames[id].seen != SEEN_GOOD) lost++;
      for (int c = 1; c < 8; c++) events += drop_events[c];
      $display("  %s: %0d frames not delivered whole, %0d drop events, %0d under DROP_FLUSH", what,
               lost, events, drop_events[DROP_FLUSH]);
      if (events != lost + fifo_lost_total)
        fail($sformatf("%s: %0d drop events for %0d frames not delivered whole and %0d lost in the ingress FIFO",
                       what, events, lost, fifo_lost_total));
    end
  endtask

  int fifo_lost_total = 0;

  int passed = 0;
  int failed = 0;

  task automatic finish_scenario(input string name);
    if (scenario_errors == 0) begin
      passed++;
      $display("PASS %s (core cycle %0d)", name, core_cycle);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", name, scenario_errors);
    end
    $display("  checks so far: %0d horizon bounds, %0d steps with nothing new, %0d paused cycles, %0d grants, %0d lowerings, %0d raises written and %0d in effect, %0d recall requests (%0d repeats), %0d entries waiting at most",
             bound_checks, still_checks, pause_checks, grants_checked, lowerings_checked, raises_checked,
             raises_effective, recall_requests, recall_repeats, waiting_peak);
    $display("  closest so far: horizon %0d thirds above the bound (core cycle %0d), a grant at %0d of %0d thirds, T_u + P at %0d of %0d",
             bound_margin, bound_closest, need_peak, BUDGET_THIRDS, late_peak, 3 * (BUDGET_WORDS + UNCOUNTED_WORDS));
    $display("  cache so far: %0d frames charged from it, %0d charges seen at the horizon (%0d cached), %0d walks and %0d takes checked",
             frames_cached, charges_checked, charges_cached, walks_checked, takes_checked);
    scenario_errors = 0;
  endtask

  // Run the scenarios

  int first_new;
  int frame_a;
  int frame_b;

  initial begin
    void'($urandom(SEED));
    // Give the fixed heads 0 to H_max their own number as header length
    for (int head = 0; head < HEADS; head++)
      head_header[head] = head <= HEADER_MAX ? head : 0;
    ingress_held <= 1'b0;
    frame_total = 0;
    $display("lane testbench: variant %0d, depth %0d, seed %0d", VARIANT, MAX_DEPTH, SEED);

    core_wait(4);
    core_rst <= 1'b0;
    egress_rst <= 1'b0;
    core_wait(60);

    // Random traffic with stalls, drops and bad frames
    $display("scenario random: 600 frames");
    add_frames(600, 60, 25);
    send_all();
    drain("random");
    check_frames("random");
    finish_scenario("random traffic");

    // Small frames back to back, no stalls
    $display("scenario small: 400 frames of 64 bytes");
    stall_percent = 0;
    in_duty = 100;
    honor_fc = 1'b0;
    begin
      automatic longint start;
      automatic int first = frame_total;
      for (int i = 0; i < 400; i++) add_frame(64, 14 + 4 * (i % 2));
      send_all();
      wait (frames[first].started);
      start = core_cycle;
      wait (frames[first + 100].started);
      $display("  100 frames of 64 bytes entered in %0d core cycles", core_cycle - start);
      if (core_cycle - start > 720)
        fail($sformatf("100 frames of 64 bytes took %0d cycles, more than 720", core_cycle - start));
    end
    drain("small");
    check_frames("small");
    in_duty = 90;
    stall_percent = 20;
    finish_scenario("small frames at full rate");

    // Link loss with egress stopped and both lanes loaded
    $display("scenario link loss, egress stopped");
    honor_fc = 1'b0;
    first_new = frame_total;
    egress_stop <= 1'b1;
    // Use one size, so that both lanes load whatever the seed
    for (int i = 0; i < 30; i++) add_frame(1500, 40);
    send_all();
    core_wait(3000);
    $display("  %0d frames entered, payload FIFOs hold %0d and %0d beats", next_send - first_new,
             pay_used[0], pay_used[1]);
    if (pay_used[0] == '0 || pay_used[1] == '0)
      fail("lanes not both loaded before the link loss");
    // Two frames are taken to be lost inside the ingress FIFO
    ingress_held <= 1'b1;
    sofs_lost <= sofs_lost + 16'd2;
    fifo_lost_total += 2;
    // Stop the source once it has put back the frames still in the FIFO
    core_wait(2);
    send_limit = next_send;
    core_wait(300);
    egress_stop <= 1'b0;
    core_wait(300);
    drain("link loss held");
    ingress_held <= 1'b0;
    first_new = next_send;
    add_frames(100, 70, 0);
    send_all();
    drain("link loss after");
    check_frames("link loss");
    finish_scenario("link loss with egress stopped");

    // Link loss while frame A is on egress and B waits in the other lane
    $display("scenario link loss during A");
    stall_percent = 60;
    frame_a = frame_total;
    add_frame(6000, HEADER_MAX < 200 ? HEADER_MAX : 200);
    frame_b = frame_total;
    add_frame(100, 40);
    send_all();
    wait (sink_open && sink_id == frame_a);
    wait (frames[frame_b].started && !source_busy && next_send == frame_total);
    core_wait(20);
    ingress_held <= 1'b1;
    core_wait(200);
    ingress_held <= 1'b0;
    first_new = frame_total;
    add_frames(20, 70, 0);
    send_all();
    drain("link loss during A");
    if (frames[frame_a].lane == frames[frame_b].lane) fail("frames A and B went to one lane");
    if (frames[frame_a].seen != SEEN_ABORT) fail("frame A was not aborted");
    if (frames[frame_b].seen != SEEN_NONE) fail("frame B was not skipped");
    if (frames[first_new].seen != SEEN_GOOD) fail("first new frame not delivered");
    check_frames("link loss during A");
    stall_percent = 20;
    finish_scenario("link loss with A on egress and B queued");

    // Egress reset alone with walks in flight
    $display("scenario egress reset");
    honor_fc = 1'b1;
    walk_min = 40;
    walk_spread = 60;
    add_frames(200, 70, 10);
    send_all();
    wait (next_send > frame_total - 150);
    wait (gen_lane[0].walk.count > 0 && gen_lane[1].walk.count > 0);
    @(posedge egress_clk);
    egress_rst <= 1'b1;
    repeat (20) @(posedge egress_clk);
    egress_rst <= 1'b0;
    first_new = frame_total;
    drain("egress reset");
    add_frames(100, 70, 10);
    send_all();
    drain("egress reset after");
    check_frames("egress reset");
    walk_min = 8;
    walk_spread = 30;
    finish_scenario("egress reset with walks in flight");

    // Three link losses while the first flush marker still waits
    $display("scenario repeated link loss, egress stopped");
    honor_fc = 1'b0;
    egress_stop <= 1'b1;
    first_new = frame_total;
    // Use one size, so that both lanes load whatever the seed
    for (int i = 0; i < 60; i++) add_frame(1500, 40);
    send_all();
    core_wait(3000);
    $display("  %0d frames entered", next_send - first_new);
    for (int loss = 0; loss < 3; loss++) begin
      ingress_held <= 1'b1;
      core_wait(100);
      ingress_held <= 1'b0;
      core_wait(300);
      // A marker waits either as a request or in the shifter's output register
      if (!marker_pending[0] && !(gen_lane[0].out_valid && gen_lane[0].out_kind == 2'd2))
        fail("no flush marker of lane 0 waiting after a loss");
      if (!marker_pending[1] && !(gen_lane[1].out_valid && gen_lane[1].out_kind == 2'd2))
        fail("no flush marker of lane 1 waiting after a loss");
    end
    egress_stop <= 1'b0;
    drain("repeated link loss");
    add_frames(100, 70, 10);
    send_all();
    drain("repeated link loss after");
    check_frames("repeated link loss");
    finish_scenario("repeated link loss with egress stopped");

    // Core reset alone in mid-traffic
    $display("scenario core reset");
    honor_fc = 1'b1;
    add_frames(200, 70, 10);
    send_all();
    wait (next_send > frame_total - 150);
    core_rst <= 1'b1;
    core_wait(10);
    core_rst <= 1'b0;
    drain("core reset");
    add_frames(100, 70, 10);
    send_all();
    drain("core reset after");
    check_frames("core reset");
    finish_scenario("core reset in mid-traffic");

    // Frames whose start the receiver marks for an egress hold are dropped
    // whole and counted, whatever the egress crossings show by then
    $display("scenario frames marked by the receiver");
    first_new = frame_total;
    add_frames(40, 70, 0);
    for (int i = 0; i < 10; i++) frames[first_new + 4 * i].kind = KIND_MARKED;
    send_all();
    drain("marked frames");
    check_frames("marked frames");
    finish_scenario("frames marked by the receiver");

    // Stop egress with a frame's last words taken but not sent, and reset
    // the core meanwhile. The frame still ends good once egress resumes, so
    // it is no flush, and a second core reset finds nothing to count.
    $display("scenario core reset with a frame's end waiting at egress");
    stall_percent = 0;
    frame_a = frame_total;
    add_frame(100, HEADER_MAX);
    stop_at_eof = 1'b1;
    send_all();
    wait (egress_stop);
    core_wait(27);
    core_rst <= 1'b1;
    core_wait(180);
    core_rst <= 1'b0;
    core_wait(270);
    egress_stop <= 1'b0;
    drain("frame end waiting at egress");
    if (frames[frame_a].seen != SEEN_GOOD) fail("frame A did not end good");
    core_rst <= 1'b1;
    core_wait(180);
    core_rst <= 1'b0;
    core_wait(450);
    drain("second core reset");
    check_frames("frame end waiting at egress");
    stall_percent = 20;
    finish_scenario("core reset with a frame's end waiting at egress");

    // Header limit below H_max, with a few walks over it, then H_max again
    $display("scenario header limit");
    begin
      automatic int limit = VARIANT == VARIANT_LABEL ? 30 : 76;
      automatic int over_before;
      automatic int over_expected = 0;
      set_limit(limit, "header limit");
      $display("  %0d credits outstanding at idle with a charge of %0d words", credits_out, charge_of(limit));
      over_before = over_seen;
      for (int i = 0; i < 200; i++) begin
        if (i % 20 == 7) begin
          add_frame($urandom_range(64, 400), $urandom_range(limit + 1, HEADER_MAX));
          over_expected++;
        end else begin
          add_frame($urandom_range(64, 400), $urandom_range(14, limit));
        end
      end
      send_all();
      drain("header limit");
      check_frames("header limit");
      if (over_seen - over_before != over_expected)
        fail($sformatf("%0d walks flagged over the limit, expected %0d", over_seen - over_before, over_expected));

      // A core reset returns to H_max, and the lower limit written is in effect again at once
      core_rst <= 1'b1;
      core_wait(10);
      core_rst <= 1'b0;
      core_wait(1);
      if (int'(limit_in_effect) != HEADER_MAX)
        fail($sformatf("limit %0d in effect after a core reset, expected H_max %0d", limit_in_effect, HEADER_MAX));
      set_limit(limit, "header limit after a core reset");
      add_frames(100, 70, 0);
      for (int id = frame_total - 100; id < frame_total; id++)
        if (frames[id].header > limit) set_header(id, limit);
      send_all();
      drain("header limit after a core reset");
      check_frames("header limit after a core reset");

      // Raise and lower the limit while the link is down, so that no credit
      // is outstanding and a raise is in effect at once
      ingress_held <= 1'b1;
      core_wait(20);
      header_limit <= 10'(HEADER_MAX);
      core_wait(20);
      header_limit <= 10'(limit);
      core_wait(20);
      header_limit <= 10'(HEADER_MAX);
      core_wait(20);
      if (int'(limit_in_effect) != HEADER_MAX)
        fail($sformatf("raise to %0d with the link down not in effect after 20 cycles", HEADER_MAX));
      header_limit <= 10'(limit);
      core_wait(20);
      ingress_held <= 1'b0;
      drain("header limit with the link down");
      check_frames("header limit with the link down");

      // Back to H_max with every credit still charged at the small limit
      set_limit(HEADER_MAX, "header limit raised");
      over_before = over_seen;
      add_frames(100, 70, 0);
      send_all();
      drain("header limit raised");
      check_frames("header limit raised");
      if (over_seen != over_before)
        fail($sformatf("%0d walks flagged over H_max", over_seen - over_before));
    end
    finish_scenario("header limit");

    // Limit switched back and forth as single frames arrive, so that each
    // raise recalls the credits that the sender holds
    $display("scenario header limit switched as frames arrive");
    begin
      automatic int limit = VARIANT == VARIANT_LABEL ? 30 : 76;
      automatic int id;
      honor_fc = 1'b1;
      for (int round = 0; round < 160; round++) begin
        header_limit <= 10'(round % 2 == 0 ? limit : HEADER_MAX);
        core_wait($urandom_range(0, 40));
        id = frame_total;
        add_frame(64, 20);
        send_all();
        wait (frames[id].started);
        wait (frames[id].seen == SEEN_GOOD);
        core_wait(100);
      end
      set_limit(HEADER_MAX, "header limit switched");
      check_frames("header limit switched");
    end
    finish_scenario("header limit switched as frames arrive");

    // Limit lowered and raised again while small frames arrive at full rate
    $display("scenario header limit changed under sustained traffic");
    begin
      automatic int limit = VARIANT == VARIANT_LABEL ? 30 : 76;
      automatic int first = frame_total;
      automatic int wanted;
      automatic longint start;
      stall_percent = 0;
      in_duty = 100;
      honor_fc = 1'b1;
      for (int i = 0; i < 4000; i++) add_frame(64, 14 + 4 * (i % 2));
      send_all();
      wait (frames[first + 50].started);
      for (int step = 0; step < 2; step++) begin
        wanted = step == 0 ? limit : HEADER_MAX;
        start = core_cycle;
        header_limit <= 10'(wanted);
        while (int'(limit_in_effect) != wanted && core_cycle - start < 20000) @(posedge core_clk);
        if (int'(limit_in_effect) != wanted)
          fail($sformatf("limit %0d not in effect after 20,000 core cycles of traffic, %0d of %0d frames sent",
                         wanted, next_send, send_limit));
        else
          $display("  limit %0d in effect %0d core cycles after the request, %0d frames still to send", wanted,
                   core_cycle - start, send_limit - next_send);
        if (next_send >= send_limit)
          fail($sformatf("traffic ended before limit %0d was in effect", wanted));
        core_wait(2000);
      end
      drain("header limit under traffic");
      check_frames("header limit under traffic");
      in_duty = 90;
      stall_percent = 20;
    end
    finish_scenario("header limit changed under sustained traffic");

    // Pause egress again and again under traffic, so that the horizon must
    // stand still through each pause with frames in flight
    $display("scenario egress pauses: 300 frames");
    honor_fc = 1'b1;
    add_frames(300, 60, 10);
    send_all();
    begin
      automatic int pauses = 0;
      automatic int checked = pause_checks;
      while (next_send < send_limit && pauses < 40) begin
        core_wait($urandom_range(50, 400));
        egress_stop <= 1'b1;
        core_wait($urandom_range(20, 300));
        egress_stop <= 1'b0;
        pauses++;
      end
      $display("  %0d pauses, %0d paused cycles checked", pauses, pause_checks - checked);
    end
    drain("egress pauses");
    check_frames("egress pauses");
    finish_scenario("egress paused under traffic");

    // Stall egress without a pause while long frames arrive on credits, so
    // that the ingress FIFO fills and its entries hold back the grants
    $display("scenario ingress backlog: 40 frames, egress stalled");
    begin
      automatic int grants = grants_checked;
      honor_fc = 1'b1;
      stall_percent = 100;
      first_new = frame_total;
      fifo_peak = 0;
      for (int i = 0; i < 40; i++) add_frame($urandom_range(1500, 4000), $urandom_range(14, HEADER_MAX));
      send_all();
      core_wait(6000);
      $display("  %0d frames begun, the FIFO holds %0d entries and held %0d at most, %0d grants meanwhile",
               next_send - first_new, fifo_entries.size(), fifo_peak, grants_checked - grants);
      if (fifo_peak < 200)
        fail($sformatf("the ingress FIFO held only %0d entries behind the stall", fifo_peak));
      stall_percent = 20;
    end
    drain("ingress backlog");
    check_frames("ingress backlog");
    finish_scenario("ingress backlog behind a stalled egress");

    // Raise the limit while a long frame arrives. The sender writes off its
    // credits only after that frame, so the recall must repeat.
    $display("scenario raise behind a long frame");
    begin
      automatic int limit = VARIANT == VARIANT_LABEL ? 30 : 76;
      automatic int id;
      automatic int requests;
      automatic longint start;
      honor_fc = 1'b1;
      set_limit(limit, "long frame, lowered");
      id = frame_total;
      add_frame(9216, 20);
      add_frames(20, 70, 0);
      send_all();
      wait (frames[id].started);
      core_wait(20);
      requests = recall_requests;
      start = core_cycle;
      header_limit <= 10'(HEADER_MAX);
      core_wait(1);
      while (int'(limit_in_effect) != HEADER_MAX && core_cycle - start < 20000) @(posedge core_clk);
      $display("  limit %0d in effect %0d core cycles after the request, %0d recall requests", limit_in_effect,
               core_cycle - start, recall_requests - requests);
      if (int'(limit_in_effect) != HEADER_MAX)
        fail($sformatf("limit %0d not in effect 20,000 core cycles after the raise", HEADER_MAX));
      if (recall_requests - requests < 2)
        fail($sformatf("%0d recall requests behind the long frame, at least 2 expected",
                       recall_requests - requests));
    end
    drain("raise behind a long frame");
    check_frames("raise behind a long frame");
    finish_scenario("raise behind a long frame");

    // Replace a waiting raise by a value below the limit in effect, which
    // must be in effect at once
    $display("scenario lowering while a raise waits");
    begin
      automatic int limit = VARIANT == VARIANT_LABEL ? 30 : 76;
      automatic int lower = VARIANT == VARIANT_LABEL ? 22 : 38;
      automatic int id;
      automatic longint start;
      set_limit(limit, "lowering while a raise waits, first limit");
      id = frame_total;
      add_frame(9216, 20);
      add_frames(10, 70, 0);
      for (int other = id + 1; other < frame_total; other++)
        if (frames[other].header > lower) set_header(other, lower);
      send_all();
      wait (frames[id].started);
      core_wait(20);
      header_limit <= 10'(HEADER_MAX);
      core_wait(100);
      start = core_cycle;
      header_limit <= 10'(lower);
      core_wait(1);
      while (int'(limit_in_effect) != lower && core_cycle - start < 20000) @(posedge core_clk);
      $display("  limit %0d in effect %0d core cycles after it replaced the raise", limit_in_effect,
               core_cycle - start);
    end
    drain("lowering while a raise waits");
    check_frames("lowering while a raise waits");
    set_limit(HEADER_MAX, "lowering while a raise waits, H_max again");
    finish_scenario("lowering while a raise waits");

    // Lengthen and shorten the chains of the heads in use while 64-byte
    // frames arrive at full rate, at the overlay limit of 228 bytes of the
    // specification's mixed-table example. Every third write is asked for
    // just before the sweep of the last one ends and takes long to finish,
    // so that the cache must stay off until it is done.
    $display("scenario table writes under 64-byte traffic");
    begin
      automatic int base = 2048;
      automatic int heads = 8;
      automatic int shortest = VARIANT == VARIANT_LABEL ? 22 : 38;
      automatic int first = frame_total;
      automatic int round = 0;
      automatic int taken = writes_taken;
      automatic int cached = frames_cached;
      automatic int checked = charges_checked;
      automatic int walks = walks_checked;
      automatic int longest = VARIANT == VARIANT_LABEL ? HEADER_MAX : 228;
      set_limit(longest, "table writes under traffic");
      stall_percent = 0;
      in_duty = 100;
      honor_fc = 1'b1;
      wait_worst = 0;
      // Link the heads before any frame uses them, so that no cache entry holds them
      for (int h = 0; h < heads; h++) head_header[base + h] = shortest + 4 * h;
      for (int i = 0; i < 4000; i++) add_frame_on(64, base + $urandom_range(0, heads - 1));
      send_all();
      wait (frames[first + 300].started);
      while (next_send < send_limit - 400) begin
        automatic int head = base + $urandom_range(0, heads - 1);
        automatic int header = head_header[head] < (shortest + longest) / 2
                               ? $urandom_range((shortest + longest) / 2, longest)
                               : $urandom_range(14, shortest + 8);
        if (round % 3 == 2) begin
          core_wait($urandom_range(SWEEP_CYCLES - 12, SWEEP_CYCLES));
          table_write(head, header, 40, 40, 150);
        end else begin
          core_wait($urandom_range(200, 2500));
          table_write(head, header);
        end
        writes_settle("table writes under traffic");
        round++;
      end
      $display("  %0d writes taken, the longest wait %0d cycles with egress moving (%0d over 90 cycles), %0d frames charged from the cache",
               writes_taken - taken, wait_worst, wait_over_microsecond, frames_cached - cached);
      $display("  %0d charges seen at the horizon, %0d walks checked against their charge",
               charges_checked - checked, walks_checked - walks);
      drain("table writes under traffic");
      check_frames("table writes under traffic");
      set_limit(HEADER_MAX, "table writes under traffic, H_max again");
      in_duty = 90;
      stall_percent = 20;
    end
    finish_scenario("table writes under 64-byte traffic");

    // Spread traffic over hundreds of heads, first 64-byte frames with a
    // few writes, then frames of every size
    $display("scenario traffic over many heads");
    begin
      automatic int base = 1024;
      automatic int heads = 512;
      automatic int first = frame_total;
      automatic int taken = writes_taken;
      automatic int cached = frames_cached;
      automatic int checked = charges_checked;
      stall_percent = 0;
      in_duty = 100;
      honor_fc = 1'b1;
      for (int h = 0; h < heads; h++) head_header[base + h] = $urandom_range(14, HEADER_MAX);
      for (int i = 0; i < 3000; i++) add_frame_on(64, base + $urandom_range(0, heads - 1));
      send_all();
      wait (frames[first + 200].started);
      while (next_send < send_limit - 300) begin
        core_wait($urandom_range(1500, 3000));
        table_write(base + $urandom_range(0, heads - 1), $urandom_range(14, HEADER_MAX));
        writes_settle("many heads");
      end
      drain("many heads, 64 bytes");
      stall_percent = 20;
      in_duty = 90;
      for (int i = 0; i < 400; i++) add_frame_on($urandom_range(64, 1600), base + $urandom_range(0, heads - 1));
      send_all();
      drain("many heads");
      check_frames("many heads");
      $display("  %0d writes taken, %0d frames charged from the cache, %0d charges seen at the horizon",
               writes_taken - taken, frames_cached - cached, charges_checked - checked);
    end
    finish_scenario("traffic over many heads");

    // Reset the core while a write waits behind frames charged from the
    // cache, then while one is in flight before and after its entry
    // changes. The bridge asks again, and the write must be taken in the
    // first cycle after each reset.
    $display("scenario core reset while a table write waits or is in flight");
    begin
      automatic int base = 2048;
      automatic int first = frame_total;
      automatic int after = taken_first_after_reset;
      automatic bit waited;
      stall_percent = 0;
      in_duty = 100;
      honor_fc = 1'b1;
      for (int i = 0; i < 1500; i++) add_frame_on(64, base + $urandom_range(0, 7));
      send_all();
      wait (model_state == MODEL_ON && next_send > first + 100);
      core_wait(200);
      egress_stop <= 1'b1;
      core_wait(40);
      table_write(base + 1, head_header[base + 1] > 40 ? 30 : 48);
      core_wait(60);
      waited = writer_phase == 1;
      $display("  core reset at cycle %0d with the first write %0s", core_cycle, waited ? "waiting" : "already taken");
      core_rst <= 1'b1;
      core_wait(10);
      core_rst <= 1'b0;
      core_wait(30);
      egress_stop <= 1'b0;
      writes_settle("reset while a write waits");

      // In flight before its entry changes, then after
      for (int step = 0; step < 2; step++) begin
        core_wait(1500);
        // Keep the write in flight past the reset five cycles on, before
        // its entry changes and after it
        table_write(base + 2 + step, head_header[base + 2 + step] > 40 ? 24 : 44, step == 0 ? 60 : 2, 0, 80, 10);
        wait (writer_phase == 2 + step);
        core_wait(5);
        $display("  core reset at cycle %0d with a write in flight %0s its entry changes", core_cycle,
                 step == 0 ? "before" : "after");
        core_rst <= 1'b1;
        core_wait(10);
        core_rst <= 1'b0;
        writes_settle("reset while a write is in flight");
      end
      drain("core reset with writes");
      check_frames("core reset with writes");
      $display("  %0d of 3 writes taken in the first cycle after the reset, %0d reissued", taken_first_after_reset - after,
               writes_reissued);
      if (taken_first_after_reset - after != 3)
        fail($sformatf("%0d of 3 writes taken in the first cycle after a reset", taken_first_after_reset - after));
      in_duty = 90;
      stall_percent = 20;
    end
    finish_scenario("core reset while a table write waits or is in flight");

    // Hold egress so that walks read the table and wait to be reported,
    // write their heads, and report them only after the sweep has ended.
    // None of them may fill its entry.
    $display("scenario walks reported after a write and its sweep");
    begin
      automatic int base = 2100;
      automatic int heads = 24;
      automatic int first = frame_total;
      automatic int stale [$];
      automatic int checked = charges_checked;
      honor_fc = 1'b0;
      stall_percent = 0;
      for (int h = 0; h < heads; h++) head_header[base + h] = 20 + h;
      wait (model_state == MODEL_ON);
      egress_stop <= 1'b1;
      for (int h = 0; h < heads; h++) add_frame_on(64, base + h);
      send_all();
      core_wait(400);
      for (int h = 0; h < heads; h++) table_write(base + h, HEADER_MAX - h);
      writes_settle("walks across a write");
      for (int id = first; id < first + heads; id++)
        if (frames[id].header != head_header[frames[id].head]) stale.push_back(frames[id].head);
      $display("  %0d walks read their entry before its write and wait to be reported", stale.size());
      core_wait(SWEEP_CYCLES + 200);
      egress_stop <= 1'b0;
      core_wait(400);
      honor_fc = 1'b1;
      foreach (stale[i])
        for (int n = 0; n < 4; n++) add_frame_on(64, stale[i]);
      send_all();
      drain("walks across a write");
      check_frames("walks across a write");
      $display("  %0d charges seen at the horizon", charges_checked - checked);
      stall_percent = 20;
    end
    finish_scenario("walks reported after a write and its sweep");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lane testbench failed");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(64'd20_000_000_000);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "lane testbench timed out");
  end

endmodule
