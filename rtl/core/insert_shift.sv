// Payload insertion shifter

module insert_shift
  import encap_pkg::*;
#(
  parameter int FIFO_ADDR_BITS = 9
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,
  input  logic                      flush_marker,
  input  logic                      egress_held,

  // payload from the dispatcher
  input  logic                      pay_valid,
  output logic                      pay_ready,
  output logic                      pay_room,
  input  logic [127:0]              pay_data,
  input  logic [4:0]                pay_bytes,
  input  logic                      pay_last,
  input  logic                      pay_error,
  input  logic [2:0]                pay_cause,
  output logic [FIFO_ADDR_BITS:0]   pay_used,

  // packet info and header beats from the assembler
  input  logic                      info_valid,
  output logic                      info_ready,
  input  logic [9:0]                info_length,
  input  logic [2:0]                info_cause,
  input  logic [63:0]               info_desc,
  input  logic                      hdr_valid,
  output logic                      hdr_ready,
  input  logic [127:0]              hdr_data,
  input  logic [4:0]                hdr_bytes,
  input  logic                      hdr_last,

  // lane output FIFO
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [1:0]                out_kind,
  output logic [127:0]              out_data,
  output logic [4:0]                out_bytes,
  output logic                      out_sof,
  output logic                      out_eof,
  output logic                      out_error,

  // counter update and drop events
  output logic                      cnt_valid,
  output logic [17:0]               cnt_set,
  output logic [13:0]               cnt_in_bytes,
  output logic [15:0]               cnt_out_bytes,
  output logic                      drop_valid,
  output logic [2:0]                drop_cause,

  // walk length for the owed-word count
  output logic                      walk_length_valid,
  output logic [9:0]                walk_length,
  output logic                      walk_dropped,
  output logic                      marker_pending
);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_DROP  = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  localparam int PAYLOAD_BITS = 128 + 5 + 1 + 1 + 3;

  // Buffer the lane payload

  logic                  fifo_clear;
  logic                  fifo_valid;
  logic                  fifo_ready;
  logic [PAYLOAD_BITS-1:0] fifo_entry;
  logic [127:0]          fifo_data;
  logic [4:0]            fifo_bytes;
  logic                  fifo_last;
  logic                  fifo_error;
  logic [2:0]            fifo_cause;

  // Register the clear, because the FIFO takes it as an asynchronous reset
  always_ff @(posedge clk)
    fifo_clear <= rst || flush;

  logic                  ram_valid;
  logic                  ram_ready;
  logic [PAYLOAD_BITS-1:0] ram_entry;
  logic [FIFO_ADDR_BITS:0] ram_used;
  logic [PAYLOAD_BITS-1:0] skid_entry;
  logic                  skid_valid;

  sync_fifo #(
    .WIDTH(PAYLOAD_BITS),
    .ADDR_BITS(FIFO_ADDR_BITS)
  ) payload_fifo (
    .clk(clk),
    .rst(fifo_clear),
    .wr_valid(pay_valid),
    .wr_data({pay_cause, pay_error, pay_last, pay_bytes, pay_data}),
    .wr_ready(pay_ready),
    .rd_ready(ram_ready),
    .rd_valid(ram_valid),
    .rd_data(ram_entry),
    .used(ram_used)
  );

  // Register the block RAM output in a two-entry stage. Its clock-to-output
  // delay leaves no time for the byte count sums behind it, and the RAM
  // read address no longer waits for the output handshake.
  assign ram_ready = !skid_valid;

  always_ff @(posedge clk)
    if (fifo_clear || flush) begin
      fifo_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!fifo_valid || fifo_ready) begin
      fifo_valid <= skid_valid || ram_valid;
      fifo_entry <= skid_valid ? skid_entry : ram_entry;
      skid_valid <= 1'b0;
    end else if (ram_valid && ram_ready) begin
      skid_valid <= 1'b1;
    end

  // Load the second entry while it is free, so that its enable leaves out
  // the step decision and the output ready
  always_ff @(posedge clk)
    if (!skid_valid)
      skid_entry <= ram_entry;

  // Count the staged beats as backlog too
  always_ff @(posedge clk)
    pay_used <= ram_used + (FIFO_ADDR_BITS+1)'(fifo_valid) + (FIFO_ADDR_BITS+1)'(skid_valid);

  // Raise the room flag while four more beats fit. The dispatcher registers
  // it again and offers a beat a cycle after its decision, so up to four
  // beats can be on their way when the FIFO count was taken. The flag stays
  // low while the FIFO clears.
  localparam int ROOM_LIMIT = (1 << FIFO_ADDR_BITS) - 4;

  always_ff @(posedge clk)
    pay_room <= !(rst || flush || fifo_clear) && ram_used <= (FIFO_ADDR_BITS+1)'(ROOM_LIMIT);

  assign {fifo_cause, fifo_error, fifo_last, fifo_bytes, fifo_data} = fifo_entry;

  // Sequence the packets

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    TAIL,
    DROP_MARK,
    DROP_PAYLOAD
  } state_t;

  state_t       state;
  logic [127:0] carry;
  logic [4:0]   carry_bytes;
  logic         first;
  logic [9:0]   header_length;
  descriptor_t  info_fields;
  logic [17:0]  packet_set;
  logic [13:0]  packet_length;
  logic         unused_info;
  logic [2:0]   packet_cause;
  logic         tail_error;
  logic [2:0]   tail_cause;
  logic         reported;

  logic         out_free;
  logic         take_info;
  logic         start_info;
  logic         start_next;
  logic         start_packet;
  logic         next_held;
  logic         current;
  logic [1:0][9:0]  held_header;
  logic [1:0][17:0] held_set;
  logic [1:0][13:0] held_length;
  logic [1:0][2:0]  held_cause;
  logic [2:0]   start_cause;
  logic         header_direct;
  logic         header_carry;
  logic         payload_step;
  logic [255:0] combined;
  logic [5:0]   payload_total;
  logic         payload_end;
  logic         payload_split;
  logic         tail_step;
  logic         mark_step;
  logic         drop_step;
  logic         marker_step;
  logic [127:0] header_masked;
  logic         end_step;
  logic         end_error;
  logic [2:0]   end_cause;
  logic         send_header;
  logic         send_payload;
  logic         send_tail;
  logic         send_marker;
  logic         beat_room;
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic         beat_sof;
  logic         beat_eof;
  logic         beat_error;
  logic         spare_valid;
  logic [1:0]   spare_kind;
  logic [127:0] spare_data;
  logic [4:0]   spare_bytes;
  logic         spare_sof;
  logic         spare_eof;
  logic         spare_error;
  logic         out_open;

  // Step on the spare register's own flag rather than on the ready of the
  // lane output slice, which sits at the far edge of the die. A beat that
  // finds the output register still full waits in the spare register.
  assign out_free  = !out_valid || out_ready;
  assign beat_room = !spare_valid;

  assign info_fields = info_desc;
  assign unused_info = ^{info_fields.head, info_fields.entropy, info_fields.tclass, info_fields.reserved};

  // Send the lane's flush marker at once, even while the flush lasts, so
  // that the merger can close an open frame during a long link loss
  assign marker_step = marker_pending && !egress_held && (flush || state == IDLE) && beat_room;

  // Take the next packet's info into a holding register while a packet
  // is sent, so that it starts in the cycle of the last one's end and the
  // end decision reaches no assembler register
  assign take_info     = !flush && !marker_pending && info_valid && !next_held;
  assign start_info    = take_info && state == IDLE;
  assign start_next    = !flush && next_held
                         && ((state == IDLE && !marker_pending) || end_step || (drop_step && fifo_last));
  assign start_packet  = start_info || start_next;
  assign start_cause   = start_info ? info_cause : held_cause[!current];

  // Keep the fields of the packet being sent and of the next one in turn,
  // so that a start only flips the index
  assign header_length = held_header[current];
  assign packet_set    = held_set[current];
  assign packet_length = held_length[current];
  assign packet_cause  = held_cause[current];
  assign header_direct = !flush && state == HEADER && hdr_valid && beat_room
                         && (!hdr_last || hdr_bytes == 5'd16);
  assign header_carry  = !flush && state == HEADER && hdr_valid && hdr_last && hdr_bytes != 5'd16;
  assign payload_step  = !flush && state == PAYLOAD && fifo_valid && beat_room;
  assign tail_step     = !flush && state == TAIL && beat_room;
  assign mark_step     = !flush && state == DROP_MARK && beat_room;
  assign drop_step     = !flush && state == DROP_PAYLOAD && fifo_valid;

  assign info_ready = take_info;
  assign hdr_ready  = header_direct || header_carry;
  assign fifo_ready = payload_step || drop_step;

  // Clear the bytes past the header's end, the payload is ORed in behind them
  always_comb
    for (int b = 0; b < 16; b++)
      header_masked[8*b +: 8] = 5'(b) < hdr_bytes ? hdr_data[8*b +: 8] : 8'd0;

  // Rotate the payload behind the header remainder held in the carry
  assign combined      = {128'd0, carry} | ({128'd0, fifo_data} << (8 * carry_bytes));
  assign payload_total = 6'(carry_bytes) + 6'(fifo_bytes);
  assign payload_end   = payload_step && fifo_last && payload_total <= 6'd16;
  assign payload_split = payload_step && fifo_last && payload_total > 6'd16;

  assign end_step  = payload_end || tail_step;
  assign end_error = tail_step ? tail_error : fifo_error;
  assign end_cause = tail_step ? tail_cause : fifo_cause;

  // Select the next beat by state alone, so that the output and spare
  // registers load without waiting for the step decisions
  assign send_header  = !flush && state == HEADER;
  assign send_payload = !flush && state == PAYLOAD;
  assign send_tail    = !flush && state == TAIL;
  assign send_marker  = flush || state == IDLE;

  assign beat_valid = header_direct || payload_step || tail_step || mark_step || marker_step;
  assign beat_kind  = send_marker ? KIND_FLUSH : state == DROP_MARK ? KIND_DROP : KIND_DATA;
  assign beat_data  = send_header ? hdr_data : send_payload ? combined[127:0] : send_tail ? carry : '0;
  assign beat_bytes = send_header ? hdr_bytes
                      : send_payload ? (payload_total <= 6'd16 && fifo_last ? 5'(payload_total) : 5'd16)
                      : send_tail ? carry_bytes : '0;
  assign beat_sof   = (send_header || send_payload) && first;
  assign beat_eof   = send_payload ? fifo_last && payload_total <= 6'd16 : send_tail;
  assign beat_error = send_payload ? fifo_last && payload_total <= 6'd16 && fifo_error
                      : send_tail && tail_error;

  always_ff @(posedge clk) begin
    if (out_free)
      {out_kind, out_data, out_bytes, out_sof, out_eof, out_error}
        <= spare_valid ? {spare_kind, spare_data, spare_bytes, spare_sof, spare_eof, spare_error}
                       : {beat_kind, beat_data, beat_bytes, beat_sof, beat_eof, beat_error};
    if (!spare_valid)
      {spare_kind, spare_data, spare_bytes, spare_sof, spare_eof, spare_error}
        <= {beat_kind, beat_data, beat_bytes, beat_sof, beat_eof, beat_error};
  end

  // Withdraw only the youngest beat on a flush, an output beat of a packet
  // not yet ended with nothing behind it. A beat in the spare register
  // stays, so no packet loses a beat from its middle.
  assign out_open = out_valid && !out_ready && !spare_valid && out_kind == KIND_DATA && !out_eof;

  // Load the counter update every cycle, it only counts with cnt_valid
  always_ff @(posedge clk) begin
    cnt_set       <= packet_set;
    cnt_in_bytes  <= packet_length;
    cnt_out_bytes <= 16'(header_length) + 16'(packet_length);
  end

  always_ff @(posedge clk)
    if (rst) begin
      state             <= IDLE;
      next_held         <= 1'b0;
      current           <= 1'b0;
      carry             <= '0;
      carry_bytes       <= '0;
      first             <= 1'b0;
      marker_pending    <= 1'b0;
      reported          <= 1'b0;
      out_valid         <= 1'b0;
      spare_valid       <= 1'b0;
      cnt_valid         <= 1'b0;
      drop_valid        <= 1'b0;
      walk_length_valid <= 1'b0;
    end else begin
      cnt_valid         <= 1'b0;
      drop_valid        <= 1'b0;
      walk_length_valid <= 1'b0;

      // Move beats through the output and spare registers
      if (out_free) begin
        out_valid   <= spare_valid || beat_valid;
        spare_valid <= 1'b0;
      end else if (!spare_valid) begin
        spare_valid <= beat_valid;
      end

      // Report the walk length as soon as the packet info shows
      if (!flush && info_valid && !reported) begin
        walk_length_valid <= 1'b1;
        walk_length       <= info_length;
        walk_dropped      <= info_cause != DROP_NONE;
        reported          <= 1'b1;
      end

      // Send header beats, keeping a partial last beat for the payload
      if (header_direct) begin
        first     <= 1'b0;
        if (hdr_last)
          state <= PAYLOAD;
      end

      if (header_carry) begin
        carry       <= header_masked;
        carry_bytes <= hdr_bytes;
        state       <= PAYLOAD;
      end

      // Send payload beats behind the header
      if (payload_step) begin
        first       <= 1'b0;
        carry       <= combined[255:128];
        carry_bytes <= 5'(payload_total - 6'd16);
        if (payload_end)
          state <= IDLE;
        if (payload_split) begin
          tail_error <= fifo_error;
          tail_cause <= fifo_cause;
          state      <= TAIL;
        end
      end

      if (tail_step) begin
        state     <= IDLE;
      end

      // Count the packet as its last beat leaves
      if (end_step) begin
        if (end_error) begin
          drop_valid <= 1'b1;
          drop_cause <= end_cause;
        end else begin
          cnt_valid <= 1'b1;
        end
      end

      // Replace a dropped packet by its marker and discard its payload
      if (mark_step) begin
        drop_valid <= 1'b1;
        drop_cause <= packet_cause;
        state      <= DROP_PAYLOAD;
      end

      if (drop_step && fifo_last)
        state <= IDLE;

      // Hold the info taken while a packet is sent
      if (take_info) begin
        reported <= 1'b0;
        if (!start_info)
          next_held <= 1'b1;
      end
      if (start_next)
        next_held <= 1'b0;

      if (take_info) begin
        held_header[!current] <= info_length;
        held_set[!current]    <= info_fields.counter;
        held_length[!current] <= info_fields.length;
        held_cause[!current]  <= info_cause;
      end

      // Start a packet, in the cycle in which the last one ends
      // The start comes after the steps above, so that it overrides their
      // state and carry.
      if (start_packet) begin
        current     <= !current;
        first       <= 1'b1;
        carry       <= '0;
        carry_bytes <= '0;
        if (start_cause == DROP_NONE)
          state <= HEADER;
        else
          state <= DROP_MARK;
      end

      if (marker_step) begin
        marker_pending <= 1'b0;
      end

      // Discard the lane's packets on a flush. A data beat not yet taken is
      // withdrawn, so the marker follows a partial frame at most. A beat that
      // ends a packet stays, because the packet has already been counted.
      if (flush) begin
        state       <= IDLE;
        next_held   <= 1'b0;
        carry_bytes <= '0;
        reported    <= 1'b0;
        if (out_open)
          out_valid <= 1'b0;
      end

      if (flush_marker)
        marker_pending <= 1'b1;

      // Forget the marker when the crossing resets, it clears the FIFO anyway
      if (egress_held) begin
        marker_pending <= 1'b0;
        out_valid      <= 1'b0;
        spare_valid    <= 1'b0;
      end
    end

endmodule
