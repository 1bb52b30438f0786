// Four-state testbench

`timescale 1ns / 1ps

module tb_icarus #(
  parameter int VARIANT   = 0,
  parameter int MAX_DEPTH = 6
);

  localparam int MAX_FRAMES = 64;
  localparam int MAX_BYTES  = 1 << 16;

  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CONTROL       = 16'h0001;
  localparam logic [15:0] STATUS        = 16'h0002;
  localparam logic [15:0] INGRESS_DELAY = 16'h0005;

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

  ingress_sender #(.MAX_WORDS(4096), .MAX_FRAMES(MAX_FRAMES)) sender (
    .ing_clk, .ing_frame, .ing_data, .ing_fc
  );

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

  initial begin
    clk_ref = 1'b0;
    forever #20.0 clk_ref = !clk_ref;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name, input string detail);
    if (ok) passed++;
    else    failed++;
    $display("[%t] %s: %s, %s", $realtime, ok ? "PASS" : "FAIL", name, detail);
  endtask

  // Reset window
  // The window closes when every clock domain has left reset for the first
  // time. The QSPI domain shares the reference reset.
  wire [4:0] domain_resets = {dut.u_shell.rst_ref, dut.rst_core, dut.u_shell.rst_sram, dut.u_shell.rst_egress,
                              dut.u_shell.rst_ingress};
  bit      watching = 1'b0;
  realtime window_end;

  initial begin
    wait (domain_resets === 5'b0);
    window_end = $realtime;
    watching   = 1'b1;
    $display("[%t] every domain out of reset, watching the controls", $realtime);
  end

  // Control outputs
  // Output pins other than the data buses, the enables of the two
  // bidirectional buses, and the handshakes between the units of the top.
  // Frame flags count only while their valid is asserted.
  wire        pin_fc        = ing_fc;
  wire [1:0]  pin_clocks    = {eg_clk, sram_clk};
  wire        pin_frame     = eg_frame;
  wire [19:0] pin_address   = sram_addr;
  wire [7:0]  pin_strobes   = {sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n, sram_bw_n};
  wire        pin_irq       = host_irq_n;
  wire [39:0] bus_enables   = {dut.qspi_release, dut.sram_dq_release};
  wire [3:0]  ingress_ready = {dut.u_shell.rx_valid, dut.u_shell.rx_ready, dut.in_valid, dut.in_ready};
  wire [3:0]  order_ready   = {dut.order_valid, dut.order_ready, dut.u_shell.order_slice_valid,
                               dut.u_shell.order_slice_ready};
  wire [3:0]  lane_ready    = {dut.lane_valid, dut.lane_ready};
  wire [5:0]  merge_ready   = {dut.u_shell.merge_order_valid, dut.u_shell.merge_order_ready, dut.u_shell.merge_lane_valid,
                               dut.u_shell.merge_lane_ready};
  wire [1:0]  tx_ready      = {dut.u_shell.tx_valid, dut.u_shell.tx_ready};
  wire [2:0]  table_port    = {dut.table_valid, dut.table_ready, dut.table_done};
  wire [4:0]  event_valid   = {dut.cnt_valid, dut.drop_valid};
  wire [3:0]  link_controls = {dut.grant_clear, dut.u_shell.fc_in, dut.u_shell.sent_word, dut.u_shell.rx_locked};
  wire [12:0] frame_flags   = {
    {3{dut.u_shell.rx_valid}} & {dut.u_shell.rx_sof, dut.u_shell.rx_eof, dut.u_shell.rx_error},
    {3{dut.in_valid}} & {dut.in_sof, dut.in_eof, dut.in_error},
    dut.lane_valid & dut.lane_sof, dut.lane_valid & dut.lane_eof,
    {3{dut.u_shell.tx_valid}} & {dut.u_shell.tx_sof, dut.u_shell.tx_eof, dut.u_shell.tx_abort}
  };

  wire [79:0] controls = {pin_fc, pin_clocks, pin_frame, pin_address, pin_strobes, pin_irq,
                          bus_enables, ingress_ready, order_ready, lane_ready, merge_ready,
                          tx_ready, table_port, event_valid, link_controls, frame_flags};

  // Test for X and Z through a reduction, because $isunknown of a
  // concatenation of nets reads true in Icarus 13 even when every bit is known
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic string unknown_names();
    string names;

    names = "";
    if (unknown(pin_fc))        names = {names, " ing_fc"};
    if (unknown(pin_clocks))    names = {names, " eg_clk/sram_clk"};
    if (unknown(pin_frame))     names = {names, " eg_frame"};
    if (unknown(pin_address))   names = {names, " sram_addr"};
    if (unknown(pin_strobes))   names = {names, " sram_ce_n/we_n/oe_n/adv_n/bw_n"};
    if (unknown(pin_irq))       names = {names, " host_irq_n"};
    if (unknown(bus_enables))   names = {names, " qspi_release/sram_dq_release"};
    if (unknown(ingress_ready)) names = {names, " rx/in valid/ready"};
    if (unknown(order_ready))   names = {names, " order valid/ready"};
    if (unknown(lane_ready))    names = {names, " lane valid/ready"};
    if (unknown(merge_ready))   names = {names, " merger valid/ready"};
    if (unknown(tx_ready))      names = {names, " tx valid/ready"};
    if (unknown(table_port))    names = {names, " table valid/ready/done"};
    if (unknown(event_valid))   names = {names, " cnt_valid/drop_valid"};
    if (unknown(link_controls)) names = {names, " grant_clear/fc_in/sent_word/rx_locked"};
    if (unknown(frame_flags))   names = {names, " sof/eof/error/abort"};
    return names;
  endfunction

  // Watch every control once the reset window has closed
  // An unknown value counts only if it is still there a picosecond later,
  // because Icarus updates a concatenation of nets a delta cycle after its
  // parts and so shows X for zero time where no part was X.
  int    unknown_events = 0;
  string first_unknown  = "";
  string last_unknown   = "";

  task automatic confirm_unknown();
    string names;

    #0.001;
    if (!unknown(controls)) return;
    unknown_events++;
    names = unknown_names();
    last_unknown = $sformatf("last at %0.3f us:%s", $realtime / 1000.0, names);
    if (first_unknown == "") begin
      first_unknown = $sformatf("first at %0.3f us:%s", $realtime / 1000.0, names);
      $display("[%t] unknown control:%s", $realtime, names);
    end
  endtask

  always @(controls or watching)
    if (watching && unknown(controls))
      fork
        confirm_unknown();
      join_none

  // Vectors
  string       vectors;
  int          handle, op, frames, expected, words, index, status, header, length, offset;
  logic [31:0] seen;
  logic [7:0]  exp_bytes [0:MAX_BYTES-1];
  int          exp_status [0:MAX_FRAMES-1];
  int          exp_length [0:MAX_FRAMES-1];
  int          exp_offset [0:MAX_FRAMES-1];
  string       name;
  int          number;
  int          errors, accesses;
  realtime     quiet_since;

  // Run a file of register accesses
  // Operation 0 writes, 1 polls until the masked value matches, 2 reads once
  // and compares.
  task automatic run_accesses(input string file, output int mismatches, output int count);
    int          source;
    logic [31:0] where, want, under, got;

    source = $fopen({vectors, "/", file}, "r");
    if (source == 0) $fatal(1, "cannot open %s/%s", vectors, file);
    mismatches = 0;
    count      = 0;
    while ($fscanf(source, "%h %h %h %h", op, where, want, under) == 4) begin
      count++;
      if (op == 0) host.write(where[15:0], want);
      else begin
        for (int attempt = 0; attempt < (op == 1 ? 20 : 1); attempt++) begin
          host.read(where[15:0], got);
          if ((got & under) === want) break;
        end
        if ((got & under) !== want) begin
          mismatches++;
          if (mismatches <= 5)
            $display("[%t] %s line %0d: %h reads %h, expected %h under %h", $realtime, file,
                     count, where[15:0], got, want, under);
        end
      end
    end
    $fclose(source);
  endtask

  function automatic bit frame_matches(input int rx);
    if (receiver.frame_aborted[rx] != (exp_status[rx] == 1)) return 1'b0;
    if (receiver.frame_length[rx] != exp_length[rx]) return 1'b0;
    for (int position = 0; position < exp_length[rx]; position++)
      if (receiver.frame_bytes[receiver.frame_offset[rx] + position]
          !== exp_bytes[exp_offset[rx] + position])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "+vectors=DIR is required");
    $timeformat(-6, 2, " us", 11);
    sender.hold_percent = 0;
    receiver.stall_percent = 0;

    // Read the scenario
    handle = $fopen({vectors, "/summary.txt"}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/summary.txt", vectors);
    while ($fscanf(handle, "%s %d", name, number) == 2) begin
      if (name == "ingress_words") words = number;
      if (name == "frames") frames = number;
      if (name == "egress_frames") expected = number;
    end
    $fclose(handle);
    if (expected > MAX_FRAMES) $fatal(1, "%0d frames is more than this testbench holds", expected);
    sender.load({vectors, "/ingress_words.hex"}, words);
    $readmemh({vectors, "/exp_bytes.hex"}, exp_bytes);
    handle = $fopen({vectors, "/exp_frames.txt"}, "r");
    for (int entry = 0; entry < expected; entry++) begin
      if ($fscanf(handle, "%d %d %d %d %d", index, status, header, length, offset) != 5)
        $fatal(1, "exp_frames.txt ends at line %0d", entry + 1);
      exp_status[entry] = status;
      exp_length[entry] = length;
      exp_offset[entry] = offset;
    end
    $fclose(handle);

    // Bring the engine up
    seen = 'x;
    for (int attempt = 0; attempt < 100 && seen[31:16] !== 16'hEC47; attempt++)
      host.read(ID, seen);
    check(seen[31:16] === 16'hEC47, "ID after reset", $sformatf("%h", seen));

    host.write(CONTROL, 32'h4);
    host.write(INGRESS_DELAY, 32'd32);
    host.write(CONTROL, 32'h0);

    seen = 'x;
    for (int attempt = 0; attempt < 200 && (seen & 32'h7) !== 32'h7; attempt++)
      host.read(STATUS, seen);
    check((seen & 32'h7) === 32'h7, "PLLs locked", $sformatf("STATUS %h", seen));

    run_accesses("regs.txt", errors, accesses);
    check(errors == 0, "table load", $sformatf("%0d accesses, %0d errors", accesses, errors));

    // Send the frames and wait for egress to go quiet
    wait (ing_fc === 1'b0);
    check(receiver.locked, "links trained", $sformatf("ing_fc low at %0.2f us",
                                                      $realtime / 1000.0));
    sender.release_limit = frames;
    sender.enable = 1'b1;
    quiet_since = $realtime;
    while ($realtime - quiet_since < 3000.0) begin
      #100;
      if (receiver.frame_count < expected || sender.frames_sent < frames)
        quiet_since = $realtime;
    end

    errors = 0;
    for (int rx = 0; rx < receiver.frame_count && rx < expected; rx++)
      if (!frame_matches(rx)) errors++;
    check(receiver.frame_count == expected && errors == 0, "frames against the model",
          $sformatf("%0d of %0d received, %0d wrong", receiver.frame_count, expected, errors));

    // Read the drop and counter registers back
    run_accesses("readback.txt", errors, accesses);
    check(errors == 0, "drop counts and counter sets",
          $sformatf("%0d accesses, %0d errors", accesses, errors));

    if (first_unknown == "") first_unknown = "none seen";
    check(watching && unknown_events == 0, "no unknown control after the reset window",
          $sformatf("window closed at %0.3f us, %0d events, %s%s%s", window_end / 1000.0,
                    unknown_events, first_unknown, last_unknown == "" ? "" : ", ",
                    last_unknown));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #1000000;
    check(1'b0, "time limit", "1 ms");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

endmodule
