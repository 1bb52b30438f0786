// Credit driver testbench

`timescale 1ns / 1ps

module tb_credit;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic [4:0] grant_count = '0;
  logic       clear = 1'b0;
  logic       withdraw_request = 1'b1;
  logic       pause_request = 1'b0;
  logic       damage_request = 1'b0;
  logic       sof_spent = 1'b0;
  logic       empty_outside = 1'b0;
  logic       credit_available;
  logic       writeoff_valid;
  logic [3:0] writeoff_count;
  logic       writeoff_withdraw;
  logic       writeoff_taken = 1'b0;
  logic       lost_event;
  logic       ing_fc;

  credit_driver dut (
    .clk, .rst, .grant_count, .clear, .withdraw_request, .pause_request, .damage_request,
    .sof_spent, .empty_outside, .credit_available,
    .writeoff_valid, .writeoff_count, .writeoff_withdraw, .writeoff_taken,
    .lost_event, .ing_fc
  );

  always #3.333 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s (word %0d)", what, word);
    end
  endtask

  // Measure every high run and the low gap lost_before it at the pin
  longint word = 0;
  int     high_words = 0;
  int     low_words = 0;
  int     last_gap = 0;
  int     runs [$];
  int     gaps [$];
  int     pulses_seen = 0;
  int     bad_lengths = 0;
  int     bad_gaps = 0;
  int     lost_seen = 0;
  bit     armed = 1'b0;

  always @(posedge clk) begin
    word <= word + 1;
    if (lost_event) lost_seen++;
    if (ing_fc) begin
      if (high_words == 0) last_gap = low_words;
      high_words++;
      low_words = 0;
    end else begin
      if (high_words != 0 && armed) begin
        runs.push_back(high_words);
        gaps.push_back(last_gap);
        if (high_words == 2) pulses_seen++;
        if ((high_words >= 3 && high_words <= 5) || (high_words >= 32 && high_words <= 47) || high_words == 1) begin
          bad_lengths++;
          $display("  run of %0d words at word %0d", high_words, word);
        end
        if (last_gap < 2 && runs.size() > 1) begin
          bad_gaps++;
          $display("  gap of %0d words before a run at word %0d", last_gap, word);
        end
      end
      high_words = 0;
      low_words++;
    end
  end

  task automatic words(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for the pin to fall and return the words it stayed high, or 0
  // after 400 words
  task automatic wait_low(output int high_for);
    int start_runs;
    start_runs = runs.size();
    for (int waited = 0; waited < 400 && runs.size() == start_runs; waited++) @(posedge clk);
    high_for = runs.size() == start_runs ? 0 : runs[$];
  endtask

  // Wait until the pin has shown a given number of runs, for at most 400 words
  task automatic wait_runs(input int total);
    for (int waited = 0; waited < 400 && runs.size() < total; waited++) @(posedge clk);
  endtask

  task automatic set_grants(input int count);
    @(negedge clk);
    grant_count = {1'b1, 4'(count)};
  endtask

  // Report one IDLE_EMPTY word outside a frame
  task automatic idle_empty();
    @(negedge clk);
    empty_outside = 1'b1;
    @(negedge clk);
    empty_outside = 1'b0;
  endtask

  // Report one frame word that met eg_fc, with IDLE_EMPTY a given number of
  // words later when that is zero or more
  task automatic damage(input int empty_after = -1);
    for (int offset = 0; offset <= empty_after || offset == 0; offset++) begin
      @(negedge clk);
      damage_request = offset == 0;
      empty_outside  = offset == empty_after;
    end
    @(negedge clk);
    damage_request = 1'b0;
    empty_outside  = 1'b0;
  endtask

  // Hold eg_fc as a train of high and low words in the background
  bit fc_train = 1'b0;

  task automatic eg_fc_train(input int high, input int low);
    fc_train = 1'b1;
    fork
      while (fc_train) begin
        @(negedge clk);
        pause_request = 1'b1;
        repeat (high - 1) @(negedge clk);
        @(negedge clk);
        pause_request = 1'b0;
        repeat (low - 1) @(negedge clk);
      end
    join_none
  endtask

  task automatic spend();
    @(negedge clk);
    sof_spent = 1'b1;
    @(negedge clk);
    sof_spent = 1'b0;
  endtask

  // Take the pending write-off and return its fields
  task automatic take_writeoff(output bit seen, output int count, output bit withdraw);
    seen = writeoff_valid;
    count = writeoff_count;
    withdraw = writeoff_withdraw;
    if (writeoff_valid) begin
      @(negedge clk);
      writeoff_taken = 1'b1;
      @(negedge clk);
      writeoff_taken = 1'b0;
    end
  endtask

  int  length;
  int  first_run;
  int  lost_before;
  longint empty_from;
  bit  seen;
  int  count;
  bit  withdraw;

  initial begin
    $display("credit driver testbench");

    // Reset and out of lock, then lock
    words(4);
    check(ing_fc, "ing_fc high in reset");
    @(negedge clk);
    rst = 1'b0;
    armed = 1'b1;
    grant_count = {1'b1, 4'd0};
    words(100);
    check(ing_fc, "ing_fc held while out of lock");
    @(negedge clk);
    withdraw_request = 1'b0;
    wait_low(length);
    check(length >= 48, $sformatf("withdraw run of %0d words, at least 48", length));

    // Grants wait for a conclusive IDLE_EMPTY
    set_grants(3);
    words(40);
    check(pulses_seen == 0, "no pulse before a conclusive IDLE_EMPTY after reset");
    idle_empty();
    words(40);
    check(pulses_seen == 3, $sformatf("three pulses for three grants, saw %0d", pulses_seen));
    check(runs[$] == 2 && runs[$-1] == 2 && runs[$-2] == 2, "each credit pulse exactly 2 words");
    check(credit_available, "unused credits after the pulses");
    spend();
    spend();
    spend();
    words(2);
    check(!credit_available, "no unused credit after three SOFs");

    // Lose one pulse and write it off at a conclusive IDLE_EMPTY only
    set_grants(4);
    wait (ing_fc);
    idle_empty();
    check(!writeoff_valid, "no write-off from IDLE_EMPTY during a pulse");
    wait_low(length);
    check(length == 2, $sformatf("pulse of %0d words", length));
    idle_empty();
    words(3);
    check(!writeoff_valid, "no write-off from IDLE_EMPTY within 32 words of a pulse");
    words(30);
    lost_before = lost_seen;
    idle_empty();
    words(3);
    take_writeoff(seen, count, withdraw);
    check(seen && count == 1 && !withdraw, $sformatf("write-off of 1 lost credit (seen %0b, n %0d, withdraw %0b)",
                                                     seen, count, withdraw));
    words(4);
    check(lost_seen - lost_before == 1, $sformatf("one lost credit counted, saw %0d", lost_seen - lost_before));
    check(!credit_available, "no unused credit after the write-off");

    // Pauses of 1, 20 and 32 words
    @(negedge clk);
    pause_request = 1'b1;
    @(negedge clk);
    pause_request = 1'b0;
    wait_low(length);
    check(length == 6, $sformatf("one-word pause gives a 6-word run, saw %0d", length));
    words(10);
    @(negedge clk);
    pause_request = 1'b1;
    words(20);
    @(negedge clk);
    pause_request = 1'b0;
    wait_low(length);
    check(length >= 20 && length <= 22, $sformatf("20-word pause, run of %0d", length));
    words(10);
    @(negedge clk);
    pause_request = 1'b1;
    words(32);
    @(negedge clk);
    pause_request = 1'b0;
    wait_low(length);
    check(length == 48, $sformatf("pause reaching 32 words extended to 48, saw %0d", length));

    // After the withdraw the driver waits for a conclusive IDLE_EMPTY
    set_grants(6);
    idle_empty();
    words(20);
    check(pulses_seen == 4, "no pulse from IDLE_EMPTY within 32 words of a withdraw");
    words(12);
    idle_empty();
    words(30);
    check(pulses_seen == 6, $sformatf("two pulses after the conclusive IDLE_EMPTY, saw %0d", pulses_seen));

    // A long pause withdraws the two unused credits
    @(negedge clk);
    pause_request = 1'b1;
    words(60);
    @(negedge clk);
    pause_request = 1'b0;
    wait_low(length);
    check(length >= 60 && length <= 62, $sformatf("60-word pause, run of %0d", length));
    words(40);
    idle_empty();
    words(3);
    take_writeoff(seen, count, withdraw);
    check(seen && count == 2 && withdraw, $sformatf("write-off of 2 withdrawn credits (seen %0b, n %0d, withdraw %0b)",
                                                    seen, count, withdraw));

    // A pause asked for during a pulse starts after its 2 low words
    set_grants(7);
    wait (ing_fc);
    first_run = runs.size();
    @(negedge clk);
    pause_request = 1'b1;
    words(10);
    @(negedge clk);
    pause_request = 1'b0;
    wait (runs.size() >= first_run + 2);
    check(runs[first_run] == 2, $sformatf("pulse of %0d words with a pause waiting", runs[first_run]));
    check(gaps[first_run + 1] == 2 && runs[first_run + 1] >= 6,
          $sformatf("pause after a pulse: gap %0d, run %0d", gaps[first_run + 1], runs[first_run + 1]));

    // A one-word withdraw request is still a full withdraw
    words(20);
    @(negedge clk);
    withdraw_request = 1'b1;
    @(negedge clk);
    withdraw_request = 1'b0;
    wait_low(length);
    check(length == 48, $sformatf("one-word withdraw request gives a 48-word run, saw %0d", length));
    set_grants(8);
    idle_empty();
    words(20);
    check(pulses_seen == 7, "no pulse from IDLE_EMPTY within 32 words of the withdraw");
    words(12);
    idle_empty();
    words(3);
    take_writeoff(seen, count, withdraw);
    check(seen && count == 1 && withdraw, $sformatf("write-off of 1 withdrawn credit (seen %0b, n %0d, withdraw %0b)",
                                                    seen, count, withdraw));
    words(20);
    check(pulses_seen == 8, $sformatf("pulse after the write-off is taken, saw %0d", pulses_seen));

    // A crossing reset clears the ledger and withdraws
    @(negedge clk);
    clear = 1'b1;
    grant_count = '0;
    words(4);
    check(ing_fc && !credit_available, "clear withdraws and empties the ledger");
    @(negedge clk);
    clear = 1'b0;
    grant_count = {1'b1, 4'd2};
    wait_low(length);
    check(length >= 48, $sformatf("withdraw on clear of %0d words", length));
    words(40);
    check(pulses_seen == 8, "no pulse after a clear before IDLE_EMPTY");
    idle_empty();
    words(30);
    check(pulses_seen == 10, $sformatf("two pulses after the clear, saw %0d", pulses_seen));

    // A hold of eg_fc with no frame arriving stays a pause
    $display("eg_fc holds and frame words that met them");
    words(20);
    @(negedge clk);
    pause_request = 1'b1;
    words(20);
    @(negedge clk);
    pause_request = 1'b0;
    wait_low(length);
    check(length >= 20 && length <= 22, $sformatf("hold with no frame word: pause of %0d words", length));
    set_grants(3);
    words(12);
    check(pulses_seen == 11 && !writeoff_valid,
          $sformatf("grant pulsed after a pause with no frame word, with no write-off, saw %0d", pulses_seen));

    // A frame word in a 20-word hold withdraws the credits out
    words(20);
    lost_before = lost_seen;
    @(negedge clk);
    pause_request = 1'b1;
    words(4);
    damage();
    words(14);
    @(negedge clk);
    pause_request = 1'b0;
    wait_low(length);
    check(length >= 48, $sformatf("frame word in a 20-word hold gives a withdraw of %0d words, at least 48", length));
    words(40);
    idle_empty();
    words(3);
    take_writeoff(seen, count, withdraw);
    check(seen && count == 3 && withdraw,
          $sformatf("write-off of 3 credits after the frame word (seen %0b, n %0d, withdraw %0b)", seen, count, withdraw));

    // A frame word during a pulse withdraws after the pulse and its gap
    set_grants(4);
    for (int waited = 0; waited < 400 && !ing_fc; waited++) @(posedge clk);
    first_run = runs.size();
    damage();
    wait_runs(first_run + 2);
    check(runs.size() >= first_run + 2 && runs[first_run] == 2 && gaps[first_run + 1] == 2 && runs[first_run + 1] >= 48,
          $sformatf("frame word during a pulse: pulse %0d, gap %0d, run %0d",
                    runs[first_run], gaps[first_run + 1], runs[first_run + 1]));
    words(40);
    idle_empty();
    words(3);
    take_writeoff(seen, count, withdraw);
    check(seen && count == 1 && withdraw,
          $sformatf("write-off of the pulse sent before the withdraw (seen %0b, n %0d, withdraw %0b)", seen, count, withdraw));
    check(lost_seen == lost_before, $sformatf("no lost credit counted at the withdraws, saw %0d", lost_seen - lost_before));

    // Grants waiting at a frame word that met eg_fc are written off, never pulsed
    words(20);
    @(negedge clk);
    pause_request = 1'b1;
    set_grants(6);
    words(6);
    damage();
    words(10);
    @(negedge clk);
    pause_request = 1'b0;
    wait_low(length);
    check(length >= 48, $sformatf("withdraw of %0d words with grants waiting", length));
    words(40);
    first_run = pulses_seen;
    idle_empty();
    words(3);
    take_writeoff(seen, count, withdraw);
    check(seen && count == 2 && withdraw,
          $sformatf("write-off of the 2 waiting grants (seen %0b, n %0d, withdraw %0b)", seen, count, withdraw));
    words(40);
    check(pulses_seen == first_run, $sformatf("waiting grants never pulsed, saw %0d pulses", pulses_seen - first_run));
    set_grants(7);
    words(12);
    check(pulses_seen == first_run + 1, "a grant after the write-off is pulsed");

    // A conclusive IDLE_EMPTY beside the frame word keeps the moved grants withdrawn
    for (int later = 0; later <= 2; later++) begin
      words(40);
      spend();
      @(negedge clk);
      pause_request = 1'b1;
      set_grants(9 + 2 * later);
      words(6);
      damage(later);
      words(10);
      @(negedge clk);
      pause_request = 1'b0;
      wait_low(length);
      words(40);
      idle_empty();
      words(3);
      take_writeoff(seen, count, withdraw);
      check(seen && count == 2 && withdraw,
            $sformatf("IDLE_EMPTY %0d words after the frame word: write-off (seen %0b, n %0d, withdraw %0b)",
                      later, seen, count, withdraw));
    end
    // A frame word late in a long hold, after a conclusive IDLE_EMPTY in it
    words(40);
    spend();
    @(negedge clk);
    pause_request = 1'b1;
    words(85);
    idle_empty();
    set_grants(15);
    words(3);
    damage();
    words(10);
    @(negedge clk);
    pause_request = 1'b0;
    wait_low(length);
    words(40);
    first_run = pulses_seen;
    idle_empty();
    words(3);
    take_writeoff(seen, count, withdraw);
    check(seen && count == 2 && withdraw,
          $sformatf("frame word late in a long hold: write-off (seen %0b, n %0d, withdraw %0b)", seen, count, withdraw));
    words(40);
    check(pulses_seen == first_run, "grants moved late in a long hold never pulsed");

    words(4);
    check(lost_seen == lost_before, $sformatf("no moved grant counted as lost, saw %0d", lost_seen - lost_before));

    // Grants resume after the conclusive IDLE_EMPTY under 20 words high, 20 low
    words(20);
    set_grants(0);
    words(12);
    first_run = runs.size();
    eg_fc_train(20, 20);
    repeat (5) begin
      wait (pause_request);
      words(3);
      damage();
      wait (!pause_request);
    end
    length = 0;
    for (int run = first_run; run < runs.size(); run++)
      if (runs[run] > length) length = runs[run];
    check(length >= 48, $sformatf("frame words in the holds give a withdraw, longest run %0d", length));

    // Show IDLE_EMPTY from the frame's end, with two new grants
    first_run = pulses_seen;
    set_grants(2);
    @(negedge clk);
    empty_outside = 1'b1;
    empty_from = word;
    for (int wait_words = 0; wait_words < 300 && !writeoff_valid; wait_words++) @(posedge clk);
    take_writeoff(seen, count, withdraw);
    check(seen && count == 1 && withdraw,
          $sformatf("write-off under 20 high, 20 low (seen %0b, n %0d, withdraw %0b)", seen, count, withdraw));
    for (int wait_words = 0; wait_words < 300 && pulses_seen < first_run + 2; wait_words++) @(posedge clk);
    check(pulses_seen == first_run + 2,
          $sformatf("grants pulsed after the conclusive IDLE_EMPTY under 20 high, 20 low: %0d of 2",
                    pulses_seen - first_run));
    $display("  20 high, 20 low: both pulses within %0d words of the first IDLE_EMPTY", word - empty_from);
    @(negedge clk);
    empty_outside = 1'b0;
    fc_train = 1'b0;
    wait (!pause_request);
    words(60);

    // Run lengths and gaps over the whole run
    words(20);
    check(bad_lengths == 0, $sformatf("%0d runs of a forbidden length", bad_lengths));
    check(bad_gaps == 0, $sformatf("%0d runs with less than 2 low words before them", bad_gaps));
    $display("%0d runs measured, %0d pulses", runs.size(), pulses_seen);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
