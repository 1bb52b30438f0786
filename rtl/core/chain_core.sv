// Chain table and prefetch engines

module chain_core #(
  parameter int MAX_DEPTH = 6
) (
  input  logic                          clk,
  input  logic                          rst,

  // Lanes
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
  output logic [1:0][1:0]               walk_busy,
  input  logic [1:0]                    flush,

  // Table write
  input  logic                          wr_valid,
  output logic                          wr_ready,
  input  logic [11:0]                   wr_pointer,
  input  logic [511:0]                  wr_data,
  input  logic [18:0]                   wr_inject,
  output logic                          wr_done,

  // Scrubber and events
  input  logic                          scrub_enable,
  output logic                          ecc_corrected,
  output logic                          ecc_uncorrectable,
  output logic                          scrub_corrected
);


  typedef struct packed {
    logic walk;
    logic read;
    logic scrub;
    logic seq;
  } tag_t;

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_READ,
    SCRUB_PENDING,
    SCRUB_WRITE
  } scrub_state_t;

  // Slot phase, lane in bit 0 and walk slot in bit 1
  logic [1:0] phase;

  always_ff @(posedge clk)
    phase <= rst ? 2'd0 : phase + 2'd1;

  // Table
  logic [encap_pkg::BANKS-1:0] read_enable;
  logic [8:0]     read_row;
  logic           write_valid;
  (* replica *) logic write_host;
  logic [11:0]    write_pointer;
  logic [575:0]   write_coded;
  logic           write_taken;
  logic [71:0]    loop_word;
  logic [7:0]     loop_check;
  logic [511:0]   corrected_entry;
  logic           entry_fixed;
  logic           entry_lost;

  chain_table table_banks (
    .clk           (clk),
    .rst           (rst),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .write_valid   (write_valid),
    .write_pointer (write_pointer),
    .write_coded   (write_coded),
    .write_taken   (write_taken),
    .loop_word     (loop_word),
    .loop_check    (loop_check),
    .entry_data    (corrected_entry),
    .entry_fixed   (entry_fixed),
    .entry_lost    (entry_lost)
  );

  // Engines
  logic [1:0]         loop_live;
  logic [1:0]         loop_room;
  logic [1:0][2:0]    loop_depth;
  logic [1:0]         start;
  logic [1:0][11:0]   start_head;
  logic [1:0]         walk_seq;
  logic [1:0]         loop_continue;
  logic [1:0]         result_live;
  logic               write_held;
  tag_t [3:0]         tag;

  logic               decode_live;
  logic               decode_lane;
  logic               decode_slot;
  logic               decode_read;
  logic               decode_scrub;
  logic               decode_end;
  logic [2:0]         decode_cause;
  logic [2:0]         decode_depth;

  logic               entry_live;
  logic               entry_lane;
  logic               entry_slot_bit;
  logic               entry_read;
  logic               entry_scrub;
  logic               entry_end;
  logic [2:0]         entry_cause;
  logic [2:0]         entry_depth;

  for (genvar l = 0; l < 2; l++) begin : lane
    prefetch #(
      .MAX_DEPTH (MAX_DEPTH),
      .LANE      (1'(l))
    ) engine (
      .clk           (clk),
      .rst           (rst),
      .flush         (flush[l]),
      .desc_valid    (desc_valid[l]),
      .desc_ready    (desc_ready[l]),
      .desc          (desc[l]),
      .slot_free     (slot_free[l]),
      .phase         (phase),
      .hold_starts   (write_held),
      .result_walk_next (tag[2].walk),
      .result_seq_next  (tag[2].seq),
      .loop_continue (loop_continue[l]),
      .loop_live     (loop_live[l]),
      .loop_room     (loop_room[l]),
      .loop_depth    (loop_depth[l]),
      .start         (start[l]),
      .start_head    (start_head[l]),
      .walk_seq      (walk_seq[l]),
      .result_live   (result_live[l]),
      .result_slot   (entry_slot_bit),
      .result_read   (entry_read),
      .result_end    (entry_end),
      .result_cause  (entry_cause),
      .result_depth  (entry_depth),
      .result_lost   (entry_lost),
      .entry_valid   (entry_valid[l]),
      .entry_slot    (entry_slot[l]),
      .entry_index   (entry_index[l]),
      .done_valid    (done_valid[l]),
      .done_slot     (done_slot[l]),
      .done_cause    (done_cause[l]),
      .done_depth    (done_depth[l]),
      .done_desc     (done_desc[l]),
      .walk_busy     (walk_busy[l])
    );

    assign result_live[l] = entry_live && entry_lane == 1'(l);
  end

  // Hand the corrected entry to each lane with its entry pulse
  // Each lane gets its own copy, loaded on every cycle, so the copies can
  // sit towards their assemblers and the entry needs no enable from the
  // walk's end. A lane reads it only with its entry pulse.
  (* replica *) logic [1:0][511:0] lane_entry;

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      lane_entry[l] <= corrected_entry;

  assign entry_data = lane_entry;

  // Correct the pointer word fields
  logic [63:0]  pointer_data;
  logic [11:0]  next_pointer;
  logic         last;
  logic         pointer_lost;

  assign pointer_data = secded::correct(loop_word, loop_check);
  assign next_pointer = encap_pkg::entry_next(pointer_data);
  assign last = encap_pkg::entry_last(pointer_data);
  assign pointer_lost = secded::uncorrectable(loop_check);

  // Close the loop for the lane that owns this slot
  logic           slot_lane;
  logic           live;
  logic           room;
  logic           starting;
  logic [11:0]    head;
  logic           head_read;
  logic           continuing;
  logic           scrub_issue;
  logic [11:0]    scrub_pointer;
  scrub_state_t   scrub_state;

  assign slot_lane = phase[0];
  assign live = loop_live[slot_lane];
  assign room = loop_room[slot_lane];
  assign starting = start[slot_lane];
  assign head = start_head[slot_lane];
  assign head_read = starting && encap_pkg::pointer_valid(head);

  assign continuing = live && tag[3].read && !pointer_lost && !last && room
                      && encap_pkg::pointer_valid(next_pointer);
  assign loop_continue[0] = continuing && !slot_lane;
  assign loop_continue[1] = continuing && slot_lane;

  // A slot whose lane issues no read goes to the scrubber
  assign scrub_issue = scrub_enable && scrub_state == SCRUB_IDLE && !live && !starting
                       && !write_held && !rst;

  // Decode the bank enables from each source apart
  // A bank below 6 is a valid pointer, so the continue term needs no
  // validity test and the late corrected bank bits meet only one gate.
  logic live_read;

  assign live_read = live && tag[3].read && room;

  always_comb begin
    for (int b = 0; b < encap_pkg::BANKS; b++)
      read_enable[b] = (live_read && !pointer_lost && !last && next_pointer[11:9] == 3'(b))
                       || (head_read && head[11:9] == 3'(b))
                       || (scrub_issue && scrub_pointer[11:9] == 3'(b));
  end

  assign read_row = live ? next_pointer[8:0] : starting ? head[8:0] : scrub_pointer[8:0];

  // Tag every slot through the table pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= '0;
    end else begin
      tag[0].walk <= continuing || starting;
      tag[0].read <= continuing || head_read;
      tag[0].scrub <= scrub_issue;
      tag[0].seq <= walk_seq[slot_lane];
      tag[3:1] <= tag[2:0];
    end
  end

  // Register the loop's decision for every slot
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_live <= 1'b0;
      decode_scrub <= 1'b0;
    end else begin
      decode_live <= live;
      decode_scrub <= tag[3].scrub;
    end
    decode_lane <= slot_lane;
    decode_slot <= phase[1];
    decode_read <= tag[3].read;
    decode_end <= live && !continuing;
    decode_depth <= loop_depth[slot_lane];
    if (!tag[3].read)
      decode_cause <= encap_pkg::DROP_POINTER;
    else if (pointer_lost)
      decode_cause <= encap_pkg::DROP_ECC;
    else if (last)
      decode_cause <= encap_pkg::DROP_NONE;
    else if (!room)
      decode_cause <= encap_pkg::DROP_DEPTH;
    else
      decode_cause <= encap_pkg::DROP_POINTER;
  end

  // Meet the corrected entry a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_live <= 1'b0;
      entry_scrub <= 1'b0;
    end else begin
      entry_live <= decode_live;
      entry_scrub <= decode_scrub;
    end
    entry_lane <= decode_lane;
    entry_slot_bit <= decode_slot;
    entry_read <= decode_read;
    entry_end <= decode_end;
    entry_cause <= decode_cause;
    entry_depth <= decode_depth;
  end

  // Walk events
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= entry_live && entry_read && entry_fixed;
      ecc_uncorrectable <= ((entry_live && entry_read) || entry_scrub) && entry_lost;
    end
  end

  // Scrubber
  logic           scrub_result;
  logic           scrub_fixed;
  logic           scrub_lost;
  logic           scrub_stale;
  logic [511:0]   scrub_data;
  logic           host_hit;
  logic           host_match;
  logic           scrub_written;
  logic           sequencer_busy;
  logic           scrub_take;
  logic           scrub_keep;
  logic           scrub_step;

  // See each taken write a cycle late
  // The take comes from the table's collision compare, which reached the
  // pointer's enable through the scrubber. The scrubber acts on a host
  // write to its entry and on its own write-back one cycle later instead.
  // The sequencer keeps the pointer in that cycle, so the compare of the
  // two pointers is registered beside the take.
  always_ff @(posedge clk) begin
    host_match    <= write_pointer == scrub_pointer;
    scrub_written <= !rst && write_taken && !write_host;
  end

  assign host_hit = wr_done && host_match;
  assign scrub_keep = scrub_fixed && !scrub_lost && !scrub_stale && !host_hit;
  assign scrub_step = (scrub_state == SCRUB_READ && scrub_result && !scrub_keep)
                      || (scrub_state == SCRUB_PENDING && (scrub_stale || host_hit))
                      || (scrub_state == SCRUB_WRITE && scrub_written);

  // Register the decoded entry a cycle before the scrubber acts on it
  always_ff @(posedge clk) begin
    scrub_result <= !rst && entry_scrub;
    scrub_fixed <= entry_fixed;
    scrub_lost <= entry_lost;
    if (entry_scrub)
      scrub_data <= corrected_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_state <= SCRUB_IDLE;
      scrub_pointer <= '0;
      scrub_stale <= 1'b0;
      scrub_corrected <= 1'b0;
    end else begin
      scrub_corrected <= 1'b0;
      if (host_hit)
        scrub_stale <= 1'b1;

      case (scrub_state)
        SCRUB_IDLE:
          if (scrub_issue) begin
            scrub_state <= SCRUB_READ;
            scrub_stale <= 1'b0;
          end
        SCRUB_READ:
          if (scrub_result && scrub_keep)
            scrub_state <= SCRUB_PENDING;
          else if (scrub_result)
            scrub_state <= SCRUB_IDLE;
        SCRUB_PENDING:
          if (scrub_stale || host_hit)
            scrub_state <= SCRUB_IDLE;
          else if (scrub_take)
            scrub_state <= SCRUB_WRITE;
        SCRUB_WRITE:
          if (scrub_written) begin
            scrub_state <= SCRUB_IDLE;
            scrub_corrected <= 1'b1;
          end
      endcase

      // Step to the next entry once this one is settled
      if (scrub_step) begin
        if (scrub_pointer[8:0] != 9'(encap_pkg::BANK_ROWS - 1)) begin
          scrub_pointer[8:0] <= scrub_pointer[8:0] + 9'd1;
        end else begin
          scrub_pointer[8:0] <= '0;
          scrub_pointer[11:9] <= scrub_pointer[11:9] == 3'(encap_pkg::BANKS - 1) ? 3'd0
                                 : scrub_pointer[11:9] + 3'd1;
        end
      end
    end
  end

  // Write sequencer, host before scrubber
  // An entry is fetched one 64-bit word a cycle, encoded and shifted into
  // the write register, and written whole once its last word is in. The
  // host's staged entry and the scrubber's corrected entry both stay put
  // until their write is taken, so the fetch reads them in place.
  //
  // The coded words shift through the write register in the order in which
  // the floorplan places their blocks, row 46 holding words 2, 1, 0 and 3
  // and row 70 words 6, 4, 5 and 7, each from left to right, so every
  // 72-bit stage can sit by its own blocks. The words are fetched from the
  // far end of the chain, so each reaches its own stage with the eighth
  // shift. The order is one flat vector because Icarus takes no packed
  // array parameter.
  localparam logic [23:0] CHAIN = {3'd6, 3'd4, 3'd5, 3'd7, 3'd3, 3'd0, 3'd1, 3'd2};

  logic         host_take;
  logic         fetching;
  logic [2:0]   fetch_stage;
  (* replica *) logic word_valid;
  (* replica *) logic [7:0] word_shift;
  (* replica *) logic data_host;
  (* replica *) logic flip_host;
  logic         word_last;
  logic [63:0]  word_data;
  logic [71:0]  word_flip;
  logic [18:0]  inject;

  assign sequencer_busy = fetching || word_valid || write_valid;
  assign wr_ready = !sequencer_busy && !rst;
  assign host_take = wr_valid && wr_ready;

  // Take the scrubber's entry unless a host write to it was just taken
  assign scrub_take = !sequencer_busy && !wr_valid && scrub_state == SCRUB_PENDING
                      && !scrub_stale && !host_hit;

  // Start an entry and fetch its words
  always_ff @(posedge clk) begin
    if (rst) begin
      fetching <= 1'b0;
      word_valid <= 1'b0;
      word_shift <= '0;
      write_valid <= 1'b0;
      write_held <= 1'b0;
      wr_done <= 1'b0;
    end else begin
      wr_done <= write_taken && write_host;
      write_held <= write_valid && !write_taken;
      if (write_taken)
        write_valid <= 1'b0;

      word_valid <= fetching;
      word_shift <= {8{fetching}};
      word_last <= fetch_stage == 3'd0;
      if (fetching && fetch_stage == 3'd0)
        fetching <= 1'b0;
      if (word_valid && word_last)
        write_valid <= 1'b1;

      if (host_take || scrub_take) begin
        fetching <= 1'b1;
        write_host <= host_take;
        data_host <= host_take;
        flip_host <= host_take;
      end

      // Load the pointer whenever the sequencer is idle
      // Only a take starts a write, and it finds the sequencer idle, so the
      // pointer needs no enable from the late take decision.
      if (!sequencer_busy)
        write_pointer <= wr_valid ? wr_pointer : scrub_pointer;
    end
  end

  // Count the fetch stage down, resting at 7 between entries
  // Eight steps bring the stage round to 7 again as the fetch ends, so the
  // stage never waits on a take.
  logic [2:0] stage_next;

  always_comb begin
    stage_next = fetch_stage;
    if (rst)
      stage_next = 3'd7;
    else if (fetching)
      stage_next = fetch_stage - 3'd1;
  end

  always_ff @(posedge clk)
    fetch_stage <= stage_next;

  // Copy the host's injection bits into the core
  // They are held with the entry until done and are stable two core cycles
  // before the write request is seen, so this copy is settled before the
  // first word is fetched and no decoded mask crosses the die.
  always_ff @(posedge clk)
    inject <= wr_inject;

  // Select the fetched word and decode its flips
  // Bit 0 enables the injection, bits 3:1 name the word, bits 10:4 and
  // 18:12 the two bits, the second enabled by bit 11. A bit number of 72
  // or more names no bit and flips nothing. The word select and the flips
  // take copies of the source flag of their own, because the flag's loads
  // spread from the host's staging bits to the encoder.
  always_ff @(posedge clk) begin
    word_data <= data_host ? wr_data[64*CHAIN[3*fetch_stage +: 3] +: 64]
                           : scrub_data[64*CHAIN[3*fetch_stage +: 3] +: 64];
    for (int position = 0; position < 72; position++)
      word_flip[position] <= flip_host && inject[0] && inject[3:1] == CHAIN[3*fetch_stage +: 3]
                             && (inject[10:4] == 7'(position) || (inject[11] && inject[18:12] == 7'(position)));
  end

  // Shift the coded word into the chain
  // The shift takes copies of the word flag of its own, one a stage,
  // because its 576 enables span both block RAM rows. One copy for all of
  // them pulled the sequencer's copy away from the busy decision, and a
  // shift copy alone still reached the far stages through 11 ns of route.
  always_ff @(posedge clk) begin
    if (word_shift[0])
      write_coded[72*CHAIN[2:0] +: 72] <= secded::encode(word_data) ^ word_flip;
    for (int stage = 1; stage < 8; stage++)
      if (word_shift[stage])
        write_coded[72*CHAIN[3*stage +: 3] +: 72] <= write_coded[72*CHAIN[3*(stage - 1) +: 3] +: 72];
  end

endmodule
