// Egress link transmitter

module link_tx
  import encap_pkg::*;
#(
  parameter int PAIRS = 16
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [4*PAIRS-1:0]   in_data,
  input  logic [3:0]           in_bytes,
  input  logic                 in_sof,
  input  logic                 in_eof,
  input  logic                 in_abort,

  input  logic                 fc_in,

  output logic [PAIRS:0][3:0]  nibble,
  output logic                 sent_word,
  output logic                 stopped
);

  localparam int WORD_BYTES = PAIRS / 2;
  localparam int WORD_BITS  = 4 * PAIRS;
  localparam int BYTE_BITS  = $clog2(WORD_BYTES + 1);
  localparam int PAD_BYTES  = WORD_BYTES + 4;
  localparam int PAD_BITS   = $clog2(PAD_BYTES + 1);

  // Run a CRC register on over zero bytes, for a reset value
  function automatic logic [31:0] zero_run(input logic [31:0] crc, input int bytes);
    for (int step = 0; step < 8 * bytes; step++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  localparam logic [31:0] PADDED_RESET = zero_run('1, 4);

  // Synchronize flow control from the pin
  logic [1:0] fc_sync;
  logic       stop;

  always_ff @(posedge clk or posedge rst)
    if (rst) fc_sync <= 2'b11;
    else     fc_sync <= {fc_sync[0], fc_in};

  assign stop = fc_sync[1];
  assign stopped = stop;

  // Take each word into an input register
  // Every stage behind this one moves on one enable (advance), so a stop
  // holds the whole pipeline and only the held word waits on flow control.
  logic                 consume, advance, advance_next;
  logic                 taken_valid, taken_sof, taken_eof, taken_abort;
  logic [WORD_BITS-1:0] taken_data;
  logic [3:0]           taken_bytes;
  logic                 held_valid, held_abort;
  logic                 spill_pending, in_frame;

  assign consume = held_valid && !stop && !spill_pending;

  // Register the ready a cycle ahead
  // The ready feeds the merger's decision, so it comes from a flop of its
  // own, loaded with the next value of !taken_valid || advance. It reads
  // zero in the first cycle after reset.
  always_ff @(posedge clk or posedge rst)
    if (rst) in_ready <= 1'b0;
    else     in_ready <= ((!taken_valid || advance) && !(in_valid && in_ready)) || advance_next;

  // Load the flags on the ready alone, and the valid from the merger's
  // offer as the last input. The ready is high exactly when the register
  // is free or moves on, so the offer never reaches a clock enable.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken_valid <= 1'b0;
      taken_sof   <= 1'b0;
      taken_eof   <= 1'b0;
      taken_abort <= 1'b0;
      taken_bytes <= '0;
    end else begin
      taken_valid <= in_ready ? in_valid : taken_valid && !advance;
      if (in_ready) begin
        taken_sof   <= in_sof;
        taken_eof   <= in_eof;
        taken_abort <= in_abort;
        taken_bytes <= in_bytes;
      end
    end

  // Load the data whenever the register is free, which needs no ready
  always_ff @(posedge clk)
    if (!taken_valid || advance)
      taken_data <= in_data;

  // Split the last word's byte count into steps of four, two and one
  // A count of eight, or any word but the last, takes the full-word CRC.
  logic taken_full, taken_four, taken_two, taken_one;

  assign taken_full = !taken_eof || taken_bytes >= 4'(WORD_BYTES);
  assign taken_four = !taken_full && taken_bytes[2];
  assign taken_two  = !taken_full && taken_bytes[1];
  assign taken_one  = !taken_full && taken_bytes[0];

  // Work out each word's CRC terms from its data alone
  logic [31:0] full_term, four_term;

  crc32 #(.BYTES(WORD_BYTES)) full_data (
    .crc_in (taken_sof ? 32'hFFFFFFFF : 32'h0), .data (taken_data),
    .count (BYTE_BITS'(WORD_BYTES)), .crc_out (full_term)
  );
  crc32 #(.BYTES(4)) four_data (
    .crc_in ('0), .data (taken_data[0 +: 32]), .count (3'd4), .crc_out (four_term)
  );
  logic                 term_valid, term_eof, term_abort;
  (* replica *) logic   term_sof;
  logic                 term_full, term_four, term_two, term_one;
  logic [WORD_BITS-1:0] term_data;
  logic [3:0]           term_bytes;
  logic [31:0]          term_crc, term_four_crc;
  logic [15:0]          term_two_bytes;
  logic [7:0]           term_one_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      term_valid <= 1'b0;
      term_sof   <= 1'b0;
      term_eof   <= 1'b0;
      term_abort <= 1'b0;
    end else if (advance) begin
      term_valid <= taken_valid;
      term_sof   <= taken_sof;
      term_eof   <= taken_eof;
      term_abort <= taken_abort;
    end

  always_ff @(posedge clk)
    if (advance) begin
      term_data     <= taken_data;
      term_bytes    <= taken_bytes;
      term_full     <= taken_full;
      term_four     <= taken_four;
      term_two      <= taken_two;
      term_one      <= taken_one;
      term_crc      <= full_term;
      term_four_crc <= four_term;

      // Pick the bytes of the later steps here, so that no count flag
      // steers the data ahead of their CRC trees
      term_two_bytes <= taken_four ? taken_data[32 +: 16] : taken_data[0 +: 16];
      term_one_byte  <= taken_data[8 * (4 * int'(taken_four) + 2 * int'(taken_two)) +: 8];
    end

  // Fold full words into the frame CRC
  // Only the full-word step is in the loop. The last word's own count is
  // folded from the register value before it over the next three stages.
  // The fold stages take their own copy of the frame CRC, because the loop
  // register drove both trees and sat over 3 ns of route from the fold.
  // A third register holds the fold copy already run on over four zero
  // bytes, so a short last word of four or more bytes is folded in one LUT
  // level rather than behind the zero-byte tree.
  logic [31:0] frame_step, padded_step, padded_term;
  (* replica *) logic [31:0] frame_crc;
  (* replica *) logic [31:0] fold_frame_crc;
  logic [31:0] fold_padded_crc;

  // Give the padded tree its own copy of the start flag
  // The flag gates every frame CRC bit of both trees, which is over 200
  // loads on one register.
  (* replica *) logic padded_sof;

  always_ff @(posedge clk or posedge rst)
    if (rst)          padded_sof <= 1'b0;
    else if (advance) padded_sof <= taken_sof;

  crc32 #(.BYTES(WORD_BYTES)) full_state (
    .crc_in (term_sof ? 32'h0 : frame_crc), .data ('0),
    .count (BYTE_BITS'(WORD_BYTES)), .crc_out (frame_step)
  );
  crc32 #(.BYTES(PAD_BYTES)) padded_state (
    .crc_in (padded_sof ? 32'h0 : fold_frame_crc), .data ('0),
    .count (PAD_BITS'(PAD_BYTES)), .crc_out (padded_step)
  );
  crc32 #(.BYTES(4)) padded_data (
    .crc_in (term_crc), .data ('0), .count (3'd4), .crc_out (padded_term)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_crc       <= '1;
      fold_frame_crc  <= '1;
      fold_padded_crc <= PADDED_RESET;
    end else if (advance && term_valid && !term_abort) begin
      frame_crc       <= frame_step ^ term_crc;
      fold_frame_crc  <= frame_step ^ term_crc;
      fold_padded_crc <= padded_step ^ padded_term;
    end

  // Fold four bytes of a short last word
  logic [31:0]          two_term, one_term;

  crc32 #(.BYTES(2)) two_data (
    .crc_in ('0), .data (term_two_bytes), .count (2'd2), .crc_out (two_term)
  );
  crc32 #(.BYTES(1)) one_data (
    .crc_in ('0), .data (term_one_byte), .count (1'd1), .crc_out (one_term)
  );

  logic                 fold_valid, fold_sof, fold_eof, fold_abort;
  logic                 fold_full, fold_two, fold_one;
  logic [WORD_BITS-1:0] fold_data;
  logic [3:0]           fold_bytes;
  logic [31:0]          fold_crc, fold_two_crc, fold_one_crc, two_step;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fold_valid <= 1'b0;
      fold_sof   <= 1'b0;
      fold_eof   <= 1'b0;
      fold_abort <= 1'b0;
    end else if (advance) begin
      fold_valid <= term_valid;
      fold_sof   <= term_sof;
      fold_eof   <= term_eof;
      fold_abort <= term_abort;
    end

  always_ff @(posedge clk)
    if (advance) begin
      fold_data    <= term_data;
      fold_bytes   <= term_bytes;
      fold_full    <= term_full;
      fold_two     <= term_two;
      fold_one     <= term_one;
      fold_two_crc <= two_term;
      fold_one_crc <= one_term;
      fold_crc     <= term_four ? fold_padded_crc ^ term_four_crc : fold_frame_crc;
    end

  // Fold two more bytes, or take the frame CRC after a full last word
  logic                 trim_valid, trim_sof, trim_eof, trim_abort, trim_one;
  logic [WORD_BITS-1:0] trim_data;
  logic [3:0]           trim_bytes;
  logic [31:0]          trim_crc, trim_one_crc, one_step;

  crc32 #(.BYTES(2)) two_state (
    .crc_in (fold_crc), .data ('0), .count (2'd2), .crc_out (two_step)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trim_valid <= 1'b0;
      trim_sof   <= 1'b0;
      trim_eof   <= 1'b0;
      trim_abort <= 1'b0;
    end else if (advance) begin
      trim_valid <= fold_valid;
      trim_sof   <= fold_sof;
      trim_eof   <= fold_eof;
      trim_abort <= fold_abort;
    end

  always_ff @(posedge clk)
    if (advance) begin
      trim_data    <= fold_data;
      trim_bytes   <= fold_bytes;
      trim_one     <= fold_one;
      trim_one_crc <= fold_one_crc;
      if (fold_full)
        trim_crc <= fold_frame_crc;
      else
        trim_crc <= fold_two ? two_step ^ fold_two_crc : fold_crc;
    end

  // Fold the last byte
  logic                 close_valid, close_abort, close_spill;
  logic [WORD_BITS-1:0] close_data;
  logic [31:0]          close_crc;
  logic [3:0]           close_code;
  logic [2:0]           close_last;

  crc32 #(.BYTES(1)) one_state (
    .crc_in (trim_crc), .data ('0), .count (1'd1), .crc_out (one_step)
  );

  // Decode the word code and FCS position from the trim stage
  // The tail mux into the held word then has only registered selects. A
  // word that is not the last, or a count above the word, keeps every data
  // byte and sets no end bit.
  logic [4:0]            trim_total;
  logic [WORD_BYTES-1:0] trim_keep, close_keep;
  logic [WORD_BYTES:0]   trim_end, close_end;

  assign trim_total = 5'(trim_bytes) + 5'd4;

  always_comb
    for (int position = 0; position < WORD_BYTES; position++)
      trim_keep[position] = !(trim_eof && trim_bytes <= 4'(position));

  always_comb
    for (int bytes = 0; bytes <= WORD_BYTES; bytes++)
      trim_end[bytes] = trim_eof && trim_bytes == 4'(bytes);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      close_valid <= 1'b0;
      close_abort <= 1'b0;
      close_spill <= 1'b0;
      close_code  <= CODE_DATA;
    end else if (advance) begin
      close_valid <= trim_valid;
      close_abort <= trim_abort;
      close_spill <= trim_eof && 32'(trim_total) > WORD_BYTES;
      if (trim_eof && 32'(trim_total) <= WORD_BYTES)
        close_code <= CODE_EOF | {1'b0, 3'(trim_total - 5'd1)};
      else
        close_code <= trim_sof ? CODE_SOF : CODE_DATA;
    end

  always_ff @(posedge clk)
    if (advance) begin
      close_data  <= trim_data;
      close_keep  <= trim_keep;
      close_end   <= trim_end;
      close_last  <= 3'(trim_total - 5'(WORD_BYTES) - 5'd1);
      close_crc   <= trim_one ? one_step ^ trim_one_crc : trim_crc;
    end

  // Append the inverted CRC after the last byte, least significant byte first
  logic [8*WORD_BYTES+31:0] tail;

  always_comb begin
    tail = '0;
    for (int position = 0; position < WORD_BYTES + 4; position++) begin
      if (position < WORD_BYTES)
        tail[8*position +: 8] = {8{close_keep[position]}} & close_data[8*position +: 8];
      for (int fcs = 0; fcs < 4; fcs++)
        if (position >= fcs && position - fcs <= WORD_BYTES)
          tail[8*position +: 8] |= {8{close_end[position - fcs]}} & ~close_crc[8*fcs +: 8];
    end
  end

  // Hold the word for the link with its code worked out
  logic                 held_spill;
  logic [WORD_BITS-1:0] held_data;
  logic [31:0]          held_rest;
  logic [3:0]           held_code;
  logic [2:0]           held_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_valid <= 1'b0;
      held_abort <= 1'b0;
    end else if (advance) begin
      held_valid <= close_valid;
      held_abort <= close_abort;
    end

  // Flag a held data word whose FCS spills into the next word
  // This is held_valid && !held_abort && held_spill in one flop, so the
  // next spill and the pipeline enable start from it.
  logic held_spilling;

  always_ff @(posedge clk or posedge rst)
    if (rst)          held_spilling <= 1'b0;
    else if (advance) held_spilling <= close_valid && !close_abort && close_spill;

  always_ff @(posedge clk)
    if (advance) begin
      held_data  <= tail[WORD_BITS-1:0];
      held_rest  <= tail[WORD_BITS +: 32];
      held_spill <= close_spill;
      held_last  <= close_last;
      held_code  <= close_code;
    end

  // Choose the next word on the link
  // Only filler words carry the training nibble, an ABORT word carries zeros.
  logic [WORD_BITS-1:0] spill_data;
  logic [2:0]           spill_last;
  logic [WORD_BITS-1:0] next_data;
  logic [3:0]           next_code;
  logic                 next_sent, next_in_frame, next_spill;
  logic                 send_spill, send_held, send_zero;

  assign send_spill = spill_pending && !stop;
  assign send_held  = consume && !held_abort;
  assign send_zero  = consume && held_abort && in_frame;

  always_comb begin
    next_code     = in_frame ? CODE_HOLD : CODE_IDLE;
    next_sent     = 1'b0;
    next_in_frame = in_frame;
    if (send_spill) begin
      next_code     = CODE_EOF | {1'b0, spill_last};
      next_sent     = 1'b1;
      next_in_frame = 1'b0;
    end else if (consume) begin
      if (held_abort) begin
        next_code     = in_frame ? CODE_ABORT : CODE_IDLE;
        next_sent     = in_frame;
        next_in_frame = 1'b0;
      end else begin
        next_code     = held_code;
        next_sent     = 1'b1;
        next_in_frame = !held_code[3];
      end
    end
  end

  // Keep a spill while stopped, or take the held word's spill as it leaves
  assign next_spill = spill_pending ? stop : !stop && held_spilling;

  always_comb
    if (send_spill)
      next_data = spill_data;
    else if (send_held)
      next_data = held_data;
    else if (send_zero)
      next_data = '0;
    else
      next_data = {PAIRS{TRAIN_NIBBLE}};

  // Register the word for the ODDRX2F
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      nibble        <= {CODE_IDLE, {PAIRS{TRAIN_NIBBLE}}};
      sent_word     <= 1'b0;
      in_frame      <= 1'b0;
      spill_pending <= 1'b0;
      spill_last    <= '0;
    end else begin
      nibble        <= {next_code, next_data};
      sent_word     <= next_sent;
      in_frame      <= next_in_frame;
      spill_pending <= next_spill;
      if (send_held && held_spill)
        spill_last <= held_last;
    end

  always_ff @(posedge clk)
    if (send_held && held_spill)
      spill_data <= {{(WORD_BITS - 32){1'b0}}, held_rest};

  // Work out the pipeline enable a cycle ahead
  // The enable reaches every pipeline register, so it comes straight from a
  // flop. It equals !held_valid || consume, built from the next held word,
  // the next spill and the stop that the synchronizer's first stage already
  // holds.
  assign advance_next = (advance && !close_valid) || (!fc_sync[0] && !next_spill);

  always_ff @(posedge clk or posedge rst)
    if (rst) advance <= 1'b1;
    else     advance <= advance_next;

endmodule
