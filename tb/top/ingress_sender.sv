// Ingress link sender

`timescale 1ns / 1ps

module ingress_sender #(
  parameter int MAX_WORDS  = 1 << 20,
  parameter int MAX_FRAMES = 4096
) (
  output logic        ing_clk,
  output logic        ing_frame,
  output logic [11:0] ing_data,
  input  logic        ing_fc
);

  localparam logic [3:0] CODE_IDLE  = 4'h1;
  localparam logic [3:0] CODE_SOF   = 4'h2;
  localparam logic [3:0] CODE_HOLD  = 4'h4;
  localparam logic [3:0] CODE_ABORT = 4'h5;
  localparam logic [3:0] CODE_EMPTY = 4'h6;
  localparam logic [47:0] TRAINING  = {12{4'hC}};
  localparam real         WORD_NS   = 1000.0 / 150.0;

  // Internal delays, in sender words after a sample is classified
  // The synchronizer and the sampling phase add up to two words, so these
  // give 24 words at the engine's pins for the stop distance and the
  // restart, and 20 for the reaction, the figures of the data formats
  // document.
  localparam int STOP_DELAY  = 20;
  localparam int START_DELAY = 22;
  localparam int REACTION    = 18;

  // Word stream from the vector generator
  logic [51:0] stream [0:MAX_WORDS-1];
  int          stream_words = 0;

  // Settings, changed by the testbench at any time
  real ppm_center    = 0.0;
  real ppm_swing     = 0.0;
  real drift_period  = 50000.0;
  bit  clock_run     = 1'b1;
  bit  enable        = 1'b0;
  int  release_limit = 0;
  int  hold_percent  = 0;
  int  stop_delay    = STOP_DELAY;
  int  start_delay   = START_DELAY;
  int  reaction      = REACTION;
  bit  direct        = 1'b0;
  int  lose_pulses   = 0;
  int  invent_pulses = 0;
  int  late_starts   = 0;
  int  late_lead     = 3;
  bit  late_hold     = 1'b0;
  bit  slip_request  = 1'b0;

  // Progress, read by the testbench
  int      position      = 0;
  int      frames_sent   = 0;
  int      frames_begun  = 0;
  bit      in_frame      = 1'b0;
  bit      running       = 1'b0;
  realtime sof_time  [0:MAX_FRAMES-1];
  realtime eof_time  [0:MAX_FRAMES-1];
  realtime pulse_before [0:MAX_FRAMES-1];
  bit      at_risk   [0:MAX_FRAMES-1];
  bit      started_late [0:MAX_FRAMES-1];
  event    sof_sent;
  int      sof_index;
  longint  word_number   = 0;
  longint  data_words    = 0;
  longint  stopped_words = 0;
  longint  credit_waits  = 0;
  int      credits          = 0;
  int      phantom          = 0;
  int      credits_seen     = 0;
  int      credits_lost     = 0;
  int      credits_invented = 0;
  int      withdraws        = 0;
  int      pauses           = 0;
  int      stops_in_frame   = 0;
  realtime stop_in_frame_at = -1.0;
  int      stop_in_frame_words = 0;
  int      frame_words      = 0;

  // Pin figures: reaction, stop distance and restart, in words
  real     reaction_worst  = 0.0;
  int      reaction_count  = 0;
  int      stop_worst      = 0;
  int      stop_runs       = 0;
  real     restart_worst   = 0.0;
  int      restart_count   = 0;

  task automatic load(input string path, input int words);
    $readmemh(path, stream, 0, words - 1);
    stream_words = words;
    position     = 0;
  endtask

  initial
    for (int index = 0; index < MAX_FRAMES; index++) begin
      at_risk[index]      = 1'b0;
      started_late[index] = 1'b0;
      pulse_before[index] = -1.0;
    end

  // Sender state
  longint      stop_at     = -1;
  longint      start_at    = -1;
  longint      late_at     = -1;
  logic  [1:0] fc_sync     = 2'b11;
  int          high_run    = 0;
  bit          paused      = 1'b1;
  longint      usable_at [$];
  bit          held_start  = 1'b0;
  logic [51:0] word;

  // Watch ing_fc at the pin
  // A run longer than 3.5 words is a pause or withdraw. Words sent after its
  // rise count towards the stop distance, and its fall starts the restart,
  // which ends when the sender may send inside its frame again.
  // The fall of a credit pulse starts a reaction sample when a frame waits
  // at its SOF with no credit in hand and no frame under way, and a pause
  // before the SOF cancels it.
  realtime pin_rise        = 0.0;
  realtime pin_fall        = 0.0;
  realtime last_pulse_end  = -1.0;
  bit      stop_counting   = 1'b0;
  int      stop_count      = 0;
  bit      reaction_armed  = 1'b0;
  realtime reaction_start  = 0.0;
  bit      restart_armed   = 1'b0;
  realtime restart_start   = 0.0;

  function automatic bit frame_waiting();
    return enable && frames_begun < release_limit && position < stream_words
           && stream[position][51:48] == CODE_SOF;
  endfunction

  always @(posedge ing_fc) begin
    pin_rise      = $realtime;
    stop_counting = 1'b1;
    stop_count    = 0;
  end

  always @(negedge ing_fc) begin
    pin_fall      = $realtime;
    stop_counting = 1'b0;
    if (pin_fall - pin_rise > 3.5 * WORD_NS) begin
      reaction_armed = 1'b0;
      stop_runs++;
      if (stop_count > stop_worst) stop_worst = stop_count;
      if (in_frame) begin
        restart_armed = 1'b1;
        restart_start = pin_fall;
      end
    end else begin
      last_pulse_end = pin_fall;
      if (credits == 0 && !in_frame && running && !paused && frame_waiting() && !reaction_armed) begin
        reaction_armed = 1'b1;
        reaction_start = pin_fall;
      end
    end
  end

  // Classify ing_fc by run length in samples
  // ing_fc passes a two-sample synchronizer, or none when direct is set.
  // A run of 1 to 3 samples is a credit, the 4th sample starts a pause and
  // the 36th clears every credit. A pause stops the sender stop_delay words
  // after it is read, and its end restarts it start_delay words later. A
  // credit can be spent reaction words after it is read.

  function automatic bit credit_usable();
    return credits > 0 && usable_at.size() > 0 && usable_at[0] <= word_number;
  endfunction

  function automatic void spend_credit();
    at_risk[frames_begun] = credits <= phantom;
    credits--;
    if (usable_at.size() > 0) void'(usable_at.pop_front());
  endfunction

  function automatic void read_flow_control();
    logic sample;

    fc_sync = {fc_sync[0], ing_fc};
    sample  = direct ? ing_fc : fc_sync[1];
    if (sample) begin
      high_run++;
      if (high_run == 4) begin
        paused   = 1'b1;
        pauses++;
        stop_at  = word_number + stop_delay;
        start_at = -1;
        if (late_starts > 0 && !in_frame && credits > 0 && frame_waiting()) begin
          late_starts--;
          late_at = stop_at - late_lead;
        end
      end
      if (high_run == 36) begin
        if (credits > 0) withdraws++;
        credits = 0;
        phantom = 0;
        usable_at.delete();
      end
      return;
    end
    if (high_run >= 1 && high_run <= 3) begin
      credits_seen++;
      if (lose_pulses > 0) begin
        lose_pulses--;
        credits_lost++;
        reaction_armed = 1'b0;
      end else begin
        credits++;
        usable_at.push_back(word_number + reaction);
      end
    end
    if (high_run >= 4) begin
      paused   = 1'b0;
      start_at = word_number + start_delay;
      stop_at  = -1;
    end
    high_run = 0;
  endfunction

  function automatic logic [51:0] frame_start(input logic [51:0] candidate, input bit late);
    spend_credit();
    sof_time[frames_begun]     = $realtime;
    pulse_before[frames_begun] = last_pulse_end;
    started_late[frames_begun] = late;
    held_start = late && late_hold;
    if (reaction_armed) begin
      reaction_armed = 1'b0;
      reaction_count++;
      if (($realtime - reaction_start) / WORD_NS > reaction_worst)
        reaction_worst = ($realtime - reaction_start) / WORD_NS;
    end
    sof_index = frames_begun;
    -> sof_sent;
    frames_begun++;
    in_frame = 1'b1;
    position++;
    data_words++;
    frame_words = 1;
    if (stop_counting) stop_count++;
    return candidate;
  endfunction

  function automatic logic [51:0] next_word();
    logic [51:0] candidate;
    logic [3:0]  code;
    logic [3:0]  idle_code;
    bit          late;

    // Read flow control, then add any credit the testbench invents
    word_number++;
    read_flow_control();
    while (invent_pulses > 0) begin
      invent_pulses--;
      credits_invented++;
      credits++;
      phantom++;
      usable_at.push_back(word_number);
    end
    if (stop_at >= 0 && word_number >= stop_at) begin
      running = 1'b0;
      stop_at = -1;
      if (in_frame) begin
        stops_in_frame++;
        stop_in_frame_at    = $realtime;
        stop_in_frame_words = frame_words;
      end
    end
    if (start_at >= 0 && word_number >= start_at) begin
      running  = 1'b1;
      start_at = -1;
      held_start = 1'b0;
      if (restart_armed) begin
        restart_armed = 1'b0;
        restart_count++;
        if (($realtime - restart_start) / WORD_NS > restart_worst)
          restart_worst = ($realtime - restart_start) / WORD_NS;
      end
    end
    if (!running) stopped_words++;

    candidate = position < stream_words ? stream[position] : {CODE_IDLE, TRAINING};
    code      = candidate[51:48];
    idle_code = credits > 0 ? CODE_IDLE : CODE_EMPTY;
    if (!in_frame) begin
      if (code != CODE_SOF) begin
        if (position < stream_words) position++;
        return {idle_code, TRAINING};
      end

      // Begin a frame late in the stop distance, on a credit held from before the run
      late = late_at >= 0 && word_number >= late_at && running;
      if (late) late_at = -1;
      if (!late && (!running || paused || !enable || frames_begun >= release_limit
                    || late_at >= 0 || late_starts > 0)) begin
        if (late_at >= 0 && !running) late_at = -1;
        return {idle_code, TRAINING};
      end
      if (!credit_usable()) begin
        if (enable && frames_begun < release_limit) credit_waits++;
        return {idle_code, TRAINING};
      end
      return frame_start(candidate, late);
    end

    // Hold a late frame right after its SOF until the sender restarts
    if (held_start) return {CODE_HOLD, TRAINING};

    // Inside a frame, pause with HOLD when stopped or at random
    if (!running || (code != CODE_HOLD && $urandom_range(99) < hold_percent))
      return {CODE_HOLD, TRAINING};
    position++;
    if (code == CODE_HOLD) return candidate;
    data_words++;
    frame_words++;
    if (stop_counting) stop_count++;
    if (code[3] || code == CODE_ABORT) begin
      in_frame = 1'b0;
      eof_time[frames_sent] = $realtime;
      frames_sent++;
    end
    return candidate;
  endfunction

  // Drive clock and data edge aligned, one bit a clock edge
  // Each pair's nibble leaves bit 0 first. The word boundary falls on a
  // random edge, so the receiver sees every rotation over many seeds.
  int      bit_index;
  realtime next_edge;
  real     ppm;

  initial begin
    ing_clk   = 1'b0;
    ing_frame = 1'b0;
    ing_data  = '0;
    word      = {CODE_IDLE, TRAINING};
    bit_index = 0;
    #($urandom_range(3333) * 0.001);
    repeat ($urandom_range(3)) begin
      #1.667;
    end
    next_edge = $realtime;
    forever begin
      if (!clock_run) begin
        ing_clk = 1'b0;
        wait (clock_run);
        next_edge = $realtime;
      end
      ppm = ppm_center + ppm_swing * $sin(6.283185307 * $realtime / drift_period);
      next_edge = next_edge + 1.0e3 / 600.0 / (1.0 + ppm * 1.0e-6);
      #(next_edge - $realtime);
      ing_clk = !ing_clk;

      // Repeat the previous bit once to slip the whole link by one bit
      if (slip_request) begin
        slip_request = 1'b0;
        continue;
      end

      if (bit_index == 0) word = next_word();
      for (int pair = 0; pair < 12; pair++)
        ing_data[pair] = word[4 * pair + bit_index];
      ing_frame = word[48 + bit_index];
      bit_index = (bit_index + 1) % 4;
    end
  end

endmodule
