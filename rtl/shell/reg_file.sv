// Host register file

module reg_file (
  input  logic              clk_ref,
  input  logic              rst_ref,

  // Build figures from the core, constant in each variant
  input  logic [7:0]        id_variant,
  input  logic [7:0]        id_depth,
  input  logic [9:0]        header_max,

  // QSPI requests, held by the QSPI port
  input  logic              request,
  input  logic              request_write,
  input  logic [15:0]       request_address,
  input  logic [31:0]       request_data,
  output logic [31:0]       read_data,

  // Control
  output logic [3:0]        soft_reset,
  output logic              scrub_enable,
  output logic [6:0]        ingress_delay,

  // Status, already in the reference domain
  input  logic              core_lock,
  input  logic              sram_lock,
  input  logic              egress_lock,
  input  logic              ingress_present,
  input  logic              ingress_locked,
  input  logic              core_in_reset,
  input  logic              egress_in_reset,
  input  logic              ingress_in_reset,
  input  logic              sram_in_reset,
  input  logic              link_lost,

  // Status levels from other domains
  input  logic              egress_fc,
  input  logic              ingress_fc,

  // Ingress event counts, top bit low while their crossing is held
  input  logic [32:0]       credits_lost,
  input  logic [32:0]       uncharged_frames,

  // Table commit through the host bridge
  output logic              commit_go,
  output logic [11:0]       commit_pointer,
  output logic [511:0]      commit_data,
  output logic [18:0]       commit_inject,
  input  logic              commit_done,
  input  logic              core_held,

  // Event counters from the host bridge
  input  logic              counts_valid,
  input  logic [9:0][31:0]  counts,

  // Header limit through the host bridge
  output logic              limit_go,
  output logic [9:0]        limit_sent,
  input  logic              limit_done,
  input  logic              limit_settled,
  input  logic              header_over,

  // Counter command through the counter shell
  output logic              counter_go,
  output logic [17:0]       counter_set,
  output logic              counter_clear,
  input  logic              counter_done,
  input  logic              counter_held,
  input  logic [2:0][35:0]  counter_result,
  input  logic [31:0]       counter_lost,

  output logic              host_irq_n
);

  localparam logic [15:0] ADDRESS_ID              = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL         = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h0002;
  localparam logic [15:0] ADDRESS_EVENTS          = 16'h0003;
  localparam logic [15:0] ADDRESS_IRQ_MASK        = 16'h0004;
  localparam logic [15:0] ADDRESS_INGRESS_DELAY   = 16'h0005;
  localparam logic [15:0] ADDRESS_HEADER_LIMIT    = 16'h0006;
  localparam logic [15:0] ADDRESS_TABLE_COMMIT    = 16'h0020;
  localparam logic [15:0] ADDRESS_TABLE_INJECT    = 16'h0021;
  localparam logic [15:0] ADDRESS_SCRUB_CORRECTED = 16'h0028;
  localparam logic [15:0] ADDRESS_ECC_CORRECTED   = 16'h0038;
  localparam logic [15:0] ADDRESS_RETRAINS        = 16'h0039;
  localparam logic [15:0] ADDRESS_COUNTER_LOST    = 16'h003A;
  localparam logic [15:0] ADDRESS_CREDITS_LOST    = 16'h003C;
  localparam logic [15:0] ADDRESS_UNCHARGED       = 16'h003D;
  localparam logic [15:0] ADDRESS_COUNTER_INDEX   = 16'h0040;
  localparam logic [15:0] ADDRESS_COUNTER_STATUS  = 16'h0041;
  localparam logic [15:0] ADDRESS_COUNTER_DATA    = 16'h0042;

  localparam int COUNT_UNCORRECTABLE = 0;
  localparam int COUNT_ECC_CORRECTED = 8;
  localparam int COUNT_SCRUB         = 9;

  // Take each request once its toggle has crossed
  // The request fields have been stable since the toggle changed, so they
  // are read directly.
  logic [2:0] request_sync;
  logic       take, write, read;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) request_sync <= 3'b000;
    else         request_sync <= {request_sync[1:0], request};

  assign take  = request_sync[2] != request_sync[1];
  assign write = take && request_write;
  assign read  = take && !request_write;

  // Synchronize the flow-control levels
  logic egress_fc_ref, ingress_fc_ref;

  sync_bit egress_fc_sync  (.clk(clk_ref), .rst(rst_ref), .d(egress_fc),  .q(egress_fc_ref));
  sync_bit ingress_fc_sync (.clk(clk_ref), .rst(rst_ref), .d(ingress_fc), .q(ingress_fc_ref));

  // Control, interrupt mask and delay taps
  logic [4:0] irq_mask;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      soft_reset    <= 4'h0;
      scrub_enable  <= 1'b1;
      irq_mask      <= 5'h0;
      ingress_delay <= 7'd33;
    end else if (write) begin
      case (request_address)
        ADDRESS_CONTROL: begin
          soft_reset   <= request_data[3:0];
          scrub_enable <= request_data[8];
        end
        ADDRESS_IRQ_MASK:      irq_mask      <= request_data[4:0];
        ADDRESS_INGRESS_DELAY: ingress_delay <= request_data[6:0];
        default: ;
      endcase
    end

  // Latch events, a new event wins over a clear in the same cycle
  logic [4:0] events, event_set;
  logic       drop_changed;
  logic       ecc_changed, uncorrectable_changed;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) events <= 5'h0;
    else if (write && request_address == ADDRESS_EVENTS)
      events <= (events & ~request_data[4:0]) | event_set;
    else
      events <= events | event_set;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) host_irq_n <= 1'b1;
    else         host_irq_n <= !(|(events & irq_mask));

  // Keep the latest consistent copy of the event counters
  logic [9:0][31:0] count_copy;
  logic [31:0]      retrains;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) count_copy <= '0;
    else if (counts_valid) count_copy <= counts;

  assign drop_changed          = counts_valid && counts[7:1] != count_copy[7:1];
  assign ecc_changed           = counts_valid && counts[COUNT_ECC_CORRECTED] != count_copy[COUNT_ECC_CORRECTED];
  assign uncorrectable_changed = counts_valid && counts[COUNT_UNCORRECTABLE] != count_copy[COUNT_UNCORRECTABLE];
  assign event_set             = {header_over, drop_changed, uncorrectable_changed, ecc_changed, link_lost};

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref)        retrains <= '0;
    else if (link_lost) retrains <= retrains + 32'd1;

  // Keep the last ingress counts that crossed whole
  logic [31:0] credits_lost_copy, uncharged_copy;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      credits_lost_copy <= '0;
      uncharged_copy    <= '0;
    end else begin
      if (credits_lost[32])     credits_lost_copy <= credits_lost[31:0];
      if (uncharged_frames[32]) uncharged_copy    <= uncharged_frames[31:0];
    end

  // Header limit
  // The written value and the limit in effect reset to all ones and read
  // through the H_max clamp, because H_max comes from the core and cannot
  // be a reset value of the shell.
  logic [9:0] limit_written, limit_effect;
  logic [9:0] limit_written_value, limit_effect_value, limit_sent_value;
  logic       limit_busy, limit_check, limit_known, limit_stale, limit_pending;

  assign limit_written_value = limit_written > header_max ? header_max : limit_written;
  assign limit_effect_value  = limit_effect > header_max ? header_max : limit_effect;
  assign limit_sent_value    = limit_sent > header_max ? header_max : limit_sent;
  assign limit_pending       = !limit_known || limit_written_value != limit_effect_value;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) limit_written <= '1;
    else if (write && request_address == ADDRESS_HEADER_LIMIT) limit_written <= request_data[9:0];

  // Send the latest written value, one request at a time
  // The settled level is read from the cycle after the answer, because it
  // crosses on its own synchronizer and may lag the answer by a cycle.
  // A core reset puts H_max in effect and may leave the core with an older
  // value, so the written value is sent again after it.
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      limit_effect <= '1;
      limit_sent   <= '1;
      limit_busy   <= 1'b0;
      limit_check  <= 1'b0;
      limit_known  <= 1'b1;
      limit_stale  <= 1'b0;
      limit_go     <= 1'b0;
    end else begin
      limit_go <= 1'b0;
      if (limit_busy && limit_done) begin
        limit_busy  <= 1'b0;
        limit_check <= 1'b1;
      end
      if (limit_check && limit_settled) begin
        limit_effect <= limit_sent_value;
        limit_known  <= 1'b1;
        limit_check  <= 1'b0;
      end
      if (!limit_busy && !core_held && (limit_stale || limit_written_value != limit_sent_value)) begin
        limit_sent  <= limit_written_value;
        limit_busy  <= 1'b1;
        limit_check <= 1'b0;
        limit_known <= 1'b0;
        limit_stale <= 1'b0;
        limit_go    <= 1'b1;
      end
      if (core_held) begin
        limit_effect <= '1;
        limit_busy   <= 1'b0;
        limit_check  <= 1'b0;
        limit_known  <= 1'b0;
        limit_stale  <= 1'b1;
      end
    end

  // Stage the table entry
  // Byte 4n of the entry is in bits 31:24 of TABLE_DATAn. Staging, commit
  // and inject writes are ignored while a commit is busy, because the bridge
  // reads these registers until done.
  logic [15:0][31:0] table_words;
  logic              busy, done, refused, go_waiting;
  logic [18:0]       inject;
  logic              table_write;

  assign table_write = write && !busy && !go_waiting;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) table_words <= '0;
    else if (table_write && request_address[15:4] == 12'h001)
      table_words[request_address[3:0]] <= request_data;

  for (genvar index = 0; index < 64; index++) begin : entry_byte
    assign commit_data[8*index +: 8] = table_words[index / 4][31 - 8 * (index % 4) -: 8];
  end

  // Commit, refused while the core is held or for an invalid bank
  // A go waits up to COMMIT_WAIT cycles for the core's crossing, which
  // leaves its hold a few cycles after the core leaves reset, so that a
  // commit in the first cycle after a core reset completes.
  localparam int COMMIT_WAIT = 4;

  logic       go_written, pointer_valid, commit_take;
  logic [2:0] go_wait_count;

  assign go_written    = table_write && request_address == ADDRESS_TABLE_COMMIT && request_data[31];
  assign pointer_valid = request_data[11:9] < 3'd6;
  assign commit_take   = go_waiting && !core_held;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      commit_pointer <= '0;
      busy           <= 1'b0;
      done           <= 1'b0;
      refused        <= 1'b0;
      go_waiting     <= 1'b0;
      go_wait_count  <= '0;
    end else begin
      if (commit_take) begin
        go_waiting <= 1'b0;
        busy       <= 1'b1;
      end else if (go_waiting) begin
        go_wait_count <= go_wait_count + 3'd1;
        if (go_wait_count == 3'(COMMIT_WAIT - 1)) begin
          go_waiting <= 1'b0;
          refused    <= 1'b1;
        end
      end
      if (table_write && request_address == ADDRESS_TABLE_COMMIT) begin
        commit_pointer <= request_data[11:0];
        done           <= 1'b0;
        refused        <= go_written && !pointer_valid;
        go_waiting     <= go_written && pointer_valid;
        go_wait_count  <= '0;
      end
      if (busy && commit_done) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      // A commit lost to a core reset reads as not ready
      if (busy && core_held) begin
        busy    <= 1'b0;
        refused <= 1'b1;
      end
    end

  // Keep the injection for the next commit only
  logic inject_load;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) inject <= '0;
    else if (table_write && request_address == ADDRESS_TABLE_INJECT) inject <= request_data[18:0];
    else if (inject_load) inject[0] <= 1'b0;

  // An injected commit starts the bridge one cycle later than a plain one,
  // as it always has, so the status the host polls keeps its timing.
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      inject_load <= 1'b0;
      commit_go   <= 1'b0;
    end else begin
      inject_load <= commit_take && inject[0];
      commit_go   <= inject_load || (commit_take && !inject[0]);
    end

  // Hold the commit's injection
  // The table write sequencer decodes the flips of each word from these 19
  // bits as it fetches the word.
  logic        flip_enable;
  logic [2:0]  flip_word;
  logic [6:0]  flip_bit_a, flip_bit_b;
  logic        flip_b_enable;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      flip_enable   <= 1'b0;
      flip_word     <= '0;
      flip_bit_a    <= '0;
      flip_b_enable <= 1'b0;
      flip_bit_b    <= '0;
    end else if (commit_take) begin
      flip_enable   <= inject[0];
      flip_word     <= inject[3:1];
      flip_bit_a    <= inject[10:4];
      flip_b_enable <= inject[11];
      flip_bit_b    <= inject[18:12];
    end

  assign commit_inject = {flip_bit_b, flip_b_enable, flip_bit_a, flip_word, flip_enable};

  // Counter commands
  // A go is refused while the SRAM domain is in reset. One that arrives as
  // the reset ends waits for the crossing to open instead, so a command in
  // the first cycle after the reset completes.
  logic [31:0]      counter_index;
  logic             counter_busy, counter_issued, counter_finished, counter_refused;
  logic [2:0][35:0] counter_words;
  logic             counter_write, counter_take;

  assign counter_write = write && request_address == ADDRESS_COUNTER_INDEX && !counter_busy;
  assign counter_take  = counter_write && request_data[31] && !sram_in_reset;
  assign counter_set   = counter_index[17:0];
  assign counter_clear = counter_index[30];

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      counter_index    <= '0;
      counter_busy     <= 1'b0;
      counter_issued   <= 1'b0;
      counter_finished <= 1'b0;
      counter_refused  <= 1'b0;
      counter_go       <= 1'b0;
    end else begin
      counter_go <= 1'b0;
      if (counter_write) begin
        counter_index    <= {1'b0, request_data[30:0]};
        counter_finished <= 1'b0;
        counter_refused  <= request_data[31] && !counter_take;
        counter_busy     <= counter_take;
        counter_issued   <= 1'b0;
      end

      // Send the command once the crossing is open
      if (counter_busy && !counter_issued && !counter_held) begin
        counter_go     <= 1'b1;
        counter_issued <= 1'b1;
      end

      // Finish, or give up on a command lost to an SRAM reset
      if (counter_busy && counter_issued && counter_done) begin
        counter_busy     <= 1'b0;
        counter_finished <= 1'b1;
      end else if (counter_busy && (counter_issued ? counter_held : sram_in_reset)) begin
        counter_busy    <= 1'b0;
        counter_refused <= 1'b1;
      end
    end

  // Keep the last result, all six words changing together
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) counter_words <= '0;
    else if (counter_busy && counter_issued && counter_done) counter_words <= counter_result;

  // Register read into the holding register
  // The holding register changes only when a read is taken, so it is stable
  // while the QSPI port loads it.
  logic [31:0] status, value;
  logic [35:0] counter_word;

  // Pick the counter word outside the read mux, which yosys otherwise
  // reports as a logic loop through the block-local variable
  assign counter_word = counter_words[(request_address - ADDRESS_COUNTER_DATA) >> 1];

  assign status = {21'd0, ingress_fc_ref, egress_fc_ref, sram_in_reset, ingress_in_reset,
                   egress_in_reset, core_in_reset, ingress_locked, ingress_present,
                   egress_lock, sram_lock, core_lock};

  always_comb begin
    value = '0;
    case (request_address)
      ADDRESS_ID:              value = {16'hEC47, id_variant, id_depth};
      ADDRESS_CONTROL:         value = {23'd0, scrub_enable, 4'd0, soft_reset};
      ADDRESS_STATUS:          value = status;
      ADDRESS_EVENTS:          value = {27'd0, events};
      ADDRESS_IRQ_MASK:        value = {27'd0, irq_mask};
      ADDRESS_INGRESS_DELAY:   value = {25'd0, ingress_delay};
      ADDRESS_HEADER_LIMIT:    value = {limit_pending, 5'd0, limit_effect_value, 6'd0, limit_written_value};
      ADDRESS_TABLE_COMMIT:    value = {1'b0, busy, refused || core_held, done, 16'd0, commit_pointer};
      ADDRESS_TABLE_INJECT:    value = {13'd0, inject};
      ADDRESS_SCRUB_CORRECTED: value = count_copy[COUNT_SCRUB];
      ADDRESS_ECC_CORRECTED:   value = count_copy[COUNT_ECC_CORRECTED];
      ADDRESS_RETRAINS:        value = retrains;
      ADDRESS_COUNTER_LOST:    value = counter_lost;
      ADDRESS_CREDITS_LOST:    value = credits_lost_copy;
      ADDRESS_UNCHARGED:       value = uncharged_copy;
      ADDRESS_COUNTER_INDEX:   value = counter_index;
      ADDRESS_COUNTER_STATUS:  value = {29'd0, counter_refused || sram_in_reset, counter_finished,
                                        counter_busy};
      default: begin
        if (request_address[15:4] == 12'h001) value = table_words[request_address[3:0]];
        if (request_address[15:3] == 13'h0006 && request_address[2:0] != 3'd0)
          value = count_copy[request_address[2:0]];
        if (request_address >= ADDRESS_COUNTER_DATA && request_address < ADDRESS_COUNTER_DATA + 16'd6)
          value = request_address[0] ? counter_word[31:0] : {28'd0, counter_word[35:32]};
      end
    endcase
  end

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref)   read_data <= '0;
    else if (read) read_data <= value;

endmodule
