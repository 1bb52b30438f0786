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
  localparam int FIRST_CHARGE = (HEADER_MAX + 7) / 8 + 1;
  localparam int ADMISSION_LIMIT = VARIANT == VARIANT_LABEL ? (MAX_DEPTH > 6 ? 188 : 194)
                                                            : (MAX_DEPTH > 6 ? 185 : 191);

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
  logic              ingress_held;
  logic              egress_held;
  logic [15:0]       sent_count;
  logic [15:0]       owed_words;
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

  assign egress_held = order_wr_held || lane_wr_held != 2'b00;

  dispatcher #(
    .VARIANT(VARIANT),
    .MAX_DEPTH(MAX_DEPTH),
    .ADMISSION_LIMIT(ADMISSION_LIMIT)
  ) dispatch (
    .clk(core_clk), .rst(core_rst),
    .in_valid, .in_ready, .in_data, .in_bytes, .in_sof, .in_eof, .in_error, .in_cause,
    .in_writeoff(1'b0),
    .ingress_held, .egress_held, .sent_count, .ingress_sofs({1'b1, sofs_taken + sofs_lost}),
    .egress_quiet, .grant_next, .grant_clear, .owed_words, .header_limit, .limit_in_effect, .header_over,
    .desc_valid, .desc_ready, .desc,
    .pay_valid, .pay_room, .pay_data, .pay_bytes, .pay_last, .pay_error, .pay_cause, .pay_used,
    .walk_valid, .walk_length, .walk_dropped, .marker_pending,
    .lane_counted(cnt_valid), .lane_dropped(lane_drop_valid), .frames_sent(frames_sent_core),
    .frames_fenced(frames_fenced_core),
    .order_valid(order_wr_valid), .order_ready(order_wr_ready), .order_data(order_wr_data),
    .flush, .flush_now(), .flush_marker, .drop_valid(dispatch_drop_valid), .drop_cause(dispatch_drop_cause)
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

  count_sync #(.WIDTH(16)) sent_crossing (
    .src_clk(egress_clk), .src_rst(egress_rst), .src_count({1'b1, transmit_count[14:0]}),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_count(sent_count)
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
    word = {12'(id), 14'(frames[id].length), 18'(id), 16'(entropy), 4'd0};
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

  // Follow the grant count as the sender would, and begin a frame only on
  // a credit while honor_fc is set
  bit         honor_fc = 1'b1;
  bit         dispatch_held_drop_q = 1'b0;
  int         source_credits = 0;
  logic [3:0] grant_previous = '0;
  int         grants_total = 0;

  always @(posedge core_clk) begin
    dispatch_held_drop_q <= dispatch.drop_held;
    if (grant_clear) begin
      source_credits = 0;
    end else if (grant_next != grant_previous) begin
      source_credits += int'(4'(grant_next - grant_previous));
      grants_total += int'(4'(grant_next - grant_previous));
    end
    grant_previous <= grant_clear ? 4'd0 : grant_next;
  end

  int entropy_of [MAX_FRAMES];
  bit entered [MAX_FRAMES];

  always @(posedge core_clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
      if (source_busy) begin
        frames[source_id].may_lose = 1'b1;
        frames[source_id].started = 1'b1;
      end
      source_busy = 1'b0;
    end else begin
      automatic bit fire = in_valid && in_ready;
      if (fire && in_sof) begin
        frames[source_id].started = 1'b1;
        entered[source_id] = 1'b1;
        // A frame that arrives while the egress crossings are held is dropped
        if (egress_held) frames[source_id].may_lose = 1'b1;
        sofs_taken <= sofs_taken + 16'd1;
      end
      if (fire) source_offset = source_offset + 12;
      if (fire && in_eof) source_busy = 1'b0;

      // Give up the frame on link loss, its remaining entries never arrive
      if (ingress_held) begin
        in_valid <= 1'b0;
        if (source_busy) begin
          frames[source_id].may_lose = 1'b1;
          frames[source_id].started = 1'b1;
        end
        source_busy = 1'b0;
      end else begin
        if (!source_busy && next_send < send_limit && (!in_valid || fire)
            && (!honor_fc || source_credits > 0)) begin
          if (source_credits > 0) source_credits--;
          source_id     = next_send;
          source_offset = 0;
          source_size   = ingress_size(next_send);
          source_busy   = 1'b1;
          next_send     = next_send + 1;
        end

        // Present the next entry, with random gaps
        if (!in_valid || fire) begin
          automatic int left = source_size - source_offset;
          if (source_busy && left > 0 && $urandom_range(0, 99) < in_duty) begin
            in_valid <= 1'b1;
            for (int b = 0; b < 12; b++)
              in_data[8*b +: 8] <= b < left ? ingress_byte(source_id, source_offset + b, entropy_of[source_id])
                                            : 8'd0;
            in_bytes <= 4'(left >= 12 ? 12 : left);
            in_sof   <= source_offset == 0;
            in_eof   <= left <= 12;
            in_error <= left <= 12 && (frames[source_id].kind == KIND_CRC || frames[source_id].kind == KIND_SHORT)
                        || (source_offset == 0 && frames[source_id].kind == KIND_MARKED);
            in_cause <= frames[source_id].kind == KIND_CRC ? DROP_CRC
                        : frames[source_id].kind == KIND_SHORT ? DROP_MISMATCH
                        : frames[source_id].kind == KIND_MARKED && source_offset == 0 ? DROP_FLUSH : DROP_NONE;
          end else begin
            in_valid <= 1'b0;
          end
        end
      end
    end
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

  always @(posedge egress_clk) begin
    if (egress_rst) begin
      out_ready      <= 1'b0;
      transmit_count <= '0;
      words_pending  = 0;
      words_taken    = 0;
      words_sent     = 0;
      frame_ends.delete();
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
        transmit_count <= transmit_count + 16'd1;
        words_pending = words_pending - 1;
        words_sent++;
        while (frame_ends.size() != 0 && frame_ends[0] <= words_sent) begin
          void'(frame_ends.pop_front());
          frames_sent_egress <= frames_sent_egress + 16'd1;
        end
      end

      if (out_valid && out_ready) begin
        sink_activity <= sink_activity + 1;
        words_pending = words_pending + 1;
        words_taken++;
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

  bit quiet_hold = 1'b0;

  assign egress_quiet = egress_quiet_sync[1] && !quiet_hold;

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

  // Model the owed words

  // The model follows the dispatcher's ports. A descriptor or payload beat
  // shows on its port one cycle after the dispatcher charges it, and the
  // count shows three cycles after the charge. A credit's charge reaches
  // the count a cycle later than that, four cycles after its grant.
  typedef struct {
    int  charge;
    int  header;
    bit  known;
    bit  dropped;
    bit  ended;
    int  bytes;
    bit  error;
  } charge_t;

  charge_t ledger [MAX_FRAMES];
  int      limit_model = HEADER_MAX;
  int      charge_model = FIRST_CHARGE;
  int      lane_queue [2][$];
  int      current_frame = -1;
  int      model_owed = 0;
  bit      model_on = 1'b0;
  int      model_history [4];
  bit      history_on [4];
  int      model_checks = 0;
  int      model_outstanding = 0;
  int      grants_seen = 0;
  int      credit_next = 0;
  int      credit_later = 0;

  logic [1:0]      desc_valid_q, desc_ready_q, pay_valid_q, pay_ready_q;
  logic [1:0]      walk_valid_q;
  logic [1:0][9:0] walk_length_q;
  logic [1:0]      walk_dropped_q;
  logic [15:0]     sent_count_q, sent_count_qq;
  int              payload_seen;

  function automatic int words(input int header, input int bytes, input bit error);
    return (header + bytes + 7) / 8 + int'(error);
  endfunction

  // Keep the credits outstanding as the dispatcher should: a grant adds
  // one, a frame that reaches the dispatch decision spends one if any is
  // left, and a crossing reset or a core reset frees them all. A grant is
  // seen on its port in its own cycle and a dispatch or drop a cycle later,
  // and the dispatcher meets each spend with the grants up to its own cycle.
  logic [3:0] model_grant_previous = '0;

  always @(posedge core_clk) begin
    automatic int delta = credit_next;
    automatic bit new_desc;
    automatic int spend_delta = 0;
    automatic int step = grant_clear ? 0 : int'(4'(grant_next - model_grant_previous));
    automatic int report_lane_frame;
    model_grant_previous <= grant_clear ? 4'd0 : grant_next;
    model_outstanding += grants_seen;
    for (int l = 0; l < 2; l++)
      if (desc_valid[l] && !(desc_valid_q[l] && !desc_ready_q[l])) begin
        if (model_outstanding == 0) spend_delta += charge_model;
        else model_outstanding--;
      end
    if ((dispatch_drop_valid && dispatch_drop_cause == DROP_LENGTH) || dispatch_held_drop_q) begin
      if (model_outstanding > 0) begin
        model_outstanding--;
        spend_delta -= charge_model;
      end
    end
    if (core_rst || ingress_held) model_outstanding = 0;
    credit_next  = credit_later;
    credit_later = step * charge_model + spend_delta;
    grants_seen  = step;

    desc_valid_q   <= desc_valid;
    desc_ready_q   <= desc_ready;
    pay_valid_q    <= pay_valid;
    pay_ready_q    <= pay_ready;
    walk_valid_q   <= walk_valid;
    walk_length_q  <= walk_length;
    walk_dropped_q <= walk_dropped;
    sent_count_q   <= sent_count;
    sent_count_qq  <= sent_count_q;

    if (core_rst || flush != 2'b00 || dispatch.flush_now) begin
      model_on = 1'b0;
    end else if (model_on) begin
      // Walk reports of the previous cycle
      for (int l = 0; l < 2; l++)
        if (walk_valid_q[l]) begin
          if (lane_queue[l].size() == 0) fail($sformatf("walk report on empty lane %0d", l));
          else begin
            report_lane_frame = lane_queue[l].pop_front();
            if (ledger[report_lane_frame].ended) begin
              if (walk_dropped_q[l])
                delta -= words(limit_model, ledger[report_lane_frame].bytes, ledger[report_lane_frame].error);
              else
                delta += words(int'(walk_length_q[l]), ledger[report_lane_frame].bytes, ledger[report_lane_frame].error)
                         - words(limit_model, ledger[report_lane_frame].bytes, ledger[report_lane_frame].error);
              ledger[report_lane_frame].known = 1'b1;
            end else begin
              if (walk_dropped_q[l]) begin
                delta -= ledger[report_lane_frame].charge;
                ledger[report_lane_frame].charge = 0;
                ledger[report_lane_frame].dropped = 1'b1;
              end else begin
                delta += (int'(walk_length_q[l]) + 7) / 8 + 1 - charge_model;
                ledger[report_lane_frame].charge += (int'(walk_length_q[l]) + 7) / 8 + 1 - charge_model;
              end
              ledger[report_lane_frame].known = 1'b1;
              ledger[report_lane_frame].header = int'(walk_length_q[l]);
            end
          end
        end

      // Payload beats presented this cycle, charged the cycle before
      for (int l = 0; l < 2; l++)
        if (pay_valid[l] && !(pay_valid_q[l] && !pay_ready_q[l])) begin
          if (current_frame < 0) fail("payload beat without a frame");
          else if (!pay_last) begin
            payload_seen += 16;
            if (!ledger[current_frame].dropped) begin
              delta += 2;
              ledger[current_frame].charge += 2;
            end
          end else begin
            automatic int bytes = payload_seen + int'(pay_bytes);
            automatic int total;
            total = pay_error ? bytes : bytes + 4;
            if (!ledger[current_frame].dropped) begin
              delta += words(ledger[current_frame].known ? ledger[current_frame].header : limit_model,
                             total, pay_error) - ledger[current_frame].charge;
              ledger[current_frame].charge = words(ledger[current_frame].known
                                                   ? ledger[current_frame].header : limit_model, total, pay_error);
            end
            ledger[current_frame].ended = 1'b1;
            ledger[current_frame].bytes = total;
            ledger[current_frame].error = pay_error;
            if (ledger[current_frame].known)
              ledger[current_frame].ended = 1'b1;
          end
        end

      // Descriptors presented this cycle
      for (int l = 0; l < 2; l++) begin
        new_desc = desc_valid[l] && !(desc_valid_q[l] && !desc_ready_q[l]);
        if (new_desc) begin
          current_frame = int'(desc[l].counter);
          frames[current_frame].lane = l;
          ledger[current_frame] = '{charge: charge_model, header: 0, known: 0, dropped: 0, ended: 0,
                                    bytes: 0, error: 0};
          lane_queue[l].push_back(current_frame);
          payload_seen = 0;
        end
      end

      if (sent_count_q[15] && sent_count_qq[15])
        delta -= int'(15'(sent_count_q[14:0] - sent_count_qq[14:0]));
      model_owed += delta;
    end

    // Compare the count with the model three cycles on
    for (int i = 3; i > 0; i--) begin
      model_history[i] = model_history[i-1];
      history_on[i] = history_on[i-1];
    end
    model_history[0] = model_owed;
    history_on[0] = model_on;
    if (history_on[3] && history_on[2] && history_on[1] && history_on[0]) begin
      model_checks++;
      if (int'(owed_words) != model_history[2])
        fail($sformatf("owed words %0d, model %0d", owed_words, model_history[2]));
    end
  end

  // Restart the model from an empty, settled design
  task automatic model_restart();
    lane_queue[0].delete();
    lane_queue[1].delete();
    current_frame = -1;
    model_owed = charge_model * model_outstanding;
    model_on = 1'b1;
  endtask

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
      frames[id] = '{length: 0, header: 0, kind: KIND_GOOD, walk_cause: 0, payload: 0,
                     started: 0, may_lose: 0, seen: SEEN_NONE, lane: -1, counted: 0};
      if (size_pick < small_percent)        frames[id].length = $urandom_range(64, 200);
      else if (size_pick < small_percent + (100 - small_percent) / 2)
                                            frames[id].length = $urandom_range(201, 1600);
      else if ($urandom_range(0, 9) < 8)    frames[id].length = $urandom_range(1601, 4000);
      else if ($urandom_range(0, 1) == 0)   frames[id].length = 9216;
      else                                  frames[id].length = $urandom_range(4001, 9216);
      frames[id].header = $urandom_range(0, 3) == 0 ? 16 * $urandom_range(1, HEADER_MAX / 16)
                          : $urandom_range(14, HEADER_MAX);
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
    automatic int id = frame_total;
    frames[id] = '{length: length, header: header, kind: KIND_GOOD, walk_cause: 0, payload: 0,
                   started: 0, may_lose: 0, seen: SEEN_NONE, lane: -1, counted: 0};
    entropy_of[id] = $urandom_range(0, 65535);
    frame_total++;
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
      if (next_send == send_limit && !source_busy && !in_valid && dispatch.state == 0
          && pay_used == '0 && pay_valid == 2'b00 && desc_valid == 2'b00
          && gen_lane[0].walk.count == 0 && gen_lane[1].walk.count == 0
          && !gen_lane[0].out_valid && !gen_lane[1].out_valid
          && lane_rd_valid == 2'b00 && !order_rd_valid && !out_valid && !merge_busy && words_pending == 0
          && sent_count == {1'b1, transmit_count[14:0]} && !egress_stop)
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
    // The count keeps the words of flushed frames until the engine is found
    // empty outside a flush, so it is checked once the link is back
    if (!ingress_held && int'(owed_words) != charge_model * model_outstanding)
      fail($sformatf("%s: %0d owed words left after drain, %0d credits of %0d outstanding", what, owed_words,
                     model_outstanding, charge_model));
    if (model_on && model_owed != charge_model * model_outstanding)
      fail($sformatf("%s: model left at %0d", what, model_owed));
    if (charge_model * model_outstanding > ADMISSION_LIMIT)
      fail($sformatf("%s: %0d credits of %0d words outstanding at idle, above the limit of %0d", what,
                     model_outstanding, charge_model, ADMISSION_LIMIT));
    check_aborts();
    model_restart();
  endtask

  // Count the walks flagged as longer than the header limit
  int over_seen = 0;

  always @(posedge core_clk)
    if (header_over) over_seen++;

  // Request a header limit and wait until it is in effect and the grants
  // have settled, then restart the model at the new charge
  task automatic set_limit(input int limit, input string what);
    automatic longint start = core_cycle;
    automatic int quiet = 0;
    automatic logic [3:0] grants_before = grant_next;
    model_on = 1'b0;
    header_limit <= 10'(limit);
    while (int'(limit_in_effect) != limit) begin
      @(posedge core_clk);
      if (core_cycle - start > 2000) begin
        fail($sformatf("%s: limit %0d not in effect after 2,000 core cycles", what, limit));
        break;
      end
    end
    $display("  limit %0d in effect %0d core cycles after the request", limit, core_cycle - start);
    while (quiet < 40) begin
      @(posedge core_clk);
      quiet = grant_next == grants_before ? quiet + 1 : 0;
      grants_before = grant_next;
    end
    limit_model  = limit;
    charge_model = (limit + 7) / 8 + 1;
    if (int'(owed_words) != charge_model * model_outstanding)
      fail($sformatf("%s: %0d owed words at limit %0d, %0d credits of %0d outstanding", what, owed_words, limit,
                     model_outstanding, charge_model));
    model_restart();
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

  // Check that the owed count never reads below the words that egress
  // still sends after a flush
  bit     cover_on = 1'b0;
  int     cover_owed [$];
  int     cover_sent [$];
  int     fifo_lost_total = 0;

  always @(posedge core_clk)
    if (cover_on) begin
      cover_owed.push_back(int'(owed_words));
      cover_sent.push_back(int'(transmit_count));
    end

  task automatic check_cover(input string what);
    automatic int final_sent = int'(transmit_count);
    automatic int worst = 1 << 30;
    automatic int low = 0;
    foreach (cover_owed[i]) begin
      automatic int still = int'(16'(final_sent - cover_sent[i]));
      if (cover_owed[i] - still < worst) worst = cover_owed[i] - still;
      if (cover_owed[i] < still) low++;
    end
    $display("  %s: %0d samples, %0d words sent after the flush, owed count at least %0d above them",
             what, cover_owed.size(), int'(16'(final_sent - cover_sent[0])), worst);
    if (low != 0)
      fail($sformatf("%s: owed count below the words still sent in %0d cycles, by up to %0d", what, low, -worst));
    cover_owed.delete();
    cover_sent.delete();
  endtask

  int passed = 0;
  int failed = 0;

  task automatic finish_scenario(input string name);
    if (scenario_errors == 0) begin
      passed++;
      $display("PASS %s (core cycle %0d, %0d count checks so far)", name, core_cycle, model_checks);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", name, scenario_errors);
    end
    scenario_errors = 0;
  endtask

  // Run the scenarios

  int first_new;
  int frame_a;
  int frame_b;

  initial begin
    void'($urandom(SEED));
    ingress_held <= 1'b0;
    frame_total = 0;
    $display("lane testbench: variant %0d, depth %0d, seed %0d", VARIANT, MAX_DEPTH, SEED);

    core_wait(4);
    core_rst <= 1'b0;
    egress_rst <= 1'b0;
    core_wait(60);
    model_restart();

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
    add_frames(30, 90, 0);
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
    cover_on = 1'b1;
    core_wait(1);
    send_limit = next_send;
    core_wait(300);
    egress_stop <= 1'b0;
    core_wait(300);
    drain("link loss held");
    cover_on = 1'b0;
    check_cover("link loss held");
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
      automatic int idle_credits;
      set_limit(limit, "header limit");
      idle_credits = ADMISSION_LIMIT / charge_model < 8 ? ADMISSION_LIMIT / charge_model : 8;
      $display("  %0d credits outstanding at idle with a charge of %0d words", model_outstanding, charge_model);
      if (model_outstanding != idle_credits)
        fail($sformatf("%0d credits outstanding at idle, expected %0d at a charge of %0d words",
                       model_outstanding, idle_credits, charge_model));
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

      // A core reset returns to H_max, and the limit comes back once the engine is empty
      core_rst <= 1'b1;
      core_wait(10);
      core_rst <= 1'b0;
      core_wait(1);
      if (int'(limit_in_effect) != HEADER_MAX)
        fail($sformatf("limit %0d in effect after a core reset, expected H_max %0d", limit_in_effect, HEADER_MAX));
      set_limit(limit, "header limit after a core reset");
      add_frames(100, 70, 0);
      for (int id = frame_total - 100; id < frame_total; id++)
        if (frames[id].header > limit) frames[id].header = limit;
      send_all();
      drain("header limit after a core reset");
      check_frames("header limit after a core reset");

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

    // Limit switched back and forth as single frames arrive. Egress is kept
    // from reading quiet once a frame has started, so a charge left wrong by
    // the switch stays in the count until it is checked.
    $display("scenario header limit switched as frames arrive");
    begin
      automatic int limit = VARIANT == VARIANT_LABEL ? 30 : 76;
      automatic int charge_effect;
      automatic int id;
      model_on = 1'b0;
      honor_fc = 1'b1;
      for (int round = 0; round < 160; round++) begin
        header_limit <= 10'(round % 2 == 0 ? limit : HEADER_MAX);
        core_wait($urandom_range(0, 40));
        id = frame_total;
        add_frame(64, 20);
        send_all();
        wait (frames[id].started);
        quiet_hold = 1'b1;
        wait (frames[id].seen == SEEN_GOOD);
        core_wait(100);
        charge_effect = (int'(limit_in_effect) + 7) / 8 + 1;
        if (int'(owed_words) != charge_effect * model_outstanding)
          fail($sformatf("round %0d: %0d owed words with %0d credits of %0d outstanding at limit %0d", round,
                         owed_words, model_outstanding, charge_effect, limit_in_effect));
        quiet_hold = 1'b0;
      end
      set_limit(HEADER_MAX, "header limit switched");
      check_frames("header limit switched");
    end
    finish_scenario("header limit switched as frames arrive");

    // Limit lowered and raised again while small frames arrive at full rate,
    // so the engine is found empty only if the pending limit holds the grants
    $display("scenario header limit changed under sustained traffic");
    begin
      automatic int limit = VARIANT == VARIANT_LABEL ? 30 : 76;
      automatic int first = frame_total;
      automatic int wanted;
      automatic longint start;
      stall_percent = 0;
      in_duty = 100;
      honor_fc = 1'b1;
      model_on = 1'b0;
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
      limit_model  = HEADER_MAX;
      charge_model = (HEADER_MAX + 7) / 8 + 1;
      drain("header limit under traffic");
      check_frames("header limit under traffic");
      in_duty = 90;
      stall_percent = 20;
    end
    finish_scenario("header limit changed under sustained traffic");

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
