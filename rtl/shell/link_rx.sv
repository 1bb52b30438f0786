// Ingress link receiver

module link_rx
  import encap_pkg::*;
#(
  parameter int PAIRS = 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [PAIRS:0][3:0] nibble,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [8*PAIRS-1:0]  out_data,
  output logic [3:0]          out_bytes,
  output logic                out_sof,
  output logic                out_eof,
  output logic                out_error,
  output logic [2:0]          out_cause,
  output logic                out_writeoff,

  // hold of the FIFO's write side, egress crossings held, frames discarded
  input  logic                write_held,
  input  logic                egress_held,
  output logic [4:0]          discarded,

  // credit reports to the driver, and its write-off entries
  input  logic                credit_available,
  output logic                sof_spent,
  output logic                empty_outside,
  output logic                frame_word,
  input  logic                writeoff_valid,
  input  logic [3:0]          writeoff_count,
  input  logic                writeoff_withdraw,
  output logic                writeoff_taken,

  output logic                locked,
  output logic                event_crc,
  output logic                event_mismatch,
  output logic                event_lock_loss,
  output logic                event_uncharged,
  output logic                event_overflow
);

  localparam int          WORD_BYTES  = PAIRS / 2;
  localparam int          WORD_BITS   = 4 * PAIRS;
  localparam int          BYTE_BITS   = $clog2(WORD_BYTES + 1);
  localparam int          LOCK_WORDS  = 64;
  // Register value after a good frame has run through the CRC with its own CRC
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // Keep three words of every pair, oldest bit lowest
  // Rows are shifted or copied out rather than sliced, here and below,
  // because Icarus cannot take a part-select behind a variable index.
  logic [PAIRS:0][11:0] window;

  always_ff @(posedge clk)
    for (int pair = 0; pair <= PAIRS; pair++)
      window[pair] <= {nibble[pair], 8'(window[pair] >> 4)};

  // Find the rotation that shows the training nibble
  // The rotations wait a clock for the AND over every pair's find.
  logic [PAIRS-1:0]      found;
  logic [PAIRS-1:0][1:0] found_rotation, rotation;
  logic                  all_found;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [11:0] row;
      row = window[pair];
      found[pair]          <= 1'b0;
      found_rotation[pair] <= '0;
      for (int shift = 0; shift < 4; shift++)
        if (row[4 + shift +: 4] == TRAIN_NIBBLE) begin
          found[pair]          <= 1'b1;
          found_rotation[pair] <= 2'(shift);
        end
    end
    rotation  <= found_rotation;
    all_found <= &found;
  end

  // Place every pair within two bits before or one bit after pair 0
  // A pair that arrives a bit or two early is taken from the older word, so
  // skew between pairs up to that range still lands every pair on one word.
  logic [PAIRS-1:0][3:0] search_offset;

  always_comb
    for (int pair = 0; pair < PAIRS; pair++)
      if (int'(rotation[pair]) - int'(rotation[0]) >= 2)
        search_offset[pair] = 4'(rotation[pair]);
      else if (int'(rotation[pair]) - int'(rotation[0]) <= -3)
        search_offset[pair] = 4'(rotation[pair]) + 4'd8;
      else
        search_offset[pair] = 4'(rotation[pair]) + 4'd4;

  // Pick the word at the chosen offsets, frame pair at pair 0's offset
  // Each offset is held one-hot over the nine window positions, so a pick
  // is one flat AND-OR and the training compare runs beside it.
  localparam int POSITIONS = 9;

  logic [PAIRS-1:0][POSITIONS-1:0] offset;
  logic [WORD_BITS-1:0]            picked;
  logic [3:0]                      picked_code;
  logic [PAIRS-1:0]                picked_train;

  always_ff @(posedge clk) begin
    logic [3:0]           choice;
    logic                 match;
    logic [11:0]          row;
    logic [POSITIONS-1:0] one_hot;
    for (int pair = 0; pair <= PAIRS; pair++) begin
      choice  = '0;
      match   = 1'b0;
      row     = window[pair];
      one_hot = offset[pair < PAIRS ? pair : 0];
      for (int position = 0; position < POSITIONS; position++)
        if (one_hot[position]) begin
          choice = choice | row[position +: 4];
          match  = match | (row[position +: 4] == TRAIN_NIBBLE);
        end
      if (pair < PAIRS) begin
        picked[4*pair +: 4] <= choice;
        picked_train[pair]  <= match;
      end else begin
        picked_code <= choice;
      end
    end
  end

  // Decode the code and gather the training check a word ahead
  // The code is also judged here against each frame state it can meet, so
  // that the frame state stage only selects one of three registered flags.
  logic [WORD_BITS-1:0] word;
  logic [BYTE_BITS-1:0] eof_bytes;
  logic [WORD_BYTES:1]  eof_pick, b_pick;
  logic                 filler, code_eof, code_empty, code_sof, code_carry, code_abort;
  logic                 bad_hunt, bad_outside, bad_inside;

  always_ff @(posedge clk) begin
    logic train, eof_valid, idle, hold, sof, data, abort;
    train     = &picked_train;
    eof_valid = picked_code[3] && (32'(picked_code[2:0]) < WORD_BYTES);
    idle      = picked_code == CODE_IDLE || picked_code == CODE_IDLE_EMPTY;
    hold      = picked_code == CODE_HOLD;
    sof       = picked_code == CODE_SOF;
    data      = picked_code == CODE_DATA;
    abort     = picked_code == CODE_ABORT;

    word        <= picked;
    eof_bytes   <= BYTE_BITS'(picked_code[2:0]) + BYTE_BITS'(1);
    for (int bytes = 1; bytes <= WORD_BYTES; bytes++)
      eof_pick[bytes] <= 32'(picked_code[2:0]) + 1 == bytes;
    filler      <= train && (idle || hold);
    code_eof    <= picked_code[3];
    code_empty  <= picked_code == CODE_IDLE_EMPTY;
    code_sof    <= sof;
    code_carry  <= picked_code[3] || data;
    code_abort  <= abort;
    bad_hunt    <= !(eof_valid || (train && (idle || hold)) || sof || data || abort);
    bad_outside <= !((train && idle) || sof);
    bad_inside  <= !(eof_valid || (train && hold) || data || abort);
  end

  // Check the frame code against the frame state
  typedef enum logic [1:0] {
    HUNT,
    OUTSIDE,
    INSIDE
  } frame_state_t;

  frame_state_t         frame_state;
  logic [6:0]           lock_count;
  logic [1:0]           settle;
  logic                 violation, start, carry, finish;

  always_comb begin
    case (frame_state)
      OUTSIDE: violation = bad_outside;
      INSIDE:  violation = bad_inside;
      default: violation = bad_hunt;
    endcase
    start  = code_sof && frame_state != INSIDE;
    carry  = code_carry && frame_state == INSIDE;
    finish = code_abort && frame_state == INSIDE;
  end

  // Hand each frame word to the length stage
  // A frame whose SOF finds no unused credit was never charged, so none of
  // its words go on and its end writes nothing. The same holds for a frame
  // open at a hold of the FIFO's write side, which belongs to the reset.
  logic                 b_valid, b_sof, b_eof, b_abort, b_mark;
  logic                 uncharged, charged_open, front_clear;
  logic [BYTE_BITS-1:0] b_bytes;
  logic [WORD_BITS-1:0] b_data;

  // Each branch also sets front_clear to what the next clock will show, no
  // charged frame open and no word in this stage, for the output stage.
  assign charged_open = frame_state == INSIDE && !uncharged;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked          <= 1'b0;
      lock_count      <= '0;
      settle          <= '0;
      offset          <= {PAIRS{POSITIONS'(1)}};
      frame_state     <= HUNT;
      uncharged       <= 1'b0;
      front_clear     <= 1'b1;
      event_lock_loss <= 1'b0;
      event_uncharged <= 1'b0;
      sof_spent       <= 1'b0;
      empty_outside   <= 1'b0;
      frame_word      <= 1'b0;
      b_valid         <= 1'b0;
      b_sof           <= 1'b0;
      b_eof           <= 1'b0;
      b_abort         <= 1'b0;
      b_mark          <= 1'b0;
      b_bytes         <= '0;
    end else begin
      frame_word      <= locked && (code_sof || code_carry || code_abort);
      front_clear     <= !charged_open;
      event_lock_loss <= 1'b0;
      event_uncharged <= 1'b0;
      sof_spent       <= 1'b0;
      empty_outside   <= 1'b0;
      b_valid         <= 1'b0;
      b_sof           <= 1'b0;
      b_eof           <= 1'b0;
      b_abort         <= 1'b0;
      b_mark          <= 1'b0;
      b_bytes         <= '0;

      if (!locked) begin
        // Count filler words at the chosen offsets, restart on anything else
        // Words reach this check two clocks after the offsets that picked
        // them, so the two words behind a new offset are skipped.
        if (settle != 2'd0) begin
          settle     <= settle - 2'd1;
          lock_count <= '0;
        end else if (filler) begin
          lock_count <= lock_count + 7'd1;
          if (32'(lock_count) == LOCK_WORDS - 1) begin
            locked      <= 1'b1;
            frame_state <= HUNT;
            front_clear <= 1'b1;
          end
        end else begin
          lock_count <= '0;
          if (all_found) begin
            for (int pair = 0; pair < PAIRS; pair++)
              offset[pair] <= POSITIONS'(1) << search_offset[pair];
            settle <= 2'd2;
          end
        end
      end else if (violation) begin
        // Drop lock and end an open frame as flushed
        locked          <= 1'b0;
        lock_count      <= '0;
        event_lock_loss <= 1'b1;
        uncharged       <= 1'b0;
        front_clear     <= frame_state != INSIDE;
        if (charged_open) begin
          b_valid <= 1'b1;
          b_abort <= 1'b1;
        end
      end else begin
        empty_outside <= code_empty;
        if (start) begin
          frame_state     <= INSIDE;
          uncharged       <= !credit_available;
          sof_spent       <= credit_available;
          event_uncharged <= !credit_available;
          front_clear     <= !credit_available;
          b_valid         <= credit_available;
          b_sof           <= 1'b1;
          b_mark          <= egress_held;
          b_bytes         <= BYTE_BITS'(WORD_BYTES);
        end
        if (carry) begin
          front_clear <= uncharged;
          b_valid     <= !uncharged;
          b_eof       <= code_eof;
          b_bytes     <= code_eof ? eof_bytes : BYTE_BITS'(WORD_BYTES);
        end
        if (finish) begin
          front_clear <= uncharged;
          b_valid     <= !uncharged;
          b_abort     <= 1'b1;
        end
        if ((carry && code_eof) || finish) begin
          frame_state <= OUTSIDE;
          uncharged   <= 1'b0;
        end
      end

      // Stop every word while the write side is held, and cut the open frame
      // through its end. A SOF seen meanwhile is neither spent nor uncharged.
      if (write_held) begin
        b_valid         <= 1'b0;
        sof_spent       <= 1'b0;
        event_uncharged <= 1'b0;
        if (frame_state == INSIDE || start)
          uncharged <= 1'b1;
      end
    end

  // S sits in bytes 1 to 3 of the descriptor, so the SOF word alone gives 8 + S
  // Keep the bytes left after the SOF word and after one more full word, so
  // that no frame word waits on a subtraction.
  localparam int SMALL = 2 ** BYTE_BITS;

  logic [14:0]          size, b_left_next;
  logic [BYTE_BITS-1:0] b_left_low;
  logic                 b_left_small;

  assign size = 15'({word[11:8], word[23:16], word[31:30]});

  always_ff @(posedge clk) begin
    b_data       <= word;
    b_left_low   <= BYTE_BITS'(size + 15'(8 - WORD_BYTES));
    b_left_next  <= size + 15'(8 - 2 * WORD_BYTES);
    b_left_small <= 32'(size) + 8 - WORD_BYTES < SMALL;
  end

  // Measure the frame against S
  // A SOF word never reaches the bound, which is at least 8 bytes. Any word
  // other than SOF and DATA ends the frame, so the count only ever steps by
  // a full word.
  localparam logic [1:0] KIND_CHECK    = 2'd0;
  localparam logic [1:0] KIND_MISMATCH = 2'd1;
  localparam logic [1:0] KIND_FLUSH    = 2'd2;

  logic                 c_open, c_discard;
  logic [14:0]          remaining_next;
  logic [BYTE_BITS-1:0] remaining_low, take;
  logic                 remaining_small;
  logic                 cut, short, active;

  assign cut    = !b_sof && remaining_small && remaining_low < b_bytes;
  assign take   = cut ? remaining_low : b_bytes;
  assign short  = b_eof && !cut && !(remaining_small && remaining_low == b_bytes);
  assign active = b_valid && (b_sof || (c_open && !c_discard));

  logic                 r_valid, r_sof, r_end, r_mark;
  logic [1:0]           r_kind;
  logic [BYTE_BITS-1:0] r_take;
  logic [WORD_BITS-1:0] r_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      c_open          <= 1'b0;
      c_discard       <= 1'b0;
      remaining_low   <= '0;
      remaining_next  <= '0;
      remaining_small <= 1'b1;
      r_valid         <= 1'b0;
      r_sof           <= 1'b0;
      r_end           <= 1'b0;
      r_mark          <= 1'b0;
      r_kind          <= KIND_CHECK;
      r_take          <= '0;
    end else begin
      r_valid <= 1'b0;
      if (b_valid && c_discard && (b_eof || b_abort)) begin
        c_discard <= 1'b0;
        c_open    <= 1'b0;
      end
      if (active) begin
        r_valid   <= 1'b1;
        r_sof     <= b_sof;
        r_mark    <= b_sof && b_mark;
        r_end     <= b_eof || b_abort || cut;
        r_kind    <= b_abort ? KIND_FLUSH : (cut || short) ? KIND_MISMATCH : KIND_CHECK;
        r_take    <= take;
        if (b_sof) begin
          remaining_low   <= b_left_low;
          remaining_next  <= b_left_next;
          remaining_small <= b_left_small;
        end else begin
          remaining_low   <= BYTE_BITS'(remaining_next);
          remaining_next  <= remaining_next - 15'(WORD_BYTES);
          remaining_small <= remaining_next < 15'(SMALL);
        end
        c_open    <= !(b_eof || b_abort || cut);
        c_discard <= cut && !b_eof;
      end
    end

  always_ff @(posedge clk)
    r_data <= b_data;

  // Precompute each word's CRC terms from its data alone
  // A frame's CRC is right when the register before its last word unwinds
  // from the residue over that word's valid bytes. The unwound values need
  // only the data, so the register feedback never waits on a byte count.
  logic [31:0] word_term, word_fold, r_term, expected, picked_crc;
  logic [31:0] unwound [1:WORD_BYTES];
  logic [31:0] unwound_next [1:WORD_BYTES];

  for (genvar bytes = 1; bytes <= WORD_BYTES; bytes++) begin : residue
    crc32_unwind #(
      .BYTES (bytes)
    ) undo (
      .crc_out (CRC_RESIDUE),
      .data    (word[8*bytes-1:0]),
      .crc_in  (unwound_next[bytes])
    );
  end

  always_ff @(posedge clk) begin
    for (int bytes = 1; bytes <= WORD_BYTES; bytes++)
      unwound[bytes] <= unwound_next[bytes];
    b_pick <= eof_pick;
  end

  crc32 #(
    .BYTES (WORD_BYTES)
  ) data_crc (
    .crc_in  (b_sof ? 32'hFFFFFFFF : 32'h0),
    .data    (b_data),
    .count   (BYTE_BITS'(WORD_BYTES)),
    .crc_out (word_term)
  );

  // Take the unwound value for an EOF word's byte count
  // A last word that is cut ends the frame as a mismatch, so its CRC is
  // never looked at and the count in the code is enough.
  always_comb begin
    picked_crc = '0;
    for (int bytes = 1; bytes <= WORD_BYTES; bytes++)
      if (b_pick[bytes])
        picked_crc = picked_crc | unwound[bytes];
  end

  always_ff @(posedge clk) begin
    r_term   <= word_term;
    expected <= picked_crc;
  end

  // Fold full words into the frame CRC, holding it before the last word
  logic [31:0]          frame_crc;
  logic                 s_valid, s_sof, s_end, s_good, s_mark;
  logic [1:0]           s_kind;
  logic [BYTE_BITS-1:0] s_take;
  logic [WORD_BITS-1:0] s_data;

  crc32 #(
    .BYTES (WORD_BYTES)
  ) state_crc (
    .crc_in  (r_sof ? 32'h0 : frame_crc),
    .data    ('0),
    .count   (BYTE_BITS'(WORD_BYTES)),
    .crc_out (word_fold)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_crc <= '1;
      s_valid   <= 1'b0;
      s_sof     <= 1'b0;
      s_end     <= 1'b0;
      s_mark    <= 1'b0;
      s_kind    <= KIND_CHECK;
      s_take    <= '0;
      s_good    <= 1'b0;
    end else begin
      s_valid <= r_valid;
      s_good  <= frame_crc == expected;
      if (r_valid) begin
        if (!r_end)
          frame_crc <= word_fold ^ r_term;
        s_sof  <= r_sof;
        s_end  <= r_end;
        s_mark <= r_mark;
        s_kind <= r_kind;
        s_take <= r_take;
      end
    end

  always_ff @(posedge clk)
    s_data <= r_data;

  // Settle the cause of a frame's end
  // A slip inside a frame can turn a HOLD or DATA code into a valid EOF, and
  // the framing error that costs lock then comes a word or two later. So a
  // frame that ends in error is counted as flushed when lock is lost on
  // either of the two words after its last one, which is when locked reads
  // low with that last word in this stage.
  drop_cause_t end_cause;

  always_comb
    case (s_kind)
      KIND_FLUSH:    end_cause = DROP_FLUSH;
      KIND_MISMATCH: end_cause = drop_cause_t'(locked ? DROP_MISMATCH : DROP_FLUSH);
      default:       end_cause = drop_cause_t'(s_good ? DROP_NONE : locked ? DROP_CRC : DROP_FLUSH);
    endcase

  // Pair words into entries
  logic                 half, half_sof, half_mark;
  logic [WORD_BITS-1:0] half_data;
  logic [8*PAIRS-1:0]   entry_data;
  logic [3:0]           entry_bytes;
  logic                 entry_sof, entry_mark, push;

  always_comb
    if (half) begin
      entry_data  = {s_data, half_data};
      entry_bytes = 4'(WORD_BYTES) + 4'(s_take);
      entry_sof   = half_sof;
      entry_mark  = half_mark;
      push        = 1'b1;
    end else begin
      entry_data  = {{WORD_BITS{1'b0}}, s_data};
      entry_bytes = 4'(s_take);
      entry_sof   = s_sof;
      entry_mark  = s_mark;
      push        = s_end;
    end

  // Write entries, dropping a frame that finds the FIFO full
  // A frame with entries already written gets a closing flush entry as soon
  // as the FIFO takes one. A frame with none is refused whole and written
  // later as a lone SOF entry with a flush end, which the dispatcher drops
  // and counts. A hold of the write side instead discards every entry not
  // yet written, with no closing entry, because the FIFO loses the rest.
  localparam int REFUSED_MAX = 15;

  logic       dropping, started, pending_end, refusal_pending;
  logic [3:0] refused;
  logic       frame_dropping, frame_started, slot_free, pushing;
  logic       entry_due, back_clear, between_frames, offered, closing;
  logic       writing, inserting, overflow;

  assign frame_dropping = s_sof ? 1'b0 : dropping;
  assign frame_started  = s_sof ? 1'b0 : started;
  assign slot_free      = !out_valid || out_ready;
  assign pushing        = s_valid && !frame_dropping && push && !write_held;
  assign closing        = pending_end || refusal_pending;

  // A write-off entry goes in only with every earlier frame word written,
  // so that a frame begun on an old credit stays ahead of it. The test and
  // the entry waiting in the last stage are registered a clock ahead,
  // because the output registers cannot wait on the pipeline state.
  assign between_frames = front_clear && back_clear;
  assign offered        = entry_due || closing || (writeoff_valid && between_frames);
  assign writing        = entry_due && slot_free && !write_held;
  assign inserting      = writeoff_valid && between_frames && slot_free && !write_held;
  assign overflow       = pushing && !(slot_free && !closing);
  assign writeoff_taken = inserting;

  // Work out the next entry state
  // Whether any refusal stays pending is taken from flags of the count, not
  // from the count's sum, to keep the adder off the look-ahead paths.
  logic       half_next, dropping_next, started_next, pending_end_next, refusal_next;
  logic       refused_one, refused_full, refusal_written, refusal_added;
  logic [3:0] refused_next;

  assign refused_one     = refused == 4'd1;
  assign refused_full    = refused == 4'(REFUSED_MAX);
  assign refusal_written = refusal_pending && !pending_end && slot_free;

  always_comb begin
    half_next        = half;
    dropping_next    = dropping;
    started_next     = started;
    pending_end_next = pending_end && !slot_free;
    refusal_added    = 1'b0;
    if (s_valid) begin
      if (frame_dropping) begin
        if (s_end)
          dropping_next = 1'b0;
      end else if (!push) begin
        half_next     = 1'b1;
        started_next  = frame_started;
        dropping_next = 1'b0;
      end else if (slot_free && !closing) begin
        half_next     = 1'b0;
        started_next  = !s_end;
        dropping_next = 1'b0;
      end else begin
        half_next     = 1'b0;
        started_next  = 1'b0;
        dropping_next = !s_end;
        if (frame_started)
          pending_end_next = 1'b1;
        else
          refusal_added = !(refused_full && !refusal_written);
      end
    end

    // Step the refused count by one either way
    case ({refusal_added, refusal_written})
      2'b10:   refused_next = refused + 4'd1;
      2'b01:   refused_next = refused - 4'd1;
      default: refused_next = refused;
    endcase
    refusal_next = refusal_added || (refusal_pending && !(refused_one && refusal_written));
    if (write_held) begin
      half_next        = 1'b0;
      dropping_next    = 1'b0;
      started_next     = 1'b0;
      pending_end_next = 1'b0;
      refused_next     = '0;
      refusal_next     = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      half            <= 1'b0;
      half_sof        <= 1'b0;
      half_mark       <= 1'b0;
      half_data       <= '0;
      dropping        <= 1'b0;
      started         <= 1'b0;
      pending_end     <= 1'b0;
      refused         <= '0;
      refusal_pending <= 1'b0;
      entry_due       <= 1'b0;
      back_clear      <= 1'b1;
    end else begin
      half            <= half_next;
      dropping        <= dropping_next;
      started         <= started_next;
      pending_end     <= pending_end_next;
      refused         <= refused_next;
      refusal_pending <= refusal_next;
      if (s_valid && !frame_dropping && !push) begin
        half_sof  <= s_sof;
        half_mark <= s_mark;
        half_data <= s_data;
      end

      // Look ahead to the word that moves into the last stage
      entry_due  <= r_valid && (half_next || r_end) && (r_sof || !dropping_next) && !pending_end_next
                    && !refusal_next && !write_held;
      back_clear <= !active && !r_valid && !half_next && !pending_end_next && !refusal_next;
    end

  // Count the frames that a hold of the write side discards with no entry
  // written: a SOF seen during the hold, a first entry or SOF word waiting
  // here, and the refused frames whose entries were still due
  // The starts found here are summed over two more registers, off the
  // output registers' paths. They only occur in the first cycles of a hold.
  // A SOF seen at the frame decode may come in its last cycle, and is added
  // at once, so that the core's first sample after the hold still counts it.
  logic [2:0] purge_starts;
  logic [3:0] purge_refused;
  logic [4:0] purge_sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      purge_starts  <= '0;
      purge_refused <= '0;
      purge_sum     <= '0;
      discarded     <= '0;
    end else begin
      purge_starts  <= write_held ? {out_valid && out_sof && !out_writeoff, half && half_sof, s_valid && s_sof}
                                  : 3'd0;
      purge_refused <= write_held ? refused : 4'd0;
      purge_sum     <= 5'(purge_starts[0]) + 5'(purge_starts[1]) + 5'(purge_starts[2]) + 5'(purge_refused);
      discarded     <= 5'(write_held && locked && start) + purge_sum;
    end

  // Select the output entry
  // Entry, closing flush and write-off exclude each other, so one enable
  // loads whichever is offered. A SOF entry of a frame that reached the
  // receiver while the egress crossings were held carries a flush cause,
  // which tells the dispatcher to drop the frame.
  drop_cause_t entry_cause;

  assign entry_cause = drop_cause_t'(entry_mark ? DROP_FLUSH : s_end ? end_cause : DROP_NONE);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid    <= 1'b0;
      out_data     <= '0;
      out_bytes    <= '0;
      out_sof      <= 1'b0;
      out_eof      <= 1'b0;
      out_error    <= 1'b0;
      out_cause    <= DROP_NONE;
      out_writeoff <= 1'b0;
    end else begin
      out_valid <= (!slot_free || offered) && !write_held;
      if (slot_free && offered && !write_held) begin
        if (entry_due) begin
          out_data     <= entry_data;
          out_bytes    <= entry_bytes;
          out_sof      <= entry_sof;
          out_eof      <= s_end;
          out_error    <= entry_cause != DROP_NONE;
          out_cause    <= entry_cause;
          out_writeoff <= 1'b0;
        end else if (closing) begin
          out_data     <= '0;
          out_bytes    <= '0;
          out_sof      <= !pending_end;
          out_eof      <= 1'b1;
          out_error    <= 1'b1;
          out_cause    <= DROP_FLUSH;
          out_writeoff <= 1'b0;
        end else begin
          // Carry n in the low data bits and the withdraw flag above them
          out_data     <= (8*PAIRS)'({writeoff_withdraw, writeoff_count});
          out_bytes    <= '0;
          out_sof      <= 1'b0;
          out_eof      <= 1'b0;
          out_error    <= 1'b0;
          out_cause    <= DROP_NONE;
          out_writeoff <= 1'b1;
        end
      end
    end

  // Report frame ends and refusals
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_crc      <= 1'b0;
      event_mismatch <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      event_crc      <= writing && entry_cause == DROP_CRC;
      event_mismatch <= writing && entry_cause == DROP_MISMATCH;
      event_overflow <= overflow;
    end

endmodule
