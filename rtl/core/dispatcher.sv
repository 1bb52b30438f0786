// Frame dispatcher

module dispatcher
  import encap_pkg::*;
#(
  parameter int VARIANT       = VARIANT_OVERLAY,
  parameter int MAX_DEPTH     = 6,
  parameter int UNLOADED_WORDS  = 103,
  parameter int BUDGET_WORDS    = 275,
  parameter int GRANT_BITS      = 4,
  parameter int USED_BITS       = 10,
  parameter int QUEUE_BITS      = 3
) (
  input  logic                       clk,
  input  logic                       rst,

  // core side of the ingress FIFO
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [95:0]                in_data,
  input  logic [3:0]                 in_bytes,
  input  logic                       in_sof,
  input  logic                       in_eof,
  input  logic                       in_error,
  input  logic [2:0]                 in_cause,
  input  logic                       in_writeoff,

  // crossing state and admission
  input  logic                       ingress_held,
  input  logic                       egress_held,
  input  logic [16:0]                ingress_sofs,
  input  logic [10:0]                ingress_entries,
  input  logic                       egress_quiet,
  input  logic                       egress_paused,
  output logic [GRANT_BITS-1:0]      grant_next,
  output logic                       grant_clear,
  output logic [17:0]                horizon,
  input  logic [9:0]                 header_limit,
  output logic [9:0]                 limit_in_effect,
  output logic                       header_over,
  output logic                       recall,
  output logic                       room_held,

  // table writes, let through once no frame charged from the length cache walks
  input  logic                       table_request,
  input  logic                       table_written,
  output logic                       table_open,

  // descriptors to the prefetch engines
  output logic [1:0]                 desc_valid,
  input  logic [1:0]                 desc_ready,
  output descriptor_t [1:0]          desc,

  // payload to the lane FIFOs
  output logic [1:0]                 pay_valid,
  input  logic [1:0]                 pay_room,
  output logic [127:0]               pay_data,
  output logic [4:0]                 pay_bytes,
  output logic                       pay_last,
  output logic                       pay_error,
  output logic [2:0]                 pay_cause,
  input  logic [1:0][USED_BITS-1:0]  pay_used,

  // walk lengths from the insertion shifters
  input  logic [1:0]                 walk_valid,
  input  logic [1:0][9:0]            walk_length,
  input  logic [1:0]                 walk_dropped,
  input  logic [1:0]                 marker_pending,
  input  logic [1:0][1:0]            walk_open,

  // frame ends in the lanes and on egress, for the flush count
  input  logic [1:0]                 lane_counted,
  input  logic [1:0]                 lane_dropped,
  input  logic [16:0]                frames_sent,
  input  logic [16:0]                frames_fenced,

  // order FIFO
  output logic                       order_valid,
  input  logic                       order_ready,
  output logic [1:0]                 order_data,

  // flush and drop events
  output logic [1:0]                 flush,
  output logic                       flush_now,
  output logic                       flush_marker,
  output logic                       drop_valid,
  output logic [2:0]                 drop_cause
);

  localparam int HEADER_MAX   = (VARIANT == VARIANT_LABEL) ? 26 + 4 * MAX_DEPTH : 74 * MAX_DEPTH;
  localparam int FIRST_CHARGE = (HEADER_MAX + 7) / 8 + 1;
  localparam int CREDITS_MAX  = 8;
  localparam int QUEUE_DEPTH  = 1 << QUEUE_BITS;
  localparam int FLUSH_CYCLES = 8;

  localparam logic [1:0] ORDER_FLUSH = 2'd2;

  localparam logic [63:0] UP_TO_16 = (64'd1 << 17) - 64'd1;
  localparam logic [63:0] UP_TO_20 = (64'd1 << 21) - 64'd1;
  localparam logic [63:0] UP_TO_36 = (64'd1 << 37) - 64'd1;

  if (VARIANT != VARIANT_LABEL && VARIANT != VARIANT_OVERLAY) begin : gen_variant_check
    $error("dispatcher: VARIANT must be 0 or 1");
  end
  if (BUDGET_WORDS - UNLOADED_WORDS < FIRST_CHARGE) begin : gen_limit_check
    $error("dispatcher: the latency budget must hold at least one credit charge");
  end

  // Egress words of a frame from its header and padded byte count
  function automatic logic [15:0] frame_words(input logic [9:0] header, input logic [13:0] padded);
    return 16'((16'(header) + 16'(padded)) >> 3);
  endfunction

  function automatic logic [15:0] header_words(input logic [9:0] header);
    return 16'((16'(header) + 16'd15) >> 3);
  endfunction

  // Track link loss and crossing resets

  logic       ingress_held_q;
  logic       egress_held_q;
  logic [3:0] flush_timer;
  logic       flush_timing;
  logic       ingress_loss;
  logic       egress_start;
  logic       order_flush_pending;
  logic       flush_request;
  logic       reset_owed;
  logic       flush_report;

  assign ingress_loss  = ingress_held && !ingress_held_q;
  assign egress_start  = egress_held && !egress_held_q;
  assign flush_now     = ingress_held || egress_held || flush_timing;

  // Ask for a fence only when the crossings stay up. Dispatch waits until
  // the FLUSH entry and both lane markers are written, so a second loss
  // before then finds no new frame and adds no fence. A second marker
  // queued behind an unwritten one would be lost.
  assign order_flush_pending = order_valid && order_data == ORDER_FLUSH;
  assign flush_request       = ingress_loss && !egress_held && !order_flush_pending
                               && marker_pending == 2'b00;

  always_ff @(posedge clk)
    if (rst) begin
      ingress_held_q <= 1'b1;
      egress_held_q  <= 1'b1;
      flush_timer    <= 4'(FLUSH_CYCLES);
      flush_timing   <= 1'b1;
      flush_marker   <= 1'b0;
    end else begin
      ingress_held_q <= ingress_held;
      egress_held_q  <= egress_held;
      // Keep the timer's nonzero flag in a register of its own, because
      // the flush gates every dispatch step
      if (ingress_loss || egress_start)
        flush_timer <= 4'(FLUSH_CYCLES);
      else if (flush_timer != 4'd0)
        flush_timer <= flush_timer - 4'd1;
      flush_timing <= ingress_loss || egress_start || flush_timer > 4'd1;
      flush_marker <= flush_request;
    end

  // Keep one flush flop for each lane's prefetch engine
  for (genvar l = 0; l < 2; l++) begin : g_flush
    (* replica *) logic lane_flush;

    always_ff @(posedge clk)
      lane_flush <= rst || flush_now;

    assign flush[l] = lane_flush;
  end

  // Stage the ingress entries in two slots, so that the FIFO read and the
  // descriptor checks stay off the dispatch path. Taking an entry only
  // moves the read slot, because a load enable on every entry bit would
  // wait for the dispatch decision.
  typedef struct packed {
    logic [95:0] data;
    logic [3:0]  bytes;
    logic        sof;
    logic        eof;
    logic        error;
    logic [2:0]  cause;
    logic        runt;
    logic [3:0]  avail;
    logic        length_bad;
    logic        cut;
    logic        start;
  } entry_t;

  entry_t      incoming;
  entry_t      entry;
  entry_t [1:0] slot;
  logic        read_slot;
  // Keep copies of the read slot for the entry select alone, one for the
  // control fields and one for each eighth of the data, because the select
  // fans out to the whole entry
  (* replica *) logic       read_slot_entry;
  (* replica *) logic [7:0] read_slot_data;
  (* replica *) logic       read_slot_head;
  logic [1:0][11:0] head_slot;
  logic        write_slot;
  logic        slots_full;
  logic        entry_valid;
  logic [13:0] incoming_length;
  logic        consume;
  logic        take_entry;
  logic        take_writeoff;

  // Read S from descriptor bytes 1 to 3
  assign incoming_length = {in_data[11:8], in_data[23:16], in_data[31:30]};

  // Rotate a first entry so that its payload bytes lead, the descriptor
  // follows them
  always_comb begin
    incoming.data       = in_sof ? {in_data[63:0], in_data[95:64]} : in_data;
    incoming.bytes      = in_bytes;
    incoming.sof        = in_sof;
    incoming.eof        = in_eof;
    incoming.error      = in_error;
    incoming.cause      = in_cause;
    incoming.runt       = in_bytes < 4'd8;
    incoming.avail      = in_sof ? in_bytes - 4'd8 : in_bytes;
    incoming.length_bad = incoming_length < 14'(S_MIN) || incoming_length > 14'(S_MAX);
    incoming.cut        = in_sof && in_error && !in_eof;
    incoming.start      = in_sof && !incoming.cut && in_bytes >= 4'd8 && incoming_length >= 14'(S_MIN)
                          && incoming_length <= 14'(S_MAX);
  end

  assign in_ready      = !slots_full && !ingress_held;
  // Gather the data an eighth at a time through plain vectors, which
  // Icarus needs for a part select behind a variable index
  always_comb begin
    logic [95:0] gathered, chosen;
    gathered = '0;
    for (int part = 0; part < 8; part++) begin
      chosen = slot[read_slot_data[part]].data;
      gathered[12*part +: 12] = chosen[12*part +: 12];
    end
    entry = slot[read_slot_entry];
    entry.data = gathered;
  end

  assign take_entry    = in_valid && in_ready && !in_writeoff;
  assign take_writeoff = in_valid && in_ready && in_writeoff;

  // Write the free slot whether or not an entry is taken, which keeps the
  // write-off flag from the FIFO's block RAM off the enable
  always_ff @(posedge clk)
    if (!slots_full)
      slot[write_slot] <= incoming;

  // Keep the chain head of each slot apart for the length cache's read
  // address, so that the block RAM loads no bit of the entry select
  always_ff @(posedge clk)
    if (!slots_full)
      head_slot[write_slot] <= {in_data[7:0], in_data[15:12]};

  // Keep the slot fill as two flags, so that no decision compares a count
  always_ff @(posedge clk)
    if (rst || ingress_held) begin
      read_slot       <= 1'b0;
      read_slot_entry <= 1'b0;
      read_slot_data  <= '0;
      read_slot_head  <= 1'b0;
      write_slot  <= 1'b0;
      entry_valid <= 1'b0;
      slots_full  <= 1'b0;
    end else begin
      if (take_entry)
        write_slot <= !write_slot;
      if (consume) begin
        read_slot       <= !read_slot;
        read_slot_entry <= !read_slot;
        read_slot_data  <= {8{!read_slot}};
        read_slot_head  <= !read_slot;
      end
      if (take_entry && !consume) begin
        entry_valid <= 1'b1;
        slots_full  <= entry_valid;
      end else if (consume && !take_entry) begin
        entry_valid <= slots_full;
        slots_full  <= 1'b0;
      end
    end

  // Repack frames into payload beats

  typedef enum logic [1:0] {
    WAIT_SOF,
    PASS,
    DISCARD
  } state_t;

  state_t       state;
  logic         lane;
  logic         last_lane;
  logic [255:0] buffer;
  logic [5:0]   count;
  logic [13:0]  remaining;
  logic [13:0]  padded_good;
  logic [13:0]  padded_bad;
  logic         taken_zero;
  logic [13:0]  expected;
  logic         eof_seen;
  logic         frame_error;
  logic [2:0]   frame_cause;

  logic         pay_pending;
  logic         pay_lane;
  logic [1:0]   desc_pending;

  descriptor_t  entry_desc;
  logic [1:0]   eligible;
  logic         choice;
  logic         dispatch;
  logic         drop_length;
  logic         drop_runt;
  logic         drop_held;

  logic         out_free;
  logic         emit_full;
  logic         full_ready;
  logic         emit_final;
  logic         accept;
  logic         count_beat;
  logic         final_ready;
  logic         room;
  logic         continuing;
  logic         stray;
  logic [3:0]   avail;
  logic [13:0]  remaining_now;
  logic [3:0]   take;
  logic [5:0]   count_base;
  logic [5:0]   count_rest;
  logic [5:0]   count_avail;
  logic [5:0]   count_taken;
  logic [5:0]   count_after;
  logic [95:0]  aligned;
  logic [127:0] final_data;
  logic [31:0]  keep;
  logic [255:0] kept;
  logic [255:0] arrived;
  logic         accept_more;
  logic         more_ready;
  logic         start_ready;
  logic         accept_ready;
  logic [5:0]   place_at;
  (* keep *) logic [383:0] placed;
  logic         remaining_fits;
  logic [13:0]  expected_after;
  logic         expected_match;
  logic         mismatch;
  logic [13:0]  padded_bytes;
  logic [13:0]  padded_good_after;
  logic [13:0]  padded_bad_after;
  logic         taken_zero_after;
  logic [13:0]  padded_after;
  logic [1:0]   queue_full;

  // Read the descriptor, byte 0 is the most significant
  logic [63:0] entry_head;
  logic [63:0] entry_word;

  assign entry_head = entry.data[95:32];

  always_comb
    for (int b = 0; b < 8; b++)
      entry_word[63-8*b -: 8] = entry_head[8*b +: 8];

  assign entry_desc = entry_word;

  // Pick the lane with more walk slots open, else the lane with the
  // smaller payload backlog, alternating on a tie
  // A lane whose walk slots are taken would make the next walk wait for one
  // of them, past its T_u. The slot counts come from the lanes' registers
  // and are compared as they are, so that a slot freed in the cycle before
  // a dispatch is seen. The backlogs are compared a cycle ahead.
  logic used_less;
  logic used_equal;

  always_ff @(posedge clk) begin
    used_less  <= pay_used[1] < pay_used[0];
    used_equal <= pay_used[1] == pay_used[0];
  end

  assign eligible = ~queue_full & ~desc_pending;

  // Register the choice, so that it is ready before the decision. It lags
  // the queue levels and the last lane by a cycle, and the decision checks
  // the chosen lane's queue and descriptor register itself.
  always_ff @(posedge clk)
    if (eligible == 2'b01)
      choice <= 1'b0;
    else if (eligible == 2'b10)
      choice <= 1'b1;
    else if (walk_open[0] != walk_open[1])
      choice <= walk_open[1] > walk_open[0];
    else if (!used_equal)
      choice <= used_less;
    else
      choice <= !last_lane;

  // Dispatch once the chosen lane's descriptor register and the order
  // register are free and no flush is in progress, including the lanes' own
  // flush one cycle later. Both registers must be empty rather than being
  // taken, to keep the prefetch engine's ready and the far order slice off
  // this decision, so each lane has its own descriptor register. Frames
  // are at least six entries apart, so the wait costs no rate.
  logic [1:0] lane_open;
  logic       fence_quiet;

  assign lane_open = ~queue_full & ~desc_pending;

  // Register the fence conditions a cycle ahead. Each of them can only rise
  // while flush_now is already high, which the decision reads directly, so
  // the registered copy never lets a frame through. It only delays the first
  // dispatch after a fence by a cycle.
  always_ff @(posedge clk)
    fence_quiet <= flush == 2'b00 && marker_pending == 2'b00 && !order_flush_pending && !reset_owed;

  assign drop_runt   = state == WAIT_SOF && entry_valid && entry.sof && !flush_now && entry.runt;
  assign drop_length = state == WAIT_SOF && entry_valid && entry.sof && !flush_now && !entry.runt && entry.length_bad;
  assign start_ready = (state == WAIT_SOF || final_ready) && entry_valid && entry.start
                       && fence_quiet && lane_open[choice] && !order_valid;
  assign dispatch    = start_ready && !flush_now;

  // Drop whole every frame that arrives while the egress crossings are
  // held, so that none of them waits out an egress reset. The receiver
  // marks a frame whose SOF it saw during the hold with a flush cause on
  // its first entry, which may complete only after the hold.
  assign drop_held   = state == WAIT_SOF && entry_valid && entry.sof && (egress_held || entry.cut) && !ingress_held;
  assign stray       = state == WAIT_SOF && entry_valid && !entry.sof && (!flush_now || egress_held);

  // Hold the last 16 bytes or fewer until the EOF entry, so that the final
  // beat is never empty and carries the frame's error and cause.
  // A beat is offered for one cycle only, and only while the lane's
  // registered room flag is up, so the lane never has to refuse it.
  logic [1:0] pay_room_q;

  // Give the repack buffer its own copies of the room flag, one a quarter
  // Its 512 selects on the flag of the beat decisions made a net across
  // the dispatcher that every one of those decisions waited on.
  (* replica *) logic       room_kept;
  (* replica *) logic [3:0] room_buffer;

  always_ff @(posedge clk)
    if (rst) begin
      pay_room_q  <= 2'b00;
      room_kept   <= 1'b0;
      room_buffer <= 4'b0000;
    end else begin
      pay_room_q  <= pay_room;
      room_kept   <= pay_room[lane];
      room_buffer <= {4{pay_room[lane]}};
    end

  assign out_free   = pay_room_q[lane];

  // Compare the count through tables, which map to plain LUTs where a
  // compare would take a carry chain. A full beat takes the room of the
  // lane as it was a cycle earlier, which is the same flag, because a
  // frame's first cycle never has a full beat to send.
  assign count_beat   = UP_TO_16[count];
  assign final_ready  = state == PASS && out_free && eof_seen && count_beat;
  assign full_ready   = state == PASS && room_kept && !count_beat;
  assign emit_full    = full_ready && !flush_now;
  assign emit_final   = final_ready && !flush_now;

  // Take the payload part of the entry, after the descriptor and up to S - 4
  assign aligned       = entry.data;
  assign avail         = entry.avail;
  // Select by state rather than by the dispatch decision, which comes late.
  // A first entry never holds more than 4 bytes of payload.
  assign continuing    = state == PASS && !eof_seen;
  assign remaining_now = continuing ? remaining : entry_desc.length - 14'd4;
  assign remaining_fits = remaining[13:4] == '0 && remaining[3:0] <= avail;
  assign take          = continuing && remaining_fits ? remaining[3:0] : avail;

  // Add both possible takes before the take and the beat are known, and
  // pick the result last. A flush clears the count, and the buffer is
  // loaded again before it is next used, so the flush stays out of their
  // selects.
  assign count_base    = continuing ? count : 6'd0;
  assign count_rest    = count_base + 6'(remaining[3:0]);
  assign count_avail   = count_base + 6'(avail);
  assign count_taken   = continuing && remaining_fits ? count_rest : count_avail;
  assign count_after   = full_ready ? count_taken - 6'd16 : count_taken;

  // Place the entry behind the bytes held, with the shift taken from
  // registers only and the emitted beat removed after it. Every byte from
  // the count up is replaced, so bytes past the take, which only ever land
  // past the frame's end, need no clearing until the final beat.
  // The placed bytes are kept nets, because synthesis otherwise took the
  // full beat's select ahead of the byte shifter, six LUTs before the
  // buffer.
  assign place_at = count;
  assign placed   = 384'(aligned) << (8 * place_at);

  // Find a full beat again for each buffer quarter
  logic [3:0] full_buffer;

  always_comb
    for (int quarter = 0; quarter < 4; quarter++)
      full_buffer[quarter] = state == PASS && room_buffer[quarter] && !count_beat;

  always_comb
    for (int b = 0; b < 32; b++)
      keep[b] = full_buffer[b / 8] ? count > 6'(b + 16) : count > 6'(b);

  always_comb
    for (int b = 0; b < 16; b++)
      final_data[8*b +: 8] = 6'(b) < count ? buffer[8*b +: 8] : 8'd0;

  // Take an entry while 20 bytes or fewer stay, which leaves room for 12
  // more without waiting for the payload length compare. A new SOF inside
  // a frame ends the open frame as bad and stays unread.
  assign room   = full_ready ? UP_TO_36[count] : UP_TO_20[count];
  assign more_ready  = continuing && entry_valid && !entry.sof && room;
  assign accept_more = more_ready && !flush_now;
  assign accept      = accept_more || dispatch;
  assign accept_ready = more_ready || start_ready;

  // Take the end fields from an EOF entry that the frame or the next one
  // would take, before the take is decided
  // The fields keep the values until the entry is taken, because nothing
  // they are formed from moves before then, and an entry that is never
  // taken belongs to no frame whose end is still to be sent. The load is a
  // kept net, so that the room, the fence and the lane choice stay off it.
  (* keep *) logic eof_load;

  assign eof_load = entry_valid && entry.eof
                    && ((continuing && !entry.sof) || ((state == WAIT_SOF || final_ready) && entry.start));

  assign consume = accept || drop_runt || drop_length || drop_held || stray
                   || (state == DISCARD && entry_valid);

  // Check the frame against the descriptor length. The bytes still
  // expected are counted down, so the check is a compare with the 4-bit
  // entry count and no sum.
  assign expected_after = continuing ? expected - 14'(entry.bytes)
                                     : entry_desc.length + 14'(5'd8 - 5'(entry.bytes));
  assign expected_match = continuing ? expected[13:4] == '0 && expected[3:0] == entry.bytes
                                     : entry.bytes[3] && entry_desc.length == 14'(entry.bytes[2:0]);
  assign mismatch       = !expected_match;
  // Count the bytes sent for the frame when its EOF arrives, padded by 7
  // to round up to whole words and by 8 more for the ABORT word of an
  // errored frame. Both paddings are kept as running sums, so that the
  // payload take feeds one adder. An errored frame without payload still
  // sends its one filler byte.
  assign padded_good_after = (continuing ? padded_good : 14'd11) + 14'(take);
  assign padded_bad_after  = (continuing ? padded_bad : 14'd15) + 14'(take);
  assign taken_zero_after  = (!continuing || taken_zero) && take == 4'd0;
  assign padded_after      = !(entry.error || mismatch) ? padded_good_after
                             : taken_zero_after ? 14'd16 : padded_bad_after;

  always_ff @(posedge clk)
    if (rst) begin
      state        <= WAIT_SOF;
      lane         <= 1'b0;
      last_lane    <= 1'b1;
      count        <= '0;
      eof_seen     <= 1'b0;
      pay_pending  <= 1'b0;
      pay_lane     <= 1'b0;
      desc_pending <= 2'b00;
      order_valid  <= 1'b0;
      order_data   <= '0;
      drop_valid   <= 1'b0;
      drop_cause   <= DROP_NONE;
    end else begin
      drop_valid <= 1'b0;

      // Retire the handshakes
      pay_pending <= 1'b0;
      for (int l = 0; l < 2; l++)
        if (desc_pending[l] && desc_ready[l])
          desc_pending[l] <= 1'b0;
      if (order_valid && order_ready)
        order_valid <= 1'b0;

      // End the frame, the next one may start in the same cycle
      if (emit_final) begin
        state    <= WAIT_SOF;
        count    <= '0;
        eof_seen <= 1'b0;
      end

      // Count the bytes held and emit beats. The frame's sums start again
      // at its dispatch and its end fields are written at its EOF entry, so
      // they load without the flush as well.
      if (accept_ready) begin
        count       <= count_after;
        remaining   <= remaining_now - 14'(take);
        padded_good <= padded_good_after;
        padded_bad  <= padded_bad_after;
        taken_zero  <= taken_zero_after;
        expected    <= expected_after;
      end else if (full_ready) begin
        count <= count - 6'd16;
      end

      if (eof_load) begin
        padded_bytes <= padded_after;
        frame_error  <= entry.error || mismatch;
        frame_cause  <= entry.error ? entry.cause : DROP_MISMATCH;
      end

      if (state == PASS && entry_valid && entry.sof && !eof_seen && !flush_now) begin
        padded_bytes <= taken_zero ? 14'd16 : padded_bad;
        eof_seen    <= 1'b1;
        frame_error <= 1'b1;
        frame_cause <= DROP_MISMATCH;
      end

      pay_lane <= lane;
      if (emit_full || emit_final)
        pay_pending <= 1'b1;

      if (accept && entry.eof)
        eof_seen <= 1'b1;

      // Start a frame
      if (dispatch) begin
        state        <= PASS;
        lane         <= choice;
        last_lane    <= choice;
        eof_seen     <= entry.eof;
        desc_pending[choice] <= 1'b1;
        order_valid  <= 1'b1;
        order_data   <= {1'b0, choice};
      end

      // Drop a runt, a frame of bad length or a frame behind an egress reset whole
      if (drop_runt || drop_length || drop_held) begin
        drop_valid <= 1'b1;
        drop_cause <= drop_held ? DROP_FLUSH : drop_length ? DROP_LENGTH
                      : (entry.eof && entry.error ? entry.cause : DROP_MISMATCH);
        if (!entry.eof) state <= DISCARD;
      end

      // Report flushed frames one a cycle, behind the dispatch drops
      if (flush_report) begin
        drop_valid <= 1'b1;
        drop_cause <= DROP_FLUSH;
      end

      if (state == DISCARD && entry_valid && entry.eof)
        state <= WAIT_SOF;

      // Cut the frame on a flush. Without ingress loss the rest of the frame
      // still arrives and is discarded.
      if (flush_now) begin
        count        <= '0;
        pay_pending  <= 1'b0;
        desc_pending <= 2'b00;
        if (egress_held)
          order_valid <= 1'b0;
        if (state == PASS) begin
          eof_seen   <= 1'b0;
          if (ingress_held || eof_seen)
            state <= WAIT_SOF;
          else
            state <= DISCARD;
        end else if (state == DISCARD && ingress_held) begin
          state <= WAIT_SOF;
        end
      end

      // Queue the FLUSH entry behind any entry being written
      if (flush_request) begin
        order_valid <= 1'b1;
        order_data  <= ORDER_FLUSH;
      end
    end

  // Load the beat and descriptor registers without waiting for the
  // decisions. A beat is final exactly when the count test passes, and a
  // lane's descriptor register loads only while it is free.
  always_ff @(posedge clk) begin
    pay_data  <= count_beat ? final_data : buffer[127:0];
    pay_bytes <= count_beat ? (count == 6'd0 ? 5'd1 : count[4:0]) : 5'd16;
    pay_last  <= count_beat;
    pay_error <= count_beat && frame_error;
    pay_cause <= count_beat && frame_error ? frame_cause : DROP_NONE;
    for (int l = 0; l < 2; l++)
      if (!desc_pending[l])
        desc[l] <= entry_desc;
  end

  always_comb begin
    desc_valid = desc_pending;
    pay_valid = '0;
    pay_valid[pay_lane] = pay_pending;
  end

  // Fill the repack buffer. Outside a frame it loads every entry, which
  // counts only if the entry dispatches, so the load waits for no decision.
  always_comb
    for (int b = 0; b < 32; b++) begin
      kept[8*b +: 8]    = full_buffer[b / 8] ? 8'(buffer >> (128 + 8*b)) : buffer[8*b +: 8];
      arrived[8*b +: 8] = full_buffer[b / 8] ? placed[128 + 8*b +: 8] : placed[8*b +: 8];
    end

  // Merge the entry into the bytes held before the take is known
  // The merge is a kept net, so that synthesis cannot fold the late take
  // into the byte shifter, which put six LUTs behind it.
  (* keep *) logic [255:0] merged;

  always_comb
    for (int b = 0; b < 32; b++)
      merged[8*b +: 8] = keep[b] ? kept[8*b +: 8] : arrived[8*b +: 8];

  always_ff @(posedge clk)
    for (int b = 0; b < 32; b++)
      if (state == WAIT_SOF || final_ready)
        buffer[8*b +: 8] <= 8'(256'(aligned) >> (8*b));
      else if (more_ready)
        buffer[8*b +: 8] <= merged[8*b +: 8];
      else if (full_buffer[b / 8])
        buffer[8*b +: 8] <= kept[8*b +: 8];

  // Grant and spend credits

  // A credit is granted while the horizon plus the charge of every credit
  // outstanding and the payload waiting in the ingress FIFO stays within the
  // latency budget, and while T_u plus the charges alone stays within the
  // budget with the payload not yet counted, because the payload of frames
  // that arrive after their credit pays for itself. The credits are priced
  // at the charge in effect, so a new header limit reprices them at once. A
  // frame moves from the credits to the horizon at dispatch, and it is
  // priced as a credit until its charge has reached the horizon, from its
  // fourth cycle at its cached header where the cache has it. A grant
  // reaches the room flag three cycles after it, and grants stay five
  // cycles apart.
  localparam int WAIT_CYCLES     = 5;
  localparam int UNCOUNTED_WORDS = 22;
  localparam int BUDGET_THIRDS   = 3 * BUDGET_WORDS;
  localparam int FREE_THIRDS     = 3 * (BUDGET_WORDS + UNCOUNTED_WORDS - UNLOADED_WORDS);

  logic [GRANT_BITS-1:0] grant_count;
  logic [3:0]            outstanding;
  logic [3:0]            outstanding_next;
  logic                  cached_fourth;
  logic [7:0]            cut_fourth;
  logic [7:0]            cut_fifth;
  logic                  grant_room;
  logic                  credits_fit;
  logic [2:0]            grant_wait;
  logic                  grant;
  logic                  spend;
  logic                  spend_dispatch;
  logic                  spend_drop;
  logic                  credited;
  logic                  free_all;
  logic                  writeoff_apply;
  logic [3:0]            writeoff_count;
  logic [3:0]            writeoff_free;
  logic                  start_second;
  logic                  start_third;
  logic                  start_fourth;
  logic                  start_fifth;

  // Charge figures of the header limit, requested and in effect
  logic [9:0]            limit_requested;
  logic [9:0]            limit_priced;
  logic                  limit_load;
  logic                  limit_raise;
  logic                  recall_wait;
  logic [4:0]            recall_timer;
  logic [1:0]            limit_age;
  logic                  limit_hold;
  logic                  limit_apply;
  logic [6:0]            charge_requested;
  logic [8:0]            charge_thirds_requested;
  logic [10:0]           times_requested [CREDITS_MAX + 2];
  logic [6:0]            charge;
  logic [10:0]           credit_table [CREDITS_MAX + 2];
  logic signed [15:0]    step_offset;

  // Multiply a charge by a constant from 0 to 9 with one adder
  function automatic logic [10:0] times(input logic [8:0] value, input int multiple);
    logic [10:0] result;
    result = '0;
    if (multiple == 7)
      result = (11'(value) << 3) - 11'(value);
    else
      for (int b = 0; b < 4; b++)
        if (multiple[b])
          result = result + (11'(value) << b);
    return result;
  endfunction

  // Work out the figures of a requested limit over four cycles
  assign limit_load  = header_limit != limit_requested;
  assign limit_raise = limit_requested > limit_in_effect;

  always_ff @(posedge clk)
    if (rst) begin
      limit_requested         <= 10'(HEADER_MAX);
      charge_requested        <= 7'(FIRST_CHARGE);
      charge_thirds_requested <= 9'(3 * FIRST_CHARGE);
      for (int k = 0; k < CREDITS_MAX + 2; k++)
        times_requested[k] <= 11'(3 * k * FIRST_CHARGE);
      limit_age <= 2'd3;
    end else begin
      limit_requested         <= header_limit;
      charge_requested        <= 7'(limit_requested[9:3]) + 7'(limit_requested[2:0] != 3'd0) + 7'd1;
      charge_thirds_requested <= {1'b0, charge_requested, 1'b0} + 9'(charge_requested);
      for (int k = 0; k < CREDITS_MAX + 2; k++)
        times_requested[k] <= times(charge_thirds_requested, k);
      limit_age <= limit_load ? 2'd0 : limit_age == 2'd3 ? 2'd3 : limit_age + 2'd1;
    end

  // Decide the pricing a cycle ahead
  // The figures are final a cycle after the age reaches two, so the decision
  // is registered then and the wide load below waits on no compare. Only a
  // value replaced in exactly that cycle differs, being priced before its
  // replacement, and the host bridge sends no two values that close.
  always_ff @(posedge clk)
    limit_apply <= !rst && limit_age == 2'd2 && !limit_load && limit_requested != limit_priced;

  // Price frames and credits at a new limit once its figures are worked
  // out. A frame keeps the figures of its dispatch, so the limit need not
  // wait for the engine to empty.
  always_ff @(posedge clk)
    if (rst) begin
      limit_priced <= 10'(HEADER_MAX);
      charge       <= 7'(FIRST_CHARGE);
      for (int k = 0; k < CREDITS_MAX + 2; k++)
        credit_table[k] <= 11'(3 * k * FIRST_CHARGE);
      step_offset  <= 16'(15 - 8 * FIRST_CHARGE);
    end else if (limit_apply) begin
      limit_priced <= limit_requested;
      charge       <= charge_requested;
      for (int k = 0; k < CREDITS_MAX + 2; k++)
        credit_table[k] <= times_requested[k];
      step_offset  <= 16'sd15 - 16'({charge_requested, 3'b000});
    end

  // Recall the credits outstanding at a raise. The sender may spend them
  // on any chain once the host sees the raise in effect, but they were
  // granted at the lower charge, so the raise shows in effect only once
  // every one of them is spent or written off. The recall is a short
  // withdraw, which the credit driver stretches to its full length, so a
  // frame that the sender holds on it still ends. Grants that the driver
  // had not yet sent as pulses reach the sender after the withdraw, so the
  // recall repeats every RECALL_GAP cycles until none is left. A lower
  // limit ends a recall, because every credit out was granted at a charge
  // at least as high.
  localparam int RECALL_CYCLES = 16;
  localparam int RECALL_GAP    = 255;

  logic [7:0] recall_gap;

  always_ff @(posedge clk)
    if (rst) begin
      limit_in_effect <= 10'(HEADER_MAX);
      recall_wait     <= 1'b0;
      recall_timer    <= '0;
      recall_gap      <= '0;
      recall          <= 1'b0;
    end else begin
      if (limit_apply && (!limit_raise || outstanding == 4'd0)) begin
        // Put a lowering, or a raise with no credit out, in effect at once
        limit_in_effect <= limit_requested;
        recall_wait     <= 1'b0;
        recall_timer    <= '0;
        recall_gap      <= '0;
      end else if (limit_apply || (recall_wait && recall_gap == 8'(RECALL_GAP - 1))) begin
        // Start or repeat a recall
        recall_wait  <= 1'b1;
        recall_timer <= 5'(RECALL_CYCLES);
        recall_gap   <= '0;
      end else begin
        if (recall_timer != 5'd0)
          recall_timer <= recall_timer - 5'd1;
        recall_gap <= recall_wait ? recall_gap + 8'd1 : 8'd0;
        if (recall_wait && recall_timer == 5'd0 && outstanding == 4'd0) begin
          limit_in_effect <= limit_priced;
          recall_wait     <= 1'b0;
        end
      end

      recall <= recall_timer != 5'd0;
    end

  assign spend      = spend_dispatch || spend_drop;
  assign credited   = outstanding != 4'd0;
  assign free_all   = ingress_held && credited;
  assign grant      = grant_room && credits_fit && outstanding < 4'(CREDITS_MAX) && grant_wait == 3'd0
                      && !grant_clear && !ingress_held && !limit_hold;

  // Free no more than is outstanding on a write-off
  assign writeoff_free = writeoff_apply ? (writeoff_count > outstanding ? outstanding : writeoff_count) : 4'd0;

  always_comb begin
    logic signed [5:0] credits_left;
    credits_left = $signed({2'd0, outstanding}) + $signed(6'(grant)) - $signed(6'(spend && credited))
                - $signed({2'd0, writeoff_free});
    outstanding_next = free_all || credits_left < 0 ? 4'd0 : credits_left[3:0];
  end

  assign grant_next = grant_clear ? '0 : grant_count + GRANT_BITS'(grant);

  // Tell the shell while the first check holds for the credits out
  // Every credit outstanding then meets its bound with all payload that has
  // reached the pins, as a credit granted now would, so the shell starts
  // its deficit of payload that met eg_fc again from zero.
  always_ff @(posedge clk)
    room_held <= !rst && grant_room && !limit_hold && !ingress_held;

  // Hold the grant count while the clear is asserted, so that the count
  // crossing is held before the count restarts
  always_ff @(posedge clk or posedge rst)
    if (rst) grant_clear <= 1'b1;
    else     grant_clear <= ingress_held;

  // Hold the grants for the few cycles in which a new limit is worked out
  // and priced
  logic limit_applied;

  always_ff @(posedge clk) begin
    limit_applied <= !rst && limit_apply;
    limit_hold    <= !rst && (header_limit != limit_in_effect || limit_applied);
  end

  // Charge the entries waiting in the ingress FIFO, 12 bytes each, at nine
  // halves of a third of a word, rounded up. An entry leaves the count only once its payload has
  // had the time to reach the horizon, the repacking and the horizon's
  // pipeline. The count of entries written takes no reset, so its first
  // sample after a crossing reset sets the count of entries read.
  localparam int READ_DELAY = 10;

  logic [9:0]  entries_read;
  logic        entries_stale;
  logic [9:0]  entries_waiting;
  logic [11:0] waiting_thirds;
  logic [READ_DELAY-1:0] reads_delayed;

  always_ff @(posedge clk)
    if (rst || ingress_held) reads_delayed <= '0;
    else                     reads_delayed <= {reads_delayed[READ_DELAY-2:0], take_entry || take_writeoff};

  assign entries_waiting = ingress_entries[9:0] - entries_read;

  always_ff @(posedge clk) begin
    if (rst || ingress_held)
      entries_stale <= 1'b1;
    else if (ingress_entries[10])
      entries_stale <= 1'b0;

    if (entries_stale && !rst && !ingress_held && ingress_entries[10])
      entries_read <= ingress_entries[9:0];
    else if (reads_delayed[READ_DELAY-1])
      entries_read <= entries_read + 10'd1;

    waiting_thirds <= entries_stale ? 12'd0
                      : entries_waiting > 10'd512 ? 12'd2304
                      : 12'(({entries_waiting, 3'b000} + 13'(entries_waiting) + 13'd1) >> 1);
  end

  // Keep the room left for the horizon a cycle ahead, so that the room flag
  // is one compare. It is formed from the price sums below.
  logic signed [13:0] room_left;

  // Keep the count outstanding one-hot beside it, so that the charge table
  // is read with gates
  logic [CREDITS_MAX:0] outstanding_hot;

  always_ff @(posedge clk)
    outstanding_hot <= rst ? (CREDITS_MAX+1)'(1) : (CREDITS_MAX+1)'(1) << outstanding_next;

  always_ff @(posedge clk) begin
    grant_count   <= grant_next;
    grant_room    <= $signed({2'd0, horizon}) <= 20'(room_left);
    if (rst) begin
      spend_dispatch <= 1'b0;
      spend_drop     <= 1'b0;
      outstanding    <= '0;
      grant_wait     <= '0;
      writeoff_apply <= 1'b0;
      writeoff_count <= '0;
    end else begin
      spend_dispatch <= dispatch;
      spend_drop     <= drop_runt || drop_length || drop_held;
      outstanding    <= outstanding_next;
      grant_wait     <= grant ? 3'(WAIT_CYCLES - 1) : grant_wait == 3'd0 ? 3'd0 : grant_wait - 3'd1;
      writeoff_apply <= take_writeoff;
      writeoff_count <= in_data[3:0];
    end
  end

  // Keep the horizon of the frames dispatched

  // The horizon bounds, in thirds of an egress word time, how long egress
  // stays busy with the frames already dispatched. Each frame is ready at
  // egress no later than T_u after its SOF reached the pins, which was at
  // least PIN_WORDS word times before its dispatch, and egress then sends
  // a word in every word time. A dispatch therefore raises the horizon to
  // at least that start, less the time since the dispatch that the raise
  // has taken to get here, and adds the frame's charge. The horizon falls by
  // five thirds a core cycle, and stands still in the cycles that the shell
  // pauses it for the word times in which egress stopped on eg_fc, time not
  // counted in the latency, or waited inside a frame for its next word.
  //
  // The open frame is the newest, so each change to its charge is added
  // as it is. A correction that lowers an ended frame's charge also lowers
  // what the frames behind it still owe, so the horizon may not fall below
  // the bound of those frames alone: their latest start plus their charges
  // since the corrected frame ended, taken from a running sum.
  localparam int PIN_WORDS      = 14;
  localparam int START_THIRDS   = 3 * (UNLOADED_WORDS - PIN_WORDS);
  localparam int ENTRY_THIRDS   = 20;

  // Bound the walk's depth by its header in words, and take four core
  // cycles off the start for each entry short of MAX_DEPTH. An overlay
  // layer is 38 bytes at least, a label layer 4 bytes over 14 of Ethernet.
  function automatic logic [7:0] depth_cut(input int words);
    int depth;
    depth = VARIANT == VARIANT_LABEL ? (8 * words - 14) / 4 : (8 * words) / 38;
    if (depth < 1) depth = 1;
    if (depth > MAX_DEPTH) depth = MAX_DEPTH;
    return 8'(ENTRY_THIRDS * (MAX_DEPTH - depth));
  endfunction

  // Frames dispatched to each lane whose walk length is not yet reported.
  // Only the frame being received can be open, so a lane's head is open
  // exactly when it is that frame and the only one queued. Every other
  // record holds the ended frame's words at its header limit, the offset
  // that turns a walk length into the correction, and the running sum at
  // its end.
  logic [QUEUE_BITS:0]   queue_count [2];
  logic [QUEUE_BITS-1:0] queue_head  [2];
  logic [QUEUE_BITS-1:0] queue_tail  [2];
  logic [15:0]           record_words  [2][QUEUE_DEPTH];
  logic signed [11:0]    record_offset [2][QUEUE_DEPTH];
  logic [15:0]           record_sum    [2][QUEUE_DEPTH];

  logic                  current_active;
  logic                  current_lane;
  logic [15:0]           charge_header;
  logic [15:0]           charge_payload;
  logic [9:0]            current_header;
  logic                  current_known;
  logic                  current_dropped;
  logic [9:0]            current_limit;
  logic signed [15:0]    current_step_offset;
  logic [6:0]            charge_kept;
  logic [9:0]            limit_kept;
  logic signed [15:0]    step_offset_kept;

  logic [1:0]            report;
  logic [1:0]            head_ended;
  logic [1:0][15:0]      head_words;
  logic signed [11:0]    head_offset [2];
  logic signed [12:0]    offset_sum  [2];
  logic                  report_current;
  logic                  report_open;
  logic                  drop_current;
  logic                  charging;
  logic                  uncharge;
  logic signed [15:0]    header_step;
  logic [15:0]           words_reported;
  logic [15:0]           words_known;
  logic [15:0]           words_max;
  logic [15:0]           words_final;
  logic signed [8:0]     words_down;
  logic signed [11:0]    offset_final;
  logic signed [17:0]    delta_words;
  logic [15:0]           delta_first;
  logic signed [17:0]    delta_queue [2];

  // Header length cache, one entry a chain head
  typedef enum logic [1:0] {
    CACHE_SWEEP,
    CACHE_ON,
    CACHE_DRAIN
  } cache_state_t;

  localparam int CACHE_ROWS = 512;

  cache_state_t          cache_state;
  logic [11:0]           record_head   [2][QUEUE_DEPTH];
  logic                  record_fill   [2][QUEUE_DEPTH];
  logic                  record_cached [2][QUEUE_DEPTH];
  logic [11:0]           head_kept;
  logic                  fill_kept;
  logic                  cache_apply;
  logic                  cache_known;
  logic [7:0]            cache_charge;
  logic signed [7:0]     cache_lower_q;
  logic signed [7:0]     cache_fall;
  logic signed [8:0]     start_step;
  logic [6:0]            cache_words_q;
  logic [7:0]            cache_entry_q;

  // First stage: the changes as they happen
  logic signed [17:0]    stage_words;
  logic [15:0]           stage_first;
  logic [15:0]           stage_header;
  logic [15:0]           stage_payload;
  logic [1:0]            stage_ended;
  logic [1:0]            stage_dropped;
  logic [9:0]            stage_length [2];
  logic signed [11:0]    stage_offset [2];
  logic [15:0]           stage_back   [2];
  logic [15:0]           stage_sum   [2];
  logic                  start_first;
  logic [6:0]            start_charge;

  // Second stage: the open frame's change, raising corrections and
  // lowering ones apart
  logic signed [19:0]    open_second;
  logic [17:0]           raise_second;
  logic signed [17:0]    lower_second [2];
  logic [15:0]           sum_second   [2];
  logic [6:0]            charge_second;

  // Third stage: the running sum steps, every change but the lowering ones
  logic signed [19:0]    change_third;
  logic signed [18:0]    lower_third;
  logic [1:0]            lower_third_any;
  logic [15:0]           sum_third [2];
  logic [6:0]            charge_third;
  logic [15:0]           running_sum;
  logic [15:0]           sum_at_end;

  // Fourth stage: the words charged behind each lowered frame
  logic signed [19:0]    change_fourth;
  logic [1:0]            lower_fourth_any;
  logic [15:0]           behind_fourth [2];
  logic [6:0]            charge_fourth;

  // Fifth stage: the change in thirds, the words behind the lowered frames
  logic signed [21:0]    change_fifth;
  logic                  lower_fifth_any;
  logic [15:0]           behind_fifth;
  logic [8:0]            start_add_fifth;

  // Sixth stage: thirds, ready for the horizon
  logic signed [21:0]    change_thirds;
  logic [18:0]           floor_thirds;
  logic [18:0]           start_thirds;
  logic [8:0]            start_left;
  logic [8:0]            start_left_next;
  logic                  paused;
  logic [2:0]            tick;

  // Last stage: the floor, and the level at which it takes over
  logic [17:0]           floor_last;
  logic signed [22:0]    cut_last;
  logic signed [21:0]    change_last;

  // Keep flags for an empty, a single and a full queue beside each count
  // Each flag is formed on kept nets with and without a dispatch to the
  // lane, and the dispatch picks last. Formed from the sum, the flags took
  // the dispatch through the adder and two compares.
  logic [1:0] queue_any;
  logic [1:0] queue_one;
  logic [1:0] queue_added;
  logic [QUEUE_BITS:0] queue_stay [2];
  logic [QUEUE_BITS:0] queue_next [2];
  (* keep *) logic [1:0] any_stay, any_grow, one_stay, one_grow, full_stay, full_grow;

  always_comb
    for (int l = 0; l < 2; l++) begin
      queue_added[l] = dispatch && choice == 1'(l);
      queue_stay[l]  = queue_count[l] - (QUEUE_BITS+1)'(report[l]);
      queue_next[l]  = queue_stay[l] + (QUEUE_BITS+1)'(queue_added[l]);
      any_stay[l]    = queue_stay[l] != '0;
      any_grow[l]    = queue_stay[l] + 1'b1 != '0;
      one_stay[l]    = queue_stay[l] == (QUEUE_BITS+1)'(1);
      one_grow[l]    = queue_stay[l] == '0;
      full_stay[l]   = queue_stay[l] == (QUEUE_BITS+1)'(QUEUE_DEPTH);
      full_grow[l]   = queue_stay[l] == (QUEUE_BITS+1)'(QUEUE_DEPTH - 1);
    end

  always_comb
    for (int l = 0; l < 2; l++) begin
      report[l]      = walk_valid[l] && queue_any[l] && !flush_now;
      head_ended[l]  = !(current_active && current_lane == 1'(l) && queue_one[l]);
      head_words[l]  = record_words[l][queue_head[l]];
      head_offset[l] = record_offset[l][queue_head[l]];
    end

  // Correct a frame that has ended. The words at walk length L less those
  // at the header limit come to (L + offset) / 8, rounded down, so one
  // short sum replaces two frame sums.
  // The walk length comes from the lane and the head record from the
  // queue head, so both are registered as they are and summed in the
  // next cycle. Summed at once, the record select crossed to the lane and
  // back ahead of the carry chain.
  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++) begin
      stage_length[l] <= walk_length[l];
      stage_offset[l] <= head_offset[l];
      stage_back[l]   <= head_words[l];
    end

  always_comb
    for (int l = 0; l < 2; l++) begin
      offset_sum[l]  = $signed({3'd0, stage_length[l]}) + 13'(stage_offset[l]);
      delta_queue[l] = '0;
      if (stage_ended[l])
        delta_queue[l] = 18'(offset_sum[l] >>> 3);
      else if (stage_dropped[l])
        delta_queue[l] = -$signed({2'd0, stage_back[l]});
    end

  // Charge the frame being received
  assign report_current = current_active && report[current_lane] && !head_ended[current_lane];
  assign report_open    = current_active && walk_valid[current_lane] && queue_one[current_lane];
  assign drop_current   = report_current && walk_dropped[current_lane];
  assign charging       = current_active && !current_dropped && !drop_current;
  assign uncharge       = drop_current || (charging && emit_final);

  // Find the words of a frame ending now for each header it may have, in
  // parallel, to keep the adders off one another's path
  assign words_reported = frame_words(walk_length[current_lane], padded_bytes);
  assign words_known    = frame_words(current_header, padded_bytes);
  assign words_max      = frame_words(current_limit, padded_bytes);
  assign words_final    = report_current ? words_reported : current_known ? words_known : words_max;
  assign header_step    = ($signed({6'd0, walk_length[current_lane]}) + current_step_offset) >>> 3;
  assign words_down     = 9'sd0 - 9'(current_limit[9:3]);
  assign offset_final   = {padded_bytes[2:0] + current_limit[2:0] >= 4'd8 ? words_down - 9'sd1 : words_down,
                           padded_bytes[2:0]};

  // Split the change into words gained and charges taken back. A dispatch
  // and a full beat never fall in one cycle.
  always_comb begin
    delta_words = '0;
    if (charging)
      delta_words = emit_final ? 18'(words_final) : report_current ? 18'(header_step) : 18'sd0;
  end

  assign delta_first = charging && emit_full ? 16'd2 : 16'd0;

  // Keep the charge figures of the last cycle for the frame dispatched in it
  always_ff @(posedge clk) begin
    charge_kept      <= charge;
    limit_kept       <= limit_priced;
    step_offset_kept <= step_offset;
    head_kept        <= entry_desc.head;
    fill_kept        <= cache_state == CACHE_ON;
  end

  // Count the latest start down by the time not excluded
  always_comb
    if (start_first)
      start_left_next = 9'(START_THIRDS);
    else if (!paused)
      start_left_next = start_left > 9'd5 ? start_left - 9'd5 : 9'd0;
    else
      start_left_next = start_left;

  // Look the cut up from the cached words, each entry a constant of its
  // own, so that no divider or multiplier is built
  logic [7:0] cut_cached;

  always_comb begin
    cut_cached = 8'd0;
    for (int words = 0; words < 128; words++)
      if (cache_words_q == 7'(words)) cut_cached = depth_cut(words);
  end

  logic [8:0] start_cut;

  assign start_cut = start_left_next > 9'(cut_fifth) ? start_left_next - 9'(cut_fifth) : 9'd0;

  // Price a frame charged from the cache at its cached header while it
  // is still priced as a credit. The credits are priced at
  //
  //   credit_table[priced] + cached_thirds, where
  //   priced        = outstanding + start_second + (start_third && !cache_apply)
  //                   + (start_fourth && !cached_fourth) + (start_fifth && !cached_fifth)
  //                   + (start_sixth && !cached_sixth) + (start_seventh && !cached_seventh)
  //   cached_thirds = 3 cache_charge if cache_apply, + 3 charge_fourth if cached_fourth,
  //                   + start_add_fifth if cached_fifth, + the same in each later cycle
  //
  // with cached_fifth the cached_fourth of the cycle before, and all
  // credits at once above CREDITS_MAX + 1 priced. The free flag and the
  // room are taken straight from these sums, so that a cached charge frees
  // room a cycle sooner. A frame therefore stays priced up to its seventh
  // cycle, so that neither check drops it while the other still lacks it.
  // The cache decision of the cycle comes late, so each sum is formed for
  // each of its outcomes and picked last, and the terms of the later cycles
  // are taken off the free figure and the budget a cycle ahead. The
  // top-level testbench checks both flags against the sum above in every
  // cycle.
  logic [2:0]  priced_later;
  logic [8:0]  fourth_tripled;
  logic        cached_fifth;
  logic        cached_sixth;
  logic        start_sixth;
  logic signed [13:0] budget_later;
  logic signed [12:0] free_later;
  logic signed [13:0] budget_base;
  logic signed [13:0] budget_third;
  logic signed [13:0] budget_cache;
  logic signed [12:0] free_base;
  logic signed [12:0] free_third;
  logic signed [12:0] free_cache;
  logic [10:0] outstanding_table;
  logic        priced_over;
  logic        third_over;
  logic signed [13:0] room_base;
  logic signed [13:0] room_fourth;
  logic        fit_fourth;
  logic signed [13:0] room_third;
  logic signed [13:0] room_cached;
  logic        fit_base;
  logic        fit_third;
  logic        fit_cached;

  // Triple the cached charge as it is looked up, in the seven bits that
  // charge_fourth keeps
  always_ff @(posedge clk) begin
    logic [6:0] charge_kept_bits;

    charge_kept_bits = cache_entry_q[6:0] + 7'd1;
    fourth_tripled   <= {1'b0, charge_kept_bits, 1'b0} + {2'b00, charge_kept_bits};
  end

  // Keep what a frame priced at its cached charge leaves of the budget and
  // the free figure from its fourth cycle to its seventh. The cache prices
  // no frame while another is in those cycles (cache_single), so at most
  // one is.
  //
  // The charge table is linear in the count, so the frames in the price
  // pipeline are taken off the figures a cycle ahead, and only the credits
  // outstanding are looked up late. The late cache decision stays off the
  // wide figures: each is formed as if the cache decides nothing, and the
  // base figures once more for a frame that the cache has just priced,
  // picked by cached_fourth in the next cycle. The figures of the cycle
  // after a new limit is priced still hold the old table, so no credit is
  // granted on the flags formed from them.
  logic [2:0]         priced_kept;
  logic [2:0]         priced_cached;
  logic signed [13:0] budget_kept;
  logic signed [12:0] free_kept;
  logic signed [13:0] budget_fall;
  logic signed [12:0] free_fall;
  logic signed [13:0] budget_fall_kept;
  logic signed [12:0] free_fall_kept;
  logic signed [13:0] budget_fourth;
  logic signed [12:0] free_fourth;
  logic [10:0]        table_kept;
  logic [10:0]        table_kept_third;
  logic [10:0]        table_cached;

  always_comb begin
    priced_cached = 3'(start_first) + 3'(start_fourth && !cached_fourth) + 3'(start_fifth && !cached_fifth)
                    + 3'(start_sixth && !cached_sixth);
    priced_kept   = priced_cached + 3'(start_third);
    budget_kept   = cached_fourth ? budget_fall_kept : cached_fifth || cached_sixth ? budget_later
                    : 14'(BUDGET_THIRDS);
    free_kept     = cached_fourth ? free_fall_kept : cached_fifth || cached_sixth ? free_later
                    : 13'(FREE_THIRDS);
    budget_fall   = 14'(BUDGET_THIRDS) - 14'(fourth_tripled);
    free_fall     = 13'(FREE_THIRDS) - 13'(fourth_tripled);
    table_kept       = credit_table[4'(priced_kept)];
    table_kept_third = credit_table[4'(priced_kept) + 4'd1];
    table_cached     = credit_table[4'(priced_cached)];
  end

  always_ff @(posedge clk) begin
    cached_fifth     <= !rst && cached_fourth;
    cached_sixth     <= !rst && cached_fifth;
    start_sixth      <= !rst && start_fifth;
    priced_later     <= rst ? 3'd0 : cache_apply ? priced_cached : priced_kept;
    budget_fall_kept <= budget_fall;
    free_fall_kept   <= free_fall;
    if (cached_fourth) begin
      budget_later <= budget_fall_kept;
      free_later   <= free_fall_kept;
    end
    budget_base   <= budget_kept - $signed({3'b000, table_kept});
    budget_third  <= budget_kept - $signed({3'b000, table_kept_third});
    budget_fourth <= budget_fall - $signed({3'b000, table_cached});
    free_base     <= free_kept - $signed({2'b00, table_kept});
    free_third    <= free_kept - $signed({2'b00, table_kept_third});
    free_fourth   <= free_fall - $signed({2'b00, table_cached});
  end

  // Take the charge that the cache may give in the next cycle, tripled in
  // full, off the figures as it is looked up. No other cached frame is then
  // in its fourth to seventh cycle, and the frame is in its second, so no
  // cache decision falls in this cycle.
  always_ff @(posedge clk) begin
    logic [9:0] entry_tripled;

    entry_tripled = {2'b00, cache_entry_q[6:0], 1'b0} + {3'b000, cache_entry_q[6:0]};
    budget_cache <= (14'(BUDGET_THIRDS - 3) - $signed({4'b0000, entry_tripled})) - $signed({3'b000, table_kept});
    free_cache   <= (13'(FREE_THIRDS - 3) - $signed({3'b000, entry_tripled})) - $signed({2'b00, table_kept});
  end

  always_comb begin
    outstanding_table = '0;
    for (int k = 0; k <= CREDITS_MAX; k++)
      outstanding_table = outstanding_table | ({11{outstanding_hot[k]}} & credit_table[k]);
  end

  assign priced_over       = 5'(outstanding) + 5'(priced_later) > 5'(CREDITS_MAX + 1);
  assign third_over        = 5'(outstanding) + 5'(priced_later) > 5'(CREDITS_MAX);

  assign fit_base   = !priced_over && $signed({2'b00, outstanding_table}) <= free_base;
  assign fit_fourth = !priced_over && $signed({2'b00, outstanding_table}) <= free_fourth;
  assign fit_third  = !third_over && $signed({2'b00, outstanding_table}) <= free_third;
  assign fit_cached = !priced_over && $signed({2'b00, outstanding_table}) <= free_cache;

  // Form the room left for the horizon from the same figures, so that the
  // room flag meets a price change a cycle sooner
  assign room_base   = priced_over ? -14'sd4096
                       : budget_base - $signed({2'b00, waiting_thirds}) - $signed({3'b000, outstanding_table});
  assign room_fourth = priced_over ? -14'sd4096
                       : budget_fourth - $signed({2'b00, waiting_thirds}) - $signed({3'b000, outstanding_table});
  assign room_third  = third_over ? -14'sd4096
                       : budget_third - $signed({2'b00, waiting_thirds}) - $signed({3'b000, outstanding_table});
  assign room_cached = priced_over ? -14'sd4096
                       : budget_cache - $signed({2'b00, waiting_thirds}) - $signed({3'b000, outstanding_table});

  // Pick with gates rather than a multiplexer, which synthesis would move
  // in front of one shared adder, and the late cache decision with it
  always_ff @(posedge clk) begin
    room_left     <= ({14{cache_apply}} & room_cached)
                     | ({14{!cache_apply && start_third}} & room_third)
                     | ({14{cached_fourth}} & room_fourth)
                     | ({14{!cache_apply && !start_third && !cached_fourth}} & room_base);
    credits_fit   <= (cache_apply && fit_cached) || (!cache_apply && start_third && fit_third)
                     || (cached_fourth && fit_fourth)
                     || (!cache_apply && !start_third && !cached_fourth && fit_base);
  end

  // Sum the fourth stage's change with and without the cache fall
  // The cache decision takes the shell's flush and came through the fall
  // into the carry chain, so both sums are formed and the decision picks
  // with gates, as for the room.
  logic signed [19:0] fourth_kept;
  logic signed [19:0] fourth_fallen;

  assign fourth_kept   = change_third + 20'(lower_third);
  assign fourth_fallen = change_third + 20'(lower_third) + {{12{cache_lower_q[7]}}, cache_lower_q};

  // Take no time off while the MAC ASIC holds egress
  always_ff @(posedge clk) begin
    paused <= egress_paused;
    tick   <= egress_paused ? 3'd0 : 3'd5;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_words      <= '0;
      stage_first      <= '0;
      stage_header     <= '0;
      stage_payload    <= '0;
      stage_ended      <= 2'b00;
      stage_dropped    <= 2'b00;
      start_first      <= 1'b0;
      open_second      <= '0;
      raise_second     <= '0;
      lower_second[0]  <= '0;
      lower_second[1]  <= '0;
      start_second     <= 1'b0;
      change_third     <= '0;
      lower_third      <= '0;
      lower_third_any  <= 2'b00;
      start_third      <= 1'b0;
      running_sum      <= '0;
      change_fourth    <= '0;
      lower_fourth_any <= 2'b00;
      start_fourth     <= 1'b0;
      change_fifth     <= '0;
      lower_fifth_any  <= 1'b0;
      behind_fifth     <= '0;
      start_add_fifth  <= '0;
      start_fifth      <= 1'b0;
      cached_fourth    <= 1'b0;
      cut_fourth       <= '0;
      cut_fifth        <= '0;
      change_thirds    <= '0;
      floor_thirds     <= '0;
      start_thirds     <= '0;
      floor_last      <= '0;
      cut_last        <= '0;
      change_last     <= '0;
      start_left       <= '0;
      horizon          <= '0;
    end else begin
      // Take the changes of this cycle
      stage_words    <= delta_words;
      stage_first    <= delta_first;
      stage_header   <= uncharge ? charge_header : 16'd0;
      stage_payload  <= uncharge ? charge_payload : 16'd0;
      for (int l = 0; l < 2; l++) begin
        stage_ended[l]   <= report[l] && head_ended[l] && !walk_dropped[l];
        stage_dropped[l] <= report[l] && head_ended[l] && walk_dropped[l];
      end
      for (int l = 0; l < 2; l++)
        stage_sum[l] <= record_sum[l][queue_head[l]];
      start_first    <= dispatch;
      start_charge   <= charge;

      // Sort the changes into the open frame's, raising and lowering ones
      open_second  <= 20'(stage_words) + 20'(stage_first) - 20'(stage_header) - 20'(stage_payload);
      // Sort by the sign bit alone, a zero change goes either way
      raise_second <= (delta_queue[0][17] ? 18'd0 : 18'(delta_queue[0]))
                      + (delta_queue[1][17] ? 18'd0 : 18'(delta_queue[1]));
      for (int l = 0; l < 2; l++) begin
        lower_second[l] <= delta_queue[l][17] ? delta_queue[l] : 18'sd0;
        sum_second[l]   <= stage_sum[l];
      end
      start_second  <= start_first;
      charge_second <= start_charge;

      // Step the running sum by every word added. A fall of the open frame
      // is left out, because that frame may be one whose end a record has
      // already taken.
      running_sum  <= running_sum + (open_second > 0 ? 16'(open_second) : 16'd0) + 16'(raise_second)
                      + {{7{start_step[8]}}, start_step};
      change_third <= open_second + 20'(raise_second) + (start_second ? 20'(charge_second) : 20'sd0);
      lower_third  <= 19'(lower_second[0]) + 19'(lower_second[1]);
      for (int l = 0; l < 2; l++) begin
        lower_third_any[l] <= lower_second[l] != 18'sd0;
        sum_third[l]       <= sum_second[l];
      end
      start_third  <= start_second;
      charge_third <= charge_second;

      // Take the words charged behind each lowered frame. The running sum
      // now holds every change up to the cycle of the lowering.
      change_fourth <= ({20{cache_apply}} & fourth_fallen) | ({20{!cache_apply}} & fourth_kept);
      for (int l = 0; l < 2; l++) begin
        lower_fourth_any[l] <= lower_third_any[l];
        behind_fourth[l]    <= running_sum - sum_third[l];
      end
      start_fourth  <= start_third;
      charge_fourth <= cache_apply ? cache_charge[6:0] : charge_third;

      // Turn the changes into thirds, with the time taken off, and take
      // the larger of the words behind the lowered frames
      change_fifth     <= 22'(change_fourth) + (22'(change_fourth) <<< 1) - 22'(tick);
      lower_fifth_any  <= lower_fourth_any != 2'b00;
      behind_fifth     <= lower_fourth_any[1] && (!lower_fourth_any[0] || behind_fourth[1] > behind_fourth[0])
                          ? behind_fourth[1] : lower_fourth_any[0] ? behind_fourth[0] : 16'd0;
      start_add_fifth  <= start_fourth ? 9'({charge_fourth, 1'b0}) + 9'(charge_fourth) : 9'd0;
      start_fifth      <= start_fourth;
      cached_fourth    <= cache_apply;
      cut_fourth       <= cache_apply ? cut_cached : 8'd0;
      cut_fifth        <= cut_fourth;

      // Find the floors in thirds
      change_thirds <= change_fifth;
      floor_thirds  <= (lower_fifth_any ? 19'({behind_fifth, 1'b0}) + 19'(behind_fifth) + 19'(start_left) : 19'd0)
                       + 19'(start_add_fifth);
      start_thirds  <= start_fifth ? 19'(start_cut) + 19'(start_add_fifth) : 19'd0;

      // Take the higher floor, and the level below which the horizon,
      // stepped, would fall under it
      if (floor_thirds >= start_thirds) begin
        floor_last <= 18'(floor_thirds);
        cut_last   <= $signed({4'd0, floor_thirds}) - 23'(change_thirds);
      end else begin
        floor_last <= 18'(start_thirds);
        cut_last   <= $signed({4'd0, start_thirds}) - 23'(change_thirds);
      end
      change_last <= change_thirds;

      // Restart the latest start at each dispatch
      start_left <= start_left_next;

      // Step the horizon, or lift it to the floor. The compare and the
      // sum run side by side. The horizon cannot outgrow its 18 bits,
      // because grants stop long before and at most eight frames of the
      // largest size arrive on the credits then outstanding.
      if ($signed({5'd0, horizon}) >= cut_last)
        horizon <= 18'($signed({5'd0, horizon}) + 23'(change_last));
      else
        horizon <= floor_last;
    end

    if (rst || flush_now) begin
      current_active <= 1'b0;
      charge_payload <= '0;
      queue_any  <= 2'b00;
      queue_one  <= 2'b00;
      queue_full <= 2'b00;
      for (int l = 0; l < 2; l++) begin
        queue_count[l] <= '0;
        queue_head[l]  <= '0;
        queue_tail[l]  <= '0;
      end
    end else begin
      // Track the open frame, whose charge is kept as header and payload
      // parts so that neither waits for the other. These registers load
      // only outside a flush, so their enables leave the flush out.
      if (current_active) begin
        current_header  <= report_open ? walk_length[current_lane] : current_header;
        current_known   <= current_known || report_open;
        current_dropped <= current_dropped || (report_open && walk_dropped[current_lane]);
        if (report_open)
          charge_header <= header_words(walk_length[current_lane]);
        if (full_ready)
          charge_payload <= charge_payload + 16'd2;
      end

      if (final_ready) begin
        current_active <= 1'b0;
        charge_payload <= '0;
      end

      if (dispatch) begin
        current_active     <= 1'b1;
        current_lane       <= choice;
        current_known      <= 1'b0;
        current_dropped    <= 1'b0;
        queue_tail[choice] <= queue_tail[choice] + 1'b1;
      end

      // Load the frame's charge and limit a cycle after its dispatch, from
      // copies of that cycle, to keep the wide loads off the dispatch
      // decision. Neither is read before the frame's walk or end, which
      // come later.
      if (start_first) begin
        charge_header       <= 16'(charge_kept);
        current_limit       <= limit_kept;
        current_step_offset <= step_offset_kept;
        record_head[current_lane][queue_tail[current_lane] - 1'b1]   <= head_kept;
        record_fill[current_lane][queue_tail[current_lane] - 1'b1]   <= fill_kept;
        record_cached[current_lane][queue_tail[current_lane] - 1'b1] <= 1'b0;
      end

      // Charge the frame at its cached header from here on
      if (cache_apply) begin
        charge_header       <= 16'(cache_charge);
        current_limit       <= {cache_words_q, 3'b000};
        current_step_offset <= 16'sd15 - 16'({cache_charge, 3'b000});
        record_cached[current_lane][queue_tail[current_lane] - 1'b1] <= 1'b1;
      end
      if (cache_known)
        record_fill[current_lane][queue_tail[current_lane] - 1'b1] <= 1'b0;

      // Let no walk that a table write may have overtaken fill the cache
      if (table_written)
        for (int l = 0; l < 2; l++)
          for (int k = 0; k < QUEUE_DEPTH; k++)
            record_fill[l][k] <= 1'b0;

      for (int l = 0; l < 2; l++) begin
        if (report[l])
          queue_head[l] <= queue_head[l] + 1'b1;
        queue_count[l] <= queue_next[l];
        queue_any[l]   <= queue_added[l] ? any_grow[l] : any_stay[l];
        queue_one[l]   <= queue_added[l] ? one_grow[l] : one_stay[l];
        queue_full[l]  <= queue_added[l] ? full_grow[l] : full_stay[l];
      end
    end
  end

  // Write the end record of a frame whose walk has not reported
  // The record is written even when the walk reports in the same cycle or
  // a flush or reset empties the queues in it. The report then takes the
  // frame off its queue as the open frame, and after a flush every slot is
  // written at its own frame's end before it is read, so such a record is
  // never read. Leaving those terms out keeps the lane's walk flag, the
  // flush and the reset off the records' enables.
  always_ff @(posedge clk)
    if (final_ready && !current_known) begin
      record_words[current_lane][queue_tail[current_lane] - 1'b1]  <= words_max;
      record_offset[current_lane][queue_tail[current_lane] - 1'b1] <= offset_final;
      record_sum[current_lane][queue_tail[current_lane] - 1'b1]    <= sum_at_end;
    end

  // Cache the header length of each chain head

  // A frame is charged ceil(H_lim / 8) + 1 at dispatch. Its head's cached
  // length, read at dispatch, lowers that charge three cycles later. A walk
  // whose lookup found no entry fills its head's entry. Before a write the lookups
  // stop and the write waits until each frame charged from the cache has
  // reported its walk. After the write every entry is cleared, and no walk
  // in flight at the write fills its entry.
  (* no_rw_check *)
  logic [63:0]  cache_ram [CACHE_ROWS];
  logic [63:0]  cache_word;
  logic [8:0]   sweep_row;
  logic         sweep_done;
  logic         write_busy;
  logic [4:0]   cached_count;
  logic         cache_write;
  logic [8:0]   cache_write_row;
  logic [7:0]   cache_write_bytes;
  logic [7:0]   cache_write_entry;
  logic [1:0]   fill_lane;
  logic         fill_q;
  logic [11:0]  fill_head_q;
  logic [6:0]   fill_words_q;
  logic [11:0]  lookup_head;
  logic [2:0]   lookup_byte_q;
  logic         lookup_ok_q;
  logic         lookup_ok_second;
  logic [7:0]   cache_entry;
  logic         cache_hit_q;
  logic         cache_valid_q;

  assign table_open = cache_state != CACHE_ON && cached_count == 5'd0;

  // Step the cache state
  always_ff @(posedge clk)
    if (rst) begin
      cache_state <= CACHE_SWEEP;
      sweep_row   <= '0;
      sweep_done  <= 1'b0;
      write_busy  <= 1'b0;
    end else begin
      if (table_request && table_open)
        write_busy <= 1'b1;
      if (table_written) begin
        write_busy  <= 1'b0;
        cache_state <= CACHE_SWEEP;
        sweep_row   <= '0;
        sweep_done  <= 1'b0;
      end else begin
        unique case (cache_state)
          CACHE_SWEEP:
            if (!sweep_done) begin
              sweep_row  <= sweep_row + 9'd1;
              sweep_done <= sweep_row == 9'(CACHE_ROWS - 1);
            end else if (!table_request && !write_busy) begin
              cache_state <= CACHE_ON;
            end
          CACHE_ON:
            if (table_request)
              cache_state <= CACHE_DRAIN;
          default: ;
        endcase
      end
    end

  // Count the frames charged from the cache whose walk is still to report
  always_ff @(posedge clk)
    if (rst || flush_now)
      cached_count <= '0;
    else
      cached_count <= cached_count + 5'(cache_apply)
                      - 5'(report[0] && record_cached[0][queue_head[0]])
                      - 5'(report[1] && record_cached[1][queue_head[1]]);

  // Fill the entry of a reported walk, lane 0 first. A frame charged from
  // the cache walked the header its entry holds, because no table write
  // passes while it walks, so it writes nothing and leaves the block RAM
  // to the lookups.
  always_comb
    for (int l = 0; l < 2; l++)
      fill_lane[l] = report[l] && !walk_dropped[l] && record_fill[l][queue_head[l]]
                     && !record_cached[l][queue_head[l]];

  always_ff @(posedge clk) begin
    fill_q       <= !rst && fill_lane != 2'b00 && cache_state == CACHE_ON;
    fill_head_q  <= fill_lane[0] ? record_head[0][queue_head[0]] : record_head[1][queue_head[1]];
    fill_words_q <= 7'(((fill_lane[0] ? walk_length[0] : walk_length[1]) + 10'd7) >> 3);
  end

  // Write eight entries a row while sweeping, else one filled entry
  always_comb begin
    cache_write       = fill_q && cache_state == CACHE_ON;
    cache_write_row   = fill_head_q[11:3];
    cache_write_bytes = 8'b0000_0001 << fill_head_q[2:0];
    cache_write_entry = {1'b1, fill_words_q};
    if (cache_state == CACHE_SWEEP && !sweep_done) begin
      cache_write       = 1'b1;
      cache_write_row   = sweep_row;
      cache_write_bytes = 8'hff;
      cache_write_entry = 8'd0;
    end
  end

  assign lookup_head = head_slot[read_slot_head];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      if (cache_write && cache_write_bytes[b])
        cache_ram[cache_write_row][8*b +: 8] <= cache_write_entry;
    cache_word <= cache_ram[lookup_head[11:3]];
  end

  // Look up the head of the entry at the read slot in every cycle, and
  // register the entry picked from the block RAM's row. A read of the row
  // being written returns no defined data, so it counts as a miss.
  logic [6:0] charge_bound;

  assign cache_entry = cache_word[8*lookup_byte_q +: 8];

  always_ff @(posedge clk) begin
    lookup_byte_q    <= lookup_head[2:0];
    lookup_ok_q      <= cache_state == CACHE_ON && !(cache_write && cache_write_row == lookup_head[11:3]);
    cache_entry_q    <= cache_entry;
    lookup_ok_second <= lookup_ok_q;
    charge_bound     <= charge_kept - 7'd1;
  end

  // Take a hit only below the charge of the frame dispatched with it, and
  // keep the fall from that charge
  always_ff @(posedge clk) begin
    cache_valid_q <= lookup_ok_second && cache_entry_q[7] && cache_state == CACHE_ON;
    cache_hit_q   <= lookup_ok_second && cache_entry_q[7] && cache_state == CACHE_ON
                     && cache_entry_q[6:0] < charge_bound;
    cache_lower_q <= $signed({1'b0, cache_entry_q[6:0]}) - $signed({1'b0, charge_bound});
    cache_words_q <= cache_entry_q[6:0];
  end

  // Charge the frame dispatched three cycles before at its cached header,
  // while it is still the open frame. The fall meets the start's charge on
  // its way to the horizon, which never holds the frame at H_lim. The
  // running sum takes the fall two cycles after the start's charge, which
  // only raises a floor meanwhile. The terms come from registers, most of
  // them a cycle ahead, so the fall stays off the end decision: a frame with
  // its EOF taken cannot end in this cycle without it. No walk reports
  // within three cycles of its dispatch, so its own walk never meets the
  // fall. A frame ended early by ABORT, a cut or a short EOF can end in the
  // next cycle, before the running sum holds the fall, so its end record
  // adds the fall itself.
  logic cache_armed;
  logic cache_single;
  logic signed [7:0] cache_fall_q;

  always_ff @(posedge clk) begin
    cache_armed  <= start_second && !start_first && current_active && !current_dropped && !eof_seen
                    && !flush_now;
    cache_fall_q <= cache_fall;
  end

  assign cache_charge = {1'b0, cache_words_q} + 8'd1;
  assign cache_apply  = cache_armed && cache_hit_q && !start_first && cache_state == CACHE_ON
                        && !eof_seen && !flush_now && cache_single;

  // Price a frame from the cache only while no other frame priced from it
  // is in its fourth to seventh cycle. Frames of S_MIN or more are
  // dispatched six cycles apart, but one whose EOF comes early can be
  // followed sooner, and the admission figures keep one cached frame.
  always_ff @(posedge clk)
    cache_single <= !(cache_apply || cached_fourth || cached_fifth || cached_sixth);

  // Fill no entry from a frame whose head the lookup found valid. The entry
  // already holds that walk's header, and a fill of the row would turn the
  // lookups beside it into misses, which fill again.
  assign cache_known = cache_armed && cache_valid_q && !start_first;
  assign cache_fall   = cache_apply ? cache_lower_q : 8'sd0;
  assign start_step   = start_second ? $signed({2'b00, charge_second}) : 9'(cache_fall_q);

  // Take the step of this cycle into a frame's end record. A frame ended by
  // ABORT, a framing cut or an early EOF can end in the cycle in which its
  // cache fall steps the running sum, and a record above the sum would wrap
  // the words behind it at the next correction.
  assign sum_at_end = running_sum + 16'(start_step);

  // Count flushed frames

  // Every dispatched frame is inside its lane until the lane ends it, as a
  // good frame (lane_counted) or as a drop it counts itself (lane_dropped).
  // A good frame then waits in the lane output FIFO, or is open on egress,
  // until the merger sends it whole or discards it at a fence. A flush
  // loses every frame inside the lanes, and a crossing reset every frame
  // still waiting. These counts take no reset, so that a core reset keeps
  // the frames it cuts.
  logic [15:0] in_lanes;
  logic [15:0] waiting;
  logic [15:0] flush_owed;
  logic [15:0] sent_frames_previous;
  logic [15:0] fenced_previous;
  logic        counts_restarted;

  logic [15:0] sent_frames_step;
  logic [15:0] fenced_step;
  logic [15:0] in_lanes_next;
  logic [15:0] waiting_next;
  logic        dispatched;
  logic [15:0] flush_add;
  logic [15:0] harvest_lanes;
  logic [15:0] harvest_waiting;
  logic [15:0] collected;
  logic        counts_valid;
  logic        flush_harvest;
  logic        reset_harvest;
  logic        waiting_cut;
  logic        waiting_harvest;
  logic [1:0]  slot_starts;
  logic [15:0] sofs_read;
  logic        sofs_stale;
  logic [15:0] sofs_behind;
  logic [9:0]  fifo_lost;

  initial begin
    sofs_read            = '0;
    sofs_stale           = 1'b0;
    fifo_lost            = '0;
    dispatched           = 1'b0;
    flush_add            = '0;
    harvest_lanes        = '0;
    harvest_waiting      = '0;
    waiting_cut          = 1'b0;
    collected            = '0;
    in_lanes             = '0;
    waiting              = '0;
    flush_owed           = '0;
    sent_frames_previous = '0;
    fenced_previous      = '0;
    sent_frames_step     = '0;
    fenced_step          = '0;
    counts_valid         = 1'b0;
  end

  // Take only samples that crossed whole. The top bit is a constant one at
  // the source and reads zero while the crossing is held. The steps are
  // registered with their validity, so that no sum waits on a subtraction.
  always_ff @(posedge clk) begin
    counts_valid     <= frames_sent[16] && frames_fenced[16];
    sent_frames_step <= frames_sent[16] ? frames_sent[15:0] - sent_frames_previous : 16'd0;
    fenced_step      <= frames_fenced[16] ? frames_fenced[15:0] - fenced_previous : 16'd0;
  end

  // Count the frame starts still staged when a link loss or reset clears the
  // slots, because none of them has been dispatched
  assign slot_starts = 2'(entry_valid && slot[read_slot].sof)
                       + 2'(slots_full && slot[!read_slot].sof);

  assign in_lanes_next = in_lanes + 16'(dispatched)
                         - 16'(lane_counted[0]) - 16'(lane_counted[1])
                         - 16'(lane_dropped[0]) - 16'(lane_dropped[1]);
  assign waiting_next  = waiting + 16'(lane_counted[0]) + 16'(lane_counted[1])
                         - sent_frames_step - fenced_step;

  // Count the frames lost inside the ingress FIFO at a crossing reset. The
  // receiver's count of frame starts written takes no reset, so its first
  // sample after the crossing returns, less the starts read here, is the
  // number of frames that the FIFO held.
  assign sofs_behind = ingress_sofs[15:0] - sofs_read;

  always_ff @(posedge clk) begin
    fifo_lost <= sofs_stale && !rst && !ingress_held && ingress_sofs[16] && sofs_behind <= 16'd512
                 ? sofs_behind[9:0] : 10'd0;

    if (rst || ingress_held)
      sofs_stale <= 1'b1;
    else if (ingress_sofs[16])
      sofs_stale <= 1'b0;

    if (sofs_stale && !rst && !ingress_held && ingress_sofs[16])
      sofs_read <= ingress_sofs[15:0];
    else if (take_entry && in_sof)
      sofs_read <= sofs_read + 16'd1;
  end

  // Collect the lanes' frames in the last cycle of their flush, when no end
  // can still arrive and no frame has been dispatched since
  assign flush_harvest = !rst && flush == 2'b11 && !flush_now;

  // End the reset's fence once the crossings are back and the egress counts
  // have been seen again after the reset
  assign reset_harvest = reset_owed && counts_restarted && counts_valid && !rst && !egress_held;

  // Count the waiting frames that a crossing reset cut as flushed only once
  // egress is found quiet. The transmitter, which a core reset does not
  // clear, may still send a frame whose end it had taken, and that frame
  // then leaves the count as sent.
  assign waiting_harvest = waiting_cut && egress_quiet && counts_valid && !reset_owed && !rst && !egress_held
                           && lane_counted == 2'b00;

  always_ff @(posedge clk)
    if (rst || egress_held)   waiting_cut <= 1'b1;
    else if (waiting_harvest) waiting_cut <= 1'b0;

  assign flush_report = !rst && flush_owed != 16'd0 && !drop_runt && !drop_length && !drop_held;

  // Count a dispatch, and add the collected frames, a cycle or two late to
  // keep the dispatch decision and the harvest sums off one path. Neither a
  // harvest nor a flush report waits on the other, so no frame is lost.
  always_ff @(posedge clk) begin
    dispatched <= dispatch && !rst;
    flush_add   <= fenced_step + (rst || ingress_held ? 16'(slot_starts) : 16'd0) + 16'(fifo_lost);
    harvest_lanes   <= flush_harvest ? in_lanes_next : 16'd0;
    harvest_waiting <= waiting_harvest ? waiting_next : 16'd0;
    collected       <= flush_add + harvest_lanes + harvest_waiting;
    in_lanes        <= flush_harvest ? 16'd0 : in_lanes_next;
    waiting         <= waiting_harvest ? 16'd0 : waiting_next;
    flush_owed      <= flush_owed + collected - 16'(flush_report);
    if (frames_sent[16])
      sent_frames_previous <= frames_sent[15:0];
    if (frames_fenced[16])
      fenced_previous <= frames_fenced[15:0];
  end

  always_ff @(posedge clk)
    if (rst || egress_held) begin
      reset_owed       <= 1'b1;
      counts_restarted <= !counts_valid || (reset_owed && counts_restarted);
    end else if (reset_harvest) begin
      reset_owed       <= 1'b0;
      counts_restarted <= 1'b0;
    end else if (reset_owed && !counts_valid) begin
      counts_restarted <= 1'b1;
    end

  // Flag a walked header longer than the limit in effect
  always_ff @(posedge clk) begin
    logic over;
    over = 1'b0;
    for (int l = 0; l < 2; l++)
      if (report[l] && !walk_dropped[l] && walk_length[l] > limit_priced)
        over = 1'b1;
    header_over <= !rst && over;
  end

endmodule
