// Dual-clock FIFO

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 4,
  parameter bit READ_STAGE = 1'b0
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_valid,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_ready,
  output logic [ADDR_BITS:0]   wr_used,
  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 rd_ready,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 wr_held,
  output logic                 rd_held
);

  localparam logic [ADDR_BITS:0] DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Decode each bit from its own reduction rather than from the bit above,
  // which synthesis kept as a chain one LUT a bit
  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    for (int i = 0; i <= ADDR_BITS; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  // Reset handshake between the sides
  logic wr_req, wr_ack, wr_clear, wr_pending;
  logic rd_req, rd_ack, rd_clear, rd_pending;

  crossing_reset write_reset (
    .clk(wr_clk), .rst(wr_rst), .peer_req(rd_req), .peer_ack(rd_ack), .peer_pending(rd_pending),
    .req(wr_req), .ack(wr_ack), .pending(wr_pending), .held(wr_held), .clear(wr_clear)
  );

  crossing_reset read_reset (
    .clk(rd_clk), .rst(rd_rst), .peer_req(wr_req), .peer_ack(wr_ack), .peer_pending(wr_pending),
    .req(rd_req), .ack(rd_ack), .pending(rd_pending), .held(rd_held), .clear(rd_clear)
  );

  logic [WIDTH-1:0] memory [0:(1<<ADDR_BITS)-1];

  logic [ADDR_BITS:0] write_bin;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_gray_meta;
  logic [ADDR_BITS:0] read_gray_wr;
  logic [ADDR_BITS:0] read_bin_wr;
  logic [ADDR_BITS:0] write_used;
  logic               write_fire;
  logic               full;
  logic [ADDR_BITS-1:0] read_bin;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_gray_meta;
  logic [ADDR_BITS:0] write_gray_rd;
  logic [ADDR_BITS-1:0] read_address;

  // Write side
  // Full is tested on the gray pointers, where one lap ahead differs only in
  // the top two bits, to keep the subtractor off the ready path. The count
  // can read one above DEPTH for a cycle after a read frees a full FIFO.
  assign write_used = write_bin - read_bin_wr;
  assign full       = write_gray == {~read_gray_wr[ADDR_BITS -: 2], read_gray_wr[ADDR_BITS-2:0]};
  assign wr_ready   = !wr_held && !full;
  assign wr_used    = wr_held ? DEPTH : write_used;
  assign write_fire = wr_valid && wr_ready;

  // Clear the pointers only once the reader is held, never on the own reset
  // alone, so the reader never sees the pointer jump
  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_fire) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end

  always_ff @(posedge wr_clk)
    if (write_fire) memory[write_bin[ADDR_BITS-1:0]] <= wr_data;

  // Decode the read pointer a cycle after its synchronizer for the count
  // The count then trails the reads by one more write cycle, which only
  // overstates it, and the gray decoder stays off the count's users.
  always_ff @(posedge wr_clk)
    if (wr_held) begin
      read_gray_meta <= '0;
      read_gray_wr   <= '0;
      read_bin_wr    <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_wr   <= read_gray_meta;
      read_bin_wr    <= from_gray(read_gray_wr);
    end

  // Read side
  // The pointer one ahead is kept in registers, binary and gray, so a read
  // only selects it and rd_ready never reaches an adder. With READ_STAGE
  // this pointer counts the words the reader has taken from the stage, so
  // the write side still counts every word not yet read.
  logic               read_advance;
  logic               read_step;
  logic [ADDR_BITS:0] read_bin_ahead;
  logic [ADDR_BITS:0] read_gray_ahead;
  logic               unused_read_bin;

  always_ff @(posedge rd_clk)
    if (rd_clear) begin
      read_bin        <= '0;
      read_gray       <= '0;
      read_bin_ahead  <= (ADDR_BITS + 1)'(1);
      read_gray_ahead <= to_gray((ADDR_BITS + 1)'(1));
    end else if (read_step) begin
      read_bin        <= read_bin_ahead[ADDR_BITS-1:0];
      read_gray       <= read_gray_ahead;
      read_bin_ahead  <= read_bin_ahead + 1'b1;
      read_gray_ahead <= to_gray(read_bin_ahead + 1'b1);
    end

  // Compare the read side's pointers two bits to a LUT
  // Left whole, synthesis chained each compare one LUT after another in
  // front of the read address.
  localparam int PAIRS = (ADDR_BITS + 2) / 2;

  if (!READ_STAGE) begin : g_direct
    (* keep *) logic [PAIRS-1:0] pair_differs;
    logic [2*PAIRS-1:0]          gray_differs;

    assign gray_differs = (2*PAIRS)'(read_gray ^ write_gray_rd);

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign pair_differs[pair] = gray_differs[2*pair] || gray_differs[2*pair+1];
    end

    assign rd_valid        = !rd_held && pair_differs != '0;
    assign read_advance    = rd_valid && rd_ready;
    assign read_step       = read_advance;
    assign read_address    = read_advance ? read_bin_ahead[ADDR_BITS-1:0] : read_bin;
    assign unused_read_bin = 1'b0;

    // Read the next word every cycle so the head of the queue is always in
    // the output register. A word is visible two read edges after its write.
    always_ff @(posedge rd_clk)
      rd_data <= memory[read_address];
  end else begin : g_stage
    // Fetch pointer of the block RAM, ahead of the read pointer by the
    // words in the stage
    logic [ADDR_BITS-1:0] fetch_bin;
    logic [ADDR_BITS:0]   fetch_bin_ahead;
    logic [ADDR_BITS:0]   fetch_gray;
    logic [ADDR_BITS:0]   fetch_gray_ahead;
    logic                 fetch, fetch_next;
    logic [ADDR_BITS-1:0] fetch_bin_next;
    logic [ADDR_BITS:0]   fetch_bin_ahead_next;
    logic [WIDTH-1:0]     memory_data;

    // Two-word stage in fabric registers
    // Each fetched word lands in the landing register and moves on to the
    // hold register as soon as that is free, so the hold register always
    // holds the older word and each block RAM output drives one register.
    logic [WIDTH-1:0] land_word, hold_word;
    logic             stage_full, stage_valid;

    // Flags of the stage, one pair for the fetch decision and a copy for
    // the data registers and the output select
    // A single pair drove over a hundred data loads, which pulled it away
    // from the fetch decision and left it 2 ns of route ahead of the read
    // address.
    (* replica *) logic land_used, hold_used;
    (* replica *) logic land_word_used, hold_word_used;
    logic             behind, behind_now, behind_ahead, behind_next;
    logic             primed;
    logic             land_next, hold_next;
    logic             taken;

    // Keep a registered flag of words behind the stage, as seen a cycle ago
    // The fetch then follows from registers through one LUT, and no gray
    // compare lies ahead of it.
    (* keep *) logic [PAIRS-1:0] now_differs, ahead_differs;
    logic [2*PAIRS-1:0]          now_bits, ahead_bits;

    assign now_bits   = (2*PAIRS)'(fetch_gray ^ write_gray_rd);
    assign ahead_bits = (2*PAIRS)'(fetch_gray_ahead ^ write_gray_rd);

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign now_differs[pair]   = now_bits[2*pair] || now_bits[2*pair+1];
      assign ahead_differs[pair] = ahead_bits[2*pair] || ahead_bits[2*pair+1];
    end

    assign behind_now   = now_differs != '0;
    assign behind_ahead = ahead_differs != '0;

    assign behind_next = !rd_held && (fetch ? behind_ahead : behind_now);

    always_ff @(posedge rd_clk)
      behind <= behind_next;

    assign stage_full      = land_used && hold_used;
    assign fetch           = behind && !stage_full && !rd_held;
    assign unused_read_bin = ^read_bin;

    // Advance the fetch pointer
    assign fetch_bin_next       = rd_clear ? '0 : fetch ? fetch_bin_ahead[ADDR_BITS-1:0] : fetch_bin;
    assign fetch_bin_ahead_next = rd_clear ? (ADDR_BITS + 1)'(1) :
                                  fetch ? fetch_bin_ahead + 1'b1 : fetch_bin_ahead;

    always_ff @(posedge rd_clk)
      if (rd_clear) begin
        fetch_gray       <= '0;
        fetch_gray_ahead <= to_gray((ADDR_BITS + 1)'(1));
      end else if (fetch) begin
        fetch_gray       <= fetch_gray_ahead;
        fetch_gray_ahead <= to_gray(fetch_bin_ahead + 1'b1);
      end

    always_ff @(posedge rd_clk) begin
      fetch_bin       <= fetch_bin_next;
      fetch_bin_ahead <= fetch_bin_ahead_next;
    end

    // Register the block RAM address a cycle ahead
    // The address is loaded from the next state of the flags and pointers,
    // which keeps the fetch decision off the address pins. The hold of the
    // next cycle is not known yet, so a hold that rises with a fetch due
    // reads the word after the fetch head. That word is never used, because
    // the hold empties the stage and lasts longer than one cycle.
    assign fetch_next = behind_next && !(land_next && hold_next);

    always_ff @(posedge rd_clk)
      read_address <= fetch_next ? fetch_bin_ahead_next[ADDR_BITS-1:0] : fetch_bin_next;

    // Read the fetch head every cycle, as the direct read does
    always_ff @(posedge rd_clk)
      memory_data <= memory[read_address];

    // Load the registers whenever they can take a word
    // A register that takes no fetched word only holds a stale copy, so the
    // load enables come straight from the flags. The landing register is
    // reloaded unless both hold a word, because a landed word that is not
    // held moves on to the hold register at the same edge.
    always_ff @(posedge rd_clk) begin
      if (!(land_word_used && hold_word_used)) land_word <= memory_data;
      if (!hold_word_used)                     hold_word <= land_word;
    end

    // Hand the older word to the reader
    assign rd_valid     = stage_valid && !rd_held;
    assign rd_data      = hold_word_used ? hold_word : land_word;
    assign read_advance = rd_valid && rd_ready;

    // Hand a first word over a cycle early
    // After a cycle with no fetch and room in the stage, the landing register
    // already holds the fetch head, read a cycle after the synchronized
    // pointer showed it (primed). A fetch then makes that word valid at once
    // instead of a cycle later, so the registered fetch costs no cycle on an
    // empty FIFO. The next word follows a cycle after it.
    // With the hold register full, any fetch leaves a word in the landing
    // register. With it free, an early word moves on to it and only a word
    // read now lands.
    assign land_next = (hold_used && land_used) || (fetch && (hold_used || !primed));
    assign hold_next = stage_valid && !rd_ready;

    // Move the read pointer a cycle after the word is taken. Only the write
    // side reads it, which then frees the word one read cycle later, and
    // rd_ready stays off the pointer registers.
    assign read_step = taken;

    always_ff @(posedge rd_clk)
      if (rd_held) begin
        land_used   <= 1'b0;
        hold_used   <= 1'b0;
        land_word_used <= 1'b0;
        hold_word_used <= 1'b0;
        stage_valid <= 1'b0;
        primed      <= 1'b0;
        taken       <= 1'b0;
      end else begin
        land_used   <= land_next;
        hold_used   <= hold_next;
        land_word_used <= land_next;
        hold_word_used <= hold_next;
        // Count the word that the next cycle hands over early as valid
        stage_valid <= hold_next || land_next || (!fetch && !stage_full && behind_now);
        primed      <= !fetch && !stage_full;
        taken       <= read_advance;
      end
  end

  always_ff @(posedge rd_clk)
    if (rd_held) begin
      write_gray_meta <= '0;
      write_gray_rd   <= '0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_rd   <= write_gray_meta;
    end

endmodule
