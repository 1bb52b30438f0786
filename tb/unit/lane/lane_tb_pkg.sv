// Lane testbench frame table

package lane_tb_pkg;

  localparam int MAX_FRAMES = 16384;
  localparam int HEADS      = 4096;

  typedef enum int {
    KIND_GOOD,
    KIND_CRC,
    KIND_SHORT,
    KIND_WALK,
    KIND_LENGTH,
    KIND_MARKED
  } frame_kind_t;

  typedef enum int {
    SEEN_NONE,
    SEEN_GOOD,
    SEEN_ABORT
  } seen_t;

  typedef struct {
    int          length;
    int          head;
    int          header;
    frame_kind_t kind;
    int          walk_cause;
    int          payload;
    bit          started;
    bit          may_lose;
    seen_t       seen;
    int          lane;
    int          counted;
  } frame_t;

  frame_t frames [MAX_FRAMES];
  int     frame_total;

  // Chain table, the header length each chain head gives a walk
  int     head_header [HEADS];

  // Header and payload bytes carry the frame number, so every byte on
  // egress can be traced back to its frame
  function automatic logic [7:0] header_byte(input int id, input int index);
    if (index == 0) return 8'(id);
    if (index == 1) return 8'(id >> 8);
    return 8'((id * 31 + index * 7) ^ 8'h5a);
  endfunction

  function automatic logic [7:0] payload_byte(input int id, input int index);
    return 8'(id * 13 + index * 3 + (index >> 8));
  endfunction

  function automatic logic [7:0] expected_byte(input int id, input int index);
    if (index < frames[id].header) return header_byte(id, index);
    return payload_byte(id, index - frames[id].header);
  endfunction

endpackage
