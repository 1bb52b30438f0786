// Chain prefetch engine

module prefetch #(
  parameter int MAX_DEPTH = 6,
  parameter bit LANE = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,

  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  encap_pkg::descriptor_t    desc,
  input  logic [1:0]                slot_free,

  // Loop slot, owned by this lane when phase[0] equals LANE
  input  logic [1:0]                phase,
  input  logic                      hold_starts,
  input  logic                      result_walk_next,
  input  logic                      result_seq_next,
  input  logic                      loop_continue,
  output logic                      loop_live,
  output logic                      loop_room,
  output logic [2:0]                loop_depth,
  output logic                      start,
  output logic [11:0]               start_head,
  output logic                      walk_seq,

  // Entry result, two cycles after the loop decides
  input  logic                      result_live,
  input  logic                      result_slot,
  input  logic                      result_read,
  input  logic                      result_end,
  input  logic [2:0]                result_cause,
  input  logic [2:0]                result_depth,
  input  logic                      result_lost,

  output logic                      entry_valid,
  output logic                      entry_slot,
  output logic [2:0]                entry_index,
  output logic                      done_valid,
  output logic                      done_slot,
  output logic [2:0]                done_cause,
  output logic [2:0]                done_depth,
  output encap_pkg::descriptor_t    done_desc,
  output logic [2:0]                walk_wait
);


  logic                 pending;
  encap_pkg::descriptor_t          pending_desc;
  logic                 next_slot;
  logic [1:0]           active;
  logic [1:0]           seq;
  logic [1:0][2:0]      depth;
  encap_pkg::descriptor_t [1:0]    walk_desc;

  logic                 entry_pulse;
  logic                 done_pulse;
  logic                 finish_valid;
  logic                 finish_slot;
  logic [2:0]           finish_cause;
  logic [2:0]           finish_depth;

  logic                 live_ahead;
  logic                 closing;
  logic [1:0]           restarted;
  encap_pkg::descriptor_t [1:0]    closing_desc;
  logic                 slot;
  logic                 finished;

  assign slot = phase[1];

  // Loop slot view
  // Whether this lane's own state allows a start is decided a cycle ahead,
  // so that only the slot's room, the write hold, the flush and the reset
  // lie between the registers and the table's read row.
  logic start_ready;

  assign start = start_ready && slot_free[slot] && !hold_starts && !flush && !rst;
  assign start_head = pending_desc.head;
  assign loop_live = live_ahead && !flush;
  assign loop_room = depth[slot] < 3'(MAX_DEPTH);
  assign loop_depth = depth[slot];
  assign walk_seq = start ? !seq[slot] : seq[slot];

  assign desc_ready = !pending && !flush && !rst;

  // A walk ends on its last entry, a drop, or any lost word in the entry
  assign finished = result_end || (result_read && result_lost);

  // Next state of the walk registers
  // The registers below load it, and the start decision for the next cycle
  // is taken from it, so both follow one description.
  logic [1:0] seq_next;

  always_comb begin
    seq_next = seq;
    if (start)
      seq_next[slot] = !seq[slot];
  end

  logic [1:0] phase_next;
  logic       pending_next;
  logic       next_slot_next;
  logic [1:0] active_next;

  assign phase_next = phase + 2'd1;

  always_comb begin
    pending_next = pending;
    next_slot_next = next_slot;
    active_next = active;
    if (desc_valid && desc_ready)
      pending_next = 1'b1;
    if (start) begin
      pending_next = 1'b0;
      next_slot_next = !next_slot;
      active_next[slot] = 1'b1;
    end
    if (result_live && active[result_slot] && finished && !restarted[result_slot])
      active_next[result_slot] = 1'b0;
  end

  // Let a walk start in the loop cycle of a full-depth walk's last entry
  // That cycle issues no read of its own, so the slot is reused four cycles
  // sooner than after the walk's result.
  logic live_next;

  assign live_next = !rst && !flush && phase_next[0] == LANE && active_next[phase_next[1]]
                     && result_walk_next && result_seq_next == seq_next[phase_next[1]];

  always_ff @(posedge clk) begin
    start_ready <= !rst && !flush && phase_next[0] == LANE && pending_next
                   && next_slot_next == phase_next[1]
                   && (!active_next[phase_next[1]] || (live_next && depth[phase_next[1]] == 3'(MAX_DEPTH)));
    closing <= live_next && depth[phase_next[1]] == 3'(MAX_DEPTH);
  end

  // Decide the slot's liveness a cycle ahead in the same way, so that only
  // the flush lies between the register and the table's read row
  always_ff @(posedge clk)
    live_ahead <= live_next;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pending <= 1'b0;
      next_slot <= 1'b0;
      active <= '0;
      restarted <= '0;
      if (rst)
        seq <= '0;
      entry_pulse <= 1'b0;
      finish_valid <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      pending <= pending_next;
      next_slot <= next_slot_next;
      active <= active_next;

      // Take a descriptor
      if (desc_valid && desc_ready)
        pending_desc <= desc;

      // Start a walk in the phase slot
      if (start && active[slot])
        restarted[slot] <= 1'b1;
      if (result_live && active[result_slot] && finished && restarted[result_slot])
        restarted[result_slot] <= 1'b0;

      if (start) begin
        seq[slot] <= !seq[slot];
        depth[slot] <= encap_pkg::pointer_valid(pending_desc.head) ? 3'd1 : 3'd0;
      end

      // Follow the pending descriptor in every idle slot
      // A walk starts only in an idle slot, so its descriptor is the one
      // loaded at its start, and the wide descriptor registers need no
      // enable from the late start decision.
      for (int s = 0; s < 2; s++)
        if (!active[s] || (closing && slot == 1'(s)))
          walk_desc[s] <= pending_desc;
      if (closing)
        closing_desc[slot] <= walk_desc[slot];

      // Count the next read
      if (loop_continue)
        depth[slot] <= depth[slot] + 3'd1;

      // Pass the entry on, end the walk
      entry_pulse <= 1'b0;
      finish_valid <= 1'b0;
      if (result_live && active[result_slot]) begin
        entry_pulse <= result_read && !result_lost;
        entry_slot <= result_slot;
        entry_index <= result_depth - 3'd1;
        finish_valid <= finished;
      end

      // Load the end fields on every result to keep the loss flag off their
      // enables
      if (result_live) begin
        finish_slot <= result_slot;
        finish_cause <= result_read && result_lost ? encap_pkg::DROP_ECC : result_cause;
        finish_depth <= result_depth;
      end

      // Report the end one cycle after the last entry
      done_pulse <= finish_valid;
      if (finish_valid) begin
        done_slot <= finish_slot;
        done_cause <= finish_cause;
        done_depth <= finish_depth;
        done_desc <= finish_depth == 3'(MAX_DEPTH) ? closing_desc[finish_slot] : walk_desc[finish_slot];
      end
    end
  end

  // Estimate the loop cycles before a new descriptor can start
  // A walk has at most MAX_DEPTH less its depth entries left, and a slot
  // whose next header buffer is held counts as the longest wait. A
  // descriptor already waiting takes the next slot, so a new one waits for
  // both.
  logic [1:0][2:0] slot_wait;

  always_comb
    for (int s = 0; s < 2; s++)
      slot_wait[s] = !slot_free[s] ? 3'd7 : !active[s] ? 3'd0 : 3'(MAX_DEPTH) - depth[s];

  always_ff @(posedge clk)
    if (rst || flush)
      walk_wait <= 3'd0;
    else if (!pending)
      walk_wait <= slot_wait[next_slot];
    else
      walk_wait <= slot_wait[0] > slot_wait[1] ? slot_wait[0] : slot_wait[1];

  // Nothing leaves while the lane flushes
  assign entry_valid = entry_pulse && !flush;
  assign done_valid = done_pulse && !flush;

endmodule
