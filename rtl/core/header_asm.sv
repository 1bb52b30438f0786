// Header assembler

module header_asm
  import encap_pkg::*;
#(
  parameter int VARIANT      = VARIANT_OVERLAY,
  parameter int MAX_DEPTH    = 6,
  parameter int SLOT_BUFFERS = VARIANT == VARIANT_LABEL ? 2 : 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  // walks from the prefetch engine
  output logic [1:0]   slot_free,
  input  logic         entry_valid,
  input  logic         entry_slot,
  input  logic [2:0]   entry_index,
  input  logic [511:0] entry_data,
  input  logic         done_valid,
  input  logic         done_slot,
  input  logic [2:0]   done_cause,
  input  logic [2:0]   done_depth,
  input  logic [63:0]  done_desc,

  // packet info to the insertion shifter
  output logic         info_valid,
  input  logic         info_ready,
  output logic [9:0]   info_length,
  output logic [2:0]   info_cause,
  output logic [63:0]  info_desc,

  // header beats to the insertion shifter
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [127:0] hdr_data,
  output logic [4:0]   hdr_bytes,
  output logic         hdr_last
);

  if (MAX_DEPTH < 2 || MAX_DEPTH > 7) begin : check_depth
    $error("header_asm: MAX_DEPTH must lie in 2 to 7");
  end
  if (VARIANT != VARIANT_LABEL && VARIANT != VARIANT_OVERLAY) begin : check_variant
    $error("header_asm: VARIANT must be 0 or 1");
  end
  if (SLOT_BUFFERS != 1 && SLOT_BUFFERS != 2) begin : check_buffers
    $error("header_asm: SLOT_BUFFERS must be 1 or 2");
  end

  // Walk k of a lane goes to slot k mod 2 and, with two buffers a slot, to
  // buffer (k div 2) mod 2 of that slot. A buffer is numbered with the slot
  // in bit 0, so buffers fill and empty in the order 0, 1, 2, 3.
  localparam int BUFFERS     = 2 * SLOT_BUFFERS;
  localparam int BUFFER_BITS = $clog2(BUFFERS);

  typedef logic [BUFFER_BITS-1:0] buffer_t;

  function automatic buffer_t buffer_of(input logic half, input logic slot);
    return buffer_t'({half, slot});
  endfunction

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_WALK,
    BUFFER_DONE,
    BUFFER_SENT
  } buffer_state_t;

  typedef struct packed {
    logic        valid;
    buffer_t     buffer;
    logic [2:0]  cause;
    logic [2:0]  depth;
    logic [63:0] desc;
  } done_t;

  logic clear;
  assign clear = rst | flush;

  // Pick the buffer that each slot's walk fills
  // The half flips on the raw done, so that an entry of the slot's next walk
  // in the following cycle already goes to the other buffer.
  logic [1:0] fill;
  logic [1:0] fill_next;

  assign fill_next = clear ? 2'b00 : fill ^ {done_valid && done_slot, done_valid && !done_slot};

  always_ff @(posedge clk)
    fill <= fill_next;

  // Register the walk inputs
  logic         entry_write;
  buffer_t      entry_buffer_q;
  logic [2:0]   entry_index_q;
  logic [511:0] entry_data_q;

  always_ff @(posedge clk) begin
    entry_write    <= entry_valid & ~clear;
    entry_buffer_q <= buffer_of(fill[entry_slot], entry_slot);
    entry_index_q  <= entry_index;
    entry_data_q   <= entry_data;
  end

  // Register the walk end
  // The overlay store writes an entry two cycles after it arrives, one cycle
  // after a following done is registered. The buffer's first read comes at
  // least two cycles after that, through the info and queue registers.
  done_t done_q;

  always_ff @(posedge clk) begin
    done_q.valid  <= done_valid & ~clear;
    done_q.buffer <= buffer_of(fill[done_slot], done_slot);
    done_q.cause  <= done_cause;
    done_q.depth  <= done_depth;
    done_q.desc   <= done_desc;
  end

  // Keep the context of each buffer's walk
  // P, and P plus the class in the TOS position, are used by the overlay
  // datapath only and are trimmed from the label variant.
  logic [BUFFERS-1:0][2:0]  buffer_cause;
  logic [BUFFERS-1:0][2:0]  buffer_depth;
  logic [BUFFERS-1:0][63:0] buffer_desc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BUFFERS-1:0][13:0] buffer_payload;
  logic [BUFFERS-1:0][13:0] buffer_payload_class;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BUFFERS-1:0][9:0]  buffer_length;
  logic [13:0]              done_length;
  logic [2:0]               done_class;

  assign done_length = done_q.desc[51:38];
  assign done_class  = done_q.desc[3:1];

  always_ff @(posedge clk) begin
    if (done_q.valid) begin
      buffer_cause[done_q.buffer]         <= done_q.cause;
      buffer_depth[done_q.buffer]         <= done_q.depth;
      buffer_desc[done_q.buffer]          <= done_q.desc;
      buffer_payload[done_q.buffer]       <= done_length - 14'd4;
      buffer_payload_class[done_q.buffer] <= done_length - 14'd4 + {6'd0, done_class, 5'd0};
    end
  end

  // Step the buffer states
  buffer_state_t buffer_state [BUFFERS];
  buffer_state_t state_next [BUFFERS];
  logic [1:0]    slot_free_next;
  logic [1:0]    slot_free_q;
  buffer_t       info_order;
  logic          info_load;
  logic          read_valid;
  buffer_t       read_buffer;
  logic          read_take;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      state_next[b] = buffer_state[b];
      unique case (buffer_state[b])
        BUFFER_FREE:
          if (((entry_valid && entry_slot == b[0]) || (done_valid && done_slot == b[0]))
              && buffer_of(fill[b[0]], b[0]) == buffer_t'(b))
            state_next[b] = BUFFER_WALK;
        BUFFER_WALK:
          if (done_q.valid && done_q.buffer == buffer_t'(b))
            state_next[b] = BUFFER_DONE;
        BUFFER_DONE:
          if (info_load && info_order == buffer_t'(b)) begin
            if (buffer_cause[b] == DROP_NONE)
              state_next[b] = BUFFER_SENT;
            else
              state_next[b] = BUFFER_FREE;
          end
        BUFFER_SENT:
          if (read_take && read_buffer == buffer_t'(b))
            state_next[b] = BUFFER_FREE;
      endcase
      if (clear)
        state_next[b] = BUFFER_FREE;
    end

    // A slot is free while the buffer of its next walk is free. During a
    // walk that is the slot's other buffer.
    for (int s = 0; s < 2; s++) begin
      if (state_next[buffer_of(fill_next[s], 1'(s))] == BUFFER_WALK)
        slot_free_next[s] = state_next[buffer_of(~fill_next[s], 1'(s))] == BUFFER_FREE;
      else
        slot_free_next[s] = state_next[buffer_of(fill_next[s], 1'(s))] == BUFFER_FREE;
    end
  end

  // Register slot_free from the next states, so that the prefetch engine's
  // start decision sees a flip-flop.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++)
      buffer_state[b] <= state_next[b];
    slot_free_q <= slot_free_next;
  end

  assign slot_free = slot_free_q & {2{~rst}};

  // Load the info register in walk order
  logic        info_valid_q;
  logic [9:0]  info_length_q;
  logic [2:0]  info_cause_q;
  logic [63:0] info_desc_q;

  assign info_load = buffer_state[info_order] == BUFFER_DONE && (!info_valid_q || info_ready);

  always_ff @(posedge clk) begin
    if (clear) begin
      info_valid_q <= 1'b0;
      info_order   <= '0;
    end else if (info_load) begin
      info_valid_q  <= 1'b1;
      info_cause_q  <= buffer_cause[info_order];
      info_desc_q   <= buffer_desc[info_order];
      info_length_q <= buffer_cause[info_order] == DROP_NONE ? buffer_length[info_order] : 10'd0;
      info_order    <= info_order + buffer_t'(1);
    end else if (info_ready) begin
      info_valid_q <= 1'b0;
    end
  end

  // Leave the outputs to the shifter unmasked. The shifter takes nothing
  // while its own flush or reset is high, and those flops switch in the same
  // cycles as this clear, so no path runs from the clear into the shifter.
  assign info_valid  = info_valid_q;
  assign info_length = info_length_q;
  assign info_cause  = info_cause_q;
  assign info_desc   = info_desc_q;

  // Queue the packets that have headers to send
  // Each entry keeps the index of its outermost layer, so that the overlay
  // store's first read address comes straight from a register.
  typedef struct packed {
    buffer_t    buffer;
    logic [2:0] outer;
  } queue_t;

  queue_t [BUFFERS-1:0]   queue;
  queue_t [BUFFERS-1:0]   queue_shifted;
  queue_t                 queue_new;
  logic [BUFFER_BITS:0]   queue_count;
  logic [BUFFER_BITS:0]   queue_place;
  logic                   queue_push;

  assign queue_push       = info_load && buffer_cause[info_order] == DROP_NONE;
  assign queue_new.buffer = info_order;
  assign queue_new.outer  = buffer_depth[info_order] - 3'd1;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  read_outer;
  logic [15:0] read_entropy;
  logic [63:0] read_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  read_class;

  assign read_valid   = queue_count != '0;
  assign read_buffer  = queue[0].buffer;
  assign read_outer   = queue[0].outer;
  assign read_desc    = buffer_desc[read_buffer];
  assign read_entropy = read_desc[19:4];
  assign read_class   = read_desc[3:1];

  // Shift the queue on a take and write a new packet behind the last one
  assign queue_shifted = {queue[BUFFERS-1], queue[BUFFERS-1:1]};
  assign queue_place   = read_take ? queue_count - 1'b1 : queue_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + (BUFFER_BITS + 1)'(queue_push) - (BUFFER_BITS + 1)'(read_take);
      for (int i = 0; i < BUFFERS; i++) begin
        if (queue_push && queue_place == (BUFFER_BITS + 1)'(i))
          queue[i] <= queue_new;
        else if (read_take)
          queue[i] <= queue_shifted[i];
      end
    end
  end

  // Show a packet's header beats from the cycle after its info
  // The shifter takes beats only after the info, and finds the first beat
  // waiting when it starts the packet in the cycle of the last one's end.
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic         beat_last;
  logic         beat_take;
  logic         hdr_valid_q;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [4:0]   spare_bytes;
  logic         spare_last;

  // Register the header beats with one spare
  // The datapath is told there is room from the spare flag alone, so that
  // hdr_ready reaches only these two beat registers and not the datapath's
  // load enables. The spare fills only when a beat waits, and it keeps one
  // beat a cycle flowing.
  assign beat_take = beat_valid && !spare_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      hdr_valid_q <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!hdr_valid_q || hdr_ready) begin
      hdr_valid_q <= spare_valid || beat_take;
      spare_valid <= 1'b0;
      if (spare_valid) begin
        hdr_data  <= spare_data;
        hdr_bytes <= spare_bytes;
        hdr_last  <= spare_last;
      end else begin
        hdr_data  <= beat_data;
        hdr_bytes <= beat_bytes;
        hdr_last  <= beat_last;
      end
    end else if (beat_take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      spare_data  <= beat_data;
      spare_bytes <= beat_bytes;
      spare_last  <= beat_last;
    end
  end

  assign hdr_valid = hdr_valid_q;

  // Build headers in the variant's datapath
  if (VARIANT == VARIANT_LABEL) begin : label
    asm_label #(
      .MAX_DEPTH (MAX_DEPTH),
      .BUFFERS   (BUFFERS)
    ) datapath (
      .clk          (clk),
      .clear        (clear),
      .entry_write  (entry_write),
      .entry_buffer (entry_buffer_q),
      .entry_index  (entry_index_q),
      .entry_data   (entry_data_q),
      .buffer_depth (buffer_depth),
      .buffer_length(buffer_length),
      .read_valid   (read_valid),
      .read_buffer  (read_buffer),
      .read_class   (read_class),
      .read_take    (read_take),
      .beat_valid   (beat_valid),
      .beat_data    (beat_data),
      .beat_bytes   (beat_bytes),
      .beat_last    (beat_last),
      .beat_take    (beat_take)
    );
  end else begin : overlay
    asm_overlay #(
      .BUFFERS (BUFFERS)
    ) datapath (
      .clk                (clk),
      .clear              (clear),
      .entry_write        (entry_write),
      .entry_buffer       (entry_buffer_q),
      .entry_index        (entry_index_q),
      .entry_data         (entry_data_q),
      .buffer_length      (buffer_length),
      .read_valid         (read_valid),
      .read_buffer        (read_buffer),
      .read_outer         (read_outer),
      .read_payload       (buffer_payload[read_buffer]),
      .read_payload_class (buffer_payload_class[read_buffer]),
      .read_entropy       (read_entropy),
      .read_class         (read_class),
      .read_take          (read_take),
      .beat_valid         (beat_valid),
      .beat_data          (beat_data),
      .beat_bytes         (beat_bytes),
      .beat_last          (beat_last),
      .beat_take          (beat_take)
    );
  end

endmodule
