// Register file against resets in flight
`timescale 1ns/1ps

module tb_reg_file;

  localparam logic [15:0] EVENTS          = 16'h0003;
  localparam logic [15:0] IRQ_MASK        = 16'h0004;
  localparam logic [15:0] HEADER_LIMIT    = 16'h0006;
  localparam logic [15:0] TABLE_COMMIT    = 16'h0020;
  localparam logic [15:0] SCRUB_CORRECTED = 16'h0028;
  localparam logic [15:0] RETRAINS        = 16'h0039;
  localparam logic [15:0] COUNTER_INDEX   = 16'h0040;
  localparam logic [15:0] COUNTER_STATUS  = 16'h0041;

  logic clk_ref = 1'b0, rst_ref = 1'b1;
  always #20 clk_ref = !clk_ref;

  logic              request = 1'b0, request_write = 1'b0;
  logic [15:0]       request_address = '0;
  logic [31:0]       request_data = '0, read_data;
  logic [3:0]        soft_reset;
  logic              scrub_enable;
  logic [6:0]        ingress_delay;
  logic              link_lost = 1'b0, sram_in_reset = 1'b0;
  logic              commit_go, commit_done = 1'b0, core_held = 1'b0;
  logic [11:0]       commit_pointer;
  logic [511:0]      commit_data;
  logic [18:0]       commit_inject;
  logic              counts_valid = 1'b0;
  logic [9:0][31:0]  counts = '0;
  logic              counter_go, counter_clear, counter_done = 1'b0, counter_held = 1'b0;
  logic [17:0]       counter_set;
  logic [2:0][35:0]  counter_result = '0;
  logic              host_irq_n;
  logic [9:0]        header_max = 10'd444;
  logic              limit_go, limit_done = 1'b0, limit_settled = 1'b1, header_over = 1'b0;
  logic [9:0]        limit_sent;

  reg_file dut (
    .clk_ref, .rst_ref, .id_variant(8'd1), .id_depth(8'd6), .header_max,
    .request, .request_write, .request_address, .request_data, .read_data,
    .soft_reset, .scrub_enable, .ingress_delay,
    .core_lock(1'b1), .sram_lock(1'b1), .egress_lock(1'b1), .ingress_present(1'b1), .ingress_locked(1'b1),
    .core_in_reset(core_held), .egress_in_reset(1'b0), .ingress_in_reset(1'b0), .sram_in_reset, .link_lost,
    .egress_fc(1'b0), .ingress_fc(1'b0),
    .commit_go, .commit_pointer, .commit_data, .commit_inject, .commit_done, .core_held,
    .counts_valid, .counts, .limit_go, .limit_sent, .limit_done, .limit_settled, .header_over,
    .counter_go, .counter_set, .counter_clear, .counter_done, .counter_held, .counter_result,
    .host_irq_n
  );

  int passed = 0, failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS  %s", what);
    end else begin
      failed++;
      $display("FAIL  %s", what);
    end
  endtask

  // Hand one request over as the QSPI port does, fields first, then the toggle
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_ref);
    request_write   <= write;
    request_address <= address;
    request_data    <= data;
    @(posedge clk_ref);
    request <= !request;
    repeat (6) @(posedge clk_ref);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, '0);
    value = read_data;
  endtask

  // Count the strobes towards the core and the SRAM domain
  int commit_gos = 0, counter_gos = 0, limit_gos = 0;

  always @(posedge clk_ref) begin
    if (commit_go)  commit_gos++;
    if (counter_go) counter_gos++;
    if (limit_go)   limit_gos++;
  end

  // Check that the value sent to the core holds from each request to its answer
  logic       limit_open = 1'b0;
  logic [9:0] limit_held;
  int         limit_moved = 0;

  always @(posedge clk_ref) begin
    if (limit_open && limit_sent !== limit_held) limit_moved++;
    if (limit_go) begin
      limit_open <= 1'b1;
      limit_held <= limit_sent;
    end
    if (limit_done || core_held) limit_open <= 1'b0;
  end

  // Answer the request as the host bridge does once the core has taken the
  // value, and raise the settled level if the core has it in effect
  task automatic limit_answer(input bit settle);
    limit_settled <= 1'b0;
    @(posedge clk_ref) limit_done <= 1'b1;
    @(posedge clk_ref) limit_done <= 1'b0;
    repeat (2) @(posedge clk_ref);
    if (settle) begin
      limit_settled <= 1'b1;
      repeat (3) @(posedge clk_ref);
    end
  endtask

  // Read HEADER_LIMIT and compare its three fields
  task automatic limit_expect(input int written, input int effect, input bit pending, input string what);
    logic [31:0] value;
    read(HEADER_LIMIT, value);
    check(value == {pending, 5'd0, 10'(effect), 6'd0, 10'(written)},
          $sformatf("%s: HEADER_LIMIT reads written %0d, in effect %0d, pending %b (read %h)",
                    what, value[9:0], value[25:16], value[31], value));
  endtask

  initial begin
    logic [31:0] value;
    int          earlier;

    $display("reg_file: reset");
    repeat (4) @(posedge clk_ref);
    rst_ref <= 1'b0;
    repeat (4) @(posedge clk_ref);
    limit_expect(444, 444, 0, "HEADER_LIMIT after power-up");
    check(limit_gos == 0, "no request to the core for the reset value");

    // Events, mask and interrupt
    $display("reg_file: EVENTS, IRQ_MASK and host_irq_n");
    access(1'b1, IRQ_MASK, 32'h1);
    read(IRQ_MASK, value);
    check(value == 32'h1, $sformatf("IRQ_MASK reads back 1, read %h", value));
    check(host_irq_n === 1'b1, "host_irq_n high with no event");
    @(posedge clk_ref) link_lost <= 1'b1;
    @(posedge clk_ref) link_lost <= 1'b0;
    repeat (2) @(posedge clk_ref);
    read(EVENTS, value);
    check(value[0] === 1'b1, $sformatf("EVENTS bit 0 set by a link loss, read %h", value));
    check(host_irq_n === 1'b0, "host_irq_n low for an unmasked event");
    read(RETRAINS, value);
    check(value == 32'd1, $sformatf("RETRAINS counts the link loss, read %0d", value));
    access(1'b1, EVENTS, 32'h1);
    read(EVENTS, value);
    check(value[0] === 1'b0, $sformatf("EVENTS bit 0 cleared by writing one, read %h", value));
    repeat (2) @(posedge clk_ref);
    check(host_irq_n === 1'b1, "host_irq_n high again after the clear");

    // Counter copy
    $display("reg_file: SCRUB_CORRECTED");
    @(posedge clk_ref);
    counts[9]    <= 32'd17;
    counts_valid <= 1'b1;
    @(posedge clk_ref);
    counts_valid <= 1'b0;
    read(SCRUB_CORRECTED, value);
    check(value == 32'd17, $sformatf("SCRUB_CORRECTED reads the scrubber count, read %0d", value));

    // Table commit lost to a core reset after it was sent
    $display("reg_file: table commit in flight at a core reset");
    access(1'b1, TABLE_COMMIT, 32'h8000_0011);
    read(TABLE_COMMIT, value);
    check(value[30] === 1'b1, $sformatf("commit busy ahead of the reset, read %h", value));
    core_held <= 1'b1;
    repeat (4) @(posedge clk_ref);
    read(TABLE_COMMIT, value);
    check(value[30:28] == 3'b010, $sformatf("commit lost to the reset reads not ready without busy or done, read %h",
                                            value));
    core_held <= 1'b0;
    repeat (4) @(posedge clk_ref);
    read(TABLE_COMMIT, value);
    check(value[30:28] == 3'b010, $sformatf("lost commit still reads not ready after the reset, read %h", value));
    earlier = commit_gos;
    access(1'b1, TABLE_COMMIT, 32'h8000_0011);
    check(commit_gos == earlier + 1, "commit_go for the first commit after the core reset");
    @(posedge clk_ref) commit_done <= 1'b1;
    @(posedge clk_ref) commit_done <= 1'b0;
    read(TABLE_COMMIT, value);
    check(value[30:28] == 3'b001, $sformatf("commit after the core reset reads done, read %h", value));

    // Counter command lost to an SRAM reset after it was sent
    $display("reg_file: counter command in flight at an SRAM reset");
    earlier = counter_gos;
    access(1'b1, COUNTER_INDEX, 32'h8000_0005);
    check(counter_gos == earlier + 1, "counter_go for a command with the crossing open");
    sram_in_reset <= 1'b1;
    counter_held  <= 1'b1;
    repeat (4) @(posedge clk_ref);
    read(COUNTER_STATUS, value);
    check(value[2:0] == 3'b100, $sformatf("command lost to the reset reads not ready, read %h", value));
    sram_in_reset <= 1'b0;
    repeat (4) @(posedge clk_ref);
    read(COUNTER_STATUS, value);
    check(value[2:0] == 3'b100, $sformatf("lost command still reads not ready after the reset, read %h", value));

    // Counter command waiting for the crossing when the SRAM domain resets
    $display("reg_file: counter command waiting at an SRAM reset");
    earlier = counter_gos;
    access(1'b1, COUNTER_INDEX, 32'h8000_0006);
    read(COUNTER_STATUS, value);
    check(value[2:0] == 3'b001, $sformatf("command waits busy while the crossing is closed, read %h", value));
    check(counter_gos == earlier, "no counter_go while the crossing is closed");
    sram_in_reset <= 1'b1;
    repeat (4) @(posedge clk_ref);
    sram_in_reset <= 1'b0;
    counter_held  <= 1'b0;
    repeat (4) @(posedge clk_ref);
    read(COUNTER_STATUS, value);
    check(value[2:0] == 3'b100, $sformatf("waiting command refused by the reset, read %h", value));
    check(counter_gos == earlier, "no counter_go for the refused command");

    // First command after the reset completes
    earlier = counter_gos;
    access(1'b1, COUNTER_INDEX, 32'h8000_0007);
    check(counter_gos == earlier + 1, "counter_go for the first command after the SRAM reset");
    @(posedge clk_ref) counter_done <= 1'b1;
    @(posedge clk_ref) counter_done <= 1'b0;
    read(COUNTER_STATUS, value);
    check(value[2:0] == 3'b010, $sformatf("command after the SRAM reset reads done, read %h", value));

    // Header limit
    $display("reg_file: HEADER_LIMIT");
    check(limit_gos > 0 && limit_sent == 10'd444, "H_max sent again after the core resets above");
    limit_expect(444, 444, 1, "H_max pending after the core resets above");
    limit_answer(1'b1);
    limit_expect(444, 444, 0, "H_max in effect");
    earlier = limit_gos;
    access(1'b1, HEADER_LIMIT, 32'hFFFF_FC26);
    limit_expect(38, 444, 1, "38 written, bits above 9 ignored");
    check(limit_gos == earlier + 1 && limit_sent == 10'd38,
          $sformatf("one request carries 38, %0d requests, value %0d", limit_gos - earlier, limit_sent));
    access(1'b1, HEADER_LIMIT, 32'd74);
    limit_expect(74, 444, 1, "74 written while 38 is pending");
    check(limit_gos == earlier + 1 && limit_sent == 10'd38, "no second request until the first is taken");
    limit_answer(1'b0);
    check(limit_gos == earlier + 2 && limit_sent == 10'd74,
          $sformatf("74 requested once 38 is taken, %0d requests, value %0d", limit_gos - earlier, limit_sent));
    limit_expect(74, 444, 1, "38 replaced by 74 before it took effect");
    limit_answer(1'b1);
    limit_expect(74, 74, 0, "74 in effect");
    access(1'b1, HEADER_LIMIT, 32'd600);
    limit_expect(444, 74, 1, "600 written is taken as H_max");
    check(limit_sent == 10'd444, $sformatf("the request carries H_max, value %0d", limit_sent));
    limit_answer(1'b1);
    limit_expect(444, 444, 0, "H_max in effect again");
    earlier = limit_gos;
    access(1'b1, HEADER_LIMIT, 32'd444);
    limit_expect(444, 444, 0, "the limit in effect written again");
    check(limit_gos == earlier, "no request for the limit in effect");
    access(1'b1, HEADER_LIMIT, 32'd38);
    limit_answer(1'b0);
    access(1'b1, HEADER_LIMIT, 32'd444);
    check(limit_gos == earlier + 2 && limit_sent == 10'd444, "444 sent again to replace a pending 38");
    limit_expect(444, 444, 1, "444 pending until the core has it in effect again");
    limit_answer(1'b1);
    limit_expect(444, 444, 0, "444 in effect, 38 never");

    $display("reg_file: HEADER_LIMIT at a core reset");
    access(1'b1, HEADER_LIMIT, 32'd38);
    limit_answer(1'b1);
    limit_expect(38, 38, 0, "38 in effect before the reset");
    earlier = limit_gos;
    core_held     <= 1'b1;
    limit_settled <= 1'b0;
    repeat (4) @(posedge clk_ref);
    limit_expect(38, 444, 1, "the core returns to H_max in reset");
    check(limit_gos == earlier, "no request while the core is held");
    access(1'b1, HEADER_LIMIT, 32'd444);
    limit_expect(444, 444, 1, "444 written in the reset stays pending");
    core_held <= 1'b0;
    repeat (4) @(posedge clk_ref);
    check(limit_gos == earlier + 1 && limit_sent == 10'd444, "444 sent after the reset, which the core may not have");
    limit_expect(444, 444, 1, "444 pending after the reset");
    limit_answer(1'b1);
    limit_expect(444, 444, 0, "444 in effect after the reset");
    access(1'b1, HEADER_LIMIT, 32'd76);
    earlier = limit_gos;
    core_held     <= 1'b1;
    limit_settled <= 1'b0;
    repeat (4) @(posedge clk_ref);
    core_held <= 1'b0;
    repeat (4) @(posedge clk_ref);
    check(limit_gos == earlier + 1 && limit_sent == 10'd76, "a request lost to a core reset is sent again");
    limit_answer(1'b1);
    limit_expect(76, 76, 0, "76 in effect");
    check(limit_moved == 0, $sformatf("the requested value held until answered, moved %0d times", limit_moved));

    $display("reg_file: header over limit event");
    access(1'b1, IRQ_MASK, 32'h10);
    read(EVENTS, value);
    check(value[4] === 1'b0 && host_irq_n === 1'b1, $sformatf("no header event yet, EVENTS %h", value));
    @(posedge clk_ref) header_over <= 1'b1;
    @(posedge clk_ref) header_over <= 1'b0;
    repeat (2) @(posedge clk_ref);
    read(EVENTS, value);
    check(value[4] === 1'b1, $sformatf("EVENTS bit 4 set by a header over the limit, read %h", value));
    check(host_irq_n === 1'b0, "host_irq_n low for the unmasked header event");
    read(IRQ_MASK, value);
    check(value == 32'h10, $sformatf("IRQ_MASK bit 4 reads back, read %h", value));
    access(1'b1, EVENTS, 32'h10);
    read(EVENTS, value);
    check(value[4] === 1'b0, $sformatf("EVENTS bit 4 cleared by writing one, read %h", value));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200us;
    $display("reg_file: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
