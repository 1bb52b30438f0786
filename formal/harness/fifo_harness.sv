// Dual-clock FIFO properties

// Prove the pointer invariants alone with LEMMAS set, and take them as given
// in the proof of the properties at the ports
`define LEMMA(condition) if (LEMMAS) assert (condition); else assume (condition);

module fifo_harness #(
  parameter READ_STAGE = 0,
  parameter DOOM_EDGES = 3,
  parameter VISIBLE_EDGES = 3,
  parameter PENDING_EDGES = 3,
  parameter LEMMAS = 0
) (
  input       wr_clk,
  input       rd_clk,
  input       wr_rst_in,
  input       rd_rst_in,
  input       wr_valid_in,
  input [1:0] wr_data_in,
  input       rd_ready_in,
  input       pick
);

  localparam WIDTH = 2;
  localparam ADDR_BITS = 2;
  localparam DEPTH = 1 << ADDR_BITS;

  // Domain resets as the shell makes them
  wire wr_rst, rd_rst;

  reset_sync write_domain (.clk(wr_clk), .rst_async(wr_rst_in), .rst(wr_rst));
  reset_sync read_domain (.clk(rd_clk), .rst_async(rd_rst_in), .rst(rd_rst));

  // Drive each side from registers of its own domain
  reg             wr_valid, rd_ready;
  reg [WIDTH-1:0] wr_data;

  always @(posedge wr_clk) begin
    wr_valid <= wr_valid_in;
    wr_data  <= wr_data_in;
  end

  always @(posedge rd_clk)
    rd_ready <= rd_ready_in;

  wire                 wr_ready, rd_valid, wr_held, rd_held;
  wire [ADDR_BITS:0]   wr_used;
  wire [WIDTH-1:0]     rd_data;

  async_fifo dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_data(wr_data),
    .wr_ready(wr_ready), .wr_used(wr_used),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_ready(rd_ready), .rd_valid(rd_valid),
    .rd_data(rd_data), .wr_held(wr_held), .rd_held(rd_held)
  );

  // Registers inside the FIFO, tied to these wires by formal/run.py. Only
  // the clears and pending flags enter the port-level bookkeeping, the rest
  // serve the strengthening invariants at the end.
  wire                 wr_clear, rd_clear, wr_pending, rd_pending;
  wire                 wr_req, rd_req, wr_tail, rd_tail, wr_pending_sync, rd_pending_sync;
  wire [1:0]           wr_req_sync, rd_req_sync, wr_ack_sync, rd_ack_sync;
  wire [ADDR_BITS:0]   write_bin, write_gray, write_gray_meta, write_gray_rd;
  wire [ADDR_BITS:0]   read_bin_ahead, read_gray, read_gray_ahead;
  wire [ADDR_BITS:0]   read_gray_meta, read_gray_wr, read_bin_wr;
  wire [WIDTH-1:0]     memory0, memory1, memory2, memory3;
  wire [ADDR_BITS:0]   fetch_bin_ahead, fetch_gray, fetch_gray_ahead;
  wire                 behind, land_used, hold_used, stage_valid, primed, stage_taken;
  wire [WIDTH-1:0]     land_word, hold_word, memory_data;

  // Count global steps from configuration
  reg [2:0] step = 0;

  always @($global_clock)
    if (step != 3'd7) step <= step + 3'd1;

  // Sample the previous global step
  reg               wr_clk_q = 0, rd_clk_q = 0, wr_clk_qq = 0, rd_clk_qq = 0;
  reg               wr_valid_q, wr_ready_q, rd_valid_q, rd_ready_q, wr_rst_q, rd_rst_q;
  reg               wr_held_q, rd_held_q, wr_clear_q, rd_clear_q, wr_pending_q, rd_pending_q;
  reg [WIDTH-1:0]   wr_data_q, rd_data_q;
  reg [ADDR_BITS:0] wr_used_q;

  always @($global_clock) begin
    wr_clk_q     <= wr_clk;
    rd_clk_q     <= rd_clk;
    wr_clk_qq    <= wr_clk_q;
    rd_clk_qq    <= rd_clk_q;
    wr_valid_q   <= wr_valid;
    wr_ready_q   <= wr_ready;
    wr_data_q    <= wr_data;
    wr_used_q    <= wr_used;
    rd_valid_q   <= rd_valid;
    rd_ready_q   <= rd_ready;
    rd_data_q    <= rd_data;
    wr_held_q    <= wr_held;
    rd_held_q    <= rd_held;
    wr_clear_q   <= wr_clear;
    rd_clear_q   <= rd_clear;
    wr_pending_q <= wr_pending;
    rd_pending_q <= rd_pending;
    wr_rst_q     <= wr_rst;
    rd_rst_q     <= rd_rst;
  end

  wire wr_edge = wr_clk && !wr_clk_q;
  wire rd_edge = rd_clk && !rd_clk_q;

  // Start with both domains in reset and the clocks low
  always @(*) begin
    if (step == 0) assume (wr_rst_in && rd_rst_in);
    if (step < 3) assume (!wr_clk && !rd_clk);
  end

  // Keep each clock high for two steps, so a period spans three or more
  always @(*) begin
    if (wr_clk_q && !wr_clk_qq) assume (wr_clk);
    if (rd_clk_q && !rd_clk_qq) assume (rd_clk);
  end

  wire write = wr_edge && wr_valid_q && wr_ready_q;
  wire read  = rd_edge && rd_valid_q && rd_ready_q;
  wire reset_active = wr_rst || rd_rst;
  wire wr_cleared = wr_edge && wr_clear_q;
  wire rd_cleared = rd_edge && rd_clear_q;

  // Mark each side stale from a reset until its pointers are cleared for it.
  // A clear serves the other side's reset only once that side's handshake is
  // no longer pending, because a clear from the previous handshake can still
  // arrive in the first edges after a new reset.
  reg  wr_stale_own = 0, wr_stale_peer = 0, rd_stale_own = 0, rd_stale_peer = 0;
  wire wr_stale = wr_stale_own || wr_stale_peer;
  wire rd_stale = rd_stale_own || rd_stale_peer;

  always @($global_clock) begin
    wr_stale_own  <= wr_rst || (wr_stale_own && !wr_cleared);
    wr_stale_peer <= rd_rst || (wr_stale_peer && !(wr_cleared && !rd_pending_q));
    rd_stale_own  <= rd_rst || (rd_stale_own && !rd_cleared);
    rd_stale_peer <= wr_rst || (rd_stale_peer && !(rd_cleared && !wr_pending_q));
  end

  // Words the reader may still take: doomed ones from before a reset, then
  // clean ones written by a writer that is not stale. Doomed words may be
  // read until the reader's hold rises, its own reset is asserted, it is
  // cleared, DOOM_EDGES of its edges have passed, or the writer is cleared.
  reg [3:0] doomed = 0, queued = 0;
  reg [2:0] doom_age = 0;
  reg       phantom = 0, mixed = 0;

  wire       dead_write = write && (wr_stale || step < 3);
  wire [3:0] doomed_read = doomed - (read && doomed != 0);
  wire [3:0] queued_read = queued - (read && doomed == 0 && queued != 0);
  wire [3:0] queued_write = queued_read + (write && !dead_write);
  wire [3:0] doomed_reset = reset_active ? doomed_read + queued_write : doomed_read;
  wire [3:0] queued_reset = reset_active ? 4'd0 : queued_write;
  wire       cut_off = doomed_reset != 0 &&
                       ((rd_held && !rd_held_q) || rd_rst || doom_age >= DOOM_EDGES ||
                        wr_cleared || rd_cleared);

  always @($global_clock) begin
    phantom <= read && doomed == 0 && queued == 0;
    mixed   <= write && !dead_write && doomed_read != 0;
    doomed  <= cut_off ? 4'd0 : doomed_reset;
    queued  <= queued_reset;
    if (doomed_reset == 0)
      doom_age <= 0;
    else if (rd_edge && doom_age != 3'd7)
      doom_age <= doom_age + 3'd1;
  end

  // Count each side's edges while the other side's reset is pending
  reg [1:0] wr_edges_in_rd_pending = 0, rd_edges_in_wr_pending = 0;

  always @($global_clock) begin
    if (!rd_pending)
      wr_edges_in_rd_pending <= 0;
    else if (wr_edge && wr_edges_in_rd_pending != 2'd3)
      wr_edges_in_rd_pending <= wr_edges_in_rd_pending + 2'd1;
    if (!wr_pending)
      rd_edges_in_wr_pending <= 0;
    else if (rd_edge && rd_edges_in_wr_pending != 2'd3)
      rd_edges_in_wr_pending <= rd_edges_in_wr_pending + 2'd1;
  end

  // Follow one clean word chosen by the solver
  localparam IDLE = 2'd0, QUEUED = 2'd1, DONE = 2'd2;

  reg [1:0]       track = IDLE;
  reg [WIDTH-1:0] track_data;
  reg [3:0]       position;
  reg             track_doomed;
  reg [2:0]       track_age;
  reg             wrong_data = 0;

  wire [3:0] position_read = position - (read && position != 0);
  wire       taken = track == QUEUED && read && position == 0;
  wire       track_start = track == IDLE && write && !dead_write && !reset_active && !cut_off && pick;
  wire [3:0] position_next = track_start ? doomed_read + queued_read :
                             cut_off ? position_read - doomed_reset : position_read;

  always @($global_clock) begin
    wrong_data <= taken && rd_data_q != track_data;
    if (track_start || track == QUEUED)
      position <= position_next;
    if (track_start) begin
      track        <= QUEUED;
      track_data   <= wr_data_q;
      track_doomed <= reset_active;
      track_age    <= 0;
    end else if (track == QUEUED) begin
      if (taken)
        track <= DONE;
      else if (cut_off && (track_doomed || reset_active))
        track <= DONE;
      if (reset_active)
        track_doomed <= 1'b1;
      if (rd_edge && !rd_held_q && track_age != 3'd7)
        track_age <= track_age + 3'd1;
    end
  end

  always @(*) if (step > 3 && !LEMMAS) begin
    // Order, loss and duplication
    assert (!phantom);
    assert (!wrong_data);
    assert (!mixed);
    assert (doomed + queued <= DEPTH);

    // Show a clean word at the head within VISIBLE_EDGES released read edges
    if (track == QUEUED && !track_doomed && position == 0 && track_age >= VISIBLE_EDGES &&
        !rd_edge && !reset_active)
      assert (rd_valid);

    // Full and empty in reset, while held, and after PENDING_EDGES edges of
    // the other side's pending reset, so only words taken on those edges can
    // be lost to it
    if (wr_rst || wr_held || wr_edges_in_rd_pending >= PENDING_EDGES) assert (!wr_ready);
    if (rd_rst || rd_held || rd_edges_in_wr_pending >= PENDING_EDGES) assert (!rd_valid);
  end

  // Change the outputs of a running side only on its own clock edge
  always @(*) if (step > 3 && !LEMMAS) begin
    if (!wr_edge && !wr_rst)
      assert (wr_ready == wr_ready_q && wr_used == wr_used_q && wr_held == wr_held_q);
    if (!rd_edge && !rd_rst)
      assert (rd_valid == rd_valid_q && rd_data == rd_data_q && rd_held == rd_held_q);
  end

  // Strengthening invariants. They are proved with the properties above and
  // let the proof close, and they state nothing at the ports.
  function [ADDR_BITS:0] gray(input [ADDR_BITS:0] value);
    gray = value ^ (value >> 1);
  endfunction

  function [ADDR_BITS:0] binary(input [ADDR_BITS:0] value);
    binary = {value[2], ^value[2:1], ^value[2:0]};
  endfunction

  function [WIDTH-1:0] slot(input [ADDR_BITS-1:0] index);
    slot = index == 0 ? memory0 : index == 1 ? memory1 : index == 2 ? memory2 : memory3;
  endfunction

  function hold_next(input rst, input pending, input req, input tail, input [1:0] ack_sync,
                     input [1:0] req_sync, input pending_sync);
    hold_next = rst || (pending && !(req && ack_sync[1])) ||
                (!(req && ack_sync[1]) && (req || (pending && !tail))) ||
                ack_sync[0] || req_sync[0] || pending_sync;
  endfunction

  // Judge the pointers once each side has been cleared after configuration
  reg write_started = 0, read_started = 0;

  always @($global_clock) begin
    write_started <= write_started || wr_cleared;
    read_started  <= read_started || rd_cleared;
  end

  // Mark a held side fresh once it has been cleared, and find the step
  // before its hold falls
  reg  wr_fresh_q = 0, rd_fresh_q = 0;
  wire wr_fresh = wr_fresh_q || wr_cleared;
  wire rd_fresh = rd_fresh_q || rd_cleared;
  wire wr_release = wr_held && !hold_next(wr_rst, wr_pending, wr_req, wr_tail, wr_ack_sync,
                                          wr_req_sync, wr_pending_sync);
  wire rd_release = rd_held && !hold_next(rd_rst, rd_pending, rd_req, rd_tail, rd_ack_sync,
                                          rd_req_sync, rd_pending_sync);

  always @($global_clock) begin
    wr_fresh_q <= wr_held && wr_fresh;
    rd_fresh_q <= rd_held && rd_fresh;
  end

  // Pointers. The read pointer counts the words taken, a cycle late through
  // the read stage, and the writer's count runs from it.
  wire [ADDR_BITS:0] read_pointer = read_bin_ahead - 1'b1;
  wire [ADDR_BITS:0] taken_pointer = READ_STAGE ? read_pointer + stage_taken : read_pointer;
  wire [ADDR_BITS:0] fetch_pointer = READ_STAGE ? fetch_bin_ahead - 1'b1 : taken_pointer;
  wire [ADDR_BITS:0] write_seen = binary(write_gray_rd);
  wire [ADDR_BITS:0] write_meta = binary(write_gray_meta);
  wire [ADDR_BITS:0] read_meta = binary(read_gray_meta);
  wire [ADDR_BITS:0] read_seen = binary(read_gray_wr);
  wire [ADDR_BITS:0] stored = write_bin - read_pointer;
  wire [ADDR_BITS:0] owed = write_bin - taken_pointer;
  wire [ADDR_BITS:0] taken_ahead = taken_pointer - read_pointer;
  wire [ADDR_BITS:0] fetch_ahead = fetch_pointer - read_pointer;
  wire [ADDR_BITS:0] seen_ahead = write_seen - read_pointer;
  wire [ADDR_BITS:0] meta_ahead = write_meta - read_pointer;
  wire [ADDR_BITS:0] meta_behind = read_pointer - read_meta;
  wire [ADDR_BITS:0] seen_behind = read_pointer - read_seen;
  wire [ADDR_BITS:0] decoded_behind = read_pointer - read_bin_wr;

  // Compare the bookkeeping with the pointers of a step earlier, when the
  // events that it has counted had reached them
  reg  [ADDR_BITS:0] owed_q, seen_owed_q, meta_owed_q;
  reg  [WIDTH-1:0]   track_slot_q;
  reg                reset_active_q = 1, rd_release_q = 0;

  always @($global_clock) begin
    owed_q         <= owed;
    seen_owed_q    <= write_seen - taken_pointer;
    meta_owed_q    <= write_meta - taken_pointer;
    track_slot_q   <= slot(taken_pointer + position_next);
    reset_active_q <= reset_active;
    rd_release_q   <= rd_release;
  end

  always @(*) if (step > 3) begin
    // Clear a side only while the other is held, and release it only once cleared
    if (wr_clear) `LEMMA(rd_held)
    if (rd_clear) `LEMMA(wr_held)
    if (wr_release) `LEMMA(wr_fresh && read_started && (!rd_stale_peer || rd_cleared))
    if (rd_release) `LEMMA(rd_fresh && write_started && (!wr_stale_peer || wr_cleared))

    // Keep a cleared side at zero while it is held
    if (write_started && wr_held && wr_fresh) `LEMMA(write_bin == 0)
    if (read_started && rd_held && rd_fresh) `LEMMA(read_pointer == 0 && taken_ahead == 0)
    if (read_started && wr_held && wr_fresh && (!rd_held || wr_release))
      `LEMMA(read_pointer == 0 && taken_ahead == 0)

    // Keep each gray pointer equal to its binary twin
    if (write_started)
      `LEMMA(write_gray == gray(write_bin))
    if (read_started)
      `LEMMA(read_gray == gray(read_pointer) && read_gray_ahead == gray(read_bin_ahead))

    // Order the pointer copies of a running reader and writer
    if (write_started && read_started) begin
      if (!rd_held || rd_release)
        `LEMMA(stored <= DEPTH)
      if (!rd_held)
        `LEMMA(taken_ahead <= fetch_ahead && fetch_ahead <= seen_ahead &&
                seen_ahead <= meta_ahead && meta_ahead <= stored)
      if (!wr_held)
        `LEMMA(meta_behind <= seen_behind && seen_behind <= decoded_behind &&
                {1'b0, stored} + decoded_behind <= DEPTH)
    end
  end

  // Tie the counts of the harness to the pointers
  always @(*) if (step <= 3 && !LEMMAS)
    assert (wr_rst && rd_rst && wr_held && rd_held && !write_started && !read_started &&
            track == IDLE && doomed == 0 && queued == 0);

  always @(*) if (step > 3 && !LEMMAS) begin
    if (!write_started) assert (wr_held && !wr_fresh_q);
    if (!read_started) assert (rd_held && !rd_fresh_q);
    if (!write_started || !read_started) assert (wr_held && rd_held);
    if (rd_stale) assert (wr_held || wr_stale);
    if (wr_stale && !rd_stale) assert (rd_held && read_pointer == 0 && taken_ahead == 0);
    if (rd_stale && !wr_stale) assert (wr_held && write_bin == 0);
    if (wr_stale_own && !wr_cleared) assert (wr_pending);
    if (rd_stale_own && !rd_cleared) assert (rd_pending);
    if (rd_pending && rd_pending_q) assert (wr_stale_peer);
    if (wr_pending && wr_pending_q) assert (rd_stale_peer);
    if (wr_held && !wr_stale && !reset_active) assert (write_bin == 0);
    if (rd_held && !rd_stale && !reset_active) assert (read_pointer == 0 && taken_ahead == 0);
    if (wr_stale_own && !wr_cleared) assert (wr_held);
    if (rd_stale_own && !rd_cleared) assert (rd_held);
    if (wr_stale_peer && !wr_cleared) assert (wr_held || rd_pending);
    if (rd_stale_peer && !rd_cleared) assert (rd_held || wr_pending);
    if (wr_stale || rd_stale || wr_clear || rd_clear || (wr_held && !reset_active))
      assert (queued == 0);
    if (!wr_stale && !rd_stale && !reset_active_q)
      assert (doomed == 0 && queued == owed_q);
    if (write_started && read_started)
      assert (doomed + queued <= owed_q);
    if (write_started && read_started && !rd_held_q)
      assert (seen_owed_q <= doomed + queued);
    if (write_started && read_started && owed_q != doomed + queued)
      assert (rd_held_q);
    if (write_started && read_started && rd_release_q)
      assert (owed_q == doomed + queued);
    if (doomed != 0 && !rd_rst && !rd_held && doom_age >= 2)
      assert (rd_pending_sync || rd_req_sync[0]);
    if (track == QUEUED)
      assert (position < doomed + queued && track_slot_q == track_data);
    if (track == QUEUED && track_doomed)
      assert (position < doomed && queued == 0);
    if (track == QUEUED && !track_doomed) begin
      assert (position < queued && doomed == 0);
      if (rd_held && !reset_active)
        assert (track_age == 0);
      if (track_age >= 2 && !rd_held_q)
        assert (meta_owed_q > position);
      if (track_age >= 3 && !rd_held_q)
        assert (seen_owed_q > position);
    end
  end

  // Take the handshake invariants that the reset proof has proved
  handshake_invariants #(.ASSUME(1)) invariants (
    .checking(step > 3), .a_edge(wr_edge), .b_edge(rd_edge), .a_rst(wr_rst), .b_rst(rd_rst),
    .a_pending(wr_pending), .b_pending(rd_pending), .a_req(wr_req), .b_req(rd_req),
    .a_tail(wr_tail), .b_tail(rd_tail), .a_held(wr_held), .b_held(rd_held),
    .a_req_sync(wr_req_sync), .b_req_sync(rd_req_sync), .a_ack_sync(wr_ack_sync), .b_ack_sync(rd_ack_sync),
    .a_pending_sync(wr_pending_sync), .b_pending_sync(rd_pending_sync)
  );

  // Tie the read registers to the memory
  generate if (!READ_STAGE) begin : g_direct
    always @(*) if (step > 3 && write_started && read_started && !rd_held && seen_ahead != 0)
      `LEMMA(rd_data == slot(read_pointer))
  end else begin : g_stage
    wire [ADDR_BITS:0] staged = fetch_pointer - taken_pointer;
    wire               early = stage_valid && !land_used && !hold_used;

    always @(*) if (step > 3 && write_started && read_started) begin
      if (!rd_held) begin
        `LEMMA(staged == land_used + hold_used)
        `LEMMA(fetch_gray == gray(fetch_pointer) && fetch_gray_ahead == gray(fetch_bin_ahead))
        if (land_used || hold_used) `LEMMA(stage_valid)
        if (behind) `LEMMA(write_seen != fetch_pointer)
        if (write_seen != fetch_pointer) `LEMMA(memory_data == slot(fetch_pointer))
        if (hold_used) `LEMMA(hold_word == slot(taken_pointer))
        if (land_used) `LEMMA(land_word == slot(taken_pointer + hold_used))
        if (early) `LEMMA(behind && primed && land_word == slot(fetch_pointer))
      end
    end
  end endgenerate

  // Reach the cases that the properties are about
  always @(*) if (step > 3) begin
    cover (taken && track_age >= 2 && !wr_stale && doomed == 0);
    cover (read && doomed != 0 && !rd_rst);
    cover (read && rd_held_q == 0 && wr_used_q == DEPTH);
  end

endmodule
