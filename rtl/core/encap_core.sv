// Core lanes and chain table

module encap_core
  import encap_pkg::*;
#(
  parameter int VARIANT         = VARIANT_OVERLAY,
  parameter int MAX_DEPTH       = 6,
  parameter int UNLOADED_WORDS = 103
) (
  // build figures for the ID register
  output logic [7:0]             id_variant,
  output logic [7:0]             id_depth,
  output logic [9:0]             header_max,

  input  logic                   clk,
  input  logic                   rst,

  // ingress FIFO, read side
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [95:0]            in_data,
  input  logic [3:0]             in_bytes,
  input  logic                   in_sof,
  input  logic                   in_eof,
  input  logic                   in_error,
  input  logic [2:0]             in_cause,
  input  logic                   in_writeoff,
  input  logic                   ingress_held,
  input  logic [16:0]            ingress_sofs,
  input  logic [10:0]            ingress_entries,

  // admission
  input  logic [16:0]            frames_sent,
  input  logic [16:0]            frames_fenced,
  input  logic                   egress_quiet,
  input  logic                   egress_paused,
  output logic [3:0]             grant_next,
  output logic                   grant_clear,
  output logic [17:0]            horizon,
  input  logic [9:0]             header_limit,
  output logic [9:0]             limit_in_effect,
  output logic                   header_over,
  output logic                   recall,
  output logic                   room_held,

  // order FIFO, write side
  output logic                   order_valid,
  input  logic                   order_ready,
  output logic [1:0]             order_data,
  input  logic [2:0]             egress_held,

  // lane output FIFOs, write side
  output logic [1:0]             lane_valid,
  input  logic [1:0]             lane_ready,
  output logic [1:0][1:0]        lane_kind,
  output logic [1:0][127:0]      lane_data,
  output logic [1:0][4:0]        lane_bytes,
  output logic [1:0]             lane_sof,
  output logic [1:0]             lane_eof,
  output logic [1:0]             lane_error,

  // table write
  input  logic                   table_valid,
  output logic                   table_ready,
  input  logic [11:0]            table_pointer,
  input  logic [511:0]           table_data,
  input  logic [18:0]            table_inject,
  output logic                   table_done,
  input  logic                   scrub_enable,

  // counter updates
  output logic [1:0]             cnt_valid,
  output logic [1:0][17:0]       cnt_set,
  output logic [1:0][13:0]       cnt_in_bytes,
  output logic [1:0][15:0]       cnt_out_bytes,

  // events
  output logic [2:0]             drop_valid,
  output logic [2:0][2:0]        drop_cause,
  output logic                   ecc_corrected,
  output logic                   ecc_uncorrectable,
  output logic                   scrub_corrected
);

  assign id_variant = 8'(VARIANT);
  assign id_depth   = 8'(MAX_DEPTH);
  assign header_max = 10'(VARIANT == VARIANT_LABEL ? 26 + 4 * MAX_DEPTH : 74 * MAX_DEPTH);

  // Copy the reset for each unit
  logic rst_dispatch, rst_chain;

  reset_copy u_dispatch_reset (.clk, .rst, .rst_copy(rst_dispatch));
  reset_copy u_chain_reset (.clk, .rst, .rst_copy(rst_chain));

  // Dispatcher
  logic [1:0]            desc_valid, desc_ready;
  descriptor_t [1:0]     desc;
  logic [1:0]            pay_valid, pay_room;
  // The payload FIFO's own ready is for the testbenches, the dispatcher
  // offers a beat only on the registered room flag
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]            pay_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]          pay_data;
  logic [4:0]            pay_bytes;
  logic                  pay_last, pay_error;
  logic [2:0]            pay_cause;
  logic [1:0][9:0]       pay_used;
  logic [1:0]            walk_valid, walk_dropped, marker_pending;
  logic [1:0][9:0]       walk_length;
  logic [1:0]            flush;
  logic                  flush_now, flush_marker;
  logic                  table_open, chain_ready;
  logic [1:0][2:0]       walk_wait;

  dispatcher #(
    .VARIANT(VARIANT), .MAX_DEPTH(MAX_DEPTH), .UNLOADED_WORDS(UNLOADED_WORDS),
    .GRANT_BITS(4), .USED_BITS(10)
  ) u_dispatcher (
    .clk, .rst(rst_dispatch),
    .in_valid, .in_ready, .in_data, .in_bytes, .in_sof, .in_eof, .in_error, .in_cause, .in_writeoff,
    .ingress_held, .egress_held(egress_held[2]), .ingress_sofs, .ingress_entries, .egress_quiet, .egress_paused,
    .grant_next, .grant_clear, .horizon, .header_limit, .limit_in_effect, .header_over, .recall, .room_held,
    .table_request(table_valid), .table_written(table_done), .table_open,
    .desc_valid, .desc_ready, .desc,
    .pay_valid, .pay_room, .pay_data, .pay_bytes, .pay_last, .pay_error, .pay_cause, .pay_used,
    .walk_valid, .walk_length, .walk_dropped, .marker_pending, .walk_wait,
    .lane_counted(cnt_valid), .lane_dropped(drop_valid[1:0]), .frames_sent, .frames_fenced,
    .order_valid, .order_ready, .order_data,
    .flush, .flush_now, .flush_marker,
    .drop_valid(drop_valid[2]), .drop_cause(drop_cause[2])
  );

  // Chain table and prefetch engines
  logic [1:0][1:0]       slot_free;
  logic [1:0]            entry_valid, entry_slot, done_valid, done_slot;
  logic [1:0][2:0]       entry_index, done_cause, done_depth;
  logic [1:0][511:0]     entry_data;
  descriptor_t [1:0]     done_desc;

  chain_core #(.MAX_DEPTH(MAX_DEPTH)) u_chain (
    .clk, .rst(rst_chain),
    .desc_valid, .desc_ready, .desc, .slot_free,
    .entry_valid, .entry_slot, .entry_index, .entry_data,
    .done_valid, .done_slot, .done_cause, .done_depth, .done_desc, .walk_wait,
    .flush,
    .wr_valid(table_valid && table_open), .wr_ready(chain_ready), .wr_pointer(table_pointer),
    .wr_data(table_data), .wr_inject(table_inject), .wr_done(table_done),
    .scrub_enable, .ecc_corrected, .ecc_uncorrectable, .scrub_corrected
  );

  // Hold table writes until the dispatcher lets them through
  assign table_ready = chain_ready && table_open;

  // Lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic         info_valid, info_ready, hdr_valid, hdr_ready, hdr_last;
    logic [9:0]   info_length;
    logic [2:0]   info_cause;
    logic [63:0]  info_desc;
    logic [127:0] hdr_data;
    logic [4:0]   hdr_bytes;

    logic         asm_rst, shift_rst;

    reset_copy u_asm_reset (.clk, .rst, .rst_copy(asm_rst));
    reset_copy u_shift_reset (.clk, .rst, .rst_copy(shift_rst));

    // Register the flush inside each lane, in step with the dispatcher's own
    // flush register, so that no lane logic waits on a wire from the dispatcher
    (* replica *) logic asm_flush;
    (* replica *) logic shift_flush;

    always_ff @(posedge clk)
      asm_flush <= asm_rst || flush_now;

    always_ff @(posedge clk)
      shift_flush <= shift_rst || flush_now;

    header_asm #(.VARIANT(VARIANT), .MAX_DEPTH(MAX_DEPTH)) u_asm (
      .clk, .rst(asm_rst), .flush(asm_flush),
      .slot_free(slot_free[lane]),
      .entry_valid(entry_valid[lane]), .entry_slot(entry_slot[lane]),
      .entry_index(entry_index[lane]), .entry_data(entry_data[lane]),
      .done_valid(done_valid[lane]), .done_slot(done_slot[lane]),
      .done_cause(done_cause[lane]), .done_depth(done_depth[lane]), .done_desc(done_desc[lane]),
      .info_valid, .info_ready, .info_length, .info_cause, .info_desc,
      .hdr_valid, .hdr_ready, .hdr_data, .hdr_bytes, .hdr_last
    );

    insert_shift #(.FIFO_ADDR_BITS(9)) u_shift (
      .clk, .rst(shift_rst), .flush(shift_flush), .flush_marker, .egress_held(egress_held[lane]),
      .pay_valid(pay_valid[lane]), .pay_ready(pay_ready[lane]), .pay_room(pay_room[lane]),
      .pay_data, .pay_bytes,
      .pay_last, .pay_error, .pay_cause, .pay_used(pay_used[lane]),
      .info_valid, .info_ready, .info_length, .info_cause, .info_desc,
      .hdr_valid, .hdr_ready, .hdr_data, .hdr_bytes, .hdr_last,
      .out_valid(lane_valid[lane]), .out_ready(lane_ready[lane]), .out_kind(lane_kind[lane]),
      .out_data(lane_data[lane]), .out_bytes(lane_bytes[lane]), .out_sof(lane_sof[lane]),
      .out_eof(lane_eof[lane]), .out_error(lane_error[lane]),
      .cnt_valid(cnt_valid[lane]), .cnt_set(cnt_set[lane]),
      .cnt_in_bytes(cnt_in_bytes[lane]), .cnt_out_bytes(cnt_out_bytes[lane]),
      .drop_valid(drop_valid[lane]), .drop_cause(drop_cause[lane]),
      .walk_length_valid(walk_valid[lane]), .walk_length(walk_length[lane]),
      .walk_dropped(walk_dropped[lane]), .marker_pending(marker_pending[lane])
    );
  end

endmodule
