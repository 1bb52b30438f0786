// Synthesized netlist testbench

`timescale 1ns / 1ps

module tb_netlist #(
  parameter int VARIANT   = 0,
  parameter int MAX_DEPTH = 6
);

  localparam int MAX_FRAMES = 512;
  localparam int MAX_BYTES  = 1 << 18;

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

  // The netlist has its parameters folded in, so it takes none here
  encap_top dut (
    .clk_ref, .ing_clk, .ing_frame, .ing_data, .ing_fc,
    .eg_clk, .eg_frame, .eg_data, .eg_fc,
    .sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n,
    .sram_bw_n, .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq_n
  );

  ingress_sender #(.MAX_WORDS(1 << 16), .MAX_FRAMES(MAX_FRAMES)) sender (
    .ing_clk, .ing_frame, .ing_data, .ing_fc
  );

  egress_receiver #(.MAX_FRAMES(MAX_FRAMES), .MAX_BYTES(MAX_BYTES)) receiver (
    .eg_clk, .eg_frame, .eg_data, .eg_fc
  );

  qspi_host host (.qspi_sck, .qspi_cs_n, .qspi_io);

  // Put the SRAM behind the board delays of the interface timing budget
  // The board model takes the written data from the pins and the release
  // from the net of the top that drives every pad's T, which keeps its name
  // in the netlist.
  logic [35:0] pin_read;

  sram_board board (
    .sram_clk, .sram_addr, .dq_out(sram_dq), .dq_release(dut.sram_dq_release), .pin_read,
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

  // Vectors
  string       vectors;
  int          handle, op, frames, expected, words, index, status, header, length, offset;
  logic [31:0] address, value, mask, seen;
  logic [7:0]  exp_bytes [0:MAX_BYTES-1];
  int          exp_status [0:MAX_FRAMES-1];
  int          exp_length [0:MAX_FRAMES-1];
  int          exp_offset [0:MAX_FRAMES-1];
  string       name;
  int          number;
  int          errors, accesses;
  realtime     quiet_since;

  function automatic bit frame_matches(input int rx);
    if (receiver.frame_aborted[rx] != (exp_status[rx] == 1)) return 1'b0;
    if (receiver.frame_length[rx] != exp_length[rx]) return 1'b0;
    for (int position = 0; position < exp_length[rx]; position++)
      if (receiver.frame_bytes[receiver.frame_offset[rx] + position]
          != exp_bytes[exp_offset[rx] + position])
        return 1'b0;
    return 1'b1;
  endfunction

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
          if ((got & under) == want) break;
        end
        if ((got & under) != want) begin
          mismatches++;
          if (mismatches <= 5)
            $display("[%t] %s line %0d: %h reads %h, expected %h under %h", $realtime, file,
                     count, where[15:0], got, want, under);
        end
      end
    end
    $fclose(source);
  endtask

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
    seen = '0;
    for (int attempt = 0; attempt < 100 && seen[31:16] != 16'hEC47; attempt++)
      host.read(ID, seen);
    check(seen[31:16] == 16'hEC47 && seen[15:8] == 8'(VARIANT) && seen[7:0] == 8'(MAX_DEPTH),
          "ID after reset", $sformatf("%h", seen));

    host.write(CONTROL, 32'h4);
    host.write(INGRESS_DELAY, 32'd32);
    host.write(CONTROL, 32'h0);

    seen = '0;
    for (int attempt = 0; attempt < 200 && (seen & 32'h7) != 32'h7; attempt++)
      host.read(STATUS, seen);
    check((seen & 32'h7) == 32'h7, "PLLs locked", $sformatf("STATUS %h", seen));

    run_accesses("regs.txt", errors, accesses);
    check(errors == 0, "table load", $sformatf("%0d accesses, %0d errors", accesses, errors));

    // Send the frames and wait for egress to go quiet
    wait (!ing_fc);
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
      if (!frame_matches(rx)) begin
        errors++;
        if (errors <= 5)
          $display("[%t] egress frame %0d (%0d bytes) differs from the model (%0d bytes)",
                   $realtime, rx, receiver.frame_length[rx], exp_length[rx]);
      end
    check(receiver.frame_count == expected && errors == 0, "frames against the model",
          $sformatf("%0d of %0d received, %0d wrong", receiver.frame_count, expected, errors));
    check(receiver.link_errors == 0, "egress link grammar",
          $sformatf("%0d errors%s%s", receiver.link_errors,
                    receiver.first_error == "" ? "" : ", first: ", receiver.first_error));

    // Read the drop and counter registers back
    run_accesses("readback.txt", errors, accesses);
    check(errors == 0, "drop counts and counter sets",
          $sformatf("%0d accesses, %0d errors", accesses, errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #5000000;
    check(1'b0, "time limit", "5 ms");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

endmodule
