// Chain core unit testbench

`timescale 1ns / 1ps

module chain_tb;
  import encap_pkg::descriptor_t;

  parameter int MAX_DEPTH = 6;
  localparam int ENTRIES = 3072;
  localparam int CLEAN = 0;
  localparam int FIXED = 1;
  localparam int LOST = 2;
  localparam int UNKNOWN = -1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Device under test
  logic [1:0]             desc_valid = '0;
  logic [1:0]             desc_ready;
  descriptor_t [1:0]      desc;
  logic [1:0][1:0]        slot_free;
  logic [1:0]             entry_valid;
  logic [1:0]             entry_slot;
  logic [1:0][2:0]        entry_index;
  logic [1:0][511:0]      entry_data;
  logic [1:0]             done_valid;
  logic [1:0]             done_slot;
  logic [1:0][2:0]        done_cause;
  logic [1:0][2:0]        done_depth;
  descriptor_t [1:0]      done_desc;
  logic [1:0][2:0]        walk_wait;
  logic [1:0]             flush = '0;
  logic                   wr_valid = 1'b0;
  logic                   wr_ready;
  logic [11:0]            wr_pointer;
  logic [511:0]           wr_data;
  logic [18:0]            wr_inject;
  logic                   wr_done;
  logic                   scrub_enable = 1'b0;
  logic                   ecc_corrected;
  logic                   ecc_uncorrectable;
  logic                   scrub_corrected;

  chain_core #(.MAX_DEPTH(MAX_DEPTH)) dut (.*);

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("[%0d] FAIL %s", cycle, message);
    end
  endtask

  // Check each engine's start, decided a cycle ahead, against its direct form
  // A slot also starts in the loop cycle that checks the last entry of a
  // walk of MAX_DEPTH entries.
  for (genvar l = 0; l < 2; l++) begin : start_check
    logic direct;

    assign direct = dut.phase[0] == 1'(l) && dut.lane[l].engine.pending
                    && dut.lane[l].engine.next_slot == dut.lane[l].engine.slot
                    && (!dut.lane[l].engine.active[dut.lane[l].engine.slot]
                        || (live_check[l].direct
                            && dut.lane[l].engine.depth[dut.lane[l].engine.slot] == 3'(MAX_DEPTH)))
                    && dut.lane[l].engine.slot_free[dut.lane[l].engine.slot]
                    && !dut.lane[l].engine.hold_starts && !dut.lane[l].engine.flush
                    && !dut.lane[l].engine.rst;

    always @(posedge clk)
      if (dut.lane[l].engine.start !== direct)
        check(1'b0, $sformatf("lane %0d start %b, direct form %b", l, dut.lane[l].engine.start, direct));
  end

  // Check each engine's loop liveness, decided a cycle ahead, against its direct form
  for (genvar l = 0; l < 2; l++) begin : live_check
    logic direct;

    assign direct = dut.phase[0] == 1'(l) && dut.lane[l].engine.active[dut.lane[l].engine.slot]
                    && dut.tag[3].walk && dut.tag[3].seq == dut.lane[l].engine.seq[dut.lane[l].engine.slot]
                    && !dut.lane[l].engine.flush;

    always @(posedge clk)
      if (dut.lane[l].engine.loop_live !== direct)
        check(1'b0, $sformatf("lane %0d loop_live %b, direct form %b", l, dut.lane[l].engine.loop_live, direct));
  end

  // Reference SECDED, check bits as the XOR of the positions of set data bits
  // The model sits in a class so that the simulator builds each function once
  // instead of expanding it at every call.
  class model;
    static int positions [64];

    static function void setup();
      int count = 0;
      for (int candidate = 3; candidate < 72; candidate++) begin
        if ((candidate & (candidate - 1)) != 0) begin
          positions[count] = candidate;
          count++;
        end
      end
    endfunction

    static function logic [71:0] encode(input logic [63:0] data);
      logic [6:0] check;
      logic [71:0] code;
      check = '0;
      for (int j = 0; j < 64; j++)
        if (data[j])
          check ^= 7'(positions[j]);
      code = {1'b0, check, data};
      code[71] = ^code[70:0];
      return code;
    endfunction

    static function int decode(input logic [71:0] code, output logic [63:0] data);
      logic [6:0] check;
      logic parity;
      check = code[70:64];
      parity = ^code;
      data = code[63:0];
      for (int j = 0; j < 64; j++)
        if (code[j])
          check ^= 7'(positions[j]);
      if (check == 0 && !parity)
        return CLEAN;
      if (!parity)
        return LOST;
      if (check == 0 || (check & (check - 7'd1)) == 0)
        return FIXED;
      for (int j = 0; j < 64; j++) begin
        if (positions[j] == int'(check)) begin
          data[j] = !data[j];
          return FIXED;
        end
      end
      return LOST;
    endfunction

    static function logic [575:0] encode_entry(input logic [511:0] data);
      logic [575:0] coded;
      for (int w = 0; w < 8; w++)
        coded[72*w +: 72] = encode(data[64*w +: 64]);
      return coded;
    endfunction

    // Worst status over the eight words
    static function int decode_entry(input logic [575:0] coded, output logic [511:0] data);
      int status;
      int word_status;
      logic [63:0] word;
      status = CLEAN;
      for (int w = 0; w < 8; w++) begin
        word_status = decode(coded[72*w +: 72], word);
        data[64*w +: 64] = word;
        if (word_status > status)
          status = word_status;
      end
      return status;
    endfunction
  endclass

  function automatic logic [575:0] model_encode_entry(input logic [511:0] data);
    return model::encode_entry(data);
  endfunction

  function automatic int model_decode_entry(input logic [575:0] coded, output logic [511:0] data);
    return model::decode_entry(coded, data);
  endfunction

  function automatic bit valid_pointer(input logic [11:0] pointer);
    return pointer[11:9] < 3'd6;
  endfunction

  // Table history, every version with the cycle its write was reported
  typedef struct {
    int           pointer;
    longint       written;
    logic [575:0] code;
  } version_t;

  version_t     versions [$];
  logic [575:0] latest_code [ENTRIES];

  function automatic logic [575:0] current_code(input int pointer);
    return latest_code[pointer];
  endfunction

  // A read after the given cycle may return the version current then or any later one
  function automatic int match_entry(input int pointer, input longint since, input logic [511:0] data);
    logic [511:0] decoded;
    int status;
    for (int v = versions.size() - 1; v >= 0; v--) begin
      if (versions[v].pointer == pointer) begin
        status = model_decode_entry(versions[v].code, decoded);
        if (status != LOST && decoded == data)
          return status;
        if (versions[v].written <= since)
          return UNKNOWN;
      end
    end
    return UNKNOWN;
  endfunction

  function automatic bit any_lost(input int pointer, input longint since);
    logic [511:0] decoded;
    for (int v = versions.size() - 1; v >= 0; v--) begin
      if (versions[v].pointer == pointer) begin
        if (model_decode_entry(versions[v].code, decoded) == LOST)
          return 1'b1;
        if (versions[v].written <= since)
          return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // Expected walk over the current table
  task automatic model_walk(input logic [11:0] head, output int cause, output int depth,
                            output int fixed_reads);
    logic [11:0] pointer = head;
    logic [511:0] data;
    int status;
    depth = 0;
    fixed_reads = 0;
    if (!valid_pointer(pointer)) begin
      cause = 2;
      return;
    end
    forever begin
      status = model_decode_entry(current_code(int'(pointer)), data);
      depth++;
      if (status == FIXED)
        fixed_reads++;
      if (status == LOST) begin
        cause = 1;
        return;
      end
      if (data[12]) begin
        cause = 0;
        return;
      end
      if (depth == MAX_DEPTH) begin
        cause = 3;
        return;
      end
      if (!valid_pointer(data[11:0])) begin
        cause = 2;
        return;
      end
      pointer = data[11:0];
    end
  endtask

  // Host writes, queued and driven in order
  typedef struct {
    logic [11:0]  pointer;
    logic [511:0] data;
    logic [18:0]  inject;
  } write_t;

  write_t write_queue [$];
  write_t write_flight [$];

  // Present the queue head between clock edges, and hold the entry in
  // flight until its done, as the register file does
  always @(negedge clk) begin
    wr_valid = write_queue.size() > 0 && write_flight.size() == 0;
    if (write_queue.size() > 0 && write_flight.size() == 0) begin
      wr_pointer = write_queue[0].pointer;
      wr_data = write_queue[0].data;
      wr_inject = write_queue[0].inject;
    end
  end

  always @(posedge clk) begin
    if (wr_valid && wr_ready)
      write_flight.push_back(write_queue.pop_front());
    if (wr_done) begin
      if (write_flight.size() == 0) begin
        check(1'b0, "wr_done without a write");
      end else begin
        write_t finished;
        int index;
        logic [575:0] code;
        finished = write_flight.pop_front();
        index = int'(finished.pointer);
        code = model_encode_entry(finished.data) ^ inject_mask(finished.inject);
        // The coded entry is still held in the write register a cycle after the write
        check(dut.write_coded == code, $sformatf("entry written to %03x differs from its code and flips",
                                                 finished.pointer));
        if (valid_pointer(finished.pointer)) begin
          version_t version;
          version.pointer = index;
          version.written = cycle;
          version.code = code;
          versions.push_back(version);
          latest_code[index] = code;
        end
      end
    end
  end

  task automatic host_write(input logic [11:0] pointer, input logic [511:0] data,
                            input logic [18:0] inject = '0);
    write_t request;
    request.pointer = pointer;
    request.data = data;
    request.inject = inject;
    write_queue.push_back(request);
  endtask

  task automatic writes_settle(input int limit = 20000);
    int waited = 0;
    while ((write_queue.size() > 0 || write_flight.size() > 0 || wr_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, "host writes did not finish");
  endtask

  // Assembler slot model, busy from the first entry or done to a while after done
  int slot_cooldown [2][2];
  bit slot_busy [2][2];
  int cool_cycles = 1;
  int cool_spread = 0;

  // The slot reuse scenario drives slot_free itself, high except in the
  // cycles it blocks
  bit free_forced = 1'b0;
  bit free_block [2][2];

  always_comb
    for (int l = 0; l < 2; l++)
      for (int s = 0; s < 2; s++)
        slot_free[l][s] = free_forced ? !free_block[l][s] : !slot_busy[l][s] && slot_cooldown[l][s] == 0;

  // Walks in descriptor order, walk k of a lane in slot k mod 2
  typedef struct {
    descriptor_t  desc;
    longint       accepted;
    int           count;
    logic [511:0] last_data;
    int           expect_cause;
    int           expect_depth;
    int           fixed_reads;
  } walk_t;

  walk_t        open_walks [2][2][$];
  int           walk_number [2];
  descriptor_t  desc_queue [2][$];
  int           expect_cause_queue [2][$];
  int           expect_depth_queue [2][$];
  int           cause_count [8];
  int           walks_done = 0;
  int           entries_seen [2];
  int           fixed_seen = 0;
  int           fixed_expected = 0;
  int           lost_expected = 0;
  int           corrected_events = 0;
  int           lost_events = 0;
  int           scrub_events = 0;

  task automatic send(input int lane, input logic [11:0] head, input bit exact = 1'b1);
    descriptor_t d;
    int cause;
    int depth;
    int fixed_reads;
    d.head = head;
    d.length = 14'($urandom_range(64, 9216));
    d.counter = 18'($urandom);
    d.entropy = 16'($urandom);
    d.tclass = 3'($urandom);
    d.reserved = 1'b0;
    if (exact) begin
      model_walk(head, cause, depth, fixed_reads);
    end else begin
      cause = UNKNOWN;
      depth = UNKNOWN;
    end
    desc_queue[lane].push_back(d);
    expect_cause_queue[lane].push_back(cause);
    expect_depth_queue[lane].push_back(depth);
  endtask

  // Drive descriptors
  always @(negedge clk) begin
    for (int l = 0; l < 2; l++) begin
      desc_valid[l] = desc_queue[l].size() > 0 && !flush[l];
      if (desc_queue[l].size() > 0)
        desc[l] = desc_queue[l][0];
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (desc_valid[l] && desc_ready[l]) begin
        walk_t walk;
        walk.desc = desc_queue[l].pop_front();
        walk.accepted = cycle;
        walk.count = 0;
        walk.last_data = '0;
        walk.expect_cause = expect_cause_queue[l].pop_front();
        walk.expect_depth = expect_depth_queue[l].pop_front();
        walk.fixed_reads = 0;
        open_walks[l][walk_number[l] % 2].push_back(walk);
        walk_number[l]++;
      end
    end
  end

  // Check every entry and walk end against the table history
  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 2; s++) begin
        if (slot_cooldown[l][s] > 0)
          slot_cooldown[l][s] <= slot_cooldown[l][s] - 1;
      end

      if (flush[l]) begin
        check(!entry_valid[l] && !done_valid[l], $sformatf("lane %0d output during flush", l));
        continue;
      end

      if (entry_valid[l]) begin
        int s;
        s = int'(entry_slot[l]);
        entries_seen[l]++;
        slot_busy[l][s] <= 1'b1;
        if (open_walks[l][s].size() == 0) begin
          check(1'b0, $sformatf("lane %0d slot %0d entry without a walk", l, s));
        end else begin
          logic [11:0] pointer;
          int status;
          pointer = open_walks[l][s][0].count == 0 ? open_walks[l][s][0].desc.head
                    : open_walks[l][s][0].last_data[11:0];
          check(int'(entry_index[l]) == open_walks[l][s][0].count,
                $sformatf("lane %0d slot %0d entry index %0d, expected %0d", l, s,
                          entry_index[l], open_walks[l][s][0].count));
          status = valid_pointer(pointer) ? match_entry(int'(pointer), open_walks[l][s][0].accepted,
                                                        entry_data[l]) : UNKNOWN;
          check(status != UNKNOWN, $sformatf("lane %0d slot %0d entry %0d at %03x matches no version",
                                             l, s, entry_index[l], pointer));
          if (status == FIXED)
            open_walks[l][s][0].fixed_reads++;
          open_walks[l][s][0].count++;
          open_walks[l][s][0].last_data = entry_data[l];
        end
      end

      if (done_valid[l]) begin
        int s;
        s = int'(done_slot[l]);
        slot_busy[l][s] <= 1'b0;
        slot_cooldown[l][s] <= cool_cycles + (cool_spread > 0 ? $urandom_range(0, cool_spread) : 0);
        if (open_walks[l][s].size() == 0) begin
          check(1'b0, $sformatf("lane %0d slot %0d done without a walk", l, s));
        end else begin
          walk_t walk;
          logic [11:0] next;
          bit reason;
          walk = open_walks[l][s].pop_front();
          walks_done++;
          cause_count[done_cause[l]]++;
          check(done_desc[l] == walk.desc, $sformatf("lane %0d done_desc differs", l));
          if (walk.expect_cause != UNKNOWN) begin
            check(int'(done_cause[l]) == walk.expect_cause && int'(done_depth[l]) == walk.expect_depth,
                  $sformatf("lane %0d head %03x cause %0d depth %0d, expected %0d depth %0d", l,
                            walk.desc.head, done_cause[l], done_depth[l], walk.expect_cause,
                            walk.expect_depth));
            fixed_seen += walk.fixed_reads;
          end

          // The end must follow from what was read
          next = walk.count == 0 ? walk.desc.head : walk.last_data[11:0];
          case (done_cause[l])
            3'd0: reason = walk.count > 0 && walk.last_data[12] && int'(done_depth[l]) == walk.count;
            3'd1: reason = walk.count < MAX_DEPTH && (walk.count == 0 || !walk.last_data[12])
                           && valid_pointer(next) && any_lost(int'(next), walk.accepted)
                           && int'(done_depth[l]) == walk.count + 1;
            3'd2: reason = !valid_pointer(next) && (walk.count == 0 || !walk.last_data[12])
                           && walk.count < MAX_DEPTH && int'(done_depth[l]) == walk.count;
            3'd3: reason = walk.count == MAX_DEPTH && !walk.last_data[12]
                           && int'(done_depth[l]) == MAX_DEPTH;
            default: reason = 1'b0;
          endcase
          check(reason, $sformatf("lane %0d head %03x cause %0d depth %0d after %0d entries has no reason",
                                  l, walk.desc.head, done_cause[l], done_depth[l], walk.count));
        end
      end
    end

    if (ecc_corrected)
      corrected_events++;
    if (ecc_uncorrectable)
      lost_events++;
    if (scrub_corrected)
      scrub_events++;
  end

  // Walk timing at the ports
  // A walk decides its end DONE_LATENCY cycles before its done, and its
  // head read falls 4 cycles an entry before that decision, or one loop
  // cycle for a head that reads nothing. Each entry leaves ENTRY_LATENCY
  // cycles after its read. The engine state below is rebuilt from these
  // port events alone and reads no register of the engine.
  localparam int DONE_LATENCY = 4;
  localparam int ENTRY_LATENCY = 7;
  localparam int RING = 1024;

  typedef struct {
    longint      taken;
    longint      start;
    longint      decide;
    int          depth;
    int          entries;
    bit          extra_read;
    bit          known;
    logic [11:0] head;
    logic [11:0] next;
    longint      first_entry;
  } record_t;

  record_t records [2][$];
  int      record_base [2];
  longint  pending_cycles [2][$];
  bit [1:0] free_ring [2][RING];
  bit      flush_ring [2][RING];
  bit      rst_ring [RING];
  logic [2:0] wait_ring [2][RING];

  // Start spacing is checked exactly only in the slot reuse scenario
  bit      exact_starts = 1'b0;
  logic [71:0] code_word;
  int      wait_checked = 0;
  int      wait_skipped = 0;
  int      wait_failed = 0;
  int      reuse_seen [2];
  int      reuse_blocked [2];
  int      spacing_checked = 0;

  function automatic int record_of(input int lane, input int slot);
    for (int r = 0; r < records[lane].size(); r++)
      if (!records[lane][r].known && (record_base[lane] + r) % 2 == slot)
        return r;
    return -1;
  endfunction

  // Reads issued before the given cycle by one walk
  function automatic int reads_before(input record_t walk, input longint at);
    int count = 0;
    if (walk.depth >= 1 && walk.start < at)
      count = 1;
    for (int i = 1; i < walk.depth; i++)
      if (walk.start + 4 * i < at)
        count++;
    if (walk.extra_read && walk.decide < at)
      count++;
    return count;
  endfunction

  // Expected walk_wait in the cycle after the given one
  function automatic int expected_wait(input int lane, input longint at);
    int slot_wait [2];
    bit pending = 1'b0;
    int started = 0;
    if (rst_ring[at % RING] || flush_ring[lane][at % RING])
      return 0;
    for (int s = 0; s < 2; s++) begin
      bit active = 1'b0;
      int depth = 0;
      longint latest = -1;
      for (int r = 0; r < records[lane].size(); r++) begin
        if ((record_base[lane] + r) % 2 != s || records[lane][r].taken >= at)
          continue;
        if (records[lane][r].start + 1 <= at && at <= records[lane][r].decide + 2)
          active = 1'b1;
        if (records[lane][r].start < at && records[lane][r].start > latest) begin
          latest = records[lane][r].start;
          depth = reads_before(records[lane][r], at);
        end
      end
      slot_wait[s] = !free_ring[lane][at % RING][s] ? 7 : !active ? 0 : MAX_DEPTH - depth;
    end
    for (int r = 0; r < records[lane].size(); r++) begin
      if (records[lane][r].taken >= at)
        continue;
      if (records[lane][r].taken + 1 <= at && at <= records[lane][r].start)
        pending = 1'b1;
      if (records[lane][r].start < at)
        started++;
    end
    started += record_base[lane];
    if (!pending)
      return slot_wait[started % 2];
    return slot_wait[0] > slot_wait[1] ? slot_wait[0] : slot_wait[1];
  endfunction

  // A cycle can be judged once every walk taken before it has ended
  function automatic bit judgeable(input int lane, input longint at);
    foreach (records[lane][r])
      if (records[lane][r].taken < at && !records[lane][r].known)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge_waits(input int lane, input bit cut);
    while (pending_cycles[lane].size() > 0) begin
      longint at;
      int expected;
      at = pending_cycles[lane][0];
      if (at >= cycle)
        break;
      if (!judgeable(lane, at)) begin
        if (!cut)
          break;
        wait_skipped++;
      end else begin
        expected = expected_wait(lane, at);
        wait_checked++;
        if (int'(wait_ring[lane][(at + 1) % RING]) != expected) begin
          wait_failed++;
          if (wait_failed <= 20)
            $display("[%0d] FAIL lane %0d walk_wait %0d in cycle %0d, model %0d", cycle, lane,
                     wait_ring[lane][(at + 1) % RING], at + 1, expected);
        end
      end
      void'(pending_cycles[lane].pop_front());
    end
  endtask

  // Drop the walks that can no longer bear on an unjudged cycle
  task automatic trim_records(input int lane);
    longint oldest;
    oldest = pending_cycles[lane].size() > 0 ? pending_cycles[lane][0] : cycle;
    while (records[lane].size() > 2 && records[lane][0].known && records[lane][1].known
           && records[lane][2].known && records[lane][0].decide + 8 < oldest
           && records[lane][1].decide + 8 < oldest) begin
      void'(records[lane].pop_front());
      record_base[lane]++;
    end
  endtask

  // Check one walk's start against the walk before it in its slot
  task automatic check_start(input int lane, input int index);
    record_t walk;
    record_t previous;
    longint earliest;
    longint expected;
    walk = records[lane][index];
    check(free_ring[lane][walk.start % RING][(record_base[lane] + index) % 2],
          $sformatf("lane %0d walk of %03x started in cycle %0d without slot_free", lane, walk.head, walk.start));
    check(walk.start > walk.taken, $sformatf("lane %0d walk of %03x started in cycle %0d, taken in %0d", lane,
                                             walk.head, walk.start, walk.taken));
    if (walk.first_entry >= 0)
      check(walk.first_entry == walk.start + ENTRY_LATENCY,
            $sformatf("lane %0d walk of %03x head entry in cycle %0d, head read in %0d", lane, walk.head,
                      walk.first_entry, walk.start));
    if (record_base[lane] + index < 2)
      return;
    check(index >= 2, $sformatf("lane %0d walk of %03x lost the walk before it in the model", lane, walk.head));
    if (index < 2)
      return;
    previous = records[lane][index - 2];
    if (!previous.known)
      return;
    spacing_checked++;

    // Only a walk of MAX_DEPTH entries gives up its closing loop cycle
    earliest = previous.depth == MAX_DEPTH ? previous.decide : previous.decide + 4;
    check(walk.start >= earliest,
          $sformatf("lane %0d walk of %03x read its head %0d cycles after the last walk of its slot, which read %0d entries",
                    lane, walk.head, walk.start - previous.start, previous.depth));
    if (previous.depth == MAX_DEPTH && walk.start == previous.decide)
      reuse_seen[lane]++;
    if (previous.depth == MAX_DEPTH && !free_ring[lane][previous.decide % RING][(record_base[lane] + index) % 2])
      reuse_blocked[lane]++;
    if (!exact_starts)
      return;

    // Find the first loop cycle in which the slot is free and the descriptor waits
    expected = earliest;
    while (expected < walk.start + 4 && (expected <= walk.taken
           || !free_ring[lane][expected % RING][(record_base[lane] + index) % 2]))
      expected += 4;
    check(walk.start == expected,
          $sformatf("lane %0d walk of %03x read its head %0d cycles after the last walk of its slot (%0d entries), expected %0d",
                    lane, walk.head, walk.start - previous.start, previous.depth,
                    expected - previous.start));
  endtask

  // Pull slot_free low in the closing loop cycle of chosen full-depth walks,
  // predicted from the head entry
  bit     block_closing = 1'b0;
  longint block_at [2][2][$];

  always @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (block_closing && !flush[l] && entry_valid[l] && entry_index[l] == 3'd0
          && open_walks[l][entry_slot[l]].size() > 0
          && open_walks[l][entry_slot[l]][0].expect_depth == MAX_DEPTH && $urandom_range(0, 1) == 0)
        block_at[l][entry_slot[l]].push_back(cycle - ENTRY_LATENCY + 4 * MAX_DEPTH);

  always @(negedge clk)
    for (int l = 0; l < 2; l++)
      for (int s = 0; s < 2; s++) begin
        while (block_at[l][s].size() > 0 && block_at[l][s][0] < cycle)
          void'(block_at[l][s].pop_front());
        free_block[l][s] = block_at[l][s].size() > 0 && block_at[l][s][0] == cycle;
      end

  always @(posedge clk) begin
    rst_ring[cycle % RING] = rst;
    for (int l = 0; l < 2; l++) begin
      free_ring[l][cycle % RING] = slot_free[l];
      flush_ring[l][cycle % RING] = flush[l];
      wait_ring[l][cycle % RING] = walk_wait[l];

      // Follow the descriptors, entries and ends
      if (!flush[l] && !rst) begin
        if (desc_valid[l] && desc_ready[l]) begin
          record_t walk;
          walk.taken = cycle;
          walk.start = 0;
          walk.decide = 0;
          walk.depth = 0;
          walk.entries = 0;
          walk.extra_read = 1'b0;
          walk.known = 1'b0;
          walk.head = desc[l].head;
          walk.next = desc[l].head;
          walk.first_entry = -1;
          records[l].push_back(walk);
        end
        if (entry_valid[l]) begin
          int r;
          r = record_of(l, int'(entry_slot[l]));
          if (r < 0) begin
            check(1'b0, $sformatf("lane %0d slot %0d entry without a walk in the model", l, entry_slot[l]));
          end else begin
            if (records[l][r].entries == 0)
              records[l][r].first_entry = cycle;
            records[l][r].entries++;
            records[l][r].next = entry_data[l][11:0];
          end
        end
        if (done_valid[l]) begin
          int r;
          r = record_of(l, int'(done_slot[l]));
          if (r < 0) begin
            check(1'b0, $sformatf("lane %0d slot %0d done without a walk in the model", l, done_slot[l]));
          end else begin
            records[l][r].depth = int'(done_depth[l]);
            records[l][r].decide = cycle - DONE_LATENCY;
            records[l][r].start = records[l][r].decide - 4 * (done_depth[l] > 0 ? int'(done_depth[l]) : 1);
            records[l][r].known = 1'b1;

            // Count the read that a lost data word's sound pointer word has
            // already sent on, because the engine counts it until the end
            if (done_cause[l] == 3'd1 && int'(done_depth[l]) < MAX_DEPTH) begin
              logic [575:0] entry_code;
              logic [63:0] word;
              entry_code = current_code(int'(records[l][r].next));
              code_word = entry_code[71:0];
              if (model::decode(code_word, word) != LOST && !word[12] && valid_pointer(word[11:0]))
                records[l][r].extra_read = 1'b1;
            end
            check_start(l, r);
          end
        end
      end

      // Judge the cycles whose walks are all known
      if (!rst)
        pending_cycles[l].push_back(cycle);
      judge_waits(l, flush[l]);
      if (flush[l]) begin
        records[l] = {};
        record_base[l] = 0;
      end
      trim_records(l);
    end
  end

  // A bank must never write the row it latches for a read in the same cycle,
  // because the block RAM returns an undefined word then. The model returns
  // X, which a two-state simulator may turn into a valid old word.
  // Every block must also write the row of the sequencer's present pointer,
  // which the registered write copies miss if they fire on a new pointer.
  int collisions = 0;
  int writes_held = 0;
  int held_in_phase [4];

  // The bank enables must name exactly the one bank of the pointer the loop reads
  always @(posedge clk) begin
    logic [11:0] pointer;
    logic        reading;
    pointer = dut.live && dut.room ? dut.next_pointer : dut.starting ? dut.head : dut.scrub_pointer;
    reading = dut.continuing || dut.head_read || dut.scrub_issue;
    if (dut.read_enable != (reading ? 6'(1 << pointer[11:9]) : 6'd0)
        || (reading && dut.read_row != pointer[8:0]))
      check(1'b0, $sformatf("read enables %06b row %03x, loop reads %0d at %03x", dut.read_enable,
                            dut.read_row, reading, pointer));
  end

  // Count the write attempts refused for a read of their row, and check
  // that every block writes only when the attempt is taken and never while
  // it reads the row. Words 1 to 7 read and write one cycle after the
  // pointer word, so they are checked against the attempt of the cycle
  // before and must write exactly where the pointer word wrote then.
  logic        taken_before = 1'b0;
  logic [11:0] pointer_before = '0;
  logic [5:0]  strobe_before = '0;

  always @(posedge clk) begin
    if (dut.table_banks.write_hit) begin
      writes_held++;
      held_in_phase[int'(dut.phase)]++;
    end
    for (int w = 0; w < 8; w++)
      for (int b = 0; b < 6; b++) begin
        logic        taken;
        logic [11:0] pointer;
        taken = w == 0 ? dut.write_taken : taken_before;
        pointer = w == 0 ? dut.write_pointer : pointer_before;
        if (dut.table_banks.write_strobe[w][b]) begin
          if (dut.table_banks.row_enable[w][b]
              && dut.table_banks.row_address[w][b] == dut.table_banks.write_row[w]) begin
            collisions++;
            check(1'b0, $sformatf("bank %0d word %0d writes row %03x while reading it", b, w,
                                  dut.table_banks.write_row[w]));
          end
          if (!taken || pointer != {3'(b), dut.table_banks.write_row[w]})
            check(1'b0, $sformatf("bank %0d word %0d writes row %03x, write pointer %03x taken %0d", b, w,
                                  dut.table_banks.write_row[w], pointer, taken));
        end else if (dut.table_banks.write_enable[w][b] && taken) begin
          check(1'b0, $sformatf("bank %0d word %0d refuses a write that is taken", b, w));
        end
        if (w > 0 && dut.table_banks.write_strobe[w][b] != strobe_before[b])
          check(1'b0, $sformatf("bank %0d word %0d strobe %0d, pointer word strobe a cycle earlier %0d", b, w,
                                dut.table_banks.write_strobe[w][b], strobe_before[b]));
      end
    taken_before = dut.write_taken;
    pointer_before = dut.write_pointer;
    strobe_before = dut.table_banks.write_strobe[0];
  end

  // A write must only be taken while the sequencer is busy with it, because
  // the scrubber's take leaves out the host hit on that ground
  always @(posedge clk)
    if (dut.write_taken && !dut.sequencer_busy)
      check(1'b0, "write taken while the sequencer is not busy");

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait for every queued walk to end
  task automatic drain(input string name, input int limit = 50000);
    int waited = 0;
    while (waited < limit && (desc_queue[0].size() + desc_queue[1].size() + open_walks[0][0].size()
           + open_walks[0][1].size() + open_walks[1][0].size() + open_walks[1][1].size() > 0
           || desc_valid != 0)) begin
      @(posedge clk);
      waited++;
    end
    idle(8);
    check(waited < limit, $sformatf("%s: walks did not drain", name));
  endtask

  // Table layout
  logic [11:0] free_rows [$];
  logic [511:0] entry_value;

  function automatic logic [11:0] take_row();
    return free_rows.pop_front();
  endfunction

  function automatic logic [511:0] make_entry(input logic [11:0] next, input bit last);
    logic [511:0] value;
    for (int w = 0; w < 16; w++)
      value[32*w +: 32] = $urandom;
    value[11:0] = next;
    value[12] = last;
    return value;
  endfunction

  // Build a chain of the given length in fresh rows, returns the head
  task automatic build_chain(input int length, input bit last_at_end, input logic [11:0] tail_next,
                             output logic [11:0] head, output logic [11:0] rows [$]);
    logic [11:0] next = tail_next;
    rows = {};
    for (int i = 0; i < length; i++)
      rows.push_front(take_row());
    for (int i = length - 1; i >= 0; i--) begin
      host_write(rows[i], make_entry(next, i == length - 1 ? last_at_end : 1'b0));
      next = rows[i];
    end
    head = rows[0];
  endtask

  // Injection bits for one or two bits of a word, as TABLE_INJECT holds them
  function automatic logic [18:0] flip_bits(input int word, input int bit_a, input int bit_b = -1);
    return {7'(bit_b >= 0 ? bit_b : 0), bit_b >= 0, 7'(bit_a), 3'(word), 1'b1};
  endfunction

  // Flipped code bits of an injection, a bit number of 72 or more flips nothing
  function automatic logic [575:0] inject_mask(input logic [18:0] inject);
    logic [575:0] mask = '0;
    if (inject[0]) begin
      if (inject[10:4] < 7'd72)
        mask[72*int'(inject[3:1]) + int'(inject[10:4])] = 1'b1;
      if (inject[11] && inject[18:12] < 7'd72)
        mask[72*int'(inject[3:1]) + int'(inject[18:12])] = 1'b1;
    end
    return mask;
  endfunction

  // Rewrite one row with its present data and an error pattern
  task automatic corrupt(input logic [11:0] pointer, input logic [18:0] inject);
    logic [511:0] data;
    writes_settle();
    void'(model_decode_entry(current_code(int'(pointer)), data));
    host_write(pointer, data, inject);
  endtask

  task automatic phase_start(input string name);
    $display("[%0d] %s", cycle, name);
  endtask

  task automatic phase_end(input string name, input int failures_at_start);
    $display("[%0d] %s: %s", cycle, name, failed == failures_at_start ? "ok" : "FAILED");
  endtask

  // Race the scrubber with a host write in a given scrubber state
  task automatic scrub_race(input int state, input string name);
    logic [11:0] head;
    logic [11:0] rows [$];
    logic [511:0] fresh;
    logic [511:0] decoded;
    int failures_before = failed;
    int waited = 0;
    build_chain(1, 1'b1, 12'h000, head, rows);
    writes_settle();
    corrupt(head, flip_bits(4, 9));
    writes_settle();
    fresh = make_entry(12'h000, 1'b1);
    while (!(dut.scrub_state == 2'(state) && dut.scrub_pointer == head) && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 40000, $sformatf("%s: scrubber never reached the row", name));
    // Drive the write at once so that it lands in this scrubber state
    host_write(head, fresh);
    wr_valid = 1'b1;
    wr_pointer = head;
    wr_data = fresh;
    wr_inject = '0;
    writes_settle();
    idle(40);
    check(model_decode_entry(current_code(int'(head)), decoded) == CLEAN && decoded == fresh,
          $sformatf("%s: model lost the host write", name));
    scrub_enable = 1'b0;
    idle(40);
    send(0, head);
    drain(name);
    scrub_enable = 1'b1;
    phase_end(name, failures_before);
  endtask

  logic [11:0] heads [$];
  int          head_depth [$];
  logic [11:0] rows [$];
  logic [11:0] head;
  int          failures_before;
  int          seed;
  longint      start_cycle;
  int          corrected_before;
  int          lost_before;

  initial begin
    model::setup();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("chain_tb: MAX_DEPTH %0d, seed %0d", MAX_DEPTH, seed);

    // Rows in a shuffled order over all banks
    for (int p = 0; p < ENTRIES; p++)
      free_rows.push_back(12'({3'(p % 6), 9'(p / 6)}));
    free_rows.shuffle();

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    idle(4);

    // Clear the table
    phase_start("clear table");
    failures_before = failed;
    for (int p = 0; p < ENTRIES; p++)
      host_write(12'({3'(p % 6), 9'(p / 6)}), '0);
    writes_settle(40000);
    phase_end("clear table", failures_before);

    // Depths 1 to MAX_DEPTH on each lane, one walk at a time
    phase_start("depths");
    failures_before = failed;
    for (int depth = 1; depth <= MAX_DEPTH; depth++) begin
      build_chain(depth, 1'b1, 12'h000, head, rows);
      heads.push_back(head);
      head_depth.push_back(depth);
    end
    writes_settle();
    for (int l = 0; l < 2; l++) begin
      foreach (heads[i]) begin
        send(l, heads[i]);
        drain("depths");
      end
    end
    check(cause_count[0] == 2 * MAX_DEPTH, "depths: every walk ends without a drop");
    phase_end("depths", failures_before);

    // Invalid pointers and depth overflow
    phase_start("pointers and depth");
    failures_before = failed;
    send(0, 12'hC00);
    send(1, 12'hE5A);
    build_chain(3, 1'b0, 12'hC01, head, rows);
    heads.push_back(head);
    writes_settle();
    send(0, head);
    build_chain(MAX_DEPTH, 1'b0, 12'h000, head, rows);
    writes_settle();
    send(1, head);
    build_chain(MAX_DEPTH + 1, 1'b1, 12'h000, head, rows);
    writes_settle();
    send(0, head);
    build_chain(1, 1'b0, 12'h000, head, rows);
    host_write(head, make_entry(head, 1'b0));
    writes_settle();
    send(1, head);
    drain("pointers and depth");
    phase_end("pointers and depth", failures_before);

    // Single and double errors in the pointer word and in other words
    phase_start("ecc");
    failures_before = failed;
    corrected_before = corrected_events;
    lost_before = lost_events;
    fixed_seen = 0;
    begin
      int fixed_reads;
      int cause;
      int depth;
      int lost_walks;
      int fixed_total;
      logic [18:0] patterns [$];
      lost_walks = 0;
      fixed_total = 0;
      patterns = '{flip_bits(0, 3), flip_bits(0, 12), flip_bits(0, 66), flip_bits(0, 71),
                   flip_bits(5, 40), flip_bits(7, 70), flip_bits(0, 2, 9), flip_bits(0, 64, 65),
                   flip_bits(7, 1, 60), flip_bits(3, 0, 71), flip_bits(6, 80), flip_bits(2, 100, 17)};
      foreach (patterns[i]) begin
        build_chain(4, 1'b1, 12'h000, head, rows);
        writes_settle();
        corrupt(rows[i % 4], patterns[i]);
        writes_settle();
        model_walk(head, cause, depth, fixed_reads);
        fixed_total += fixed_reads;
        if (cause == 1)
          lost_walks++;
        send(i % 2, head);
        drain("ecc");
      end
      check(fixed_seen == fixed_total, $sformatf("ecc: %0d corrected entries passed on, expected %0d",
                                                 fixed_seen, fixed_total));
      check(corrected_events - corrected_before == fixed_total,
            $sformatf("ecc: %0d ecc_corrected pulses, expected %0d", corrected_events - corrected_before,
                      fixed_total));
      check(lost_events - lost_before == lost_walks,
            $sformatf("ecc: %0d ecc_uncorrectable pulses, expected %0d", lost_events - lost_before,
                      lost_walks));
    end
    phase_end("ecc", failures_before);

    // Both lanes at full rate, two walks each
    phase_start("full rate");
    failures_before = failed;
    begin
      int entries_before;
      entries_before = entries_seen[0] + entries_seen[1];
      heads = {};
      for (int i = 0; i < 24; i++) begin
        build_chain(MAX_DEPTH, 1'b1, 12'h000, head, rows);
        heads.push_back(head);
      end
      writes_settle();
      for (int i = 0; i < 200; i++)
        for (int l = 0; l < 2; l++)
          send(l, heads[$urandom_range(0, heads.size() - 1)]);
      start_cycle = cycle;
      drain("full rate");
      $display("[%0d] full rate: %0d entries in %0d cycles, %.3f reads a cycle", cycle,
               entries_seen[0] + entries_seen[1] - entries_before, cycle - start_cycle,
               real'(entries_seen[0] + entries_seen[1] - entries_before) / real'(cycle - start_cycle));
      check(real'(entries_seen[0] + entries_seen[1] - entries_before) / real'(cycle - start_cycle) > 0.70,
            $sformatf("full rate: fewer than 0.70 reads a cycle at depth %0d", MAX_DEPTH));
    end
    phase_end("full rate", failures_before);

    // Back-to-back walks on free slots, then with some closing loop cycles held
    phase_start("slot reuse");
    failures_before = failed;
    begin
      logic [11:0] pool [$];
      int reuse_before [2];
      int blocked_before [2];
      int spacing_before;

      // Build full-depth chains, a looping row and two shorter chains
      for (int i = 0; i < 4; i++) begin
        build_chain(MAX_DEPTH, 1'b1, 12'h000, head, rows);
        pool.push_back(head);
        pool.push_back(head);
      end
      build_chain(1, 1'b0, 12'h000, head, rows);
      host_write(head, make_entry(head, 1'b0));
      pool.push_back(head);
      pool.push_back(head);
      build_chain(MAX_DEPTH - 1, 1'b1, 12'h000, head, rows);
      pool.push_back(head);
      build_chain(2, 1'b0, 12'hD00, head, rows);
      pool.push_back(head);
      writes_settle();
      idle(8);

      free_forced = 1'b1;
      exact_starts = 1'b1;
      for (int round = 0; round < 2; round++) begin
        reuse_before = reuse_seen;
        blocked_before = reuse_blocked;
        spacing_before = spacing_checked;
        block_closing = round == 1;
        for (int i = 0; i < 80; i++)
          for (int l = 0; l < 2; l++)
            send(l, pool[$urandom_range(0, pool.size() - 1)]);
        drain("slot reuse");
        $display("[%0d] slot reuse, %0s: %0d starts checked, slots reused %0d and %0d, closing cycles held %0d and %0d",
                 cycle, round == 0 ? "slots free" : "closing cycles held", spacing_checked - spacing_before,
                 reuse_seen[0] - reuse_before[0], reuse_seen[1] - reuse_before[1],
                 reuse_blocked[0] - blocked_before[0], reuse_blocked[1] - blocked_before[1]);
        check(spacing_checked - spacing_before >= 150, "slot reuse: fewer than 150 starts checked");
        for (int l = 0; l < 2; l++) begin
          check(reuse_seen[l] - reuse_before[l] >= 20, $sformatf("slot reuse: lane %0d reused fewer than 20 slots", l));
          if (round == 1)
            check(reuse_blocked[l] - blocked_before[l] >= 10,
                  $sformatf("slot reuse: lane %0d held fewer than 10 closing cycles", l));
        end
      end
      block_closing = 1'b0;
      exact_starts = 1'b0;
      free_forced = 1'b0;
    end
    phase_end("slot reuse", failures_before);

    // Mixed chains with random assembler delays
    phase_start("mixed");
    failures_before = failed;
    cool_spread = 6;
    begin
      logic [11:0] pool [$];
      for (int i = 0; i < 30; i++) begin
        build_chain($urandom_range(1, MAX_DEPTH + 1), $urandom_range(0, 3) != 0,
                    $urandom_range(0, 5) == 0 ? 12'hD00 : 12'h000, head, rows);
        pool.push_back(head);
        if (i % 5 == 0)
          corrupt(rows[rows.size() - 1], flip_bits($urandom_range(0, 7), $urandom_range(0, 71)));
        if (i % 7 == 0)
          corrupt(rows[0], flip_bits($urandom_range(0, 7), 5, 44));
      end
      writes_settle();
      for (int i = 0; i < 300; i++)
        send($urandom_range(0, 1), pool[$urandom_range(0, pool.size() - 1)]);
      drain("mixed");
    end
    cool_spread = 0;
    phase_end("mixed", failures_before);

    // Host rewrites of rows being walked, every entry old or new
    phase_start("rewrites");
    failures_before = failed;
    begin
      logic [11:0] pool [$];
      logic [11:0] pool_rows [$];
      int held_before;
      held_before = writes_held;

      // Four walks read one looping row on every cycle while it is rewritten
      build_chain(1, 1'b0, 12'h000, head, rows);
      host_write(head, make_entry(head, 1'b0));
      writes_settle();
      for (int i = 0; i < 16; i++)
        for (int l = 0; l < 2; l++)
          send(l, head, 1'b0);
      idle(12);
      for (int i = 0; i < 4; i++)
        host_write(head, make_entry(head, 1'b0));
      drain("rewrites");
      writes_settle();
      $display("[%0d] rewrites: %0d write cycles held on one looping row", cycle, writes_held - held_before);
      check(writes_held > held_before, "rewrites: a write to a row read on every cycle was never held");
      held_before = writes_held;
      for (int i = 0; i < 4; i++) begin
        build_chain(MAX_DEPTH, 1'b1, 12'h000, head, rows);
        pool.push_back(head);
        foreach (rows[r])
          pool_rows.push_back(rows[r]);
      end
      writes_settle();
      for (int i = 0; i < 400; i++)
        for (int l = 0; l < 2; l++)
          send(l, pool[$urandom_range(0, pool.size() - 1)], 1'b0);
      for (int i = 0; i < 600; i++) begin
        logic [11:0] row;
        logic [511:0] data;
        row = pool_rows[$urandom_range(0, pool_rows.size() - 1)];
        void'(model_decode_entry(current_code(int'(row)), data));
        case ($urandom_range(0, 3))
          0: data = make_entry(data[11:0], data[12]);
          1: data = make_entry(pool_rows[$urandom_range(0, pool_rows.size() - 1)], $urandom_range(0, 3) == 0);
          default: data[511:13] = ~data[511:13];
        endcase
        host_write(row, data, $urandom_range(0, 4) == 0 ? flip_bits($urandom_range(0, 7), $urandom_range(0, 71)) : '0);
        idle($urandom_range(0, 3));
      end
      drain("rewrites");
      writes_settle();
      $display("[%0d] rewrites: %0d write cycles held on a row being read", cycle, writes_held - held_before);
      check(writes_held > held_before, "rewrites: no write was ever held, the race was not reached");
      $display("[%0d] rewrites: holds by loop phase %0d %0d %0d %0d", cycle, held_in_phase[0],
               held_in_phase[1], held_in_phase[2], held_in_phase[3]);
      for (int p = 0; p < 4; p++)
        check(held_in_phase[p] > 0, $sformatf("rewrites: no write held by a read in loop phase %0d", p));
    end
    phase_end("rewrites", failures_before);

    // Flush in the middle of walks on lane 0, lane 1 goes on
    phase_start("flush");
    failures_before = failed;
    begin
      heads = {};
      for (int i = 0; i < 8; i++) begin
        build_chain(MAX_DEPTH, 1'b1, 12'h000, head, rows);
        heads.push_back(head);
      end
      writes_settle();
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 12; i++)
          for (int l = 0; l < 2; l++)
            send(l, heads[$urandom_range(0, heads.size() - 1)]);
        idle(20 + 7 * round);
        flush[0] <= 1'b1;
        @(posedge clk);
        desc_queue[0] = {};
        expect_cause_queue[0] = {};
        expect_depth_queue[0] = {};
        open_walks[0][0] = {};
        open_walks[0][1] = {};
        walk_number[0] = 0;
        slot_busy[0] = '{0, 0};
        idle(8 + round);
        flush[0] <= 1'b0;
        @(posedge clk);
        for (int i = 0; i < 4; i++)
          send(0, heads[$urandom_range(0, heads.size() - 1)]);
        drain("flush");
      end
    end
    phase_end("flush", failures_before);

    // Scrubber rewrites every corrected entry
    phase_start("scrub");
    failures_before = failed;
    begin
      logic [11:0] fixed_rows [$];
      int scrub_before;
      int expected_rewrites;
      scrub_before = scrub_events;
      for (int i = 0; i < 24; i++) begin
        build_chain(1, 1'b1, 12'h000, head, rows);
        fixed_rows.push_back(head);
      end
      writes_settle();
      foreach (fixed_rows[i])
        corrupt(fixed_rows[i], flip_bits(i % 8, (5 * i) % 72));
      build_chain(1, 1'b1, 12'h000, head, rows);
      corrupt(head, flip_bits(2, 4, 5));
      writes_settle();
      expected_rewrites = 0;
      for (int p = 0; p < ENTRIES; p++) begin
        logic [511:0] data;
        if (model_decode_entry(current_code(p), data) == FIXED)
          expected_rewrites++;
      end
      scrub_enable = 1'b1;
      idle(ENTRIES * 12);
      scrub_enable = 1'b0;
      idle(40);
      $display("[%0d] scrub: %0d entries rewritten, %0d expected", cycle, scrub_events - scrub_before,
               expected_rewrites);
      check(scrub_events - scrub_before == expected_rewrites,
            $sformatf("scrub: %0d entries rewritten, expected %0d", scrub_events - scrub_before,
                      expected_rewrites));
      corrected_before = corrected_events;
      foreach (fixed_rows[i]) begin
        heads.push_back(fixed_rows[i]);
        send(i % 2, fixed_rows[i], 1'b0);
      end
      drain("scrub");
      check(corrected_events == corrected_before, "scrub: walks still correct scrubbed entries");
    end
    phase_end("scrub", failures_before);

    // Scrubber correction racing a host write
    scrub_enable = 1'b1;
    scrub_race(1, "scrub race in read");
    scrub_race(2, "scrub race in pending");
    scrub_race(3, "scrub race in write");
    scrub_enable = 1'b0;

    idle(20);
    $display("chain_tb: %0d walks, causes none %0d ecc %0d pointer %0d depth %0d", walks_done,
             cause_count[0], cause_count[1], cause_count[2], cause_count[3]);
    judge_waits(0, 1'b0);
    judge_waits(1, 1'b0);
    $display("chain_tb: walk_wait judged in %0d cycles, %0d left unjudged at flushes, %0d differ from the model",
             wait_checked, wait_skipped, wait_failed);
    check(wait_failed == 0, $sformatf("walk_wait differs from the model in %0d cycles", wait_failed));
    check(wait_checked > 100000, "walk_wait judged in fewer than 100000 cycles");
    check(wait_skipped < 1000, $sformatf("walk_wait left unjudged in %0d cycles at flushes", wait_skipped));
    check(pending_cycles[0].size() <= 1 && pending_cycles[1].size() <= 1,
          $sformatf("walk_wait never judged in %0d cycles", pending_cycles[0].size() + pending_cycles[1].size()));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "chain_tb failed");
    $finish;
  end

  // Give up on a hang
  initial begin
    #(400_000_000);
    $display("[%0d] FAIL time limit", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "chain_tb timed out");
  end

endmodule
