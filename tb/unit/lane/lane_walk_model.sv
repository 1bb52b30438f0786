// Prefetch and assembler stand-in

module lane_walk_model
  import encap_pkg::*;
  import lane_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  int           walk_min,
  input  int           walk_spread,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  descriptor_t  desc,

  output logic         info_valid,
  input  logic         info_ready,
  output logic [9:0]   info_length,
  output logic [2:0]   info_cause,
  output logic [63:0]  info_desc,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [127:0] hdr_data,
  output logic [4:0]   hdr_bytes,
  output logic         hdr_last
);

  localparam int DEPTH = 4;

  descriptor_t queue_desc [DEPTH];
  longint      queue_due  [DEPTH];
  bit          queue_done [DEPTH];
  int          head;
  int          count;
  longint      cycle;
  int          id;
  int          beat;
  bit          sending;

  // Build one header beat of the walk at the queue head
  task automatic load_beat(input int frame, input int index);
    int length;
    length = frames[frame].header;
    for (int b = 0; b < 16; b++)
      hdr_data[8*b +: 8] <= 16 * index + b < length ? header_byte(frame, 16 * index + b) : 8'd0;
    hdr_bytes <= 5'(length - 16 * index >= 16 ? 16 : length - 16 * index);
    hdr_last  <= 16 * (index + 1) >= length;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst || flush) begin
      head       <= 0;
      count      <= 0;
      sending    <= 1'b0;
      info_valid <= 1'b0;
      hdr_valid  <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= count < DEPTH - 1 && $urandom_range(0, 9) < 8;

      // Take a descriptor and give its walk a random length
      if (desc_valid && desc_ready) begin
        queue_desc[(head + count) % DEPTH] <= desc;
        queue_due[(head + count) % DEPTH]  <= cycle + longint'(walk_min + $urandom_range(0, walk_spread));
        queue_done[(head + count) % DEPTH] <= 1'b0;
      end

      // Read the chain table as each walk completes, which may be long
      // before the shifter reports it
      for (int slot = 0; slot < DEPTH; slot++)
        if ((slot - head + DEPTH) % DEPTH < count && !queue_done[slot] && cycle >= queue_due[slot]) begin
          automatic int frame = int'(queue_desc[slot].counter);
          frames[frame].header = head_header[frames[frame].head];
          queue_done[slot] <= 1'b1;
        end

      // Present the packet info once the walk is done
      if (!sending && !info_valid && count > 0 && cycle >= queue_due[head]) begin
        id          <= int'(queue_desc[head].counter);
        info_valid  <= 1'b1;
        info_length <= 10'(frames[queue_desc[head].counter].header);
        info_cause  <= frames[queue_desc[head].counter].kind == KIND_WALK
                       ? 3'(frames[queue_desc[head].counter].walk_cause) : DROP_NONE;
        info_desc   <= queue_desc[head];
      end

      // Follow the info with the header beats, with random gaps
      if (info_valid && info_ready) begin
        info_valid <= 1'b0;
        if (info_cause == DROP_NONE) begin
          sending <= 1'b1;
          beat    <= 0;
        end else begin
          head <= (head + 1) % DEPTH;
        end
      end

      if (sending && !hdr_valid && $urandom_range(0, 3) != 0) begin
        hdr_valid <= 1'b1;
        load_beat(id, beat);
      end

      if (hdr_valid && hdr_ready) begin
        hdr_valid <= 1'b0;
        beat      <= beat + 1;
        if (hdr_last) begin
          sending <= 1'b0;
          head    <= (head + 1) % DEPTH;
        end
      end

      count <= count + int'(desc_valid && desc_ready)
               - int'((info_valid && info_ready && info_cause != DROP_NONE) || (hdr_valid && hdr_ready && hdr_last));
    end
  end

endmodule
