// Chain core for timing alone

module chain_ooc #(
  parameter int MAX_DEPTH = 6
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [1:0]                    desc_valid,
  output logic [1:0]                    desc_ready,
  input  encap_pkg::descriptor_t [1:0]  desc,
  input  logic [1:0][1:0]               slot_free,
  output logic [1:0]                    entry_valid,
  output logic [1:0]                    entry_slot,
  output logic [1:0][2:0]               entry_index,
  output logic [1:0][511:0]             entry_data,
  output logic [1:0]                    done_valid,
  output logic [1:0]                    done_slot,
  output logic [1:0][2:0]               done_cause,
  output logic [1:0][2:0]               done_depth,
  output encap_pkg::descriptor_t [1:0]  done_desc,
  input  logic [1:0]                    flush,

  input  logic                          wr_valid,
  output logic                          wr_ready,
  input  logic [11:0]                   wr_pointer,
  input  logic [511:0]                  wr_data,
  input  logic [18:0]                   wr_inject,
  output logic                          wr_done,

  input  logic                          scrub_enable,
  output logic                          ecc_corrected,
  output logic                          ecc_uncorrectable,
  output logic                          scrub_corrected
);

  // Copy the reset as the core does
  logic rst_chain;

  reset_copy u_chain_reset (.clk, .rst, .rst_copy(rst_chain));

  // Register the core clock inputs
  // In the full design each of them leaves a register of the dispatcher,
  // the lanes or the host bridge. The table entry, its pointer and its
  // injection bits stay ports, because they are held data from the
  // reference clock there.
  logic [1:0]                    desc_valid_q;
  encap_pkg::descriptor_t [1:0]  desc_q;
  logic [1:0][1:0]               slot_free_q;
  logic [1:0]                    flush_q;
  logic                          wr_valid_q;
  logic                          scrub_enable_q;

  always_ff @(posedge clk) begin
    desc_valid_q   <= desc_valid;
    desc_q         <= desc;
    slot_free_q    <= slot_free;
    flush_q        <= flush;
    wr_valid_q     <= wr_valid;
    scrub_enable_q <= scrub_enable;
  end

  // Chain core
  // The entry and the finished descriptor leave registers of the core and
  // stay ports.
  logic [1:0]       desc_ready_d;
  logic [1:0]       entry_valid_d, entry_slot_d;
  logic [1:0][2:0]  entry_index_d;
  logic [1:0]       done_valid_d, done_slot_d;
  logic [1:0][2:0]  done_cause_d, done_depth_d;
  logic             wr_ready_d, wr_done_d;
  logic             ecc_corrected_d, ecc_uncorrectable_d, scrub_corrected_d;

  chain_core #(.MAX_DEPTH(MAX_DEPTH)) u_chain (
    .clk, .rst(rst_chain),
    .desc_valid(desc_valid_q), .desc_ready(desc_ready_d), .desc(desc_q), .slot_free(slot_free_q),
    .entry_valid(entry_valid_d), .entry_slot(entry_slot_d), .entry_index(entry_index_d), .entry_data,
    .done_valid(done_valid_d), .done_slot(done_slot_d), .done_cause(done_cause_d),
    .done_depth(done_depth_d), .done_desc,
    .flush(flush_q),
    .wr_valid(wr_valid_q), .wr_ready(wr_ready_d), .wr_pointer, .wr_data, .wr_inject, .wr_done(wr_done_d),
    .scrub_enable(scrub_enable_q), .ecc_corrected(ecc_corrected_d),
    .ecc_uncorrectable(ecc_uncorrectable_d), .scrub_corrected(scrub_corrected_d)
  );

  // Register the control outputs
  always_ff @(posedge clk) begin
    desc_ready        <= desc_ready_d;
    entry_valid       <= entry_valid_d;
    entry_slot        <= entry_slot_d;
    entry_index       <= entry_index_d;
    done_valid        <= done_valid_d;
    done_slot         <= done_slot_d;
    done_cause        <= done_cause_d;
    done_depth        <= done_depth_d;
    wr_ready          <= wr_ready_d;
    wr_done           <= wr_done_d;
    ecc_corrected     <= ecc_corrected_d;
    ecc_uncorrectable <= ecc_uncorrectable_d;
    scrub_corrected   <= scrub_corrected_d;
  end

endmodule
