// Link loopback testbench

`timescale 1ns / 1ps

module tb_link;
  import encap_pkg::*;

  localparam int  PAIRS      = 12;
  localparam int  WORD_BYTES = PAIRS / 2;
  localparam real HALF_NS    = 1.667;
  localparam real WORD_NS    = 4 * HALF_NS;
  localparam int  STOP_WORDS = 16;

  // Expected outcomes
  localparam int GOOD         = 0;
  localparam int BAD_CRC      = 1;
  localparam int MISMATCH     = 2;
  localparam int FLUSH_EXACT  = 3;
  localparam int FLUSH_PREFIX = 4;
  localparam int MAYBE        = 5;
  localparam int LOST         = 6;
  localparam int WHOLE_OR_NONE = 7;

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

  class Frame;
    int          id;
    int          kind;
    int          length;
    byte unsigned given[$];
    byte unsigned wanted[$];
    int          abort_word = -1;
    bit          received;
  endclass

  Frame expected[int];
  int   next_id = 1;

  // Clocks and resets
  logic tx_edge = 1'b0;
  always #(HALF_NS) tx_edge = ~tx_edge;

  logic tx_gear_rst = 1'b1;
  logic tx_rst      = 1'b1;
  logic rx_gear_rst = 1'b1;
  logic rx_rst      = 1'b1;

  // Transmitter
  logic                tx_clk;
  logic [PAIRS:0][3:0] tx_nibble, tx_wire, corrupt_mask;
  logic                in_valid = 1'b0, in_ready;
  logic [4*PAIRS-1:0]  in_data  = '0;
  logic [3:0]          in_bytes = '0;
  logic                in_sof = 1'b0, in_eof = 1'b0, in_abort = 1'b0;
  logic                fc_pin = 1'b0, fc_in, sent_word;
  logic                eg_clk, eg_frame;
  logic [PAIRS-1:0]    eg_data;

  link_tx #(
    .PAIRS (PAIRS)
  ) tx (
    .clk       (tx_clk),
    .rst       (tx_rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_bytes  (in_bytes),
    .in_sof    (in_sof),
    .in_eof    (in_eof),
    .in_abort  (in_abort),
    .fc_in     (fc_in),
    .nibble    (tx_nibble),
    .sent_word (sent_word)
  );

  assign tx_wire = tx_nibble ^ corrupt_mask;

  // Release each edge clock after its gearing leaves reset
  wire tx_gear_stop, rx_gear_stop;

  assign #80 tx_gear_stop = tx_gear_rst;
  assign #80 rx_gear_stop = rx_gear_rst;

  egress_io #(
    .PAIRS (PAIRS)
  ) tx_io (
    .edge_clk (tx_edge),
    .gear_rst (tx_gear_rst),
    .gear_stop (tx_gear_stop),
    .word_clk (tx_clk),
    .nibble   (tx_wire),
    .eg_clk   (eg_clk),
    .eg_frame (eg_frame),
    .eg_data  (eg_data),
    .eg_fc    (fc_pin),
    .fc_in    (fc_in)
  );

  // Channel with a common delay and per-pair skew
  // Data leaves the transmitter edge-aligned and every pair lands up to 90 ps
  // ahead of its clock edge, inside the IDDRX2F model's setup window, so only
  // the DELAYF taps make the bits readable.
  real            clock_delay = 2.0;
  real            pair_delay [PAIRS+1];
  logic           ch_clk;
  logic [PAIRS:0] ch_pin;

  tb_transport clock_wire (
    .a     (eg_clk),
    .delay (clock_delay),
    .z     (ch_clk)
  );

  for (genvar pair = 0; pair <= PAIRS; pair++) begin : channel
    logic source;

    if (pair == PAIRS) begin : frame_pair
      assign source = eg_frame;
    end else begin : data_pair
      assign source = eg_data[pair];
    end

    tb_transport pair_wire (
      .a     (source),
      .delay (pair_delay[pair]),
      .z     (ch_pin[pair])
    );
  end

  // Receiver
  logic                rx_clk;
  logic [PAIRS:0][3:0] rx_nibble;
  logic [6:0]          taps = 7'd33;
  logic                out_valid, out_ready = 1'b1;
  logic [8*PAIRS-1:0]  out_data;
  logic [3:0]          out_bytes;
  logic                out_sof, out_eof, out_error;
  logic [2:0]          out_cause;
  logic                locked, event_crc, event_mismatch, event_lock_loss, event_overflow;
  logic                out_writeoff, event_uncharged, sof_spent, empty_outside;
  logic                write_held = 1'b0, egress_held = 1'b0;
  logic [4:0]          discarded;
  logic                credit_available = 1'b1;
  logic                writeoff_valid = 1'b0;
  logic [3:0]          writeoff_count = '0;
  logic                writeoff_withdraw = 1'b0;
  logic                writeoff_taken;

  ingress_io #(
    .PAIRS (PAIRS)
  ) rx_io (
    .ing_clk    (ch_clk),
    .ing_frame  (ch_pin[PAIRS]),
    .ing_data   (ch_pin[PAIRS-1:0]),
    .gear_rst   (rx_gear_rst),
    .gear_stop  (rx_gear_stop),
    .delay_taps (taps),
    .word_clk   (rx_clk),
    .nibble     (rx_nibble)
  );

  link_rx #(
    .PAIRS (PAIRS)
  ) rx (
    .clk             (rx_clk),
    .rst             (rx_rst),
    .nibble          (rx_nibble),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_bytes       (out_bytes),
    .out_sof         (out_sof),
    .out_eof         (out_eof),
    .out_error       (out_error),
    .out_cause       (out_cause),
    .out_writeoff    (out_writeoff),
    .credit_available,
    .sof_spent,
    .empty_outside,
    .write_held,
    .egress_held,
    .discarded,
    .writeoff_valid,
    .writeoff_count,
    .writeoff_withdraw,
    .writeoff_taken,
    .locked          (locked),
    .event_crc       (event_crc),
    .event_mismatch  (event_mismatch),
    .event_lock_loss (event_lock_loss),
    .event_uncharged (event_uncharged),
    .event_overflow  (event_overflow)
  );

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

  // Build a frame whose packet is actual bytes long and whose descriptor says length
  function automatic Frame make_frame(input int length, input int actual, input int kind);
    Frame        frame;
    logic [63:0] descriptor;
    byte unsigned stream[$];
    logic [31:0] crc;
    frame        = new();
    frame.id     = next_id++;
    frame.kind   = kind;
    frame.length = length;
    descriptor   = {12'($urandom), 14'(length), 18'(frame.id), 16'($urandom), 3'($urandom), 1'b0};
    for (int index = 0; index < 8; index++)
      frame.given.push_back(descriptor[63 - 8*index -: 8]);
    for (int index = 0; index < actual - 4; index++)
      frame.given.push_back(8'($urandom));
    stream = frame.given;
    crc    = reference_crc(frame.given);
    for (int index = 0; index < 4; index++)
      stream.push_back(crc[8*index +: 8]);
    if (actual > length)
      for (int index = 0; index < 8 + length; index++)
        frame.wanted.push_back(stream[index]);
    else
      frame.wanted = stream;
    expected[frame.id] = frame;
    return frame;
  endfunction

  // Word corruption between the transmitter and its ODDRX2F
  int                  word_index = 0;
  bit                  armed = 1'b0;
  bit                  armed_idle = 1'b0;
  bit                  armed_hold = 1'b0;
  int                  armed_word = 0;
  logic [PAIRS:0][3:0] armed_pattern = '0;

  initial corrupt_mask = '0;

  always @(negedge tx_clk) begin
    if (tx_nibble[PAIRS] == CODE_SOF)
      word_index = 0;
    else if (tx_nibble[PAIRS] == CODE_DATA || tx_nibble[PAIRS][3])
      word_index++;
    corrupt_mask = '0;
    if (armed && armed_hold && tx_nibble[PAIRS] == CODE_HOLD && word_index >= armed_word) begin
      corrupt_mask = armed_pattern;
      armed        = 1'b0;
    end else if (armed && !armed_hold && !armed_idle && tx_nibble[PAIRS] == CODE_DATA
                 && word_index == armed_word) begin
      corrupt_mask = armed_pattern;
      armed        = 1'b0;
    end else if (armed && armed_idle && tx_nibble[PAIRS] == CODE_IDLE) begin
      corrupt_mask = armed_pattern;
      armed        = 1'b0;
    end
  end

  // Push one word into the transmitter, then leave the bus idle
  // Words are driven just after a falling edge, so in_ready is read half a
  // cycle before the rising edge that takes the word.
  bit  driver_cancel = 1'b0;
  real last_fall = 0.0;

  always @(negedge tx_clk)
    last_fall = $realtime;

  task automatic align_driver();
    if ($realtime != last_fall)
      @(negedge tx_clk);
  endtask

  task automatic push_word(input logic [4*PAIRS-1:0] data, input int bytes,
                           input bit sof, input bit eof, input bit abort);
    bit ready;
    align_driver();
    in_valid = 1'b1;
    in_data  = data;
    in_bytes = 4'(bytes);
    in_sof   = sof;
    in_eof   = eof;
    in_abort = abort;
    do begin
      ready = in_ready;
      @(negedge tx_clk);
    end while (!ready && !driver_cancel);
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_eof   = 1'b0;
    in_abort = 1'b0;
  endtask

  task automatic send_frame(input Frame frame, input int gap_percent);
    int words;
    words = (frame.given.size() + WORD_BYTES - 1) / WORD_BYTES;
    for (int word = 0; word < words && !driver_cancel; word++) begin
      logic [4*PAIRS-1:0] data;
      int                 bytes;
      while ($urandom_range(99) < gap_percent)
        @(negedge tx_clk);
      if (word == frame.abort_word) begin
        push_word('0, 1, 1'b0, 1'b0, 1'b1);
        return;
      end
      data  = '0;
      bytes = 0;
      for (int index = 0; index < WORD_BYTES; index++)
        if (word * WORD_BYTES + index < frame.given.size()) begin
          data[8*index +: 8] = frame.given[word * WORD_BYTES + index];
          bytes++;
        end
      push_word(data, bytes, word == 0, word == words - 1, 1'b0);
    end
  endtask

  task automatic idle_words(input int count);
    repeat (count) @(negedge tx_clk);
  endtask

  // Collect entries into frames and compare them with the expected ones
  byte unsigned collected[$];
  int           collected_entries = 0;
  bit           collecting = 1'b0;
  int           last_id = 0;
  int           crc_events = 0, mismatch_events = 0, loss_events = 0, overflow_events = 0;
  int           crc_frames = 0, mismatch_frames = 0;

  task automatic finish_frame(input bit error, input logic [2:0] cause);
    int   id;
    Frame frame;
    bit   ok;
    if (collected.size() < 8) begin
      check(1'b0, $sformatf("frame of %0d bytes has no descriptor", collected.size()));
      return;
    end
    id = int'({collected[3][5:0], collected[4], collected[5][7:4]});
    if (!expected.exists(id)) begin
      check(1'b0, $sformatf("frame id %0d was never sent", id));
      return;
    end
    frame = expected[id];
    check(id > last_id, $sformatf("frame %0d arrived after frame %0d", id, last_id));
    last_id        = id;
    frame.received = 1'b1;
    case (frame.kind)
      GOOD, WHOLE_OR_NONE:
                ok = !error && collected == frame.wanted;
      BAD_CRC:  ok = error && cause == DROP_CRC && collected == frame.wanted;
      MISMATCH: ok = error && cause == DROP_MISMATCH && collected == frame.wanted;
      FLUSH_EXACT:
        ok = error && cause == DROP_FLUSH && collected.size() == frame.abort_word * WORD_BYTES
             && collected == frame.wanted[0:collected.size()-1];
      FLUSH_PREFIX, MAYBE:
        ok = error && cause == DROP_FLUSH && collected.size() <= frame.wanted.size()
             && collected == frame.wanted[0:collected.size()-1];
      default:  ok = 1'b0;
    endcase
    if (error && cause == DROP_CRC)      crc_frames++;
    if (error && cause == DROP_MISMATCH) mismatch_frames++;
    check(ok, $sformatf("frame %0d kind %0d: %0d bytes, error %0d cause %0d, expected %0d bytes",
                        id, frame.kind, collected.size(), error, cause, frame.wanted.size()));
  endtask

  int uncharged_events = 0;
  int spent_events     = 0;
  int empty_events     = 0;
  int discard_events   = 0;
  int refused_entries  = 0;
  int marked_frames    = 0;
  int cut_id           = -1;
  bit cut_sof_written  = 1'b0;
  bit hold_over        = 1'b0;
  bit hold_seen        = 1'b0;
  bit sof_decoded      = 1'b0;

  // Note every SOF that the receiver decodes
  always @(posedge rx_clk)
    if (rx.locked && rx.start) sof_decoded <= 1'b1;
  int writeoff_entries = 0;

  // Take a write-off as the credit driver does, clearing it on the taken pulse
  always @(posedge rx_clk)
    if (writeoff_taken) writeoff_valid <= 1'b0;

  // Note the edges of the last charged SOF, write-off taken, end entry and
  // write-off entry
  realtime spent_time, taken_time, end_time, writeoff_time;

  always @(posedge rx_clk) begin
    if (sof_spent) spent_time = $realtime;
    if (writeoff_taken) taken_time = $realtime;
    if (out_valid && out_ready && out_eof) end_time = $realtime;
    if (out_valid && out_ready && out_writeoff) writeoff_time = $realtime;
  end

  always @(negedge rx_clk)
    if (!rx_rst) begin
      crc_events       += int'(event_crc);
      mismatch_events  += int'(event_mismatch);
      loss_events      += int'(event_lock_loss);
      overflow_events  += int'(event_overflow);
      uncharged_events += int'(event_uncharged);
      spent_events     += int'(sof_spent);
      empty_events     += int'(empty_outside);
      discard_events   += int'(discarded);
    end

  always @(negedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      collected.delete();
      collecting = 1'b0;
    end else if (write_held) begin
      // A hold of the FIFO's write side loses the entries written so far
      if (out_valid && out_ready)
        check(1'b0, "entry written during a hold");
      collected.delete();
      collecting = 1'b0;
      hold_seen  = 1'b1;
    end else begin
      if (out_valid && out_ready && out_writeoff) begin
        writeoff_entries++;
        if (collecting)
          check(1'b0, "write-off entry inside a frame");
        check(out_data[3:0] == writeoff_count && out_data[4] == writeoff_withdraw && !out_sof && !out_eof,
              $sformatf("write-off entry n %0d, withdraw %0b", out_data[3:0], out_data[4]));
      end else if (out_valid && out_ready && out_sof && out_eof && out_bytes == 0) begin
        // A frame refused whole comes back as a lone flushed start
        refused_entries++;
        if (collecting)
          check(1'b0, "refused frame entry inside a frame");
        check(out_error && out_cause == DROP_FLUSH,
              $sformatf("refused frame entry error %0b cause %0d", out_error, out_cause));
      end else if (out_valid && out_ready) begin
        if (out_sof) begin
          automatic int sof_id = int'({out_data[29:24], out_data[39:32], out_data[47:44]});
          if (collecting)
            check(1'b0, "entry with sof inside a frame");
          if (sof_id == cut_id && !hold_seen)
            cut_sof_written = 1'b1;
          if (sof_id == cut_id && hold_over)
            check(1'b0, $sformatf("frame %0d cut by a hold written after it", sof_id));
          if (!out_eof && out_error) begin
            marked_frames++;
            check(out_cause == DROP_FLUSH, $sformatf("marked first entry with cause %0d", out_cause));
          end
          collected.delete();
          collected_entries = 0;
          collecting        = 1'b1;
        end
        if (!collecting) begin
          check(1'b0, "entry outside a frame");
        end else begin
          if (!out_eof && out_bytes != 4'(2 * WORD_BYTES))
            check(1'b0, $sformatf("partial entry of %0d bytes before the end", out_bytes));
          if (out_eof && out_bytes == 0 && !out_error)
            check(1'b0, "empty good end entry");
          for (int index = 0; index < int'(out_bytes); index++)
            collected.push_back(out_data[8*index +: 8]);
          collected_entries++;
          if (out_eof) begin
            finish_frame(out_error, out_cause);
            collecting = 1'b0;
          end
        end
      end
    end

  // Entries must not appear in reset or in the first cycle after it
  bit rx_reset_seen = 1'b0;

  // Look a little after the falling edge, once a reset driven on that edge has acted
  always @(negedge rx_clk) begin
    #0.05;
    if ((rx_rst || rx_reset_seen) && out_valid)
      check(1'b0, "receiver offers an entry in or just after reset");
    rx_reset_seen = rx_rst;
  end

  // Wait for the receiver, with a limit in word clocks
  task automatic wait_locked(input int limit, output bit ok);
    int count;
    count = 0;
    while (!locked && count < limit) begin
      @(posedge rx_clk);
      count++;
    end
    ok = locked;
  endtask

  task automatic drain();
    idle_words(120);
  endtask

  // Flow control stop distance at the pins
  // A word leaves link_tx's register at a word-clock edge, the ODDRX2F model
  // takes it at the next edge and shifts it out over the following word, so
  // its last bit leaves the pin two words after the register edge.
  real last_sent_edge = 0.0;

  always @(posedge tx_clk)
    #0.01 if (sent_word) last_sent_edge = $realtime;

  task automatic stop_distance(input int hold_words, output real words_after);
    real raised;
    #($urandom_range(6666) * 0.001);
    fc_pin = 1'b1;
    raised = $realtime;
    idle_words(hold_words);
    words_after = (last_sent_edge + 2 * WORD_NS - raised) / WORD_NS;
    if (last_sent_edge < raised)
      words_after = 0.0;
    fc_pin = 1'b0;
  endtask

  // Test sequence
  // Frames with one bit flipped on the wire, the last in the last data word
  // of a 9,216-byte frame
  task automatic crc_errors();
    Frame frame;
    for (int count = 0; count < 4; count++) begin
      int pair, bit_index, word;
      frame         = count < 3 ? make_frame(120 + count, 120 + count, BAD_CRC) : make_frame(9216, 9216, BAD_CRC);
      pair          = $urandom_range(PAIRS - 1);
      bit_index     = $urandom_range(3);
      word          = count < 3 ? 3 + count : (9216 + 8) / WORD_BYTES - 1;
      armed_pattern = '0;
      armed_pattern[pair][bit_index] = 1'b1;
      frame.wanted[word * WORD_BYTES + pair / 2][(pair % 2) * 4 + bit_index] ^= 1'b1;
      armed_word = word;
      armed_idle = 1'b0;
      armed      = 1'b1;
      send_frame(frame, 10);
    end
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();
    $display("[%0t] CRC errors done, %0d passed, %0d failed", $time, passed, failed);
  endtask

  // Draw every pair's skew against pair 0, two bits early to one late
  // A pattern from the command line replaces the draw: pattern p gives pair n
  // the skew ((n + p) mod 4) - 2, pattern 4 puts every pair two bits early, 5
  // one bit late, and 6 alternates the two ends. The frame pair stays with
  // pair 0, whose rotation it takes.
  int    pattern;
  int    base;
  int    skew [PAIRS+1];
  string skews;

  task automatic setup_channel();
    if (!$value$plusargs("skew_pattern=%d", pattern)) pattern = -1;
    base = $urandom_range(3);
    for (int pair = 0; pair <= PAIRS; pair++) begin
      int jitter;
      case (pattern)
        -1:      skew[pair] = $urandom_range(3) - 2;
        4:       skew[pair] = -2;
        5:       skew[pair] = 1;
        6:       skew[pair] = pair % 2 ? -2 : 1;
        default: skew[pair] = (pair + pattern) % 4 - 2;
      endcase
      if (pair == 0 || pair == PAIRS) skew[pair] = 0;
      jitter = $urandom_range(90);
      jitter = -jitter;
      pair_delay[pair] = clock_delay + (base + 2 + skew[pair]) * HALF_NS + jitter * 0.001;
    end
    skews = "";
    for (int pair = 0; pair <= PAIRS; pair++)
      skews = {skews, $sformatf(" %0d", skew[pair])};
    $display("link loopback: skew pattern %0d, base delay %0d bits, skews in bits%s", pattern, base, skews);
  endtask

  initial begin
    bit   ok;
    Frame frame;
    real  distance, worst;
    int   spent_before;
    int   ahead;

    setup_channel();

    // Bring up both ends
    #20  tx_gear_rst = 1'b0;
    #30  tx_rst      = 1'b0;
    #($urandom_range(10000) * 0.001 + 20) rx_gear_rst = 1'b0;
    repeat (100) @(posedge rx_clk);
    rx_rst = 1'b0;
    wait_locked(400, ok);
    check(ok, "initial lock");
    $display("[%0t] receiver locked", $time);

    // Random good frames with HOLD words
    for (int count = 0; count < 40; count++) begin
      int length;
      length = count < 4 ? 64 + count : $urandom_range(64, 400);
      send_frame(make_frame(length, length, GOOD), count % 3 == 0 ? 0 : 20);
    end
    send_frame(make_frame(1500, 1500, GOOD), 10);
    send_frame(make_frame(9216, 9216, GOOD), 5);
    send_frame(make_frame(9216, 9216, GOOD), 0);
    drain();
    $display("[%0t] good frames done, %0d passed, %0d failed", $time, passed, failed);

    crc_errors();

    // EOF against S, shorter and longer
    send_frame(make_frame(200, 150, MISMATCH), 10);
    send_frame(make_frame(130, 129, MISMATCH), 0);
    send_frame(make_frame(100, 160, MISMATCH), 10);
    send_frame(make_frame(64, 65, MISMATCH), 0);
    send_frame(make_frame(70, 90, MISMATCH), 0);
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();
    $display("[%0t] length mismatches done, %0d passed, %0d failed", $time, passed, failed);

    // ABORT inside frames
    for (int count = 0; count < 2; count++) begin
      frame            = make_frame(200, 200, FLUSH_EXACT);
      frame.abort_word = 4 + 5 * count;
      send_frame(frame, 10);
    end
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();
    $display("[%0t] aborts done, %0d passed, %0d failed", $time, passed, failed);

    // Lock loss inside a frame, relock on IDLE
    frame         = make_frame(300, 300, FLUSH_PREFIX);
    armed_pattern = '0;
    armed_pattern[PAIRS] = 4'h3 ^ 4'h7;
    armed_word    = 10;
    armed_idle    = 1'b0;
    armed         = 1'b1;
    send_frame(frame, 0);
    idle_words(10);
    wait_locked(400, ok);
    check(ok, "relock on IDLE after a lock loss inside a frame");
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();

    // Lock loss inside a frame, relock on HOLD while flow control holds the sender
    frame         = make_frame(600, 600, FLUSH_PREFIX);
    armed_pattern = '0;
    armed_pattern[PAIRS] = 4'h3 ^ 4'h7;
    armed_word    = 6;
    armed         = 1'b1;
    fork
      send_frame(frame, 0);
      begin
        wait (!locked);
        fc_pin = 1'b1;
        wait_locked(400, ok);
        check(ok, "relock on HOLD inside a frame");
        fc_pin = 1'b0;
      end
    join
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();

    // Wrong training nibble outside a frame
    armed_pattern = '0;
    armed_pattern[5][2] = 1'b1;
    armed_idle    = 1'b1;
    armed         = 1'b1;
    idle_words(20);
    wait_locked(400, ok);
    check(ok, "relock after a bad training nibble");
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();
    check(loss_events == 3, $sformatf("lock loss events %0d, expected 3", loss_events));
    $display("[%0t] lock losses done, %0d passed, %0d failed", $time, passed, failed);

    // Flow control stop distance
    worst = 0.0;
    for (int count = 0; count < 6; count++) begin
      frame = make_frame(900, 900, GOOD);
      fork
        send_frame(frame, 0);
        begin
          idle_words(20 + 7 * count);
          stop_distance(40, distance);
          if (distance > worst) worst = distance;
          check(distance <= STOP_WORDS,
                $sformatf("stop distance %0.2f words, limit %0d", distance, STOP_WORDS));
        end
      join
    end
    drain();
    $display("[%0t] flow control done, worst stop distance %0.2f words, %0d passed, %0d failed",
             $time, worst, passed, failed);

    // IDLE_EMPTY outside a frame keeps lock and is reported, inside one it costs lock
    armed_pattern = '0;
    armed_pattern[PAIRS] = CODE_IDLE ^ CODE_IDLE_EMPTY;
    armed_idle    = 1'b1;
    armed         = 1'b1;
    idle_words(20);
    check(locked && empty_events == 1, $sformatf("IDLE_EMPTY outside a frame: locked %0b, %0d reported",
                                                 locked, empty_events));
    // A HOLD word keeps its training nibble, so only the frame state can
    // tell a HOLD turned into IDLE_EMPTY or IDLE from a real one
    frame         = make_frame(300, 300, FLUSH_PREFIX);
    armed_pattern = '0;
    armed_pattern[PAIRS] = CODE_HOLD ^ CODE_IDLE_EMPTY;
    armed_word    = 4;
    armed_idle    = 1'b0;
    armed_hold    = 1'b1;
    armed         = 1'b1;
    send_frame(frame, 40);
    idle_words(10);
    wait_locked(400, ok);
    check(ok && loss_events == 4, $sformatf("IDLE_EMPTY inside a frame costs lock, %0d losses", loss_events));
    frame         = make_frame(300, 300, FLUSH_PREFIX);
    armed_pattern = '0;
    armed_pattern[PAIRS] = CODE_HOLD ^ CODE_IDLE;
    armed         = 1'b1;
    send_frame(frame, 40);
    idle_words(10);
    wait_locked(400, ok);
    check(ok && loss_events == 5, $sformatf("IDLE inside a frame costs lock, %0d losses", loss_events));
    armed_hold = 1'b0;
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();

    // A frame whose SOF finds no unused credit is dropped whole
    spent_before = spent_events;
    credit_available = 1'b0;
    send_frame(make_frame(200, 200, LOST), 10);
    drain();
    credit_available = 1'b1;
    check(uncharged_events == 1 && spent_events == spent_before,
          $sformatf("uncharged frame: %0d events, %0d credits spent", uncharged_events, spent_events - spent_before));
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();
    check(spent_events == spent_before + 1, $sformatf("charged frame spends one credit, %0d spent", spent_events - spent_before));

    // Write-off entries between frames, never inside one
    writeoff_count    = 4'd3;
    writeoff_withdraw = 1'b1;
    writeoff_valid    = 1'b1;
    idle_words(10);
    check(writeoff_entries == 1 && !writeoff_valid, $sformatf("write-off between frames, %0d entries",
                                                              writeoff_entries));
    fork
      send_frame(make_frame(400, 400, GOOD), 0);
      begin
        wait (out_valid && out_sof);
        writeoff_count    = 4'd1;
        writeoff_withdraw = 1'b0;
        writeoff_valid    = 1'b1;
      end
    join
    drain();
    check(writeoff_entries == 2, $sformatf("write-off asked for inside a frame follows it, %0d entries",
                                           writeoff_entries));

    // Ask for a write-off at every word from before a frame to after it
    // A write-off taken after the frame's SOF spent its credit must follow
    // the frame's end entry. Frames of 22 and 23 words end on either half
    // of an entry.
    ahead = 0;
    for (int step = 0; step < 128; step++) begin
      int entries_before;
      entries_before = writeoff_entries;
      fork
        send_frame(make_frame(120 + 6 * (step / 64), 120 + 6 * (step / 64), GOOD), 40);
        begin
          repeat (step % 64) @(negedge rx_clk);
          writeoff_count    = 4'(step);
          writeoff_withdraw = step[0];
          writeoff_valid    = 1'b1;
        end
      join
      drain();
      check(writeoff_entries == entries_before + 1,
            $sformatf("write-off asked for %0d words into a frame, %0d entries", step % 64,
                      writeoff_entries - entries_before));
      check(taken_time < spent_time || writeoff_time > end_time,
            $sformatf("write-off asked for %0d words into a frame overtakes it", step % 64));
      ahead += int'(taken_time < spent_time);
    end
    $display("[%0t] write-off sweep done, %0d of 128 taken ahead of the frame", $time, ahead);
    $display("[%0t] credit reports done, %0d passed, %0d failed", $time, passed, failed);

    // Ingress FIFO full inside a frame
    frame = make_frame(300, 300, MAYBE);
    fork
      send_frame(frame, 0);
      begin
        wait (out_valid && out_sof);
        @(negedge rx_clk);
        out_ready = 1'b0;
        repeat (10) @(negedge rx_clk);
        out_ready = 1'b1;
      end
    join
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();
    check(overflow_events == 1, $sformatf("overflow events %0d, expected 1", overflow_events));

    // Frames refused whole by a full FIFO come back as lone flushed starts
    // The first frame's start waits in the output register and is closed
    // with a flush, the frames after it are refused whole.
    for (int count = 1; count <= 2; count++) begin
      refused_entries = 0;
      spent_before    = spent_events;
      @(negedge rx_clk);
      out_ready = 1'b0;
      send_frame(make_frame(100, 100, MAYBE), 0);
      for (int index = 0; index < count; index++)
        send_frame(make_frame(100, 100, LOST), 0);
      idle_words(10);
      check(refused_entries == 0, "refused frame written while the FIFO is full");
      @(negedge rx_clk);
      out_ready = 1'b1;
      send_frame(make_frame(100, 100, GOOD), 0);
      drain();
      check(refused_entries == count && spent_events == spent_before + count + 2,
            $sformatf("%0d frames refused whole: %0d flushed starts, %0d credits spent", count,
                      refused_entries, spent_events - spent_before));
    end
    $display("[%0t] overflow done, %0d passed, %0d failed", $time, passed, failed);

    // Hold the write side at every word from before a frame to after its
    // start. The sender pauses inside the frame, so its first entry may
    // complete after the hold. A frame whose first entry the hold keeps out
    // is discarded whole and counted once, and nothing of it follows the hold.
    begin
      automatic int cut_total = 0;
      for (int step = 0; step < 96; step++) begin
        automatic int discards_before = discard_events;
        automatic int lead = step % 48;
        automatic bit cut;
        frame = make_frame(120, 120, WHOLE_OR_NONE);
        cut_id          = frame.id;
        cut_sof_written = 1'b0;
        hold_over       = 1'b0;
        hold_seen       = 1'b0;
        sof_decoded     = 1'b0;
        fork
          send_frame(frame, step < 48 ? 10 : 60);
          begin
            repeat (lead) @(negedge rx_clk);
            write_held = 1'b1;
            out_ready  = 1'b0;
            repeat (12 + step % 7) @(negedge rx_clk);
            write_held = 1'b0;
            hold_over  = sof_decoded;
            repeat (2) @(negedge rx_clk);
            out_ready = 1'b1;
          end
        join
        cut = hold_over;
        idle_words(12);
        send_frame(make_frame(100, 100, GOOD), 0);
        drain();
        check(discard_events - discards_before == int'(cut && !cut_sof_written),
              $sformatf("hold %0d words into a frame: %0d discards, SOF before the hold ended %0b, first entry written %0b",
                        lead, discard_events - discards_before, cut, cut_sof_written));
        if (!cut)
          check(frame.received, $sformatf("frame %0d that began after a hold was lost", frame.id));
        cut_total += discard_events - discards_before;
      end
      cut_id = -1;
      $display("[%0t] write hold sweep done, %0d of 96 frames discarded whole", $time, cut_total);
    end

    // A SOF seen while the write side is held belongs to the hold, even
    // when its first entry completes after it, and is neither spent nor
    // counted as uncharged
    begin
      automatic int discards_before = discard_events;
      automatic int uncharged_before = uncharged_events;
      spent_before = spent_events;
      frame = make_frame(200, 200, LOST);
      cut_id    = frame.id;
      hold_over = 1'b0;
      hold_seen = 1'b0;
      credit_available = 1'b0;
      @(negedge rx_clk);
      write_held = 1'b1;
      out_ready  = 1'b0;
      fork
        send_frame(frame, 70);
        begin
          @(posedge rx_clk iff (rx.locked && rx.start));
          idle_words(2);
          write_held = 1'b0;
          credit_available = 1'b1;
          repeat (2) @(negedge rx_clk);
          out_ready = 1'b1;
          hold_over = 1'b1;
        end
      join
      drain();
      check(discard_events == discards_before + 1 && uncharged_events == uncharged_before
            && spent_events == spent_before,
            $sformatf("SOF during a hold: %0d discards, %0d uncharged, %0d spent", discard_events - discards_before,
                      uncharged_events - uncharged_before, spent_events - spent_before));
      cut_id = -1;
    end
    $display("[%0t] write holds done, %0d passed, %0d failed", $time, passed, failed);

    // A frame whose SOF is seen while the egress crossings are held carries
    // a flush cause on its first entry, however late that entry completes
    begin
      automatic int marked_before = marked_frames;
      fork
        send_frame(make_frame(150, 150, GOOD), 70);
        begin
          egress_held = 1'b1;
          @(posedge rx_clk iff (rx.locked && rx.start));
          idle_words(2);
          egress_held = 1'b0;
        end
      join
      drain();
      send_frame(make_frame(150, 150, GOOD), 70);
      drain();
      check(marked_frames == marked_before + 1,
            $sformatf("frames marked for the egress hold %0d, expected 1", marked_frames - marked_before));
    end
    $display("[%0t] egress marks done, %0d passed, %0d failed", $time, passed, failed);

    // Receiver reset inside a frame
    frame = make_frame(400, 400, LOST);
    fork
      send_frame(frame, 0);
      begin
        idle_words(20);
        @(negedge rx_clk);
        rx_rst = 1'b1;
        repeat (3) @(negedge rx_clk);
        rx_rst = 1'b0;
      end
    join
    wait_locked(400, ok);
    check(ok, "relock after a receiver reset");
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();

    // Transmitter reset between frames, then a frame from the first cycle after
    @(negedge tx_clk);
    tx_rst = 1'b1;
    repeat (3) @(negedge tx_clk);
    tx_rst = 1'b0;
    check(!in_ready, "transmitter refuses a word before its first clock after reset");
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();

    // Transmitter reset inside a frame
    frame = make_frame(400, 400, FLUSH_PREFIX);
    fork
      send_frame(frame, 0);
      begin
        idle_words(20);
        @(negedge tx_clk);
        tx_rst = 1'b1;
        driver_cancel = 1'b1;
        repeat (3) @(negedge tx_clk);
        tx_rst = 1'b0;
      end
    join
    driver_cancel = 1'b0;
    idle_words(10);
    wait_locked(400, ok);
    check(ok, "relock after a transmitter reset inside a frame");
    send_frame(make_frame(100, 100, GOOD), 0);
    drain();
    $display("[%0t] resets done, %0d passed, %0d failed", $time, passed, failed);

    // Every frame that had to arrive did
    foreach (expected[id])
      if (expected[id].kind != MAYBE && expected[id].kind != WHOLE_OR_NONE && expected[id].kind != LOST)
        check(expected[id].received, $sformatf("frame %0d kind %0d never arrived", id, expected[id].kind));
      else if (expected[id].kind == LOST)
        check(!expected[id].received, $sformatf("frame %0d arrived across a receiver reset", id));
    check(crc_events == crc_frames && crc_frames == 4,
          $sformatf("CRC events %0d, CRC frames %0d, expected 4", crc_events, crc_frames));
    check(mismatch_events == mismatch_frames && mismatch_frames == 5,
          $sformatf("mismatch events %0d, mismatch frames %0d, expected 5", mismatch_events, mismatch_frames));
    check(loss_events == 6, $sformatf("lock loss events %0d, expected 6", loss_events));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link loopback failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL  time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link loopback timed out");
  end

endmodule
