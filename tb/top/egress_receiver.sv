// Egress link receiver

`timescale 1ns / 1ps

module egress_receiver #(
  parameter int MAX_FRAMES = 4096,
  parameter int MAX_BYTES  = 1 << 22
) (
  input  logic        eg_clk,
  input  logic        eg_frame,
  input  logic [15:0] eg_data,
  output logic        eg_fc
);

  localparam logic [3:0] CODE_IDLE  = 4'h1;
  localparam logic [3:0] CODE_SOF   = 4'h2;
  localparam logic [3:0] CODE_DATA  = 4'h3;
  localparam logic [3:0] CODE_HOLD  = 4'h4;
  localparam logic [3:0] CODE_ABORT = 4'h5;
  localparam int         LOCK_WORDS = 64;
  localparam int         STOP_WORDS = 16;
  localparam real        WORD_NS    = 1000.0 / 150.0;

  // Frames seen, read by the testbench
  logic [7:0] frame_bytes [0:MAX_BYTES-1];
  int         frame_count = 0;
  int         byte_count  = 0;
  int         frame_offset  [0:MAX_FRAMES-1];
  int         frame_length  [0:MAX_FRAMES-1];
  bit         frame_aborted [0:MAX_FRAMES-1];
  realtime    frame_sof     [0:MAX_FRAMES-1];
  realtime    frame_end     [0:MAX_FRAMES-1];
  realtime    frame_fc      [0:MAX_FRAMES-1];
  int         frame_holds   [0:MAX_FRAMES-1];

  // Link state and errors
  bit      locked        = 1'b0;
  int      lock_count    = 0;
  int      lock_losses   = 0;
  int      link_errors   = 0;
  int      stop_errors   = 0;
  int      worst_stop    = 0;
  longint  data_words    = 0;
  longint  hold_words    = 0;
  realtime last_data     = 0.0;
  realtime first_lock    = 0.0;
  string   first_error   = "";

  // Flow control, driven at random, in a fixed pattern or held by the testbench
  // A pattern holds eg_fc high for pattern_high word times and low for
  // pattern_low, over and over, while pattern_high is above zero.
  int      stall_percent  = 0;
  bit      stall_force    = 1'b0;
  int      pattern_high   = 0;
  int      pattern_low    = 0;
  realtime fc_closed      = 0.0;
  realtime fc_rise        = 0.0;
  int      words_in_stop  = 0;

  function automatic realtime fc_total();
    return fc_closed + (eg_fc ? $realtime - fc_rise : 0.0);
  endfunction

  initial begin
    eg_fc = 1'b0;
    forever begin
      for (int step = 100 + $urandom_range(2000); step > 0 && !stall_force && pattern_high == 0;
           step -= 10) #10;
      while (pattern_high > 0 && !stall_force) begin
        eg_fc         = 1'b1;
        fc_rise       = $realtime;
        words_in_stop = 0;
        #(pattern_high * WORD_NS);
        fc_closed = fc_closed + ($realtime - fc_rise);
        eg_fc     = 1'b0;
        #(pattern_low * WORD_NS);
      end
      if (stall_force || (stall_percent > 0 && $urandom_range(99) < stall_percent)) begin
        if (!eg_fc) begin
          eg_fc         = 1'b1;
          fc_rise       = $realtime;
          words_in_stop = 0;
        end
        #(30.0 + $urandom_range(600));
        wait (!stall_force);
        fc_closed = fc_closed + ($realtime - fc_rise);
        eg_fc     = 1'b0;
      end
    end
  end

  // Raise eg_fc at once, held until stall_force is cleared
  task automatic raise_fc();
    stall_force = 1'b1;
    if (!eg_fc) begin
      eg_fc         = 1'b1;
      fc_rise       = $realtime;
      words_in_stop = 0;
    end
  endtask

  task automatic report(input string message);
    link_errors++;
    if (first_error == "") first_error = $sformatf("%t: %s", $realtime, message);
    $display("[%t] egress: %s", $realtime, message);
  endtask

  // Sample each bit in the middle of its eye
  // The forwarded clock is edge aligned, so every edge of eg_clk starts a
  // bit and the sample is taken 0.8 ns later.
  logic [3:0]       shift [0:16];
  int               bit_count  = 0;
  int               phase      = -1;
  bit               in_frame   = 1'b0;
  int               open_bytes = 0;

  initial for (int pair = 0; pair <= 16; pair++) shift[pair] = 4'h0;

  always @(eg_clk) begin
    #0.8;
    for (int pair = 0; pair < 16; pair++)
      shift[pair] = {eg_data[pair], shift[pair][3:1]};
    shift[16] = {eg_frame, shift[16][3:1]};
    bit_count++;
    if (!locked) hunt();
    else if (bit_count % 4 == phase) take_word();
  end

  function automatic bit training();
    for (int pair = 0; pair < 16; pair++)
      if (shift[pair] != 4'hC) return 1'b0;
    return 1'b1;
  endfunction

  // Lock on 64 training words at one rotation
  task automatic hunt();
    bit filler;

    filler = training() && (shift[16] == CODE_IDLE || shift[16] == CODE_HOLD);
    if (phase < 0) begin
      if (filler) begin
        phase      = bit_count % 4;
        lock_count = 1;
      end
    end else if (bit_count % 4 == phase) begin
      if (filler) lock_count++;
      else begin
        phase      = -1;
        lock_count = 0;
      end
      if (lock_count == LOCK_WORDS) begin
        locked   = 1'b1;
        in_frame = 1'b0;
        if (first_lock == 0.0) first_lock = $realtime;
        $display("[%t] egress: locked at rotation %0d", $realtime, phase);
      end
    end
  endtask

  task automatic lose_lock(input string message);
    report(message);
    locked      = 1'b0;
    phase       = -1;
    lock_count  = 0;
    lock_losses++;
    if (in_frame) close_frame(1'b1);
  endtask

  task automatic close_frame(input bit aborted);
    frame_length[frame_count]  = open_bytes;
    frame_aborted[frame_count] = aborted;
    frame_end[frame_count]     = $realtime;
    frame_count++;
    in_frame = 1'b0;
    if (frame_count % 50 == 0)
      $display("[%t] egress: %0d frames received", $realtime, frame_count);
  endtask

  task automatic push_bytes(input logic [63:0] data, input int count);
    for (int index = 0; index < count; index++) begin
      if (byte_count < MAX_BYTES) frame_bytes[byte_count] = data[8 * index +: 8];
      byte_count++;
      open_bytes++;
    end
  endtask

  // Decode one word against the frame grammar
  task automatic take_word();
    logic [3:0]  code;
    logic [63:0] data;

    code = shift[16];
    for (int pair = 0; pair < 16; pair++) data[4 * pair +: 4] = shift[pair];

    // Count data words sent after eg_fc rose at the pin
    if (code == CODE_SOF || code == CODE_DATA || code[3]) begin
      data_words++;
      last_data = $realtime;
      if (eg_fc && $realtime - 5.8 > fc_rise) begin
        words_in_stop++;
        if (words_in_stop > worst_stop) worst_stop = words_in_stop;
        if (words_in_stop == STOP_WORDS + 1) begin
          stop_errors++;
          $display("[%t] egress: more than %0d data words after eg_fc rose", $realtime,
                   STOP_WORDS);
        end
      end
    end

    if (code[3]) begin
      if (!in_frame) lose_lock($sformatf("EOF %h outside a frame", code));
      else begin
        push_bytes(data, int'(code[2:0]) + 1);
        close_frame(1'b0);
      end
      return;
    end
    case (code)
      CODE_IDLE, CODE_HOLD: begin
        if (data != {16{4'hC}}) lose_lock($sformatf("training word %h", data));
        else if (in_frame && code == CODE_IDLE) lose_lock("IDLE inside a frame");
        else if (!in_frame && code == CODE_HOLD) lose_lock("HOLD outside a frame");
        else if (code == CODE_HOLD) begin
          hold_words++;
          frame_holds[frame_count]++;
        end
      end
      CODE_SOF: begin
        if (in_frame) lose_lock("SOF inside a frame");
        else begin
          in_frame                  = 1'b1;
          open_bytes                = 0;
          frame_offset[frame_count] = byte_count;
          frame_sof[frame_count]    = $realtime - 0.8 - 5.0;
          frame_fc[frame_count]     = fc_total();
          frame_holds[frame_count]  = 0;
          push_bytes(data, 8);
        end
      end
      CODE_DATA: begin
        if (!in_frame) lose_lock("DATA outside a frame");
        else push_bytes(data, 8);
      end
      CODE_ABORT: begin
        if (!in_frame) lose_lock("ABORT outside a frame");
        else close_frame(1'b1);
      end
      default: lose_lock($sformatf("invalid code %h", code));
    endcase
  endtask

endmodule
