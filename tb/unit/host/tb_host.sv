// Host port, register file and clock sequencer testbench

`timescale 1ns/1ps

module tb_host;

  // Reference and ingress clocks with settable offsets
  logic clk_ref = 1'b0, clk_ingress = 1'b0, clk_egress = 1'b0;
  real  ref_half = 20.0, ingress_half = 3.3333333;
  bit   ingress_run = 1'b1;

  always #(ref_half) clk_ref = !clk_ref;
  always #3.3333 clk_egress = !clk_egress;

  always begin
    if (ingress_run) begin #(ingress_half) clk_ingress = !clk_ingress; end
    else #1.0;
  end

  // Design under test
  logic        clk_core, clk_sram, clk_sram_capture, clk_egress_edge;
  logic [3:0]  soft_reset;
  logic        ingress_locked = 1'b0;
  logic        rst_ref, rst_qspi, rst_core, rst_sram, rst_egress, rst_ingress, gear_rst, gear_stop, egress_gear_rst, egress_gear_stop, egress_quiesce;
  logic        core_lock, sram_lock, egress_lock, ingress_present, ingress_locked_ref;
  logic        core_in_reset, egress_in_reset, ingress_in_reset, sram_in_reset, link_lost;

  clock_reset clocks (.*);

  logic        qspi_sck = 1'b0, qspi_cs_n;

  // Raise chip select after time zero, so that its edge clears the port
  initial #1 qspi_cs_n = 1'b1;
  logic [3:0]  master_io = 4'h0, slave_io, io_in;
  logic        master_oe = 1'b0, slave_oe;
  logic [3:0]  slave_release;
  logic        request, request_write;
  logic [15:0] request_address;
  logic [31:0] request_data, read_data;

  assign slave_oe = slave_release != 4'hf;
  assign io_in    = master_oe ? master_io : slave_oe ? slave_io : 4'hz;

  qspi_slave port (
    .qspi_sck, .qspi_cs_n, .rst_qspi, .io_in, .io_out(slave_io), .io_release(slave_release),
    .request, .request_write, .request_address, .request_data, .read_data
  );

  logic              scrub_enable, scrub_enable_core;
  logic [6:0]        ingress_delay;
  logic              commit_go, commit_done, core_held, counts_valid, host_irq_n;
  logic [11:0]       commit_pointer;
  logic [511:0]      commit_data;
  logic [18:0]       commit_inject;
  logic [9:0][31:0]  counts;

  logic              counter_go, counter_clear, counter_done = 1'b0;
  logic [17:0]       counter_set;
  logic [2:0][35:0]  counter_result = '0;
  wire               counter_held = sram_in_reset;
  logic [9:0]        header_max = 10'd444;
  logic              limit_go, limit_done, limit_settled, header_over_ref;
  logic [9:0]        limit_sent;

  reg_file registers (
    .id_variant(8'd1), .id_depth(8'd6), .header_max,
    .clk_ref, .rst_ref, .request, .request_write, .request_address, .request_data, .read_data,
    .soft_reset, .scrub_enable, .ingress_delay,
    .core_lock, .sram_lock, .egress_lock, .ingress_present, .ingress_locked(ingress_locked_ref),
    .core_in_reset, .egress_in_reset, .ingress_in_reset, .sram_in_reset, .link_lost,
    .egress_fc(1'b0), .ingress_fc(1'b1),
    .commit_go, .commit_pointer, .commit_data, .commit_inject, .commit_done, .core_held,
    .counter_go, .counter_set, .counter_clear, .counter_done, .counter_held, .counter_result,
    .counts_valid, .counts, .limit_go, .limit_sent, .limit_done, .limit_settled, .header_over(header_over_ref), .host_irq_n
  );

  // Answer counter commands a few reference cycles after each go

  always @(posedge clk_ref)
    if (counter_go) begin
      repeat (4) @(posedge clk_ref);
      counter_result <= {36'h9_0000_0003, 36'h4_0000_0002, 36'h1_0000_0000 | 36'(counter_set)};
      counter_done   <= 1'b1;
      @(posedge clk_ref);
      counter_done   <= 1'b0;
    end

  logic              table_valid, table_ready = 1'b0, table_done = 1'b0;
  logic [11:0]       table_pointer;
  logic [511:0]      table_data;
  logic [18:0]       table_inject;
  logic [2:0]        drop_valid = '0;
  logic [2:0][2:0]   drop_cause = '0;
  logic              ecc_corrected = 1'b0, ecc_uncorrectable = 1'b0, scrub_corrected = 1'b0;
  logic [9:0]        header_limit, limit_in_effect;
  logic              header_over = 1'b0;
  bit                engine_empty = 1'b0;

  // Dispatcher stand-in, which puts the requested limit in effect only
  // while the engine is empty and returns to H_max in a core reset
  always @(posedge clk_core)
    if (rst_core)          limit_in_effect <= header_max;
    else if (engine_empty) limit_in_effect <= header_limit;

  // Count the core cycles in which a watched limit is in effect
  logic [9:0] limit_watched = 10'd0;
  int         limit_watched_seen = 0;

  always @(posedge clk_core)
    if (limit_watched != 10'd0 && limit_in_effect == limit_watched) limit_watched_seen++;

  host_bridge bridge (
    .clk_ref, .rst_ref, .clk_core, .rst_core,
    .commit_go, .commit_pointer, .commit_data, .commit_inject, .commit_done, .core_held,
    .counts_valid, .counts, .scrub_enable, .scrub_enable_core,
    .limit_go, .limit_value(limit_sent), .limit_done, .limit_settled_ref(limit_settled), .header_over_ref,
    .header_max, .header_limit, .limit_in_effect, .header_over,
    .table_valid, .table_ready, .table_pointer, .table_data, .table_inject, .table_done,
    .drop_valid, .drop_cause, .ecc_corrected, .ecc_uncorrectable, .scrub_corrected
  );

  // Bookkeeping
  int errors = 0, passed = 0, failed = 0, test_errors;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("  FAIL at %0t: %s", $time, what);
  endtask

  task automatic begin_test(input string what);
    test_errors = errors;
    $display("host: %s", what);
  endtask

  task automatic end_test(input string what);
    if (errors == test_errors) begin passed++; $display("host: pass  %s", what); end
    else begin failed++; $display("host: FAIL  %s", what); end
  endtask

  // Receiver lock model, 100 word clocks after the ingress reset ends
  int lock_count = 0;

  always @(posedge clk_ingress or posedge rst_ingress)
    if (rst_ingress) begin
      lock_count     <= 0;
      ingress_locked <= 1'b0;
    end else if (lock_count < 100) lock_count <= lock_count + 1;
    else ingress_locked <= 1'b1;

  // Table write port model in the core, recording every entry written
  logic [11:0]  written_pointer [$];
  logic [511:0] written_data [$];
  logic [575:0] written_flip [$];

  // Flipped code bits of the injection on the table port, as the table
  // write sequencer decodes them word by word
  function automatic logic [575:0] flip_mask(input logic [18:0] inject);
    logic [575:0] mask = '0;
    if (inject[0]) begin
      if (inject[10:4] < 7'd72) mask[72 * int'(inject[3:1]) + int'(inject[10:4])] = 1'b1;
      if (inject[11] && inject[18:12] < 7'd72) mask[72 * int'(inject[3:1]) + int'(inject[18:12])] = 1'b1;
    end
    return mask;
  endfunction
  int     done_delay = -1;
  bit     writing = 1'b0;

  always @(posedge clk_core) begin
    table_done <= 1'b0;
    if (table_valid && table_ready) begin
      written_pointer.push_back(table_pointer);
      written_data.push_back(table_data);
      written_flip.push_back(flip_mask(table_inject));
      done_delay = 3;
    end
    if (done_delay == 0) table_done <= 1'b1;
    if (done_delay >= 0) done_delay--;
    table_ready <= $urandom_range(1);
  end

  // Held data must not move while the other side samples it
  // The read holding register is loaded by the QSPI port on the falling
  // edge of clock 18, and the request fields by the register file when it
  // takes the toggle. Both must have been stable for one reference cycle.
  realtime read_data_changed = 0, request_changed = 0, commit_changed = 0;
  int      hold_checks = 0;

  always @(read_data) read_data_changed = $realtime;
  always @(request_address or request_data or request_write) request_changed = $realtime;
  always @(commit_data or commit_inject or commit_pointer) commit_changed = $realtime;

  always @(negedge qspi_sck)
    if (!qspi_cs_n && port.clocks == 5'd18 && port.opcode == 8'h0B) begin
      hold_checks++;
      if ($realtime - read_data_changed < 40.0)
        fail($sformatf("read holding register changed %0.1f ns before the QSPI port loaded it",
                       $realtime - read_data_changed));
    end

  always @(posedge clk_ref)
    if (registers.take) begin
      hold_checks++;
      if ($realtime - request_changed < 40.0) fail("request fields changed less than a cycle before they were taken");
    end

  // The table write fields must be complete before the request toggles
  realtime commit_toggled = 0;
  bit      commit_fields_late = 1'b0;

  always @(bridge.write_request) begin
    commit_toggled = $realtime;
    commit_fields_late = 1'b0;
  end

  always @(commit_data or commit_inject or commit_pointer)
    if (bridge.write_answer != bridge.write_request) commit_fields_late = 1'b1;

  always @(posedge clk_core)
    if (table_valid && table_ready) begin
      hold_checks++;
      if (commit_fields_late || commit_changed >= commit_toggled)
        fail("table write fields changed after the request toggled");
    end

  always @(posedge clk_ref)
    if (master_oe && slave_oe) fail("QSPI data lines driven by both sides");

  // QSPI master, mode 0 at 50 MHz
  task automatic qspi_clock(input logic [3:0] nibble, input bit drive);
    master_io = nibble;
    master_oe = drive;
    #10 qspi_sck = 1'b1;
    #10 qspi_sck = 1'b0;
  endtask

  task automatic qspi_write(input logic [15:0] address, input logic [31:0] data);
    qspi_cs_n = 1'b0;
    #10;
    for (int i = 1; i >= 0; i--)  qspi_clock(8'h02 >> (4 * i), 1'b1);
    for (int i = 3; i >= 0; i--)  qspi_clock(address >> (4 * i), 1'b1);
    for (int i = 7; i >= 0; i--)  qspi_clock(data >> (4 * i), 1'b1);
    #10 qspi_cs_n = 1'b1;
    master_oe = 1'b0;
    #240;
  endtask

  task automatic qspi_read(input logic [15:0] address, output logic [31:0] data);
    qspi_cs_n = 1'b0;
    #10;
    for (int i = 1; i >= 0; i--)  qspi_clock(8'h0B >> (4 * i), 1'b1);
    for (int i = 3; i >= 0; i--)  qspi_clock(address >> (4 * i), 1'b1);
    for (int i = 0; i < 12; i++)  qspi_clock(4'h0, 1'b0);
    data = '0;
    for (int i = 0; i < 8; i++) begin
      #10 qspi_sck = 1'b1;
      data = {data[27:0], io_in};
      #10 qspi_sck = 1'b0;
    end
    #10 qspi_cs_n = 1'b1;
    #240;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    qspi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // Stage one entry and commit it
  function automatic logic [511:0] entry_bytes(input int seed);
    logic [511:0] entry;
    for (int b = 0; b < 64; b++) entry[8*b +: 8] = 8'(seed * 7 + b * 13);
    return entry;
  endfunction

  // Bits 25:16 must give the limit in effect whenever bit 31 reads 0
  task automatic limit_consistent(input string what);
    logic [31:0] value;
    qspi_read(16'h0006, value);
    if (value[31] === 1'b0 && value[25:16] !== limit_in_effect)
      fail($sformatf("%s: HEADER_LIMIT reads %0d in effect and not pending, the core has %0d", what,
                     value[25:16], limit_in_effect));
  endtask

  task automatic stage(input logic [511:0] entry);
    for (int n = 0; n < 16; n++)
      qspi_write(16'h0010 + 16'(n), {entry[8*(4*n) +: 8], entry[8*(4*n+1) +: 8], entry[8*(4*n+2) +: 8], entry[8*(4*n+3) +: 8]});
  endtask

  task automatic commit_and_poll(input logic [11:0] pointer, output logic [31:0] status);
    qspi_write(16'h0020, {1'b1, 19'd0, pointer});
    repeat (10) begin
      qspi_read(16'h0020, status);
      if (status[28] || status[29]) break;
    end
  endtask

  task automatic clear_written();
    written_pointer.delete();
    written_data.delete();
    written_flip.delete();
  endtask

  task automatic check_entry(input logic [11:0] pointer, input logic [511:0] data, input logic [575:0] flip,
                             input string what);
    logic [11:0]  got_pointer;
    logic [511:0] got_data;
    logic [575:0] got_flip;
    if (written_pointer.size() != 1) begin
      fail($sformatf("%s: %0d entries written, expected 1", what, written_pointer.size()));
      clear_written();
      return;
    end
    got_pointer = written_pointer.pop_front();
    got_data    = written_data.pop_front();
    got_flip    = written_flip.pop_front();
    if (got_pointer !== pointer) fail($sformatf("%s: pointer %h, expected %h", what, got_pointer, pointer));
    if (got_data !== data)       fail($sformatf("%s: data differs, byte 0 %h expected %h", what, got_data[7:0], data[7:0]));
    if (got_flip !== flip)       fail($sformatf("%s: flip mask differs", what));
  endtask

  // Core events
  task automatic core_events(input int drops, input logic [2:0] cause, input int corrections);
    for (int i = 0; i < drops || i < corrections; i++) begin
      @(posedge clk_core);
      drop_valid    <= {1'b0, i < drops, i < drops};
      drop_cause    <= {3'd0, cause, cause};
      ecc_corrected <= i < corrections;
    end
    @(posedge clk_core);
    drop_valid    <= '0;
    ecc_corrected <= 1'b0;
  endtask

  // Ingress clock loss at one offset
  task automatic clock_loss(input real ppm);
    realtime stopped, lost, restarted;
    logic [31:0] retrains_before, retrains_after;
    ingress_half = 3.3333333 * (1.0 + ppm * 1.0e-6);
    wait (rst_ingress == 1'b0 && ingress_locked_ref);
    qspi_read(16'h0039, retrains_before);
    // Run for 20 us and watch for a false loss
    fork
      begin : watch
        forever @(negedge ingress_present) fail($sformatf("false clock loss at %0.0f ppm", ppm));
      end
      #20000;
    join_any
    disable watch;
    // Stop at an arbitrary phase and time the detection
    #($urandom_range(7000) / 1000.0);
    ingress_run = 1'b0;
    stopped = $realtime;
    fork
      begin : timeout
        #2000 fail($sformatf("clock loss not seen within 2 us at %0.0f ppm", ppm));
      end
      @(negedge ingress_present);
    join_any
    disable timeout;
    lost = $realtime;
    $display("host:   %+0.0f ppm, loss seen %0.1f ns after the clock stopped", ppm, lost - stopped);
    if (lost - stopped > 480.0) fail($sformatf("loss seen after %0.1f ns, bound 480 ns", lost - stopped));
    if (lost - stopped < 280.0) fail($sformatf("loss seen after only %0.1f ns", lost - stopped));
    #200;
    if (!rst_ingress) fail("ingress domain not in reset after clock loss");
    // Restart and expect a gearing restart, release and lock
    #($urandom_range(3000));
    ingress_run = 1'b1;
    restarted = $realtime;
    fork
      begin : relock
        #20000 fail($sformatf("no relock 20 us after the clock returned at %0.0f ppm", ppm));
      end
      begin
        @(posedge gear_rst);
        wait (!rst_ingress && ingress_locked_ref);
      end
    join_any
    disable relock;
    $display("host:   %+0.0f ppm, relocked %0.1f ns after the clock returned", ppm, $realtime - restarted);
    qspi_read(16'h0039, retrains_after);
    if (host_irq_n !== 1'b1) fail("host_irq_n asserted for a link loss that IRQ_MASK disables");
    if (retrains_after != retrains_before + 1)
      fail($sformatf("RETRAINS went from %0d to %0d", retrains_before, retrains_after));
  endtask

  // Sequence of tests
  initial begin
    logic [31:0] value, status;
    logic [511:0] entry;
    logic [575:0] flip;
    realtime edge_time, period;

    $timeformat(-9, 1, " ns", 12);
    $display("host: start");
    fork
      begin
        #20ms;
        $display("host: time-out");
        failed++;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    join_none

    begin_test("PLL frequencies, lock and domain resets after power-up");
    wait (core_lock && sram_lock && egress_lock);
    @(posedge clk_core) edge_time = $realtime;
    @(posedge clk_core) period = $realtime - edge_time;
    if (period < 11.09 || period > 11.13) fail($sformatf("core clock period %0.3f ns", period));
    @(posedge clk_sram) edge_time = $realtime;
    @(posedge clk_sram) period = $realtime - edge_time;
    if (period < 7.49 || period > 7.51) fail($sformatf("SRAM clock period %0.3f ns", period));
    @(posedge clk_sram_capture) period = $realtime - edge_time;
    if (period - 7.5 < 1.85 || period - 7.5 > 1.90) fail($sformatf("SRAM capture lag %0.3f ns", period - 7.5));
    @(posedge clk_egress_edge) edge_time = $realtime;
    @(posedge clk_egress_edge) period = $realtime - edge_time;
    if (period < 3.32 || period > 3.35) fail($sformatf("egress edge clock period %0.3f ns", period));
    wait (!rst_core && !rst_sram && !rst_egress);
    wait (!rst_ingress && ingress_locked_ref);
    #1000;
    end_test("PLL frequencies, lock and domain resets after power-up");

    begin_test("ID, STATUS and register write and read back");
    expect_read(16'h0000, 32'hFFFFFFFF, 32'hEC47_01_06, "ID");
    expect_read(16'h0002, 32'h000007FF, 32'h0000041F, "STATUS after power-up");
    expect_read(16'h0001, 32'hFFFFFFFF, 32'h00000100, "CONTROL reset value");
    qspi_write(16'h0004, 32'h0000000A);
    expect_read(16'h0004, 32'hFFFFFFFF, 32'h0000000A, "IRQ_MASK");
    qspi_write(16'h0005, 32'h0000005D);
    expect_read(16'h0005, 32'hFFFFFFFF, 32'h0000005D, "INGRESS_DELAY");
    if (ingress_delay != 7'h5D) fail("INGRESS_DELAY not at the output");
    qspi_write(16'h001F, 32'hA5C3_1234);
    expect_read(16'h001F, 32'hFFFFFFFF, 32'hA5C3_1234, "TABLE_DATA15");
    expect_read(16'h0123, 32'hFFFFFFFF, 32'h0, "unmapped address");
    end_test("ID, STATUS and register write and read back");

    begin_test("stage and commit table entries, core port contents");
    for (int k = 0; k < 3; k++) begin
      entry = entry_bytes(k + 1);
      stage(entry);
      commit_and_poll(12'(k * 517 + 3), status);
      if (status[31:28] != 4'b0001 || status[11:0] != 12'(k * 517 + 3))
        fail($sformatf("commit %0d status %h", k, status));
      check_entry(12'(k * 517 + 3), entry, '0, $sformatf("commit %0d", k));
    end
    end_test("stage and commit table entries, core port contents");

    begin_test("TABLE_INJECT flips the named bits of the next commit only");
    entry = entry_bytes(9);
    stage(entry);
    qspi_write(16'h0021, {13'd0, 7'd70, 1'b1, 7'd5, 3'd3, 1'b1});
    commit_and_poll(12'h2A5, status);
    flip = '0;
    flip[72 * 3 + 5]  = 1'b1;
    flip[72 * 3 + 70] = 1'b1;
    check_entry(12'h2A5, entry, flip, "injected commit");
    expect_read(16'h0021, 32'h1, 32'h0, "TABLE_INJECT enable after commit");
    commit_and_poll(12'h2A6, status);
    check_entry(12'h2A6, entry, '0, "commit after injection");
    end_test("TABLE_INJECT flips the named bits of the next commit only");

    begin_test("commit while the core is in reset is refused with not ready");
    qspi_write(16'h0001, 32'h00000101);
    #400;
    expect_read(16'h0002, 32'h00000020, 32'h00000020, "STATUS core in reset");
    commit_and_poll(12'h011, status);
    if (status[30:28] != 3'b010) fail($sformatf("commit in core reset reads %h", status));
    #2000;
    if (written_pointer.size() != 0) fail("entry written while the core was in reset");
    clear_written();
    qspi_write(16'h0001, 32'h00000100);
    #600;
    // First access after the core reset ends
    commit_and_poll(12'h011, status);
    if (status[30:28] != 3'b001) fail($sformatf("commit after core reset reads %h", status));
    check_entry(12'h011, entry, '0, "commit after core reset");
    end_test("commit while the core is in reset is refused with not ready");

    begin_test("event counters, EVENTS and host_irq_n");
    core_events(5, 3'd2, 7);
    core_events(3, 3'd5, 0);
    #1000;
    expect_read(16'h0032, 32'hFFFFFFFF, 32'd10, "DROP_COUNT2");
    expect_read(16'h0035, 32'hFFFFFFFF, 32'd6, "DROP_COUNT5");
    expect_read(16'h0038, 32'hFFFFFFFF, 32'd7, "ECC_CORRECTED");
    expect_read(16'h0003, 32'h0000000E, 32'h0000000A, "EVENTS after drops and corrections");
    if (host_irq_n !== 1'b0) fail("host_irq_n not asserted for an enabled event");
    qspi_write(16'h0003, 32'h0000000F);
    #100;
    if (host_irq_n !== 1'b1) fail("host_irq_n still asserted after EVENTS cleared");
    // A core reset keeps every count
    qspi_write(16'h0001, 32'h00000101);
    #500;
    qspi_write(16'h0001, 32'h00000100);
    #600;
    core_events(1, 3'd2, 0);
    #1000;
    expect_read(16'h0032, 32'hFFFFFFFF, 32'd12, "DROP_COUNT2 across a core reset");
    expect_read(16'h0038, 32'hFFFFFFFF, 32'd7, "ECC_CORRECTED across a core reset");
    end_test("event counters, EVENTS and host_irq_n");

    begin_test("HEADER_LIMIT takes effect when the engine is empty and again after a core reset");
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b0, 5'd0, 10'd444, 6'd0, 10'd444}, "HEADER_LIMIT after power-up");
    if (header_limit !== 10'd444) fail($sformatf("core sees limit %0d after power-up, expected 444", header_limit));
    qspi_write(16'h0006, 32'd38);
    #3000;
    if (header_limit !== 10'd38) fail($sformatf("core sees limit %0d after the write, expected 38", header_limit));
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b1, 5'd0, 10'd444, 6'd0, 10'd38}, "HEADER_LIMIT pending while busy");
    engine_empty = 1'b1;
    #1000;
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b0, 5'd0, 10'd38, 6'd0, 10'd38}, "HEADER_LIMIT in effect once empty");
    engine_empty = 1'b0;
    qspi_write(16'h0001, 32'h00000101);
    #500;
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b1, 5'd0, 10'd444, 6'd0, 10'd38}, "HEADER_LIMIT in a core reset");
    qspi_write(16'h0001, 32'h00000100);
    #3000;
    if (header_limit !== 10'd38) fail($sformatf("core sees limit %0d after the core reset, expected 38",
                                                 header_limit));
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b1, 5'd0, 10'd444, 6'd0, 10'd38}, "HEADER_LIMIT pending after the reset");
    engine_empty = 1'b1;
    #1000;
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b0, 5'd0, 10'd38, 6'd0, 10'd38}, "HEADER_LIMIT in effect after the reset");
    qspi_write(16'h0006, 32'd444);
    #1000;
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b0, 5'd0, 10'd444, 6'd0, 10'd444}, "HEADER_LIMIT back to H_max");
    engine_empty = 1'b0;
    end_test("HEADER_LIMIT takes effect when the engine is empty and again after a core reset");

    begin_test("HEADER_LIMIT written in a core reset is the limit put in effect after it");
    engine_empty = 1'b1;
    qspi_write(16'h0006, 32'd38);
    #1000;
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b0, 5'd0, 10'd38, 6'd0, 10'd38}, "38 in effect before the reset");
    engine_empty = 1'b0;
    qspi_write(16'h0001, 32'h00000101);
    #500;
    qspi_write(16'h0006, 32'd444);
    qspi_write(16'h0001, 32'h00000100);
    #3000;
    limit_consistent("after the reset, engine busy");
    engine_empty = 1'b1;
    #1000;
    if (limit_in_effect !== 10'd444)
      fail($sformatf("limit %0d put in effect after the reset, expected the written 444", limit_in_effect));
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b0, 5'd0, 10'd444, 6'd0, 10'd444}, "444 in effect after the reset");
    limit_consistent("after the reset, engine empty");
    end_test("HEADER_LIMIT written in a core reset is the limit put in effect after it");

    begin_test("HEADER_LIMIT written again replaces a pending value, which never takes effect");
    engine_empty = 1'b1;
    qspi_write(16'h0006, 32'd74);
    #3000;
    qspi_write(16'h0006, 32'd444);
    #3000;
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b0, 5'd0, 10'd444, 6'd0, 10'd444}, "444 in effect at the start");
    if (limit_in_effect !== 10'd444) fail($sformatf("limit %0d in effect at the start, expected 444", limit_in_effect));
    engine_empty = 1'b0;
    limit_watched = 10'd38;
    limit_watched_seen = 0;
    qspi_write(16'h0006, 32'd38);
    #3000;
    if (header_limit !== 10'd38) fail($sformatf("core sees limit %0d after the write, expected 38", header_limit));
    fork
      begin
        realtime taken;
        wait (registers.limit_written == 10'd444);
        taken = $realtime;
        wait (header_limit == 10'd444);
        $display("host:   444 reached the core %0.1f ns after the register file took the write", $realtime - taken);
      end
    join_none
    qspi_write(16'h0006, 32'd444);
    #3000;
    if (header_limit !== 10'd444)
      fail($sformatf("core sees limit %0d after 444 replaced 38, expected 444", header_limit));
    limit_consistent("38 replaced, engine busy");
    engine_empty = 1'b1;
    #1000;
    if (limit_watched_seen != 0)
      fail($sformatf("the replaced limit 38 was in effect for %0d core cycles", limit_watched_seen));
    expect_read(16'h0006, 32'hFFFFFFFF, {1'b0, 5'd0, 10'd444, 6'd0, 10'd444}, "444 in effect, 38 never");
    limit_watched = 10'd0;
    end_test("HEADER_LIMIT written again replaces a pending value, which never takes effect");

    begin_test("header over limit events close together each set EVENTS bit 4");
    for (int gap = 1; gap <= 4; gap++) begin
      qspi_write(16'h0003, 32'h00000010);
      expect_read(16'h0003, 32'h10, 32'h0, "EVENTS bit 4 clear");
      @(posedge clk_core) header_over <= 1'b1;
      @(posedge clk_core) header_over <= 1'b0;
      repeat (gap) @(posedge clk_core);
      header_over <= 1'b1;
      @(posedge clk_core) header_over <= 1'b0;
      #1000;
      expect_read(16'h0003, 32'h10, 32'h10, $sformatf("EVENTS bit 4 after two events %0d cycles apart", gap + 1));
      // A lone event right after the clear
      qspi_write(16'h0003, 32'h00000010);
      @(posedge clk_core) header_over <= 1'b1;
      @(posedge clk_core) header_over <= 1'b0;
      #1000;
      expect_read(16'h0003, 32'h10, 32'h10, "EVENTS bit 4 after a lone event");
    end
    end_test("header over limit events close together each set EVENTS bit 4");

    begin_test("COUNTER_INDEX go completes and returns the six counter words");
    qspi_write(16'h0040, 32'h8000_0123);
    expect_read(16'h0041, 32'h7, 32'h2, "COUNTER_STATUS");
    expect_read(16'h0042, 32'hF, 32'h1, "COUNTER_DATA packets high");
    expect_read(16'h0043, 32'hFFFFFFFF, 32'h0000_0123, "COUNTER_DATA packets low");
    expect_read(16'h0045, 32'hFFFFFFFF, 32'h0000_0002, "COUNTER_DATA ingress bytes low");
    expect_read(16'h0046, 32'hF, 32'h9, "COUNTER_DATA egress bytes high");
    end_test("COUNTER_INDEX go completes and returns the six counter words");

    begin_test("ingress clock stopped and restarted at several offsets");
    qspi_write(16'h0003, 32'h0000000F);
    clock_loss(0.0);
    clock_loss(100.0);
    clock_loss(-100.0);
    clock_loss(300.0);
    clock_loss(-300.0);
    expect_read(16'h0003, 32'h1, 32'h1, "EVENTS link loss");
    end_test("ingress clock stopped and restarted at several offsets");

    begin_test("held data stayed stable whenever it was sampled");
    $display("host:   %0d samples of held data checked", hold_checks);
    if (hold_checks < 50) fail("too few held-data samples");
    end_test("held data stayed stable whenever it was sampled");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
