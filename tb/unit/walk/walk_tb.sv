// Walk rate testbench

`timescale 1ns / 1ps

module walk_tb;
  import encap_pkg::descriptor_t;

  parameter int VARIANT = 0;
  parameter int MAX_DEPTH = 6;

  localparam int TABLE_LIMIT = 3072;
  localparam int DESC_LIMIT = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Chain core
  logic [1:0]             desc_valid;
  logic [1:0]             desc_ready;
  descriptor_t [1:0]      desc;
  logic [1:0][1:0]        slot_free;
  logic [1:0]             entry_valid;
  logic [1:0]             entry_slot;
  logic [1:0][2:0]        entry_index;
  logic [1:0][511:0]      entry_data;
  logic [1:0]             done_valid;
  logic [1:0]             done_slot;
  logic [1:0][2:0]        done_cause;
  logic [1:0][2:0]        done_depth;
  descriptor_t [1:0]      done_desc;
  logic [1:0][2:0]        walk_wait;
  logic [1:0]             flush = '0;
  logic                   wr_valid = 1'b0;
  logic                   wr_ready;
  logic [11:0]            wr_pointer = '0;
  logic [511:0]           wr_data = '0;
  logic [18:0]            wr_inject = '0;
  logic                   wr_done;
  logic                   scrub_enable = 1'b0;
  logic                   ecc_corrected;
  logic                   ecc_uncorrectable;
  logic                   scrub_corrected;

  chain_core #(.MAX_DEPTH(MAX_DEPTH)) chain (.*);

  // Two assemblers, drained at full rate, or by the shifters with +shift
  bit                     shift_mode = 1'b0;
  logic [1:0]             info_valid;
  logic [1:0]             info_ready;
  logic [1:0][9:0]        info_length;
  logic [1:0][2:0]        info_cause;
  logic [1:0][63:0]       info_desc;
  logic [1:0]             hdr_valid;
  logic [1:0]             hdr_ready;
  logic [1:0][127:0]      hdr_data;
  logic [1:0][4:0]        hdr_bytes;
  logic [1:0]             hdr_last;

  for (genvar l = 0; l < 2; l++) begin : lane
    header_asm #(
      .VARIANT   (VARIANT),
      .MAX_DEPTH (MAX_DEPTH)
    ) assembler (
      .clk         (clk),
      .rst         (rst),
      .flush       (flush[l]),
      .slot_free   (slot_free[l]),
      .entry_valid (entry_valid[l]),
      .entry_slot  (entry_slot[l]),
      .entry_index (entry_index[l]),
      .entry_data  (entry_data[l]),
      .done_valid  (done_valid[l]),
      .done_slot   (done_slot[l]),
      .done_cause  (done_cause[l]),
      .done_depth  (done_depth[l]),
      .done_desc   (done_desc[l]),
      .info_valid  (info_valid[l]),
      .info_ready  (info_ready[l]),
      .info_length (info_length[l]),
      .info_cause  (info_cause[l]),
      .info_desc   (info_desc[l]),
      .hdr_valid   (hdr_valid[l]),
      .hdr_ready   (hdr_ready[l]),
      .hdr_data    (hdr_data[l]),
      .hdr_bytes   (hdr_bytes[l]),
      .hdr_last    (hdr_last[l])
    );
  end

  // Insertion shifters behind the assemblers, their output always ready
  logic [1:0]             pay_valid;
  logic [1:0]             pay_ready;
  logic [1:0]             pay_room;
  logic [1:0][127:0]      pay_data;
  logic [1:0][4:0]        pay_bytes;
  logic [1:0]             pay_last;
  logic [1:0]             shift_info_ready;
  logic [1:0]             shift_hdr_ready;
  logic [1:0]             out_valid;
  logic [1:0][1:0]        out_kind;
  logic [1:0][4:0]        out_bytes;
  logic [1:0]             out_sof;
  logic [1:0]             out_eof;
  logic [1:0]             out_error;

  for (genvar l = 0; l < 2; l++) begin : shifter
    /* verilator lint_off PINCONNECTEMPTY */
    insert_shift shift (
      .clk               (clk),
      .rst               (rst),
      .flush             (flush[l]),
      .flush_marker      (1'b0),
      .egress_held       (1'b0),
      .pay_valid         (pay_valid[l]),
      .pay_ready         (pay_ready[l]),
      .pay_room          (pay_room[l]),
      .pay_data          (pay_data[l]),
      .pay_bytes         (pay_bytes[l]),
      .pay_last          (pay_last[l]),
      .pay_error         (1'b0),
      .pay_cause         (3'd0),
      .pay_used          (),
      .info_valid        (shift_mode && info_valid[l]),
      .info_ready        (shift_info_ready[l]),
      .info_length       (info_length[l]),
      .info_cause        (info_cause[l]),
      .info_desc         (info_desc[l]),
      .hdr_valid         (shift_mode && hdr_valid[l]),
      .hdr_ready         (shift_hdr_ready[l]),
      .hdr_data          (hdr_data[l]),
      .hdr_bytes         (hdr_bytes[l]),
      .hdr_last          (hdr_last[l]),
      .out_valid         (out_valid[l]),
      .out_ready         (1'b1),
      .out_kind          (out_kind[l]),
      .out_data          (),
      .out_bytes         (out_bytes[l]),
      .out_sof           (out_sof[l]),
      .out_eof           (out_eof[l]),
      .out_error         (out_error[l]),
      .cnt_valid         (),
      .cnt_set           (),
      .cnt_in_bytes      (),
      .cnt_out_bytes     (),
      .drop_valid        (),
      .drop_cause        (),
      .walk_length_valid (),
      .walk_length       (),
      .walk_dropped      (),
      .marker_pending    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign info_ready[l] = shift_mode ? shift_info_ready[l] : 1'b1;
    assign hdr_ready[l] = shift_mode ? shift_hdr_ready[l] : 1'b1;
  end

  // Stimulus
  logic [11:0]  table_pointer [TABLE_LIMIT];
  logic [511:0] table_data [TABLE_LIMIT];
  logic [63:0]  desc_list0 [DESC_LIMIT];
  logic [63:0]  desc_list1 [DESC_LIMIT];
  int           entries;
  int           packets;
  longint       limit;
  string        folder;
  int           log;

  int           offered [2] = '{0, 0};
  int           infos [2] = '{0, 0};
  int           lasts [2] = '{0, 0};
  int           ends [2] = '{0, 0};
  longint       info_since [2] = '{-1, -1};
  longint       header_since [2] = '{-1, -1};
  int           written = 0;
  logic         go = 1'b0;

  // Offer descriptors back to back on both lanes
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      desc_valid[l] = go && offered[l] < packets;
      desc[l] = l == 0 ? desc_list0[offered[0] < DESC_LIMIT ? offered[0] : 0]
                       : desc_list1[offered[1] < DESC_LIMIT ? offered[1] : 0];
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (desc_valid[l] && desc_ready[l]) begin
        $fwrite(log, "D %0d %0d %016h\n", l, cycle, desc[l]);
        offered[l] <= offered[l] + 1;
      end
    end
  end

  // Feed each shifter the payload of its lane's packets in descriptor
  // order, S - 4 bytes a packet, while its room flag is up
  int           pay_packet [2] = '{0, 0};
  int           pay_sent [2] = '{0, 0};

  function automatic int payload_bytes(input int lane, input int packet);
    descriptor_t d;
    d = lane == 0 ? desc_list0[packet] : desc_list1[packet];
    return int'(d.length) - 4;
  endfunction

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      int left;
      left = pay_packet[l] < packets ? payload_bytes(l, pay_packet[l]) - pay_sent[l] : 0;
      pay_valid[l] = shift_mode && go && pay_packet[l] < packets && pay_room[l];
      pay_bytes[l] = 5'(left >= 16 ? 16 : left);
      pay_last[l] = left <= 16;
      pay_data[l] = {32'(pay_packet[l]), 32'(pay_sent[l]), 64'h5a5a_0000_0000_a5a5};
    end
  end

  always @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (pay_valid[l] && pay_ready[l]) begin
        if (pay_last[l]) begin
          pay_packet[l] <= pay_packet[l] + 1;
          pay_sent[l] <= 0;
        end else begin
          pay_sent[l] <= pay_sent[l] + 16;
        end
      end

  // Log every walk end, info and header beat taken, and every shifter beat
  // An info line ends with the cycle in which the info was first offered
  // and the first cycle in which its header's first beat was ready too. No
  // header beat shows on the ports before its info is taken, so that
  // readiness is read from the assembler's datapath.
  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < 2; l++) begin
        if (done_valid[l])
          $fwrite(log, "W %0d %0d %0d %0d %0d %016h\n", l, cycle, done_slot[l], done_cause[l], done_depth[l],
                  done_desc[l]);
        if (info_valid[l] && info_since[l] < 0)
          info_since[l] = cycle;
        if (info_valid[l] && header_since[l] < 0
            && (l == 0 ? lane[0].assembler.beat_valid : lane[1].assembler.beat_valid))
          header_since[l] = cycle;
        if (info_valid[l] && info_ready[l]) begin
          $fwrite(log, "I %0d %0d %0d %0d %016h %0d %0d\n", l, cycle, info_cause[l], info_length[l],
                  info_desc[l], info_since[l], header_since[l]);
          infos[l] <= infos[l] + 1;
          info_since[l] = -1;
          header_since[l] = -1;
        end
        if (out_valid[l]) begin
          $fwrite(log, "O %0d %0d %0d %0d %0d %0d %0d\n", l, cycle, out_kind[l], out_sof[l], out_eof[l],
                  out_bytes[l], out_error[l]);
          if (out_eof[l])
            ends[l] <= ends[l] + 1;
        end
        if (hdr_valid[l] && hdr_ready[l]) begin
          $fwrite(log, "B %0d %0d %032h %0d %0d\n", l, cycle, hdr_data[l], hdr_bytes[l], hdr_last[l]);
          if (hdr_last[l])
            lasts[l] <= lasts[l] + 1;
        end
      end
    end
  end

  always @(posedge clk)
    if (wr_done)
      written <= written + 1;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      $display("walk_tb: no +dir");
      $finish;
    end
    if (!$value$plusargs("entries=%d", entries) || !$value$plusargs("packets=%d", packets)) begin
      $display("walk_tb: no +entries or +packets");
      $finish;
    end
    if (!$value$plusargs("limit=%d", limit))
      limit = 200000;
    shift_mode = $test$plusargs("shift");
    $readmemh({folder, "/pointer.hex"}, table_pointer, 0, entries - 1);
    $readmemh({folder, "/data.hex"}, table_data, 0, entries - 1);
    $readmemh({folder, "/desc0.hex"}, desc_list0, 0, packets - 1);
    $readmemh({folder, "/desc1.hex"}, desc_list1, 0, packets - 1);
    log = $fopen({folder, "/walk.log"}, "w");

    // Hold reset
    repeat (8) @(posedge clk);
    #1 rst = 1'b0;
    repeat (2) @(posedge clk);

    // Load the table through the write port
    for (int i = 0; i < entries; i++) begin
      #1;
      wr_valid = 1'b1;
      wr_pointer = table_pointer[i];
      wr_data = table_data[i];
      do @(posedge clk); while (!wr_ready);
      #1 wr_valid = 1'b0;
      while (written <= i) @(posedge clk);
    end
    #1 wr_valid = 1'b0;
    while (written < entries) @(posedge clk);
    $display("walk_tb: %0d entries written by cycle %0d", entries, cycle);
    $fwrite(log, "T %0d %0d\n", cycle, entries);

    // Offer descriptors and wait for every header, and every packet with +shift
    #1 go = 1'b1;
    while ((infos[0] < packets || infos[1] < packets || lasts[0] < packets || lasts[1] < packets
            || (shift_mode && (ends[0] < packets || ends[1] < packets))) && cycle < limit)
      @(posedge clk);
    repeat (50) @(posedge clk);
    $fwrite(log, "S %0d %0d %0d %0d %0d\n", cycle, infos[0], infos[1], lasts[0], lasts[1]);
    $fclose(log);
    $display("walk_tb: %0d and %0d infos, %0d and %0d headers by cycle %0d", infos[0], infos[1],
             lasts[0], lasts[1], cycle);
    $finish;
  end

endmodule
