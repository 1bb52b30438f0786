// Dual-clock FIFO bench

`timescale 1ns/1ps

module async_fifo_bench #(
  parameter real   WR_NS = 6.667,
  parameter real   RD_NS = 11.111,
  parameter string NAME  = "fifo",
  parameter bit    READ_STAGE = 1'b0
) (
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int WIDTH = 24;

  // Drifting clocks that can be stopped
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  bit   wr_run = 1'b1, rd_run = 1'b1;
  real  wr_half = WR_NS / 2.0, rd_half = RD_NS / 2.0;

  always begin
    if (wr_run) begin #(wr_half) wr_clk = !wr_clk; end
    else #(WR_NS / 3.0);
  end

  always begin
    if (rd_run) begin #(rd_half) rd_clk = !rd_clk; end
    else #(RD_NS / 3.0);
  end

  // Walk both periods by up to 2000 ppm every 200 ns
  always begin
    #200;
    wr_half = wr_half * (1.0 + ($urandom_range(400) - 200.0) * 1.0e-6);
    rd_half = rd_half * (1.0 + ($urandom_range(400) - 200.0) * 1.0e-6);
    if (wr_half > WR_NS * 0.51 || wr_half < WR_NS * 0.49) wr_half = WR_NS / 2.0;
    if (rd_half > RD_NS * 0.51 || rd_half < RD_NS * 0.49) rd_half = RD_NS / 2.0;
  end

  // Domain resets
  logic wr_rst_async = 1'b1, rd_rst_async = 1'b1;
  logic wr_rst, rd_rst;

  reset_sync write_reset (.clk(wr_clk), .rst_async(wr_rst_async), .rst(wr_rst));
  reset_sync read_reset  (.clk(rd_clk), .rst_async(rd_rst_async), .rst(rd_rst));

  logic             wr_valid = 1'b0, rd_ready = 1'b0;
  logic [WIDTH-1:0] wr_data = '0, rd_data;
  logic             wr_ready, rd_valid, wr_held, rd_held;
  logic [4:0]       wr_used;

  async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(4), .READ_STAGE(READ_STAGE)) dut (.*);

  localparam int DEPTH = 16;

  int errors = 0;
  int write_percent = 80, read_percent = 80;
  bit checking = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("  %s: FAIL at %0t: %s", NAME, $time, what);
  endtask

  // Count each side's cycles since a reset of either side was last asserted
  int w_since_reset = 0, r_since_reset = 0;
  bit tail_check = 1'b0;

  always @(posedge wr_rst or posedge rd_rst) begin
    w_since_reset = 0;
    r_since_reset = 0;
  end

  // Writer, words carry {epoch, sequence}
  int  w_epoch = 0, w_seq = 0, w_words = 0, first_tries = 0, first_writes = 0;
  bit  w_bumped = 1'b0, w_prev_rst = 1'b1, w_prev_held = 1'b1;
  bit  single_write = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      w_seq++;
      w_words++;
      if (w_prev_held) first_writes++;
    end
    if (w_prev_rst && !wr_rst && wr_valid) first_tries++;
    if (checking && wr_held && wr_ready) fail("wr_ready high while held");
    if (checking && wr_rst && !wr_held) fail("writer in reset but not held");
    if (checking && ^{wr_ready, wr_held, wr_used} === 1'bx) fail($sformatf("unknown on write side %b %b %b", wr_ready, wr_held, wr_used));
    if (tail_check && wr_held && !w_prev_held && w_since_reset > 3)
      fail($sformatf("writer held again %0d cycles after the last reset began", w_since_reset));
    w_since_reset++;
    if (wr_held) begin
      if (!w_bumped) begin
        w_epoch++;
        w_seq = 0;
        w_bumped = 1'b1;
      end
    end else w_bumped = 1'b0;
    w_prev_rst = wr_rst;
    w_prev_held = wr_held;
    wr_data  <= {w_epoch[7:0], w_seq[15:0]};
    wr_valid <= single_write || $urandom_range(99) < write_percent;
    single_write = 1'b0;
  end

  // Reader, checks order and that a held period discards old words
  int r_epoch = -1, r_seq = -1, r_words = 0, r_last_epoch_seen = -1, first_reads = 0;
  bit r_fresh = 1'b1, r_prev_held = 1'b1;
  int r_other_rst_cycles = 0;
  int r_run = 0, r_run_best = 0;

  always @(posedge rd_clk) begin
    // Longest run of reads in consecutive cycles
    r_run = rd_valid && rd_ready ? r_run + 1 : 0;
    if (r_run > r_run_best) r_run_best = r_run;
    if (checking && rd_held && rd_valid) fail("rd_valid high while held");
    if (checking && ^{rd_valid, rd_held} === 1'bx) fail($sformatf("unknown on read side %b %b", rd_valid, rd_held));
    if (rd_valid && rd_ready) begin
      r_words++;
      if (^rd_data === 1'bx) fail("unknown read data");
      else if (r_fresh) begin
        if (rd_data[15:0] != 0 || int'(rd_data[23:16]) <= r_last_epoch_seen)
          fail($sformatf("after reset read %0d.%0d, expected a new epoch from word 0", rd_data[23:16], rd_data[15:0]));
        r_fresh = 1'b0;
      end else if (rd_data[23:16] != r_epoch[7:0] || rd_data[15:0] != r_seq[15:0] + 16'd1)
        fail($sformatf("read %0d.%0d after %0d.%0d", rd_data[23:16], rd_data[15:0], r_epoch, r_seq));
      r_epoch = rd_data[23:16];
      r_seq   = rd_data[15:0];
      if (r_epoch > r_last_epoch_seen) r_last_epoch_seen = r_epoch;
    end
    if (tail_check && rd_held && !r_prev_held && r_since_reset > 3)
      fail($sformatf("reader held again %0d cycles after the last reset began", r_since_reset));
    r_since_reset++;
    if (rd_held) r_fresh = 1'b1;
    if (r_prev_held && !rd_held && rd_ready) first_reads++;
    r_prev_held = rd_held;
    // The reader must be held within four of its cycles of the writer's reset
    r_other_rst_cycles = wr_rst ? r_other_rst_cycles + 1 : 0;
    if (checking && r_other_rst_cycles > 4 && !rd_held) fail("reader not held during writer reset");
    rd_ready <= $urandom_range(99) < read_percent;
  end

  // Writer must be held during a reader reset
  int w_other_rst_cycles = 0;
  always @(posedge wr_clk) begin
    w_other_rst_cycles = rd_rst ? w_other_rst_cycles + 1 : 0;
    if (checking && w_other_rst_cycles > 4 && !wr_held) fail("writer not held during reader reset");
  end

  // Scenario helpers
  int scenario_errors;

  task automatic begin_scenario(input string what);
    scenario_errors = errors;
    $display("  %s: %s", NAME, what);
  endtask

  task automatic end_scenario(input string what);
    if (errors == scenario_errors) begin
      passed++;
      $display("  %s: pass  %s", NAME, what);
    end else begin
      failed++;
      $display("  %s: FAIL  %s (%0d errors)", NAME, what, errors - scenario_errors);
    end
  endtask

  // Drain and check that the last written word arrived
  task automatic drain_check();
    int words_before;
    write_percent = 0;
    read_percent = 100;
    #(40 * (WR_NS + RD_NS));
    if (!wr_held && !rd_held && w_seq > 0 && (r_epoch != (w_epoch & 255) || r_seq != w_seq - 1))
      fail($sformatf("drain ended at %0d.%0d, writer at %0d.%0d", r_epoch, r_seq, w_epoch, w_seq));
    words_before = r_words;
    write_percent = 80;
    read_percent = 80;
    #(20 * (WR_NS + RD_NS));
    if (r_words == words_before) fail("no traffic after drain");
  endtask

  task automatic wait_wr(input int cycles);
    repeat (cycles) @(posedge wr_clk);
  endtask

  task automatic wait_rd(input int cycles);
    repeat (cycles) @(posedge rd_clk);
  endtask

  task automatic pulse_reset(input bit write_side);
    int width;
    width = $urandom_range(3);
    if (write_side) begin
      @(posedge wr_clk); #(WR_NS * 0.3);
      wr_rst_async = 1'b1; #(WR_NS * (width + 0.2)); wr_rst_async = 1'b0;
    end else begin
      @(posedge rd_clk); #(RD_NS * 0.3);
      rd_rst_async = 1'b1; #(RD_NS * (width + 0.2)); rd_rst_async = 1'b0;
    end
  endtask

  // Assert a side's reset again in the tail of the handshake that its last
  // reset started, after the request has fallen
  task automatic reset_in_tail(input bit write_side);
    int width;
    width = $urandom_range(2);
    if (write_side) begin
      wait (dut.write_reset.tail);
      #(WR_NS * (0.3 + $urandom_range(10) / 10.0));
      wr_rst_async = 1'b1; #(WR_NS * (width + 0.2)); wr_rst_async = 1'b0;
    end else begin
      wait (dut.read_reset.tail);
      #(RD_NS * (0.3 + $urandom_range(10) / 10.0));
      rd_rst_async = 1'b1; #(RD_NS * (width + 0.2)); rd_rst_async = 1'b0;
    end
  endtask

  initial begin
    int words_before;
    bit side;
    done = 1'b0;
    passed = 0;
    failed = 0;

    begin_scenario("power-up reset and traffic with drifting clocks");
    #(5 * (WR_NS + RD_NS));
    wr_rst_async = 1'b0;
    rd_rst_async = 1'b0;
    wait (!wr_held && !rd_held);
    checking = 1'b1;
    #5000;
    if (r_words < int'(2000.0 / (WR_NS > RD_NS ? WR_NS : RD_NS)))
      fail($sformatf("only %0d words read", r_words));
    drain_check();
    end_scenario("power-up reset and traffic with drifting clocks");

    begin_scenario("writer reset alone in mid-traffic, 12 times");
    write_percent = 100;
    repeat (12) begin
      wait_wr($urandom_range(40, 5));
      pulse_reset(1'b1);
    end
    drain_check();
    end_scenario("writer reset alone in mid-traffic, 12 times");

    begin_scenario("reader reset alone in mid-traffic, 12 times");
    read_percent = 100;
    repeat (12) begin
      wait_rd($urandom_range(40, 5));
      pulse_reset(1'b0);
    end
    drain_check();
    end_scenario("reader reset alone in mid-traffic, 12 times");

    begin_scenario("overlapping and back-to-back resets");
    repeat (8) begin
      wait_wr($urandom_range(30, 3));
      fork
        pulse_reset(1'b1);
        begin #($urandom_range(20) * 1.0); pulse_reset(1'b0); end
      join
      // New reset a few cycles after the last one ends
      wait (!wr_held && !rd_held);
      wait_wr($urandom_range(3));
      pulse_reset($urandom_range(1));
    end
    drain_check();
    end_scenario("overlapping and back-to-back resets");

    begin_scenario("reset asserted again in the tail of its handshake, 16 times");
    tail_check = 1'b1;
    repeat (16) begin
      side = 1'($urandom_range(1));
      wait_wr($urandom_range(30, 5));
      pulse_reset(side);
      reset_in_tail(side);
      wait (!wr_held && !rd_held);
    end
    tail_check = 1'b0;
    drain_check();
    end_scenario("reset asserted again in the tail of its handshake, 16 times");

    begin_scenario("writer clock stopped with writer reset, then restarted");
    repeat (3) begin
      wait_wr($urandom_range(20, 4));
      #(WR_NS * 0.37);
      wr_run = 1'b0;
      #320;
      wr_rst_async = 1'b1;
      wait_rd(6);
      if (!rd_held) fail("reader not held after writer reset with stopped clock");
      words_before = r_words;
      repeat (200) begin
        @(posedge rd_clk);
        if (!rd_held || rd_valid) fail("reader left held while writer clock stopped");
      end
      wr_run = 1'b1;
      wait_wr(10);
      wr_rst_async = 1'b0;
      #(60 * (WR_NS + RD_NS));
      if (rd_held || wr_held) fail("crossing still held after writer clock returned");
    end
    drain_check();
    end_scenario("writer clock stopped with writer reset, then restarted");

    begin_scenario("writer clock stopped without reset");
    wait_wr(7);
    wr_run = 1'b0;
    #3000;
    if (rd_valid) fail("reader sees words while writer clock stopped");
    wr_run = 1'b1;
    drain_check();
    end_scenario("writer clock stopped without reset");

    begin_scenario("reader clock stopped with reader reset, then restarted");
    repeat (3) begin
      wait_rd($urandom_range(20, 4));
      rd_run = 1'b0;
      #200;
      rd_rst_async = 1'b1;
      wait_wr(6);
      if (!wr_held) fail("writer not held after reader reset with stopped clock");
      repeat (200) begin
        @(posedge wr_clk);
        if (!wr_held || wr_ready) fail("writer left held while reader clock stopped");
      end
      rd_run = 1'b1;
      wait_rd(10);
      rd_rst_async = 1'b0;
      #(60 * (WR_NS + RD_NS));
      if (rd_held || wr_held) fail("crossing still held after reader clock returned");
    end
    drain_check();
    end_scenario("reader clock stopped with reader reset, then restarted");

    begin_scenario("full at DEPTH words with the reader stopped, then read back to back");
    repeat (3) begin
      read_percent = 0;
      write_percent = 100;
      wait_rd(4);
      #(3 * (DEPTH + 8) * (WR_NS + RD_NS));
      if (wr_ready || int'(wr_used) != DEPTH)
        fail($sformatf("full: wr_ready %b, wr_used %0d, expected 0 and %0d", wr_ready, wr_used, DEPTH));
      write_percent = 0;
      wait_wr(2);
      @(negedge rd_clk);
      r_run_best = 0;
      read_percent = 100;
      wait_rd(DEPTH + 6);
      if (r_run_best != DEPTH)
        fail($sformatf("back to back: %0d reads in a row, expected %0d", r_run_best, DEPTH));
      if (rd_valid) fail("rd_valid high after the last word");
      #(8 * (WR_NS + RD_NS));
      if (int'(wr_used) != 0) fail($sformatf("empty: wr_used %0d after the last read", wr_used));
    end
    drain_check();
    end_scenario("full at DEPTH words with the reader stopped, then read back to back");

    begin_scenario("one word into an empty FIFO");
    repeat (4) begin
      read_percent = 100;
      write_percent = 0;
      #(20 * (WR_NS + RD_NS));
      if (rd_valid) fail("rd_valid high while empty");
      words_before = r_words;
      @(negedge wr_clk);
      single_write = 1'b1;
      #(20 * (WR_NS + RD_NS));
      if (r_words != words_before + 1) fail($sformatf("%0d words read for one written", r_words - words_before));
      if (rd_valid) fail("rd_valid high after the only word");
    end
    drain_check();
    end_scenario("one word into an empty FIFO");

    begin_scenario("each side reset while the FIFO and its read stage are full");
    repeat (6) begin
      read_percent = 0;
      write_percent = 100;
      #(3 * (DEPTH + 8) * (WR_NS + RD_NS));
      if (wr_ready) fail("not full before the reset");
      pulse_reset($urandom_range(1));
      wait (!wr_held && !rd_held);
      read_percent = 100;
      #(3 * (DEPTH + 8) * (WR_NS + RD_NS));
    end
    drain_check();
    end_scenario("each side reset while the FIFO and its read stage are full");

    $display("  %s: %0d words written, %0d read", NAME, w_words, r_words);
    $display("  %s: first cycle after a reset: %0d writes tried as the reset ended, %0d writes taken and %0d reads tried as the hold ended",
             NAME, first_tries, first_writes, first_reads);
    if (first_tries == 0 || first_writes == 0 || first_reads == 0) begin
      failed++;
      $display("  %s: FAIL  no access in the first cycle after a reset", NAME);
    end else passed++;
    done = 1'b1;
  end

endmodule
