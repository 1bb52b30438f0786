// Top-level testbench

`timescale 1ns / 1ps

module tb_top #(
  parameter int VARIANT   = 0,
  parameter int MAX_DEPTH = 6
);

  localparam int MAX_FRAMES = 4096;
  localparam int MAX_BYTES  = 1 << 23;

  localparam logic [15:0] ID              = 16'h0000;
  localparam logic [15:0] CONTROL         = 16'h0001;
  localparam logic [15:0] STATUS          = 16'h0002;
  localparam logic [15:0] EVENTS          = 16'h0003;
  localparam logic [15:0] IRQ_MASK        = 16'h0004;
  localparam logic [15:0] INGRESS_DELAY   = 16'h0005;
  localparam logic [15:0] HEADER_LIMIT    = 16'h0006;
  localparam logic [15:0] TABLE_DATA0     = 16'h0010;
  localparam logic [15:0] TABLE_COMMIT    = 16'h0020;
  localparam logic [15:0] DROP_COUNT5     = 16'h0035;
  localparam logic [15:0] DROP_COUNT6     = 16'h0036;
  localparam logic [15:0] DROP_COUNT7     = 16'h0037;
  localparam logic [15:0] RETRAINS        = 16'h0039;
  localparam logic [15:0] COUNTER_LOST    = 16'h003A;
  localparam logic [15:0] COUNTER_INDEX   = 16'h0040;
  localparam logic [15:0] COUNTER_STATUS  = 16'h0041;
  localparam logic [15:0] COUNTER_DATA0   = 16'h0042;

  localparam real LATENCY_LIMIT_NS = 2000.0;
  localparam real RETRAIN_LIMIT_NS = 100000.0;
  localparam real WORD_NS          = 1000.0 / 150.0;
  localparam real CORE_NS          = 1000.0 / 90.0;

  // Pins
  logic        clk_ref;
  wire         ing_clk, ing_frame, ing_fc;
  wire  [11:0] ing_data;
  wire         eg_clk, eg_frame, eg_fc;
  wire  [15:0] eg_data;
  wire         sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n;
  wire  [19:0] sram_addr;
  wire  [35:0] sram_dq;
  wire  [3:0]  sram_bw_n;
  wire         qspi_sck, qspi_cs_n, host_irq_n;
  wire  [3:0]  qspi_io;

  encap_top #(
    .VARIANT   (VARIANT),
    .MAX_DEPTH (MAX_DEPTH)
  ) dut (
    .clk_ref, .ing_clk, .ing_frame, .ing_data, .ing_fc,
    .eg_clk, .eg_frame, .eg_data, .eg_fc,
    .sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n,
    .sram_bw_n, .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq_n
  );

  ingress_sender #(.MAX_FRAMES(MAX_FRAMES)) sender (.ing_clk, .ing_frame, .ing_data, .ing_fc);

  egress_receiver #(.MAX_FRAMES(MAX_FRAMES), .MAX_BYTES(MAX_BYTES)) receiver (
    .eg_clk, .eg_frame, .eg_data, .eg_fc
  );

  qspi_host host (.qspi_sck, .qspi_cs_n, .qspi_io);

  // Put the SRAM behind the board delays of the interface timing budget
  logic [35:0] pin_read;

  sram_board board (
    .sram_clk, .sram_addr, .dq_out(dut.sram_dq_out), .dq_release(dut.sram_dq_release), .pin_read,
    .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_bw_n
  );

  for (genvar index = 0; index < 36; index++) begin : g_pin
    assign sram_dq[index] = dut.sram_dq_release[index] ? pin_read[index] : 1'bz;
  end

  // Internal signals watched by the testbench
  wire        core_clock     = dut.clk_core;
  wire        core_reset     = dut.rst_core;
  wire        sram_reset     = dut.u_shell.rst_sram;
  wire        egress_reset   = dut.u_shell.rst_egress;
  wire [1:0]  update_valid   = dut.cnt_valid;
  wire [35:0] update_set     = dut.cnt_set;
  wire [27:0] update_in      = dut.cnt_in_bytes;
  wire [31:0] update_out     = dut.cnt_out_bytes;

  // Reference clock with its own offset and slow drift
  real     ref_ppm = 35.0;
  realtime ref_edge;

  initial begin
    clk_ref  = 1'b0;
    ref_edge = 0.0;
    forever begin
      ref_edge = ref_edge + 20.0 / (1.0 + (ref_ppm + 10.0 * $sin($realtime / 40000.0)) * 1.0e-6);
      #(ref_edge - $realtime);
      clk_ref = !clk_ref;
    end
  end

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name, input string detail = "");
    if (ok) passed++;
    else    failed++;
    $display("[%t] %s: %s%s%s", $realtime, ok ? "PASS" : "FAIL", name,
             detail == "" ? "" : ", ", detail);
  endtask

  task automatic note(input string message);
    $display("[%t] %s", $realtime, message);
  endtask

  // Vectors
  string vectors, scenario;
  int    seed = 1;

  int  frame_total, expected_total, ingress_words;
  int  exp_index [0:MAX_FRAMES-1];
  int  exp_status [0:MAX_FRAMES-1];
  int  exp_header [0:MAX_FRAMES-1];
  int  exp_length [0:MAX_FRAMES-1];
  int  exp_offset [0:MAX_FRAMES-1];
  logic [7:0] exp_bytes [0:MAX_BYTES-1];
  int  alt_total = 0;
  int  alt_status [0:MAX_FRAMES-1];
  int  alt_header [0:MAX_FRAMES-1];
  int  alt_length [0:MAX_FRAMES-1];
  int  alt_offset [0:MAX_FRAMES-1];
  logic [7:0] alt_bytes [0:MAX_BYTES-1];
  int  frame_flags [0:MAX_FRAMES-1];
  int  frame_length [0:MAX_FRAMES-1];
  int  frame_set [0:MAX_FRAMES-1];
  int  frame_head [0:MAX_FRAMES-1];
  int  phase_a, phase_b, loose_set, rewrite_row;

  function automatic int open_file(input string name);
    int handle;

    handle = $fopen({vectors, "/", name}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/%s", vectors, name);
    return handle;
  endfunction

  function automatic int summary_value(input string wanted);
    int    handle, value, found;
    string name;

    handle = open_file("summary.txt");
    found  = -1;
    while ($fscanf(handle, "%s %d", name, value) == 2)
      if (name == wanted) found = value;
    $fclose(handle);
    if (found < 0) $fatal(1, "summary.txt has no %s", wanted);
    return found;
  endfunction

  function automatic int plan_value(input string wanted);
    int    handle, value, found;
    string name;

    handle = open_file("plan.txt");
    found  = -2;
    while ($fscanf(handle, "%s %d", name, value) == 2)
      if (name == wanted) found = value;
    $fclose(handle);
    return found;
  endfunction

  task automatic load_frames(input string name, output int total, ref int status [0:MAX_FRAMES-1],
                             ref int length [0:MAX_FRAMES-1], ref int offset [0:MAX_FRAMES-1]);
    int handle, index, state, header, size, start;

    handle = open_file(name);
    total  = 0;
    while ($fscanf(handle, "%d %d %d %d %d", index, state, header, size, start) == 5) begin
      if (name == "exp_frames.txt") begin
        exp_index[total]  = index;
        exp_header[total] = header;
      end else begin
        alt_header[total] = header;
      end
      status[total] = state;
      length[total] = size;
      offset[total] = start;
      total++;
    end
    $fclose(handle);
  endtask

  task automatic load_vectors();
    int handle, index, flags, size, set, head, words, total;

    frame_total    = summary_value("frames");
    expected_total = summary_value("egress_frames");
    ingress_words  = summary_value("ingress_words");
    if (frame_total > MAX_FRAMES || ingress_words > (1 << 20))
      $fatal(1, "scenario too large for the testbench arrays");
    sender.load({vectors, "/ingress_words.hex"}, ingress_words);

    load_frames("exp_frames.txt", total, exp_status, exp_length, exp_offset);
    if (total != expected_total) $fatal(1, "exp_frames.txt has %0d frames, summary %0d", total,
                                        expected_total);
    $readmemh({vectors, "/exp_bytes.hex"}, exp_bytes);

    handle = open_file("frames.txt");
    total  = 0;
    while ($fscanf(handle, "%d %d %d %d %d %d", index, flags, size, set, head, words) == 6) begin
      frame_flags[index]  = flags;
      frame_length[index] = size;
      frame_set[index]    = set;
      frame_head[index]   = head;
      total++;
    end
    $fclose(handle);
    if (total != frame_total) $fatal(1, "frames.txt has %0d frames, summary %0d", total,
                                     frame_total);

    phase_a     = plan_value("phase_a");
    phase_b     = plan_value("phase_b");
    loose_set   = plan_value("loose_set");
    rewrite_row = plan_value("rewrite_row");
    if (rewrite_row >= 0) begin
      load_frames("alt_frames.txt", alt_total, alt_status, alt_length, alt_offset);
      $readmemh({vectors, "/alt_bytes.hex"}, alt_bytes);
    end
    note($sformatf("vectors: %0d frames, %0d ingress words, %0d expected egress frames",
                   frame_total, ingress_words, expected_total));
  endtask

  // Register access over QSPI
  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    host.write(address, value);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    host.read(address, value);
  endtask

  task automatic reg_poll(input logic [15:0] address, input logic [31:0] value,
                          input logic [31:0] mask, input int limit, output bit ok,
                          output logic [31:0] last);
    ok = 1'b0;
    for (int attempt = 0; attempt < limit; attempt++) begin
      reg_read(address, last);
      if ((last & mask) == value) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  // Staged table entries, kept to repeat a commit after a reset
  logic [31:0] staged [0:15];
  logic [11:0] staged_pointer;

  // Counter read bounds for sets that traffic cut by a reset used
  longint loose_low [0:2];
  longint loose_high [0:2];
  int     flushed_frames = 0;

  // Count the frames whose SOF entered the ingress FIFO
  // A frame lost on the link before the receiver passes its first word on
  // never reaches the engine, so DROP_FLUSH cannot count it.
  int     ingress_sof_count = 0;
  int     uncharged_missing = 0;

  always @(posedge dut.u_shell.clk_ingress)
    if (dut.u_shell.u_ingress_fifo.write_fire && dut.u_shell.rx_sof) ingress_sof_count++;

  function automatic int link_lost_frames();
    return sender.frames_begun - ingress_sof_count - uncharged_missing;
  endfunction

  // Errors of the last access file, by register group
  int drop_errors, ecc_errors, counter_errors;

  // Run a register access file, op address value mask a line
  task automatic run_accesses(input string name, output int errors, output int count);
    int          handle, op;
    logic [31:0] address, value, mask, read_value, current_set;
    logic [31:0] set_words [0:5];
    bit          ok, capture_loose;

    handle        = open_file(name);
    errors        = 0;
    drop_errors   = 0;
    ecc_errors    = 0;
    counter_errors = 0;
    count         = 0;
    current_set   = '1;
    capture_loose = 1'b0;
    while ($fscanf(handle, "%h %h %h %h", op, address, value, mask) == 4) begin
      count++;
      if (count % 100 == 0) note($sformatf("%s: %0d accesses", name, count));
      case (op)
        0: begin
          if (address[15:4] == 12'h001) staged[address[3:0]] = value;
          if (address == TABLE_COMMIT) begin
            staged_pointer = value[11:0];
          end
          if (address == COUNTER_INDEX) begin
            current_set   = {14'd0, value[17:0]};
            capture_loose = loose_set >= 0 && int'(value[17:0]) == loose_set;
          end
          reg_write(address[15:0], value);
        end
        1: begin
          reg_poll(address[15:0], value, mask, 20, ok, read_value);
          if (!ok) begin
            errors++;
            if (address[15:4] == 12'h004) counter_errors++;
            note($sformatf("%s line %0d: poll of %h timed out at %h, wanted %h under %h", name,
                           count, address, read_value, value, mask));
          end
        end
        default: begin
          reg_read(address[15:0], read_value);
          if (address == DROP_COUNT7) value = value + flushed_frames - link_lost_frames() - slip_crc - slip_mismatch;
          if (address == DROP_COUNT5) value = value + slip_crc;
          if (address == DROP_COUNT6) value = value + slip_mismatch;
          if (address == 16'h0038 && scenario == "scrub_race") value = walk_corrections;
          if (scenario == "table_write_traffic" && address == COUNTER_DATA0 + 4)
            value = 32'(carried_bytes(int'(current_set)) >> 32);
          if (scenario == "table_write_traffic" && address == COUNTER_DATA0 + 5)
            value = 32'(carried_bytes(int'(current_set)));
          if (capture_loose && address >= COUNTER_DATA0 && address < COUNTER_DATA0 + 6) begin
            set_words[address - COUNTER_DATA0] = read_value;
            if (address == COUNTER_DATA0 + 5) begin
              longint seen [0:2];

              for (int word = 0; word < 3; word++)
                seen[word] = {set_words[2 * word][3:0], set_words[2 * word + 1]};
              if (!loose_fits(seen)) begin
                errors++;
                counter_errors++;
                for (int word = 0; word < 3; word++)
                  note($sformatf("counter set %0d word %0d reads %0d, outside %0d to %0d less %0d lost updates",
                                 current_set, word, seen[word], loose_low[word], loose_high[word], counter_lost));
              end
            end
          end else if ((read_value & mask) != value) begin
            errors++;
            if (address[15:3] == 13'h006) drop_errors++;
            else if (address == 16'h0038) ecc_errors++;
            else if (address[15:4] == 12'h004) counter_errors++;
            note($sformatf("%s line %0d: register %h reads %h, expected %h under %h", name,
                           count, address, read_value, value, mask));
          end
        end
      endcase
    end
    $fclose(handle);
  endtask

  // Counter updates seen on the lanes' update ports
  int     update_count = 0;
  int     update_lane_seen [0:MAX_FRAMES-1];
  int     update_set_seen [0:MAX_FRAMES-1];
  int     update_in_seen [0:MAX_FRAMES-1];
  int     update_out_seen [0:MAX_FRAMES-1];

  always @(posedge core_clock)
    for (int lane = 0; lane < 2; lane++)
      if (update_valid[lane] && update_count < MAX_FRAMES) begin
        update_lane_seen[update_count] = lane;
        update_set_seen[update_count] = int'(update_set[18 * lane +: 18]);
        update_in_seen[update_count]  = int'(update_in[14 * lane +: 14]);
        update_out_seen[update_count] = int'(update_out[16 * lane +: 16]);
        update_count++;
      end

  // Ingress FIFO entries that the dispatcher does not yet charge, at every
  // SOF written while no flush, reset or eg_fc is in progress. The
  // dispatcher charges the entries it knows to be waiting, so only those
  // still crossing with the count of entries written are left out.
  // A stall of eg_fc is taken to last until 2 us after it falls, the time the
  // lanes need to send the backlog that the stall left.
  bit      quiet           = 1'b1;
  int      fifo_level_max  = 0;
  int      fifo_level_peak = 0;
  int      fifo_level_sofs = 0;
  realtime eg_fc_fall      = -1.0e9;

  always @(negedge eg_fc) eg_fc_fall = $realtime;

  always @(posedge dut.u_shell.clk_ingress) begin
    if (!dut.u_shell.rst_ingress && !dut.u_shell.ingress_wr_held
        && int'(dut.u_shell.ingress_used) > fifo_level_peak)
      fifo_level_peak = int'(dut.u_shell.ingress_used);
    if (dut.u_shell.u_ingress_fifo.write_fire && dut.u_shell.rx_sof && quiet
        && !dut.u_shell.rst_ingress && !dut.u_shell.ingress_wr_held && !eg_fc
        && $realtime - eg_fc_fall > 2000.0) begin
      fifo_level_sofs++;
      if (int'(dut.u_shell.ingress_used) - int'(dut.u_core.u_dispatcher.entries_waiting) > fifo_level_max)
        fifo_level_max = int'(dut.u_shell.ingress_used) - int'(dut.u_core.u_dispatcher.entries_waiting);
    end
  end

  // Runs of ing_fc at the pin, in engine word times
  // A high run must be exactly 2 words (credit), 6 to 31 (pause) or at
  // least 48 (withdraw), and every low run between two high runs at least 2.
  // A run that an ingress reset touches is not judged.
  int    fc_credits    = 0;
  int    fc_pauses     = 0;
  int    fc_withdraws  = 0;
  int    fc_violations = 0;
  string fc_first_violation = "";
  bit    fc_level      = 1'b1;
  int    fc_run        = 0;
  bit    fc_run_whole  = 1'b0;
  bit    fc_after_high = 1'b0;

  task automatic fc_violation(input string message);
    fc_violations++;
    if (fc_first_violation == "") fc_first_violation = $sformatf("%t: %s", $realtime, message);
    if (fc_violations <= 5) note($sformatf("ing_fc: %s", message));
  endtask

  always @(posedge dut.u_shell.clk_ingress or posedge dut.u_shell.rst_ingress)
    if (dut.u_shell.rst_ingress) begin
      fc_run_whole  = 1'b0;
      fc_after_high = 1'b0;
      fc_level      = ing_fc;
      fc_run        = 0;
    end else if (ing_fc == fc_level) begin
      fc_run++;
    end else begin
      if (fc_run_whole && fc_level) begin
        if (fc_run == 2) fc_credits++;
        else if (fc_run >= 6 && fc_run <= 31) fc_pauses++;
        else if (fc_run >= 48) fc_withdraws++;
        else fc_violation($sformatf("high for %0d words", fc_run));
      end
      if (fc_run_whole && !fc_level && fc_after_high && fc_run < 2)
        fc_violation($sformatf("low for %0d word between two high runs", fc_run));
      fc_after_high = fc_level;
      fc_run_whole  = 1'b1;
      fc_level      = ing_fc;
      fc_run        = 1;
    end

  // Credit path, from each grant in the dispatcher to the end of its pulse at the pin
  realtime grant_times [$];
  real     credit_path_worst = 0.0;
  real     credit_path_best  = 1.0e9;
  real     credit_path_sum   = 0.0;
  int      credit_path_count = 0;

  always @(posedge core_clock)
    if (dut.u_core.u_dispatcher.grant_clear) grant_times.delete();
    else if (dut.u_core.u_dispatcher.grant) grant_times.push_back($realtime);

  always @(negedge ing_fc)
    if (fc_run_whole && fc_run == 2 && grant_times.size() > 0) begin
      real path;

      path = ($realtime - grant_times.pop_front()) / WORD_NS;
      credit_path_sum += path;
      credit_path_count++;
      if (path > credit_path_worst) credit_path_worst = path;
      if (path < credit_path_best) credit_path_best = path;
    end

  // Header charge of every dispatched frame against its walk
  // A frame is charged at the limit it is priced at, and three cycles after
  // its dispatch the charge on its way to the horizon may be replaced by
  // the one from its head's cached length. Its walk must then fit within
  // that charge less the one word of margin, unless the walked header is
  // above the frame's own limit, which the header-over-limit event covers.
  localparam int CHARGE_SLOTS = 16;

  int    charge_words  [2][CHARGE_SLOTS];
  int    charge_limit  [2][CHARGE_SLOTS];
  int    charge_pointer [2][CHARGE_SLOTS];
  bit    charge_cached [2][CHARGE_SLOTS];
  int    charge_head [2] = '{0, 0};
  int    charge_tail [2] = '{0, 0};
  int    started_lane [3] = '{-1, -1, -1};
  int    started_slot [3];
  int    frames_dispatched = 0, cache_charged = 0, cached_walking = 0;
  int    walks_checked = 0, walks_over_charge = 0, walks_over_limit = 0, charge_strays = 0;
  int    walks_early = 0;
  string charge_first_miss = "";

  always @(posedge core_clock) begin
    if (dut.u_core.u_dispatcher.rst || dut.u_core.u_dispatcher.flush_now) begin
      charge_head    = '{0, 0};
      charge_tail    = '{0, 0};
      cached_walking = 0;
      if (dut.u_core.u_dispatcher.cache_apply) charge_strays++;
      started_lane   = '{-1, -1, -1};
    end else begin
      // Take the charge that reaches the horizon for the frame dispatched three cycles ago
      if (started_lane[2] >= 0 && started_slot[2] >= charge_head[started_lane[2]]) begin
        int lane, slot;

        lane = started_lane[2];
        slot = started_slot[2] % CHARGE_SLOTS;
        if (!dut.u_core.u_dispatcher.start_third) charge_strays++;
        charge_words[lane][slot] = dut.u_core.u_dispatcher.cache_apply ? int'(dut.u_core.u_dispatcher.cache_charge)
                                   : int'(dut.u_core.u_dispatcher.charge_third);
        if (dut.u_core.u_dispatcher.cache_apply) begin
          charge_cached[lane][slot] = 1'b1;
          cache_charged++;
          cached_walking++;
        end
      end else if (dut.u_core.u_dispatcher.cache_apply) begin
        charge_strays++;
      end

      // Judge each walk report against its frame's charge
      for (int lane = 0; lane < 2; lane++)
        if (dut.u_core.u_dispatcher.walk_valid[lane] && charge_head[lane] != charge_tail[lane]) begin
          int slot, length;

          slot   = charge_head[lane] % CHARGE_SLOTS;
          length = int'(dut.u_core.u_dispatcher.walk_length[lane]);
          // Flag a walk reported by the third cycle after its dispatch, which the cache's fall must never meet
          for (int age = 0; age < 3; age++)
            if (started_lane[age] == lane && started_slot[age] == charge_head[lane]) walks_early++;
          charge_head[lane]++;
          if (charge_cached[lane][slot]) cached_walking--;
          if (dut.u_core.u_dispatcher.walk_dropped[lane]) continue;
          if (length > charge_limit[lane][slot]) begin
            walks_over_limit++;
          end else begin
            walks_checked++;
            if ((length + 7) / 8 + 1 > charge_words[lane][slot]) begin
              walks_over_charge++;
              if (charge_first_miss == "")
                charge_first_miss = $sformatf("lane %0d walked %0d bytes from head %0d at %t on a charge of %0d words%s",
                                              lane, length, charge_pointer[lane][slot], $realtime,
                                              charge_words[lane][slot],
                                              charge_cached[lane][slot] ? " from the cache" : "");
            end
          end
        end

      // Queue each dispatch with its charge and limit
      started_lane[2] = started_lane[1];
      started_slot[2] = started_slot[1];
      started_lane[1] = started_lane[0];
      started_slot[1] = started_slot[0];
      started_lane[0] = -1;
      if (dut.u_core.u_dispatcher.dispatch) begin
        int lane, slot;

        lane = int'(dut.u_core.u_dispatcher.choice);
        slot = charge_tail[lane] % CHARGE_SLOTS;
        charge_words[lane][slot]  = int'(dut.u_core.u_dispatcher.charge);
        charge_limit[lane][slot]  = int'(dut.u_core.u_dispatcher.limit_priced);
        charge_pointer[lane][slot] = int'(dut.u_core.u_dispatcher.entry_desc.head);
        charge_cached[lane][slot] = 1'b0;
        started_lane[0] = lane;
        started_slot[0] = charge_tail[lane];
        charge_tail[lane]++;
        frames_dispatched++;
        if (charge_tail[lane] - charge_head[lane] > CHARGE_SLOTS) charge_strays++;
      end
    end
  end

  // Time each dispatch from its frame's SOF at the pins. The horizon takes
  // a frame's start to be at least PIN_WORDS word times before its
  // dispatch. Frames are paired with their SOFs by head and length in order,
  // skipping the frames that never reach dispatch.
  localparam real PIN_WORDS = 14.0;

  realtime pin_sof_time [$];
  int      pin_sof_head [$];
  int      pin_sof_length [$];
  int      pin_timed = 0, pin_short = 0, pin_unpaired = 0;
  real     pin_least = 1.0e9;

  always @(sender.sof_sent) begin
    pin_sof_time.push_back(sender.sof_time[sender.sof_index]);
    pin_sof_head.push_back(frame_head[sender.sof_index]);
    pin_sof_length.push_back(frame_length[sender.sof_index]);
  end

  always @(posedge core_clock)
    if (!dut.u_core.u_dispatcher.rst && dut.u_core.u_dispatcher.dispatch) begin
      while (pin_sof_head.size() > 0
             && (pin_sof_head[0] != int'(dut.u_core.u_dispatcher.entry_desc.head)
                 || pin_sof_length[0] != int'(dut.u_core.u_dispatcher.entry_desc.length))) begin
        void'(pin_sof_time.pop_front());
        void'(pin_sof_head.pop_front());
        void'(pin_sof_length.pop_front());
      end
      if (pin_sof_head.size() == 0) begin
        pin_unpaired++;
      end else begin
        real lag;

        lag = ($realtime - pin_sof_time.pop_front()) / WORD_NS;
        void'(pin_sof_head.pop_front());
        void'(pin_sof_length.pop_front());
        pin_timed++;
        if (lag < pin_least) pin_least = lag;
        if (lag < PIN_WORDS) pin_short++;
      end
    end

  // The admission flags against the price written out in one piece: the
  // charge table at the count priced as credits, plus the cached charges,
  // all at once above CREDITS_MAX + 1 credits. The dispatcher forms both
  // flags from sums for each outcome of its cache decision and picks last.
  int price_checked = 0, price_misses = 0;
  int price_expected = -1, waiting_expected = 0;
  int stale_cycles = 0, stale_grants = 0;
  bit stale_flags = 1'b0;
  bit price_saturated = 1'b0;
  string price_first_miss = "";

  bit cached_fifth = 1'b0, cached_sixth = 1'b0, cached_seventh = 1'b0;
  bit start_sixth = 1'b0, start_seventh = 1'b0;
  int add_sixth = 0, add_seventh = 0;

  always @(posedge core_clock) begin
    int priced, cached, room;
    bit fit;

    if (price_expected >= 0 && !dut.u_core.u_dispatcher.rst) begin
      price_checked++;
      fit  = !price_saturated && price_expected <= 3 * FREE;
      room = price_saturated ? -4096 : 3 * BUDGET - price_expected - waiting_expected;
      if (dut.u_core.u_dispatcher.credits_fit != fit || int'(dut.u_core.u_dispatcher.room_left) != room) begin
        price_misses++;
        if (price_first_miss == "")
          price_first_miss = $sformatf("free flag %0d and room %0d at %t where the price %0d gives %0d and %0d",
                                       dut.u_core.u_dispatcher.credits_fit, dut.u_core.u_dispatcher.room_left,
                                       $realtime, price_expected, fit, room);
      end
    end
    priced = (int'(dut.u_core.u_dispatcher.outstanding) + int'(dut.u_core.u_dispatcher.start_second)
              + int'(dut.u_core.u_dispatcher.start_third && !dut.u_core.u_dispatcher.cache_apply)
              + int'(dut.u_core.u_dispatcher.start_fourth && !dut.u_core.u_dispatcher.cached_fourth)
              + int'(dut.u_core.u_dispatcher.start_fifth && !cached_fifth)
              + int'(start_sixth && !cached_sixth) + int'(start_seventh && !cached_seventh)) % 16;
    cached = (dut.u_core.u_dispatcher.cache_apply ? 3 * int'(dut.u_core.u_dispatcher.cache_charge) : 0)
             + (dut.u_core.u_dispatcher.cached_fourth ? 3 * int'(dut.u_core.u_dispatcher.charge_fourth) : 0)
             + (cached_fifth ? int'(dut.u_core.u_dispatcher.start_add_fifth) : 0)
             + (cached_sixth ? add_sixth : 0) + (cached_seventh ? add_seventh : 0);
    // CREDITS_MAX is 8
    price_saturated  = priced > 9;
    // The flags formed in the cycle after a new limit is priced take the
    // old table for the frames in the price pipeline, and no grant may
    // follow them
    if (stale_flags && dut.u_core.u_dispatcher.grant) stale_grants++;
    stale_flags      = dut.u_core.u_dispatcher.limit_applied;
    if (stale_flags) stale_cycles++;
    price_expected   = dut.u_core.u_dispatcher.rst || stale_flags ? -1
                       : price_saturated ? 4095 : int'(dut.u_core.u_dispatcher.credit_table[priced]) + cached;
    waiting_expected = int'(dut.u_core.u_dispatcher.waiting_thirds);
    cached_seventh   = !dut.u_core.u_dispatcher.rst && cached_sixth;
    start_seventh    = !dut.u_core.u_dispatcher.rst && start_sixth;
    add_seventh      = add_sixth;
    cached_sixth     = !dut.u_core.u_dispatcher.rst && cached_fifth;
    start_sixth      = !dut.u_core.u_dispatcher.rst && dut.u_core.u_dispatcher.start_fifth;
    add_sixth        = int'(dut.u_core.u_dispatcher.start_add_fifth);
    cached_fifth     = !dut.u_core.u_dispatcher.rst && dut.u_core.u_dispatcher.cached_fourth;
  end

  task automatic check_charges();
    check(price_checked > 0 && price_misses == 0,
          "both admission flags take the charge table at the credits priced plus the cached charges, a cycle on",
          $sformatf("%0d cycles checked, %0d differ%s", price_checked, price_misses,
                    price_first_miss == "" ? "" : {", first: ", price_first_miss}));
    check(stale_grants == 0, "no credit granted on the flags formed in the cycle after a new limit is priced",
          $sformatf("%0d such cycles, %0d grants", stale_cycles, stale_grants));
    check(pin_short == 0 && (pin_timed > 0 || frames_dispatched == 0),
          $sformatf("every frame is dispatched at least %0.0f word times after its SOF at the pins", PIN_WORDS),
          $sformatf("%0d dispatches timed, %0d sooner, %0d not paired with a SOF, least %0.2f words",
                    pin_timed, pin_short, pin_unpaired, pin_least));
    check(walks_checked > 0 && walks_over_charge == 0 && charge_strays == 0 && walks_early == 0,
          "no frame walks a header above its charge within its limit, and none reports before its charge is final",
          $sformatf("%0d walks judged, %0d over their charge, %0d over their limit, %0d charges not tracked, %0d reported within three cycles of dispatch%s",
                    walks_checked, walks_over_charge, walks_over_limit, charge_strays, walks_early,
                    charge_first_miss == "" ? "" : {", first: ", charge_first_miss}));
    note($sformatf("length cache: %0d of %0d dispatched frames charged from the cache",
                   cache_charged, frames_dispatched));
    check_horizon_range();
  endtask

  // Table writes from the host, from the request to the write taken
  bit      table_asked = 1'b0;
  int      table_wait = 0, table_cached_at_request = 0;
  realtime table_asked_at = 0.0;

  always @(posedge core_clock)
    if (core_reset) begin
      table_asked = 1'b0;
    end else if (dut.u_core.table_valid) begin
      if (!table_asked) begin
        table_asked             = 1'b1;
        table_asked_at          = $realtime;
        table_wait              = 0;
        table_cached_at_request = cached_walking;
      end
      if (dut.u_core.table_ready) begin
        table_asked = 1'b0;
      end else begin
        table_wait++;
      end
    end

  // Receiver overflows, which lose words
  int overflow_events = 0;

  always @(posedge dut.u_shell.clk_ingress)
    if (dut.u_shell.event_overflow) overflow_events++;

  // Admission figures of the build: the credit charge at H_max, T_u and
  // the latency budget in egress words, and the credits an idle engine holds
  localparam int CHARGE   = VARIANT == 0 ? 8 : (MAX_DEPTH > 6 ? 66 : 57);
  localparam int UNLOADED = VARIANT == 0 ? (MAX_DEPTH > 6 ? 107 : 100) : (MAX_DEPTH > 6 ? 110 : 103);
  localparam int BUDGET   = 275;
  localparam int FREE     = BUDGET + 22 - UNLOADED;
  localparam int IDLE_CREDITS = FREE / CHARGE + 1 < 8 ? FREE / CHARGE + 1 : 8;
  localparam real UNLOADED_NS = VARIANT == 0 ? (MAX_DEPTH > 6 ? 713.3 : 666.7)
                                             : (MAX_DEPTH > 6 ? 733.3 : 686.7);

  // Receiver entries offered while the ingress FIFO refuses them, which the
  // FIFO would drop unseen. Sample mid-cycle, where the handshake is settled.
  int refused_entries = 0;

  always @(negedge dut.u_shell.clk_ingress)
    if (dut.u_shell.rx_valid && dut.u_shell.rx_ready && !dut.u_shell.ingress_wr_ready)
      refused_entries++;

  // First fall of ing_fc at the pin once armed
  bit      fall_armed = 1'b0;
  realtime first_fall = 0.0;

  always @(negedge ing_fc)
    if (fall_armed) begin
      first_fall = $realtime;
      fall_armed = 1'b0;
    end

  // Time each reference-domain view of a reset ending
  realtime status_fall = 0.0;

  always @(negedge dut.u_shell.core_in_reset or negedge dut.u_shell.sram_in_reset) status_fall = $realtime;

  // Report what the ingress receiver saw
  always @(posedge dut.u_shell.clk_ingress) begin
    if (dut.u_shell.event_crc) note("ingress receiver counted a CRC error");
    if (dut.u_shell.event_mismatch) note("ingress receiver counted an EOF and S mismatch");
    if (dut.u_shell.event_lock_loss) note("ingress receiver lost lock");
    if (dut.u_shell.event_overflow) note("ingress receiver overflowed");
  end

  // Report table errors met by walks
  always @(posedge core_clock) begin
    if (dut.ecc_corrected) note("walk corrected a single-bit error");
    if (dut.ecc_uncorrectable) note("walk or scrubber met an uncorrectable word");
  end

  // Frames whose fate a reset or link loss leaves open
  bit      uncertain [0:MAX_FRAMES-1];
  bit      cut [0:MAX_FRAMES-1];
  realtime cut_deadline [0:MAX_FRAMES-1];
  bit      updates_optional = 1'b0;
  realtime fc_at_sof [0:MAX_FRAMES-1];

  always @(sender.sof_sent) fc_at_sof[sender.sof_index] = receiver.fc_total();

  task automatic mark_uncertain(input realtime cutoff);
    for (int index = phase_a; index < frame_total; index++)
      if (index < sender.frames_begun && sender.sof_time[index] < cutoff) uncertain[index] = 1'b1;
  endtask

  // Traffic control
  task automatic release_frames(input int limit);
    sender.release_limit = limit;
    sender.enable        = 1'b1;
  endtask

  // Wait until every released frame is sent and egress has been quiet for 3 us
  task automatic drain(input realtime timeout_ns, output bit ok);
    realtime start;

    start = $realtime;
    forever begin
      #500;
      if (sender.frames_sent >= sender.release_limit && !sender.in_frame
          && (sender.frames_sent == 0 || $realtime - sender.eof_time[sender.frames_sent - 1] > 3000.0)
          && $realtime - receiver.last_data > 3000.0 && !receiver.in_frame) begin
        ok = 1'b1;
        return;
      end
      if ($realtime - start > timeout_ns) begin
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_fc_low(input realtime timeout_ns, output bit ok, output realtime when);
    realtime start;

    start = $realtime;
    while (ing_fc && $realtime - start < timeout_ns) #10;
    ok   = !ing_fc;
    when = $realtime;
  endtask

  // Bring the engine up and load the table
  task automatic bring_up();
    logic [31:0] value;
    bit          ok;
    int          errors, count;
    realtime     when;

    reg_poll(ID, 32'hEC47_0000, 32'hFFFF_0000, 100, ok, value);
    check(ok && value[15:8] == 8'(VARIANT) && value[7:0] == 8'(MAX_DEPTH), "ID after reset",
          $sformatf("ID %h", value));

    // Set the common input delay while the ingress domain is held
    reg_write(CONTROL, 32'h0000_0004);
    reg_write(INGRESS_DELAY, 32'd32);
    reg_write(CONTROL, 32'h0000_0000);

    reg_poll(STATUS, 32'h0000_0007, 32'h0000_0007, 200, ok, value);
    check(ok, "PLLs locked", $sformatf("STATUS %h", value));
    wait_fc_low(200000.0, ok, when);
    reg_read(STATUS, value);
    check(ok && value[4], "ingress trained and ing_fc released",
          $sformatf("at %0.1f us, STATUS %h", when / 1000.0, value));
    check(receiver.locked && receiver.link_errors == 0, "egress trained",
          $sformatf("locked at %0.1f us", receiver.first_lock / 1000.0));

    run_accesses("regs.txt", errors, count);
    check(errors == 0, "table load through TABLE_DATA and TABLE_COMMIT",
          $sformatf("%0d accesses, %0d errors", count, errors));
  endtask

  // Latency and utilisation figures
  real latency_first = -1.0;
  int  latency_index = -1;
  real latency_worst = 0.0;
  real latency_best  = 1.0e9;
  real latency_sum   = 0.0;
  int  latency_count = 0;
  int  latency_over  = 0;
  int  latency_held  = 0;

  // Match received frames against the model, in order
  // An uncertain frame may arrive whole, cut with ABORT, or not at all. A cut
  // frame may only arrive cut or not at all.
  function automatic bit same_frame(input int rx, input bit alternate, input int entry);
    int status, length, offset, common;

    status = alternate ? alt_status[entry] : exp_status[entry];
    length = alternate ? alt_length[entry] : exp_length[entry];
    offset = alternate ? alt_offset[entry] : exp_offset[entry];
    if (receiver.frame_aborted[rx] != (status == 1)) return 1'b0;
    if (status == 0 && receiver.frame_length[rx] != length) return 1'b0;
    common = receiver.frame_length[rx] < length ? receiver.frame_length[rx] : length;
    for (int index = 0; index < common; index++)
      if (receiver.frame_bytes[receiver.frame_offset[rx] + index]
          != (alternate ? alt_bytes[offset + index] : exp_bytes[offset + index]))
        return 1'b0;
    return 1'b1;
  endfunction

  // A link slip can pass one damaged ingress word (12 egress bytes at most)
  // before the receiver drops lock, so the tail of a cut frame is not compared.
  function automatic bit prefix_of(input int rx, input int entry);
    int common;

    if (!receiver.frame_aborted[rx]) return 1'b0;
    common = receiver.frame_length[rx] < exp_length[entry] ? receiver.frame_length[rx]
                                                            : exp_length[entry];
    if (cut[exp_index[entry]]) common = common > 12 ? common - 12 : 0;
    for (int index = 0; index < common; index++)
      if (receiver.frame_bytes[receiver.frame_offset[rx] + index]
          != exp_bytes[exp_offset[entry] + index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int first_difference(input int rx, input int entry);
    int common;

    common = receiver.frame_length[rx] < exp_length[entry] ? receiver.frame_length[rx]
                                                            : exp_length[entry];
    for (int index = 0; index < common; index++)
      if (receiver.frame_bytes[receiver.frame_offset[rx] + index]
          != exp_bytes[exp_offset[entry] + index])
        return index;
    return common;
  endfunction

  int matched_index [0:MAX_FRAMES-1];
  int matched_entry [0:MAX_FRAMES-1];
  bit carried_new [0:MAX_FRAMES-1];
  bit delivered_good [0:MAX_FRAMES-1];

  task automatic score(output int errors);
    int entry, index, new_count;
    bit found;
    real latency, held;

    errors = 0;
    entry  = 0;
    new_count = 0;
    for (int rx = 0; rx < receiver.frame_count; rx++) begin
      found = 1'b0;
      matched_entry[rx] = -1;
      while (entry < expected_total && !found) begin
        index = exp_index[entry];
        if ((!cut[index] || receiver.frame_end[rx] < cut_deadline[index])
            && (same_frame(rx, 1'b0, entry) || (alt_total > 0 && same_frame(rx, 1'b1, entry)))) begin
          found = 1'b1;
          if (alt_total > 0 && !same_frame(rx, 1'b0, entry)) begin
            new_count++;
            carried_new[index] = 1'b1;
          end
          delivered_good[index] = !receiver.frame_aborted[rx];
          if ((uncertain[index] || cut[index]) && receiver.frame_aborted[rx]
              && exp_status[entry] == 0)
            flushed_frames++;
        end else if ((uncertain[index] || cut[index]) && prefix_of(rx, entry)) begin
          found = 1'b1;
          if (exp_status[entry] == 0) flushed_frames++;
          note($sformatf("ingress frame %0d ended with ABORT after %0d bytes", index,
                         receiver.frame_length[rx]));
        end else if (uncertain[index] || cut[index]) begin
          if (exp_status[entry] == 0) flushed_frames++;
          note($sformatf("ingress frame %0d did not leave egress", index));
          entry++;
        end else if (sender.at_risk[index]) begin
          uncharged_missing++;
          note($sformatf("ingress frame %0d, begun on a credit that may be invented, did not leave egress", index));
          entry++;
        end else begin
          break;
        end
      end

      // Look a few frames ahead, so one lost frame is reported as lost
      if (!found)
        for (int ahead = 1; ahead <= 8 && entry + ahead < expected_total && !found; ahead++)
          if (same_frame(rx, 1'b0, entry + ahead)) begin
            for (int lost = entry; lost < entry + ahead; lost++) begin
              errors++;
              note($sformatf("expected frame %0d (ingress %0d) is missing", lost,
                             exp_index[lost]));
            end
            entry += ahead;
            index = exp_index[entry];
            found = 1'b1;
            delivered_good[index] = !receiver.frame_aborted[rx];
          end
      if (!found) begin
        errors++;
        if (errors <= 10)
          note($sformatf("egress frame %0d (%0d bytes%s) does not match expected frame %0d (ingress %0d, %0d bytes%s), first difference at byte %0d",
                         rx, receiver.frame_length[rx], receiver.frame_aborted[rx] ? ", ABORT" : "",
                         entry, entry < expected_total ? exp_index[entry] : -1,
                         entry < expected_total ? exp_length[entry] : 0,
                         entry < expected_total && exp_status[entry] ? ", ABORT" : "",
                         entry < expected_total ? first_difference(rx, entry) : 0));
        if (entry < expected_total) entry++;
        continue;
      end
      matched_index[rx] = index;
      matched_entry[rx] = entry;

      // Latency at the pins, less the time eg_fc was held
      // Every held word time is excluded, also one that passes while the frame
      // is still in its own pipeline, so the best figure comes only from frames
      // that met no eg_fc.
      if (!uncertain[index] && !cut[index]) begin
        held    = receiver.frame_fc[rx] - fc_at_sof[index];
        latency = receiver.frame_sof[rx] - sender.sof_time[index] - held;
        if (index == 0) latency_first = latency;
        latency_count++;
        latency_sum += latency;
        if (latency > latency_worst) latency_worst = latency;
        if (held > 0.0) begin
          latency_held++;
        end else if (latency < latency_best) begin
          latency_best  = latency;
          latency_index = index;
        end
        if (latency >= LATENCY_LIMIT_NS) begin
          latency_over++;
          if (latency_over <= 5)
            note($sformatf("ingress frame %0d: latency %0.1f ns", index, latency));
        end
      end
      entry++;
    end
    for (; entry < expected_total; entry++) begin
      index = exp_index[entry];
      if (uncertain[index] || cut[index]) begin
        if (exp_status[entry] == 0) flushed_frames++;
      end else if (sender.at_risk[index]) begin
        uncharged_missing++;
      end else begin
        errors++;
        if (errors <= 10) note($sformatf("expected frame %0d (ingress %0d) never arrived", entry,
                                         index));
      end
    end
    if (alt_total > 0)
      check(new_count > 0 && new_count < latency_count, "rewrites met walks of the row",
            $sformatf("%0d of %0d frames carried the new entry", new_count, latency_count));
  endtask

  // Counter bounds for the loose set from what arrived
  task automatic loose_bounds();
    for (int word = 0; word < 3; word++) begin
      loose_low[word]  = 0;
      loose_high[word] = 0;
    end
    for (int entry = 0; entry < expected_total; entry++) begin
      int index;
      longint sizes [0:2];

      index = exp_index[entry];
      if (frame_set[index] != loose_set
          || !(delivered_good[index] || uncertain[index] || cut[index]))
        continue;
      sizes[0] = 1;
      sizes[1] = frame_length[index];
      sizes[2] = frame_length[index] + exp_header[entry];
      for (int word = 0; word < 3; word++) begin
        loose_high[word] += sizes[word];
        if (!uncertain[index] && !cut[index] && delivered_good[index])
          loose_low[word] += sizes[word];
      end
    end
  endtask

  // Test the loose set's words against its bounds less the lost updates
  // COUNTER_LOST must name exactly the updates missing from the set. A reset
  // drops consecutive updates of each lane, so every pair of runs, one a
  // lane, of counter_lost updates of the set is tried.
  int counter_lost = 0;

  function automatic bit loose_fits(input longint seen [0:2]);
    int     lane_updates [2][$];
    longint sizes [0:2];
    int     runs [2];

    for (int update = 0; update < update_count; update++)
      if (update_set_seen[update] == loose_set) lane_updates[update_lane_seen[update]].push_back(update);
    for (int first = 0; first <= counter_lost; first++) begin
      runs[0] = first;
      runs[1] = counter_lost - first;
      if (runs[0] > lane_updates[0].size() || runs[1] > lane_updates[1].size()) continue;
      for (int start0 = 0; start0 + runs[0] <= lane_updates[0].size(); start0++)
        for (int start1 = 0; start1 + runs[1] <= lane_updates[1].size(); start1++) begin
          bit fits = 1'b1;

          sizes = '{0, 0, 0};
          for (int lane = 0; lane < 2; lane++)
            for (int index = 0; index < runs[lane]; index++) begin
              int update = lane_updates[lane][(lane == 0 ? start0 : start1) + index];

              sizes[0] += 1;
              sizes[1] += update_in_seen[update];
              sizes[2] += update_out_seen[update];
            end
          for (int word = 0; word < 3; word++)
            if (seen[word] < loose_low[word] - sizes[word] || seen[word] > loose_high[word] - sizes[word])
              fits = 1'b0;
          if (fits) return 1'b1;
        end
    end
    return 1'b0;
  endfunction

  // Header of the table version that a frame carried
  function automatic int carried_header(input int entry);
    return carried_new[exp_index[entry]] ? alt_header[entry] : exp_header[entry];
  endfunction

  // Egress bytes of one counter set from the headers the frames carried
  function automatic longint carried_bytes(input int set);
    longint total = 0;

    for (int entry = 0; entry < expected_total; entry++)
      if (exp_status[entry] == 0 && frame_set[exp_index[entry]] == set)
        total += frame_length[exp_index[entry]] + carried_header(entry);
    return total;
  endfunction

  // Every good frame gives exactly one update with its set and sizes
  task automatic check_updates(output int errors, output int expected);
    bit used [0:MAX_FRAMES-1];
    bit counted [0:MAX_FRAMES-1];
    int index;
    bit found;

    errors   = 0;
    expected = 0;
    for (int update = 0; update < update_count; update++) used[update] = 1'b0;
    for (int index = 0; index < frame_total; index++) counted[index] = 1'b0;
    for (int entry = 0; entry < expected_total; entry++) begin
      index = exp_index[entry];
      if (!delivered_good[index]) continue;
      expected++;
      found = 1'b0;
      for (int update = 0; update < update_count && !found; update++)
        if (!used[update] && update_set_seen[update] == frame_set[index]
            && update_in_seen[update] == frame_length[index]
            && update_out_seen[update] == frame_length[index] + carried_header(entry)) begin
          used[update] = 1'b1;
          found        = 1'b1;
        end
      if (!found && !uncertain[index] && !cut[index]
          && !(updates_optional && frame_set[index] == loose_set)) begin
        errors++;
        if (errors <= 5) note($sformatf("no counter update for ingress frame %0d", index));
      end
    end
    // Packets cut by a reset may have counted before the flush reached them
    for (int update = 0; update < update_count; update++) begin
      if (used[update]) continue;
      for (int entry = 0; entry < expected_total && !used[update]; entry++) begin
        index = exp_index[entry];
        if ((uncertain[index] || cut[index]) && !delivered_good[index] && !counted[index]
            && update_set_seen[update] == frame_set[index]
            && update_in_seen[update] == frame_length[index]
            && update_out_seen[update] == frame_length[index] + exp_header[entry]) begin
          used[update]   = 1'b1;
          counted[index] = 1'b1;
        end
      end
      if (!used[update]) begin
        errors++;
        if (errors <= 5)
          note($sformatf("counter update %0d (set %0d, %0d, %0d) matches no good frame", update,
                         update_set_seen[update], update_in_seen[update],
                         update_out_seen[update]));
      end
    end
  endtask

  // Write the received frames, one a line as index, ABORT flag and bytes
  task automatic dump_frames(input string path);
    int handle;

    handle = $fopen(path, "w");
    for (int rx = 0; rx < receiver.frame_count; rx++) begin
      $fwrite(handle, "%0d %0d ", rx, receiver.frame_aborted[rx]);
      for (int index = 0; index < receiver.frame_length[rx]; index++)
        $fwrite(handle, "%h", receiver.frame_bytes[receiver.frame_offset[rx] + index]);
      $fwrite(handle, "\n");
    end
    $fclose(handle);
  endtask

  // Stop random eg_fc stalls and wait for ing_fc to stay low for 2 us
  // Grants made while ing_fc holds a pause or withdraw wait in the grant
  // count, so the two sides of the link agree only once it has been low a while.
  task automatic settle_credits();
    realtime start, low_since;

    receiver.stall_percent = 0;
    start     = $realtime;
    low_since = $realtime;
    while ($realtime - low_since < 2000.0 && $realtime - start < 50000.0) begin
      #10;
      if (ing_fc || eg_fc) low_since = $realtime;
    end
  endtask

  // Wait for the admission horizon to run out, as it must with no frame
  // in the engine; it falls by one word in every word time
  task automatic wait_horizon(input real limit_ns, output bit ok);
    real start;
    start = $realtime;
    while (dut.u_core.horizon != '0 && $realtime - start < limit_ns) #20;
    ok = dut.u_core.horizon == '0;
  endtask

  // Credit ledger once the engine is idle
  // The admission horizon is dut.u_core.horizon, and the credits the
  // dispatcher counts as outstanding are dut.u_core.u_dispatcher.outstanding.
  // With no frame in the engine the horizon must run out, and both sides of
  // the link must count the same credits, apart from invented credits that
  // the sender has not yet spent.
  task automatic check_ledger();
    logic [31:0] lost_read, uncharged_read;
    int          outstanding, unused, residual;
    bit          ok;

    settle_credits();
    wait_horizon(20000.0, ok);
    outstanding = int'(dut.u_core.u_dispatcher.outstanding);
    unused      = int'(dut.u_shell.u_credit_driver.unused);
    check(ok, "admission horizon runs out with the engine idle",
          $sformatf("horizon %0d thirds of a word", dut.u_core.horizon));
    check(outstanding <= IDLE_CREDITS, "idle credits within the latency budget",
          $sformatf("%0d credits of %0d words, at most %0d", outstanding, CHARGE, IDLE_CREDITS));
    residual = sender.phantom - uncharged_missing;
    check(residual >= 0 && outstanding + residual == sender.credits && unused + residual == sender.credits,
          "credit counts agree across the link",
          $sformatf("sender holds %0d, %0d of them invented and not yet spent on a dropped frame, credit driver counts %0d unused, dispatcher %0d outstanding",
                    sender.credits, residual, unused, outstanding));

    reg_read(16'h003C, lost_read);
    reg_read(16'h003D, uncharged_read);
    check(lost_read == 32'(sender.credits_lost), "CREDITS_LOST against the pulses the sender lost",
          $sformatf("reads %0d, %0d pulses lost", lost_read, sender.credits_lost));
    check(uncharged_read == 32'(uncharged_missing) && uncharged_missing <= sender.credits_invented,
          "UNCHARGED_FRAMES against the frames begun on invented credits",
          $sformatf("reads %0d, %0d such frames missing, %0d credits invented", uncharged_read,
                    uncharged_missing, sender.credits_invented));
  endtask

  // Final checks shared by every scenario
  task automatic finish_checks();
    int    errors, count, expected;
    bit    ok;
    real   mean;
    string detail;

    drain(400000.0, ok);
    check(ok, "traffic drained", $sformatf("%0d of %0d frames sent, %0d received",
                                          sender.frames_sent, frame_total, receiver.frame_count));
    check(receiver.first_lock > 0.0 && receiver.link_errors == 0,
          "egress link grammar and training",
          receiver.first_error == "" ? "no errors" : receiver.first_error);
    check(fifo_level_sofs > 0 && fifo_level_max <= 8,
          "ingress FIFO entries not yet charged at SOF outside flushes, resets and eg_fc",
          $sformatf("at most %0d entries at %0d SOFs, FIFO level %0d at any time", fifo_level_max,
                    fifo_level_sofs, fifo_level_peak));
    check(refused_entries == 0 && overflow_events == 0, "ingress FIFO takes every receiver entry",
          $sformatf("%0d entries refused, %0d receiver overflows", refused_entries, overflow_events));
    detail = $sformatf("%0d credits, %0d pauses, %0d withdraws, %0d wrong", fc_credits, fc_pauses,
                       fc_withdraws, fc_violations);
    if (fc_violations) detail = {detail, ", first at ", fc_first_violation};
    check(fc_violations == 0 && fc_credits > 0, "ing_fc runs at the pin", detail);
    check(receiver.stop_errors == 0, "egress stop distance",
          $sformatf("at most %0d data words after eg_fc rose", receiver.worst_stop));

    score(errors);
    check(errors == 0, "egress frames match the model in order",
          $sformatf("%0d received, %0d expected, %0d cut by flush, %0d errors",
                    receiver.frame_count, expected_total, flushed_frames, errors));

    mean = latency_count ? latency_sum / latency_count : 0.0;
    check(latency_count > 0 && latency_over == 0, "latency under 2 us",
          $sformatf("%0d frames, best %0.1f ns (ingress frame %0d) of the %0d that met no eg_fc, mean %0.1f ns, worst %0.1f ns, %0d over",
                    latency_count, latency_best, latency_index, latency_count - latency_held, mean,
                    latency_worst, latency_over));

    // The first frame meets an idle engine, which is unloaded latency in a
    // burst of the largest headers
    if (scenario == "burst")
      check(latency_first > 0.0 && latency_first <= UNLOADED_NS, "unloaded latency at or below T_u",
            $sformatf("%0.1f ns against %0.1f ns at MAX_DEPTH %0d", latency_first, UNLOADED_NS,
                      MAX_DEPTH));
    else
      note($sformatf("first frame latency %0.1f ns", latency_first));

    check_charges();

    check_updates(errors, expected);
    check(errors == 0, "counter update ports",
          $sformatf("%0d updates, %0d good frames, %0d errors", update_count, expected, errors));

    loose_bounds();
    begin
      logic [31:0] value;

      reg_read(COUNTER_LOST, value);
      counter_lost = int'(value);
      note($sformatf("COUNTER_LOST %0d", counter_lost));
    end
    run_accesses("readback.txt", errors, count);
    check(drop_errors == 0, "DROP_COUNT1 to DROP_COUNT7 against the model",
          $sformatf("%0d wrong, %0d frames flushed, %0d of them lost on the link before the receiver",
                    drop_errors, flushed_frames, link_lost_frames()));
    check(ecc_errors == 0, "ECC_CORRECTED against the model", $sformatf("%0d wrong", ecc_errors));
    check(counter_errors == 0, "counter sets read over QSPI against the model",
          $sformatf("%0d accesses, %0d wrong", count, counter_errors));
    check(errors == drop_errors + ecc_errors + counter_errors, "other readback registers",
          $sformatf("%0d wrong", errors - drop_errors - ecc_errors - counter_errors));
    check_ledger();
    note($sformatf("egress: %0d data words, %0d HOLD words; ingress: %0d words stopped, %0d words waiting for a credit",
                   receiver.data_words, receiver.hold_words, sender.stopped_words, sender.credit_waits));
    note($sformatf("credit path from grant to the end of the pulse at the pin: %0.1f words at best, %0.1f on average, %0.1f at worst over %0d pulses",
                   credit_path_best, credit_path_count ? credit_path_sum / credit_path_count : 0.0,
                   credit_path_worst, credit_path_count));
    note($sformatf("sender at the pins: reaction %0.1f words at worst over %0d frames, stop distance %0d words over %0d runs, restart %0.1f words over %0d",
                   sender.reaction_worst, sender.reaction_count, sender.stop_worst, sender.stop_runs,
                   sender.restart_worst, sender.restart_count));
    note($sformatf("host: %0d QSPI transfers; SRAM: %0d reads, %0d writes, %0d with sram_adv_n low",
                   host.transfers, board.sram.reads, board.sram.writes, board.sram.misuse));
  endtask

  // Send phase A and drain it
  task automatic run_phase_a();
    bit ok;
    int stall;

    release_frames(phase_a);
    drain(200000.0 + phase_a * 20000.0, ok);
    check(ok, "first phase drained", $sformatf("%0d frames", phase_a));
    stall = receiver.stall_percent;
    settle_credits();
    receiver.stall_percent = stall;
    check(int'(dut.u_core.u_dispatcher.outstanding) == sender.credits
          && int'(dut.u_shell.u_credit_driver.unused) == sender.credits,
          "credit counts agree after the first phase",
          $sformatf("sender holds %0d, credit driver counts %0d unused, dispatcher %0d outstanding",
                    sender.credits, dut.u_shell.u_credit_driver.unused,
                    dut.u_core.u_dispatcher.outstanding));
  endtask

  // Reset one domain with its CONTROL bit in mid-traffic
  // The access after the reset is held on its last QSPI clock until the
  // domain leaves reset, so that it lands within a few cycles of the end.
  task automatic run_soft_reset(input int domain);
    logic [31:0] value;
    bit          ok;
    realtime     asserted, released, fall;
    int          held_at;

    run_phase_a();
    release_frames(phase_b);
    while (sender.frames_begun < phase_a + 8 && sender.frames_begun < phase_b) #50;

    // Let the next long frame start, then hold the sender after it
    held_at = sender.frames_begun;
    for (int index = sender.frames_begun; index < phase_b; index++)
      if (frame_length[index] >= 1000) begin
        held_at = index + 1;
        break;
      end
    sender.release_limit = held_at;
    while (sender.frames_begun < held_at) #5;

    // Land the reset as the sender leaves the frame, while the engine holds it
    host.gate_open = 1'b0;
    quiet = 1'b0;
    fork
      host.write(CONTROL, 32'(1 << domain), 1'b1);
      begin
        while (sender.in_frame) #5;
        host.gate_open = 1'b1;
      end
    join
    case (domain)
      0: wait (core_reset);
      1: wait (egress_reset);
      default: wait (sram_reset);
    endcase
    asserted = $realtime;
    #2000;
    reg_read(STATUS, value);
    case (domain)
      0: check(value[5] && ing_fc, "core held in reset with ing_fc high", $sformatf("STATUS %h", value));
      1: check(value[6] && ing_fc, "egress held in reset with ing_fc high", $sformatf("STATUS %h", value));
      2: check(value[7] && ing_fc, "ingress held in reset with ing_fc high", $sformatf("STATUS %h", value));
      default: check(value[8], "SRAM held in reset", $sformatf("STATUS %h", value));
    endcase

    // Commands refused while their domain is in reset
    if (domain == 0) begin
      reg_write(TABLE_COMMIT, 32'h8000_0000 | staged_pointer);
      #400;
      reg_read(TABLE_COMMIT, value);
      check(value[29] && !value[28], "table commit refused during core reset",
            $sformatf("TABLE_COMMIT %h", value));
      for (int word = 0; word < 16; word++) reg_write(TABLE_DATA0 + 16'(word), staged[word]);
    end
    if (domain == 3) begin
      reg_write(COUNTER_INDEX, 32'h8000_0000);
      #400;
      reg_read(COUNTER_STATUS, value);
      check(value[2], "counter command refused during SRAM reset",
            $sformatf("COUNTER_STATUS %h", value));
    end
    if (domain == 1) begin
      #5000;
      check(receiver.locked && receiver.lock_losses == 0, "egress trains through its reset",
            $sformatf("%0d lock losses", receiver.lock_losses));
    end

    // Release, with the first access gated on the end of the reset
    // A QSPI write cannot follow the CONTROL write that ends the reset
    // closely enough, because of the 240 ns gap and its own 14 clocks. The
    // soft-reset level is therefore held with a force until the next access
    // waits on its last clock, and the gate opens as the domain leaves reset.
    // Sample ing_fc straight from the pin and spend a credit at once, so
    // that the first SOF after the reset follows its credit pulse in the next word
    sender.direct      = 1'b1;
    sender.reaction    = 0;
    sender.start_delay = 0;
    release_frames(frame_total);
    host.gate_open = 1'b0;
    fall_armed     = 1'b1;
    if (domain == 0 || domain == 3) force dut.u_shell.soft_reset = 4'(1 << domain);
    reg_write(CONTROL, 32'h0000_0000);
    fork
      begin
        if (domain == 0 || domain == 3) begin
          wait (host.gate_waiting);
          force dut.u_shell.soft_reset = 4'b0000;
        end
        case (domain)
          0: wait (!core_reset);
          1: wait (!egress_reset);
          3: wait (!sram_reset);
          default: #1;
        endcase
        released = $realtime;
        host.gate_open = 1'b1;
      end
      begin
        if (domain == 0) host.write(TABLE_COMMIT, 32'h8000_0000 | staged_pointer, 1'b1);
        else if (domain == 3) host.write(COUNTER_INDEX, 32'h8000_0000 | loose_set, 1'b1);
        else wait (host.gate_open);
      end
    join
    release dut.u_shell.soft_reset;
    #200;
    if (domain == 0 || domain == 3)
      note($sformatf("reset of domain %0d released, last clock of the first access %0.1f ns after, reference-domain status fell %0.1f ns after",
                     domain, host.last_edge - released, status_fall - released));
    if (domain == 0) begin
      reg_poll(TABLE_COMMIT, 32'h1000_0000, 32'h7000_0000, 20, ok, value);
      check(ok, "table commit in the first cycle after core reset",
            $sformatf("TABLE_COMMIT %h", value));
    end
    if (domain == 3) begin
      reg_poll(COUNTER_STATUS, 32'h2, 32'h7, 20, ok, value);
      check(ok, "counter read in the first cycle after SRAM reset",
            $sformatf("COUNTER_STATUS %h", value));
    end

    // Frames sent before ing_fc fell again may be flushed
    // A core or egress reset empties the lanes and their crossings, so a frame
    // that had not left egress shortly after the reset began may not arrive whole
    if (domain != 3) begin
      while (fall_armed && $realtime - released < 200000.0) #10;
      ok   = !fall_armed;
      fall = first_fall;
      check(ok, "ing_fc released after the reset",
            $sformatf("%0.2f us after the release", (fall - released) / 1000.0));
      for (int index = phase_a; index < sender.frames_begun; index++)
        if (sender.sof_time[index] < fall) begin
          cut[index]          = 1'b1;
          cut_deadline[index] = asserted + 100.0;
        end
    end else begin
      updates_optional = 1'b1;
    end
    #3000;
    if (domain != 3 && sender.frames_begun > held_at)
      check(sender.pulse_before[held_at] > fall
            && sender.sof_time[held_at] - sender.pulse_before[held_at] < WORD_NS,
            "SOF in the first word after the first credit pulse ends",
            $sformatf("%0.1f ns after the pulse, which ended %0.1f ns after ing_fc fell",
                      sender.sof_time[held_at] - sender.pulse_before[held_at],
                      sender.pulse_before[held_at] - fall));
    sender.start_delay = sender.START_DELAY;
    sender.reaction    = sender.REACTION;
    sender.direct      = 1'b0;
  endtask

  // Stop the ingress clock, then restart it at another offset
  bit release_on_restart = 1'b0;

  task automatic stop_clock(input real stop_ns, input real new_ppm, output realtime detect,
                            output realtime retrain);
    logic [31:0] value;
    realtime     stopped, restarted, fall;
    bit          ok;

    quiet = 1'b0;
    sender.clock_run = 1'b0;
    stopped = $realtime;
    detect  = -1.0;
    while ($realtime - stopped < stop_ns) begin
      reg_read(STATUS, value);
      if (!value[3] && detect < 0.0) detect = $realtime - stopped;
    end
    sender.ppm_center = new_ppm;
    sender.clock_run  = 1'b1;
    restarted = $realtime;
    if (release_on_restart) receiver.stall_force = 1'b0;
    wait_fc_low(RETRAIN_LIMIT_NS * 2.0, ok, fall);
    retrain = ok ? fall - restarted : -1.0;
  endtask

  task automatic run_clock_loss(input int stops);
    realtime detect, retrain;
    real     offsets [0:3];
    bit      ok;
    logic [31:0] value;

    offsets = '{-180.0, 220.0, 40.0, -60.0};
    run_phase_a();
    sender.start_delay = 0;
    release_frames(phase_b);
    for (int stop = 0; stop < stops; stop++) begin
      while (sender.frames_begun < phase_a + 1) #50;
      #(2000.0 + stop * 700.0);
      if (sender.in_frame) cut[sender.frames_begun - 1] = 1'b1;
      stop_clock(3000.0, offsets[stop], detect, retrain);
      check(detect > 0.0 && retrain > 0.0 && retrain < RETRAIN_LIMIT_NS,
            $sformatf("clock loss at %0.0f ppm detected and retrained", offsets[stop]),
            $sformatf("STATUS bit 3 clear %0.2f us after the stop, ing_fc low %0.2f us after the restart",
                      detect / 1000.0, retrain / 1000.0));
    end
    mark_uncertain($realtime);
    release_frames(frame_total);
    reg_read(EVENTS, value);
    check(value[0], "link loss event", $sformatf("EVENTS %h", value));
    sender.start_delay = sender.START_DELAY;
    if (stops > 1) check_loss_rule();
  endtask

  // Judge every frame end of the receiver against the lock loss after it
  // A frame that ends on an EOF word in error counts as flushed when lock is
  // lost on either of the two words after that word, and under its own CRC
  // or length cause otherwise. The frame's last word and a lock loss both
  // show one ingress clock after their word is decoded.
  int  ingress_cycle = 0;
  int  eof_cycle = -100;
  int  loss_cycle = -100;
  int  slip_crc = 0, slip_mismatch = 0;
  int  rule_ends = 0, rule_near = 0, rule_errors = 0;
  bit  slip_open = 1'b0;
  bit  end_pending = 1'b0;
  int  pending_cycle;
  logic [2:0] pending_cause;

  always @(posedge dut.u_shell.clk_ingress) begin
    ingress_cycle++;
    if (dut.u_shell.u_link_rx.b_valid && dut.u_shell.u_link_rx.b_eof) eof_cycle = ingress_cycle;
    if (dut.u_shell.event_lock_loss) loss_cycle = ingress_cycle;

    // Take an errored EOF end as it leaves the receiver
    if (dut.u_shell.rx_valid && dut.u_shell.rx_ready && dut.u_shell.rx_eof && dut.u_shell.rx_error
        && !dut.u_shell.rx_writeoff && ingress_cycle - eof_cycle <= 8) begin
      end_pending   = 1'b1;
      pending_cycle = eof_cycle;
      pending_cause = dut.u_shell.rx_cause;
      eof_cycle     = -100;
    end

    // Judge it once the two words after its last word are decided
    if (end_pending && ingress_cycle >= pending_cycle + 2) begin
      bit near;
      near        = loss_cycle - pending_cycle >= 1 && loss_cycle - pending_cycle <= 2;
      end_pending = 1'b0;
      rule_ends++;
      if (near) rule_near++;
      if (near ? pending_cause != encap_pkg::DROP_FLUSH
               : pending_cause != encap_pkg::DROP_CRC && pending_cause != encap_pkg::DROP_MISMATCH) begin
        rule_errors++;
        note($sformatf("frame ended in error with cause %0d, lock lost %0d words after its last word",
                       pending_cause, loss_cycle - pending_cycle));
      end else if (!near && slip_open) begin
        if (pending_cause == encap_pkg::DROP_CRC) slip_crc++;
        else slip_mismatch++;
        note("frame cut by the slip counted under its own cause, lock lost later than two words after its end");
      end
    end
  end

  task automatic check_loss_rule();
    check(rule_errors == 0, "frames ended in error count as flushed only next to a lock loss",
          $sformatf("%0d errored EOF ends, %0d of them next to a lock loss, %0d wrong, %0d cut by a slip under their own cause",
                    rule_ends, rule_near, rule_errors, slip_crc + slip_mismatch));
  endtask

  // Slip the whole ingress link by one bit inside a long frame
  task automatic run_retrain();
    realtime slipped, rise, fall;
    logic [31:0] retrains_before, retrains_after;
    bit ok;

    run_phase_a();
    reg_read(RETRAINS, retrains_before);
    release_frames(phase_b);
    while (sender.frames_begun < phase_a + 1) #50;
    #3000;
    cut[phase_a] = 1'b1;
    quiet = 1'b0;
    slip_open = 1'b1;
    sender.slip_request = 1'b1;
    slipped = $realtime;
    wait (ing_fc || $realtime - slipped > 20000.0);
    rise = $realtime;
    wait_fc_low(RETRAIN_LIMIT_NS * 2.0, ok, fall);
    slip_open = 1'b0;
    check(ok && fall - slipped < RETRAIN_LIMIT_NS, "retrain after a framing slip",
          $sformatf("ing_fc high %0.2f us after the slip, low again after %0.2f us",
                    (rise - slipped) / 1000.0, (fall - slipped) / 1000.0));
    mark_uncertain(fall + 10.0);
    release_frames(frame_total);
    #2000;
    reg_read(RETRAINS, retrains_after);
    check(retrains_after == retrains_before + 1, "RETRAINS counts the lock loss",
          $sformatf("%0d before, %0d after", retrains_before, retrains_after));
    check_loss_rule();
  endtask

  // Egress stopped with both lanes loaded, then the link is lost
  // eg_fc pauses the sender, so egress is stopped only once frames are in
  // the engine, and released when the ingress clock returns so that ing_fc
  // can fall. With stopped set, egress stops inside a frame with another
  // begun behind it, otherwise inside the first frame.
  task automatic run_flush(input bit stopped);
    realtime detect, retrain;

    receiver.stall_percent = 0;
    quiet = 1'b0;
    release_frames(phase_b);
    for (int wait_ns = 0; wait_ns < 20000; wait_ns += 5) begin
      if (receiver.in_frame && receiver.open_bytes >= 64
          && (stopped ? sender.frames_begun >= receiver.frame_count + 2 : receiver.frame_count == 0))
        break;
      #5;
    end
    receiver.stall_force = 1'b1;
    for (int wait_ns = 0; wait_ns < 10000 && (dut.u_shell.lane_used[0] == 0 || dut.u_shell.lane_used[1] == 0);
         wait_ns += 50) #50;
    #500;
    if (sender.in_frame) cut[sender.frames_begun - 1] = 1'b1;
    note($sformatf("link cut with egress in a frame %0d, lane FIFOs %0d and %0d entries, order FIFO %0d",
                   receiver.in_frame, dut.u_shell.lane_used[0], dut.u_shell.lane_used[1], dut.u_shell.order_used));
    release_on_restart = 1'b1;
    stop_clock(3000.0, -90.0, detect, retrain);
    release_on_restart = 1'b0;
    check(retrain > 0.0, "link back after the flush",
          $sformatf("retrain %0.2f us", retrain / 1000.0));
    mark_uncertain($realtime);
    quiet = 1'b1;
    release_frames(frame_total);
  endtask

  // Rewrite a walked row while frames run at full rate
  task automatic run_rewrite();
    int errors, count, total;

    release_frames(frame_total);
    total = 0;
    while (sender.frames_sent < frame_total) begin
      run_accesses("rewrite.txt", errors, count);
      total += count;
      if (errors) check(1'b0, "rewrite commits", $sformatf("%0d errors", errors));
    end
    note($sformatf("rewrite: %0d accesses while traffic ran", total));
  endtask

  // Lengthen and shorten a shared entry in turn while frames run on it
  // Each entry is staged while the cache is swept after the last write.
  // Once ten more frames have been charged from the cache, the commit is
  // held on its last QSPI clock until the SOF of a frame on the deepest
  // head through the entry reaches the ingress pins, and released 0, 20 or
  // 40 ns later. The request reaches the core about 230 ns after the
  // release and the write lands at least 11 core cycles after the request,
  // so a write that does not wait lands just before that frame's walk
  // reads the entry.
  localparam int COMMITS_MAX = 32;

  realtime commit_go [0:COMMITS_MAX-1];
  realtime commit_done [0:COMMITS_MAX-1];
  int      commit_wait [0:COMMITS_MAX-1];
  int      commits_made = 0, commits_done = 0;
  int      deep_head = -1, deep_sofs = 0;

  always @(sender.sof_sent)
    if (frame_head[sender.sof_index] == deep_head) deep_sofs++;

  task automatic run_table_write_traffic();
    int          commits, errors, count, charged, sofs;
    logic [31:0] value;
    bit          ok;
    realtime     start, opened;
    real         delay;
    string       change;

    commits   = plan_value("table_commits");
    deep_head = plan_value("deep_head");
    if (commits > COMMITS_MAX) $fatal(1, "plan asks for %0d table commits, at most %0d", commits, COMMITS_MAX);
    sender.hold_percent = 0;
    set_header_limit(32'(plan_value("header_limit")), "HEADER_LIMIT set to the largest header of either table");
    release_frames(phase_a);

    // Let the cache fill before the first write
    start = $realtime;
    while (cache_charged < 50 && $realtime - start < 100000.0) #100;
    check(cache_charged >= 50, "length cache charges frames before the first write",
          $sformatf("%0d frames charged from the cache", cache_charged));

    for (int commit = 0; commit < commits; commit++) begin
      // Stage the entry, then commit it while a frame charged from the cache walks
      run_accesses(commit % 2 == 0 ? "stage_new.txt" : "stage_old.txt", errors, count);
      if (errors) check(1'b0, "table entry staged", $sformatf("commit %0d, %0d errors", commit, errors));
      start   = $realtime;
      charged = cache_charged;
      while (cache_charged < charged + 10 && $realtime - start < 50000.0) @(posedge core_clock);

      // Aim the commit at a frame on the deepest head
      delay = 20.0 * ((commit / 2) % 3);
      commit_go[commit] = $realtime;
      host.gate_open = 1'b0;
      fork
        host.write(TABLE_COMMIT, 32'h8000_0000 | 32'(rewrite_row), 1'b1);
        begin
          wait (host.gate_waiting);
          sofs  = deep_sofs;
          start = $realtime;
          while (deep_sofs == sofs && $realtime - start < 50000.0) #1;
          if (deep_sofs == sofs) note("no SOF on the deepest head in 50 us, write released anyway");
          #(delay);
          opened = $realtime;
          host.gate_open = 1'b1;
        end
      join
      reg_poll(TABLE_COMMIT, 32'h1000_0000, 32'h5000_0000, 400, ok, value);
      commit_done[commit] = $realtime;
      commit_wait[commit] = table_wait;
      commits_made++;
      if (ok) commits_done++;
      else note($sformatf("table write %0d not done, TABLE_COMMIT %h", commit, value));
      change = commit % 2 == 0 ? "lengthens" : "shortens";
      note($sformatf("table write %0d %s the shared entry: released %0.0f ns after a SOF on the deepest head, request %0.1f ns after the release with %0d frames charged from the cache still walking, held %0d core cycles (%0.2f us), %0d of %0d frames sent",
                     commit, change, delay, table_asked_at - opened, table_cached_at_request,
                     table_wait, table_wait * CORE_NS / 1000.0, sender.frames_sent, phase_a));
    end
    check(sender.frames_sent < phase_a, "traffic ran across every table write",
          $sformatf("%0d of %0d frames sent once the last write was done", sender.frames_sent, phase_a));

    // Restore the build's largest header once the frames have left, then send the tail
    drain(200000.0 + 500.0 * (phase_a - sender.frames_sent), ok);
    set_header_limit(32'(HEADER_MAX), "HEADER_LIMIT back to the build's largest header");
    release_frames(frame_total);
  endtask

  // Judge the table version each frame through the shared entry carried
  // A frame whose SOF reached the ingress pins after a write was seen done
  // and whose first word left egress before the next write began walked
  // the version of that write. Every other frame may carry either version.
  task automatic table_write_checks();
    int entry, index, version, judged, either, wrong, worst;

    judged = 0;
    either = 0;
    wrong  = 0;
    worst  = 0;
    for (int rx = 0; rx < receiver.frame_count; rx++) begin
      entry = matched_entry[rx];
      if (entry < 0 || exp_length[entry] == alt_length[entry]) continue;
      index   = exp_index[entry];
      version = commits_made == 0 || receiver.frame_sof[rx] < commit_go[0] ? 0 : -1;
      for (int commit = 0; commit < commits_made; commit++)
        if (sender.sof_time[index] > commit_done[commit]
            && (commit + 1 == commits_made || receiver.frame_sof[rx] < commit_go[commit + 1]))
          version = (commit + 1) % 2;
      if (version < 0) begin
        either++;
      end else begin
        judged++;
        if (int'(carried_new[index]) != version) begin
          wrong++;
          if (wrong <= 5)
            note($sformatf("ingress frame %0d carried the %s entry", index,
                           carried_new[index] ? "lengthened" : "original"));
        end
      end
    end
    check(judged > 0 && wrong == 0, "frames between table writes carry the entry last written",
          $sformatf("%0d frames judged, %0d wrong, %0d walked during a write and may carry either",
                    judged, wrong, either));
    for (int commit = 0; commit < commits_made; commit++)
      if (commit_wait[commit] > worst) worst = commit_wait[commit];
    check(commits_done == plan_value("table_commits"), "every table write under traffic done",
          $sformatf("%0d of %0d, longest hold %0d core cycles (%0.2f us)", commits_done,
                    plan_value("table_commits"), worst, worst * CORE_NS / 1000.0));
  endtask

  // Cut one QSPI transfer short in mid-traffic, then use the port at once
  task automatic run_qspi_reset();
    logic [31:0] value;

    run_phase_a();
    release_frames(phase_b);
    reg_write(IRQ_MASK, 32'h0000_0002);
    while (sender.frames_begun < phase_a + 8) #50;
    host.write_cut(CONTROL, 32'h0000_0001, 13);
    host.write(IRQ_MASK, 32'h0000_0004);
    reg_read(IRQ_MASK, value);
    check(value == 32'h4, "write right after a cut transfer", $sformatf("IRQ_MASK %h", value));
    reg_read(STATUS, value);
    check(!value[5], "cut write of CONTROL had no effect", $sformatf("STATUS %h", value));
    host.write_cut(IRQ_MASK, 32'h0000_0001, 8);
    reg_read(IRQ_MASK, value);
    check(value == 32'h4, "cut write of IRQ_MASK had no effect", $sformatf("IRQ_MASK %h", value));
    reg_write(IRQ_MASK, 32'h0);
    release_frames(frame_total);
  endtask

  // Egress use while frames queue back to back
  // A target of zero only reports the figure, for builds that the
  // specification does not expect to reach egress capacity.
  task automatic run_burst(input real target);
    longint  words_before;
    realtime start, stop, held;
    real     use_percent;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    release_frames(frame_total);
    wait (receiver.frame_count >= 4);
    words_before = receiver.data_words;
    start = $realtime;
    held  = receiver.fc_total();
    while (receiver.frame_count < expected_total - 4 && $realtime - start < 20.0e6) #5;
    stop = $realtime;
    use_percent = 100.0 * (receiver.data_words - words_before) * WORD_NS
                  / ((stop - start) - (receiver.fc_total() - held));
    note($sformatf("burst: egress use %0.2f percent over %0.2f us, %0d words, sender waited %0d words for a credit",
                   use_percent, (stop - start) / 1000.0, receiver.data_words - words_before,
                   sender.credit_waits));
    if (target > 0.0)
      check(use_percent >= target, "egress busy once it has first filled",
            $sformatf("%0.2f percent, target %0.1f", use_percent, target));
    else
      check(use_percent > 0.0, "egress use measured, capacity not expected",
            $sformatf("%0.2f percent", use_percent));
  endtask

  // Slow sender, four times the assumed reaction
  task automatic run_rate_slow();
    sender.reaction = 4 * (sender.REACTION + 2) - 2;
    note($sformatf("rate_slow: sender reaction %0d words after a credit is read", sender.reaction));
    run_burst(0.0);
  endtask

  // Long frames back to back, ingress at full rate with no word stopped
  task automatic run_rate_long();
    longint words_before, data_before, stopped_before, waits_before;
    real    use_percent;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    release_frames(frame_total);
    wait (sender.frames_sent >= 2);
    words_before   = sender.word_number;
    data_before    = sender.data_words;
    stopped_before = sender.stopped_words;
    waits_before   = sender.credit_waits;
    while (sender.frames_sent < frame_total - 2) begin
      #10000;
      note($sformatf("rate: %0d of %0d frames in", sender.frames_sent, frame_total));
    end
    use_percent = 100.0 * (sender.data_words - data_before) / (sender.word_number - words_before);
    check(sender.stopped_words == stopped_before && sender.credit_waits == waits_before
          && use_percent >= 99.99, "ingress at full rate, no word stopped by ing_fc",
          $sformatf("%0.2f percent of %0d words, %0d stopped, %0d waiting for a credit", use_percent,
                    sender.word_number - words_before, sender.stopped_words - stopped_before,
                    sender.credit_waits - waits_before));
  endtask

  // Random mix, use figures reported
  task automatic run_rate_mix();
    realtime start;
    longint  words_before;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    release_frames(frame_total);
    wait (sender.frames_sent >= 1);
    start        = $realtime;
    words_before = sender.word_number;
    while (sender.frames_sent < frame_total) begin
      #20000;
      note($sformatf("rate_mix: %0d of %0d frames in", sender.frames_sent, frame_total));
    end
    note($sformatf("rate_mix: ingress use %0.1f percent, egress use %0.1f percent over %0.1f us",
                   100.0 * sender.data_words / (sender.word_number - words_before + 1),
                   100.0 * receiver.data_words * WORD_NS / ($realtime - start),
                   ($realtime - start) / 1000.0));
  endtask

  // Largest header of the build, the reset value of HEADER_LIMIT
  localparam int HEADER_MAX = VARIANT == 0 ? 26 + 4 * MAX_DEPTH : 74 * MAX_DEPTH;

  // Write HEADER_LIMIT and wait until bit 31 reads 0
  // The poll gives up after 200 reads, about 100 us, where an idle engine
  // is found empty within a microsecond.
  task automatic set_header_limit(input logic [31:0] written, input string name);
    logic [31:0] value;
    bit          ok;
    int          expected;
    string       timeout;

    expected = int'(written[9:0]) > HEADER_MAX ? HEADER_MAX : int'(written[9:0]);
    reg_write(HEADER_LIMIT, written);
    reg_poll(HEADER_LIMIT, 32'h0, 32'h8000_0000, 200, ok, value);
    timeout = ok ? "" : ", bit 31 still set after 200 reads";
    check(ok && int'(value[9:0]) == expected && int'(value[25:16]) == expected, name,
          $sformatf("wrote %h, reads %h%s, %0d expected in 9:0 and 25:16", written, value, timeout,
                    expected));
  endtask

  // Back-to-back frames at the header limit of the loaded table
  // Frames before phase_a are measured. The limiting link is the one that
  // needs more words for them (specification D1 and D2), and both are judged
  // when they need the same. HEADER_LIMIT then goes back to the build's
  // largest header, and the tail frames spend the credits granted at the
  // lower charge, so that the ledger is checked at the build's charge.
  // The plan can give the sender's reaction at the pins, keep the reset
  // value of HEADER_LIMIT, ask for ingress in every word time, start from
  // the credits of an idle engine, or hold eg_fc for one word in every
  // hold_every words while the measured frames are sent.
  // Time of the last table write taken by the dispatcher
  realtime table_written_at = 0.0;

  always @(posedge core_clock)
    if (dut.u_core.u_dispatcher.table_written) table_written_at = $realtime;

  task automatic run_header_rate();
    longint      ingress_total, egress_total, spaced_words;
    longint      egress_before, data_before, words_before;
    longint      egress_mark, data_mark, words_mark;
    realtime     start, stop, mark, held, spacing;
    real         egress_use, ingress_use, latency, worst, ingress_target;
    int          frames_before, scanned, reaction, last_sof, first_measured, hold_every;
    real         egress_span;
    bit          egress_limits, ingress_limits, ok, kept;
    string       limiting;
    logic [31:0] value;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;

    // Set the sender's reaction, from the end of a credit pulse to the SOF at the pins
    // The sender's synchronizer and sampling phase add two words to its own delay.
    reaction = plan_value("sender_reaction");
    if (reaction > 0) begin
      sender.reaction       = reaction - 2;
      sender.reaction_worst = 0.0;
      sender.reaction_count = 0;
      note($sformatf("rate_header: sender set to react %0d words after a credit pulse ends at the pins",
                     reaction));
    end

    // Set the sender's stop distance, from the rise of a pause to its last word at the pins
    // The synchronizer, the sampling phase and the four samples that make a
    // pause add four words to its own delay.
    begin
      int stop_distance;

      stop_distance = plan_value("sender_stop");
      if (stop_distance >= 4) begin
        sender.stop_delay = stop_distance - 4;
        sender.stop_worst = 0;
        sender.stop_runs  = 0;
        if (plan_value("sender_restart") >= 2) sender.start_delay = plan_value("sender_restart") - 2;
        note($sformatf("rate_header: sender set to stop %0d words after a pause rises at the pins, and to resume %0d words after it ends",
                       stop_distance, sender.start_delay + 2));
      end else if (plan_value("hold_every") > 1) begin
        note($sformatf("rate_header: sender keeps its stop distance of %0d words after a pause rises at the pins, and resumes %0d words after it ends",
                       sender.stop_delay + 4, sender.start_delay + 2));
      end
    end

    // Set the limit, or check that the reset value is the table's largest header
    kept = plan_value("limit_kept") == 1;
    if (kept) begin
      reg_read(HEADER_LIMIT, value);
      check(!value[31] && int'(value[9:0]) == HEADER_MAX && int'(value[25:16]) == HEADER_MAX,
            "HEADER_LIMIT left at its reset value, the largest header of the table",
            $sformatf("reads %h, %0d expected in 9:0 and 25:16", value, HEADER_MAX));
    end else begin
      set_header_limit(32'(plan_value("header_limit")), "HEADER_LIMIT set to the largest header of the table");
    end

    // Find the limiting link of the measured frames
    // Under eg_fc holds of one word in every hold_every, each egress word
    // takes hold_every / (hold_every - 1) word times.
    ingress_total = 0;
    egress_total  = 0;
    for (int entry = 0; entry < expected_total; entry++)
      if (exp_index[entry] < phase_a) begin
        ingress_total += (frame_length[exp_index[entry]] + 13) / 6;
        egress_total  += (exp_length[entry] + 7) / 8;
      end
    hold_every  = plan_value("hold_every") > 1 ? plan_value("hold_every") : 0;
    egress_span = hold_every > 0 ? real'(egress_total) * hold_every / (hold_every - 1) : real'(egress_total);
    egress_limits  = egress_span >= real'(ingress_total);
    ingress_limits = real'(ingress_total) >= egress_span;
    limiting = egress_limits && ingress_limits ? "both links limit"
             : egress_limits ? "egress limits" : "ingress limits";
    note($sformatf("rate_header: %0d frames need %0d ingress and %0d egress words, %s, at most %0.2f Mpps",
                   phase_a, ingress_total, egress_total, limiting,
                   150.0 * phase_a / (egress_limits ? egress_span : real'(ingress_total))));
    if (hold_every > 0)
      note($sformatf("rate_header: eg_fc held one word in every %0d, egress takes %0.2f word times for a frame's %0.2f words",
                     hold_every, egress_span / phase_a, real'(egress_total) / phase_a));

    // Measure from the fourth frame out, or from the plan's first measured frame, to the end of
    // the limiting link's traffic
    first_measured = plan_value("measure_from") > 4 ? plan_value("measure_from") : 4;
    if (plan_value("shared_rows") >= 0)
      note($sformatf("rate_header: %0d length cache rows hold two or more of the heads",
                     plan_value("shared_rows")));

    // Start the traffic once the length cache has been cleared after the table load
    // For 512 core cycles after every table write frames are charged at the
    // limit (specification, D9), a transient of its own, which the rate of a
    // table already in place leaves out.
    wait (dut.u_core.u_dispatcher.cache_state == 2'd1);
    note($sformatf("rate_header: length cache on %0.2f us after the last table write, traffic starts",
                   ($realtime - table_written_at) / 1000.0));

    // Check that the sender holds the credits of an idle engine
    if (plan_value("credits_idle") == 1) begin
      settle_credits();
      check(sender.credits == IDLE_CREDITS, "sender holds the credits of an idle engine before the first frame",
            $sformatf("holds %0d, min(8, floor((%0d - %0d) / %0d) + 1) = %0d", sender.credits, BUDGET + 22,
                      UNLOADED, CHARGE, IDLE_CREDITS));
    end

    // Hold eg_fc while the measured frames are sent
    if (hold_every > 0) start_holds(hold_every);
    release_frames(phase_a);
    wait (receiver.frame_count >= first_measured);
    start         = $realtime;
    held          = receiver.fc_total();
    frames_before = receiver.frame_count;
    egress_before = receiver.data_words;
    data_before   = sender.data_words;
    words_before  = sender.word_number;
    mark          = start;
    egress_mark   = egress_before;
    data_mark     = data_before;
    words_mark    = words_before;
    scanned       = 0;
    worst         = 0.0;
    while (egress_limits ? receiver.frame_count < phase_a - 4 : sender.frames_sent < phase_a - 2) begin
      #5;

      // Track the worst latency so far, less any time eg_fc was held
      for (; scanned < receiver.frame_count && scanned < sender.frames_begun; scanned++) begin
        latency = receiver.frame_sof[scanned] - sender.sof_time[scanned]
                  - (receiver.frame_fc[scanned] - fc_at_sof[scanned]);
        if (latency > worst) worst = latency;
      end

      // Report each 20 us
      if ($realtime - mark >= 20000.0) begin
        note($sformatf("rate_header: %0d of %0d frames in, %0d out, last 20 us egress %0.2f percent, ingress %0.2f percent, worst latency %0.1f ns",
                       sender.frames_sent, phase_a, receiver.frame_count,
                       100.0 * (receiver.data_words - egress_mark) * WORD_NS / ($realtime - mark),
                       100.0 * (sender.data_words - data_mark) / (sender.word_number - words_mark + 1),
                       worst));
        mark        = $realtime;
        egress_mark = receiver.data_words;
        data_mark   = sender.data_words;
        words_mark  = sender.word_number;
      end
    end
    stop = $realtime;
    egress_use  = 100.0 * (receiver.data_words - egress_before) * WORD_NS
                  / ((stop - start) - (receiver.fc_total() - held));
    ingress_use = 100.0 * (sender.data_words - data_before) / (sender.word_number - words_before);
    if (hold_every > 0) stop_holds();
    note($sformatf("rate_header: egress use %0.2f percent, ingress use %0.2f percent over %0.2f us, %0.2f Mpps out, worst latency %0.1f ns",
                   egress_use, ingress_use, (stop - start) / 1000.0,
                   1000.0 * (receiver.frame_count - frames_before) / (stop - start), worst));

    // Report the spacing of the egress SOFs over the same frames
    last_sof     = receiver.frame_count - 1;
    spaced_words = 0;
    for (int rx = frames_before; rx < last_sof; rx++) spaced_words += (receiver.frame_length[rx] + 7) / 8;
    spacing = receiver.frame_sof[last_sof] - receiver.frame_sof[frames_before]
              - (receiver.frame_fc[last_sof] - receiver.frame_fc[frames_before]);
    if (last_sof > frames_before)
      note($sformatf("rate_header: egress SOFs %0d to %0d, %0.2f word times apart for %0.2f words a frame, %0.2f percent of egress word times, %0.2f Mpps",
                     frames_before, last_sof, spacing / WORD_NS / (last_sof - frames_before),
                     real'(spaced_words) / (last_sof - frames_before),
                     100.0 * spaced_words * WORD_NS / spacing,
                     1000.0 * (last_sof - frames_before) / spacing));

    if (reaction > 0)
      note($sformatf("rate_header: sender reaction at the pins %0.1f words at worst over %0d frames begun on a fresh credit",
                     sender.reaction_worst, sender.reaction_count));

    if (egress_limits)
      check(egress_use >= 99.0, "egress, the limiting link, carries a frame in 99 percent of its word times",
            $sformatf("%0.2f percent", egress_use));
    ingress_target = plan_value("ingress_full") == 1 ? 99.99 : 99.0;
    if (ingress_limits)
      check(ingress_use >= ingress_target,
            $sformatf("ingress, the limiting link, carries a frame in %0.2f percent of its word times",
                      ingress_target),
            $sformatf("%0.2f percent", ingress_use));

    // Restore the sender and the build's limit once the measured frames have left
    drain(200000.0, ok);
    sender.reaction = sender.REACTION;

    // Report the stop distance that the sender showed, then restore it
    if (plan_value("hold_every") > 1)
      note($sformatf("rate_header: sender stop distance at the pins %0d words at worst over %0d pauses, %0d of them stopping a frame",
                     sender.stop_worst, sender.stop_runs, sender.stops_in_frame));
    // A run in which no pause rose can only show the setting
    if (plan_value("sender_stop") >= 4) begin
      check(sender.stop_runs > 0 ? sender.stop_worst <= plan_value("sender_stop")
                                 : sender.stop_delay == plan_value("sender_stop") - 4,
            "sender stops within its set distance",
            sender.stop_runs > 0
              ? $sformatf("%0d words at worst over %0d pauses, set to %0d", sender.stop_worst, sender.stop_runs,
                          plan_value("sender_stop"))
              : $sformatf("no pause rose to measure it, sender set to stop %0d words after a pause rises",
                          sender.stop_delay + 4));
      sender.stop_delay  = sender.STOP_DELAY;
      sender.start_delay = sender.START_DELAY;
    end
    if (!kept) set_header_limit(32'(HEADER_MAX), "HEADER_LIMIT back to the build's largest header");
    release_frames(frame_total);
  endtask

  // HEADER_LIMIT fields and the header-over-limit event
  task automatic run_header_limit();
    logic [31:0] value;
    bit          ok, whole;
    int          limit, long_head, over;

    receiver.stall_percent = 0;

    // Reset value
    reg_poll(HEADER_LIMIT, 32'h0, 32'h8000_0000, 200, ok, value);
    check(ok && int'(value[9:0]) == HEADER_MAX && int'(value[25:16]) == HEADER_MAX, "HEADER_LIMIT reset value",
          $sformatf("reads %h, %0d expected in 9:0 and 25:16", value, HEADER_MAX));

    // Clamp a value above the build's largest header, ignoring bits outside 9:0
    set_header_limit(32'hFFFF_FFFF, "HEADER_LIMIT clamped to the build's largest header");

    // Set a limit that only the short chain meets
    limit = plan_value("limit_below");
    set_header_limit(32'hFFFF_FC00 | 32'(limit), "HEADER_LIMIT set below the long chain");

    // Send frames within the limit
    reg_write(EVENTS, 32'h0000_001F);
    receiver.stall_percent = 20;
    release_frames(phase_a);
    drain(200000.0, ok);
    reg_read(EVENTS, value);
    check(ok && !value[4], "no header-over-limit event while every header is within the limit",
          $sformatf("%0d frames, EVENTS %h", phase_a, value));

    // Send frames of the long chain one at a time
    // A header over the limit voids the latency bound of the frames behind
    // it, so each frame leaves before the next one starts.
    long_head = plan_value("long_head");
    over      = 0;
    for (int index = phase_a; index < phase_b; index++) begin
      release_frames(index + 1);
      drain(100000.0, ok);
      if (frame_head[index] == long_head) over++;
    end
    reg_read(EVENTS, value);
    check(over > 0 && value[4], "EVENTS bit 4 set by a header over the limit",
          $sformatf("%0d frames over the limit of %0d bytes, EVENTS %h", over, limit, value));
    whole = receiver.frame_count >= phase_b;
    for (int index = phase_a; index < phase_b && whole; index++)
      if (frame_head[index] == long_head)
        whole = !receiver.frame_aborted[index] && receiver.frame_length[index] == exp_length[index];
    check(whole, "frames over the limit sent whole",
          $sformatf("%0d frames received, %0d expected", receiver.frame_count, phase_b));

    // Clear the event
    reg_write(EVENTS, 32'h0000_0010);
    reg_read(EVENTS, value);
    check(!value[4], "EVENTS bit 4 cleared by writing 1", $sformatf("EVENTS %h", value));

    // Raise the limit while eg_fc holds egress. The raise recalls the
    // credits granted at the lower limit, which may take until eg_fc falls.
    receiver.stall_percent = 0;
    receiver.stall_force   = 1'b1;
    #2000;
    reg_write(HEADER_LIMIT, 32'(HEADER_MAX));
    #2000;
    receiver.stall_force = 1'b0;
    begin
      realtime released, when;
      released = $realtime;
      poll_limit(20000.0, ok, value, when);
      check(ok && int'(value[25:16]) == HEADER_MAX, "HEADER_LIMIT raised under eg_fc in effect within 20 us of its fall",
            $sformatf("reads %h %0.2f us after eg_fc fell", value, (when - released) / 1000.0));
    end

    receiver.stall_percent = 20;
    release_frames(frame_total);
  endtask

  // Limit in effect in the dispatcher, and the time it last changed
  wire [9:0] limit_now = dut.u_core.u_dispatcher.limit_in_effect;
  realtime   limit_changed = 0.0;
  logic [9:0] limit_last   = '0;

  always @(posedge core_clock) begin
    if (limit_now != limit_last) limit_changed = $realtime;
    limit_last = limit_now;
  end

  // Compare the dispatcher's limit and the sender's idle credits with a limit
  task automatic check_limit_held(input int limit, input string name);
    int charge, expected;

    settle_credits();
    charge   = (limit + 7) / 8 + 1;
    expected = FREE / charge + 1 < 8 ? FREE / charge + 1 : 8;
    check(int'(limit_now) == limit, {name, ": limit in effect in the dispatcher"},
          $sformatf("%0d, %0d expected", limit_now, limit));
    check(sender.credits == expected, {name, ": idle credits at the limit in effect"},
          $sformatf("sender holds %0d, min(8, floor((%0d - %0d) / %0d) + 1) = %0d", sender.credits, BUDGET + 22,
                    UNLOADED, charge, expected));
  endtask

  // Read HEADER_LIMIT once, which must show bit 31 or the limit really in effect
  task automatic check_limit_read(input string name);
    logic [31:0] value;

    reg_read(HEADER_LIMIT, value);
    check(value[31] || (value[25:16] == value[9:0] && value[25:16] == limit_now),
          {name, ": HEADER_LIMIT reads pending or the limit in effect"},
          $sformatf("reads %h, %0d in effect in the dispatcher", value, limit_now));
  endtask

  // Poll HEADER_LIMIT until bit 31 reads 0 or the time is up
  task automatic poll_limit(input realtime timeout_ns, output bit ok, output logic [31:0] value,
                            output realtime when);
    realtime start;

    start = $realtime;
    ok    = 1'b0;
    do begin
      reg_read(HEADER_LIMIT, value);
      when = $realtime;
      ok   = !value[31];
    end while (!ok && $realtime - start < timeout_ns);
  endtask

  // Latency of frames first to last - 1, which leave egress in order
  task automatic check_frame_latency(input int first, input int last, input string name);
    real latency, worst;
    int  over, worst_index;

    worst       = 0.0;
    worst_index = -1;
    over        = 0;
    for (int index = first; index < last && index < receiver.frame_count; index++) begin
      latency = receiver.frame_sof[index] - sender.sof_time[index]
                - (receiver.frame_fc[index] - fc_at_sof[index]);
      if (latency > worst) begin
        worst       = latency;
        worst_index = index;
      end
      if (latency >= LATENCY_LIMIT_NS) over++;
    end
    check(receiver.frame_count >= last && over == 0, {name, ": latency under 2 us"},
          $sformatf("frames %0d to %0d, %0d out, worst %0.1f ns (frame %0d), %0d over", first,
                    last - 1, receiver.frame_count, worst, worst_index, over));
  endtask

  // Change HEADER_LIMIT across a core reset, under traffic and with a correction
  // The largest chains stay loaded but carry frames only while their header
  // is within the limit that should be in effect.
  task automatic run_header_limit_change();
    logic [31:0] value;
    bit          ok;
    int          small_limit, out_before, sent, phase_c;
    realtime     written, when;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    small_limit = plan_value("limit_small");
    phase_c     = plan_value("phase_c");

    // Raise written while the core is in reset
    set_header_limit(32'(small_limit), "HEADER_LIMIT set to the small chains before the core reset");
    check_limit_held(small_limit, "before the core reset");
    reg_write(CONTROL, 32'h0000_0001);
    wait (core_reset);
    #1000;
    reg_write(HEADER_LIMIT, 32'h0000_03FF);
    reg_write(CONTROL, 32'h0000_0000);
    wait (!core_reset);
    written = $realtime;
    poll_limit(100000.0, ok, value, when);
    check(ok && int'(value[9:0]) == HEADER_MAX && int'(value[25:16]) == HEADER_MAX,
          "raise written during the core reset: HEADER_LIMIT settles at the raise",
          $sformatf("reads %h %0.2f us after the reset ended, %0d expected", value,
                    (when - written) / 1000.0, HEADER_MAX));
    check_limit_held(HEADER_MAX, "after the core reset");
    check_limit_read("after the core reset");
    release_frames(phase_a);
    drain(100000.0, ok);
    check_frame_latency(0, phase_a, "largest chains after the core reset");

    // Raise written just before a core reset
    // A CONTROL write cannot follow a QSPI write by less than about 500 ns,
    // so the core reset is raised with a force on the soft-reset level.
    for (int step = 0; step < 5; step++) begin
      realtime offset;
      string   name;

      offset = 20.0 + 40.0 * step;
      name   = $sformatf("raise %0.0f ns before the core reset", offset);
      set_header_limit(32'(small_limit), $sformatf("HEADER_LIMIT set to the small chains, trial %0d", step));
      reg_write(HEADER_LIMIT, 32'h0000_03FF);
      wait_until(host.last_edge + offset);
      force dut.u_shell.soft_reset = 4'b0001;
      #2000;

      // Write CONTROL after the release, because the register keeps the forced level until written
      release dut.u_shell.soft_reset;
      reg_write(CONTROL, 32'h0000_0000);
      wait (!core_reset);
      poll_limit(100000.0, ok, value, when);
      check(ok && int'(value[9:0]) == HEADER_MAX && int'(value[25:16]) == HEADER_MAX,
            {name, ": HEADER_LIMIT settles at the raise"}, $sformatf("reads %h", value));
      check_limit_held(HEADER_MAX, name);
      check_limit_read(name);
    end

    // Raise queued behind a pending value when the core reset comes
    set_header_limit(32'(small_limit), "HEADER_LIMIT set to the small chains before the queued raise");
    receiver.stall_force = 1'b1;
    #2000;
    reg_write(HEADER_LIMIT, 32'((small_limit + HEADER_MAX) / 2));
    reg_write(HEADER_LIMIT, 32'(HEADER_MAX));
    reg_write(CONTROL, 32'h0000_0001);
    wait (core_reset);
    receiver.stall_force = 1'b0;
    #1000;
    reg_write(CONTROL, 32'h0000_0000);
    wait (!core_reset);
    poll_limit(100000.0, ok, value, when);
    check(ok && int'(value[9:0]) == HEADER_MAX && int'(value[25:16]) == HEADER_MAX,
          "raise queued at the core reset: HEADER_LIMIT settles at the raise", $sformatf("reads %h", value));
    check_limit_held(HEADER_MAX, "raise queued at the core reset");
    check_limit_read("raise queued at the core reset");

    // Raise under back-to-back small frames
    set_header_limit(32'(small_limit), "HEADER_LIMIT lowered to the small chains");
    check_limit_held(small_limit, "before the raise under traffic");
    release_frames(phase_b);
    wait (receiver.frame_count >= phase_a + 40);
    reg_write(HEADER_LIMIT, 32'(HEADER_MAX));
    written = $realtime;
    sent    = sender.frames_sent;
    poll_limit(2000.0, ok, value, when);
    check(ok && int'(value[9:0]) == HEADER_MAX && int'(value[25:16]) == HEADER_MAX,
          "raise under back-to-back traffic in effect within 2 us",
          $sformatf("reads %h %0.2f us after the write, dispatcher %s, frames %0d to %0d sent meanwhile",
                    value, (when - written) / 1000.0,
                    limit_changed > written ? $sformatf("changed %0.2f us after it", (limit_changed - written) / 1000.0)
                                            : "unchanged",
                    sent, sender.frames_sent));
    out_before = receiver.frame_count;
    #10000;
    check(receiver.frame_count > out_before, "traffic continues after the raise",
          $sformatf("%0d frames out in the next 10 us, %0d of %0d sent", receiver.frame_count - out_before,
                    sender.frames_sent, phase_b));
    drain(400000.0, ok);
    check_frame_latency(phase_a, phase_b, "small chains across the raise");
    check_limit_held(HEADER_MAX, "after the raise under traffic");
    check_limit_read("after the raise under traffic");

    // Mistaken lower write corrected while eg_fc is asserted. The lower
    // value takes effect within a few core cycles and its grants wait in
    // the credit driver, so the correction recalls them once eg_fc falls.
    receiver.stall_force = 1'b1;
    #2000;
    reg_write(HEADER_LIMIT, 32'(small_limit));
    reg_write(HEADER_LIMIT, 32'(HEADER_MAX));
    #2000;
    receiver.stall_force = 1'b0;
    written = $realtime;
    poll_limit(20000.0, ok, value, when);
    check(ok && int'(value[9:0]) == HEADER_MAX && int'(value[25:16]) == HEADER_MAX,
          "corrected write: HEADER_LIMIT settles at the correction within 20 us of the fall of eg_fc",
          $sformatf("reads %h %0.2f us after eg_fc fell", value, (when - written) / 1000.0));
    check_limit_held(HEADER_MAX, "after the corrected write");
    check_limit_read("after the corrected write");
    release_frames(phase_c);
    drain(100000.0, ok);
    check_frame_latency(phase_b, phase_c, "largest chains after the corrected write");

    // Raise on an idle engine, following the written procedure
    // The credits granted at the lower limit stay with the sender, charged
    // afresh at the raise, which can put the count above L.
    set_header_limit(32'(small_limit), "HEADER_LIMIT lowered to the small chains on an idle engine");
    check_limit_held(small_limit, "before the raise on an idle engine");
    set_header_limit(32'(HEADER_MAX), "HEADER_LIMIT raised on an idle engine");
    check_limit_held(HEADER_MAX, "after the raise on an idle engine");
    release_frames(frame_total);
    drain(100000.0, ok);
    check_frame_latency(phase_c, frame_total, "largest chains after the raise on an idle engine");
  endtask

  // Ingress use of long frames back to back
  task automatic run_burst_long();
    longint  words_before, stopped_before;
    realtime start, stop;
    real     use_percent;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    release_frames(frame_total);
    wait (sender.frames_sent >= 2);
    words_before   = sender.data_words;
    stopped_before = sender.stopped_words;
    start = $realtime;
    wait (sender.frames_sent >= frame_total - 2);
    stop = $realtime;
    use_percent = 100.0 * (sender.data_words - words_before) * WORD_NS / (stop - start);
    note($sformatf("burst: ingress use %0.1f percent over %0.2f us, %0d words stopped by ing_fc",
                   use_percent, (stop - start) / 1000.0, sender.stopped_words - stopped_before));
    if (VARIANT == 0)
      check(use_percent > 99.0, "ingress at full rate with long frames",
            $sformatf("%0.1f percent", use_percent));
    else
      check(use_percent > 0.0, "ingress use measured", $sformatf("%0.1f percent", use_percent));
  endtask

  // Hold eg_fc in the middle of a 9,216-byte frame, then release it
  task automatic run_burst_stall();
    int big;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    big = plan_value("stall_frame");
    release_frames(frame_total);
    wait (receiver.frame_count == big && receiver.in_frame && receiver.open_bytes > 4000);
    quiet = 1'b0;
    receiver.stall_force = 1'b1;
    #5000;
    receiver.stall_force = 1'b0;
    note($sformatf("eg_fc held for 5 us inside frame %0d", big));
  endtask

  // Lose every pulse of a full set of idle credits
  task automatic run_credit_lost();
    int      lose;
    realtime start;

    receiver.stall_percent = 0;
    run_phase_a();
    #3000;
    lose = plan_value("lose_pulses");
    check(sender.credits == lose, "idle credits held by the sender",
          $sformatf("%0d held, %0d expected", sender.credits, lose));
    sender.lose_pulses = lose;
    release_frames(frame_total);
    start = $realtime;
    while (sender.lose_pulses > 0 && $realtime - start < 100000.0) #50;
    check(sender.lose_pulses == 0, "pulses lost by the sender",
          $sformatf("%0d of %0d lost after %0.2f us", sender.credits_lost, lose,
                    ($realtime - start) / 1000.0));
    lose = sender.credits_seen;
    while (sender.credits_seen == lose && $realtime - start < 100000.0) #5;
    note($sformatf("credit_lost: first pulse received %0.2f us after the losses began",
                   ($realtime - start) / 1000.0));
  endtask

  // Invent credits, then send an egress-bound burst
  task automatic run_credit_invented();
    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    run_phase_a();
    #3000;
    note($sformatf("credit_invented: sender holds %0d credits, inventing %0d",
                   sender.credits, plan_value("invent_pulses")));
    sender.invent_pulses = plan_value("invent_pulses");
    release_frames(frame_total);
  endtask

  // Begin a frame late in the stop distance of a withdraw
  // The withdraw is the recall of a HEADER_LIMIT raise, one byte above a
  // limit that charges the same Q, so that no chain's header is over either.
  task automatic run_credit_withdraw();
    realtime rise;
    int      late;

    receiver.stall_percent = 0;
    run_phase_a();
    #3000;
    set_header_limit(32'(HEADER_MAX - 1), "credit_withdraw: HEADER_LIMIT lowered by one byte");
    note($sformatf("credit_withdraw: sender holds %0d credits", sender.credits));
    sender.late_starts = 1;
    reg_write(HEADER_LIMIT, 32'(HEADER_MAX));
    wait (ing_fc);
    rise = $realtime;
    release_frames(phase_b);
    #3000;
    late = -1;
    for (int index = phase_a; index < sender.frames_begun; index++)
      if (sender.started_late[index]) late = index;
    check(late >= 0 && sender.withdraws > 0, "frame begun on an old credit during a withdraw",
          late < 0 ? "no late start" :
          $sformatf("ingress frame %0d, SOF %0.1f words after ing_fc rose, %0d withdraws read",
                    late, (sender.sof_time[late] - rise) / WORD_NS, sender.withdraws));
    release_frames(frame_total);
  endtask

  // Hold eg_fc for 20 us inside each of the first three 9,216-byte frames
  task automatic run_stall_long();
    int holds;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    release_frames(frame_total);
    holds = 0;
    for (int index = 0; index < frame_total && holds < 3; index++) begin
      if (frame_length[index] < 9216) continue;
      while (!(sender.frames_begun == index + 1 && sender.in_frame) && sender.frames_begun <= index) #20;
      #(1500.0 + 900.0 * holds);
      quiet = 1'b0;
      note($sformatf("stall_long: eg_fc held inside ingress frame %0d, %0d credits outstanding, sender holds %0d, horizon %0d thirds",
                     index, dut.u_core.u_dispatcher.outstanding, sender.credits, dut.u_core.horizon));
      receiver.stall_force = 1'b1;
      #20000;
      note($sformatf("stall_long: releasing eg_fc, ingress FIFO %0d entries (%0d at most), lane FIFOs %0d and %0d",
                     dut.u_shell.ingress_used, fifo_level_peak, dut.u_shell.lane_used[0], dut.u_shell.lane_used[1]));
      receiver.stall_force = 1'b0;
      holds++;
    end

    // Judge the FIFO level again once the backlog of the holds has gone
    wait (dut.u_shell.ingress_used == 0 && dut.u_shell.lane_used[0] == 0 && dut.u_shell.lane_used[1] == 0);
    quiet = 1'b1;
    check(holds == 3, "eg_fc held inside three 9,216-byte frames", $sformatf("%0d holds", holds));
  endtask

  // eg_fc hold train over a long frame
  // Each hold is shorter than the 32 words that make a pause a withdraw, so
  // the sender keeps the credits it held before the train. The ingress words
  // that reach the pins while eg_fc is high arrive in excluded time.
  bit      train_on = 1'b0;
  int      train_holds = 0, train_runs = 0, train_pulses = 0;
  int      train_run_shortest = 0, train_run_longest = 0;
  longint  train_words_held = 0, train_words_at_rise = 0;
  realtime train_ing_rise = 0.0;

  always @(posedge eg_fc)
    if (train_on) begin
      train_holds++;
      train_words_at_rise = sender.data_words;
    end

  always @(negedge eg_fc)
    if (train_on) train_words_held += sender.data_words - train_words_at_rise;

  always @(posedge ing_fc) train_ing_rise = $realtime;

  always @(negedge ing_fc)
    if (train_on) begin
      int words;

      words = int'(($realtime - train_ing_rise) / WORD_NS);
      if (words <= 3) begin
        train_pulses++;
      end else begin
        if (train_runs == 0 || words < train_run_shortest) train_run_shortest = words;
        if (words > train_run_longest) train_run_longest = words;
        train_runs++;
      end
    end

  task automatic run_eg_fc_train();
    logic [31:0] value;
    bit          ok;
    int          phase, frame_b, over, withdraws_before, stops_before, held_at_release;
    realtime     start, stop, released, first_sof, last_out;
    real         latency, worst;
    string       figures;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    phase   = plan_value("phase_a");
    frame_b = plan_value("train_frame");

    // Set the sender's restart after a pause, from the end of the run at the pins
    // The sender's synchronizer and sampling phase add two words to its own delay.
    if (plan_value("sender_restart") > 0) begin
      sender.start_delay = plan_value("sender_restart") - 2;
      note($sformatf("%s: sender set to restart %0d words after a pause ends at the pins",
                     scenario, plan_value("sender_restart")));
    end

    // Start from an idle engine at the reset limit, the sender holding its idle credits
    reg_read(HEADER_LIMIT, value);
    check(!value[31] && int'(value[9:0]) == HEADER_MAX && int'(value[25:16]) == HEADER_MAX,
          {scenario, ": HEADER_LIMIT at its reset value"},
          $sformatf("reads %h, %0d expected in 9:0 and 25:16", value, HEADER_MAX));
    settle_credits();
    check(sender.credits == IDLE_CREDITS && sender.credits > frame_b,
          {scenario, ": sender holds the credits of an idle engine"},
          $sformatf("holds %0d, %0d expected", sender.credits, IDLE_CREDITS));

    // Send A and the frames behind it on the credits held
    held_at_release  = sender.credits;
    withdraws_before = sender.withdraws;
    stops_before     = sender.stop_runs;
    release_frames(phase);
    wait (sender.frames_begun >= 1);
    wait_until(sender.sof_time[0] + plan_value("train_delay_ns"));

    // Run the train until shortly after B's SOF, or for its longest time
    train_on = 1'b1;
    receiver.pattern_low  = plan_value("train_low");
    receiver.pattern_high = plan_value("train_high");
    wait (eg_fc);
    start = $realtime;
    while (!(sender.frames_begun > frame_b && $realtime >= sender.sof_time[frame_b] + plan_value("train_after_ns"))
           && $realtime - start < plan_value("train_longest_ns")) #5;
    receiver.pattern_high = 0;
    wait (!eg_fc);
    #1;
    stop     = eg_fc_fall;
    train_on = 1'b0;
    note($sformatf("%s: %0d holds of %0d words with %0d-word gaps over %0.2f us, from %0.2f us after A's SOF",
                   scenario, train_holds, plan_value("train_high"), plan_value("train_low"), (stop - start) / 1000.0,
                   (start - sender.sof_time[0]) / 1000.0));
    if (sender.frames_begun > frame_b)
      note($sformatf("%s: B's SOF %0.2f us after the train began, %0.2f us before it ended, %0d frames begun by then",
                     scenario, (sender.sof_time[frame_b] - start) / 1000.0, (stop - sender.sof_time[frame_b]) / 1000.0,
                     sender.frames_begun));
    else
      note({scenario, ": B not yet begun when the train ended"});
    // B either begins under the train, or the engine holds every credit back
    // while it lasts, which its deficit of payload that met eg_fc does
    if (plan_value("train_covers_b") == 1)
      check((sender.frames_begun > frame_b && sender.sof_time[frame_b] < stop) || train_pulses == 0,
            {scenario, ": B begun under the train, or no credit pulse while it lasted"},
            sender.frames_begun > frame_b ? $sformatf("B's SOF %0.2f us after the train began, which ran %0.2f us, %0d credit pulses",
                                                      (sender.sof_time[frame_b] - start) / 1000.0, (stop - start) / 1000.0,
                                                      train_pulses)
                                          : $sformatf("B not begun, the train ran %0.2f us, %0d credit pulses",
                                                      (stop - start) / 1000.0, train_pulses));
    note($sformatf("%s: ing_fc during the train: %0d runs of %0d to %0d words, %0d credit pulses, %0d withdraws read by the sender",
                   scenario, train_runs, train_run_shortest, train_run_longest, train_pulses, sender.withdraws - withdraws_before));
    note($sformatf("%s: %0d ingress frame words reached the pins while eg_fc was high, sender held %0d credits at A's release and %0d at the end",
                   scenario, train_words_held, held_at_release, sender.credits));
    note($sformatf("%s: sender reaction %0.1f words at worst over %0d frames begun on a fresh credit",
                   scenario, sender.reaction_worst, sender.reaction_count));
    check(sender.stop_worst <= 24 && sender.stop_runs > stops_before && sender.restart_worst <= 24.0,
          {scenario, ": sender stop distance and restart within 24 words"},
          $sformatf("stop %0d words at worst over %0d runs, restart %0.1f words at worst over %0d",
                    sender.stop_worst, sender.stop_runs - stops_before, sender.restart_worst,
                    sender.restart_count));

    // Judge every frame sent before and under the train
    drain(100000.0, ok);
    worst   = 0.0;
    over    = 0;
    figures = "";
    for (int index = 0; index < phase; index++) begin
      if (index >= receiver.frame_count) begin
        over++;
        figures = {figures, index ? ", " : "", $sformatf("%c not out", 8'd65 + 8'(index))};
        continue;
      end
      latency = receiver.frame_sof[index] - sender.sof_time[index]
                - (receiver.frame_fc[index] - fc_at_sof[index]);
      if (latency > worst) worst = latency;
      if (latency >= LATENCY_LIMIT_NS) over++;
      figures = {figures, index ? ", " : "", $sformatf("%c %0.1f ns", 8'd65 + 8'(index), latency)};
    end
    check(ok && over == 0, {scenario, ": frames sent before and under the train under 2 us less eg_fc time"},
          $sformatf("%s, worst %0.1f ns, %0d over", figures, worst, over));

    // Send the rest on new credits
    released = $realtime;
    release_frames(frame_total);
    while (receiver.frame_count < expected_total && $realtime - released < 50000.0) #100;
    first_sof = sender.frames_begun > phase ? sender.sof_time[phase] - released : -1.0;
    last_out  = receiver.frame_count >= expected_total ? receiver.frame_sof[expected_total - 1] - released : -1.0;
    check(last_out >= 0.0, {scenario, ": engine admits frames again after the train"},
          $sformatf("%0d of %0d out within 50 us of the release, first SOF %s, last egress SOF %s",
                    receiver.frame_count - phase, expected_total - phase,
                    first_sof < 0.0 ? "none" : $sformatf("%0.2f us after it", first_sof / 1000.0),
                    last_out < 0.0 ? "not reached" : $sformatf("%0.2f us after it", last_out / 1000.0)));
  endtask

  // One-word eg_fc holds against the core clock
  // Both clocks come from the reference, 3 core cycles to 5 words, so in the
  // device holds a multiple of five words apart keep their phase to the core
  // edges. The clock models drift by a few picoseconds a cycle from rounding,
  // so a hold that would lose its phase waits for the next word.
  int      short_every = 0;
  bit      short_on_edge = 1'b0;
  bit      short_anywhere = 1'b0;
  bit      short_open = 1'b0;
  bit      short_seen = 1'b0;
  int      short_words = 0;
  int      short_holds = 0, short_unseen = 0, short_late = 0;
  realtime short_core_edge = 0.0, short_core_period = CORE_NS;
  realtime short_word_edge = 0.0, short_word_period = WORD_NS;

  always @(posedge core_clock) begin
    if ($realtime - short_core_edge < 2.0 * CORE_NS) short_core_period = $realtime - short_core_edge;
    short_core_edge = $realtime;
    if (short_open) short_seen = 1'b1;
  end

  // Drive eg_fc 0.5 ns after an egress edge, so link_tx takes each hold on one edge
  always @(posedge dut.u_shell.clk_egress)
    if (short_every > 0 || short_open) begin
      realtime next_core;
      bit      placed;

      if ($realtime - short_word_edge < 2.0 * WORD_NS) short_word_period = $realtime - short_word_edge;
      short_word_edge = $realtime;
      #0.5;

      // End the hold after one word
      if (short_open) begin
        receiver.fc_closed = receiver.fc_closed + ($realtime - receiver.fc_rise);
        receiver.eg_fc     = 1'b0;
        short_open         = 1'b0;
        if (!short_seen) short_unseen++;
      end

      // Start the next one where it keeps its phase
      next_core = short_core_edge + short_core_period;
      if (short_anywhere)
        placed = 1'b1;
      else if (short_on_edge)
        placed = next_core > $realtime + 0.5 && next_core < $realtime + short_word_period - 0.5;
      else
        placed = next_core > $realtime + short_word_period + 0.5 && $realtime - short_core_edge > 0.5;
      short_words++;
      if (short_every > 0 && short_words >= short_every) begin
        if (!placed) begin
          short_late++;
        end else begin
          short_words            = 0;
          short_seen             = 1'b0;
          short_open             = 1'b1;
          receiver.eg_fc         = 1'b1;
          receiver.fc_rise       = $realtime;
          receiver.words_in_stop = 0;
          short_holds++;
        end
      end
    end

  // Send frames first to last - 1 under the holds
  task automatic eg_fc_short_part(input int first, input int last, input bit on_edge);
    int      holds, unseen, late;
    longint  words;
    realtime start, held;
    real     use_percent;
    string   place;

    place  = on_edge ? "over a core edge" : "between core edges";
    holds  = short_holds;
    unseen = short_unseen;
    late   = short_late;
    words  = receiver.data_words;
    held   = receiver.fc_total();
    start  = $realtime;
    note($sformatf("%s: frames %0d to %0d, eg_fc high one word in every %0d or more, %s",
                   scenario, first, last - 1, plan_value("hold_every"), place));
    short_on_edge = on_edge;
    short_words   = 0;
    short_every   = plan_value("hold_every");
    release_frames(last);
    while (receiver.frame_count < last && $realtime - start < 1.0e6) #100;
    short_every = 0;
    wait (!short_open);

    holds  = short_holds - holds;
    unseen = short_unseen - unseen;
    late   = short_late - late;
    held   = receiver.fc_total() - held;
    use_percent = 100.0 * (receiver.data_words - words) * WORD_NS / ($realtime - start - held);
    note($sformatf("%s: %0d holds over %0.2f us, eg_fc high %0.2f us in all, %0d frames out, egress use %0.1f percent outside the holds",
                   scenario, holds, ($realtime - start) / 1000.0, held / 1000.0, receiver.frame_count - first,
                   use_percent));
    check(holds > 0 && unseen == (on_edge ? 0 : holds), {scenario, ": holds placed ", place},
          $sformatf("%0d of %0d holds met no core edge, %0d waited a word to keep their phase",
                    unseen, holds, late));
    check_frame_latency(first, last, {scenario, ", holds ", place});
  endtask

  // One-word holds in a rate run, one in every `every` words at any phase
  // The first comes at a random word of its period. Holds a multiple of
  // five words apart keep the phase of the first to the core clock.
  int      rate_holds_before, rate_unseen_before;
  realtime rate_held_before, rate_holds_start;

  task automatic start_holds(input int every);
    rate_holds_before  = short_holds;
    rate_unseen_before = short_unseen;
    rate_held_before   = receiver.fc_total();
    rate_holds_start   = $realtime;
    short_anywhere     = 1'b1;
    short_words        = $urandom_range(every - 1);
    short_every        = every;
  endtask

  task automatic stop_holds();
    int holds;

    short_every = 0;
    wait (!short_open);
    short_anywhere = 1'b0;
    holds = short_holds - rate_holds_before;
    note($sformatf("%s: %0d holds of one word over %0.2f us, eg_fc high %0.2f us in all, %0d of the holds met no core edge",
                   scenario, holds, ($realtime - rate_holds_start) / 1000.0,
                   (receiver.fc_total() - rate_held_before) / 1000.0, short_unseen - rate_unseen_before));
    check(holds > 0, {scenario, ": eg_fc holds made while the measured frames were sent"},
          $sformatf("%0d holds, one in every %0d words", holds, plan_value("hold_every")));
  endtask

  // One-word eg_fc holds at the admission bound
  // A hold that falls between two core edges stops egress for a word that no
  // core edge samples. The second part places every hold over a core edge,
  // which tells the phase apart from the holds themselves.
  task automatic run_eg_fc_short();
    int phase;
    bit ok;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    phase = plan_value("phase_a");
    settle_credits();

    eg_fc_short_part(0, phase, 1'b0);

    // Let egress run dry before the second part
    drain(100000.0, ok);
    check(ok, {scenario, ": first part drained"},
          $sformatf("%0d of %0d frames out", receiver.frame_count, phase));
    settle_credits();
    eg_fc_short_part(phase, frame_total, 1'b1);
  endtask

  // Egress reset with egress stopped in mid-frame and both lanes loaded
  task automatic run_reset_egress_loaded();
    logic [31:0] value;
    bit          ok;

    receiver.stall_percent = 0;
    quiet = 1'b0;
    release_frames(phase_b);

    // Stop egress inside a long frame, then let the frames behind it fill both lanes
    // eg_fc pauses the sender, so only frames begun before it rises arrive.
    for (int wait_ns = 0; wait_ns < 20000; wait_ns += 5) begin
      if (receiver.in_frame && receiver.open_bytes >= 64 && receiver.frame_count >= 2
          && frame_length[receiver.frame_count] >= 300 && sender.frames_begun >= receiver.frame_count + 2)
        break;
      #5;
    end
    receiver.stall_force = 1'b1;
    for (int wait_ns = 0; wait_ns < 5000 && (dut.u_shell.lane_used[0] == 0 || dut.u_shell.lane_used[1] == 0);
         wait_ns += 5) #5;
    #200;
    note($sformatf("reset_egress_loaded: egress in frame %0d (%0d), %0d frames begun, lane FIFOs %0d and %0d entries, order FIFO %0d",
                   receiver.frame_count, receiver.in_frame, sender.frames_begun, dut.u_shell.lane_used[0],
                   dut.u_shell.lane_used[1], dut.u_shell.order_used));
    check(receiver.in_frame && dut.u_shell.lane_used[0] != 0 && dut.u_shell.lane_used[1] != 0,
          "egress stopped in mid-frame with both lanes loaded",
          $sformatf("lane FIFOs %0d and %0d", dut.u_shell.lane_used[0], dut.u_shell.lane_used[1]));

    sender.release_limit = sender.frames_begun;
    reg_write(CONTROL, 32'h0000_0002);
    wait (egress_reset);
    #2000;
    reg_write(CONTROL, 32'h0000_0000);
    wait (!egress_reset);
    receiver.stall_force = 1'b0;
    mark_uncertain($realtime);

    // Check the horizon once the frames begun before the reset have left
    drain(100000.0, ok);
    if (ok) wait_horizon(20000.0, ok);
    check(ok, "admission horizon runs out after the egress reset",
          $sformatf("horizon %0d thirds of a word", dut.u_core.horizon));
    quiet = 1'b1;
    release_frames(frame_total);
  endtask

  // Stage boundaries of one frame into an idle engine
  // Each probe takes the first cycle after the frame's SOF at the pins in
  // which its signal shows the frame start. Signals are sampled on the
  // falling edge, and the time is taken back to the rising edge that set them.
  localparam int STAGES = 10;

  bit      stage_armed = 1'b0;
  realtime stage_time [0:STAGES];

  task automatic stage_mark(input int stage, input realtime when);
    if (stage_armed && stage_time[stage] < 0.0) stage_time[stage] = when;
  endtask

  always @(negedge dut.u_shell.clk_ingress)
    if (dut.u_shell.rx_valid && dut.u_shell.rx_ready && dut.u_shell.rx_sof)
      stage_mark(1, $realtime - WORD_NS / 2.0);

  always @(negedge core_clock) begin
    if (dut.u_core.in_valid && dut.u_core.in_sof) stage_mark(2, $realtime - CORE_NS / 2.0);
    if (dut.u_core.u_dispatcher.dispatch) stage_mark(3, $realtime - CORE_NS / 2.0);
    if (dut.u_core.done_valid != 2'b00) stage_mark(4, $realtime - CORE_NS / 2.0);
    if (dut.u_core.g_lane[0].hdr_valid || dut.u_core.g_lane[1].hdr_valid)
      stage_mark(5, $realtime - CORE_NS / 2.0);
    if ((dut.u_core.lane_valid & dut.u_core.lane_sof) != 2'b00) stage_mark(6, $realtime - CORE_NS / 2.0);
    if ((dut.u_shell.g_lane_fifo[0].slice_valid && dut.u_shell.g_lane_fifo[0].slice_data[2])
        || (dut.u_shell.g_lane_fifo[1].slice_valid && dut.u_shell.g_lane_fifo[1].slice_data[2]))
      stage_mark(7, $realtime - CORE_NS / 2.0);
  end

  always @(negedge dut.u_shell.clk_egress) begin
    if ((dut.u_shell.merge_lane_valid & dut.u_shell.merge_lane_sof) != 2'b00)
      stage_mark(8, $realtime - WORD_NS / 2.0);
    if (dut.u_shell.tx_valid && dut.u_shell.tx_sof) stage_mark(9, $realtime - WORD_NS / 2.0);
  end

  task automatic run_stages();
    string   names [0:STAGES-1];
    real     estimate [0:STAGES-1];
    real     measured, total, deep_walk, deep_rest;
    int      over, one_layer;
    string   suffix;

    names = '{"ingress gearing, alignment and frame decode", "ingress FIFO and its synchronizer",
              "dispatch, length check, lane choice", "walk", "correction, fold and byte funnel",
              "insertion shifter", "registered slice ahead of the lane FIFO",
              "lane output FIFO and its read stage", "merger", "transmitter and output gearing"};
    estimate = '{5.0 * WORD_NS, WORD_NS + 3.0 * CORE_NS, 2.0 * CORE_NS, (1.0 + 4.0 * MAX_DEPTH) * CORE_NS,
                 6.0 * CORE_NS, CORE_NS, CORE_NS, CORE_NS + 4.0 * WORD_NS, 2.0 * WORD_NS, 2.0 * WORD_NS};
    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    #5000;
    for (int stage = 0; stage <= STAGES; stage++) stage_time[stage] = -1.0;
    stage_armed = 1'b1;
    release_frames(1);
    wait (sender.frames_begun == 1);
    stage_time[0] = sender.sof_time[0];
    wait (receiver.frame_count == 1);
    stage_time[STAGES] = receiver.frame_sof[0];
    stage_armed = 1'b0;

    total = 0.0;
    over  = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      measured = stage_time[stage + 1] - stage_time[stage];
      total += estimate[stage];
      suffix = "";
      if (measured > estimate[stage] + 0.05) begin
        over++;
        suffix = ", over the estimate";
      end
      note($sformatf("stage %0d, %s: %0.1f ns measured, %0.1f ns estimated%s", stage + 1,
                     names[stage], measured, estimate[stage], suffix));
    end
    check(stage_time[1] > 0.0 && stage_time[4] > 0.0 && stage_time[9] > 0.0,
          "every stage boundary seen", "");
    note($sformatf("stages: %0.1f ns measured, %0.1f ns estimated, %0d stages over their estimate",
                   stage_time[STAGES] - stage_time[0], total, over));
    check(stage_time[STAGES] - stage_time[0] <= UNLOADED_NS, "unloaded latency at or below T_u",
          $sformatf("%0.1f ns (%0.2f words) against %0.1f ns (%0d words)", stage_time[STAGES] - stage_time[0],
                    (stage_time[STAGES] - stage_time[0]) / WORD_NS, UNLOADED_NS, UNLOADED));
    deep_walk = stage_time[4] - stage_time[3];
    deep_rest = stage_time[STAGES] - stage_time[4];

    // Time the one-layer frame alone, then again once its head is cached
    one_layer = plan_value("one_layer");
    if (one_layer > 0) release_frames(one_layer);
    stages_one_layer(one_layer, 1'b0, deep_walk, deep_rest);
    stages_one_layer(one_layer + 1, 1'b1, deep_walk, deep_rest);
    release_frames(frame_total);
  endtask

  // One-layer frame sent alone into an idle engine
  // Its walk ends 4 x (MAX_DEPTH - 1) core cycles before a full one, so it
  // is judged against T_u less 20/3 words for each layer short of MAX_DEPTH.
  task automatic stages_one_layer(input int index, input bit cached, input real deep_walk,
                                  input real deep_rest);
    real   limit, latency, held;
    int    charged;
    bit    idle, out;
    string name, state, charge;

    if (cached) name = "one-layer frame charged from the length cache";
    else name = "one-layer frame, first on its head";
    limit = real'(UNLOADED) - 20.0 * (MAX_DEPTH - 1) / 3.0;
    if (index <= 0 || index >= frame_total) begin
      check(1'b0, {name, ": unloaded latency at or below T_u - 20 x (MAX_DEPTH - 1) / 3 words"},
            $sformatf("no such frame in the vectors (frame %0d of %0d)", index, frame_total));
      return;
    end

    // Wait for an idle engine
    drain(100000.0, idle);
    if (idle) settle_credits();
    if (idle) wait_horizon(20000.0, idle);
    state = idle ? "into an idle engine" : "while the engine is still busy";
    note($sformatf("stages: frame %0d, %s, sent %s", index, name, state));

    // Send it alone and wait for its SOF at egress
    charged = cache_charged;
    for (int stage = 0; stage <= STAGES; stage++) stage_time[stage] = -1.0;
    stage_armed = 1'b1;
    release_frames(index + 1);
    for (int waited = 0; waited < 20000 && receiver.frame_count <= index; waited += 10) #10;
    stage_armed = 1'b0;
    out = sender.frames_begun > index && receiver.frame_count > index;

    // Report the walk and the stages after it beside the full-depth frame
    held    = out ? receiver.frame_fc[index] - fc_at_sof[index] : 0.0;
    latency = out ? receiver.frame_sof[index] - sender.sof_time[index] - held : -1.0;
    if (out && stage_time[3] > 0.0 && stage_time[4] > 0.0)
      note($sformatf("stages: frame %0d walk %0.1f ns, %0.1f ns after it, against %0.1f and %0.1f ns at depth %0d",
                     index, stage_time[4] - stage_time[3], receiver.frame_sof[index] - stage_time[4],
                     deep_walk, deep_rest, MAX_DEPTH));
    state = out ? "out" : "not out within 20 us";
    charge = cache_charged > charged ? "from the length cache" : "at the limit";
    note($sformatf("stages: frame %0d %s, charged %s, eg_fc held %0.1f ns", index, state, charge, held));

    if (!idle) state = "engine not idle before the frame";
    else if (!out) state = "frame not out within 20 us";
    else state = $sformatf("%0.1f ns (%0.2f words) against %0.1f ns (%0.2f words)", latency, latency / WORD_NS,
                           limit * WORD_NS, limit);
    check(idle && out && latency <= limit * WORD_NS,
          {name, ": unloaded latency at or below T_u - 20 x (MAX_DEPTH - 1) / 3 words"}, state);
    if (cached)
      check(out && cache_charged - charged == 1, "second frame on the one-layer head charged from the length cache",
            $sformatf("%0d dispatch of 1 charged from the cache", cache_charged - charged));
  endtask

  // Scrubber writes and host commits to the raced row
  // A scrubber write-back to the row after a host commit to it, counted from
  // the scrubber's read, breaks the rule that a host commit always wins.
  int race_row = -1;
  int walk_corrections = 0, scrub_writes = 0, race_hits = 0, late_scrubs = 0;
  bit host_since_read = 1'b0, race_met = 1'b0;
  realtime race_read, race_host, race_scrub;

  always @(posedge core_clock)
    if (!core_reset) begin
      if (dut.ecc_corrected) walk_corrections++;
      if (dut.u_core.u_chain.scrub_issue && int'(dut.u_core.u_chain.scrub_pointer) == race_row) begin
        host_since_read = 1'b0;
        race_read       = $realtime;
      end
      if (dut.u_core.u_chain.write_taken) begin
        if (!dut.u_core.u_chain.write_host) scrub_writes++;
        if (int'(dut.u_core.u_chain.write_pointer) == race_row) begin
          if (dut.u_core.u_chain.write_host) begin
            if (dut.u_core.u_chain.scrub_state != 0 && int'(dut.u_core.u_chain.scrub_pointer) == race_row) begin
              race_hits++;
              race_met = 1'b1;
            end
            host_since_read = 1'b1;
            race_host       = $realtime;
          end else begin
            if (host_since_read) late_scrubs++;
            race_scrub = $realtime;
          end
        end
      end
    end

  // Race a host commit against the scrubber's write-back of one row
  // Each round commits the old entry with one correctable bit flipped, sends
  // frames that must carry it, then holds the commit of the new entry on its
  // last QSPI clock until the scrubber nears the row. Frames sent once the
  // commit is done and the scrubber has left the row must carry the new entry.
  bit must_old [0:MAX_FRAMES-1];
  bit must_new [0:MAX_FRAMES-1];

  task automatic run_scrub_race();
    int          rounds, group, released, errors, count, target;
    real         delays [0:7];
    logic [31:0] value;
    bit          ok;
    realtime     opened;
    string       order;

    delays   = '{0.0, 40.0, 80.0, 120.0, 160.0, 200.0, 240.0, 320.0};
    rounds   = plan_value("race_rounds");
    group    = plan_value("race_frames") / 3;
    race_row = rewrite_row;
    released = 0;
    sender.hold_percent = 0;
    reg_write(CONTROL, 32'h0000_0100);
    for (int round = 0; round < rounds; round++) begin
      race_read  = -1.0;
      race_host  = -1.0;
      race_scrub = -1.0;
      race_met   = 1'b0;

      // Plant the error just after the scrubber has passed the row, so that
      // its next read of the row is the one that races the commit
      wait ((int'(dut.u_core.u_chain.scrub_pointer) + 3072 - race_row) % 3072 inside {[1:1000]});
      run_accesses("race_old.txt", errors, count);
      check(errors == 0, "old entry committed with a correctable error", $sformatf("round %0d", round));
      released += group;
      for (int index = released - group; index < released; index++) must_old[index] = 1'b1;
      release_frames(released);
      wait (receiver.frame_count >= released);

      // Stage the new entry and hold its commit until the scrubber nears the row
      // The commit reaches the table about 300 ns after the gate opens and
      // the scrubber takes about 80 ns an entry, so the gate delays after
      // the scrubber is four entries away sweep the commit across the
      // scrubber's read and write-back of the row.
      run_accesses("race_new.txt", errors, count);
      target = (race_row + 3072 - 4) % 3072;
      host.gate_open = 1'b0;
      fork
        host.write(TABLE_COMMIT, 32'h8000_0000 | race_row, 1'b1);
        begin
          wait (host.gate_waiting);
          wait (int'(dut.u_core.u_chain.scrub_pointer) == target);
          #(delays[round % 8]);
          opened = $realtime;
          host.gate_open = 1'b1;
        end
      join

      // Frames that may walk either entry while the race runs
      released += group;
      release_frames(released);
      reg_poll(TABLE_COMMIT, 32'h1000_0000, 32'h5000_0000, 20, ok, value);
      check(ok, "new entry committed", $sformatf("round %0d, TABLE_COMMIT %h", round, value));
      wait (int'(dut.u_core.u_chain.scrub_pointer) != race_row && dut.u_core.u_chain.scrub_state == 0);
      wait (receiver.frame_count >= released);

      // Frames after the race, which must walk the new entry
      released += group;
      for (int index = released - group; index < released; index++) must_new[index] = 1'b1;
      release_frames(released);
      wait (receiver.frame_count >= released);
      if (race_scrub >= opened && race_scrub < race_host)
        order = $sformatf("scrubber wrote back first, %0.1f ns after the gate", race_scrub - opened);
      else if (race_scrub >= opened)
        order = $sformatf("scrubber wrote back after the host, %0.1f ns after the gate", race_scrub - opened);
      else if (race_met)
        order = "host between the scrubber's read and its write-back";
      else if (race_read < race_host)
        order = "host after the scrubber's read, no write-back pending";
      else
        order = "host before the scrubber's read";
      note($sformatf("scrub race %0d: gate opened %0.0f ns after the scrubber was 4 entries away, scrubber read %0.1f ns and host write %0.1f ns after it, %s",
                     round, delays[round % 8], race_read - opened, race_host - opened, order));
    end
    release_frames(frame_total);
  endtask

  // Check the race rounds once the frames are scored
  task automatic scrub_race_checks();
    int old_wrong = 0, new_wrong = 0;
    logic [31:0] value;

    for (int index = 0; index < frame_total; index++) begin
      if (must_old[index] && carried_new[index]) old_wrong++;
      if (must_new[index] && !carried_new[index]) new_wrong++;
    end
    check(old_wrong == 0 && new_wrong == 0, "host commit wins over the scrubber",
          $sformatf("%0d frames before the commit carried the new entry, %0d after it the old one",
                    old_wrong, new_wrong));
    check(late_scrubs == 0, "no scrubber write-back after a host commit to its row",
          $sformatf("%0d late write-backs", late_scrubs));
    check(race_hits > 0, "host commit landed while the scrubber held the row",
          $sformatf("%0d of %0d rounds", race_hits, plan_value("race_rounds")));
    reg_read(16'h0028, value);
    check(int'(value) == scrub_writes, "SCRUB_CORRECTED counts the scrubber write-backs",
          $sformatf("SCRUB_CORRECTED %0d, %0d write-backs seen", value, scrub_writes));
  endtask

  // Resets that meet traffic
  // Each trial starts from an idle engine, sends a few frames, lands one
  // reset against them and is judged once the engine is idle again.

  int          trials;
  int          trial_number = 0;
  int          trial_first, trial_received;
  int          entry_of [0:MAX_FRAMES-1];
  logic [31:0] drops_before [1:7];
  logic [31:0] drops_after [1:7];
  realtime     core_rise = -1.0, core_fall = -1.0;
  realtime     fc_rise_at = -1.0;
  int          sent_at_reset = -1;

  // Count egress words since power-up, modulo 2^15, as the trials report them
  int egress_words = 0;

  always @(posedge dut.u_shell.clk_egress)
    if (dut.u_shell.sent_word) egress_words = (egress_words + 1) % 32768;

  always @(posedge core_reset) begin
    core_rise     = $realtime;
    sent_at_reset = egress_words;
  end
  always @(negedge core_reset) core_fall = $realtime;
  always @(posedge ing_fc) fc_rise_at = $realtime;

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic read_drops(output logic [31:0] counts [1:7]);
    for (int cause = 1; cause <= 7; cause++) reg_read(16'h0030 + 16'(cause), counts[cause]);
  endtask

  // Ingress words of a frame, sent back to back without HOLD
  function automatic int frame_words(input int index);
    return (frame_length[index] + 8 + 5) / 6;
  endfunction

  // Write a register so that its last QSPI clock edge falls at a given time
  localparam real HALF_CLOCK_NS = 10.0;

  task automatic write_at(input logic [15:0] address, input logic [31:0] value, input realtime write_edge);
    host.gate_open = 1'b0;
    fork
      host.write(address, value, 1'b1);
      begin
        wait (host.gate_waiting);
        wait_until(write_edge - HALF_CLOCK_NS);
        host.gate_open = 1'b1;
      end
    join
  endtask

  // Release frames up to last and write a register so that the SOF of frame
  // target reaches the ingress pins offset ns after the write's last edge
  // The sender holds its credits and sends the frames back to back, so the
  // SOF follows the release within one word. The release is set half a word
  // early to centre that.
  task automatic write_against_sof(input logic [15:0] address, input logic [31:0] value,
                                   input int last, input int target, input real offset);
    real     ahead;
    realtime write_edge, release_time;

    ahead = 0.0;
    for (int index = sender.frames_begun; index < target; index++) ahead += frame_words(index) * WORD_NS;
    host.gate_open = 1'b0;
    fork
      host.write(address, value, 1'b1);
      begin
        wait (host.gate_waiting);
        write_edge   = $realtime + 50.0 + (ahead + WORD_NS / 2.0 - offset > 0.0 ? ahead + WORD_NS / 2.0 - offset : 0.0);
        release_time = write_edge + offset - ahead - WORD_NS / 2.0;
        fork
          begin
            wait_until(write_edge - HALF_CLOCK_NS);
            host.gate_open = 1'b1;
          end
          begin
            wait_until(release_time);
            release_frames(last);
          end
        join
      end
    join
  endtask

  // Start a trial from an idle engine
  task automatic trial_begin();
    settle_credits();
    if (trial_number == 0) begin
      for (int entry = 0; entry < expected_total; entry++) entry_of[exp_index[entry]] = entry;
      #1000;
      read_drops(drops_before);
      check(sender.credits == IDLE_CREDITS, "idle credits before the first trial",
            $sformatf("sender holds %0d, min(8, floor((%0d - %0d) / %0d) + 1) = %0d", sender.credits, BUDGET + 22,
                      UNLOADED, CHARGE, IDLE_CREDITS));
    end
    reg_write(EVENTS, 32'h0000_000F);
    trial_first    = sender.frames_begun;
    trial_received = receiver.frame_count;
    core_rise      = -1.0;
    core_fall      = -1.0;
    sent_at_reset  = -1;
  endtask

  // Judge a trial once the engine is idle again
  // Every frame of the trial leaves egress whole, or is counted once under
  // DROP_FLUSH, and may then have left cut with ABORT. After a core reset no
  // frame begun before it may leave egress, because every credit it was
  // begun on was withdrawn.
  task automatic trial_end(input string name, input bit core);
    int          whole [0:15];
    int          cut_count [0:15];
    int          lost, doubled, stray, late, after, other, index, found;
    real         latency, worst;
    logic [31:0] events;
    bit          ok;
    string       fates;

    wait (!core_reset && !egress_reset);
    drain(60000.0, ok);
    check(ok, $sformatf("%s trial %0d drained", name, trial_number),
          $sformatf("%0d of %0d frames sent", sender.frames_sent, sender.release_limit));
    settle_credits();

    // Read the counts once they are at most 0.5 us old
    #1000;
    read_drops(drops_after);
    reg_read(EVENTS, events);

    // Match each egress frame of the trial to its ingress frame
    for (int slot = 0; slot < 16; slot++) begin
      whole[slot]     = 0;
      cut_count[slot] = 0;
    end
    stray = 0;
    late  = 0;
    after = 0;
    worst = 0.0;
    for (int rx = trial_received; rx < receiver.frame_count; rx++) begin
      found = -1;
      for (index = trial_first; index < sender.frames_begun && found < 0; index++)
        if (same_frame(rx, 1'b0, entry_of[index])) begin
          found = index;
          whole[index - trial_first]++;
        end else if (prefix_of(rx, entry_of[index])) begin
          found = index;
          cut_count[index - trial_first]++;
        end
      // Time a frame that matches none from the last SOF of the trial before it
      if (found < 0) begin
        stray++;
        for (index = trial_first; index < sender.frames_begun; index++)
          if (sender.sof_time[index] < receiver.frame_sof[rx]) found = index;
        note($sformatf("%s trial %0d: egress frame %0d (%0d bytes, ABORT %0d) is no frame of the trial, its SOF %0.1f ns after the SOF of ingress frame %0d",
                       name, trial_number, rx, receiver.frame_length[rx], receiver.frame_aborted[rx],
                       found < 0 ? 0.0 : receiver.frame_sof[rx] - sender.sof_time[found], found));
        if (found < 0) continue;
      end
      latency = receiver.frame_sof[rx] - sender.sof_time[found]
                - (receiver.frame_fc[rx] - fc_at_sof[found]);
      if (latency > worst) worst = latency;
      if (latency >= LATENCY_LIMIT_NS) begin
        late++;
        note($sformatf("%s trial %0d: ingress frame %0d left egress %0.1f ns after its SOF, ABORT %0d",
                       name, trial_number, found, latency, receiver.frame_aborted[rx]));
      end
      if (core && core_fall > 0.0 && receiver.frame_sof[rx] > core_fall
          && sender.sof_time[found] < core_fall) begin
        after++;
        note($sformatf("%s trial %0d: ingress frame %0d, begun %0.1f ns before the core reset ended, left egress %0.1f ns after it",
                       name, trial_number, found, core_fall - sender.sof_time[found],
                       receiver.frame_sof[rx] - core_fall));
      end
    end

    lost    = 0;
    doubled = 0;
    fates   = sender.frames_begun > trial_first ? "" : " none";
    for (index = trial_first; index < sender.frames_begun; index++) begin
      if (whole[index - trial_first] == 0) lost++;
      if (whole[index - trial_first] + cut_count[index - trial_first] > 1) doubled++;
      fates = {fates, $sformatf(" %0d whole %0d cut", whole[index - trial_first],
                                cut_count[index - trial_first])};
    end
    other = 0;
    for (int cause = 1; cause <= 6; cause++) other += int'(drops_after[cause] - drops_before[cause]);

    note($sformatf("%s trial %0d: frames %0d to %0d:%s; DROP_COUNT6 +%0d, DROP_COUNT7 +%0d, other causes +%0d; worst latency %0.1f ns; sender holds %0d credits",
                   name, trial_number, trial_first, sender.frames_begun - 1, fates,
                   drops_after[6] - drops_before[6], drops_after[7] - drops_before[7], other, worst,
                   sender.credits));
    check(doubled == 0 && stray == 0, $sformatf("%s trial %0d: no frame doubled", name, trial_number),
          $sformatf("%0d frames left more than once, %0d egress frames of no trial frame", doubled, stray));
    check(int'(drops_after[7] - drops_before[7]) == lost && other == 0,
          $sformatf("%s trial %0d: each lost frame counted once under DROP_FLUSH", name, trial_number),
          $sformatf("%0d of %0d frames did not leave whole, DROP_COUNT7 +%0d, DROP_COUNT1 to 6 +%0d",
                    lost, sender.frames_begun - trial_first, drops_after[7] - drops_before[7], other));
    check(late == 0, $sformatf("%s trial %0d: no frame sent late", name, trial_number),
          $sformatf("worst %0.1f ns less eg_fc time, %0d at or over 2 us", worst, late));
    if (core)
      check(after == 0, $sformatf("%s trial %0d: no frame begun before the core reset sent after it",
                                  name, trial_number),
            $sformatf("%0d such frames", after));
    check(sender.credits == IDLE_CREDITS && int'(dut.u_shell.u_credit_driver.unused) == IDLE_CREDITS
          && int'(dut.u_core.u_dispatcher.outstanding) == IDLE_CREDITS,
          $sformatf("%s trial %0d: idle engine back at %0d credits", name, trial_number, IDLE_CREDITS),
          $sformatf("sender holds %0d, credit driver counts %0d unused, dispatcher %0d outstanding",
                    sender.credits, dut.u_shell.u_credit_driver.unused, dut.u_core.u_dispatcher.outstanding));
    check(events[3] == (lost + other > 0 || drops_after[7] != drops_before[7]),
          $sformatf("%s trial %0d: EVENTS bit 3 only with a drop", name, trial_number),
          $sformatf("EVENTS %h, %0d frames lost", events, lost));
    drops_before = drops_after;
    trial_number++;
  endtask

  // Link checks and the result line, in place of the shared final checks
  // The shared checks excuse a frame lost before the ingress FIFO as lost on
  // the link, which no trial here has, so these scenarios end on their own.
  task automatic trials_finish();
    check(trial_number == trials, "every trial run", $sformatf("%0d of %0d", trial_number, trials));
    check(receiver.first_lock > 0.0 && receiver.link_errors == 0, "egress link grammar and training",
          receiver.first_error == "" ? "no errors" : receiver.first_error);
    check(fc_violations == 0 && fc_credits > 0, "ing_fc runs at the pin",
          $sformatf("%0d credits, %0d pauses, %0d withdraws, %0d wrong%s", fc_credits, fc_pauses,
                    fc_withdraws, fc_violations, fc_violations ? {", first at ", fc_first_violation} : ""));
    check(receiver.stop_errors == 0, "egress stop distance",
          $sformatf("at most %0d data words after eg_fc rose", receiver.worst_stop));
    check_charges();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(0);
    $finish;
  endtask

  function automatic void trials_start();
    trials = plan_value("trials");
    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    quiet                  = 1'b0;
  endfunction

  // Sweep the end of a core reset write across one frame's arrival
  // The write's last edge moves from 250 ns after the SOF to 150 ns before
  // it in 25 ns steps. The reset is held 2.3 us.
  task automatic run_reset_core_sweep();
    realtime write_edge;

    trials_start();
    for (int trial = 0; trial < trials; trial++) begin
      real offset;

      offset = -250.0 + 25.0 * trial;
      trial_begin();
      write_against_sof(CONTROL, 32'h0000_0101, trial_first + 1, trial_first, offset);
      write_edge = host.last_edge;
      write_at(CONTROL, 32'h0000_0100, write_edge + 2300.0);
      wait (core_fall > 0.0);
      wait (sender.frames_begun > trial_first);
      note($sformatf("reset_core_sweep trial %0d: SOF %0.1f ns after the write's last edge (aimed at %0.0f), core reset from %0.1f to %0.1f ns after the SOF, egress words sent %0d at its start",
                     trial_number, sender.sof_time[trial_first] - write_edge, offset,
                     core_rise - sender.sof_time[trial_first], core_fall - sender.sof_time[trial_first],
                     sent_at_reset));
      trial_end("reset_core_sweep", 1'b1);
    end
    trials_finish();
  endtask

  // Counter FIFO writes, updates offered to the counter shell and the SRAM
  // side's loss total, for the trials that aim a core reset at an update
  // The modulo-256 total only steps forward. A step back shows that a
  // FIFO's losses were taken from a write count that had not crossed whole.
  realtime    update_write_at [2] = '{-1.0e9, -1.0e9};
  realtime    reset_after_write [2];
  realtime    trial_writes [$];
  int         offered_count = 0;
  int         offered_set_seen [0:MAX_FRAMES-1];
  logic [7:0] loss_total_before = '0;
  int         loss_steps_back = 0;

  always @(posedge core_clock)
    for (int lane = 0; lane < 2; lane++) begin
      if (dut.u_shell.u_counters.write_fire[lane]) begin
        update_write_at[lane] = $realtime;
        trial_writes.push_back($realtime);
      end
      if (dut.u_shell.u_counters.cnt_valid[lane] && offered_count < MAX_FRAMES) begin
        offered_set_seen[offered_count] = int'(dut.u_shell.u_counters.cnt_set[lane]);
        offered_count++;
      end
    end

  always @(posedge dut.u_shell.rst_counter_core)
    for (int lane = 0; lane < 2; lane++) reset_after_write[lane] = $realtime - update_write_at[lane];

  always @(posedge dut.u_shell.clk_sram) begin
    logic [7:0] step;

    step = dut.u_shell.u_counters.lost_total - loss_total_before;
    if (step[7]) begin
      loss_steps_back++;
      note($sformatf("SRAM-side loss total stepped back from %0d to %0d", loss_total_before,
                     dut.u_shell.u_counters.lost_total));
    end
    loss_total_before = dut.u_shell.u_counters.lost_total;
  end

  // Core resets swept across the counter updates of a burst of three
  // Every trial sends the same burst, and every frame counts into a set of
  // its own, so the SRAM model shows which updates were added. COUNTER_LOST
  // must rise by exactly the updates seen on the lanes' ports that are
  // missing from the SRAM, and is also judged against the updates offered
  // to the counter shell alone. The first trial resets the engine 3 us
  // after the burst's first SOF and times its update writes and the reset's
  // delay from the write's last edge. The others step that edge 25 ns a trial, from
  // 50 ns before the first update write to 50 ns after the last, three
  // times over, 8 ns later each time. A CONTROL reset starts on a reference
  // clock edge, so whether one lands within a core cycle after a write
  // depends on where the writes fall against that clock in the run.
  task automatic run_reset_core_updates();
    realtime     write_edge;
    real         first_write, reset_delay;
    logic [31:0] lost_before, lost_after;
    logic [35:0] packets_before [0:2];
    int          updates_first, offered_first, steps_back, seen, offered, added, extra, near, steps;

    near  = 0;
    steps = 0;
    trials_start();
    for (int trial = 0; trial < trials; trial++) begin
      real offset, aim;

      trial_begin();
      reg_read(COUNTER_LOST, lost_before);
      for (int number = 0; number < 3; number++)
        packets_before[number] = board.sram.memory[{18'(frame_set[trial_first + number]), 2'd0}];
      updates_first = update_count;
      offered_first = offered_count;
      steps_back    = loss_steps_back;
      trial_writes.delete();

      // Aim the reset, or time the burst in the first trial
      if (trial == 0) begin
        aim    = 3000.0;
        offset = -3000.0;
      end else begin
        aim    = first_write - 50.0 + 25.0 * ((trial - 1) % steps) + 8.0 * ((trial - 1) / steps);
        offset = reset_delay - aim;
      end
      write_against_sof(CONTROL, 32'h0000_0101, trial_first + 3, trial_first, offset);
      write_edge = host.last_edge;
      write_at(CONTROL, 32'h0000_0100, write_edge + 2300.0);
      wait (core_fall > 0.0);
      if (trial == 0) begin
        real last_write;

        reset_delay = core_rise - write_edge;
        first_write = trial_writes.size() > 0 ? trial_writes[0] - sender.sof_time[trial_first] : 0.0;
        last_write  = trial_writes.size() > 0 ? trial_writes[$] - sender.sof_time[trial_first] : 0.0;
        steps       = int'($ceil((last_write - first_write + 100.0) / 25.0)) + 1;
        if (1 + 3 * steps > trials) steps = (trials - 1) / 3;
        note($sformatf("reset_core_updates: %0d update writes from %0.1f to %0.1f ns after the first SOF, core reset %0.1f ns after the write's last edge, %0d steps of 25 ns",
                       trial_writes.size(), first_write, last_write, reset_delay, steps));
        check(trial_writes.size() == 3, "reset_core_updates: the burst's three updates written before the timing reset",
              $sformatf("%0d writes", trial_writes.size()));
        trials = 1 + 3 * steps;
      end
      note($sformatf("reset_core_updates trial %0d: first SOF %0.1f ns after the write's last edge, core reset from %0.1f ns (aimed at %0.0f) to %0.1f ns after it, %0.1f ns after lane 0's last update write and %0.1f ns after lane 1's",
                     trial_number, sender.sof_time[trial_first] - write_edge,
                     core_rise - sender.sof_time[trial_first], aim, core_fall - sender.sof_time[trial_first],
                     reset_after_write[0], reset_after_write[1]));
      if (reset_after_write[0] < CORE_NS || reset_after_write[1] < CORE_NS) near++;
      trial_end("reset_core_updates", 1'b1);

      // Compare the count with the updates seen and the sets in the SRAM
      reg_read(COUNTER_LOST, lost_after);
      seen    = 0;
      offered = 0;
      added   = 0;
      extra   = 0;
      for (int number = 0; number < 3; number++) begin
        int set, set_offered, set_added;

        set         = frame_set[trial_first + number];
        set_offered = 0;
        for (int update = updates_first; update < update_count; update++)
          if (update_set_seen[update] == set) seen++;
        for (int update = offered_first; update < offered_count; update++)
          if (offered_set_seen[update] == set) set_offered++;
        set_added = int'(board.sram.memory[{18'(set), 2'd0}] - packets_before[number]);
        if (set_added > set_offered) extra++;
        offered += set_offered;
        added   += set_added;
      end
      check(int'(lost_after - lost_before) == offered - added && extra == 0,
            $sformatf("reset_core_updates trial %0d: COUNTER_LOST rises by the updates the counter shell lost", trial),
            $sformatf("COUNTER_LOST +%0d, %0d updates offered to the counter shell, %0d added to their sets, %0d sets above their updates",
                      lost_after - lost_before, offered, added, extra));
      check(int'(lost_after - lost_before) == seen - added,
            $sformatf("reset_core_updates trial %0d: COUNTER_LOST counts every update that left a lane", trial),
            $sformatf("COUNTER_LOST +%0d, %0d updates on the lanes' ports, %0d offered to the counter shell, %0d added",
                      lost_after - lost_before, seen, offered, added));
      check(loss_steps_back == steps_back,
            $sformatf("reset_core_updates trial %0d: SRAM-side loss total never steps back", trial),
            $sformatf("%0d steps back", loss_steps_back - steps_back));
    end
    check(near > 0, "reset_core_updates: a core reset began within a core cycle of an update write",
          $sformatf("%0d of %0d trials", near, trials));
    trials_finish();
  endtask

  // Three frames back to back, the core reset write ending shortly before
  // the third frame's SOF, swept from 0 to 150 ns ahead of it
  task automatic run_reset_core_third();
    realtime write_edge;

    trials_start();
    for (int trial = 0; trial < trials; trial++) begin
      real offset;
      int  third;

      offset = 25.0 * trial;
      trial_begin();
      third = trial_first + 2;
      write_against_sof(CONTROL, 32'h0000_0101, trial_first + 3, third, offset);
      write_edge = host.last_edge;
      write_at(CONTROL, 32'h0000_0100, write_edge + 2300.0);
      wait (core_fall > 0.0);
      wait (sender.frames_begun > third);
      note($sformatf("reset_core_third trial %0d: third SOF %0.1f ns after the write's last edge (aimed at %0.0f), core reset from %0.1f to %0.1f ns after it",
                     trial_number, sender.sof_time[third] - write_edge, offset, core_rise - sender.sof_time[third],
                     core_fall - sender.sof_time[third]));
      trial_end("reset_core_third", 1'b1);
    end
    trials_finish();
  endtask

  // Core resets of an idle engine while the egress word count is below 256
  task automatic run_reset_core_idle();
    realtime write_edge;
    bit      ok;
    int      low = 0;

    trials_start();
    for (int trial = 0; trial < trials; trial++) begin
      trial_begin();
      release_frames(trial_first + 1);
      drain(60000.0, ok);
      check(ok && receiver.frame_count > trial_received,
            $sformatf("reset_core_idle trial %0d: frame left before the reset", trial_number),
            $sformatf("%0d egress frames", receiver.frame_count - trial_received));
      settle_credits();
      #(7.0 * trial);
      write_at(CONTROL, 32'h0000_0101, $realtime);
      write_edge = host.last_edge;
      write_at(CONTROL, 32'h0000_0100, write_edge + 2000.0);
      wait (core_fall > 0.0);
      if (sent_at_reset > 0 && sent_at_reset < 256) low++;
      note($sformatf("reset_core_idle trial %0d: core reset with %0d egress words sent since power-up",
                     trial_number, sent_at_reset));
      trial_end("reset_core_idle", 1'b1);
    end
    check(low > 0, "a core reset met an egress word count from 1 to 255",
          $sformatf("%0d of %0d resets", low, trials));
    trials_finish();
  endtask

  // eg_fc raised 4 to 9 egress words before a frame's EOF, a core reset
  // 300 ns later, then a second core reset with nothing in flight
  task automatic run_reset_core_stalled();
    realtime write_edge, eof_start;
    int      rx, words;
    logic [31:0] count_early, count_late;

    trials_start();
    for (int trial = 0; trial < trials; trial++) begin
      int stop_ahead;

      stop_ahead = 4 + trial % 6;
      trial_begin();
      rx    = receiver.frame_count;
      words = (exp_length[entry_of[trial_first]] + 7) / 8;
      host.gate_open = 1'b0;
      fork
        host.write(CONTROL, 32'h0000_0101, 1'b1);
        begin
          release_frames(trial_first + 1);
          wait (receiver.in_frame && receiver.frame_count == rx);
          eof_start = receiver.frame_sof[rx] + (words - 1) * WORD_NS;
          wait_until(eof_start - stop_ahead * WORD_NS);
          receiver.raise_fc();
          note($sformatf("reset_core_stalled trial %0d: eg_fc raised %0.1f words before the EOF of a %0d-word frame would reach the pins",
                         trial_number, (eof_start - $realtime) / WORD_NS, words));
          #(300.0 - HALF_CLOCK_NS);
          host.gate_open = 1'b1;
        end
      join
      write_edge = host.last_edge;
      write_at(CONTROL, 32'h0000_0100, write_edge + 2000.0);
      wait (core_fall > 0.0);
      #3000;
      receiver.stall_force = 1'b0;
      trial_end("reset_core_stalled", 1'b1);

      // Reset again with nothing in flight, and watch DROP_COUNT7
      trial_begin();
      write_at(CONTROL, 32'h0000_0101, $realtime);
      write_edge = host.last_edge;
      write_at(CONTROL, 32'h0000_0100, write_edge + 2000.0);
      wait (core_fall > 0.0);
      wait_until(core_fall + 2000.0);
      reg_read(DROP_COUNT7, count_early);
      wait_until(core_fall + 5000.0);
      reg_read(DROP_COUNT7, count_late);
      check(count_early == drops_before[7] && count_late == drops_before[7],
            $sformatf("reset_core_stalled trial %0d: DROP_COUNT7 still after a reset with nothing in flight", trial_number),
            $sformatf("+%0d 2 us after the release, +%0d 5 us after", count_early - drops_before[7],
                      count_late - drops_before[7]));
      trial_end("reset_core_stalled", 1'b1);
    end
    trials = 2 * trials;
    trials_finish();
  endtask

  // Egress reset whose withdraw meets a frame that the sender pauses right
  // after its SOF, late in its stop distance, until the withdraw ends
  task automatic run_reset_egress_paused();
    realtime write_edge;
    int      third;

    trials_start();
    for (int trial = 0; trial < trials; trial++) begin
      trial_begin();
      third = trial_first + 2;

      // Two frames back to back ahead of the write, the third held for the withdraw
      fork
        write_against_sof(CONTROL, 32'h0000_0102, trial_first + 2, trial_first, 200.0);
        begin
          wait (sender.frames_begun == trial_first + 2);
          sender.late_starts   = 1;
          sender.late_lead     = 1 + trial;
          sender.late_hold     = 1'b1;
          sender.release_limit = third + 1;
        end
      join
      write_edge = host.last_edge;
      write_at(CONTROL, 32'h0000_0100, write_edge + 2000.0);
      if (sender.frames_begun <= third) begin
        sender.late_starts = 0;
        check(1'b0, $sformatf("reset_egress_paused trial %0d: third frame begun in the stop distance", trial_number),
              "no late start");
      end else begin
        note($sformatf("reset_egress_paused trial %0d: ing_fc rose %0.1f ns after the write's last edge, third SOF %0.1f ns after the edge and %0.1f words after ing_fc rose",
                       trial_number, fc_rise_at - write_edge, sender.sof_time[third] - write_edge,
                       (sender.sof_time[third] - fc_rise_at) / WORD_NS));
      end
      trial_end("reset_egress_paused", 1'b0);
      sender.late_hold = 1'b0;
      sender.late_lead = 3;
    end
    trials_finish();
  endtask

  // Raise HEADER_LIMIT under back-to-back frames on the one-layer chain
  // A sender may stop anywhere within its stop distance, so this one stops
  // on the first word of a pause and holds the frame it is in with HOLD
  // until the run ends. A stop before the descriptor is complete leaves the
  // frame unseen by the dispatcher, so a raise whose withdraw finds the
  // sender there or between frames is lowered again on an idle engine and
  // repeated, up to six times. Every raise is judged.
  task automatic run_header_limit_raise();
    logic [31:0] value;
    bit          ok, past_descriptor;
    int          small_limit, large_limit, out_before, begun_before, attempts;
    realtime     written, when;
    string       stop;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    small_limit = plan_value("limit_small");
    large_limit = plan_value("limit_large");
    set_header_limit(32'(small_limit), "HEADER_LIMIT set to the one-layer chain");
    check_limit_held(small_limit, "before the raise");
    sender.stop_delay = 0;

    // Write the raise once frames run back to back
    attempts        = 0;
    past_descriptor = 1'b0;
    while (attempts < 6) begin
      attempts++;
      release_frames(phase_a);
      out_before = receiver.frame_count;
      wait (receiver.frame_count >= out_before + 24 || sender.frames_sent >= phase_a);
      out_before   = receiver.frame_count;
      begun_before = sender.frames_begun;
      reg_write(HEADER_LIMIT, 32'(large_limit));
      written = $realtime;
      note($sformatf("header_limit_raise attempt %0d: %0d written after %0d frames out, %0d begun",
                     attempts, large_limit, out_before, begun_before));
      poll_limit(100000.0, ok, value, when);
      stop = "never stopped inside a frame";
      if (sender.stop_in_frame_at > written) begin
        past_descriptor = sender.stop_in_frame_words >= 2;
        stop = $sformatf("stopped inside a frame after %0d of its words, %0.2f us after the write",
                         sender.stop_in_frame_words, (sender.stop_in_frame_at - written) / 1000.0);
      end
      note($sformatf("header_limit_raise attempt %0d: HEADER_LIMIT reads %h %0.2f us after the write's end, sender %s, dispatcher limit %0d%s",
                     attempts, value, (when - written) / 1000.0, stop, limit_now,
                     limit_changed > written ? $sformatf(", changed %0.2f us after the write", (limit_changed - written) / 1000.0) : ", unchanged"));
      check(ok && when - written <= 2000.0 && int'(value[9:0]) == large_limit && int'(value[25:16]) == large_limit,
            $sformatf("raise %0d under back-to-back frames in effect within 2 us of the write", attempts),
            ok ? $sformatf("bit 31 read 0 %0.2f us after the write's end, reads %h", (when - written) / 1000.0, value)
               : $sformatf("bit 31 still 1 %0.2f us after the write's end, reads %h, ing_fc %b, %0d frames begun and %0d out since the write",
                           (when - written) / 1000.0, value, ing_fc, sender.frames_begun - begun_before,
                           receiver.frame_count - out_before));
      if (past_descriptor || !ok) break;

      // Lower the limit on an idle engine for the next attempt
      sender.release_limit = sender.frames_begun;
      drain(100000.0, ok);
      set_header_limit(32'(small_limit), $sformatf("HEADER_LIMIT lowered on an idle engine after raise %0d", attempts));
    end
    check(past_descriptor, "withdraw of a raise met the sender inside a frame with its descriptor sent",
          $sformatf("%0d raises, %0d stops inside a frame in all", attempts, sender.stops_in_frame));

    // Check that traffic keeps moving after the raise
    release_frames(phase_a);
    out_before   = receiver.frame_count;
    begun_before = sender.frames_begun;
    #10000;
    check(receiver.frame_count > out_before && sender.frames_begun > begun_before, "traffic moves after the raise",
          $sformatf("%0d frames begun and %0d out in the next 10 us, %0d of %0d one-layer frames sent",
                    sender.frames_begun - begun_before, receiver.frame_count - out_before, sender.frames_sent,
                    phase_a));
    drain(400000.0, ok);
    check(ok && receiver.frame_count >= phase_a, "every one-layer frame delivered",
          $sformatf("%0d of %0d out", receiver.frame_count, phase_a));
    check_frame_latency(0, phase_a, "one-layer chain across the raise");

    // Send frames on the deeper chain, now within the limit
    sender.stop_delay = sender.STOP_DELAY;
    release_frames(phase_b);
    drain(100000.0, ok);
    check_frame_latency(phase_a, phase_b, "deeper chain after the raise");

    // Restore the build's largest header for the idle ledger
    set_header_limit(32'(HEADER_MAX), "HEADER_LIMIT back to the build's largest header");
    release_frames(frame_total);
  endtask

  // Core reset while eg_fc is high 20 egress words and low 20, with a header limit written
  // The pattern never leaves egress quiet for 32 word times, and the MAC
  // ASIC still takes data in every low phase, so admission must resume.
  task automatic run_header_limit_reset_fc();
    logic [31:0] value;
    bit          ok, polled;
    int          small_limit;
    realtime     released, when, first_sof, last_out;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    small_limit = plan_value("limit_small");
    set_header_limit(32'(small_limit), "HEADER_LIMIT set to the one-layer chain");
    check_limit_held(small_limit, "before the core reset");

    // Send frames with egress free
    release_frames(phase_a);
    drain(100000.0, ok);
    check(ok && receiver.frame_count >= phase_a, "frames before the core reset delivered",
          $sformatf("%0d of %0d out", receiver.frame_count, phase_a));

    // Start the pattern, then hold CONTROL bit 0 for 2 us
    quiet = 1'b0;
    receiver.pattern_low  = 20;
    receiver.pattern_high = 20;
    #3000;
    write_at(CONTROL, 32'h0000_0101, $realtime);
    write_at(CONTROL, 32'h0000_0100, host.last_edge + 2000.0);
    released = $realtime;

    // Offer ten frames, and watch the first SOF and bit 31 for up to 150 us
    release_frames(phase_b);
    fork
      poll_limit(150000.0, polled, value, when);
      while (sender.frames_begun == phase_a && $realtime - released < 150000.0) #10;
    join
    note($sformatf("header_limit_reset_fc: core reset held %0.2f us, ended %0.2f us after the release write's end",
                   (core_fall - core_rise) / 1000.0, (core_fall - released) / 1000.0));
    first_sof = sender.frames_begun > phase_a ? sender.sof_time[phase_a] - released : -1.0;
    while (receiver.frame_count < phase_b && $realtime - released < 150000.0) #100;
    last_out = receiver.frame_count >= phase_b ? receiver.frame_sof[phase_b - 1] - released : -1.0;
    note($sformatf("header_limit_reset_fc: first SOF %s, HEADER_LIMIT reads %h %0.2f us after the release, %0d of 10 frames out",
                   first_sof < 0.0 ? "none in 150 us" : $sformatf("%0.2f us after the release", first_sof / 1000.0),
                   value, (when - released) / 1000.0, receiver.frame_count - phase_a));
    check(first_sof >= 0.0 && first_sof <= 5000.0, "first frame admitted within 5 us of the release",
          first_sof < 0.0 ? $sformatf("no SOF in 150 us, ing_fc %b, dispatcher limit %0d", ing_fc, limit_now)
                          : $sformatf("SOF %0.2f us after the release", first_sof / 1000.0));
    check(polled && when - released <= 5000.0 && int'(value[25:16]) == small_limit,
          "HEADER_LIMIT bit 31 reads 0 within 5 us of the release",
          $sformatf("reads %h %0.2f us after the release", value, (when - released) / 1000.0));
    check(last_out >= 0.0, "all ten frames delivered while the pattern runs",
          last_out < 0.0 ? $sformatf("%0d of 10 out in 150 us", receiver.frame_count - phase_a)
                         : $sformatf("last SOF out %0.2f us after the release", last_out / 1000.0));

    // Stop the pattern and let any frame still held go
    receiver.pattern_high = 0;
    drain(100000.0, ok);
    quiet = 1'b1;
    check_frame_latency(phase_a, phase_b, "frames after the core reset");

    // Restore the build's largest header for the idle ledger
    set_header_limit(32'(HEADER_MAX), "HEADER_LIMIT back to the build's largest header");
    release_frames(frame_total);
  endtask

  // Clock case pinned by a plusarg or the plan
  // A plusarg of the same name wins over the plan. The plan holds whole
  // numbers: ppm for the offsets and the swing, ns for the drift period and
  // ps for the reference phase.
  real ref_phase_ns = -1.0;

  function automatic bit clock_setting(input string wanted, output real value);
    int    handle, number;
    bit    found;
    string name, text;

    if ($value$plusargs({wanted, "=%s"}, text)) begin
      value = text.atoreal();
      return 1'b1;
    end
    found  = 1'b0;
    handle = open_file("plan.txt");
    while ($fscanf(handle, "%s %d", name, number) == 2)
      if (name == wanted) begin
        value = real'(number);
        found = 1'b1;
      end
    $fclose(handle);
    return found;
  endfunction

  // Drop a clock case from a scenario named NAME.CASE
  function automatic string scenario_base(input string name);
    for (int index = 0; index < name.len(); index++)
      if (name[index] == ".") return name.substr(0, index - 1);
    return name;
  endfunction

  task automatic pin_clocks();
    real value;

    if (clock_setting("ref_ppm", value)) ref_ppm = value;
    if (clock_setting("ingress_ppm", value)) sender.ppm_center = value;
    if (clock_setting("ingress_swing", value)) sender.ppm_swing = value;
    if (clock_setting("drift_period", value)) sender.drift_period = value;

    // Place the reference edges at a fixed phase after the first ingress edge
    // The sender starts its clock within the first 10 ns, before the
    // reference's first edge at 20 ns, so moving the edges after that one
    // stretches a single high phase before the PLLs lock. The PLL outputs
    // keep the phase that the reference had at lock.
    if (clock_setting("ref_phase", value)) begin
      @(posedge ing_clk);
      ref_phase_ns = value / 1000.0;
      ref_edge     = $realtime + ref_phase_ns;
      note($sformatf("reference edges pinned %0.3f ns after the first ingress edge", ref_phase_ns));
    end
  endtask

  // Small headers under a larger linked chain
  // The plan can ask for the fastest sender, which reads ing_fc without a
  // synchronizer and sends SOF in the word after a credit pulse ends.
  task automatic run_table_rate();
    if (plan_value("sender_fastest") == 1) begin
      sender.direct         = 1'b1;
      sender.reaction       = 0;
      sender.reaction_worst = 0.0;
      sender.reaction_count = 0;
      note("table_rate: sender reads ing_fc without a synchronizer and sends SOF as a credit pulse ends");
    end
    note($sformatf("table_rate: reference %0.0f ppm, ingress %0.0f ppm swinging %0.0f ppm over %0.1f us, reference phase %s",
                   ref_ppm, sender.ppm_center, sender.ppm_swing, sender.drift_period / 1000.0,
                   ref_phase_ns < 0.0 ? "drawn" : $sformatf("%0.3f ns", ref_phase_ns)));
    if (plan_value("burst_frames") > 0) run_credit_bursts();
    else run_header_rate();
    if (sender.direct)
      note($sformatf("table_rate: sender reaction at the pins %0.1f words at worst over %0d frames begun on a fresh credit",
                     sender.reaction_worst, sender.reaction_count));
    sender.direct = 1'b0;
  endtask

  // Bursts of burst_frames frames, each sent into an idle engine on the
  // credits that the sender holds, HEADER_LIMIT at its reset value
  task automatic run_credit_bursts();
    logic [31:0] value;
    bit          ok;
    int          size, bursts, wrong_start, place, worst_index;
    real         latency, worst;
    real         place_worst [$];
    string       places;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    size = plan_value("burst_frames");
    reg_read(HEADER_LIMIT, value);
    check(!value[31] && int'(value[9:0]) == HEADER_MAX && int'(value[25:16]) == HEADER_MAX,
          "HEADER_LIMIT left at its reset value, the largest header of the table",
          $sformatf("reads %h, %0d expected in 9:0 and 25:16", value, HEADER_MAX));
    wait (dut.u_core.u_dispatcher.cache_state == 2'd1);

    // Send each burst once the last has left and the credits are back
    bursts     = 0;
    wrong_start = 0;
    for (int first = 0; first < phase_a; first += size) begin
      drain(100000.0, ok);
      settle_credits();
      if (sender.credits != IDLE_CREDITS) begin
        wrong_start++;
        note($sformatf("%s: sender holds %0d credits before frame %0d, %0d expected", scenario,
                       sender.credits, first, IDLE_CREDITS));
      end
      release_frames(first + size < phase_a ? first + size : phase_a);
      bursts++;
    end
    drain(100000.0, ok);
    check(ok && wrong_start == 0, "every burst begun on the credits of an idle engine",
          $sformatf("%0d bursts of %0d frames, %0d begun holding other than %0d credits, %0d of %0d frames out",
                    bursts, size, wrong_start, IDLE_CREDITS, receiver.frame_count, phase_a));

    // Report the worst latency at each place in a burst
    for (place = 0; place < size; place++) place_worst.push_back(0.0);
    worst       = 0.0;
    worst_index = -1;
    for (int index = 0; index < phase_a && index < receiver.frame_count; index++) begin
      latency = receiver.frame_sof[index] - sender.sof_time[index]
                - (receiver.frame_fc[index] - fc_at_sof[index]);
      if (latency > place_worst[index % size]) place_worst[index % size] = latency;
      if (latency > worst) begin
        worst       = latency;
        worst_index = index;
      end
    end
    places = "";
    for (place = 0; place < size; place++)
      places = {places, place ? ", " : "", $sformatf("%0.1f", place_worst[place])};
    note($sformatf("%s: worst latency by place in the burst, ns: %s", scenario, places));
    note($sformatf("%s: worst %0.1f ns, ingress frame %0d, place %0d of its burst", scenario, worst,
                   worst_index, worst_index % size + 1));
  endtask

  // Use of one link from the SOF of frame first to the SOF of frame last
  // Under eg_fc holds of one word in every `every`, ingress is judged on the
  // egress SOFs less the time eg_fc is high, and its words are cut by the
  // same share of time, so that both sides leave that time out.
  function automatic real window_use(input int first, input int last, input bit egress, input int every = 0);
    longint  words;
    realtime spacing;

    words = 0;
    for (int index = first; index < last; index++)
      words += egress ? (receiver.frame_length[index] + 7) / 8 : (frame_length[index] + 13) / 6;
    if (egress || every > 0)
      spacing = receiver.frame_sof[last] - receiver.frame_sof[first]
                - (receiver.frame_fc[last] - receiver.frame_fc[first]);
    else
      spacing = sender.sof_time[last] - sender.sof_time[first];
    if (!egress && every > 0) return 100.0 * words * (every - 1) / every * WORD_NS / spacing;
    return 100.0 * words * WORD_NS / spacing;
  endfunction

  // Judge the worst window of the plan's length on the limiting link
  // A run averages its figure over every frame, which hides a slow stretch
  // of a few hundred frames after the release, so every window of
  // window_frames frames from window_from to window_to is judged alone.
  task automatic rate_window_checks();
    int     span, from, to, worst_first, windows, every;
    longint ingress_words, egress_words;
    bit     egress, usable;
    real    use_percent, worst, target;
    string  link, spaced;

    span = plan_value("window_frames");
    from = plan_value("window_from") >= 0 ? plan_value("window_from")
         : plan_value("measure_from") > 4 ? plan_value("measure_from") : 4;
    to   = plan_value("window_to") >= 0 ? plan_value("window_to") : phase_a - 5;
    usable = span > 0 && from + span <= to && to < receiver.frame_count
             && receiver.frame_count == sender.frames_begun;
    check(usable, "SOFs of every rate window received, one egress frame for each frame begun",
          $sformatf("frames %0d to %0d in windows of %0d, %0d begun, %0d received", from, to, span,
                    sender.frames_begun, receiver.frame_count));
    if (!usable) return;

    // Pick the limiting link of the judged frames
    // Under holds each egress word takes every / (every - 1) word times.
    ingress_words = 0;
    egress_words  = 0;
    for (int index = from; index < to; index++) begin
      ingress_words += (frame_length[index] + 13) / 6;
      egress_words  += (receiver.frame_length[index] + 7) / 8;
    end
    every  = plan_value("hold_every") > 1 ? plan_value("hold_every") : 0;
    egress = every > 0 ? egress_words * every >= ingress_words * (every - 1) : egress_words >= ingress_words;
    link   = egress ? "egress" : every > 0 ? "ingress words at the egress SOFs" : "ingress";
    spaced = egress ? "egress SOFs spaced by their frames"
           : every > 0 ? "egress SOFs spaced by the ingress words of their frames" : "ingress SOFs spaced by their frames";
    target = !egress && plan_value("ingress_full") == 1 ? 99.99 : 99.0;

    // Slide the window one frame at a time
    worst       = 200.0;
    worst_first = from;
    windows     = 0;
    for (int first = from; first + span <= to; first++) begin
      use_percent = window_use(first, first + span, egress, every);
      windows++;
      if (use_percent < worst) begin
        worst       = use_percent;
        worst_first = first;
      end
    end
    note($sformatf("rate window: %0d windows of %0d frames on %s from frame %0d to %0d, %0.2f percent over all of them",
                   windows, span, link, from, to, window_use(from, to, egress, every)));
    check(worst >= target, $sformatf("%s in %0.2f percent of word times in every window", spaced, target),
          $sformatf("worst frames %0d to %0d, %0.2f percent, %0.2f Mpps", worst_first,
                    worst_first + span, worst,
                    1000.0 * span / (egress || every > 0 ? receiver.frame_sof[worst_first + span] - receiver.frame_sof[worst_first]
                                                         : sender.sof_time[worst_first + span] - sender.sof_time[worst_first])));
  endtask

  // Long eg_fc trains of drawn holds and gaps
  // The testbench drives eg_fc in word times, as the receiver's pattern does,
  // and keeps the receiver's count of held time. Each fall records the egress
  // data words and the held time so far, so that egress use is taken from one
  // fall to another, where the stop and the resume of the egress path cancel.
  bit      long_train_on = 1'b0;
  bit      long_train_busy = 1'b0;
  int      long_high_least = 28, long_high_most = 28;
  int      long_low_least = 3, long_low_most = 3;
  int      long_holds = 0;
  realtime long_fall_time [$];
  longint  long_fall_words [$];
  realtime long_fall_held [$];

  initial forever begin
    wait (long_train_on);
    long_train_busy = 1'b1;
    forever begin
      receiver.eg_fc         = 1'b1;
      receiver.fc_rise       = $realtime;
      receiver.words_in_stop = 0;
      long_holds++;
      #($urandom_range(long_high_most, long_high_least) * WORD_NS);
      receiver.fc_closed = receiver.fc_closed + ($realtime - receiver.fc_rise);
      receiver.eg_fc     = 1'b0;
      long_fall_time.push_back($realtime);
      long_fall_words.push_back(receiver.data_words);
      long_fall_held.push_back(receiver.fc_closed);
      if (!long_train_on) break;
      #($urandom_range(long_low_most, long_low_least) * WORD_NS);
    end
    long_train_busy = 1'b0;
  end

  // Start a train at once, its records and the ing_fc run counts cleared
  task automatic long_train_start(output realtime start);
    long_fall_time.delete();
    long_fall_words.delete();
    long_fall_held.delete();
    long_holds         = 0;
    train_holds        = 0;
    train_runs         = 0;
    train_pulses       = 0;
    train_run_shortest = 0;
    train_run_longest  = 0;
    train_words_held   = 0;
    train_on      = 1'b1;
    long_train_on = 1'b1;
    wait (eg_fc);
    start = $realtime;
  endtask

  // End a train at the first fall after the request, so that it ends with a hold
  task automatic long_train_stop(output realtime stop);
    long_train_on = 1'b0;
    wait (!long_train_busy);
    train_on = 1'b0;
    stop = long_fall_time[$];
  endtask

  // Egress data words in the word times that eg_fc left free, from the first
  // fall at or after `from` to the last fall at or before `to`
  function automatic real long_train_use(input realtime from, input realtime to, output real free,
                                         output longint words);
    int first, last;

    first = -1;
    last  = -1;
    for (int index = 0; index < long_fall_time.size(); index++) begin
      if (first < 0 && long_fall_time[index] >= from) first = index;
      if (long_fall_time[index] <= to) last = index;
    end
    free  = 0.0;
    words = 0;
    if (first < 0 || last <= first) return -1.0;
    free  = (long_fall_time[last] - long_fall_time[first] - (long_fall_held[last] - long_fall_held[first])) / WORD_NS;
    words = long_fall_words[last] - long_fall_words[first];
    return 100.0 * words / free;
  endfunction

  // Latency of frames first to last - 1, less the time eg_fc was high
  function automatic int long_train_over(input int first, input int last, output real worst);
    real latency;
    int  over;

    worst = 0.0;
    over  = 0;
    for (int index = first; index < last; index++) begin
      if (index >= receiver.frame_count || index >= sender.frames_begun) begin
        over++;
        continue;
      end
      latency = receiver.frame_sof[index] - sender.sof_time[index]
                - (receiver.frame_fc[index] - fc_at_sof[index]);
      if (latency > worst) worst = latency;
      if (latency >= LATENCY_LIMIT_NS) over++;
    end
    return over;
  endfunction

  // A 9,216-byte frame A under a long eg_fc train, first with three short
  // frames behind it and then with a stream of them
  task automatic run_eg_fc_train_long();
    logic [31:0] value;
    bit          ok;
    int          frame_b, second, stream_end, longest, over, left;
    realtime     start, stop, mark, from, to, a_out;
    longint      words, mark_words, words_a;
    realtime     mark_held;
    int          begun, out;
    real         worst, use_percent, free, use_a, free_a;
    string       figures, window;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    frame_b         = plan_value("train_frame");
    second          = plan_value("phase_a");
    stream_end      = plan_value("phase_b");
    longest         = plan_value("train_longest_ns");
    long_high_least = plan_value("train_high_least");
    long_high_most  = plan_value("train_high_most");
    long_low_least  = plan_value("train_low_least");
    long_low_most   = plan_value("train_low_most");
    note($sformatf("%s: eg_fc held %0d to %0d words and left low %0d to %0d words, over and over, for %0.0f us",
                   scenario, long_high_least, long_high_most, long_low_least, long_low_most, longest / 1000.0));
    note($sformatf("%s: sender reacts %0d words after a credit pulse, stops %0d words after a pause rises and resumes %0d words after it ends, at the pins",
                   scenario, sender.reaction + 2, sender.stop_delay + 4, sender.start_delay + 2));

    // Start from an idle engine at the reset limit, the sender holding its idle credits
    reg_read(HEADER_LIMIT, value);
    check(!value[31] && int'(value[9:0]) == HEADER_MAX && int'(value[25:16]) == HEADER_MAX,
          {scenario, ": HEADER_LIMIT at its reset value"},
          $sformatf("reads %h, %0d expected in 9:0 and 25:16", value, HEADER_MAX));
    settle_credits();
    check(sender.credits == IDLE_CREDITS, {scenario, ": sender holds the credits of an idle engine"},
          $sformatf("holds %0d, %0d expected", sender.credits, IDLE_CREDITS));

    // Send A with three frames behind it, and start the train after A's SOF
    release_frames(second);
    wait (sender.frames_begun >= 1);
    wait_until(sender.sof_time[0] + plan_value("train_delay_ns"));
    long_train_start(start);
    note($sformatf("%s: first train from %0.3f us after A's SOF", scenario, (start - sender.sof_time[0]) / 1000.0));

    // Run it until the frames behind A have left, or for its whole length
    mark = start;
    while (receiver.frame_count < second && $realtime - start < longest) begin
      #100;
      if ($realtime - mark >= 20000.0) begin
        mark = $realtime;
        note($sformatf("%s: %0.0f us into the train, %0d of %0d frames begun, %0d out, %0d credit pulses",
                       scenario, (mark - start) / 1000.0, sender.frames_begun, second, receiver.frame_count,
                       train_pulses));
      end
    end
    long_train_stop(stop);
    check(sender.stop_worst <= 24 && sender.stop_runs > 0, {scenario, ": sender stop distance within 24 words"},
          $sformatf("%0d words at worst over %0d runs, restart %0.1f words at worst over %0d, reaction %0.1f words at worst over %0d frames",
                    sender.stop_worst, sender.stop_runs, sender.restart_worst, sender.restart_count,
                    sender.reaction_worst, sender.reaction_count));
    note($sformatf("%s: %0d holds over %0.2f us, %0d credit pulses and %0d other ing_fc runs of %0d to %0d words",
                   scenario, long_holds, (stop - start) / 1000.0, train_pulses, train_runs, train_run_shortest,
                   train_run_longest));

    // Report A's last word and egress use while A was sent
    a_out  = receiver.frame_count > 0 ? receiver.frame_end[0] : stop;
    use_a  = long_train_use(start, a_out, free_a, words_a);
    note($sformatf("%s: A's last word %s, egress sent %0d words in %0.0f free word times while A was sent, %0.2f percent",
                   scenario, receiver.frame_count > 0 ? $sformatf("%0.2f us into the train", (a_out - start) / 1000.0)
                                                      : "not out",
                   words_a, free_a, use_a));

    // Judge the frames behind A, begun and out under the train
    left    = 0;
    figures = "";
    for (int index = frame_b; index < second; index++) begin
      if (index < receiver.frame_count && receiver.frame_end[index] <= stop) left++;
      figures = {figures, index > frame_b ? ", " : "", $sformatf("%c ", 8'd65 + 8'(index))};
      if (index >= sender.frames_begun || sender.sof_time[index] > stop)
        figures = {figures, "not begun"};
      else if (index >= receiver.frame_count || receiver.frame_end[index] > stop)
        figures = {figures, $sformatf("begun %0.2f us in, not out", (sender.sof_time[index] - start) / 1000.0)};
      else
        figures = {figures, $sformatf("begun %0.2f us in, out %0.2f us in", (sender.sof_time[index] - start) / 1000.0,
                                      (receiver.frame_end[index] - start) / 1000.0)};
    end
    check(left == second - frame_b, {scenario, ": B and the frames behind it begin and leave under the train"},
          $sformatf("%s, train %0.2f us", figures, (stop - start) / 1000.0));

    // Judge every frame of the first part, once drained
    drain(100000.0, ok);
    over = long_train_over(0, second, worst);
    check(ok && over == 0, {scenario, ": frames of the first train under 2 us less eg_fc time"},
          $sformatf("%0d frames, worst %0.1f ns, %0d over or not out", second, worst, over));

    // Send A and the stream once the credits are back
    settle_credits();
    check(sender.credits == IDLE_CREDITS, {scenario, ": sender holds the credits of an idle engine again"},
          $sformatf("holds %0d, %0d expected", sender.credits, IDLE_CREDITS));
    release_frames(stream_end);
    wait (sender.frames_begun > second);
    wait_until(sender.sof_time[second] + plan_value("train_second_delay_ns"));
    long_train_start(start);
    note($sformatf("%s: second train from %0.3f us after A's SOF, %0d frames behind A", scenario,
                   (start - sender.sof_time[second]) / 1000.0, stream_end - second - 1));

    // Run it until the stream has left, or for its whole length
    mark       = start;
    mark_words = receiver.data_words;
    mark_held  = receiver.fc_total();
    while (receiver.frame_count < stream_end && $realtime - start < longest) begin
      #100;
      if ($realtime - mark >= 20000.0) begin
        note($sformatf("%s: %0.0f us into the train, %0d of %0d frames begun, %0d out, egress in %0.2f percent of the free word times of the last 20 us",
                       scenario, ($realtime - start) / 1000.0, sender.frames_begun - second, stream_end - second,
                       receiver.frame_count - second,
                       100.0 * (receiver.data_words - mark_words) * WORD_NS
                       / ($realtime - mark - (receiver.fc_total() - mark_held))));
        mark       = $realtime;
        mark_words = receiver.data_words;
        mark_held  = receiver.fc_total();
      end
    end
    long_train_stop(stop);
    note($sformatf("%s: %0d holds over %0.2f us, %0d credit pulses and %0d other ing_fc runs of %0d to %0d words",
                   scenario, long_holds, (stop - start) / 1000.0, train_pulses, train_runs,
                   train_run_shortest, train_run_longest));

    // Take egress use from the first frame behind A begun, or from A's last
    // word if that comes first, to the end of the stream or of the train.
    // Frames wait at the sender or in the engine all that time.
    a_out  = receiver.frame_count > second ? receiver.frame_end[second] : stop;
    from   = sender.frames_begun > second + 1 && sender.sof_time[second + 1] < a_out ? sender.sof_time[second + 1] : a_out;
    window = sender.frames_begun > second + 1 && sender.sof_time[second + 1] < a_out ? "the first frame behind A begun"
                                                                                    : "A's last word";
    to     = receiver.frame_count >= stream_end && receiver.frame_end[stream_end - 1] < stop
             ? receiver.frame_end[stream_end - 1] : stop;
    use_a  = long_train_use(start, a_out, free_a, words_a);
    note($sformatf("%s: A's last word %0.2f us into the train, egress sent %0d words in %0.0f free word times while A was sent, %0.2f percent",
                   scenario, (a_out - start) / 1000.0, words_a, free_a, use_a));
    use_percent = long_train_use(from, to, free, words);
    begun = 0;
    out   = 0;
    for (int index = second + 1; index < stream_end; index++) begin
      if (index < sender.frames_begun && sender.sof_time[index] <= to) begun++;
      if (index < receiver.frame_count && receiver.frame_end[index] <= to) out++;
    end
    check(use_percent >= 99.0,
          {scenario, ": egress sends in 99 percent of the word times that eg_fc leaves free while frames wait"},
          $sformatf("%0.2f percent, %0d words in %0.0f free word times from %s %0.2f us into the train to %0.2f us, %0d frames behind A begun and %0d out by then",
                    use_percent, words, free, window, (from - start) / 1000.0, (to - start) / 1000.0, begun, out));

    // Judge every frame begun under the second train, once drained
    drain(400000.0, ok);
    begun = second;
    while (begun < sender.frames_begun && sender.sof_time[begun] < stop) begun++;
    over = long_train_over(second, begun, worst);
    check(ok && begun > second && over == 0, {scenario, ": frames of the second train under 2 us less eg_fc time"},
          $sformatf("%0d frames begun under the train, worst %0.1f ns, %0d over or not out", begun - second,
                    worst, over));
  endtask

  // Horizon and words-behind range
  // At every grant the first check holds the horizon to B less the price.
  // After the last grant at most C_max frames on its credits and the open
  // frame add words, a 9,216-byte frame at H_max each, a dispatch lifts the
  // horizon by at most T_u - 14, and each of the 16 frames that the lane
  // queues hold can still correct upwards by one header. The words behind a
  // lowered frame are still owed to egress, so they fit the same bound. A
  // wrap of a 16-bit figure lands tens of thousands of words above it.
  localparam int FRAME_WORDS_MAX   = (HEADER_MAX + 9216 + 7) / 8;
  localparam int HORIZON_WORDS_MAX = BUDGET + UNLOADED - 14 + 9 * FRAME_WORDS_MAX + 16 * ((HEADER_MAX + 7) / 8);

  int    range_cycles = 0, range_faults = 0;
  int    horizon_peak = 0, behind_peak = 0, trial_horizon_peak = 0;
  string range_first = "";

  always @(posedge core_clock)
    if (!dut.u_core.u_dispatcher.rst) begin
      int horizon, behind;

      horizon = int'(dut.u_core.horizon);
      behind  = 0;
      for (int lane = 0; lane < 2; lane++)
        if (dut.u_core.u_dispatcher.lower_fourth_any[lane]
            && int'(dut.u_core.u_dispatcher.behind_fourth[lane]) > behind)
          behind = int'(dut.u_core.u_dispatcher.behind_fourth[lane]);
      if (dut.u_core.u_dispatcher.lower_fifth_any && int'(dut.u_core.u_dispatcher.behind_fifth) > behind)
        behind = int'(dut.u_core.u_dispatcher.behind_fifth);
      range_cycles++;
      if (horizon > horizon_peak) horizon_peak = horizon;
      if (horizon > trial_horizon_peak) trial_horizon_peak = horizon;
      if (behind > behind_peak) behind_peak = behind;
      if (horizon > 3 * HORIZON_WORDS_MAX || behind > HORIZON_WORDS_MAX) begin
        range_faults++;
        if (range_first == "")
          range_first = $sformatf("horizon %0d thirds, %0d words behind a lowered frame, at %t", horizon,
                                  behind, $realtime);
      end
    end

  task automatic check_horizon_range();
    check(range_cycles > 0 && range_faults == 0,
          $sformatf("horizon within %0d words, and the words behind a lowered frame too, in every core cycle",
                    HORIZON_WORDS_MAX),
          $sformatf("%0d cycles, %0d over, peaks %0d thirds and %0d words%s", range_cycles, range_faults,
                    horizon_peak, behind_peak, range_first == "" ? "" : {", first: ", range_first}));
  endtask

  // Egress words from each frame's ready time, specification D8
  // Every frame ahead of X reached the ingress pins before X, so all of them
  // are ready by t_X + T_u, and from then until X's SOF egress must send a
  // data word in every word time, less the word times that eg_fc holds
  // between X's two SOFs. The receiver takes a word 5.8 ns after the word
  // starts, so its word and bit counts are sampled just before that point.
  localparam real READY_NS = UNLOADED * WORD_NS;

  longint ready_data [0:MAX_FRAMES-1];
  longint ready_bits [0:MAX_FRAMES-1];
  longint start_data [0:MAX_FRAMES-1];
  longint start_bits [0:MAX_FRAMES-1];
  int     ready_next = 0;
  int     ready_traced [$];

  initial forever begin
    wait (ready_next < sender.frames_begun);
    wait_until(sender.sof_time[ready_next] + READY_NS + 5.79);
    ready_data[ready_next] = receiver.data_words;
    ready_bits[ready_next] = receiver.bit_count;
    ready_next++;
  end

  bit egress_open = 1'b0;

  always @(eg_clk) begin
    #0.9;
    if (receiver.in_frame && !egress_open) begin
      start_data[receiver.frame_count] = receiver.data_words - 1;
      start_bits[receiver.frame_count] = receiver.bit_count;
    end
    egress_open = receiver.in_frame;
  end

  function automatic bit ready_judged(input string name);
    return name == "walk_slots" || name == "rate_mix";
  endfunction

  // Judge every frame that left whole and that no reset or link loss touched
  task automatic check_ready();
    int  rx_of [0:MAX_FRAMES-1];
    int  judged, windows, over, worst, worst_index;
    real late_worst;

    judged      = 0;
    windows     = 0;
    over        = 0;
    worst       = 0;
    worst_index = -1;
    late_worst  = 0.0;
    for (int index = 0; index < frame_total; index++) rx_of[index] = -1;
    for (int rx = 0; rx < receiver.frame_count; rx++) begin
      int  index, slots, gaps, allowed;
      real held, late;

      if (matched_entry[rx] < 0) continue;
      index = matched_index[rx];
      rx_of[index] = rx;
      if (uncertain[index] || cut[index] || index >= ready_next) continue;
      judged++;
      if (start_bits[rx] <= ready_bits[index]) continue;
      windows++;
      slots   = int'((start_bits[rx] - ready_bits[index] - 1) / 4);
      gaps    = slots - int'(start_data[rx] - ready_data[index]);
      held    = receiver.frame_fc[rx] - fc_at_sof[index];
      allowed = held > 0.0 ? int'($ceil(held / WORD_NS)) : 0;
      late    = receiver.frame_sof[rx] - sender.sof_time[index] - held - READY_NS;
      if (gaps > allowed) begin
        over++;
        if (late > late_worst) late_worst = late;
        if (over <= 5)
          note($sformatf("ingress frame %0d: egress idle %0d of %0d word times from t + T_u to its SOF, %0d held by eg_fc, SOF %0.1f ns after T_u",
                         index, gaps, slots, allowed, late));
      end
      if (gaps - allowed > worst) begin
        worst       = gaps - allowed;
        worst_index = index;
      end
    end

    // Report the traced frames one by one
    foreach (ready_traced[trace]) begin
      int index, rx;

      index = ready_traced[trace];
      rx    = rx_of[index];
      if (rx < 0 || index >= ready_next) begin
        note($sformatf("ready trace %0d: ingress frame %0d did not leave whole", trace, index));
        continue;
      end
      note($sformatf("ready trace %0d: ingress frame %0d, SOF %0.1f ns from t + T_u, egress idle %0d word times from t + T_u to its SOF",
                     trace, index, receiver.frame_sof[rx] - sender.sof_time[index] - READY_NS
                     - (receiver.frame_fc[rx] - fc_at_sof[index]),
                     start_bits[rx] <= ready_bits[index] ? 0
                     : int'((start_bits[rx] - ready_bits[index] - 1) / 4) - int'(start_data[rx] - ready_data[index])));
    end
    check(judged > 0 && over == 0,
          $sformatf("egress sends a word in every word time from t + T_u (%0.1f ns) to each frame's SOF", READY_NS),
          $sformatf("%0d frames judged, %0d not out by T_u, %0d with idle word times, worst %0d (ingress frame %0d), SOF up to %0.1f ns after T_u",
                    judged, windows, over, worst, worst_index, late_worst));
  endtask

  // Early frame ends, a burst from an idle engine each
  realtime core_edge_at = 0.0;
  realtime sof_phase [0:MAX_FRAMES-1];
  int      core_cycles = 0, last_dispatch_cycle = 0;
  int      end_lags [$];

  always @(posedge core_clock) begin
    core_edge_at = $realtime;
    core_cycles++;
    if (!dut.u_core.u_dispatcher.rst && dut.u_core.u_dispatcher.final_ready)
      end_lags.push_back(core_cycles - last_dispatch_cycle);
    if (!dut.u_core.u_dispatcher.rst && dut.u_core.u_dispatcher.dispatch) last_dispatch_cycle = core_cycles;
  end

  always @(sender.sof_sent) sof_phase[sender.sof_index] = sender.sof_time[sender.sof_index] - core_edge_at;

  task automatic wait_idle_credits(input real limit_ns, output bit ok);
    realtime start;

    start = $realtime;
    while (sender.credits != IDLE_CREDITS && $realtime - start < limit_ns) #10;
    ok = sender.credits == IDLE_CREDITS;
  endtask

  // Release frames so that the next SOF takes one of the five phases that
  // ingress word starts have against the core clock, ranked from the
  // earliest, so that five repeats of one input meet every phase
  realtime word_edge_at = 0.0;

  always @(ing_clk) begin
    #0.01;
    if (sender.bit_index == 1) word_edge_at = $realtime - 0.01;
  end

  task automatic release_at_phase(input int last, input int rank);
    realtime starts [5];
    real     phases [5];
    int      pick, below;

    #0.1;
    for (int start = 0; start < 5; start++) begin
      starts[start] = word_edge_at + (start + 2) * WORD_NS;
      phases[start] = starts[start] - core_edge_at
                      - CORE_NS * $floor((starts[start] - core_edge_at) / CORE_NS);
    end
    pick = 0;
    for (int start = 0; start < 5; start++) begin
      below = 0;
      for (int other = 0; other < 5; other++)
        if (phases[other] < phases[start]) below++;
      if (below == rank % 5) pick = start;
    end
    wait_until(starts[pick] - 1.0);
    release_frames(last);
  endtask

  // Stream position of a word of an ingress frame, its SOF being word 1
  // The early-end scenarios send no HOLD, so a frame's words are consecutive.
  function automatic int stream_word(input int frame, input int word);
    int found;

    found = -1;
    for (int position = 0; position < sender.stream_words; position++)
      if (sender.stream[position][51:48] == 4'h2) begin
        found++;
        if (found == frame) return position + word - 1;
      end
    return -1;
  endfunction

  // Time from a moment to the first credit pulse after it and to the idle credits
  // A sender that holds its idle credits again needs no more pulses, so the
  // wait for a pulse ends 3.5 us after the moment.
  task automatic time_credits(input realtime from, input real limit_ns, output real pulse, output real idle);
    pulse = -1.0;
    idle  = -1.0;
    while ($realtime - from < limit_ns) begin
      if (pulse < 0.0 && sender.last_pulse_end > from) pulse = sender.last_pulse_end - from;
      if (idle < 0.0 && sender.credits == IDLE_CREDITS) idle = $realtime - from;
      if (idle >= 0.0 && (pulse >= 0.0 || $realtime - from > 3500.0)) break;
      #10;
    end
  endtask

  // Fill the length cache with one frame on each chain
  task automatic early_start();
    bit ok;

    for (int entry = 0; entry < expected_total; entry++) entry_of[exp_index[entry]] = entry;
    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    wait (dut.u_core.u_dispatcher.cache_state == 2'd1);
    release_frames(phase_a);
    drain(100000.0, ok);
    check(ok && receiver.frame_count >= phase_a, "frames that fill the length cache left egress",
          $sformatf("%0d of %0d frames", receiver.frame_count, phase_a));
  endtask

  // A three-frame burst whose last frame ends in the cycle of its cache fall
  // Each repeat begins at another phase of the core clock, and a frame sent
  // 3 us after the burst must get its credit back too, because a correction
  // that lifts the horizon can come after the burst's credits are regranted.
  // The framing-loss repeats turn the frame code of one word of the second
  // frame invalid and send one frame after the loss.
  // Wait for the credits of an idle engine before a repeat
  task automatic begin_idle(input string name);
    bit ok;

    settle_credits();
    wait_idle_credits(800000.0, ok);
    check(ok, {name, ": begun on the credits of an idle engine"},
          $sformatf("sender holds %0d, %0d expected", sender.credits, IDLE_CREDITS));
  endtask

  task automatic run_end_cache_fall();
    int      repeats, first, position, cached_before, rx_from;
    real     pulse, idle, received, phase, planned;
    realtime ends, loss;
    bit      ok;

    sender.reaction = plan_value("sender_reaction") - 2;
    note($sformatf("end_cache_fall: chain of %0d bytes, sender reacts %0d words after a credit pulse ends at the pins",
                   plan_value("cached_header"), plan_value("sender_reaction")));
    early_start();

    repeats = plan_value("pinned_repeats");
    for (int repeat_number = 0; repeat_number < repeats; repeat_number++) begin
      first = phase_a + 4 * repeat_number;
      begin_idle($sformatf("end_cache_fall repeat %0d", repeat_number));
      cached_before      = cache_charged;
      trial_horizon_peak = 0;
      end_lags.delete();
      release_at_phase(first + 3, repeat_number);
      wait (sender.frames_sent >= first + 3);
      ends = sender.eof_time[first + 2];
      time_credits(ends, 800000.0, pulse, idle);
      note($sformatf("end_cache_fall repeat %0d: SOFs %0.1f and %0.1f ns before the third, ABORT %0.1f ns after it, third SOF %0.2f ns after a core edge, its end taken %0d core cycles after its dispatch; %0d frames charged from the cache",
                     repeat_number, sender.sof_time[first + 2] - sender.sof_time[first],
                     sender.sof_time[first + 2] - sender.sof_time[first + 1],
                     ends - sender.sof_time[first + 2], sof_phase[first + 2],
                     end_lags.size() > 2 ? end_lags[2] : -1, cache_charged - cached_before));
      check(cache_charged > cached_before,
            $sformatf("end_cache_fall repeat %0d: the burst is charged from the length cache", repeat_number),
            $sformatf("%0d frames", cache_charged - cached_before));
      check(pulse >= 0.0 && pulse <= 3000.0,
            $sformatf("end_cache_fall repeat %0d: credit pulse within 3 us of the aborted frame's end", repeat_number),
            pulse < 0.0 ? "none in 800 us" : $sformatf("%0.2f us", pulse / 1000.0));
      check(idle >= 0.0 && idle <= 5000.0,
            $sformatf("end_cache_fall repeat %0d: idle credits within 5 us of the aborted frame's end", repeat_number),
            idle < 0.0 ? "not in 800 us" : $sformatf("%0.2f us", idle / 1000.0));

      // Send one more frame and time its credit
      wait_until(ends + 3000.0);
      release_frames(first + 4);
      while (sender.frames_sent < first + 4 && $realtime - ends < 800000.0) #50;
      time_credits(sender.eof_time[first + 3], 800000.0, pulse, idle);
      note($sformatf("end_cache_fall repeat %0d: frame after the burst, idle credits %s after its end; horizon peak %0d thirds",
                     repeat_number, idle < 0.0 ? "not in 800 us" : $sformatf("%0.2f us", idle / 1000.0),
                     trial_horizon_peak));
      check(idle >= 0.0 && idle <= 5000.0,
            $sformatf("end_cache_fall repeat %0d: idle credits within 5 us of the end of the frame after the burst", repeat_number),
            idle < 0.0 ? "not in 800 us" : $sformatf("%0.2f us", idle / 1000.0));
      drain(100000.0, ok);
    end

    repeats = plan_value("loss_repeats");
    for (int repeat_number = 0; repeat_number < repeats; repeat_number++) begin
      first = phase_b + 4 * repeat_number;
      begin_idle($sformatf("end_cache_fall loss %0d", repeat_number));
      position = stream_word(first + 1, plan_value("loss_word"));
      sender.stream[position][51:48] = 4'h7;
      trial_horizon_peak = 0;
      end_lags.delete();
      rx_from = receiver.frame_count;
      quiet   = 1'b0;
      release_at_phase(first + 3, repeat_number);
      wait (sender.position > position);
      loss    = $realtime;
      phase   = loss - core_edge_at;
      planned = sender.sof_time[first + 1] + frame_words(first + 1) * WORD_NS - loss;
      for (int index = first; index < first + 3; index++) uncertain[index] = 1'b1;
      cut[first + 1] = 1'b1;
      release_frames(first + 4);

      // Wait for the frame sent after the loss to leave egress
      received = -1.0;
      while (received < 0.0 && $realtime - loss < 800000.0) begin
        #100;
        for (int rx = rx_from; rx < receiver.frame_count; rx++)
          if (received < 0.0 && same_frame(rx, 1'b0, entry_of[first + 3])) received = receiver.frame_end[rx] - loss;
      end
      time_credits(loss, 800000.0, pulse, idle);
      note($sformatf("end_cache_fall loss %0d: invalid frame code %0.1f ns before the third SOF was due, %0.2f ns after a core edge, the cut taken %0d core cycles after the second frame's dispatch; third SOF %0.1f ns after the loss; first credit pulse %s, idle credits %s after the loss; horizon peak %0d thirds",
                     repeat_number, planned, phase, end_lags.size() > 1 ? end_lags[1] : -1,
                     sender.frames_begun > first + 2 ? sender.sof_time[first + 2] - loss : -1.0,
                     pulse < 0.0 ? "none" : $sformatf("%0.2f us", pulse / 1000.0),
                     idle < 0.0 ? "none" : $sformatf("%0.2f us", idle / 1000.0), trial_horizon_peak));
      check(received >= 0.0 && received <= RETRAIN_LIMIT_NS,
            $sformatf("end_cache_fall loss %0d: a frame sent after the loss leaves egress within 100 us of it", repeat_number),
            received < 0.0 ? "not in 800 us" : $sformatf("its end %0.2f us after the loss", received / 1000.0));
      check(idle >= 0.0 && idle <= RETRAIN_LIMIT_NS,
            $sformatf("end_cache_fall loss %0d: idle credits within 100 us of the loss", repeat_number),
            idle < 0.0 ? "not in 800 us" : $sformatf("%0.2f us", idle / 1000.0));
      drain(100000.0, ok);
      settle_credits();
      quiet = 1'b1;
    end
    release_frames(frame_total);
  endtask

  // Bursts of three or four frames, one of them ended early
  // A burst that ends in a framing loss is timed from the loss, because the
  // sender's credits are withdrawn and its last frames wait for new ones.
  // One frame follows each burst 3 us after its credits are back, and its
  // credit is timed too.
  task automatic run_end_early_bursts();
    int          bursts, first, count, early, kind, word, position, sofs_before, rx_before;
    int          hits, range_hits, slow_starts, lag_seen [0:31];
    int          kind_hits [1:3];
    int          kind_trials [1:3];
    real         pulse, idle, limit, probe_idle;
    realtime     reference;
    logic [31:0] counts_start [1:7];
    logic [31:0] counts_end [1:7];
    string       kinds [1:3];
    bit          ok;

    kinds       = '{"ABORT", "early EOF", "framing loss"};
    bursts      = plan_value("trials");
    hits        = 0;
    range_hits  = 0;
    slow_starts = 0;
    for (int kind_number = 1; kind_number <= 3; kind_number++) begin
      kind_hits[kind_number]   = 0;
      kind_trials[kind_number] = 0;
    end
    for (int lag = 0; lag < 32; lag++) lag_seen[lag] = 0;
    early_start();

    for (int trial = 0; trial < bursts; trial++) begin
      int    whole [0:4];
      int    partial [0:4];
      int    good, stray, doubled, entered, link_lost, expect6, expect7, other, lag, faults_before;
      string fates, ended;

      first = plan_value($sformatf("burst_first_%0d", trial));
      count = plan_value($sformatf("burst_count_%0d", trial));
      early = plan_value($sformatf("burst_early_%0d", trial));
      kind  = plan_value($sformatf("burst_kind_%0d", trial));
      word  = plan_value($sformatf("burst_word_%0d", trial));
      kind_trials[kind]++;

      // Start from an idle engine
      settle_credits();
      wait_idle_credits(800000.0, ok);
      if (!ok) begin
        slow_starts++;
        note($sformatf("end_early_bursts trial %0d: sender holds %0d credits after 800 us, %0d expected",
                       trial, sender.credits, IDLE_CREDITS));
      end
      read_drops(counts_start);
      sofs_before        = ingress_sof_count;
      rx_before          = receiver.frame_count;
      faults_before      = range_faults;
      trial_horizon_peak = 0;
      end_lags.delete();

      // Send the burst, turning one frame code invalid for a framing loss
      if (kind == 3) begin
        position = stream_word(early, word);
        sender.stream[position][51:48] = 4'h7;
        quiet = 1'b0;
      end
      reference = $realtime;
      release_at_phase(first + count, trial % 5);
      if (kind == 3) begin
        wait (sender.position > position);
        reference = $realtime;
        for (int index = first; index < first + count; index++) uncertain[index] = 1'b1;
        cut[early] = 1'b1;
      end
      while (sender.frames_sent < first + count && $realtime - reference < 800000.0) #50;
      if (kind != 3) reference = sender.eof_time[first + count - 1];
      limit = kind == 3 ? RETRAIN_LIMIT_NS : 5000.0;
      if (kind == 3) ended = "loss";
      else ended = "burst's end";
      time_credits(reference, 800000.0, pulse, idle);

      // Send the frame after the burst and time its credit
      #3000;
      release_frames(first + count + 1);
      while (sender.frames_sent < first + count + 1 && $realtime - reference < 1600000.0) #50;
      time_credits(sender.eof_time[first + count], 800000.0, pulse, probe_idle);
      drain(60000.0, ok);
      settle_credits();
      #1000;
      read_drops(counts_end);
      quiet = 1'b1;

      // Match each egress frame of the trial to its ingress frame
      for (int place = 0; place <= count; place++) begin
        whole[place]   = 0;
        partial[place] = 0;
      end
      stray = 0;
      for (int rx = rx_before; rx < receiver.frame_count; rx++) begin
        int found;

        found = -1;
        for (int index = first; index <= first + count && found < 0; index++)
          if (same_frame(rx, 1'b0, entry_of[index])) begin
            found = index;
            whole[index - first]++;
          end else if (prefix_of(rx, entry_of[index])) begin
            found = index;
            partial[index - first]++;
          end
        if (found < 0) stray++;
      end
      good    = 0;
      doubled = 0;
      fates   = "";
      for (int index = first; index <= first + count; index++) begin
        if (whole[index - first] + partial[index - first] > 1) doubled++;
        if (whole[index - first] == 1 && exp_status[entry_of[index]] == 0) good++;
        fates = {fates, $sformatf(" %0d as expected %0d cut", whole[index - first], partial[index - first])};
      end

      // Count once every frame that reached the ingress FIFO and did not leave whole
      entered   = ingress_sof_count - sofs_before;
      link_lost = sender.frames_begun - first - entered;
      expect6   = kind == 2 ? 1 : 0;
      expect7   = count + 1 - good - link_lost - expect6;
      other     = 0;
      for (int cause = 1; cause <= 5; cause++) other += int'(counts_end[cause] - counts_start[cause]);
      lag = early - first < end_lags.size() ? end_lags[early - first] : -1;
      if (lag >= 0 && lag < 32) lag_seen[lag]++;
      if (idle < 0.0 || idle > limit || probe_idle < 0.0 || probe_idle > 5000.0) begin
        hits++;
        kind_hits[kind]++;
      end
      if (range_faults > faults_before) range_hits++;
      note($sformatf("end_early_bursts trial %0d: frames %0d to %0d and %0d after, frame %0d ended by %s at word %0d, %0.1f ns after its SOF, its end taken %0d core cycles after its dispatch;%s; DROP_COUNT6 +%0d, DROP_COUNT7 +%0d, DROP_COUNT1 to 5 +%0d, %0d lost on the link; idle credits %s after the %s and %s after the frame after it; horizon peak %0d thirds",
                     trial, first, first + count - 1, first + count, early, kinds[kind], word,
                     kind == 3 ? reference - sender.sof_time[early] : sender.eof_time[early] - sender.sof_time[early],
                     lag, fates, counts_end[6] - counts_start[6], counts_end[7] - counts_start[7], other, link_lost,
                     idle < 0.0 ? "none" : $sformatf("%0.2f us", idle / 1000.0), ended,
                     probe_idle < 0.0 ? "none" : $sformatf("%0.2f us", probe_idle / 1000.0), trial_horizon_peak));
      check(doubled == 0 && stray == 0 && whole[count] == 1
            && (kind == 3 || (good == count && whole[early - first] == 1)),
            $sformatf("end_early_bursts trial %0d: every frame leaves once as the model has it", trial),
            $sformatf("%0d left more than once, %0d egress frames of no trial frame, %0d of %0d left whole",
                      doubled, stray, good, count + 1));
      check(link_lost >= 0 && (kind == 3 || link_lost == 0) && int'(counts_end[6] - counts_start[6]) == expect6
            && int'(counts_end[7] - counts_start[7]) == expect7 && other == 0,
            $sformatf("end_early_bursts trial %0d: each frame that did not leave whole counted once, under its cause", trial),
            $sformatf("DROP_COUNT6 +%0d of %0d, DROP_COUNT7 +%0d of %0d, DROP_COUNT1 to 5 +%0d, %0d of %0d frames lost on the link",
                      counts_end[6] - counts_start[6], expect6, counts_end[7] - counts_start[7], expect7, other,
                      link_lost, count + 1));
      check(idle >= 0.0 && idle <= limit && probe_idle >= 0.0 && probe_idle <= 5000.0,
            $sformatf("end_early_bursts trial %0d: idle credits within %0.0f us of the %s and within 5 us of the frame after it",
                      trial, limit / 1000.0, ended),
            $sformatf("%s and %s", idle < 0.0 ? "not in 800 us" : $sformatf("%0.2f us", idle / 1000.0),
                      probe_idle < 0.0 ? "not in 800 us" : $sformatf("%0.2f us", probe_idle / 1000.0)));
    end

    // Report where the early ends fell and how many trials stopped the credits
    begin
      string spread;

      spread = "";
      for (int lag = 0; lag < 32; lag++)
        if (lag_seen[lag] > 0) spread = {spread, $sformatf(" %0d:%0d", lag, lag_seen[lag])};
      note($sformatf("end_early_bursts: early ends taken this many core cycles after their dispatch (cycles:trials)%s", spread));
    end
    note($sformatf("end_early_bursts: %0d of %0d trials late to idle credits (ABORT %0d of %0d, early EOF %0d of %0d, framing loss %0d of %0d), %0d with the horizon out of range, %0d begun without idle credits after 800 us",
                   hits, bursts, kind_hits[1], kind_trials[1], kind_hits[2], kind_trials[2], kind_hits[3],
                   kind_trials[3], range_hits, slow_starts));
    release_frames(frame_total);
  endtask

  // Walks behind two dropped walks, a trial from an idle engine each
  task automatic run_walk_slots();
    int bursts, last;
    bit ok;

    receiver.stall_percent = 0;
    sender.hold_percent    = 0;
    bursts = plan_value("trials");
    note($sformatf("walk_slots: largest chain %0d bytes, T_u %0d words", plan_value("walk_header"), UNLOADED));
    for (int trial = 0; trial < bursts; trial++) begin
      last = plan_value($sformatf("walk_last_%0d", trial));
      ready_traced.push_back(plan_value($sformatf("walk_x_%0d", trial)));
      settle_credits();
      wait_idle_credits(800000.0, ok);
      if (!ok) note($sformatf("walk_slots trial %0d: sender holds %0d credits after 800 us, %0d expected", trial,
                              sender.credits, IDLE_CREDITS));
      release_frames(last);
      drain(100000.0, ok);
      if (!ok) note($sformatf("walk_slots trial %0d: not drained in 100 us", trial));
    end
  endtask

  // Scenario selection
  realtime limit_ns = 20.0e6;

  initial begin
    string  text, family;
    logic [31:0] value;

    $timeformat(-6, 2, " us", 11);
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "+vectors=DIR is required");
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "smoke";
    scenario = scenario_base(scenario);
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("limit_us=%s", text)) limit_ns = text.atoreal() * 1000.0;
    void'($urandom(seed));
    note($sformatf("scenario %s, variant %0d, MAX_DEPTH %0d, seed %0d", scenario, VARIANT,
                   MAX_DEPTH, seed));
    load_vectors();

    // Clocks drift against each other for the whole run
    ref_ppm             = -40.0 + $urandom_range(80);
    sender.ppm_center   = ref_ppm + ($urandom_range(1) ? 165.0 : -165.0);
    sender.ppm_swing    = 50.0;
    sender.drift_period = 30000.0 + $urandom_range(40000);
    sender.hold_percent = 3;
    receiver.stall_percent = 20;
    pin_clocks();
    note($sformatf("reference %0.0f ppm, ingress %0.0f ppm swinging %0.0f ppm", ref_ppm,
                   sender.ppm_center, sender.ppm_swing));

    bring_up();

    // Run every eg_fc_gap_START_END as eg_fc_gap
    family = scenario.len() > 9 && scenario.substr(0, 9) == "eg_fc_gap_" ? "eg_fc_gap" : scenario;
    case (family)
      "ci":           run_soft_reset(0);
      "reset_core":   run_soft_reset(0);
      "reset_egress": run_soft_reset(1);
      "reset_sram":   run_soft_reset(3);
      "reset_ingress": run_clock_loss(1);
      "clock_loss":   run_clock_loss(3);
      "reset_qspi":   run_qspi_reset();
      "retrain":      run_retrain();
      "flush_stopped": run_flush(1'b1);
      "flush_marker": run_flush(1'b0);
      "burst":        run_burst(VARIANT == 1 && MAX_DEPTH > 6 ? 0.0 : 99.0);
      "burst_long":   run_burst_long();
      "burst_stall":  run_burst_stall();
      "rewrite":      run_rewrite();
      "credit_lost":  run_credit_lost();
      "credit_invented": run_credit_invented();
      "credit_withdraw": run_credit_withdraw();
      "stall_long":   run_stall_long();
      "eg_fc_train":  run_eg_fc_train();
      "eg_fc_short":  run_eg_fc_short();
      "eg_fc_dense":  run_eg_fc_short();
      "reset_egress_loaded": run_reset_egress_loaded();
      "reset_core_sweep": run_reset_core_sweep();
      "reset_core_third": run_reset_core_third();
      "reset_core_updates": run_reset_core_updates();
      "reset_core_idle": run_reset_core_idle();
      "reset_core_stalled": run_reset_core_stalled();
      "reset_egress_paused": run_reset_egress_paused();
      "rate_small":   run_burst(99.0);
      "rate_slow":    run_rate_slow();
      "rate_1600", "rate_9216": run_rate_long();
      "rate_mix":     run_rate_mix();
      "burst_header_small", "rate_header_small", "rate_header_74", "rate_header_deep",
        "rate_header_mix", "rate_table_mixed", "rate_table_max",
        "rate_table_mixed_traffic", "rate_table_many": run_header_rate();
      "header_limit": run_header_limit();
      "header_limit_change": run_header_limit_change();
      "header_limit_raise": run_header_limit_raise();
      "header_limit_reset_fc": run_header_limit_reset_fc();
      "stages":       run_stages();
      "scrub_race":   run_scrub_race();
      "table_write_traffic": run_table_write_traffic();

      // Small headers under a larger linked chain
      "table_rate_phase", "table_rate_max", "rate_table_max_74",
        "rate_table_max_fast": run_table_rate();

      // Admission faults at the largest header and under eg_fc
      "credit_largest", "credit_largest_fast", "table_rate_react20": run_table_rate();
      "eg_fc_rate20", "eg_fc_rate30": run_header_rate();
      "eg_fc_gap":    run_eg_fc_train();

      // One-word holds against a sender that stops at once, and long eg_fc trains
      "eg_fc_stop20", "eg_fc_stop30": run_header_rate();
      "eg_fc_train_long", "eg_fc_train_drawn": run_eg_fc_train_long();

      // Frame ends at the length cache's fall, and walks behind dropped walks
      "end_cache_fall":   run_end_cache_fall();
      "end_early_bursts": run_end_early_bursts();
      "walk_slots":       run_walk_slots();

      default:        release_frames(frame_total);
    endcase

    finish_checks();
    if (ready_judged(scenario)) check_ready();
    if (scenario == "scrub_race") scrub_race_checks();
    if (scenario == "table_write_traffic") table_write_checks();
    if (plan_value("window_frames") > 0) rate_window_checks();
    if ($value$plusargs("dump=%s", text)) dump_frames(text);
    reg_read(EVENTS, value);
    note($sformatf("EVENTS %h, host_irq_n %b", value, host_irq_n));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(0);
    $finish;
  end

  // Give up on a hung run
  initial begin
    #1;
    #(limit_ns);
    check(1'b0, "time limit", $sformatf("%0.0f us", limit_ns / 1000.0));
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(0);
  end

endmodule
