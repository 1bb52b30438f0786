// Receiver alignment testbench

`timescale 1ns / 1ps

module tb_rx_align;
  import encap_pkg::*;

  localparam int PAIRS      = 12;
  localparam int WORD_BYTES = PAIRS / 2;
  localparam int LOCK_WORDS = 64;
  // Clocks from a nibble at the input to the lock decision that counts it
  localparam int LOCK_DELAY = 3;
  localparam int HISTORY    = 1 << 14;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL  %s", what);
    end
  endtask

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #3.333 clk = ~clk;

  logic [PAIRS:0][3:0] nibble = '0;
  logic                out_valid, out_ready = 1'b1;
  logic [8*PAIRS-1:0]  out_data;
  logic [3:0]          out_bytes;
  logic                out_sof, out_eof, out_error;
  logic [2:0]          out_cause;
  logic                locked, event_crc, event_mismatch, event_lock_loss, event_overflow;

  link_rx #(
    .PAIRS (PAIRS)
  ) rx (
    .clk             (clk),
    .rst             (rst),
    .nibble          (nibble),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_bytes       (out_bytes),
    .out_sof         (out_sof),
    .out_eof         (out_eof),
    .out_error       (out_error),
    .out_cause       (out_cause),
    .out_writeoff    (),
    .credit_available (1'b1),
    .sof_spent       (),
    .empty_outside   (),
    .write_held      (1'b0),
    .egress_held     (1'b0),
    .discarded       (),
    .writeoff_valid  (1'b0),
    .writeoff_count  (4'd0),
    .writeoff_withdraw (1'b0),
    .writeoff_taken  (),
    .event_uncharged (),
    .locked          (locked),
    .event_crc       (event_crc),
    .event_mismatch  (event_mismatch),
    .event_lock_loss (event_lock_loss),
    .event_overflow  (event_overflow)
  );

  // Words as the sender puts them on the pins, frame code last
  typedef logic [PAIRS:0][3:0] word_t;

  word_t words[$];

  function automatic word_t training(input logic [3:0] code);
    word_t word;
    for (int pair = 0; pair < PAIRS; pair++)
      word[pair] = TRAIN_NIBBLE;
    word[PAIRS] = code;
    return word;
  endfunction

  // Bit lag of every pair on the wire, the frame pair with data pair 0
  int lag [PAIRS+1];

  // Slip of the whole link from one sent bit on, late positive
  int slip_from = 1 << 30;
  int slip_bits = 0;

  // Bit of a pair at a bit time on the receiver's side of the wire
  function automatic logic wire_bit(input int pair, input int bit_time);
    int sent, index;
    sent  = bit_time - lag[pair];
    if (sent >= slip_from) sent -= slip_bits;
    index = sent >= 0 ? sent / 4 : -1;
    if (index < 0 || index >= words.size())
      return pair == PAIRS ? CODE_IDLE[sent & 3] : TRAIN_NIBBLE[sent & 3];
    return words[index][pair][sent % 4];
  endfunction

  // Drive one word clock's nibbles and keep them for the lock check
  int    cycle = 0;
  int    stream_cycle = 0;
  word_t driven [HISTORY];

  always @(negedge clk) begin
    word_t next;
    for (int pair = 0; pair <= PAIRS; pair++)
      for (int index = 0; index < 4; index++)
        next[pair][index] = wire_bit(pair, 4 * stream_cycle + index);
    nibble = next;
  end

  always @(posedge clk) begin
    driven[cycle % HISTORY] = nibble;
    cycle++;
    stream_cycle++;
  end

  // Check every lock against the rule of the data formats
  // When locked rises, the 64 words before the deciding one must be
  // training words with IDLE or HOLD on the frame pair, read at the offsets
  // the receiver then holds.
  logic was_locked = 1'b0;
  int   locks = 0;

  function automatic logic [3:0] read_at(input int at, input int pair, input int position);
    logic [11:0] row;
    row = {driven[at % HISTORY][pair], driven[(at - 1) % HISTORY][pair], driven[(at - 2) % HISTORY][pair]};
    return row[position +: 4];
  endfunction

  function automatic int position_of(input int pair);
    for (int position = 0; position < 9; position++)
      if (rx.offset[pair][position]) return position;
    return -1;
  endfunction

  always @(negedge clk) begin
    if (locked && !was_locked && !rst) begin
      int last, bad, first_bad;
      last      = cycle - 1 - LOCK_DELAY;
      if (last < LOCK_WORDS + 2) $fatal(1, "lock before %0d words were driven", LOCK_WORDS);
      bad       = 0;
      first_bad = -1;
      for (int at = last - LOCK_WORDS + 1; at <= last; at++) begin
        bit good;
        logic [3:0] code;
        good = 1'b1;
        for (int pair = 0; pair < PAIRS; pair++)
          if (read_at(at, pair, position_of(pair)) != TRAIN_NIBBLE) good = 1'b0;
        code = read_at(at, PAIRS, position_of(0));
        if (code != CODE_IDLE && code != CODE_HOLD) good = 1'b0;
        if (!good) begin
          bad++;
          if (first_bad < 0) first_bad = at - last + LOCK_WORDS - 1;
        end
      end
      locks++;
      check(bad == 0, $sformatf("lock %0d taken with %0d of the last %0d words not training at the held offsets, first at word %0d",
                                locks, bad, LOCK_WORDS, first_bad));
    end
    was_locked = locked && !rst;
  end

  // Reference CRC, one bit at a time
  function automatic logic [31:0] reference_crc(input byte unsigned data[$]);
    logic [31:0] crc;
    crc = '1;
    foreach (data[index]) begin
      crc ^= {24'd0, data[index]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Append a good frame of S bytes, with HOLD words at random
  byte unsigned expected[$][$];

  task automatic add_frame(input int length, input int hold_percent);
    byte unsigned bytes[$];
    logic [63:0]  descriptor;
    logic [31:0]  crc;
    int           count;
    descriptor = {12'($urandom), 14'(length), 18'($urandom), 16'($urandom), 3'($urandom), 1'b0};
    for (int index = 0; index < 8; index++)
      bytes.push_back(descriptor[63 - 8*index -: 8]);
    for (int index = 0; index < length - 4; index++)
      bytes.push_back(8'($urandom));
    crc = reference_crc(bytes);
    for (int index = 0; index < 4; index++)
      bytes.push_back(crc[8*index +: 8]);
    expected.push_back(bytes);
    count = (bytes.size() + WORD_BYTES - 1) / WORD_BYTES;
    for (int word_index = 0; word_index < count; word_index++) begin
      word_t word;
      int    valid;
      if (word_index > 0)
        while ($urandom_range(99) < hold_percent)
          words.push_back(training(CODE_HOLD));
      word  = '0;
      valid = 0;
      for (int index = 0; index < WORD_BYTES; index++)
        if (word_index * WORD_BYTES + index < bytes.size()) begin
          word[2*index]     = bytes[word_index * WORD_BYTES + index][3:0];
          word[2*index + 1] = bytes[word_index * WORD_BYTES + index][7:4];
          valid++;
        end
      word[PAIRS] = word_index == 0 ? CODE_SOF : word_index == count - 1 ? 4'(CODE_EOF + valid - 1) : CODE_DATA;
      words.push_back(word);
    end
  endtask

  // Gather entries into frames and compare them in order
  // While a trial hunts, a bad SOF word can open a frame that the next
  // training word flushes, so flushed frames are allowed then.
  byte unsigned collected[$];
  int           received = 0;
  bit           strays_allowed = 1'b0;

  // Frame ends kept for the slip trials
  bit           keep_ends = 1'b0;
  bit           end_error [$];
  logic [2:0]   end_cause [$];
  int           end_length [$];

  always @(posedge clk)
    if (!rst && out_valid && out_ready) begin
      if (out_sof)
        collected.delete();
      for (int index = 0; index < int'(out_bytes); index++)
        collected.push_back(out_data[8*index +: 8]);
      if (out_eof && keep_ends) begin
        end_error.push_back(out_error);
        end_cause.push_back(out_cause);
        end_length.push_back(collected.size());
        if (!out_error && expected.size() > 0)
          check(collected == expected[0], $sformatf("slip trial: frame passed whole with %0d bytes against %0d",
                                                    collected.size(), expected[0].size()));
      end else if (out_eof) begin
        if (expected.size() == 0) begin
          check(strays_allowed && out_error && out_cause == DROP_FLUSH, "frame received that was never sent");
        end else begin
          check(!out_error && collected == expected[0],
                $sformatf("frame %0d: %0d bytes, error %0d cause %0d, expected %0d bytes", received,
                          collected.size(), out_error, out_cause, expected[0].size()));
          void'(expected.pop_front());
        end
        received++;
      end
    end

  // Start a trial on a fresh stream, with or without a receiver reset
  task automatic start_trial(input bit reset);
    @(negedge clk);
    words.delete();
    stream_cycle = 0;
    if (reset) begin
      rst = 1'b1;
      repeat (3) @(negedge clk);
      rst = 1'b0;
    end
  endtask

  // Send frames once locked and wait for all of them
  task automatic frames_after_lock(input string what, input int count, input int longest);
    int limit;
    strays_allowed = 1'b0;
    for (int index = 0; index < 20; index++)
      words.push_back(training(CODE_IDLE));
    for (int index = 0; index < count; index++) begin
      add_frame(index == 0 ? longest : $urandom_range(64, 300), 10);
      repeat ($urandom_range(3)) words.push_back(training(CODE_IDLE));
    end
    limit = words.size() + 40;
    while (stream_cycle < limit) @(negedge clk);
    check(expected.size() == 0, $sformatf("%s: %0d frames never arrived", what, expected.size()));
    expected.delete();
  endtask

  // Wait for lock with a limit in words
  task automatic expect_lock(input string what, input int limit);
    int count;
    count = 0;
    while (!locked && count < limit) begin
      @(negedge clk);
      count++;
    end
    check(locked, $sformatf("%s: no lock within %0d words", what, limit));
  endtask

  // Skew of every data pair against pair 0, in bits, early negative
  int skew [PAIRS];

  task automatic set_lags(input int base);
    for (int pair = 0; pair < PAIRS; pair++)
      lag[pair] = 2 + base + skew[pair];
    lag[PAIRS] = lag[0];
  endtask

  // Read the frame grammar from the words at the held offsets
  // Returns the word that ended the first frame and the first word that
  // costs lock, each -1 if none, counted from the first word given.
  int held [PAIRS];

  task automatic grammar(input int first, input int last, output int frame_end, output bit aborted,
                         output int loss);
    int         state;
    logic [3:0] code;
    bit         train, violation;
    state     = 0;
    frame_end = -1;
    aborted   = 1'b0;
    loss      = -1;
    for (int at = first; at <= last && loss < 0; at++) begin
      code  = read_at(at, PAIRS, held[0]);
      train = 1'b1;
      for (int pair = 0; pair < PAIRS; pair++)
        if (read_at(at, pair, held[pair]) != TRAIN_NIBBLE) train = 1'b0;
      violation = 1'b0;
      if (code[3]) begin
        violation = code[2:0] >= 3'(WORD_BYTES) || state == 1;
        if (!violation && state == 2) begin
          state = 1;
          if (frame_end < 0) frame_end = at - first;
        end
      end else if (code == CODE_IDLE || code == CODE_IDLE_EMPTY) begin
        violation = !train || state == 2;
      end else if (code == CODE_HOLD) begin
        violation = !train || state == 1;
      end else if (code == CODE_SOF) begin
        violation = state == 2;
        state     = 2;
      end else if (code == CODE_DATA) begin
        violation = state == 1;
      end else if (code == CODE_ABORT) begin
        violation = state == 1;
        if (!violation && state == 2) begin
          state = 1;
          if (frame_end < 0) begin
            frame_end = at - first;
            aborted   = 1'b1;
          end
        end
      end else begin
        violation = 1'b1;
      end
      if (violation) loss = at - first;
    end
  endtask

  // One slip of the link at a bit of a frame with HOLD words
  // A frame that ends in error must count as flushed when lock is lost on
  // either of the two words after its last one, and as a mismatch or CRC
  // error when lock is lost later. Frames that the slipped words open are
  // flushed.
  int slip_trials = 0, slip_cut = 0, slip_early = 0, slip_early_flushed = 0, slip_phantoms = 0;
  int slip_far = 0;

  task automatic slip_trial(input int bits, input int offset, output bit beyond);
    int frame_start, frame_words, first, frame_end, loss, distance;
    bit aborted;

    // Lay out the stream, the slip and the frame
    slip_from = 1 << 30;
    slip_bits = 0;
    start_trial(1'b1);
    for (int index = 0; index < 160; index++)
      words.push_back(training(CODE_IDLE));
    frame_start = words.size();
    add_frame(120, 40);
    frame_words = words.size() - frame_start;
    beyond      = offset >= 4 * (frame_words + 2);
    for (int index = 0; index < 40; index++)
      words.push_back(training(CODE_IDLE));
    slip_from = 4 * frame_start + offset;
    slip_bits = bits;

    // Lock before the frame and keep the offsets the receiver holds
    expect_lock($sformatf("slip of %0d at bit %0d", bits, offset), 150);
    check(stream_cycle < frame_start, $sformatf("slip of %0d at bit %0d: lock before the frame", bits, offset));
    for (int pair = 0; pair < PAIRS; pair++)
      held[pair] = position_of(pair);
    first = frame_start + cycle - stream_cycle;

    // Run the frame through and read the grammar at the held offsets
    keep_ends = 1'b1;
    end_error.delete();
    end_cause.delete();
    end_length.delete();
    while (stream_cycle < words.size()) @(negedge clk);
    repeat (10) @(negedge clk);
    keep_ends = 1'b0;
    grammar(first, cycle - 1, frame_end, aborted, loss);
    slip_trials++;

    // Judge the frame the slip met
    if (end_error.size() == 0) begin
      check(1'b0, $sformatf("slip of %0d at bit %0d: the frame never ended", bits, offset));
    end else if (!end_error[0]) begin
      check(frame_end >= 0 && (loss < 0 || loss > frame_end),
            $sformatf("slip of %0d at bit %0d: frame passed although lock was lost inside it", bits, offset));
    end else begin
      distance = loss - frame_end;
      if (frame_end < 0 || aborted || (loss >= 0 && distance <= 2))
        check(end_cause[0] == DROP_FLUSH,
              $sformatf("slip of %0d at bit %0d: frame ended at word %0d, lock lost at word %0d, cause %0d, expected DROP_FLUSH",
                        bits, offset, frame_end, loss, end_cause[0]));
      else
        check(end_cause[0] == DROP_CRC || end_cause[0] == DROP_MISMATCH,
              $sformatf("slip of %0d at bit %0d: frame ended at word %0d, lock lost at word %0d, cause %0d, expected DROP_CRC or DROP_MISMATCH",
                        bits, offset, frame_end, loss, end_cause[0]));
      if (frame_end < 0) begin
        slip_cut++;
      end else if (!aborted) begin
        slip_early++;
        if (end_cause[0] == DROP_FLUSH) slip_early_flushed++;
        if (loss < 0 || distance > 2) slip_far++;
      end
    end

    // Check the frames that the slipped words opened
    for (int index = 1; index < end_error.size(); index++) begin
      slip_phantoms++;
      check(end_error[index] && end_cause[index] == DROP_FLUSH,
            $sformatf("slip of %0d at bit %0d: a frame opened by the slip ended with cause %0d", bits, offset,
                      end_cause[index]));
    end
    expected.delete();

    // Relock on the slipped stream and pass a frame
    expect_lock($sformatf("relock after a slip of %0d at bit %0d", bits, offset), 300);
    while (words.size() < stream_cycle + 4)
      words.push_back(training(CODE_IDLE));
    frames_after_lock($sformatf("after a slip of %0d at bit %0d", bits, offset), 1, 100);
  endtask

  initial begin
    int trials;

    // Lock after a reset with two bad words three apart
    // The receiver starts from its reset offsets, finds every pair at the
    // same rotation, and moves its offsets on the first bad word. The second
    // bad word is the one the new offsets read first.
    foreach (skew[pair]) skew[pair] = 0;
    set_lags(2);
    for (int bad_at = 10; bad_at < 16; bad_at++) begin
      for (int code_pair = 0; code_pair < 2; code_pair++) begin
        start_trial(1'b1);
        for (int index = 0; index < 200; index++)
          words.push_back(training(CODE_IDLE));
        if (code_pair == 0) begin
          words[bad_at][PAIRS]     = CODE_DATA;
          words[bad_at + 3][PAIRS] = CODE_DATA;
        end else begin
          words[bad_at][7]     = 4'h3;
          words[bad_at + 3][7] = 4'h3;
        end
        expect_lock($sformatf("bad words at %0d and %0d on the %s", bad_at, bad_at + 3,
                              code_pair == 0 ? "frame pair" : "data pair 7"), 150);
        frames_after_lock("after two bad words", 2, 100);
      end
    end
    $display("[%0t] bad words while hunting done, %0d locks, %0d passed, %0d failed", $time, locks, passed, failed);

    // Every pair at every skew, both ends of the range, every rotation of pair 0
    // Pattern p gives pair n the skew ((n + p) mod 4) - 2, so over four
    // patterns every pair takes every skew from two bits early to one late.
    for (int pattern = 0; pattern < 7; pattern++)
      for (int base = 0; base < 4; base++) begin
        for (int pair = 1; pair < PAIRS; pair++)
          case (pattern)
            4:       skew[pair] = -2;
            5:       skew[pair] = 1;
            6:       skew[pair] = pair % 2 ? -2 : 1;
            default: skew[pair] = (pair + pattern) % 4 - 2;
          endcase
        set_lags(base);
        start_trial(1'b1);
        for (int index = 0; index < 100; index++)
          words.push_back(training(CODE_IDLE));
        expect_lock($sformatf("skew pattern %0d, base %0d", pattern, base), 200);
        frames_after_lock($sformatf("skew pattern %0d, base %0d", pattern, base), 3,
                          pattern == 0 && base == 0 ? 9216 : 200);
      end
    $display("[%0t] skew patterns done, %0d locks, %0d passed, %0d failed", $time, locks, passed, failed);

    // Random skews and bad words, a retrain without reset between trials
    trials = 0;
    for (int trial = 0; trial < 120; trial++) begin
      int bad_count;
      for (int pair = 1; pair < PAIRS; pair++)
        skew[pair] = $urandom_range(3) - 2;
      set_lags($urandom_range(3));
      start_trial(trial % 3 == 0);
      strays_allowed = 1'b1;
      for (int index = 0; index < 160; index++)
        words.push_back(training(CODE_IDLE));
      bad_count = $urandom_range(4);
      for (int index = 0; index < bad_count; index++) begin
        int    at, pair;
        word_t word;
        at   = $urandom_range(4, 40);
        pair = $urandom_range(PAIRS - 1);
        word = words[at];
        if ($urandom_range(1))
          word[PAIRS] = $urandom_range(1) ? CODE_SOF : CODE_DATA;
        else
          word[pair] = 4'($urandom_range(15));
        words[at] = word;
      end
      while (stream_cycle < 48) @(negedge clk);
      expect_lock($sformatf("random trial %0d", trial), 250);
      frames_after_lock($sformatf("random trial %0d", trial), 2, $urandom_range(64, 1500));
      trials++;
    end
    $display("[%0t] random trials done, %0d trials, %0d locks, %0d passed, %0d failed", $time, trials, locks,
             passed, failed);

    // Slip the whole link by one or two bits at every bit of a frame
    foreach (skew[pair]) skew[pair] = 0;
    set_lags(1);
    for (int slip = 0; slip < 4; slip++) begin
      bit beyond;
      beyond = 1'b0;
      for (int offset = 4; !beyond; offset++)
        slip_trial(slip < 2 ? slip - 2 : slip - 1, offset, beyond);
    end
    $display("[%0t] slips done, %0d trials, %0d cut, %0d ended early by an EOF, %0d of those flushed and %0d far from the lock loss, %0d frames opened by a slip",
             $time, slip_trials, slip_cut, slip_early, slip_early_flushed, slip_far, slip_phantoms);
    check(slip_early_flushed > 0, "slips end frames on a false EOF next to the lock loss");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "receiver alignment failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL  time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "receiver alignment timed out");
  end

endmodule
