// Encapsulation engine top level

module encap_top
  import encap_pkg::*;
#(
  parameter int VARIANT   = VARIANT_OVERLAY,
  parameter int MAX_DEPTH = 6
) (
  input  logic        clk_ref,

  input  logic        ing_clk,
  input  logic        ing_frame,
  input  logic [11:0] ing_data,
  output logic        ing_fc,

  output logic        eg_clk,
  output logic        eg_frame,
  output logic [15:0] eg_data,
  input  logic        eg_fc,

  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_n,
  output logic [3:0]  sram_bw_n,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_irq_n
);

  // Unloaded latency T_u in egress word times, from the specification (D7)
  localparam int UNLOADED_WORDS = VARIANT == VARIANT_LABEL ? (MAX_DEPTH > 6 ? 107 : 100)
                                                           : (MAX_DEPTH > 6 ? 110 : 103);

  // Shell to core
  logic                  clk_core, rst_core;
  logic                  in_valid, in_ready, in_sof, in_eof, in_error;
  logic [95:0]           in_data;
  logic [3:0]            in_bytes;
  logic [2:0]            in_cause;
  logic                  in_writeoff;
  logic                  ingress_held_core;
  logic [16:0]           ingress_sofs_core;
  logic [10:0]           ingress_entries_core;
  logic [16:0]           frames_sent_core, frames_fenced_core;
  logic                  egress_quiet_core, egress_paused_core;
  logic [3:0]            grant_next;
  logic                  grant_clear;
  logic [17:0]           horizon;
  logic                  order_valid, order_ready;
  logic [1:0]            order_data;
  logic [2:0]            egress_held_core;
  logic [1:0]            lane_valid, lane_ready, lane_sof, lane_eof, lane_error;
  logic [1:0][1:0]       lane_kind;
  logic [1:0][127:0]     lane_data;
  logic [1:0][4:0]       lane_bytes;
  logic                  table_valid, table_ready, table_done;
  logic [11:0]           table_pointer;
  logic [511:0]          table_data;
  logic [18:0]           table_inject;
  logic                  scrub_enable_core;
  logic [1:0]            cnt_valid;
  logic [1:0][17:0]      cnt_set;
  logic [1:0][13:0]      cnt_in_bytes;
  logic [1:0][15:0]      cnt_out_bytes;
  logic [2:0]            drop_valid;
  logic [2:0][2:0]       drop_cause;
  logic                  ecc_corrected, ecc_uncorrectable, scrub_corrected;
  logic [7:0]            id_variant, id_depth;
  logic [9:0]            header_max, header_limit, limit_in_effect;
  logic                  header_over, recall, room_held;

  // Pins with both directions
  logic [35:0] sram_dq_out, sram_dq_release, sram_dq_in;
  logic [3:0]  qspi_out, qspi_release, qspi_in;

  // Drive each SRAM data pin from its own tristate register
  for (genvar index = 0; index < 36; index++) begin : g_dq_pad
    BB u_pad (.I(sram_dq_out[index]), .T(sram_dq_release[index]), .O(sram_dq_in[index]), .B(sram_dq[index]));
  end

  // Drive each QSPI data pin from its own tristate register
  for (genvar index = 0; index < 4; index++) begin : g_qspi_pad
    BB u_pad (.I(qspi_out[index]), .T(qspi_release[index]), .O(qspi_in[index]), .B(qspi_io[index]));
  end

  // Shell
  encap_shell u_shell (
    .clk_ref, .ing_clk, .ing_frame, .ing_data, .ing_fc, .eg_clk, .eg_frame, .eg_data, .eg_fc,
    .sram_clk, .sram_addr, .sram_dq_out, .sram_dq_release, .sram_dq_in,
    .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_bw_n,
    .qspi_sck, .qspi_cs_n, .qspi_in, .qspi_out, .qspi_release, .host_irq_n,
    .clk_core, .rst_core,
    .in_valid, .in_ready, .in_data, .in_bytes, .in_sof, .in_eof, .in_error, .in_cause, .in_writeoff,
    .ingress_held_core, .ingress_sofs_core, .ingress_entries_core,
    .frames_sent_core, .frames_fenced_core, .egress_quiet_core, .egress_paused_core, .grant_next, .grant_clear,
    .order_valid, .order_ready, .order_data, .egress_held_core,
    .lane_valid, .lane_ready, .lane_kind, .lane_data, .lane_bytes, .lane_sof, .lane_eof, .lane_error,
    .table_valid, .table_ready, .table_pointer, .table_data, .table_inject, .table_done,
    .scrub_enable_core,
    .cnt_valid, .cnt_set, .cnt_in_bytes, .cnt_out_bytes,
    .drop_valid, .drop_cause, .ecc_corrected, .ecc_uncorrectable, .scrub_corrected,
    .id_variant, .id_depth, .header_max, .header_limit, .limit_in_effect, .header_over, .recall,
    .room_held
  );

  // Core
  encap_core #(
    .VARIANT(VARIANT), .MAX_DEPTH(MAX_DEPTH), .UNLOADED_WORDS(UNLOADED_WORDS)
  ) u_core (
    .id_variant, .id_depth, .header_max,
    .clk(clk_core), .rst(rst_core),
    .in_valid, .in_ready, .in_data, .in_bytes, .in_sof, .in_eof, .in_error, .in_cause, .in_writeoff,
    .ingress_held(ingress_held_core), .ingress_sofs(ingress_sofs_core), .ingress_entries(ingress_entries_core),
    .frames_sent(frames_sent_core), .frames_fenced(frames_fenced_core),
    .egress_quiet(egress_quiet_core), .egress_paused(egress_paused_core), .grant_next, .grant_clear, .horizon,
    .header_limit, .limit_in_effect, .header_over, .recall, .room_held,
    .order_valid, .order_ready, .order_data, .egress_held(egress_held_core),
    .lane_valid, .lane_ready, .lane_kind, .lane_data, .lane_bytes, .lane_sof, .lane_eof, .lane_error,
    .table_valid, .table_ready, .table_pointer, .table_data, .table_inject, .table_done,
    .scrub_enable(scrub_enable_core),
    .cnt_valid, .cnt_set, .cnt_in_bytes, .cnt_out_bytes,
    .drop_valid, .drop_cause, .ecc_corrected, .ecc_uncorrectable, .scrub_corrected
  );

endmodule
