// Register file to core crossings

module host_bridge #(
  parameter int DROP_PORTS = 3
) (
  input  logic                          clk_ref,
  input  logic                          rst_ref,
  input  logic                          clk_core,
  input  logic                          rst_core,

  // Table commit, reference side, fields held by the register file until done
  input  logic                          commit_go,
  input  logic [11:0]                   commit_pointer,
  input  logic [511:0]                  commit_data,
  input  logic [18:0]                   commit_inject,
  output logic                          commit_done,
  output logic                          core_held,

  // Event counter copies, reference side
  output logic                          counts_valid,
  output logic [9:0][31:0]              counts,

  input  logic                          scrub_enable,
  output logic                          scrub_enable_core,

  // Header limit, reference side, value held by the register file until done
  input  logic                          limit_go,
  input  logic [9:0]                    limit_value,
  output logic                          limit_done,
  output logic                          limit_settled_ref,
  output logic                          header_over_ref,

  // Header limit, core side
  input  logic [9:0]                    header_max,
  output logic [9:0]                    header_limit,
  input  logic [9:0]                    limit_in_effect,
  input  logic                          header_over,

  // Table write port, core side
  output logic                          table_valid,
  input  logic                          table_ready,
  output logic [11:0]                   table_pointer,
  output logic [511:0]                  table_data,
  output logic [18:0]                   table_inject,
  input  logic                          table_done,

  // Events, core side
  input  logic [DROP_PORTS-1:0]         drop_valid,
  input  logic [DROP_PORTS-1:0][2:0]    drop_cause,
  input  logic                          ecc_corrected,
  input  logic                          ecc_uncorrectable,
  input  logic                          scrub_corrected
);

  localparam int COUNT_ECC_CORRECTED = 8;
  localparam int COUNT_SCRUB         = 9;
  localparam int COUNT_UNCORRECTABLE = 0;

  // Reset handshake, shared by every toggle pair below
  logic ref_req, ref_ack, ref_clear, ref_pending;
  logic core_req, core_ack, core_held_local, core_clear, core_pending;

  crossing_reset ref_reset (
    .clk(clk_ref), .rst(rst_ref), .peer_req(core_req), .peer_ack(core_ack), .peer_pending(core_pending),
    .req(ref_req), .ack(ref_ack), .pending(ref_pending), .held(core_held), .clear(ref_clear)
  );

  crossing_reset core_reset (
    .clk(clk_core), .rst(rst_core), .peer_req(ref_req), .peer_ack(ref_ack), .peer_pending(ref_pending),
    .req(core_req), .ack(core_ack), .pending(core_pending), .held(core_held_local), .clear(core_clear)
  );

  // Table write request toggle, reference side
  logic write_request, write_answer_seen, write_answer_last;
  logic write_answer;

  always_ff @(posedge clk_ref)
    if (ref_clear)                   write_request <= 1'b0;
    else if (commit_go && !core_held) write_request <= !write_request;

  // Synchronizers in this block clear while held, together with the toggles
  logic [1:0] write_answer_sync;

  always_ff @(posedge clk_ref)
    if (core_held) begin
      write_answer_sync <= 2'b00;
      write_answer_last <= 1'b0;
    end else begin
      write_answer_sync <= {write_answer_sync[0], write_answer};
      write_answer_last <= write_answer_seen;
    end

  assign write_answer_seen = write_answer_sync[1];

  assign commit_done = write_answer_seen != write_answer_last;

  // Table write, core side
  // The pointer, data and injection bits are driven straight from the register
  // file, which holds them until done. They are stable for at least two core
  // cycles before valid rises, so the path is a quasi-static crossing.
  logic [1:0] write_request_sync;
  logic       write_request_seen, write_pending;

  always_ff @(posedge clk_core)
    if (core_held_local) write_request_sync <= 2'b00;
    else                 write_request_sync <= {write_request_sync[0], write_request};

  assign write_request_seen = write_request_sync[1];

  always_ff @(posedge clk_core)
    if (core_clear) begin
      write_answer  <= 1'b0;
      write_pending <= 1'b0;
      table_valid   <= 1'b0;
    end else if (core_held_local) begin
      table_valid   <= 1'b0;
      write_pending <= 1'b0;
    end else if (!write_pending) begin
      if (write_request_seen != write_answer) begin
        table_valid   <= 1'b1;
        write_pending <= 1'b1;
      end
    end else begin
      if (table_valid && table_ready) table_valid <= 1'b0;
      if (table_done && (!table_valid || table_ready)) begin
        write_pending <= 1'b0;
        write_answer  <= write_request_seen;
      end
    end

  assign table_pointer = commit_pointer;
  assign table_data    = commit_data;
  assign table_inject  = commit_inject;

  // Count events in the core
  // The counters take no reset, so that a reset of the core alone loses no
  // count. They start at zero at configuration.
  logic [9:0][31:0] core_counts;
  logic [9:0][1:0]  increment;
  logic [9:0][1:0]  increment_q;

  initial core_counts = '0;
  initial increment_q = '0;

  // Register the event ports first, the drop ports come from across the core
  // Events are dropped while the core is in reset, because some of their
  // sources are cleared only at the first clock edge of the reset.
  logic [DROP_PORTS-1:0]      drop_valid_q;
  logic [DROP_PORTS-1:0][2:0] drop_cause_q;
  logic                       corrected_q, uncorrectable_q, scrub_q;

  initial drop_valid_q    = '0;
  initial corrected_q     = 1'b0;
  initial uncorrectable_q = 1'b0;
  initial scrub_q         = 1'b0;

  always_ff @(posedge clk_core) begin
    drop_valid_q    <= rst_core ? '0 : drop_valid;
    drop_cause_q    <= drop_cause;
    corrected_q     <= !rst_core && ecc_corrected;
    uncorrectable_q <= !rst_core && ecc_uncorrectable;
    scrub_q         <= !rst_core && scrub_corrected;
  end

  always_comb begin
    increment = '0;
    for (int port = 0; port < DROP_PORTS; port++)
      if (drop_valid_q[port] && drop_cause_q[port] != 3'd0)
        increment[drop_cause_q[port]] = increment[drop_cause_q[port]] + 2'd1;
    increment[COUNT_UNCORRECTABLE] = {1'b0, uncorrectable_q};
    increment[COUNT_ECC_CORRECTED] = {1'b0, corrected_q};
    increment[COUNT_SCRUB]         = {1'b0, scrub_q};
  end

  always_ff @(posedge clk_core)
    increment_q <= increment;

  always_ff @(posedge clk_core)
    for (int index = 0; index < 10; index++)
      core_counts[index] <= core_counts[index] + {30'd0, increment_q[index]};

  // Copy the counters on each snapshot request
  logic             snapshot_request, snapshot_request_seen, snapshot_answer, snapshot_answer_seen;
  logic             snapshot_started;
  logic [1:0]       snapshot_request_sync, snapshot_answer_sync;
  logic [9:0][31:0] snapshot;

  always_ff @(posedge clk_core)
    if (core_held_local) snapshot_request_sync <= 2'b00;
    else                 snapshot_request_sync <= {snapshot_request_sync[0], snapshot_request};

  assign snapshot_request_seen = snapshot_request_sync[1];

  always_ff @(posedge clk_core)
    if (core_clear) snapshot_answer <= 1'b0;
    else if (!core_held_local && snapshot_request_seen != snapshot_answer) begin
      snapshot        <= core_counts;
      snapshot_answer <= snapshot_request_seen;
    end

  // Request snapshots back to back from the reference side
  // The snapshot is held in the core until the next request, so it is
  // stable whenever the answer has been seen here.
  always_ff @(posedge clk_ref)
    if (core_held) snapshot_answer_sync <= 2'b00;
    else           snapshot_answer_sync <= {snapshot_answer_sync[0], snapshot_answer};

  assign snapshot_answer_seen = snapshot_answer_sync[1];

  always_ff @(posedge clk_ref)
    if (ref_clear) begin
      snapshot_request <= 1'b0;
      snapshot_started <= 1'b0;
      counts_valid     <= 1'b0;
    end else begin
      counts_valid <= 1'b0;
      if (!core_held && snapshot_answer_seen == snapshot_request) begin
        if (snapshot_started) begin
          counts       <= snapshot;
          counts_valid <= 1'b1;
        end
        snapshot_started <= 1'b1;
        snapshot_request <= !snapshot_request;
      end
    end

  // Scrubber enable level
  sync_bit scrub_sync (.clk(clk_core), .rst(rst_core), .d(scrub_enable), .q(scrub_enable_core));

  // Header limit request toggle, reference side
  logic       limit_request, limit_answer;
  logic [1:0] limit_answer_sync;
  logic       limit_answer_last;
  logic       limit_settled;
  logic [1:0] limit_settled_sync;

  always_ff @(posedge clk_ref)
    if (ref_clear)                    limit_request <= 1'b0;
    else if (limit_go && !core_held) limit_request <= !limit_request;

  always_ff @(posedge clk_ref)
    if (core_held) begin
      limit_answer_sync  <= 2'b00;
      limit_answer_last  <= 1'b0;
      limit_settled_sync <= 2'b00;
    end else begin
      limit_answer_sync  <= {limit_answer_sync[0], limit_answer};
      limit_answer_last  <= limit_answer_sync[1];
      limit_settled_sync <= {limit_settled_sync[0], limit_settled};
    end

  assign limit_done        = limit_answer_sync[1] != limit_answer_last;
  assign limit_settled_ref = limit_settled_sync[1];

  // Header limit, core side
  // The value comes straight from the register file, which holds it from
  // the request until the answer. Each request is answered once its value
  // is taken, so a newer value can replace one not yet in effect. The
  // settled level falls a cycle before the answer, so the register file
  // never reads a level left from the value before. The taken value keeps
  // through a core reset.
  logic [1:0] limit_request_sync;
  logic       limit_taken;
  logic       limit_kept;
  logic [9:0] limit_core;
  logic [9:0] limit_effect_core;

  initial limit_kept = 1'b0;

  always_ff @(posedge clk_core)
    if (core_held_local) limit_request_sync <= 2'b00;
    else                 limit_request_sync <= {limit_request_sync[0], limit_request};

  always_ff @(posedge clk_core)
    limit_effect_core <= limit_in_effect;

  always_ff @(posedge clk_core)
    if (core_clear) begin
      limit_answer  <= 1'b0;
      limit_taken   <= 1'b0;
      limit_settled <= 1'b0;
    end else if (core_held_local) begin
      limit_taken   <= 1'b0;
      limit_settled <= 1'b0;
    end else if (limit_request_sync[1] != limit_answer) begin
      limit_settled <= 1'b0;
      if (!limit_taken) begin
        limit_taken <= 1'b1;
      end else begin
        limit_taken  <= 1'b0;
        limit_answer <= limit_request_sync[1];
      end
    end else begin
      limit_settled <= limit_effect_core == header_limit;
    end

  always_ff @(posedge clk_core)
    if (!core_held_local && limit_request_sync[1] != limit_answer && !limit_taken) begin
      limit_core <= limit_value;
      limit_kept <= 1'b1;
    end

  assign header_limit = limit_kept ? limit_core : header_max;

  // Header over limit events, toggled at most once in 16 core cycles so
  // that the reference side sees every change
  logic       over_toggle, over_owed;
  logic [3:0] over_wait;
  logic [2:0] over_sync;

  always_ff @(posedge clk_core)
    if (core_clear) begin
      over_toggle <= 1'b0;
      over_owed   <= 1'b0;
      over_wait   <= '0;
    end else begin
      if (over_wait != 4'd0)
        over_wait <= over_wait - 4'd1;
      if (core_held_local) begin
        over_owed <= 1'b0;
      end else if (over_owed && over_wait == 4'd0) begin
        over_toggle <= !over_toggle;
        over_owed   <= header_over;
        over_wait   <= 4'd15;
      end else begin
        over_owed <= over_owed || header_over;
      end
    end

  always_ff @(posedge clk_ref)
    if (core_held) over_sync <= 3'b000;
    else           over_sync <= {over_sync[1:0], over_toggle};

  assign header_over_ref = over_sync[2] != over_sync[1];

endmodule
