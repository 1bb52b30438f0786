// Single-clock FIFO

module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 wr_valid,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_ready,
  input  logic                 rd_ready,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data,
  output logic [ADDR_BITS:0]   used
);

  localparam logic [ADDR_BITS:0] DEPTH = 1 << ADDR_BITS;

  (* no_rw_check *)
  logic [WIDTH-1:0] memory [0:(1<<ADDR_BITS)-1];

  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] read_pointer;
  logic [ADDR_BITS:0] read_following;
  logic [ADDR_BITS:0] read_next;
  logic [ADDR_BITS:0] fill;
  logic               readable;
  logic               write_fire;
  logic               read_fire;

  // Keep the fill and the read flag in registers of their own, so that
  // neither the write enable nor the read address waits on a pointer
  // subtraction or compare. Both equal what the pointers give.
  assign used       = fill;
  assign wr_ready   = !rst && fill != DEPTH;
  assign write_fire = wr_valid && wr_ready;
  assign rd_valid   = readable;
  assign read_fire  = readable && rd_ready;
  assign read_next  = read_fire ? read_following : read_pointer;

  // Show a word to the reader one cycle after its write, because the block
  // RAM gives no defined read data for the row written in the same cycle.
  // The read flag compares with the write pointer before it moves.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer   <= '0;
      read_pointer    <= '0;
      read_following  <= (ADDR_BITS+1)'(1);
      fill            <= '0;
      readable        <= 1'b0;
    end else begin
      write_pointer   <= write_pointer + {{ADDR_BITS{1'b0}}, write_fire};
      read_pointer    <= read_next;
      read_following  <= read_next + (ADDR_BITS+1)'(1);
      fill            <= fill + {{ADDR_BITS{1'b0}}, write_fire} - {{ADDR_BITS{1'b0}}, read_fire};
      readable        <= read_next != write_pointer;
    end

  always_ff @(posedge clk)
    if (write_fire) memory[write_pointer[ADDR_BITS-1:0]] <= wr_data;

  always_ff @(posedge clk)
    rd_data <= memory[read_next[ADDR_BITS-1:0]];

endmodule
