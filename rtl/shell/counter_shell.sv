// Counter SRAM shell

module counter_shell #(
  parameter int FIFO_BITS = 4
) (
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  clk_sram,
  input  logic                  rst_sram,
  input  logic                  clk_ref,
  input  logic                  rst_ref,

  // Lane updates, core side, no ready
  input  logic [1:0]            cnt_valid,
  input  logic [1:0][17:0]      cnt_set,
  input  logic [1:0][13:0]      cnt_in_bytes,
  input  logic [1:0][15:0]      cnt_out_bytes,

  // Updates lost anywhere in the shell, reference side
  output logic [31:0]           lost_updates,

  // Host command, reference side, set and clear held until done
  input  logic                  command_go,
  input  logic [17:0]           command_set,
  input  logic                  command_clear,
  output logic                  command_done,
  output logic                  command_held,
  output logic [2:0][35:0]      command_result,

  // SRAM pins
  output logic                  sram_clk,
  output logic [19:0]           sram_addr,
  output logic [35:0]           sram_dq_out,
  output logic [35:0]           sram_dq_release,
  input  logic [35:0]           sram_dq_in,
  output logic                  sram_ce_n,
  output logic                  sram_we_n,
  output logic                  sram_oe_n,
  output logic                  sram_adv_n,
  output logic [3:0]            sram_bw_n
);

  function automatic logic [7:0] to_gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [31:0] to_gray32(input logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray8(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  function automatic logic [31:0] from_gray32(input logic [31:0] value);
    logic [31:0] result;
    result[31] = value[31];
    for (int bit_index = 30; bit_index >= 0; bit_index--) result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  // Update FIFOs, core to SRAM clock
  logic [1:0]           write_ready, read_valid, read_ready;
  logic [1:0][47:0]     read_data;
  logic [1:0]           write_held, read_held;
  logic [1:0][FIFO_BITS:0] unused_used;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    async_fifo #(.WIDTH(48), .ADDR_BITS(FIFO_BITS)) u_update_fifo (
      .wr_clk(clk_core), .wr_rst(rst_core), .wr_valid(cnt_valid[lane]),
      .wr_data({cnt_set[lane], cnt_in_bytes[lane], cnt_out_bytes[lane]}),
      .wr_ready(write_ready[lane]), .wr_used(unused_used[lane]),
      .rd_clk(clk_sram), .rd_rst(rst_sram), .rd_ready(read_ready[lane]),
      .rd_valid(read_valid[lane]), .rd_data(read_data[lane]),
      .wr_held(write_held[lane]), .rd_held(read_held[lane])
    );
  end

  // Count what each lane offers, core side
  // These counts take no reset, so a core reset keeps them, and start at
  // zero at configuration. Each steps by at most one a cycle, so it crosses
  // in gray code. An update the FIFO refuses, full or held, is lost here.
  logic [1:0]            write_fire, refused;
  logic [1:0][7:0]       written_core, written_gray;
  logic [1:0][31:0]      refused_core, refused_gray;

  initial begin
    refused      = '0;
    written_core = '0;
    written_gray = '0;
    refused_core = '0;
    refused_gray = '0;
  end

  assign write_fire = cnt_valid & write_ready;

  always_ff @(posedge clk_core) begin
    refused <= cnt_valid & ~write_ready;
    for (int lane = 0; lane < 2; lane++) begin
      written_core[lane] <= written_core[lane] + 8'(write_fire[lane]);
      written_gray[lane] <= to_gray8(written_core[lane]);
      refused_core[lane] <= refused_core[lane] + 32'(refused[lane]);
      refused_gray[lane] <= to_gray32(refused_core[lane]);
    end
  end

  // Pass the write-side hold on only once the written count is final
  // The FIFO's hold rises at once with the reset, while a write in the cycle
  // before reaches written_gray two core edges later. The hold passed on
  // therefore rises a core cycle after the count has settled, and falls a
  // core cycle before a new write can reach it.
  logic [1:0] held_seen, held_final;

  initial begin
    held_seen  = '0;
    held_final = '0;
  end

  always_ff @(posedge clk_core) begin
    held_seen  <= write_held;
    held_final <= write_held & held_seen;
  end

  // Bring the written counts and the final hold to the SRAM side
  // Both are sampled by the same edges and decoded a cycle later together.
  logic [1:0][7:0] written_meta, written_sync, written_sram;
  logic [1:0]      held_meta, held_sync, held_sram;

  initial begin
    written_meta = '0;
    written_sync = '0;
    written_sram = '0;
    held_meta    = '0;
    held_sync    = '0;
    held_sram    = '0;
  end

  always_ff @(posedge clk_sram) begin
    written_meta <= written_gray;
    written_sync <= written_meta;
    held_meta    <= held_final;
    held_sync    <= held_meta;
    held_sram    <= held_sync;
    for (int lane = 0; lane < 2; lane++)
      written_sram[lane] <= from_gray8(written_sync[lane]);
  end

  // Count the updates lost in each FIFO, SRAM side
  // Both sides of a FIFO are held only during a crossing reset, which always
  // empties it, and neither side moves while held. Writes less reads then
  // equal every update the FIFO has dropped so far.
  logic [1:0][7:0] read_count, fifo_lost;

  initial begin
    read_count = '0;
    fifo_lost  = '0;
  end

  always_ff @(posedge clk_sram)
    for (int lane = 0; lane < 2; lane++) begin
      read_count[lane] <= read_count[lane] + 8'(read_valid[lane] && read_ready[lane]);
      if (read_held[lane] && held_sram[lane])
        fifo_lost[lane] <= written_sram[lane] - read_count[lane];
    end

  // Step the SRAM-side loss count towards its total
  // The total jumps by up to 43 updates at a reset, 32 in the FIFOs and 11
  // in the pipeline, and the count catches up within 86 cycles. It follows
  // only a total less than 128 ahead of it, because losses never shrink and
  // a total that seems to fall is a transient, which it must not chase round
  // 256. The count steps every other cycle behind a registered compare and
  // crosses in gray code.
  logic [7:0]  pipeline_lost, lost_total, lost_ahead;
  logic [31:0] lost_sram, lost_sram_gray;
  logic        step, behind;

  assign lost_ahead = lost_total - lost_sram[7:0];

  initial begin
    lost_total     = '0;
    lost_sram      = '0;
    lost_sram_gray = '0;
    step           = 1'b0;
    behind         = 1'b0;
  end

  always_ff @(posedge clk_sram) begin
    lost_total <= fifo_lost[0] + fifo_lost[1] + pipeline_lost;
    step       <= !step;
    behind     <= lost_ahead != 8'd0 && !lost_ahead[7];
    if (step && behind) lost_sram <= lost_sram + 32'd1;
    lost_sram_gray <= to_gray32(lost_sram);
  end

  // Add the losses up, reference side
  logic [1:0][31:0] refused_meta, refused_sync, refused_ref;
  logic [31:0]      lost_sram_meta, lost_sram_sync, lost_sram_ref;

  initial begin
    refused_meta   = '0;
    refused_sync   = '0;
    refused_ref    = '0;
    lost_sram_meta = '0;
    lost_sram_sync = '0;
    lost_sram_ref  = '0;
    lost_updates   = '0;
  end

  always_ff @(posedge clk_ref) begin
    refused_meta   <= refused_gray;
    refused_sync   <= refused_meta;
    lost_sram_meta <= lost_sram_gray;
    lost_sram_sync <= lost_sram_meta;
    for (int lane = 0; lane < 2; lane++)
      refused_ref[lane] <= from_gray32(refused_sync[lane]);
    lost_sram_ref <= from_gray32(lost_sram_sync);
    lost_updates  <= refused_ref[0] + refused_ref[1] + lost_sram_ref;
  end

  // Reset handshake of the command toggles
  logic ref_req, ref_ack, ref_clear, ref_pending;
  logic sram_req, sram_ack, sram_held, sram_clear, sram_pending;

  crossing_reset ref_reset (
    .clk(clk_ref), .rst(rst_ref), .peer_req(sram_req), .peer_ack(sram_ack), .peer_pending(sram_pending),
    .req(ref_req), .ack(ref_ack), .pending(ref_pending), .held(command_held), .clear(ref_clear)
  );

  crossing_reset sram_reset (
    .clk(clk_sram), .rst(rst_sram), .peer_req(ref_req), .peer_ack(ref_ack), .peer_pending(ref_pending),
    .req(sram_req), .ack(sram_ack), .pending(sram_pending), .held(sram_held), .clear(sram_clear)
  );

  // Toggle the request, reference side
  logic command_request, command_answer;

  always_ff @(posedge clk_ref)
    if (ref_clear)                         command_request <= 1'b0;
    else if (command_go && !command_held)  command_request <= !command_request;

  // Detect the answer, reference side
  logic [1:0] answer_sync;
  logic       answer_last;

  always_ff @(posedge clk_ref)
    if (command_held) begin
      answer_sync <= 2'b00;
      answer_last <= 1'b0;
    end else begin
      answer_sync <= {answer_sync[0], command_answer};
      answer_last <= answer_sync[1];
    end

  assign command_done = answer_sync[1] != answer_last;

  // Take the request, SRAM side
  // The set and clear bits come straight from the register file, which holds
  // them from the request until done, so they cross as quasi-static levels.
  logic [1:0] request_sync;
  logic       request_seen, host_taken, host_valid, host_ready, host_done;

  always_ff @(posedge clk_sram)
    if (sram_held) request_sync <= 2'b00;
    else           request_sync <= {request_sync[0], command_request};

  assign request_seen = request_sync[1];

  always_ff @(posedge clk_sram)
    host_valid <= !sram_held && request_seen != command_answer && !host_taken && !host_ready;

  always_ff @(posedge clk_sram)
    if (sram_clear) begin
      command_answer <= 1'b0;
      host_taken     <= 1'b0;
    end else if (sram_held) begin
      host_taken <= 1'b0;
    end else begin
      if (host_ready) host_taken <= 1'b1;
      if (host_done) begin
        host_taken     <= 1'b0;
        command_answer <= request_seen;
      end
    end

  // Read-modify-write pipeline and pins
  sram_ctrl u_ctrl (
    .clk(clk_sram), .rst(rst_sram),
    .update_valid(read_valid), .update_ready(read_ready), .update_data(read_data),
    .host_valid, .host_ready, .host_clear(command_clear), .host_set(command_set),
    .host_done, .host_result(command_result), .lost_count(pipeline_lost),
    .sram_clk, .sram_addr, .dq_out(sram_dq_out), .dq_release(sram_dq_release), .dq_in(sram_dq_in),
    .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n, .sram_bw_n
  );

endmodule
