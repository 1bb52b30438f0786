// Chain table banks

module chain_table (
  input  logic                              clk,
  input  logic                              rst,

  // Read slot, one bank enable and the row of this cycle's read
  input  logic [encap_pkg::BANKS-1:0]       read_enable,
  input  logic [8:0]                        read_row,

  // Write port, pointer and data held while write_valid waits for write_taken
  input  logic                              write_valid,
  input  logic [11:0]                       write_pointer,
  input  logic [575:0]                      write_coded,
  output logic                              write_taken,

  // Pointer word and its syndrome, four cycles after the slot
  output logic [71:0]                       loop_word,
  output logic [7:0]                        loop_check,

  // Corrected entry and its flags, six cycles after the slot
  output logic [511:0]                      entry_data,
  output logic                              entry_fixed,
  output logic                              entry_lost
);


  localparam int BANKS = encap_pkg::BANKS;
  localparam int WORDS = encap_pkg::CODE_BITS / 72;

  // Read registers
  // Word 0, the pointer word, is read in the slot's own loop with one row
  // register and one enable copy a bank. Words 1 to 7 are read one cycle
  // later with one row copy a word and one enable a block pair, loaded out
  // of the feed registers, so only the pointer word's registers take the
  // loop's read decision and the other words' copies can sit by their
  // blocks anywhere in the two rows. The copies are kept apart in synthesis
  // by the replica attribute.
  // A row copy a bank sat by its blocks, up to 4 ns of route from the
  // loop's row decision, so the pointer word's row is one register that
  // sits by the decision and reaches its twelve blocks in the next cycle.
  (* replica *) logic [8:0]                       loop_row;
  (* replica *) logic [WORDS-1:1][8:0]            word_row;
  (* replica *) logic [WORDS-1:0][BANKS-1:0]      row_enable;
  (* replica *) logic [8:0]                       feed_row;
  (* replica *) logic [BANKS-1:0]                 feed_enable;
  (* replica *) logic [8:0]                       sequencer_row;
  (* replica *) logic [BANKS-1:0]                 sequencer_enable;

  // Load the pointer word's copies on every cycle
  // The enables alone decide which banks read, so the row registers need no
  // clock enable from the loop's late continue decision.
  always_ff @(posedge clk) begin
    loop_row <= read_row;
    for (int b = 0; b < BANKS; b++)
      row_enable[0][b] <= !rst && read_enable[b];
    feed_row <= read_row;
    sequencer_row <= read_row;
    for (int b = 0; b < BANKS; b++) begin
      feed_enable[b] <= !rst && read_enable[b];
      sequencer_enable[b] <= !rst && read_enable[b];
    end
  end

  // Follow one cycle behind with the other words
  always_ff @(posedge clk)
    for (int w = 1; w < WORDS; w++) begin
      word_row[w] <= feed_row;
      row_enable[w] <= feed_enable;
    end

  // Row of each block pair
  logic [WORDS-1:0][BANKS-1:0][8:0] row_address;

  // Each word's row is set whole, because Icarus cannot select a bit
  // behind two variable indices
  always_comb begin
    row_address[0] = {BANKS{loop_row}};
    for (int w = 1; w < WORDS; w++)
      row_address[w] = {BANKS{word_row[w]}};
  end

  // Write registers, one copy a word
  (* replica *) logic [WORDS-1:0][8:0]       write_row;
  (* replica *) logic [WORDS-1:0][BANKS-1:0] write_enable;
  (* replica *) logic [8:0]                  strobe_row;
  (* replica *) logic [8:0]                  hit_row;
  (* replica *) logic [BANKS-1:0]            hit_enable;
  logic                                      attempt;
  logic                                      write_start;
  logic                                      write_hit;
  logic [WORDS-1:0][BANKS-1:0]               write_strobe;

  // Attempt a waiting write every other cycle
  // Each block refuses the attempt when its own row registers read the same
  // row in that cycle, so the loop's late read decision never reaches a
  // write enable. Words 1 to 7 write one cycle after the pointer word from
  // copies of its write registers, exactly as they read one cycle after it,
  // so every block of an entry takes or refuses the same attempt and a read
  // sees the whole entry before or after the write. The write register
  // holds the coded entry for three cycles after the attempt is taken,
  // because the sequencer fetches no new word before then.
  assign write_start = write_valid && !attempt && !rst;

  // The pointer holds from the sequencer's take until the write is taken,
  // at least ten cycles before the first attempt, so every row copy is
  // loaded from the pointer itself. Fed from the pointer word's copy, the
  // copies of the other words drew it away from its blocks.
  always_ff @(posedge clk) begin
    attempt <= write_start;
    for (int w = 0; w < WORDS; w++)
      write_row[w] <= write_pointer[8:0];
    strobe_row <= write_pointer[8:0];
    hit_row <= write_pointer[8:0];
    for (int b = 0; b < BANKS; b++) begin
      write_enable[0][b] <= write_start && write_pointer[11:9] == 3'(b);
      hit_enable[b] <= write_start && write_pointer[11:9] == 3'(b);
    end
    for (int w = 1; w < WORDS; w++)
      write_enable[w] <= write_enable[0];
  end

  // Compare the rows of words 1 to 7 a cycle ahead
  // Both rows follow registers one cycle behind, so the match is taken
  // from those and the write strobe of each block waits on one register.
  // The row copies drive every address pin of their word, and their
  // compare had sat far from them.
  (* replica *) logic [WORDS-1:1] row_match;

  always_ff @(posedge clk)
    for (int w = 1; w < WORDS; w++)
      row_match[w] <= feed_row == write_row[w];

  // Take the attempt unless its row is read now
  // The copy beside the sequencer decides as the pointer word's blocks do,
  // from its own copies of the write row and bank. A write to bank 6 or 7
  // enables no bank but is still taken, so that the sequencer never waits
  // on it.
  assign write_hit = |(sequencer_enable & hit_enable) && sequencer_row == hit_row;
  assign write_taken = attempt && !write_hit;

  // Compare the pointer word's row on its own copy of the write row
  // The write row drives the address pins of the pointer word and the copies
  // of both block rows, so the compare takes a copy that can sit by the
  // pointer word's blocks.
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      write_strobe[0][b] = write_enable[0][b] && !(row_enable[0][b] && loop_row == strobe_row);
    for (int w = 1; w < WORDS; w++)
      write_strobe[w] = write_enable[w] & ~(row_enable[w] & {BANKS{row_match[w]}});
  end

  // Blocks, 512 x 36 without the output register
  // The merge below takes the block outputs straight from the read latch and
  // is registered in the fabric instead. The latch comes out 4.1 ns after the
  // clock against 0.7 ns from the output register, which the two merge LUTs
  // absorb, and the bank select no longer has to cross the congested block
  // rows in the same cycle as the syndrome tree.
  logic [BANKS-1:0][WORDS-1:0][71:0] block_data;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    for (genvar w = 0; w < WORDS; w++) begin : word
      for (genvar s = 0; s < 2; s++) begin : slice
        logic [35:0] din;
        logic [35:0] dout;
        logic [8:0]  wa;
        logic [8:0]  ra;

        assign din = write_coded[72*w + 36*s +: 36];
        assign wa = write_row[w];
        assign ra = row_address[w][b];
        assign block_data[b][w][36*s +: 36] = dout;

        PDPW16KD #(
          .DATA_WIDTH_W (36),
          .DATA_WIDTH_R (36),
          .REGMODE      ("NOREG"),
          .RESETMODE    ("SYNC"),
          .CSDECODE_W   ("0b000"),
          .CSDECODE_R   ("0b000"),
          .GSR          ("DISABLED")
        ) block (
          .DI35(din[35]), .DI34(din[34]), .DI33(din[33]), .DI32(din[32]), .DI31(din[31]), .DI30(din[30]),
          .DI29(din[29]), .DI28(din[28]), .DI27(din[27]), .DI26(din[26]), .DI25(din[25]), .DI24(din[24]),
          .DI23(din[23]), .DI22(din[22]), .DI21(din[21]), .DI20(din[20]), .DI19(din[19]), .DI18(din[18]),
          .DI17(din[17]), .DI16(din[16]), .DI15(din[15]), .DI14(din[14]), .DI13(din[13]), .DI12(din[12]),
          .DI11(din[11]), .DI10(din[10]), .DI9(din[9]), .DI8(din[8]), .DI7(din[7]), .DI6(din[6]),
          .DI5(din[5]), .DI4(din[4]), .DI3(din[3]), .DI2(din[2]), .DI1(din[1]), .DI0(din[0]),
          .ADW8(wa[8]), .ADW7(wa[7]), .ADW6(wa[6]), .ADW5(wa[5]), .ADW4(wa[4]), .ADW3(wa[3]),
          .ADW2(wa[2]), .ADW1(wa[1]), .ADW0(wa[0]),
          .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
          .CEW(write_strobe[w][b]), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
          .ADR13(ra[8]), .ADR12(ra[7]), .ADR11(ra[6]), .ADR10(ra[5]), .ADR9(ra[4]), .ADR8(ra[3]),
          .ADR7(ra[2]), .ADR6(ra[1]), .ADR5(ra[0]),
          .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
          .CER(row_enable[w][b]), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
          .RST(1'b0),
          .DO35(dout[35]), .DO34(dout[34]), .DO33(dout[33]), .DO32(dout[32]), .DO31(dout[31]),
          .DO30(dout[30]), .DO29(dout[29]), .DO28(dout[28]), .DO27(dout[27]), .DO26(dout[26]),
          .DO25(dout[25]), .DO24(dout[24]), .DO23(dout[23]), .DO22(dout[22]), .DO21(dout[21]),
          .DO20(dout[20]), .DO19(dout[19]), .DO18(dout[18]), .DO17(dout[17]), .DO16(dout[16]),
          .DO15(dout[15]), .DO14(dout[14]), .DO13(dout[13]), .DO12(dout[12]), .DO11(dout[11]),
          .DO10(dout[10]), .DO9(dout[9]), .DO8(dout[8]), .DO7(dout[7]), .DO6(dout[6]), .DO5(dout[5]),
          .DO4(dout[4]), .DO3(dout[3]), .DO2(dout[2]), .DO1(dout[1]), .DO0(dout[0])
        );
      end
    end
  end

  // Select the bank of every word as it leaves the blocks
  // The selects are the read enables a cycle on. A block that was not read
  // keeps its last word, so each bank is gated by its own select rather than
  // zeroed by the block's reset. Each half word gets its own copy of the
  // selects, so a select sits beside the 36 merge LUTs of its slice instead
  // of driving all 72 across the row.
  wire [WORDS-1:0][71:0] selected;

  for (genvar w = 0; w < WORDS; w++) begin : g_merge
    for (genvar h = 0; h < 2; h++) begin : g_half
      (* replica *) logic [BANKS-1:0] select;
      logic [BANKS-1:0][35:0] bank_half;
      logic [35:0] half;
      logic [35:0] merged;

      always_ff @(posedge clk)
        select <= row_enable[w];

      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assign bank_half[b] = block_data[b][w][36*h +: 36];
      end

      always_comb begin
        half = '0;
        for (int b = 0; b < BANKS; b++)
          half |= bank_half[b] & {36{select[b]}};
      end

      always_ff @(posedge clk)
        merged <= half;

      assign selected[w][36*h +: 36] = merged;
    end
  end

  // Take the syndrome of the pointer word
  always_ff @(posedge clk) begin
    loop_word <= selected[0];
    loop_check <= secded::syndrome(selected[0]);
  end

  // Take the syndromes of the other words a cycle later, by their blocks
  // The pointer word joins them here from its loop register.
  logic [WORDS-1:0][71:0] word_code;
  logic [WORDS-1:0][7:0]  word_check;

  always_ff @(posedge clk) begin
    word_code[0] <= loop_word;
    word_check[0] <= loop_check;
    for (int w = 1; w < WORDS; w++) begin
      word_code[w] <= selected[w];
      word_check[w] <= secded::syndrome(selected[w]);
    end
  end

  // Correct every word and flag the entry
  // The loss flag is registered here from the syndromes, because the walk's
  // end and both lanes' active flags wait on it.
  logic word_fixed;
  logic word_lost;

  always_comb begin
    word_fixed = 1'b0;
    word_lost = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      word_fixed |= secded::corrected(word_check[w]);
      word_lost |= secded::uncorrectable(word_check[w]);
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++)
      entry_data[64*w +: 64] <= secded::correct(word_code[w], word_check[w]);
    entry_fixed <= word_fixed;
    entry_lost <= word_lost;
  end

endmodule
