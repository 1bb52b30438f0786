// Overlay layer store and byte funnel

module asm_overlay #(
  parameter int BUFFERS = 2
) (
  input  logic                       clk,
  input  logic                       clear,

  input  logic                       entry_write,
  input  logic [$clog2(BUFFERS)-1:0] entry_buffer,
  input  logic [2:0]                 entry_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]               entry_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [BUFFERS-1:0][9:0]    buffer_length,

  input  logic                       read_valid,
  input  logic [$clog2(BUFFERS)-1:0] read_buffer,
  input  logic [2:0]                 read_outer,
  input  logic [13:0]                read_payload,
  input  logic [13:0]                read_payload_class,
  input  logic [15:0]                read_entropy,
  input  logic [2:0]                 read_class,
  output logic                       read_take,

  output logic                       beat_valid,
  output logic [127:0]               beat_data,
  output logic [4:0]                 beat_bytes,
  output logic                       beat_last,
  input  logic                       beat_take
);

  typedef struct packed {
    logic         ipv6;
    logic         gre;
    logic         tag;
    logic         key;
    logic         tos_class;
    logic [6:0]   length;
    logic [9:0]   ip_length;
    logic [9:0]   udp_length;
    logic [18:0]  sum;
    logic [127:0] ether;
    logic [47:0]  fields;
    logic [255:0] address;
  } layer_t;

  localparam logic [7:0] PROTO_UDP = 8'd17;
  localparam logic [7:0] PROTO_GRE = 8'd47;

  // Decode the arriving entry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0][7:0] entry_bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             ipv6;
  logic             gre;
  logic             tag;
  logic             key;
  logic             tos_class;
  logic [4:0]       tail_length;
  logic [6:0]       layer_length;
  logic [7:0]       tos_masked;
  logic [7:0]       protocol;

  assign entry_bytes  = entry_data;
  assign ipv6         = entry_data[13];
  assign gre          = entry_data[14];
  assign tag          = entry_data[15];
  assign key          = entry_data[16];
  assign tos_class    = entry_data[17];
  assign tail_length  = gre ? (key ? 5'd8 : 5'd4) : 5'd16;
  assign layer_length = 7'd14 + (tag ? 7'd4 : 7'd0) + (ipv6 ? 7'd40 : 7'd20) + 7'(tail_length);
  assign tos_masked   = tos_class ? {3'd0, entry_bytes[24][4:0]} : entry_bytes[24];
  assign protocol     = gre ? PROTO_GRE : PROTO_UDP;

  // Sum the lengths of the layers below
  logic [9:0] inner_sum [BUFFERS];
  logic [9:0] inner_before;

  assign inner_before = entry_index == 3'd0 ? 10'd0 : inner_sum[entry_buffer];

  always_ff @(posedge clk) begin
    if (entry_write)
      inner_sum[entry_buffer] <= inner_before + 10'(layer_length);
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++)
      buffer_length[b] = inner_sum[b];
  end

  // Stage the layer with the partial IPv4 header sums
  // The sum leaves out P and the class bits of the TOS byte, which come with
  // the descriptor at the end of the walk and are added when the layer is read.
  logic        stage_valid;
  logic [$clog2(BUFFERS)+2:0] stage_address;
  layer_t      stage_layer;
  logic [16:0] stage_sum_header;
  logic [17:0] stage_sum_address;

  always_ff @(posedge clk) begin
    stage_valid       <= entry_write & ~clear;
    stage_address     <= {entry_buffer, entry_index};
    stage_layer.ipv6       <= ipv6;
    stage_layer.gre        <= gre;
    stage_layer.tag        <= tag;
    stage_layer.key        <= key;
    stage_layer.tos_class  <= tos_class;
    stage_layer.length     <= layer_length;
    stage_layer.ip_length  <= (ipv6 ? 10'd0 : 10'd20) + 10'(tail_length) + inner_before;
    stage_layer.udp_length <= 10'd16 + inner_before;
    stage_layer.sum        <= 19'd0;
    stage_layer.ether      <= entry_bytes[23:8];
    stage_layer.fields     <= entry_bytes[29:24];
    stage_layer.address    <= entry_bytes[63:32];
    stage_sum_header  <= 17'({8'h85, tos_masked}) + 17'({entry_bytes[25], protocol});
    stage_sum_address <= 18'({entry_bytes[32], entry_bytes[33]}) + 18'({entry_bytes[34], entry_bytes[35]})
                         + 18'({entry_bytes[48], entry_bytes[49]}) + 18'({entry_bytes[50], entry_bytes[51]});
  end

  // Write the layer store
  layer_t store [8*BUFFERS];
  layer_t write_layer;

  always_comb begin
    write_layer     = stage_layer;
    write_layer.sum = 19'(stage_sum_header) + 19'(stage_sum_address) + 19'(stage_layer.ip_length);
  end

  always_ff @(posedge clk) begin
    if (stage_valid)
      store[stage_address] <= write_layer;
  end

  // Read layers outermost first
  logic        reading;
  logic [2:0]  read_index;
  logic [2:0]  index_now;
  layer_t      layer_read;
  logic        read_load;
  logic        layer_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  layer_t      layer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        layer_innermost;
  logic [15:0] layer_ip_length;
  logic [15:0] layer_udp_length;
  logic [19:0] layer_sum;
  logic [15:0] layer_entropy;
  logic [2:0]  layer_class;
  logic        next_load;

  assign index_now  = reading ? read_index : read_outer;
  assign layer_read = store[{read_buffer, index_now}];
  assign read_load  = read_valid && (!layer_valid || next_load);
  assign read_take  = read_load && index_now == 3'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      reading     <= 1'b0;
      layer_valid <= 1'b0;
    end else if (read_load) begin
      reading     <= index_now != 3'd0;
      read_index  <= index_now - 3'd1;
      layer_valid <= 1'b1;
    end else if (next_load) begin
      layer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      layer            <= layer_read;
      layer_innermost  <= index_now == 3'd0;
      layer_ip_length  <= 16'(layer_read.ip_length) + 16'(read_payload);
      layer_udp_length <= 16'(layer_read.udp_length) + 16'(read_payload);
      layer_sum        <= 20'(layer_read.sum)
                          + 20'(layer_read.tos_class ? read_payload_class : read_payload);
      layer_entropy    <= read_entropy;
      layer_class      <= read_class;
    end
  end

  // Fold the IPv4 header checksum
  // The sum is at most 20 bits, so one fold leaves at most one carry, and the
  // second add of that carry is done in parallel and selected.
  logic [16:0] fold_once;
  logic [15:0] fold_plus;
  logic [15:0] checksum;

  assign fold_once = 17'(layer_sum[15:0]) + 17'(layer_sum[19:16]);
  assign fold_plus = layer_sum[15:0] + 16'(layer_sum[19:16]) + 16'd1;
  assign checksum  = ~(fold_once[16] ? fold_plus : fold_once[15:0]);

  // Build the layer image in wire order
  logic [15:0][7:0] ether_bytes;
  logic [5:0][7:0]  field_bytes;
  logic [31:0][7:0] address_bytes;
  logic [7:0]       traffic_class;
  logic [19:0]      flow_label;
  logic [15:0]      source_port;
  logic [41:0][7:0] ip_section;
  logic [15:0][7:0] tail_section;
  logic [79:0][7:0] image_next;
  logic [5:0]       halfwords;
  logic [2:0]       last_chunk_next;
  logic [3:0]       last_count_next;

  assign ether_bytes   = layer.ether;
  assign field_bytes   = layer.fields;
  assign address_bytes = layer.address;
  assign traffic_class = layer.tos_class ? {layer_class, field_bytes[0][4:0]} : field_bytes[0];
  assign flow_label    = {layer_entropy, layer_entropy[15:12]};
  assign source_port   = {2'b11, layer_entropy[13:0]};

  always_comb begin
    ip_section = '0;
    if (layer.ipv6) begin
      ip_section[0]       = 8'h86;
      ip_section[1]       = 8'hDD;
      ip_section[2]       = {4'h6, traffic_class[7:4]};
      ip_section[3]       = {traffic_class[3:0], flow_label[19:16]};
      ip_section[4]       = flow_label[15:8];
      ip_section[5]       = flow_label[7:0];
      ip_section[6]       = layer_ip_length[15:8];
      ip_section[7]       = layer_ip_length[7:0];
      ip_section[8]       = layer.gre ? PROTO_GRE : PROTO_UDP;
      ip_section[9]       = field_bytes[1];
      ip_section[25:10]   = address_bytes[15:0];
      ip_section[41:26]   = address_bytes[31:16];
    end else begin
      ip_section[0]       = 8'h08;
      ip_section[1]       = 8'h00;
      ip_section[2]       = 8'h45;
      ip_section[3]       = traffic_class;
      ip_section[4]       = layer_ip_length[15:8];
      ip_section[5]       = layer_ip_length[7:0];
      ip_section[8]       = 8'h40;
      ip_section[10]      = field_bytes[1];
      ip_section[11]      = layer.gre ? PROTO_GRE : PROTO_UDP;
      ip_section[12]      = checksum[15:8];
      ip_section[13]      = checksum[7:0];
      ip_section[17:14]   = address_bytes[3:0];
      ip_section[21:18]   = address_bytes[19:16];
    end

    tail_section = '0;
    if (layer.gre) begin
      tail_section[0]     = layer.key ? 8'h20 : 8'h00;
      tail_section[2]     = 8'h65;
      tail_section[3]     = 8'h58;
      if (layer.key)
        tail_section[7:4] = field_bytes[5:2];
    end else begin
      tail_section[0]     = source_port[15:8];
      tail_section[1]     = source_port[7:0];
      tail_section[2]     = 8'h12;
      tail_section[3]     = 8'hB5;
      tail_section[4]     = layer_udp_length[15:8];
      tail_section[5]     = layer_udp_length[7:0];
      tail_section[8]     = 8'h08;
      tail_section[14:12] = field_bytes[4:2];
    end

    image_next        = '0;
    image_next[11:0]  = ether_bytes[11:0];
    if (layer.tag) begin
      image_next[15:12] = ether_bytes[15:12];
      image_next[57:16] = ip_section;
    end else begin
      image_next[53:12] = ip_section;
    end
    case ({layer.tag, layer.ipv6})
      2'b00: image_next[49:34] = image_next[49:34] | tail_section;
      2'b01: image_next[69:54] = image_next[69:54] | tail_section;
      2'b10: image_next[53:38] = image_next[53:38] | tail_section;
      2'b11: image_next[73:58] = image_next[73:58] | tail_section;
    endcase
  end

  assign halfwords       = layer.length[6:1];
  assign last_chunk_next = 3'((halfwords - 6'd1) >> 3);
  assign last_count_next = 4'(halfwords - {last_chunk_next, 3'd0});

  // Hold the next layer image
  // It is refilled only once empty, so that the funnel's take does not reach
  // the load enables of the image and read stages. A layer lasts at least two
  // beats, so the refill is always in time.
  logic             next_valid;
  logic [79:0][7:0] next_image;
  logic [2:0]       next_last_chunk;
  logic [3:0]       next_last_count;
  logic             next_innermost;
  logic             next_take;

  assign next_load = layer_valid && !next_valid;

  always_ff @(posedge clk) begin
    if (clear)
      next_valid <= 1'b0;
    else if (next_load)
      next_valid <= 1'b1;
    else if (next_take)
      next_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_image      <= image_next;
      next_last_chunk <= last_chunk_next;
      next_last_count <= last_count_next;
      next_innermost  <= layer_innermost;
    end
  end

  // Pack layers into beats
  // Every layer is an odd number of halfwords, so the funnel works in
  // halfwords. When a layer's last chunk cannot fill the beat, the next
  // layer's first chunk tops it up in the same cycle, so that no bubble is left.
  // Whether the chunk is the layer's last, and the halfwords it brings to the
  // beat, are kept in registers because they steer all 256 funnel bits. For
  // the same reason the chunk also steers the funnel from a one-hot copy,
  // loaded from the same next state.
  logic             image_valid;
  logic [79:0][7:0] image;
  logic [2:0]       chunk;
  logic [4:0]       chunk_pick;
  logic [2:0]       last_chunk;
  logic [3:0]       last_count;
  logic             innermost;
  logic             pending;
  logic [2:0]       fill;
  logic [127:0]     residue;
  logic             at_last;
  logic [3:0]       total;

  logic [127:0]     current;
  logic             merge;
  logic             use_current;
  logic [255:0]     combined;
  logic             finish;
  logic             step_layer;

  logic [639:0]     image_bits;

  // Select on the flat image, because Icarus cannot slice a packed array
  // behind a loop index
  assign image_bits = image;

  always_comb begin
    current = '0;
    for (int c = 0; c < 5; c++)
      current |= image_bits[128*c +: 128] & {128{chunk_pick[c]}};
  end

  assign use_current = image_valid && !pending;
  assign merge       = use_current && at_last && !innermost && !total[3];
  assign combined    = {128'd0, residue}
                       | (use_current ? {128'd0, current} << (16 * fill) : 256'd0)
                       | (merge ? {128'd0, next_image[15:0]} << (16 * total[2:0]) : 256'd0);
  assign finish      = beat_take && use_current && at_last && innermost;
  assign step_layer  = beat_take && use_current && at_last && !innermost;
  assign next_take   = next_valid && (!image_valid || finish || step_layer);

  always_comb begin
    beat_data  = combined[127:0];
    beat_valid = 1'b0;
    beat_last  = 1'b0;
    beat_bytes = 5'd16;
    if (pending) begin
      beat_valid = 1'b1;
      beat_last  = 1'b1;
      beat_bytes = {1'b0, fill, 1'b0};
    end else if (image_valid) begin
      if (!at_last) begin
        beat_valid = 1'b1;
      end else if (innermost) begin
        beat_valid = 1'b1;
        beat_last  = total <= 4'd8;
        beat_bytes = total <= 4'd8 ? {total, 1'b0} : 5'd16;
      end else begin
        beat_valid = next_valid;
      end
    end
  end

  // Step the funnel state
  logic [2:0] chunk_after;
  logic [2:0] last_chunk_after;
  logic [3:0] last_count_after;
  logic [2:0] fill_after;
  logic       at_last_after;

  always_comb begin
    chunk_after      = chunk;
    last_chunk_after = last_chunk;
    last_count_after = last_count;
    fill_after       = fill;
    if (beat_take) begin
      if (pending)
        fill_after = 3'd0;
      else if (!at_last)
        chunk_after = chunk + 3'd1;
      else if (innermost)
        fill_after = total[3] ? total[2:0] : 3'd0;
      else
        fill_after = total[2:0];
    end
    if (next_take) begin
      chunk_after      = {2'd0, merge};
      last_chunk_after = next_last_chunk;
      last_count_after = next_last_count;
    end
    at_last_after = chunk_after == last_chunk_after;
  end

  always_ff @(posedge clk) begin
    chunk      <= chunk_after;
    chunk_pick <= chunk_after > 3'd3 ? 5'b10000 : 5'(1) << chunk_after;
    last_chunk <= last_chunk_after;
    last_count <= last_count_after;
    fill       <= clear ? 3'd0 : fill_after;
    at_last    <= at_last_after;
    total      <= {1'b0, clear ? 3'd0 : fill_after} + (at_last_after ? last_count_after : 4'd8);
    if (next_take) begin
      image     <= next_image;
      innermost <= next_innermost;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      image_valid <= 1'b0;
      pending     <= 1'b0;
      residue     <= '0;
    end else begin
      if (beat_take) begin
        residue <= combined[255:128];
        if (pending)
          pending <= 1'b0;
        else if (use_current && at_last && innermost)
          pending <= total[3] && total != 4'd8;
      end

      if (next_take)
        image_valid <= 1'b1;
      else if (finish)
        image_valid <= 1'b0;
    end
  end

endmodule
