// Ingress credit driver

module credit_driver #(
  parameter int GRANT_BITS = 4
) (
  input  logic                clk,
  input  logic                rst,

  // grant count from the core, top bit low while its crossing is held
  input  logic [GRANT_BITS:0] grant_count,
  input  logic                clear,

  // hold sources, already in this domain, and the deficit at its limit
  input  logic                withdraw_request,
  input  logic                pause_request,
  input  logic                damage_request,

  // receiver reports
  input  logic                sof_spent,
  input  logic                empty_outside,
  output logic                credit_available,

  // write-off entry for the ingress FIFO
  output logic                writeoff_valid,
  output logic [3:0]          writeoff_count,
  output logic                writeoff_withdraw,
  input  logic                writeoff_taken,

  output logic                lost_event,
  output logic                ing_fc
);

  localparam int PULSE_WORDS    = 2;
  localparam int GAP_WORDS      = 2;
  localparam int PAUSE_MIN      = 6;
  localparam int WITHDRAW_START = 32;
  localparam int WITHDRAW_WORDS = 48;
  localparam int QUIET_WORDS    = 32;

  // Clear the ledger with the crossing
  logic clearing;

  assign clearing = clear || !grant_count[GRANT_BITS];

  // Drive the pin
  // level is the pin register itself. count holds the words spent at the
  // present level and saturates, and its compares are kept as flags loaded
  // with the next count. The count and flags restart a word late, from a
  // registered level change, so that they stay off the grant compare and
  // the requests. Every flag reads as clear in the first word of a level,
  // as a restarted count would give.
  logic       level, level_last, level_turned, is_run, forced;
  logic [5:0] count;
  logic       past_gap_kept, past_pause_kept, past_withdraw_start_kept, past_withdraw_kept, pulse_second_kept;
  logic       past_gap, past_pause, past_withdraw_start, past_withdraw, pulse_second;
  logic       run_request, run_start, pulse_start, pulse_end, run_keep, pulse_first;
  logic       need_conclusive, writeoff_pending, grants_waiting, damage_hold;
  logic [GRANT_BITS-1:0] pulses;

  assign level_turned        = level != level_last;
  assign past_gap            = past_gap_kept && !level_turned;
  assign past_pause          = past_pause_kept && !level_turned;
  assign past_withdraw_start = past_withdraw_start_kept && !level_turned;
  assign past_withdraw       = past_withdraw_kept && !level_turned;
  assign pulse_second        = pulse_second_kept && !level_turned;

  assign run_request = pause_request || withdraw_request || clearing || damage_hold;
  assign run_start   = !level && past_gap && run_request;
  assign pulse_start = !level && past_gap && !run_request && grants_waiting && !need_conclusive
                       && !writeoff_pending && !damage_request;
  assign pulse_end   = level && !is_run && pulse_second;

  // Hold a run for the pause minimum, and once it reaches the withdraw
  // start, on to the full withdraw
  assign run_keep = run_request || !past_pause || ((forced || past_withdraw_start) && !past_withdraw);

  // Mark the first word of each pulse
  always_ff @(posedge clk or posedge rst)
    if (rst) pulse_first <= 1'b0;
    else     pulse_first <= pulse_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      level  <= 1'b1;
      is_run <= 1'b1;
      forced <= 1'b1;
    end else if (run_start) begin
      level  <= 1'b1;
      is_run <= 1'b1;
      forced <= withdraw_request || clearing || damage_hold;
    end else if (pulse_start) begin
      level  <= 1'b1;
      is_run <= 1'b0;
      forced <= 1'b0;
    end else if (level && (is_run ? !run_keep : pulse_end)) begin
      level <= 1'b0;
    end else if (level) begin
      forced <= forced || withdraw_request || clearing || damage_hold;
    end

  // Count from the first word of each level, which counts as word 1
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      level_last               <= 1'b1;
      count                    <= '0;
      past_gap_kept            <= 1'b0;
      past_pause_kept          <= 1'b0;
      past_withdraw_start_kept <= 1'b0;
      past_withdraw_kept       <= 1'b0;
      pulse_second_kept        <= 1'b0;
    end else begin
      level_last <= level;
      if (level_turned) begin
        count                    <= 6'd2;
        past_gap_kept            <= 6'd1 >= 6'(GAP_WORDS - 1);
        past_pause_kept          <= 6'd1 >= 6'(PAUSE_MIN - 1);
        past_withdraw_start_kept <= 6'd1 >= 6'(WITHDRAW_START - 1);
        past_withdraw_kept       <= 6'd1 >= 6'(WITHDRAW_WORDS - 1);
        pulse_second_kept        <= 6'd1 == 6'(PULSE_WORDS - 1);
      end else begin
        if (count != '1) count <= count + 6'd1;
        past_gap_kept            <= count >= 6'(GAP_WORDS - 1);
        past_pause_kept          <= count >= 6'(PAUSE_MIN - 1);
        past_withdraw_start_kept <= count >= 6'(WITHDRAW_START - 1);
        past_withdraw_kept       <= count >= 6'(WITHDRAW_WORDS - 1);
        pulse_second_kept        <= count == 6'(PULSE_WORDS - 1);
      end
    end

  assign grants_waiting = grant_count[GRANT_BITS-1:0] != pulses;

  assign ing_fc = level;

  // Time the conclusive IDLE_EMPTY from the end of the last pulse and from
  // the last withdraw reaching its full length
  // The pulse timer restarts in the pulse's first word rather than at its
  // start, so the pulse words are kept from being conclusive instead. Both
  // timer tests and that exclusion are registered a word ahead in quiet,
  // which leaves the receiver's report and the clear to decide alone.
  logic       withdrawn, withdraw_building, conclusive, quiet, quiet_report;
  logic [5:0] since_pulse, since_withdraw;

  // The ledger below tests the report without the clear, which it takes
  // first anyway, so the clear from the crossing's hold reaches its
  // registers through one LUT instead of through the adders
  assign withdraw_building = level && is_run && (forced || past_withdraw_start) && !past_withdraw;
  assign quiet_report      = empty_outside && quiet;
  assign conclusive        = quiet_report && !clearing;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      since_pulse    <= 6'(QUIET_WORDS);
      since_withdraw <= '0;
      withdrawn      <= 1'b1;
      quiet          <= 1'b0;
    end else begin
      quiet <= !(level && !is_run) && !pulse_start && !withdraw_building && !damage_request && !damage_hold
               && since_pulse >= 6'(QUIET_WORDS - 1) && since_withdraw >= 6'(QUIET_WORDS - 1);

      if (level && !is_run)
        since_pulse <= '0;
      else if (since_pulse < 6'(QUIET_WORDS))
        since_pulse <= since_pulse + 6'd1;

      if (withdraw_building)
        since_withdraw <= '0;
      else if (since_withdraw < 6'(QUIET_WORDS))
        since_withdraw <= since_withdraw + 6'd1;

      if (withdraw_building || damage_hold)
        withdrawn <= 1'b1;
      else if (conclusive)
        withdrawn <= 1'b0;
    end

  // Keep the ledger: pulses sent, unused credits and the write-off
  // A pulse is counted in its first word on the pin rather than at its
  // start. Until then no grant can start another pulse, and the credit is
  // offered to the receiver from that word as before.
  logic [3:0] unused, unused_kept, unused_added, writeoff_sum;
  logic       writeoff_kept;

  // Keep a copy of the backlog for the event output
  // The event drives the clock enables of the shell's 32-bit count, and
  // shared with the backlog's own decrement it pulled that compare away from
  // the adders. The copy loads the same next value, and both carry the
  // replica attribute so that synthesis keeps them apart.
  (* replica *) logic [3:0] lost_backlog;
  (* replica *) logic [3:0] lost_copy;

  // Move every grant not yet pulsed into unused while the deficit stands at
  // its limit. Its price was checked before that payload arrived, so it must
  // never be pulsed, and the next conclusive report writes it off with the
  // unspent credits. A pulse in its first word is among the grants moved.
  assign unused_kept      = quiet_report ? 4'd0 : unused;
  assign unused_added     = damage_request ? 4'(grant_count[GRANT_BITS-1:0] - pulses) : 4'(pulse_first);
  assign credit_available = unused != 4'd0 || pulse_first;

  // Add a new write-off to one not yet taken ahead of the take, which comes
  // late from the receiver
  assign writeoff_kept = writeoff_pending && !writeoff_taken;
  assign writeoff_sum  = writeoff_count + unused;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pulses            <= '0;
      unused            <= '0;
      need_conclusive   <= 1'b1;
      writeoff_pending  <= 1'b0;
      writeoff_count    <= '0;
      writeoff_withdraw <= 1'b0;
    end else if (clearing) begin
      pulses            <= '0;
      unused            <= '0;
      need_conclusive   <= 1'b1;
      writeoff_pending  <= 1'b0;
      writeoff_count    <= '0;
      writeoff_withdraw <= 1'b0;
    end else begin
      if (damage_request)
        pulses <= grant_count[GRANT_BITS-1:0];
      else if (pulse_first)
        pulses <= pulses + 1'b1;

      // A SOF and a pulse never fall on the conclusive word
      unused <= unused_kept + unused_added - 4'(sof_spent && credit_available);

      if (withdraw_building || damage_hold)
        need_conclusive <= 1'b1;
      else if (quiet_report)
        need_conclusive <= 1'b0;

      if (writeoff_pending && writeoff_taken)
        writeoff_pending <= 1'b0;
      if (quiet_report && unused != 4'd0) begin
        writeoff_pending  <= 1'b1;
        writeoff_count    <= writeoff_kept ? writeoff_sum : unused;
        writeoff_withdraw <= withdrawn || (writeoff_kept && writeoff_withdraw);
      end
    end

  // Withdraw once while the deficit of payload that met eg_fc stands at its
  // limit and the sender may hold a credit
  // That payload arrived in excluded time, so the credits priced before it
  // may no longer start frames. A pulse on the pin counts in grants_waiting
  // in its first word and in unused from its second. The hold stays until a
  // forced run is on the pin, because a pulse and its gap may come first.
  // With the request it also keeps the next report from being conclusive
  // until withdrawn is set, so that no moved grant counts as lost. Once
  // withdrawn, no pulse goes out before a conclusive report, so the request
  // standing on needs no second withdraw.
  logic credits_out;

  assign credits_out = unused != 4'd0 || grants_waiting;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      damage_hold <= 1'b0;
    else if (damage_request && credits_out && !withdrawn)
      damage_hold <= 1'b1;
    else if (level && is_run && forced)
      damage_hold <= 1'b0;

  // Count lost credits one a cycle, so that the event counter steps by one
  logic [3:0] backlog_next;

  always_comb
    if (!clearing && quiet_report && !withdrawn)
      backlog_next = lost_backlog + unused - 4'(lost_backlog != '0);
    else if (lost_backlog != '0)
      backlog_next = lost_backlog - 4'd1;
    else
      backlog_next = lost_backlog;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost_backlog <= '0;
      lost_copy    <= '0;
    end else begin
      lost_backlog <= backlog_next;
      lost_copy    <= backlog_next;
    end

  assign writeoff_valid = writeoff_pending;
  assign lost_event     = lost_copy != '0;

endmodule
