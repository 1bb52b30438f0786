// Order-keeping merger

module merger (
  input  logic             clk,
  input  logic             rst,

  // order FIFO, read side
  input  logic             order_valid,
  output logic             order_ready,
  input  logic [1:0]       order_data,
  input  logic             order_held,

  // lane output FIFOs, read side
  input  logic [1:0]       lane_valid,
  output logic [1:0]       lane_ready,
  input  logic [1:0][1:0]  lane_kind,
  input  logic [1:0][127:0] lane_data,
  input  logic [1:0][4:0]  lane_bytes,
  input  logic [1:0]       lane_sof,
  input  logic [1:0]       lane_eof,
  input  logic [1:0]       lane_error,
  input  logic [1:0]       lane_packet,
  input  logic [1:0]       lane_short,
  input  logic [1:0]       lane_whole,
  input  logic [1:0]       lane_held,

  // words to the transmitter
  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_data,
  output logic [3:0]       out_bytes,
  output logic             out_sof,
  output logic             out_eof,
  output logic             out_abort,

  // a word waits in the head registers
  output logic             busy,

  // good frames discarded at a fence, never reset
  output logic [15:0]      frames_fenced
);

  // Order head and spare
  // The merger decides from head registers alone, and its decision loads
  // nothing else of the heads. A FIFO word moves into the spare whenever
  // the spare is empty, so each FIFO's ready comes straight from a flop and
  // the read stages stay out of the decision.
  // The head holds the entry decoded and cleared while empty (FLUSH, lane 1,
  // lane 0), so each decoded flag is a flop and no valid gate lies ahead of
  // the decision.
  logic       order_head_valid, order_spare_valid, order_take, order_load, order_fire;
  logic [2:0] order_spare, order_entry, order_next;
  (* replica *) logic [2:0] order_head;

  // Copies of flags that also steer the word select
  // The select fans out to every data bit, so it takes its own copies and
  // leaves the decision's flops with few loads. The decision's flops carry
  // the replica attribute too, because synthesis otherwise merged each pair
  // into one flop that drove both.
  (* replica *) logic       select_order;
  (* replica *) logic [1:0] select_sending;
  (* replica *) logic       select_phase;

  assign order_ready = !order_spare_valid;
  assign order_fire  = order_valid && !order_spare_valid;
  assign order_load  = order_take || !order_head_valid;
  assign order_entry = {order_data[1], !order_data[1] && order_data[0], !order_data[1] && !order_data[0]};
  assign order_next  = order_spare_valid ? order_spare : order_valid ? order_entry : 3'b000;

  always_ff @(posedge clk)
    if (rst || order_held) begin
      order_head_valid  <= 1'b0;
      order_spare_valid <= 1'b0;
      order_head        <= '0;
      select_order      <= 1'b0;
    end else begin
      order_head_valid  <= !order_load || order_spare_valid || order_fire;
      order_spare_valid <= (order_spare_valid || order_fire) && !order_load;
      if (order_load) begin
        order_head   <= order_next;
        select_order <= order_next[1];
      end
    end

  always_ff @(posedge clk)
    if (!order_spare_valid) order_spare <= order_entry;

  // Lane heads
  // Only the flags that the decision reads move through the head and spare
  // registers, held as the order head is. The data, byte count and SOF stay
  // in two slots, one for the head and one for the spare, and a pointer
  // names the head slot, so the decision loads a few flag bits and one
  // pointer and never the wide word. A slot loads whatever the FIFO shows
  // while it holds no word.
  // A fence takes from empty heads too. The pointer then flips without
  // harm, because both slots load the same word while the head is empty.
  logic [1:0] head_valid, spare_valid, lane_load, lane_fire, head_slot;
  (* keep *) logic [1:0] lane_take;
  logic [1:0] lane_beat, lane_drop, lane_marker, lane_next, lane_good;
  logic [1:0] head_short, head_eof, head_error;

  logic [1:0][127:0] slot_data;
  logic [1:0][4:0]   slot_bytes;
  logic [1:0]        slot_sof;

  assign lane_ready = ~spare_valid;
  assign lane_fire  = lane_valid & ~spare_valid;
  assign lane_load  = lane_take | ~head_valid;

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (rst || lane_held[l]) begin
        head_valid[l]  <= 1'b0;
        spare_valid[l] <= 1'b0;
        head_slot[l]   <= 1'b0;
      end else begin
        head_valid[l]  <= !lane_load[l] || spare_valid[l] || lane_fire[l];
        spare_valid[l] <= (spare_valid[l] || lane_fire[l]) && !lane_load[l];
        head_slot[l]   <= head_slot[l] ^ lane_take[l];
      end

  for (genvar l = 0; l < 2; l++) begin : g_head
    logic [7:0]   flags, head, spare;
    logic [133:0] word, slot0, slot1, chosen;

    // Decode the kind field, 0 data, 1 drop and 2 flush
    assign flags = {!lane_kind[l][1], lane_kind[l][0], lane_kind[l][1], lane_packet[l], lane_whole[l],
                    lane_short[l], lane_eof[l], lane_error[l]};
    assign word  = {lane_data[l], lane_bytes[l], lane_sof[l]};

    always_ff @(posedge clk)
      if (rst || lane_held[l])
        head <= '0;
      else if (lane_load[l])
        head <= spare_valid[l] ? spare : lane_valid[l] ? flags : 8'h00;

    always_ff @(posedge clk)
      if (!spare_valid[l]) spare <= flags;

    always_ff @(posedge clk) begin
      if (head_slot[l] ? !spare_valid[l] : !head_valid[l]) slot0 <= word;
      if (head_slot[l] ? !head_valid[l] : !spare_valid[l]) slot1 <= word;
    end

    assign chosen = head_slot[l] ? slot1 : slot0;
    assign {lane_beat[l], lane_drop[l], lane_marker[l], lane_next[l], lane_good[l],
            head_short[l], head_eof[l], head_error[l]} = head;
    assign {slot_data[l], slot_bytes[l], slot_sof[l]} = chosen;
  end

  assign busy = order_head_valid || head_valid != 2'b00;

  // Mode flags, one set at a time
  logic       waiting;
  (* replica *) logic [1:0] sending;
  logic       closing;
  logic       fencing;

  logic       open;
  (* replica *) logic       phase;
  logic       order_done;
  logic [1:0] lane_done;
  logic       fence_seen;
  logic       fence_clear;

  logic       order_flush;
  logic [1:0] order_for;

  // Terms of the take, kept as nets like the take itself
  // Left free, synthesis shares the take with the offer to the transmitter
  // and builds it eight LUTs deep, which missed 150 MHz at full size. The
  // take is one LUT of four kept terms, each made from flops alone, so the
  // transmitter's ready and the crossings' hold enter only at its last LUT.
  (* keep *) logic [1:0] lane_offer;
  (* keep *) logic [1:0] lane_finish;
  (* keep *) logic [1:0] lane_other;
  (* keep *) logic       held;

  logic [1:0] lane_send;
  logic [1:0] lane_start;
  logic [1:0] lane_step;
  logic [1:0] lane_skip;
  logic [1:0] lane_fence;
  logic [1:0] lane_done_good;
  logic [1:0] lane_done_bad;
  logic [1:0] lane_split;
  logic [1:0] fence_discard;
  logic       any_sending;
  logic       fence_start;
  logic       fence_enter;
  logic       start;
  logic       word_go;
  logic       abort_go;
  logic       active;

  assign held        = order_held || lane_held != 2'b00;
  assign order_flush = order_head[2];
  assign order_for   = order_head[1:0];
  assign any_sending = sending != 2'b00;

  // Decide for each lane from its own head and the mode flags
  // The decisions leave out the crossings' hold, which comes from far
  // away. It gates only the takes and the last step of each flag.
  // A lane's take never waits for the other lane's head, except in a
  // fence, where lane 1 waits a cycle when both heads end a good frame so
  // the fence count steps by one. A dropped frame of one lane is skipped
  // while the other lane sends, so that it costs egress no word time.
  always_comb
    for (int l = 0; l < 2; l++) begin
      lane_send[l]  = sending[l] && !order_flush && lane_beat[l];
      lane_start[l] = waiting && order_for[l] && lane_next[l];
      lane_skip[l]  = (waiting || sending[1 - l]) && order_for[l] && lane_drop[l];
      lane_fence[l] = fencing && !lane_done[l] && (l == 0 || lane_good != 2'b11);
      lane_offer[l]  = lane_send[l] || lane_start[l];
      lane_finish[l] = (lane_send[l] && (phase || head_short[l])) || (lane_start[l] && (phase || head_short[l]));
      lane_other[l]  = lane_skip[l] || lane_fence[l];
      lane_step[l]   = lane_offer[l] && out_ready;
      lane_take[l]   = !held && (lane_other[l] || (lane_finish[l] && out_ready));
    end

  assign start      = lane_start != 2'b00;
  assign order_take = !held && (start || lane_skip != 2'b00 || (fencing && !order_done));

  // Act on whichever shows first, FLUSH at the order head or a flush marker
  // at the head of the awaited lane. The marker stays until the fence
  // takes it.
  // Enter the fence a cycle after it shows, and leave it a cycle after its
  // last discard. The merger can neither send nor skip while FLUSH or a
  // marker waits at the head it needs, so the extra cycle changes no word
  // and keeps the fence out of the flag updates of the normal path.
  assign fence_start = order_flush && (waiting || any_sending)
                       || (sending & lane_marker) != 2'b00
                       || (waiting && (order_for & lane_marker) != 2'b00);
  assign fence_enter = fence_seen && (waiting || any_sending);

  // Split the beat into two words. The first word leaves in the cycle that
  // starts the frame, so frames follow each other without a gap. Only the
  // awaited lane can step, so the frame end is worked out for each lane
  // from its own head.
  always_comb
    for (int l = 0; l < 2; l++) begin
      lane_done_good[l] = lane_finish[l] && out_ready && head_eof[l] && !head_error[l];
      lane_done_bad[l]  = lane_finish[l] && out_ready && head_eof[l] && head_error[l];
      lane_split[l]     = lane_step[l] && !phase && !head_short[l];
    end

  assign active  = select_sending != 2'b00 ? select_sending[1] : select_order;
  assign word_go = lane_send != 2'b00 || start;

  // Close an open frame with ABORT. A frame is open from the cycle in
  // which the transmitter takes its SOF, not from its start, because a
  // start offered while egress is stopped may meet a hold before its SOF
  // leaves.
  assign abort_go = open && (held || !any_sending);

  // Count the good frames lost at fences for the flush count in the core.
  // The count takes no reset, because the core reads it across an egress
  // reset.
  assign fence_discard = held ? 2'b00 : lane_fence & lane_good;

  initial frames_fenced = '0;

  always_ff @(posedge clk)
    if (!rst && fence_discard != 2'b00)
      frames_fenced <= frames_fenced + 16'd1;

  // Pick the active lane's word and count whole, then slice it
  logic [127:0] active_data;
  logic [4:0]   active_bytes;

  assign active_data  = active ? slot_data[1] : slot_data[0];
  assign active_bytes = active ? slot_bytes[1] : slot_bytes[0];

  // Offer the word straight from the heads
  // The transmitter's input register stands in for an output register here,
  // which keeps the latency of the first word as it was before the head
  // registers. The data of an ABORT word is left as it falls.
  assign out_valid = (word_go && !held) || abort_go;
  assign out_data  = select_phase ? active_data[127:64] : active_data[63:0];
  assign out_bytes = abort_go ? 4'd0 : select_phase ? 4'(active_bytes - 5'd8)
                     : head_short[active] ? 4'(active_bytes) : 4'd8;
  assign out_sof   = !abort_go && slot_sof[active] && !select_phase;
  assign out_eof   = !abort_go && lane_done_good != 2'b00;
  assign out_abort = abort_go;

  // Step the mode flags
  // Each flag is written out as its own sum of terms, so that no flag waits
  // for the decision of another. A frame that ends in error, and a frame
  // left open by a hold, both wait in the closing mode for their ABORT
  // word. A hold drops any fence, because the crossings empty as a unit.
  logic [1:0] sending_next;
  logic       phase_next;

  always_comb begin
    for (int l = 0; l < 2; l++)
      sending_next[l] = ((sending[l] && !fence_enter) || lane_start[l]) && !(lane_finish[l] && out_ready && head_eof[l]);
    phase_next = !fence_enter && ((phase && lane_step == 2'b00) || lane_split != 2'b00);
  end

  always_ff @(posedge clk)
    if (rst || held) begin
      select_sending <= 2'b00;
      select_phase   <= 1'b0;
    end else begin
      select_sending <= sending_next;
      select_phase   <= phase_next;
    end

  always_ff @(posedge clk)
    if (rst) begin
      waiting     <= 1'b1;
      sending     <= 2'b00;
      closing     <= 1'b0;
      fencing     <= 1'b0;
      phase       <= 1'b0;
      open        <= 1'b0;
      order_done  <= 1'b0;
      lane_done   <= 2'b00;
      fence_seen  <= 1'b0;
      fence_clear <= 1'b0;
    end else if (held) begin
      waiting     <= !open || out_ready;
      sending     <= 2'b00;
      closing     <= open && !out_ready;
      fencing     <= 1'b0;
      phase       <= 1'b0;
      open        <= open && !out_ready;
      fence_seen  <= 1'b0;
      fence_clear <= 1'b0;
    end else begin
      waiting <= (waiting && !fence_enter && !start) || lane_done_good != 2'b00
                 || (fencing && fence_clear) || (closing && out_ready);
      sending <= sending_next;
      closing <= (closing && !out_ready) || lane_done_bad != 2'b00;
      fencing <= fence_enter || (fencing && !fence_clear);
      phase   <= phase_next;
      open    <= (((open && any_sending) || lane_step != 2'b00) && lane_done_good == 2'b00)
                 || ((fencing || closing) && open && !out_ready);

      // Mark each discard done when it takes its FLUSH or marker
      fence_seen  <= fence_start;
      fence_clear <= fencing && order_done && lane_done == 2'b11 && !open;
      order_done  <= !fence_enter && (order_done || (fencing && order_flush));
      lane_done   <= fence_enter ? 2'b00 : lane_done | (fencing ? lane_marker : 2'b00);
    end

endmodule
