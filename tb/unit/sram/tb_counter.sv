// Counter SRAM unit testbench

`timescale 1ns / 1ps

module tb_counter;

  localparam real CORE_PERIOD = 11.111;
  localparam real SRAM_PERIOD = 7.5;
  localparam real REF_PERIOD  = 40.0;

  // Board delays, the assumed figures of the interface timing budget
  localparam real PIN_TO_CHIP = 3.0;
  localparam real CHIP_TO_PIN = 0.5;

  localparam int SETS     = 48;
  localparam int HOT_SETS = 6;
  localparam int UPDATES  = 16384;

  localparam logic [15:0] COUNTER_INDEX  = 16'h0040;
  localparam logic [15:0] COUNTER_STATUS = 16'h0041;
  localparam logic [15:0] COUNTER_DATA   = 16'h0042;

  int passed = 0;
  int failed = 0;
  int seed   = 1;

  task automatic check(input bit ok, input string what, input string detail = "");
    if (ok) passed++;
    else begin
      failed++;
      $display("%0.3f us FAIL %s %s", $realtime / 1000.0, what, detail);
    end
  endtask

  // Clocks
  logic clk_core = 1'b0, clk_sram = 1'b0, clk_ref = 1'b0;

  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end
  initial begin
    #1.7;
    forever #(SRAM_PERIOD / 2) clk_sram = !clk_sram;
  end
  always #(REF_PERIOD / 2) clk_ref = !clk_ref;

  // Resets, asserted at once and released on a clock edge
  logic core_hold = 1'b1, sram_hold = 1'b1, ref_hold = 1'b1;
  logic rst_core, rst_sram, rst_ref;

  reset_sync core_reset (.clk(clk_core), .rst_async(core_hold), .rst(rst_core));
  reset_sync sram_reset (.clk(clk_sram), .rst_async(sram_hold), .rst(rst_sram));
  reset_sync ref_reset  (.clk(clk_ref),  .rst_async(ref_hold),  .rst(rst_ref));

  logic sram_in_reset;

  sync_bit #(.RESET_VALUE(1'b1)) sram_state (.clk(clk_ref), .rst(rst_ref), .d(rst_sram), .q(sram_in_reset));

  // Register file, driven through its request toggle
  logic        request = 1'b0, request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0, read_data;

  logic             counter_go, counter_clear, counter_done, counter_held;
  logic [17:0]      counter_set;
  logic [2:0][35:0] counter_result;

  /* verilator lint_off PINCONNECTEMPTY */
  reg_file registers (
    .clk_ref, .rst_ref, .id_variant(8'd0), .id_depth(8'd6),
    .request, .request_write, .request_address, .request_data, .read_data,
    .soft_reset(), .scrub_enable(), .ingress_delay(),
    .core_lock(1'b1), .sram_lock(1'b1), .egress_lock(1'b1), .ingress_present(1'b1),
    .ingress_locked(1'b1), .core_in_reset(1'b0), .egress_in_reset(1'b0),
    .ingress_in_reset(1'b0), .sram_in_reset, .link_lost(1'b0),
    .egress_fc(1'b0), .ingress_fc(1'b0),
    .commit_go(), .commit_pointer(), .commit_data(), .commit_inject(), .commit_done(1'b0),
    .core_held(1'b0), .counts_valid(1'b0), .counts('0),
    .counter_go, .counter_set, .counter_clear, .counter_done, .counter_held, .counter_result,
    .host_irq_n()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Counter shell and the SRAM behind the board delays
  logic [1:0]       cnt_valid = '0;
  logic [1:0][17:0] cnt_set = '0;
  logic [1:0][13:0] cnt_in_bytes = '0;
  logic [1:0][15:0] cnt_out_bytes = '0;
  logic [31:0]      lost_updates;

  wire        sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n;
  wire [19:0] sram_addr;
  wire [3:0]  sram_bw_n;
  wire [35:0] pin_dq;
  logic [35:0] dq_out, dq_release;

  counter_shell dut (
    .clk_core, .rst_core, .clk_sram, .rst_sram, .clk_ref, .rst_ref,
    .cnt_valid, .cnt_set, .cnt_in_bytes, .cnt_out_bytes, .lost_updates,
    .command_go(counter_go), .command_set(counter_set), .command_clear(counter_clear),
    .command_done(counter_done), .command_held(counter_held), .command_result(counter_result),
    .sram_clk, .sram_addr, .sram_dq_out(dq_out), .sram_dq_release(dq_release), .sram_dq_in(pin_dq),
    .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_bw_n
  );

  logic [35:0] pin_read;

  sram_board #(.PIN_TO_CHIP(PIN_TO_CHIP), .CHIP_TO_PIN(CHIP_TO_PIN)) board (
    .sram_clk, .sram_addr, .dq_out, .dq_release, .pin_read,
    .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_bw_n
  );

  assign pin_dq = (dq_out & ~dq_release) | (pin_read & dq_release);

  // Watch the bus at the SRAM
  int contention = 0, fourth_word = 0;

  always @(posedge board.chip_clk) begin
    if (board.sram.out_enable && !board.chip_oe_n && |board.chip_drive) contention++;
    if (!board.chip_ce_n && board.chip_addr[1:0] == 2'b11) fourth_word++;
  end

  // Every data pin's release register must agree with the others
  int release_split = 0;

  always @(posedge clk_sram)
    if (dq_release != '0 && dq_release != '1) release_split++;

  // Count the pipeline cases that the merge and host rules cover
  int merge_read_at [8], merge_write_at [8], capture_merges = 0, host_waits = 0;

  always @(posedge dut.clk_sram) begin
    if (dut.u_ctrl.merge_read)  merge_read_at[dut.u_ctrl.slot]++;
    if (dut.u_ctrl.merge_write) merge_write_at[dut.u_ctrl.slot]++;
    if (dut.u_ctrl.merge_read && dut.u_ctrl.capturing) capture_merges++;
    if (dut.u_ctrl.head_valid && dut.u_ctrl.head_kind != 2'd0 && dut.u_ctrl.slot == 3'd0 &&
        !dut.u_ctrl.start)
      host_waits++;
  end

  // Set numbers, hot ones first, the rest spread over the index
  logic [17:0] set_number [SETS];

  initial
    for (int index = 0; index < SETS; index++)
      set_number[index] = index < HOT_SETS ? 18'(index) : 18'((index * 40503 + 977) % 262144);

  // Updates taken into the FIFOs, per set and lane, and the start of the
  // part not yet cleared
  int      update_in  [SETS][2][UPDATES];
  int      update_out [SETS][2][UPDATES];
  realtime update_at  [SETS][2][UPDATES];
  int      update_count [SETS][2];
  int      update_base  [SETS][2];
  bit      loose [SETS];
  int      offered = 0, taken = 0, lost_seen = 0;

  // Traffic settings, changed by the phases
  bit  traffic_on = 1'b0;
  int  gap_low = 7, gap_high = 21;
  int  set_low = 0, set_high = SETS - 1;
  bit  same_set = 1'b0;
  int  lane_gap [2] = '{0, 0};
  int  shared_index;

  // Drive both lanes, a packet at most every 7 core cycles a lane
  always @(posedge clk_core) begin
    int index;
    shared_index = set_low + $urandom_range(set_high - set_low);
    for (int lane = 0; lane < 2; lane++) begin
      cnt_valid[lane] <= 1'b0;
      if (lane_gap[lane] > 0) lane_gap[lane]--;
      if (traffic_on && !rst_core && lane_gap[lane] == 0) begin
        int size, header;
        index = same_set ? shared_index : set_low + $urandom_range(set_high - set_low);
        size   = 64 + $urandom_range(9152);
        header = 18 + $urandom_range(426);
        cnt_valid[lane]     <= 1'b1;
        cnt_set[lane]       <= set_number[index];
        cnt_in_bytes[lane]  <= 14'(size);
        cnt_out_bytes[lane] <= 16'(size + header);
        lane_gap[lane]      = gap_low + $urandom_range(gap_high - gap_low);
      end
    end
  end

  // Record every update as the FIFO takes it
  function automatic int set_index(input logic [17:0] set);
    for (int index = 0; index < SETS; index++)
      if (set_number[index] == set) return index;
    return -1;
  endfunction

  always @(posedge clk_core)
    for (int lane = 0; lane < 2; lane++)
      if (cnt_valid[lane]) begin
        offered++;
        if (dut.write_ready[lane]) begin
          int index, count;
          index = set_index(cnt_set[lane]);
          count = update_count[index][lane];
          update_in[index][lane][count]  = int'(cnt_in_bytes[lane]);
          update_out[index][lane][count] = int'(cnt_out_bytes[lane]);
          update_at[index][lane][count]  = $realtime;
          update_count[index][lane]      = count + 1;
          taken++;
        end else begin
          lost_seen++;
        end
      end

  // Sum updates of one lane from the base to an end
  function automatic void lane_sum(input int index, input int lane, input int last,
                                   output longint packets, output longint in_bytes,
                                   output longint out_bytes);
    packets = 0;
    in_bytes = 0;
    out_bytes = 0;
    for (int count = update_base[index][lane]; count < last; count++) begin
      packets++;
      in_bytes  += update_in[index][lane][count];
      out_bytes += update_out[index][lane][count];
    end
  endfunction

  // Register accesses through the request toggle
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_ref);
    request_write   <= 1'b1;
    request_address <= address;
    request_data    <= data;
    request         <= !request;
    repeat (5) @(posedge clk_ref);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge clk_ref);
    request_write   <= 1'b0;
    request_address <= address;
    request         <= !request;
    repeat (5) @(posedge clk_ref);
    data = read_data;
  endtask

  // Run one counter command and return its status and words
  task automatic command(input int index, input bit clear, output logic [31:0] status,
                         output longint words [3], output realtime sent);
    logic [31:0] value, high;
    sent = $realtime;
    reg_write(COUNTER_INDEX, {1'b1, clear, 12'd0, set_number[index]});
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(COUNTER_STATUS, status);
      if (!status[0]) break;
    end
    for (int word = 0; word < 3; word++) begin
      reg_read(COUNTER_DATA + 16'(2 * word), high);
      reg_read(COUNTER_DATA + 16'(2 * word + 1), value);
      words[word] = {28'd0, high[3:0], value};
    end
  endtask

  // Check a host result against the updates of an exact set
  // The result must be a prefix of each lane's updates, must hold every
  // update taken before the cutoff, and a clear moves the base past it.
  task automatic check_result(input int index, input bit clear, input longint words [3],
                              input realtime cutoff, input string what);
    bit found = 1'b0;
    int first [2], last [2];
    for (int lane = 0; lane < 2; lane++) begin
      first[lane] = update_base[index][lane];
      last[lane]  = update_count[index][lane];
      while (first[lane] < last[lane] && update_at[index][lane][first[lane]] < cutoff) first[lane]++;
    end
    for (int end0 = first[0]; end0 <= last[0] && !found; end0++) begin
      longint packets0, in0, out0, packets1, in1, out1;
      int end1;
      lane_sum(index, 0, end0, packets0, in0, out0);
      end1 = update_base[index][1] + int'(words[0] - packets0);
      if (end1 < first[1] || end1 > last[1]) continue;
      lane_sum(index, 1, end1, packets1, in1, out1);
      if (in0 + in1 == words[1] && out0 + out1 == words[2]) begin
        found = 1'b1;
        if (clear) begin
          update_base[index][0] = end0;
          update_base[index][1] = end1;
        end
      end
    end
    check(found, what, $sformatf("set %0d returned %0d %0d %0d, not a prefix of its updates",
                                 set_number[index], words[0], words[1], words[2]));
  endtask

  // Compare every exact set in the SRAM with its updates
  // The packets missing from the loose sets must equal the updates that the
  // shell counts lost beyond those the FIFOs refused in sight of the bench.
  task automatic check_memory(input string phase);
    int     wrong = 0, stray = 0;
    longint missing = 0;
    for (int index = 0; index < SETS; index++) begin
      longint packets0, in0, out0, packets1, in1, out1;
      logic [35:0] expect_words [3];
      lane_sum(index, 0, update_count[index][0], packets0, in0, out0);
      lane_sum(index, 1, update_count[index][1], packets1, in1, out1);
      expect_words[0] = 36'(packets0 + packets1);
      expect_words[1] = 36'(in0 + in1);
      expect_words[2] = 36'(out0 + out1);
      if (loose[index]) missing += longint'(expect_words[0]) - longint'(board.sram.memory[{set_number[index], 2'd0}]);
      for (int word = 0; word < 3; word++)
        if (loose[index] ? board.sram.memory[{set_number[index], 2'(word)}] > expect_words[word] :
                           board.sram.memory[{set_number[index], 2'(word)}] !== expect_words[word]) begin
          if (wrong < 4)
            $display("%0.3f us   set %0d word %0d holds %0d, expected %0d", $realtime / 1000.0, set_number[index],
                     word, board.sram.memory[{set_number[index], 2'(word)}], expect_words[word]);
          wrong++;
        end
    end
    for (int address = 0; address < (1 << 20); address++)
      if (board.sram.memory[address] != '0 && (address[1:0] == 2'b11 || set_index(18'(address >> 2)) < 0))
        stray++;
    check(wrong == 0, {phase, ": every set equals the sum of its updates, or stays below it after a reset"},
          $sformatf("%0d words wrong", wrong));
    check(stray == 0, {phase, ": no word written outside the sets"}, $sformatf("%0d stray words", stray));
    check(missing == longint'(lost_updates) - longint'(lost_seen), {phase, ": every update missing from the SRAM is counted lost"},
          $sformatf("%0d missing, %0d counted lost, %0d of them refused", missing, lost_updates, lost_seen));
    $display("%0.3f us %s: memory checked, %0d updates taken, %0d lost", $realtime / 1000.0, phase, taken, lost_seen);
  endtask

  // Counter words near the wrap
  // A wrap set starts from a value written straight into the SRAM model, and
  // every word it reads back must equal that start plus its updates, modulo
  // 2^36.
  localparam longint WRAP = 64'd1 << 36;

  longint wrap_start [SETS][3];

  task automatic preset_wrap(input int index, input longint below [3]);
    for (int lane = 0; lane < 2; lane++) update_base[index][lane] = update_count[index][lane];
    for (int word = 0; word < 3; word++) begin
      wrap_start[index][word] = WRAP - below[word];
      board.sram.memory[{set_number[index], 2'(word)}] = 36'(wrap_start[index][word]);
    end
  endtask

  function automatic longint wrapped(input longint value);
    return value % WRAP;
  endfunction

  // Find the lane prefixes behind a result read from a wrap set
  task automatic check_wrap_result(input int index, input bit clear, input longint words [3],
                                   input realtime cutoff, input string what);
    bit found = 1'b0;
    int first [2], last [2];
    for (int lane = 0; lane < 2; lane++) begin
      first[lane] = update_base[index][lane];
      last[lane]  = update_count[index][lane];
      while (first[lane] < last[lane] && update_at[index][lane][first[lane]] < cutoff) first[lane]++;
    end
    for (int end0 = first[0]; end0 <= last[0] && !found; end0++)
      for (int end1 = first[1]; end1 <= last[1] && !found; end1++) begin
        longint packets0, in0, out0, packets1, in1, out1;
        lane_sum(index, 0, end0, packets0, in0, out0);
        lane_sum(index, 1, end1, packets1, in1, out1);
        if (words[0] == wrapped(wrap_start[index][0] + packets0 + packets1) &&
            words[1] == wrapped(wrap_start[index][1] + in0 + in1) &&
            words[2] == wrapped(wrap_start[index][2] + out0 + out1)) begin
          found = 1'b1;
          if (clear) begin
            update_base[index][0] = end0;
            update_base[index][1] = end1;
            for (int word = 0; word < 3; word++) wrap_start[index][word] = 0;
          end
        end
      end
    check(found, what, $sformatf("set %0d returned %0d %0d %0d, not its start plus a prefix of its updates",
                                 set_number[index], words[0], words[1], words[2]));
  endtask

  // Compare a wrap set in the SRAM with its start plus every update
  task automatic check_wrap_memory(input int index, input string what);
    longint packets0, in0, out0, packets1, in1, out1;
    longint expect_words [3];
    int     wrong = 0;
    lane_sum(index, 0, update_count[index][0], packets0, in0, out0);
    lane_sum(index, 1, update_count[index][1], packets1, in1, out1);
    expect_words[0] = wrapped(wrap_start[index][0] + packets0 + packets1);
    expect_words[1] = wrapped(wrap_start[index][1] + in0 + in1);
    expect_words[2] = wrapped(wrap_start[index][2] + out0 + out1);
    for (int word = 0; word < 3; word++)
      if (longint'(board.sram.memory[{set_number[index], 2'(word)}]) != expect_words[word]) begin
        $display("%0.3f us   set %0d word %0d holds %0d, expected %0d", $realtime / 1000.0,
                 set_number[index], word, board.sram.memory[{set_number[index], 2'(word)}],
                 expect_words[word]);
        wrong++;
      end
    check(wrong == 0, what, $sformatf("set %0d, %0d words wrong", set_number[index], wrong));
  endtask

  // Stop traffic and let the FIFOs and pipeline drain
  task automatic drain();
    traffic_on = 1'b0;
    #3000;
  endtask

  // Race host commands against traffic on the hot sets
  bit host_race = 1'b0;
  int commands = 0;

  task automatic race_commands();
    while (host_race) begin
      logic [31:0] status;
      longint      words [3];
      realtime     sent;
      int          index;
      bit          clear;
      index = $urandom_range(HOT_SETS - 1);
      clear = $urandom_range(1);
      command(index, clear, status, words, sent);
      commands++;
      check(status[2:0] == 3'b010, "command done during traffic", $sformatf("status %h", status));
      check_result(index, clear, words, sent - 2000.0, clear ? "read-and-clear racing updates" :
                   "read racing updates");
    end
  endtask

  // Count updates lost between two points
  int lost_mark, lost_total_mark;

  task automatic check_lost(input int expected_low, input int expected_high, input string what);
    int delta = int'(lost_updates) - lost_mark;
    check(delta >= expected_low && delta <= expected_high && delta >= lost_seen - lost_total_mark, what,
          $sformatf("%0d lost by the count, %0d refused in sight, %0d to %0d expected", delta,
                    lost_seen - lost_total_mark, expected_low, expected_high));
  endtask

  task automatic mark_lost();
    @(posedge clk_core);
    lost_mark       = int'(lost_updates);
    lost_total_mark = lost_seen;
  endtask

  // Packets missing from the loose sets in the SRAM
  function automatic longint loose_missing();
    longint missing = 0;
    for (int index = 0; index < SETS; index++)
      if (loose[index]) begin
        longint packets0, in0, out0, packets1, in1, out1;
        lane_sum(index, 0, update_count[index][0], packets0, in0, out0);
        lane_sum(index, 1, update_count[index][1], packets1, in1, out1);
        missing += packets0 + packets1 - longint'(board.sram.memory[{set_number[index], 2'd0}]);
      end
    return missing;
  endfunction

  // Watch the SRAM side's loss total, which may only step forward
  // A step back of the modulo-256 total shows that a FIFO's losses were
  // taken from a write count that had not yet crossed whole.
  logic [7:0] total_before = '0;
  int         total_steps_back = 0;

  always @(posedge clk_sram) begin
    logic [7:0] step;
    step = dut.lost_total - total_before;
    if (step[7]) begin
      total_steps_back++;
      $display("%0.3f us   loss total stepped back from %0d to %0d", $realtime / 1000.0, total_before,
               dut.lost_total);
    end
    total_before = dut.lost_total;
  end

  // Hold a domain in reset
  task automatic pulse_sram_reset(input realtime length);
    sram_hold = 1'b1;
    #(length);
    sram_hold = 1'b0;
  endtask

  // Note whether a go lands in the first reference cycle out of reset
  logic ref_in_reset_before = 1'b1;
  bit   first_cycle_command = 1'b0;

  always @(posedge clk_ref) begin
    if (registers.counter_write && registers.request_data[31])
      first_cycle_command = sram_in_reset == 1'b0 && ref_in_reset_before;
    ref_in_reset_before <= sram_in_reset;
  end

  // Sequence
  initial begin
    logic [31:0] status;
    longint      words [3];
    realtime     sent;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("sram unit: seed %0d, %0d sets, %0d hot", seed, SETS, HOT_SETS);
    for (int index = 0; index < SETS; index++) begin
      loose[index] = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        update_count[index][lane] = 0;
        update_base[index][lane]  = 0;
      end
    end

    #200;
    ref_hold = 1'b0;
    #100;
    core_hold = 1'b0;
    #300;
    sram_hold = 1'b0;
    wait (!sram_in_reset);
    #1000;

    // Full rate, random sets, host commands racing
    $display("%0.3f us phase random: both lanes at full rate, host commands on the hot sets", $realtime / 1000.0);
    mark_lost();
    gap_low = 7; gap_high = 21; set_low = 0; set_high = SETS - 1; same_set = 1'b0;
    traffic_on = 1'b1;
    host_race  = 1'b1;
    fork
      race_commands();
      begin
        #150000;
        host_race = 1'b0;
      end
    join
    drain();
    check_lost(0, 0, "random: no update lost at full rate");
    check_memory("random");
    $display("%0.3f us random: %0d commands", $realtime / 1000.0, commands);

    // One set on both lanes, packets back to back and often in the same cycle
    $display("%0.3f us phase one set: both lanes on set 0 every 7 to 9 core cycles", $realtime / 1000.0);
    mark_lost();
    set_low = 0; set_high = 0; same_set = 1'b1;
    gap_low = 7; gap_high = 9;
    traffic_on = 1'b1;
    #40000;
    drain();
    check_lost(0, 0, "one set: no update lost");
    check_memory("one set");

    // Hot sets with both lanes on the same set when they meet, commands racing
    $display("%0.3f us phase hot sets: both lanes on the hot sets, host commands racing", $realtime / 1000.0);
    mark_lost();
    set_low = 0; set_high = HOT_SETS - 1; same_set = 1'b1;
    gap_low = 7; gap_high = 21;
    traffic_on = 1'b1;
    host_race  = 1'b1;
    fork
      race_commands();
      begin
        #60000;
        host_race = 1'b0;
      end
    join
    drain();
    check_lost(0, 0, "hot sets: no update lost");
    check_memory("hot sets");

    // Merges at every spacing, one set, one lane at a time
    $display("%0.3f us phase spacing: one set, both lanes, gaps of 7 to 30 core cycles", $realtime / 1000.0);
    mark_lost();
    same_set = 1'b0; set_low = 1; set_high = 1;
    for (int gap = 7; gap <= 30; gap++) begin
      gap_low = gap; gap_high = gap;
      traffic_on = 1'b1;
      #3000;
      drain();
    end
    check_lost(0, 0, "spacing: no update lost");
    check_memory("spacing");

    // Both lanes at their largest rate on distinct sets for 32 packets each
    $display("%0.3f us phase burst: 32 packets a lane every 7 core cycles", $realtime / 1000.0);
    mark_lost();
    set_low = HOT_SETS; set_high = SETS - 1; gap_low = 7; gap_high = 7;
    traffic_on = 1'b1;
    repeat (32 * 7) @(posedge clk_core);
    drain();
    check_lost(0, 0, "burst: the FIFOs absorb 32 packets a lane");
    check_memory("burst");

    // SRAM reset in mid-traffic on the loose sets
    $display("%0.3f us phase SRAM reset: traffic on loose sets, commands during and right after", $realtime / 1000.0);
    for (int index = SETS - 8; index < SETS; index++) loose[index] = 1'b1;
    mark_lost();
    set_low = SETS - 8; set_high = SETS - 1; gap_low = 7; gap_high = 21;
    traffic_on = 1'b1;
    #4000;
    fork
      pulse_sram_reset(6000.0);
      begin
        #1500;
        command(0, 1'b0, status, words, sent);
        check(status[2:0] == 3'b100, "command refused while the SRAM domain is in reset",
              $sformatf("status %h", status));
      end
    join
    #3000;
    drain();
    check_lost(1, 1000, "SRAM reset: updates offered during the reset are lost and counted");

    // Command in the last cycle of the reset, then in the first cycle after
    $display("%0.3f us phase first cycle: command as the SRAM domain leaves reset", $realtime / 1000.0);
    sram_hold = 1'b1;
    #2000;
    @(posedge clk_ref);
    sram_hold = 1'b0;
    wait (!rst_sram);
    begin
      logic [31:0] high, value;
      #0.1;
      request_write   <= 1'b1;
      request_address <= COUNTER_INDEX;
      request_data    <= {1'b1, 1'b0, 12'd0, set_number[2]};
      request         <= !request;
      repeat (5) @(posedge clk_ref);
      check(first_cycle_command, "command lands in the first reference cycle out of reset");
      for (int poll = 0; poll < 40; poll++) begin
        reg_read(COUNTER_STATUS, status);
        if (!status[0]) break;
      end
      check(status[2:0] == 3'b010, "command in the first cycle after the SRAM reset is done",
            $sformatf("status %h", status));
      for (int word = 0; word < 3; word++) begin
        reg_read(COUNTER_DATA + 16'(2 * word), high);
        reg_read(COUNTER_DATA + 16'(2 * word + 1), value);
        words[word] = {28'd0, high[3:0], value};
      end
      check_result(2, 1'b0, words, $realtime, "first command after the SRAM reset returns the set");
    end
    check_memory("SRAM reset");

    // Core reset in mid-traffic, then exact counting again
    $display("%0.3f us phase core reset: traffic across a core reset", $realtime / 1000.0);
    mark_lost();
    set_low = SETS - 8; set_high = SETS - 1;
    traffic_on = 1'b1;
    #3000;
    core_hold = 1'b1;
    #1000;
    core_hold = 1'b0;
    #3000;
    drain();
    check_lost(0, 2, "core reset: no update offered while the FIFO is held");
    set_low = 0; set_high = SETS - 9;
    traffic_on = 1'b1;
    #20000;
    drain();
    check_memory("core reset");

    // Core resets that begin just after a FIFO write
    // Each trial waits for a write on one lane and asserts the core reset
    // 0.5 to 10.4 ns later, inside the core cycle in which the write count
    // steps. The SRAM clock phase drifts from trial to trial.
    $display("%0.3f us phase reset at a write: core resets in the cycle after an update is written", $realtime / 1000.0);
    set_low = SETS - 8; set_high = SETS - 1; same_set = 1'b0;
    gap_low = 7; gap_high = 12;
    for (int trial = 0; trial < 24; trial++) begin
      int      lane, steps_back, refused_delta;
      longint  missing_mark, missing_delta;
      real     delay;
      realtime write_time;

      lane  = trial % 2;
      delay = 0.5 + 0.9 * (trial / 2);
      mark_lost();
      missing_mark = loose_missing();
      steps_back   = total_steps_back;
      traffic_on   = 1'b1;
      #(1000.0 + 37.0 * trial);
      @(posedge clk_core iff (cnt_valid[lane] && dut.write_ready[lane]));
      write_time = $realtime;
      #(delay);
      core_hold = 1'b1;
      #1000;
      core_hold = 1'b0;
      #2000;
      drain();
      missing_delta = loose_missing() - missing_mark;
      refused_delta = lost_seen - lost_total_mark;
      check(longint'(int'(lost_updates) - lost_mark) == missing_delta + refused_delta,
            $sformatf("reset at a write, trial %0d: the count rises by the updates lost", trial),
            $sformatf("lane %0d, reset %0.1f ns after the write, count +%0d, %0d missing from the SRAM, %0d refused",
                      lane, delay, int'(lost_updates) - lost_mark, missing_delta,
                      refused_delta));
      check(total_steps_back == steps_back,
            $sformatf("reset at a write, trial %0d: the loss total never steps back", trial),
            $sformatf("%0d steps back", total_steps_back - steps_back));
      $display("%0.3f us reset at a write, trial %0d: lane %0d, reset %0.1f ns after the write at %0.3f us, count +%0d, %0d missing, %0d refused",
               $realtime / 1000.0, trial, lane, delay, write_time / 1000.0, int'(lost_updates) - lost_mark,
               missing_delta, refused_delta);
    end
    check_memory("reset at a write");

    // Every word of a set carried past 2^36 by single and merged updates
    $display("%0.3f us phase wrap: hot sets started just below 2^36, both lanes on them", $realtime / 1000.0);
    mark_lost();
    for (int index = 0; index < HOT_SETS; index++) begin
      longint below [3];
      below[0] = 1 + index;
      below[1] = 1 + 2000 * index;
      below[2] = 1 + 3000 * index;
      preset_wrap(index, below);
    end
    set_low = 0; set_high = HOT_SETS - 1; same_set = 1'b1;
    gap_low = 7; gap_high = 12;
    traffic_on = 1'b1;
    #20000;
    drain();
    check_lost(0, 0, "wrap: no update lost");
    for (int index = 0; index < HOT_SETS; index++)
      check_wrap_memory(index, "wrap: every word equals its start plus its updates modulo 2^36");
    for (int index = 0; index < HOT_SETS; index++) begin
      command(index, 1'b0, status, words, sent);
      check(status[2:0] == 3'b010, "wrap: read done", $sformatf("status %h", status));
      check(words[0] < wrap_start[index][0] && words[1] < wrap_start[index][1] && words[2] < wrap_start[index][2],
            "wrap: every word read back has wrapped", $sformatf("set %0d reads %0d %0d %0d", set_number[index],
                                                                words[0], words[1], words[2]));
      check_wrap_result(index, 1'b0, words, $realtime, "wrap: read after the wrap returns the wrapped set");
    end
    $display("%0.3f us wrap: sets read back after the wrap", $realtime / 1000.0);

    // Read-and-clear racing updates across the wrap
    // Sets 0 to 2 are cleared before their words can wrap and sets 3 to 5
    // after, so the clear is seen on either side of 2^36.
    $display("%0.3f us phase wrap clear: read-and-clear of hot sets while updates carry them past 2^36", $realtime / 1000.0);
    mark_lost();
    for (int index = 0; index < HOT_SETS; index++) begin
      longint below [3];
      below[0] = 40 + 2 * index;
      below[1] = 40 * 4000 + 1000 * index;
      below[2] = 40 * 4300 + 1500 * index;
      preset_wrap(index, below);
    end
    set_low = 0; set_high = HOT_SETS - 1; same_set = 1'b1;
    gap_low = 7; gap_high = 21;
    traffic_on = 1'b1;
    for (int index = 0; index < HOT_SETS; index++) begin
      longint start;
      bit     late;
      late  = index >= 3;
      start = wrap_start[index][0];
      if (index == 3) #30000;
      command(index, 1'b1, status, words, sent);
      check(status[2:0] == 3'b010, "wrap clear: command done", $sformatf("status %h", status));
      check(late ? words[0] < start : words[0] >= start, late ? "wrap clear: a late clear finds the set wrapped" :
                                                                "wrap clear: an early clear finds the set below 2^36",
            $sformatf("set %0d packets %0d, start %0d", set_number[index], words[0], start));
      check_wrap_result(index, 1'b1, words, sent - 2000.0, "wrap clear: read-and-clear returns the start plus a prefix");
    end
    #5000;
    drain();
    check_lost(0, 0, "wrap clear: no update lost");
    for (int index = 0; index < HOT_SETS; index++)
      check_wrap_memory(index, "wrap clear: every set holds the updates after its clear");
    $display("%0.3f us wrap: %0d passed, %0d failed so far", $realtime / 1000.0, passed, failed);

    // Cases reached
    for (int slot = 0; slot < 8; slot++) begin
      if (slot > 1)
        check(merge_read_at[slot] > 0, $sformatf("cover: merge into the reading job in slot %0d", slot));
      if (slot < 5)
        check(merge_write_at[slot] > 0, $sformatf("cover: merge into the writing job in slot %0d", slot));
      else
        check(merge_write_at[slot] == 0, $sformatf("no merge into the writing job in write slot %0d", slot));
    end
    check(capture_merges > 0, "cover: merge in the cycle its word is captured");
    check(host_waits > 0, "cover: host command waits for its set to be written");
    begin
      string reading = "", writing = "";
      for (int slot = 0; slot < 8; slot++) begin
        reading = {reading, $sformatf(" %0d", merge_read_at[slot])};
        writing = {writing, $sformatf(" %0d", merge_write_at[slot])};
      end
      $display("merges by slot 0 to 7, reading job:%s, writing job:%s", reading, writing);
      $display("%0d merges at capture, %0d host waits", capture_merges, host_waits);
    end

    // Final words
    check(contention == 0, "no bus contention at the SRAM", $sformatf("%0d edges", contention));
    check(fourth_word == 0, "no access to the fourth word of a set", $sformatf("%0d accesses", fourth_word));
    check(board.sram.misuse == 0, "sram_adv_n held high", $sformatf("%0d accesses", board.sram.misuse));
    check(release_split == 0, "the 36 data release registers agree", $sformatf("%0d cycles apart", release_split));
    $display("sram unit: %0d offered, %0d taken, %0d lost, %0d commands, %0d SRAM reads, %0d writes",
             offered, taken, lost_seen, commands, board.sram.reads, board.sram.writes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
