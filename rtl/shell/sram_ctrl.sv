// Counter read-modify-write pipeline

module sram_ctrl #(
  parameter int FRAME        = 8,
  parameter int WRITE_SLOT   = 5,
  parameter int READ_LATENCY = 5
) (
  input  logic                  clk,
  input  logic                  rst,

  // Lane updates from the crossing FIFOs
  input  logic [1:0]            update_valid,
  output logic [1:0]            update_ready,
  input  logic [1:0][47:0]      update_data,

  // Host command, held until taken
  input  logic                  host_valid,
  output logic                  host_ready,
  input  logic                  host_clear,
  input  logic [17:0]           host_set,
  output logic                  host_done,
  output logic [2:0][35:0]      host_result,

  // Updates taken from the FIFOs and lost to a reset, modulo 256
  output logic [7:0]            lost_count,

  // SRAM pins
  output logic                  sram_clk,
  (* syn_useioff *)
  output logic [19:0]           sram_addr,
  (* syn_useioff *)
  output logic [35:0]           dq_out,
  output logic [35:0]           dq_release,
  input  logic [35:0]           dq_in,
  (* syn_useioff *)
  output logic                  sram_ce_n,
  (* syn_useioff *)
  output logic                  sram_we_n,
  (* syn_useioff *)
  output logic                  sram_oe_n,
  output logic                  sram_adv_n,
  output logic [3:0]            sram_bw_n
);

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_READ   = 2'd1;
  localparam logic [1:0] KIND_CLEAR  = 2'd2;
  localparam int         WORDS       = 3;

  // A job takes merges for 13 cycles at most and the head refills every
  // other cycle, so it sums at most 8 updates of up to 65,535 bytes.
  localparam int         MERGE_BITS  = 20;

  typedef logic [2:0] slot_t;

  // Stage one update a lane
  // The FIFO read then depends on one flop, not on the head logic.
  logic [1:0]       staged_valid, staged_taken;
  logic [1:0][47:0] staged_data;

  assign update_ready = ~staged_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) staged_valid <= 2'b00;
    else     staged_valid <= (staged_valid & ~staged_taken) | (update_valid & ~staged_valid);

  for (genvar lane = 0; lane < 2; lane++) begin : g_stage
    always_ff @(posedge clk)
      if (!staged_valid[lane]) staged_data[lane] <= update_data[lane];
  end

  // Queue head, loaded round robin from both lanes and the host
  logic        head_valid, head_update, head_taken, head_load;
  logic [1:0]  head_kind;
  logic [17:0] head_set;
  logic [13:0] head_in_bytes;
  logic [15:0] head_out_bytes;
  logic [1:0]  last_source, source, picked_source;
  logic        source_found, picked_found, picked_host, picked_present;

  always_comb begin
    source_found = 1'b0;
    source       = 2'd0;
    for (int step = 1; step <= 3; step++) begin
      int candidate;
      candidate = (int'(last_source) + step) % 3;
      if (!source_found && (candidate == 2 ? host_valid : staged_valid[candidate])) begin
        source_found = 1'b1;
        source       = 2'(candidate);
      end
    end
  end

  // Register the round robin choice for the next cycle
  // A choice is used only at an empty head, so nothing was taken in the
  // cycle that made it and the chosen request still waits. Only the host
  // request can be withdrawn, by a crossing reset, so it is tested again.
  // A request that reaches an empty head waits one cycle longer for this.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      picked_found  <= 1'b0;
      picked_source <= 2'd0;
      picked_host   <= 1'b0;
    end else begin
      picked_found  <= source_found;
      picked_source <= source;
      picked_host   <= source_found && source == 2'd2;
    end

  // Load only an empty head, so that no set compare reaches the load. A
  // request then takes two cycles, far above the update rate, and a job
  // started in slot 0 can take its first merge in slot 2.
  assign picked_present  = picked_found && (!picked_host || host_valid);
  assign head_load       = picked_present && !head_valid;
  assign staged_taken[0] = head_load && picked_source == 2'd0;
  assign staged_taken[1] = head_load && picked_source == 2'd1;
  assign host_ready      = head_load && picked_host;

  // Keep an update at the head in its own flag, so the merge decisions
  // start from one register rather than from the head kind
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid  <= 1'b0;
      head_update <= 1'b0;
      last_source <= 2'd2;
    end else begin
      if (head_taken) begin
        head_valid  <= 1'b0;
        head_update <= 1'b0;
      end
      if (head_load) begin
        head_valid  <= 1'b1;
        head_update <= !picked_host;
        last_source <= picked_source;
      end
    end

  always_ff @(posedge clk)
    if (head_load) begin
      if (picked_host) begin
        head_kind      <= host_clear ? KIND_CLEAR : KIND_READ;
        head_set       <= host_set;
        head_in_bytes  <= '0;
        head_out_bytes <= '0;
      end else begin
        head_kind      <= KIND_UPDATE;
        {head_set, head_in_bytes, head_out_bytes} <= staged_data[picked_source[0]];
      end
    end

  // Pipeline state, one job reading and one writing
  slot_t                slot;
  (* replica *) logic   frame_end;
  logic                 read_valid, write_valid;
  logic [1:0]           read_kind;
  logic [17:0]          read_set, write_set;
  logic [2:0][35:0]     read_base, write_base;
  logic [2:0][MERGE_BITS-1:0] read_merged, write_merged;
  (* syn_useioff *) logic [35:0] capture;

  // Compare each waiting request with the job sets in two steps
  // The two-bit slices of each staged set and the host set are registered
  // against the read, write and head sets every cycle, and the load joins
  // the picked request's slices. The slices are a cycle old, so a start in
  // that cycle turns the read compare to the old head set, and a frame end
  // in that cycle or the load cycle turns the write compare to the old read
  // set. A waiting head keeps its flags, because only its own start changes
  // the read set, and passes the read flag on at each frame end.
  localparam int SLICES = 9;

  logic [2:0][17:0]       waiting_set;
  logic [2:0][SLICES-1:0] slice_read, slice_write, slice_head;
  logic                   waiting_in_read, waiting_in_write;
  logic [2:0]             waiting_pick;
  logic                   start_last;
  logic                   head_in_read, head_in_write;

  assign waiting_set = {host_set, staged_data[1][47:30], staged_data[0][47:30]};

  // Turn the write slices to the read set across a frame end
  // A frame end in the cycle of use or the one before falls in slots 7 and
  // 0, so the choice is registered from the slot a cycle ahead, and the
  // frame end, which drives some 200 loads, stays off the head flags.
  logic        write_turned;
  logic [17:0] write_compare_set;

  initial write_turned = 1'b0;

  always_ff @(posedge clk)
    write_turned <= slot == slot_t'(FRAME - 3) || slot == slot_t'(FRAME - 2);

  assign write_compare_set = write_turned ? read_set : write_set;

  for (genvar index = 0; index < 3; index++) begin : g_compare
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      always_ff @(posedge clk) begin
        slice_read[index][slice]  <= waiting_set[index][2*slice +: 2] == read_set[2*slice +: 2];
        slice_write[index][slice] <= waiting_set[index][2*slice +: 2] == write_compare_set[2*slice +: 2];
        slice_head[index][slice]  <= waiting_set[index][2*slice +: 2] == head_set[2*slice +: 2];
      end
    end
  end

  // Keep the pick one-hot beside the source
  always_ff @(posedge clk or posedge rst)
    if (rst) waiting_pick <= 3'b001;
    else     waiting_pick <= 3'b001 << source;

  // Join the picked request's slices in kept LUTs
  // Left whole, synthesis chained the nine slices, the pick and the load
  // seven LUTs deep in front of the head flags.
  localparam int GROUPS = SLICES / 3;

  (* keep *) logic [2:0][GROUPS-1:0] group_read, group_write, group_head;
  (* keep *) logic [2:0]             picked_read, picked_write, picked_head;

  for (genvar index = 0; index < 3; index++) begin : g_pick
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign group_read[index][group]  = waiting_pick[index] && &slice_read[index][3*group +: 3];
      assign group_write[index][group] = waiting_pick[index] && &slice_write[index][3*group +: 3];
      assign group_head[index][group]  = waiting_pick[index] && &slice_head[index][3*group +: 3];
    end

    assign picked_read[index]  = &group_read[index];
    assign picked_write[index] = &group_write[index];
    assign picked_head[index]  = &group_head[index];
  end

  assign waiting_in_read  = start_last ? |picked_head : |picked_read;
  assign waiting_in_write = |picked_write;

  // Copy the frame end for the head flags
  // Both flops carry the replica attribute, so that synthesis keeps the
  // copy apart.
  (* replica *) logic head_frame_end;

  initial head_frame_end = 1'b0;

  always_ff @(posedge clk)
    head_frame_end <= slot == slot_t'(FRAME - 2);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_in_read  <= waiting_in_read;
      head_in_write <= waiting_in_write;
    end else if (head_frame_end) begin
      head_in_write <= head_in_read;
    end
  end

  // Decide what the head does this cycle
  // An update joins a job of its own set while that job has issued no write.
  // A host command never joins a job and waits until its set has left the
  // write stage, so it reads after every earlier update has been written.
  logic merge_read, merge_write, start;

  assign merge_read  = head_update && read_valid && head_in_read;
  assign merge_write = head_update && !merge_read && write_valid && head_in_write &&
                       slot < slot_t'(WRITE_SLOT);
  assign start       = head_valid && !merge_read && !merge_write && slot == '0 && !read_valid &&
                       (head_update || !(write_valid && head_in_write));
  assign head_taken  = merge_read || merge_write || start;

  always_ff @(posedge clk)
    start_last <= start;

  // Amount that an update adds to each word
  logic [2:0][MERGE_BITS-1:0] amount;

  assign amount[0] = MERGE_BITS'(1);
  assign amount[1] = MERGE_BITS'(head_in_bytes);
  assign amount[2] = MERGE_BITS'(head_out_bytes);

  // Find the word captured this cycle
  logic        capturing;
  logic [1:0]  capture_word;

  assign capturing    = read_valid && slot >= slot_t'(READ_LATENCY) &&
                        32'(slot) < READ_LATENCY + WORDS;
  assign capture_word = 2'(slot - slot_t'(READ_LATENCY));

  // Take the captured word into the bases
  // The last word is captured in the frame's last slot, so the write stage
  // takes the bases with that word already in place.
  logic [2:0][35:0] base_next;

  always_comb begin
    base_next = read_base;
    if (capturing) base_next[capture_word] = read_kind == KIND_CLEAR ? 36'd0 : capture;
  end

  // Sum the merges apart from the read data
  // The write adds the two, so a merge in the cycle that captures its word
  // is kept like any other. The sum with the head's amount is formed every
  // cycle and the merge decision only picks it, so the decision runs beside
  // the carry chain rather than in front of it.
  logic [2:0][MERGE_BITS-1:0] read_sum, read_next;

  always_comb
    for (int word = 0; word < WORDS; word++) begin
      read_sum[word]  = read_merged[word] + amount[word];
      read_next[word] = merge_read ? read_sum[word] : read_merged[word];
    end

  // Advance the jobs
  // The frame runs freely and the write stage takes no reset, so a job that
  // has reached the write stage is written whole even when a reset arrives,
  // within one frame. A reset only drops the head and the reading job.
  initial begin
    slot        = '0;
    frame_end   = 1'b0;
    write_valid = 1'b0;
  end

  always_ff @(posedge clk) begin
    slot      <= frame_end ? '0 : slot + 1'b1;
    frame_end <= slot == slot_t'(FRAME - 2);
    if (frame_end) write_valid <= read_valid;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)            read_valid <= 1'b0;
    else if (frame_end) read_valid <= 1'b0;
    else if (start)     read_valid <= 1'b1;

  always_ff @(posedge clk) begin
    if (start) begin
      read_kind <= head_kind;
      read_set  <= head_set;
      for (int word = 0; word < WORDS; word++)
        read_merged[word] <= head_update ? amount[word] : '0;
    end else begin
      read_merged <= read_next;
    end

    read_base <= base_next;

    if (frame_end) begin
      write_set    <= read_set;
      write_base   <= base_next;
      write_merged <= read_next;
    end else if (merge_write) begin
      for (int word = 0; word < WORDS; word++)
        write_merged[word] <= write_merged[word] + amount[word];
    end
  end

  // Count the updates of each job
  localparam int JOB_BITS = 4;

  logic [JOB_BITS-1:0] read_updates, write_updates;

  always_ff @(posedge clk) begin
    if (start)           read_updates <= JOB_BITS'(head_update);
    else if (merge_read) read_updates <= read_updates + 1'b1;

    if (frame_end)        write_updates <= read_updates + JOB_BITS'(merge_read);
    else if (merge_write) write_updates <= write_updates + 1'b1;
  end

  // Account for updates lost to a reset
  // Updates taken from the FIFOs less those written leave exactly the ones
  // held in the pipeline plus the ones a reset dropped, so the difference is
  // the loss whenever the pipeline is empty. The counts take no reset and
  // start at zero at configuration.
  logic [7:0] taken_count, written_count;
  logic       pipeline_empty;

  initial begin
    taken_count   = '0;
    written_count = '0;
    lost_count    = '0;
  end

  assign pipeline_empty = !(|staged_valid) && !head_valid && !read_valid && !write_valid;

  always_ff @(posedge clk) begin
    taken_count <= taken_count + 8'(update_valid[0] && update_ready[0]) +
                   8'(update_valid[1] && update_ready[1]);
    if (frame_end && write_valid) written_count <= written_count + 8'(write_updates);
    if (pipeline_empty) lost_count <= taken_count - written_count;
  end

  // Return the host result a cycle after its last word arrives
  // The result registers are pulled towards the register file, far from the
  // pins, so the word and its enable are registered once on the way.
  logic [35:0] host_word;
  logic [2:0]  host_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) host_take <= '0;
    else
      for (int word = 0; word < WORDS; word++)
        host_take[word] <= capturing && read_kind != KIND_UPDATE && capture_word == 2'(word);

  always_ff @(posedge clk)
    host_word <= capture;

  always_ff @(posedge clk)
    for (int word = 0; word < WORDS; word++)
      if (host_take[word]) host_result[word] <= host_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) host_done <= 1'b0;
    else     host_done <= host_take[WORDS-1];

  // Issue the access of this slot
  // Reads go out in slots 0 to 2 and writes in the write slots, so the bus
  // is left idle between them for the SRAM to release it.
  logic        issue_read, issue_write;
  logic [17:0] issue_set;
  logic [1:0]  issue_word;

  always_comb begin
    issue_read  = (slot == '0 && start) || (read_valid && slot != '0 && slot < slot_t'(WORDS));
    issue_write = write_valid && slot >= slot_t'(WRITE_SLOT);
    issue_set   = issue_write ? write_set : (slot == '0 ? head_set : read_set);
    issue_word  = issue_write ? 2'(slot - slot_t'(WRITE_SLOT)) : 2'(slot);
  end

  // Add each word's merges apart and pick the word a cycle ahead
  // The adders wait on no select, and the select is a register, so the sum
  // reaches its register through one mux.
  logic [2:0][35:0] write_sum;
  logic [2:0]       write_pick;

  always_comb
    for (int word = 0; word < WORDS; word++)
      write_sum[word] = write_base[word] + 36'(write_merged[word]);

  initial write_pick = '0;

  always_ff @(posedge clk)
    for (int word = 0; word < WORDS; word++)
      write_pick[word] <= slot == slot_t'(WRITE_SLOT - 1 + word);

  // Register the access in the fabric
  // The access and pin registers take no reset, so that the write stage
  // can finish its job. Nothing is issued in a reset once that job is written.
  logic        access_ce_n, access_we_n, access_oe_n, access_drive;
  logic [19:0] access_address;
  logic [35:0] access_data;

  initial begin
    access_ce_n    = 1'b1;
    access_we_n    = 1'b1;
    access_oe_n    = 1'b1;
    access_drive   = 1'b0;
    access_address = '0;
  end

  // Load the address on every cycle, because the SRAM ignores it while
  // its chip enable is high and the start decision would otherwise reach
  // all twenty clock enables
  always_ff @(posedge clk) begin
    access_ce_n    <= !(issue_read || issue_write);
    access_we_n    <= !issue_write;
    access_oe_n    <= issue_write;
    access_drive   <= issue_write;
    access_address <= {issue_set, issue_word};
    access_data    <= ({36{write_pick[0]}} & write_sum[0]) | ({36{write_pick[1]}} & write_sum[1]) |
                      ({36{write_pick[2]}} & write_sum[2]);
  end

  // Repeat the access in the pins' I/O cells
  // The pins spread along the top edge, so each gets a whole cycle of route
  // from the fabric, and read data returns a cycle later for it. The
  // output, tristate and capture registers of a data pin share one clock
  // enable and one set or reset, so none of them has either.
  initial begin
    sram_ce_n = 1'b1;
    sram_we_n = 1'b1;
    sram_oe_n = 1'b1;
    sram_addr = '0;
  end

  always_ff @(posedge clk) begin
    sram_ce_n <= access_ce_n;
    sram_we_n <= access_we_n;
    sram_oe_n <= access_oe_n;
    sram_addr <= access_address;
    dq_out    <= access_data;
    capture   <= dq_in;
  end

  // Release each data pin from its own tristate register
  // Each copy is a register of its own, because Yosys narrows one wide
  // register with equal inputs to a single bit. The replica attribute keeps
  // the copies from being merged.
  for (genvar index = 0; index < 36; index++) begin : g_release
    (* syn_useioff, replica *) logic release_bit;

    initial release_bit = 1'b1;

    always_ff @(posedge clk) release_bit <= !access_drive;

    assign dq_release[index] = release_bit;
  end

  // Tie the byte writes asserted, which the SRAM reads only with a write
  // Four equal registers would be merged into one and could not each sit in
  // its pin's I/O cell.
  assign sram_bw_n  = 4'h0;
  assign sram_adv_n = 1'b1;

  // Forward the clock inverted, so that the SRAM samples in mid-cycle
  ODDRX1F forward_clock (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

endmodule
