// QSPI register port

module qspi_slave (
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic        rst_qspi,
  input  logic [3:0]  io_in,
  (* syn_useioff *)
  output logic [3:0]  io_out,
  output logic [3:0]  io_release,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic [31:0] read_data
);

  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_READ  = 8'h0B;

  // Rising edges: opcode 0-1, address 2-5, write data 6-13, read dummy
  // 6-17, read data sampled by the host on 18-25
  localparam logic [4:0] LAST_ADDRESS = 5'd5;
  localparam logic [4:0] LAST_WRITE   = 5'd13;
  localparam logic [4:0] FIRST_DRIVE  = 5'd18;

  // Clear the transfer state whenever chip select is high
  // Chip select from its pin is the only asynchronous reset here, because an
  // OR with the domain reset would reset these flops through a LUT that can
  // glitch. The domain reset instead keeps the pins released until it ends.
  logic transfer_rst;

  assign transfer_rst = qspi_cs_n;

  // Shift in opcode, address and write data on rising edges
  logic [4:0]  clocks;
  logic [7:0]  opcode;
  logic [15:0] address;
  logic [27:0] data_in;

  always_ff @(posedge qspi_sck or posedge transfer_rst)
    if (transfer_rst) begin
      clocks  <= '0;
      opcode  <= '0;
      address <= '0;
      data_in <= '0;
    end else begin
      if (clocks != 5'd31) clocks <= clocks + 5'd1;
      if (clocks < 5'd2)      opcode  <= {opcode[3:0], io_in};
      else if (clocks < 5'd6) address <= {address[11:0], io_in};
      else                    data_in <= {data_in[23:0], io_in};
    end

  // Hand each command to the reference domain
  // The request fields are held until the next command and the toggle
  // tells the register file to take them. They are cleared only by the
  // domain reset, never by chip select.
  always_ff @(posedge qspi_sck or posedge rst_qspi)
    if (rst_qspi) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (!qspi_cs_n) begin
      if (clocks == LAST_ADDRESS && opcode == OPCODE_READ) begin
        request_write   <= 1'b0;
        request_address <= {address[11:0], io_in};
        request         <= !request;
      end
      if (clocks == LAST_WRITE && opcode == OPCODE_WRITE) begin
        request_write   <= 1'b1;
        request_address <= address;
        request_data    <= {data_in, io_in};
        request         <= !request;
      end
    end

  // Drive read data on falling edges from the pins' I/O cells
  // A rising-edge launch would leave the host a whole clock of setup, but
  // its 1 ns hold would then rest on minimum buffer and clock tree delays
  // that no figure covers. The holding register in the reference domain has
  // been stable for at least 90 ns when it is loaded here, so it needs no
  // synchronizer.
  logic        load, driving;
  logic [27:0] data_out;

  assign load = clocks == FIRST_DRIVE && opcode == OPCODE_READ && !driving && !rst_qspi;

  always_ff @(negedge qspi_sck or posedge transfer_rst)
    if (transfer_rst) begin
      data_out <= '0;
      driving  <= 1'b0;
      io_out   <= '0;
    end else begin
      if (load) begin
        data_out <= read_data[27:0];
        driving  <= 1'b1;
      end else begin
        data_out <= {data_out[23:0], 4'h0};
      end
      io_out <= load ? read_data[31:28] : data_out[27:24];
    end

  // Release each data pin from its own tristate register
  // The output and tristate registers of a pin share its I/O cell's clock
  // and set or reset, so both take the transfer reset. The replica
  // attribute keeps Yosys from merging the four copies into one.
  for (genvar index = 0; index < 4; index++) begin : g_release
    (* syn_useioff, replica *) logic release_bit;

    always_ff @(negedge qspi_sck or posedge transfer_rst)
      if (transfer_rst) release_bit <= 1'b1;
      else              release_bit <= !(load || driving);

    assign io_release[index] = release_bit;
  end

endmodule
