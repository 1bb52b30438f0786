Engine interface
================

The engine has four interfaces: the ingress link from the forwarding
ASIC on the left of the device, the egress link to the MAC ASIC on the
right, the counter SRAM at the top and the host QSPI port on the left
next to the ingress link. Port names, widths and the register map are
fixed in the data formats document (Data formats and unit interfaces,
sections Top-level ports, Host port and Register map). Rates, stop
distances and reset behaviour are derived in the specification
(Encapsulation engine specification). This document gives what you see
at the pins and registers, and what happens wherever two requests meet.

Pin plan
--------

Every LVDS signal is one port. Its complement ball is implied by the I/O
standard. The pinout is identical in both variants. The ball of every
port, its pair and the reason for its place are in the pin and bank plan
(Pin and bank plan, section Pins).

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 22 10 7 26

   * - Port
     - Bits
     - Dir
     - I/O standard
     - Bank
     - Side
     - Clock
   * - ``clk_ref``
     - 1
     - in
     - LVCMOS33, PLL input pin
     - 1
     - top
     - 25 MHz board reference
   * - ``ing_clk``
     - 1
     - in
     - LVDS, 100 Ω on-die termination, PCLK pin
     - 6
     - left
     - forwarded 300 MHz
   * - ``ing_frame``
     - 1
     - in
     - LVDS, 100 Ω
     - 6
     - left
     - both edges of ``ing_clk``
   * - ``ing_data``
     - 12
     - in
     - LVDS, 100 Ω
     - 6
     - left
     - both edges of ``ing_clk``
   * - ``ing_fc``
     - 1
     - out
     - LVDS, true output on an A/B pair
     - 6
     - left
     - held for whole ingress word times, from the ingress word clock
   * - ``eg_clk``
     - 1
     - out
     - LVDS, true output on an A/B pair
     - 3
     - right
     - forwarded 300 MHz
   * - ``eg_frame``
     - 1
     - out
     - LVDS, A/B pair
     - 3
     - right
     - both edges of ``eg_clk``
   * - ``eg_data``
     - 16
     - out
     - LVDS, A/B pairs
     - 2 and 3
     - right
     - both edges of ``eg_clk``
   * - ``eg_fc``
     - 1
     - in
     - LVDS, 100 Ω, on a C/D pair
     - 2
     - right
     - level, no clock relation
   * - ``sram_clk``
     - 1
     - out
     - LVCMOS33, fast slew
     - 1
     - top
     - 133.33 MHz
   * - ``sram_addr``
     - 20
     - out
     - LVCMOS33, fast slew
     - 1
     - top
     - ``sram_clk``
   * - ``sram_dq``
     - 36
     - inout
     - LVCMOS33
     - 0 and 1
     - top
     - ``sram_clk``
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``, ``sram_adv_n``
     - 4
     - out
     - LVCMOS33, fast slew
     - 1
     - top
     - ``sram_clk``
   * - ``sram_bw_n``
     - 4
     - out
     - LVCMOS33, fast slew
     - 1
     - top
     - held low
   * - ``qspi_sck``
     - 1
     - in
     - LVCMOS33, PCLK pin
     - 7
     - left
     - host, up to 50 MHz, only during transfers
   * - ``qspi_cs_n``
     - 1
     - in
     - LVCMOS33
     - 7
     - left
     - asynchronous
   * - ``qspi_io``
     - 4
     - inout
     - LVCMOS33
     - 7
     - left
     - ``qspi_sck``, sampled on rising and driven on falling edges
   * - ``host_irq_n``
     - 1
     - out
     - LVCMOS33
     - 7
     - left
     - level, reference domain

Banks 2, 3 and 6 run at 2.5 V and banks 0, 1 and 7 at 3.3 V. Bank 4 is
spare. Only A/B pairs have true LVDS output drivers, and bank 2 has eight
of them and bank 3 twelve, so the 18 egress outputs take 12 in bank 3 and
6 in bank 2, with one edge clock bridged between the two banks. The
ingress link takes 15 pairs and the egress link 19. The SRAM, reference
and host ports take 73 single-ended pins.

Links at the pins
-----------------

Both links work the same way. The forwarded clock runs at 300 MHz and
every data and frame pair carries one bit on each clock edge, 600 Mb/s a
pair. Four bits make one word, so a word lasts two clock periods (6.67
ns). The clock does not mark word boundaries. The receiver finds them by
training.

Bit order
  On each pair, bit 0 of its nibble is sent first. Data pair ``p``
  carries word bits ``[4p+3:4p]``, so byte ``k`` of a word travels on
  pairs ``2k`` (low nibble) and ``2k+1`` (high nibble), and byte 0 is the
  first byte of the frame. The frame pair carries the 4-bit code of the
  word in the same way. The codes are in the data formats document,
  section Links.

Clock alignment
  On both links the forwarded clock is edge aligned. Clock and data
  change together at the sender's pins, within the sender's own skew,
  and the receiver places its sampling point. The engine delays every
  ingress data and frame pair by the same DELAYF tap count, held in
  ``INGRESS_DELAY``. Its reset value of 33 taps (about 0.83 ns, half a
  bit) centres the sampling point on edge-aligned data, so the link comes
  up without the host. A board that needs another value has it written
  once, while the ingress domain is held in reset. The MAC ASIC must centre its own
  sampling of ``eg_data`` and ``eg_frame`` on ``eg_clk``. Skew between
  data pairs of up to two bits early and one bit late against data pair
  0 is removed by training, and the frame pair must match data pair 0 to
  within the sampling window. Skew within a bit must
  stay inside the sampling window that the common delay leaves (section
  Timing budgets, Ingress link).

Training
  A sender sends the training nibble 0xC on every data pair in every
  IDLE and HOLD word, which on each pair is the bit sequence 0, 0, 1, 1.
  The receiver picks, for each pair, the rotation of four that shows this
  nibble, and is locked after 64 consecutive training words. Because HOLD
  also carries the pattern, a receiver can align inside a frame that the
  sender has paused. The engine's egress sends IDLE training words from
  the moment the egress PLL locks after configuration, and in every word
  in which it has nothing else to send, including the whole of an
  egress reset.

Flow control
  ``ing_fc`` carries frame-start credits, a pause and a withdraw, which
  the data formats document defines in section Links (Ingress flow
  control), with the sender's stop distance, its IDLE and IDLE_EMPTY
  codes and its assumed reaction time. The engine holds ``ing_fc`` high
  from configuration until the receiver is locked and every domain behind
  it is out of reset, and sends its first credit only after a conclusive
  IDLE_EMPTY. ``eg_fc`` is a level, high means stop. The engine stops
  egress data within its own stop distance of ``eg_fc`` (specification,
  D14) and sends HOLD (inside a frame) or IDLE meanwhile. ABORT may
  still be sent while ``eg_fc`` is high.

SRAM
  The counter SRAM is a 1M x 36 synchronous SRAM, clocked by
  ``sram_clk`` at 133.33 MHz, and read data is captured on the same
  clock in the data pins' I/O cells. ``sram_adv_n`` is held high and every access carries its own
  address. The four byte writes are held asserted, because every access
  moves one whole 36-bit counter word and the SRAM reads them only in a
  write.

Host port
---------

The QSPI port runs in mode 0 at up to 50 MHz (20 ns a clock), with all
four lines in every phase. The command sequences are in the data formats
document, section Host port.

======================  ======================  ===================================
Item                    Figure                  Reason
======================  ======================  ===================================
Write                   14 clocks, 280 ns       opcode 2, address 4, data 8
Read                    26 clocks, 520 ns       opcode 2, address 4, dummy 12,
                                                data 8
Chip select high        240 ns at least         six reference cycles, the time the
between transfers                               register file takes to pick up a
                                                request
Register write rate     one per 520 ns          280 ns + 240 ns
Register read rate      one per 760 ns          520 ns + 240 ns
======================  ======================  ===================================

The 12 dummy clocks come from the read path. The address is complete at
the rising edge of clock 6. The request reaches the reference domain
through a toggle in at most 3 reference cycles (120 ns) and the register
is read into a holding register in one more (40 ns), 160 ns in all. The
engine drives the first data nibble on the falling edge of clock 18,
which is 250 ns after the rising edge of clock 6, so 90 ns remain. The
holding register stays unchanged until chip select rises.

A register write takes effect within four reference cycles (160 ns) of
the last rising edge of its transfer, which is before any following
transfer can complete. ``host_irq_n`` is low while any bit of
``EVENTS`` AND ``IRQ_MASK`` is set, and follows a change of either
within one reference cycle.

Access times
~~~~~~~~~~~~

Table writes and counter accesses are posted. You start them with one
register write and poll for completion.

===============================  ====================================================
Access                           Time
===============================  ====================================================
Stage one entry                  16 writes to ``TABLE_DATA0`` to ``TABLE_DATA15``,
                                 8.32 µs
Commit                           one write to ``TABLE_COMMIT``, then done within
                                 1 µs at any load
Poll for done                    one read of ``TABLE_COMMIT``, 760 ns
Whole table (3,072 entries)      about 3,072 x 10.6 µs = 33 ms
Counter command                  one write to ``COUNTER_INDEX``, then done within
                                 3 µs at any load
Counter result                   one read of ``COUNTER_STATUS`` and six of
                                 ``COUNTER_DATA``, 5.32 µs
One counter set, end to end      about 9 µs, so all 2^18 sets take under 2.4 s,
                                 well inside the 57 s wrap of the egress byte
                                 counter
Event counters                   a read returns a copy at most 0.5 µs old
===============================  ====================================================

The commit bound is the sum of the request crossing (3 core cycles), the
write itself, and the done crossing (3 reference cycles), plus the wait
of the write sequencer. The write itself takes 10 core cycles, because
the sequencer fetches and encodes the entry one 64-bit word a cycle
before it writes it whole. The sequencer holds a write while a walk's read
address register holds the same bank and row, and once it has waited 16
core cycles it takes the next read slot of that bank, delaying one walk
by one slot (22 ns). The counter bound is the request crossing, the wait
behind at most 32 queued updates (32 x 6 accesses at 93.3 M a second,
2.1 µs), the command's own read-modify-write and the result crossing.

Timing budgets
--------------

Each external interface has a budget at the pins. A budget starts from
the bit time or clock period, takes away every figure of the far device,
the board and the parts of the FPGA that no tool here reports, and leaves
a limit for the figures that the routed design gives. Those routed
figures are read from the SDF that nextpnr writes after routing
(``routed.sdf``), and ``make budgets`` compares them with the limits in
the table of section Routed figures below. The counter SRAM has its own
budget in section Counter SRAM.

Every figure marked assumed is a placeholder until it is taken from the
datasheet of the far device, the board layout or a timing tool that
models the ECP5 I/O. The ECP5 figures marked as from the data sheet come
from the ECP5 and ECP5-5G Family Data Sheet, section External Switching
Characteristics, as quoted in the worked examples of the ECP5 and
ECP5-5G High-Speed I/O Interface technical note (sections Receive
Aligned Interface and DDR Clock to Out Constraints for Transmit
Interfaces). They are given there
for the highest edge clock rate, and they are assumed here for speed
grade 8 at 300 MHz until they are read from the data sheet itself.

What nextpnr reports
~~~~~~~~~~~~~~~~~~~~

nextpnr 0.11 gives the routing between cells and the delays inside logic
cells. For the links it gives fixed figures for the short wires between
a pad and its I/O logic and along the edge clock, and these are the same
for every pair. It gives no delay for the following, so each is covered
by an assumed figure in the budget that needs it:

* the LVDS and LVCMOS input and output buffers (``TRELLIS_IO`` has no
  delay in the SDF)
* the insertion delay of the edge clocks through ECLKSYNCB and the bank
  edge clock tree, and their spread across a bank
* the skew that ECLKBRIDGECS adds between the edge clocks of banks 2 and 3
* the DELAYF tap delay and the setup and hold windows of IDDRX2F and
  ODDRX2F against the edge clock
* the primary clock tree from a DCCA to the registers (0 ns in the SDF)
* the clock to output delay of the output and tristate registers in an
  I/O cell (the SDF has only their setup and hold)
* the path from a global clock to a PLL input

Ingress link
~~~~~~~~~~~~

The forwarding ASIC sends clock and data edge aligned, one bit every
1.667 ns on each pair. ``ing_clk`` enters on the PCLK pin of bank 6,
drives the bank's ECLKSYNCB and edge clock, and every data and frame pair
is captured by an IDDRX2F on that edge clock behind a DELAYF. All 13
capture cells take the same tap count from ``INGRESS_DELAY``.

Skew between pairs is removed in two ways, and neither corrects a
fraction of a bit on one pair:

* Training places every data pair in whole bits, from 2 bits early to 1
  bit late against pair 0 (3.33 ns early to 1.67 ns late). The frame pair
  takes the rotation of pair 0, so it gets no whole-bit correction, and
  it must arrive within the fraction-of-a-bit budget of pair 0.
* The common DELAYF setting moves the sampling point of every pair by 0
  to 127 taps (0 to 3.18 ns at an assumed 25 ps a tap). This is more than
  one bit, so any phase between clock and data at the pins can be
  centred, and word alignment takes up whole bits. The reset value of 33
  taps (0.83 ns) centres the sampling point only if the edge clock
  insertion delay matches the data path, which nextpnr does not report.
  You therefore set ``INGRESS_DELAY`` for the board by stepping it while
  the ingress domain is held in reset, noting the settings at which the
  link locks without CRC errors, and keeping the middle one.

What remains of half a bit on each side of the sampling point is the
budget for the routed skew between pairs.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Figure
     - Each side
     - Source
   * - Half a bit
     - 0.833 ns
     - 600 Mb/s a pair
   * - IDDRX2F capture window on the edge clock, at the pins
     - 0.344 ns
     - data sheet, generic DDRX2 receive aligned, assumed
   * - Forwarding ASIC clock to data skew
     - 0.150 ns
     - assumed
   * - Forwarding ASIC jitter and intersymbol interference
     - 0.100 ns
     - assumed
   * - Board skew of each pair to the clock
     - 0.050 ns
     - assumed
   * - Sampling point setting, one tap
     - 0.025 ns
     - assumed
   * - Left for the routed skew
     - 0.164 ns
     - 

A routed skew S between the earliest and the latest pair puts the two
extreme pairs S/2 from the common sampling point, so S may be up to
0.328 ns. The limit is 0.32 ns. The routed figure is the spread, over
the 13 capture cells, of the data path from the pad to the IDDRX2F input
less the clock path from the ``ing_clk`` pad to the cell's edge clock
input. nextpnr gives 0.150 ns for every data path (0.050 ns from the pad
to the I/O logic and 0.100 ns through the delay path) and 0.350 ns for
every clock path (0.250 ns to ECLKSYNCB and 0.100 ns to the bank 6 edge
clock buffer), so the routed skew is 0 in every run.

``ing_fc`` leaves from a fabric register on the ingress word clock, and
the sender takes it through its own synchronizer, so it has no budget at
the pins. Its timing is the specification's (Encapsulation engine
specification, section Clock domain crossings).

Egress link
~~~~~~~~~~~

The egress PLL's 300 MHz output passes through ECLKBRIDGECS to one
ECLKSYNCB, which drives the edge clocks of bank 3 (``eg_clk``,
``eg_frame`` and ``eg_data[0]`` to ``eg_data[9]``) and bank 2
(``eg_data[10]`` to ``eg_data[15]``). Every output, the forwarded clock
included, is an ODDRX2F on that edge clock, and ``eg_clk`` carries the
pattern 1010, so clock and data leave edge aligned. The MAC ASIC centres
its own sampling point on ``eg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Figure
     - Each side
     - Source
   * - Half a bit
     - 0.833 ns
     - 600 Mb/s a pair
   * - ODDRX2F clock to data at the pins, one bank
     - 0.160 ns
     - data sheet, generic DDRX2 transmit aligned, assumed
   * - Edge clock skew between banks 2 and 3 through ECLKBRIDGECS
     - 0.100 ns
     - assumed, no source
   * - Board skew of each pair to the clock
     - 0.050 ns
     - assumed
   * - MAC ASIC receive window, half of 0.5 ns
     - 0.250 ns
     - assumed
   * - MAC ASIC sampling point placement
     - 0.100 ns
     - assumed
   * - Left for the routed clock to data offset
     - 0.173 ns
     - 

The routed clock to data offset of a pair is its path from the PLL
output through the bridge, ECLKSYNCB and its bank's edge clock buffer to
its ODDRX2F and on to the pad, less the same path of ``eg_clk``. Its
limit is 0.17 ns. The spread of the same paths over the 17 data and frame
outputs of both banks may be twice that, so its limit is 0.34 ns. nextpnr
gives 0.150 ns from the PLL to the bridge, 0.050 ns to ECLKSYNCB, 0.200
ns to the edge clock buffer of each bank, 0 to each ODDRX2F and 0.100 ns
from the ODDRX2F to the pad, the same for every output, so both routed
figures are 0 in every run.

``eg_fc`` is a level that the transmitter takes through a synchronizer,
so it has no budget at the pins.

Host port
~~~~~~~~~

The host runs the port in mode 0 at 50 MHz (T = 20 ns). It drives
``qspi_io`` and ``qspi_cs_n`` after a falling edge of ``qspi_sck`` and
samples read data on a rising edge. The engine samples on rising edges
and drives read data on falling edges. Read data and its output enable
leave from the output and tristate registers in each ``qspi_io`` pin's
I/O cell. The other registers of the port are in the fabric, held next to
the bank 7 pins by the floorplan. ``qspi_sck`` enters on a PCLK pin and
reaches every register through a global clock.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Source
   * - Host clock to output after a falling edge
     - 1.0 to 6.0 ns
     - assumed
   * - Host setup and hold for read data
     - 2.0 ns, 1.0 ns
     - assumed
   * - Host chip select setup before the first rising edge
     - 10.0 ns
     - assumed
   * - Board flight, each way
     - 0.3 to 0.5 ns
     - assumed
   * - Board skew of clock to data traces
     - 0.2 ns
     - assumed
   * - ECP5 LVCMOS33 input buffer
     - up to 1.0 ns, equal for clock and data
     - assumed
   * - ECP5 primary clock tree, DCCA to register
     - 0 to 1.5 ns
     - assumed
   * - ECP5 LVCMOS33 output buffer, default slew
     - up to 3.5 ns
     - assumed
   * - ECP5 I/O cell output and tristate register, clock to output
     - up to 0.5 ns
     - assumed, above the 0.40 ns that nextpnr gives a fabric register

The routed figures are measured from the pads. For an input, the routed
setup is the latest data arrival from its pad through any logic to a
register input, plus that register's setup, less the earliest clock
arrival from the ``qspi_sck`` pad to the register, and the routed hold
is the converse. For read data it is the clock path from the
``qspi_sck`` pad to the I/O cell register that launches it and the wire
from that register to the pad, or to the pad's output enable.

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - Path
     - Limit
     - Limit, ns
   * - Input setup
     - T/2 - 6.0 - 0.2, with no clock tree delay
     - 3.80
   * - Input hold
     - T/2 + 1.0 - 0.2 - 1.5
     - 9.30
   * - Chip select setup
     - 10.0 - 0.2
     - 9.80
   * - Read data, and the output enable of the first nibble
     - T/2 - 2.0 - 0.5 - 1.0 - 1.5 - 0.5 - 3.5 - 0.5
     - 0.50

The inputs keep at least 1.2 ns of their limits in every run. Read data
and its enable leave from I/O cell registers, so their routed figure is
only the fixed wire from the ``qspi_sck`` pad to its global
buffer (0.25 ns) and the wire from the I/O logic to the pad (0.10 ns for
data, 0.05 ns for the enable). The 0.15 ns left under the limit rests on
the assumed clock to output of the I/O cell register, so replace that
figure first when you take the ECP5 figures from the data sheet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run of ``flow/pnr.sh``
     - Read data, ns
     - Output enable, ns
   * - label, commit 83bed47, seed 2
     - 0.35
     - 0.30
   * - overlay, commit 83bed47, seed 2
     - 0.35
     - 0.30
   * - label, commit 7df73af, seed 2
     - 0.35
     - 0.30
   * - overlay, commit 7df73af, seed 7
     - 0.35
     - 0.30

The read data is launched on the falling edge rather than on the rising
edge before the host samples it. A rising-edge launch would leave 10.5 ns
for setup, but the next nibble would then reach the host inside its
1.0 ns hold unless the way back to the host took at least 1.2 ns with
the board skew. Only the two board flights (0.6 ns) and the routed figure
(0.35 ns) count towards that, because no buffer, clock tree or register
figure above has a minimum.

Reference clock
~~~~~~~~~~~~~~~

The 25 MHz reference enters on A24, the dedicated input of the upper-
right PLL, and feeds all three PLLs. nextpnr takes it through general
routing to a global buffer, which also carries it to the register file,
and feeds every PLL from the global network, the upper-right PLL
included. No interface is timed against the reference, so only its
frequency and jitter matter.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Value
     - Source
   * - Frequency
     - 25 MHz, within 100 ppm
     - assumed oscillator
   * - PLL phase detector range
     - 3.125 to 400 MHz
     - limits applied by the Project Trellis ``ecppll`` tool, assumed
   * - PLL VCO range
     - 400 to 800 MHz
     - as above
   * - Route from the pad to the global buffer
     - 5.0 ns at most
     - assumed limit

The clock and reset plan gives each PLL's dividers, phase detector and
VCO frequencies, all inside these ranges (Clock and reset plan, section
Clocks). General routing adds jitter from the logic around it, which no
tool here reports, so the route from the pad to the global buffer is held
under 5.0 ns. A 100 ppm error of the reference moves every rate of the
specification by 0.01 %, which is small beside its rate margins.

Routed figures
~~~~~~~~~~~~~~

``make budgets`` runs ``flow/budgets.py`` on every run folder under
``build/pnr``, and you can name other folders on its command line. It
reads the SDF of each run strictly, and a line it cannot parse, a path it
cannot find, a clock that does not come from the expected pin or cells,
a row below without a routed figure or a routed figure without a row
fails the run. The limits are read from the table below, by the name in
its first column.

==========================  ======  ==============  ==============  ==============  ==============  ==============  ==============
Figure                      Limit,  label           overlay         overlay         label           label           overlay
                            ns      88c4dad         88c4dad         cc21b54         a7f86b2         942bb47         942bb47
                                    seeds 1 to 4    seed 1          seed 1          seed 1          seed 1          seed 1
==========================  ======  ==============  ==============  ==============  ==============  ==============  ==============
``ingress_pair_skew``       0.32    0.00            0.00            0.00            0.00            0.00            0.00
``egress_pair_skew``        0.34    0.00            0.00            0.00            0.00            0.00            0.00
``egress_clock_to_data``    0.17    0.00            0.00            0.00            0.00            0.00            0.00
``qspi_input_setup``        3.80    1.86 to 2.15    1.93            2.54            2.14            2.16            2.58
``qspi_input_hold``         9.30    -0.31 to -0.08  -0.18           -0.50           -0.24           -0.42           -0.28
``qspi_select_setup``       9.80    2.83 to 3.50    3.18            3.23            4.20            3.75            3.67
``qspi_output_delay``       0.50    2.07 to 2.25    2.18            2.36            2.53            2.17            2.48
``qspi_enable_delay``       0.50    2.51 to 2.81    2.76            3.12            3.37            2.85            2.85
``reference_to_pll``        5.00    3.81            3.81            3.81            3.81            3.81            3.81
==========================  ======  ==============  ==============  ==============  ==============  ==============  ==============

Figures are in ns. A negative hold figure means the data path is longer
than the clock path. Each column is a run of ``flow/pnr.sh`` on seed 1,
or of ``flow/pnr_all.sh`` on seeds 1 to 4, checked with ``python3
flow/budgets.py``, as recorded in the run record External interface
budgets against the routed runs. The runs of commit 88c4dad are the full
place and route of that commit, before the shell was synthesized apart
and held in regions. The overlay run of commit cc21b54 placed a netlist
synthesized from the RTL of that commit, with the shell placed freely.
The label run of commit a7f86b2 and the two runs of commit 942bb47 hold
the shell in its strip regions. Commit 942bb47 has the RTL of commit
ad8a20a, and its runs' netlist was not kept, so that commit rests on the
floorplan that the runs printed. The overlay run of commit a7f86b2 did
not finish routing. The link figures are 0 in every run for the reason
given in section What nextpnr reports. In all of these runs the read data
and its output enable left from fabric registers, against a limit of
1.00 ns, and were over it. The figures with the I/O cell registers are in
section Host port.

Requests that meet
------------------

Wherever two requests can meet on one address or resource, the table
gives the outcome, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Table commit and a walk reading the same row
     - The walk sees the old entry or the new entry whole, never a mix.
       A write is held in any cycle in which a read address register
       holds its row, so a read in that cycle returns the old entry and
       every read after the write returns the new one.
   * - Scrubber write-back and a host commit to the same row
     - The host wins. The scrubber's write is dropped if any commit has
       written the row since the scrubber read it, so the row holds the
       host's entry.
   * - Two table commits to the same row
     - The last commit wins. A commit is taken only while
       ``TABLE_COMMIT`` shows neither busy nor not ready, and writes to
       ``TABLE_DATA`` or ``TABLE_COMMIT`` while a commit is busy are
       ignored, so commits happen in the order the host writes them.
   * - Table commit while the core is in reset
     - Not performed. ``TABLE_COMMIT`` shows not ready (bit 29) without
       done. You repeat the commit once ``STATUS`` bit 5 is clear. The
       register file waits up to four reference cycles for the core's
       crossing before it refuses a commit, so a commit in the first
       reference cycle after the core leaves reset is performed.
   * - ``TABLE_INJECT`` and the following commits
     - The flip mask applies to the next performed commit only, and then
       bit 0 clears while the other fields keep their value. A refused
       commit leaves it armed.
   * - Two packets of one counter set back to back
     - Both are counted. The second update is merged into the
       read-modify-write already in progress.
   * - Counter update and a host counter read
     - The read takes effect at one point in the controller's pipeline
       order. It returns every update ordered before that point, and
       updates after it stay in the set. Whether a packet finishing at
       the same time is ordered before or after is free.
   * - Counter update and read-and-clear
     - As for a read. Updates ordered before the clear are returned and
       cleared, updates ordered after it are kept in the cleared set. No
       update is lost or counted twice.
   * - A counter command while the previous one is busy
     - The write to ``COUNTER_INDEX`` is ignored. ``COUNTER_DATA`` keeps
       the previous result until the new command is done, and then all
       six words change together.
   * - Counter command while the SRAM domain is in reset
     - Not performed. ``COUNTER_STATUS`` shows not ready (bit 2).
   * - Soft reset bit and traffic in flight
     - The domain is held in reset while its ``CONTROL`` bit is 1. A core
       or egress reset flushes, the open egress frame is ended with
       ABORT, and frames inside the engine are counted under
       ``DROP_FLUSH``. An ingress reset cuts the frame being received. An
       SRAM reset lets traffic pass and loses counter updates. The
       specification, section Clocks and resets, gives each case.
   * - ``EVENTS`` write-one-to-clear and a new event in the same cycle
     - The event wins and the bit stays set.
   * - ``HEADER_LIMIT`` written while an earlier value is pending
     - Bits 9:0 read the new value at once. The core works towards the
       last value that reaches it, at most 0.4 µs after the write. The
       register file sends a value only once the core has taken the one
       before, more than five core cycles apart, so the core prices every
       value that reaches it, and a value that the host replaces before it
       is sent never takes effect. A lower value that was priced is in effect at
       once, and a raise once the credits granted before it are spent or
       written off. Bit 31 reads 1 until the last value written is in
       effect.
   * - ``HEADER_LIMIT`` written while the core is in reset, or just before it
     - The value is kept and sent to the core once it is out of reset,
       even if it equals the limit that bits 25:16 read. It is not higher
       than the H_max that the reset puts in effect, so it is in effect within
       five core cycles of reaching the core. No credit is granted until
       then. Bit 31 reads 1 from the reset until then.
   * - Frames arriving while a new ``HEADER_LIMIT`` is priced
     - A frame is charged at the limit priced at its dispatch and keeps
       that charge. At a raise no credit is granted and ``ing_fc``
       withdraws every credit the sender holds, for a full withdraw and
       again every 2.8 µs while credits granted at the lower limit are
       outstanding. A frame under way ends after each withdraw. The raise
       is in effect once none of those credits is left.
   * - Host read of an event counter while it counts
     - Returns a value at most 0.5 µs old, never a torn value.
   * - ``INGRESS_DELAY`` written while the ingress domain runs
     - Taken at once. The change may cost lock, which is then regained by
       retraining and counted in ``RETRAINS``. Change it only while
       ``CONTROL`` bit 2 holds the ingress domain in reset.
   * - ``eg_fc`` rising while the engine ends a frame with ABORT
     - The ABORT is sent, because it carries no data.

Counter SRAM
------------

The controller runs in the SRAM clock domain (133.33 MHz, T = 7.5 ns) and
works in frames of eight cycles. In slots 0 to 2 it reads the three words
of the job in its read stage, slots 3 and 4 leave the bus idle, and in
slots 5 to 7 it writes the three words of the job in its write stage. A
job reads in one frame and writes in the next, so the pipeline holds two
jobs, as in the counter model of the protocol models document (Protocol
models, section Counter read-modify-write pipeline). The two idle slots
are the only change to that model's frame. The model also passes with
``FRAME`` 8, ``WRITE_SLOT`` 5, ``READ_LATENCY`` 5 and the host answer
taken at the last capture, which then falls in the read frame's last
slot.

Set ``s`` occupies addresses ``{s, 2'b00}`` (packets), ``{s, 2'b01}``
(ingress bytes) and ``{s, 2'b10}`` (egress bytes). The fourth word of
every set is never accessed.

Access pattern
~~~~~~~~~~~~~~

==============  ==========================================================
Item            Figure
==============  ==========================================================
Accesses a      three reads and three writes, merged updates add none
packet
Frame           8 cycles, 6 accesses and 2 idle cycles for bus turnaround
Jobs            one a frame, 133.33 MHz / 8 = 16.67 M a second, against
                12.5 Mpps at the smallest packets (75 percent busy)
Read latency    5 cycles from issue to the capture register (access
                register, I/O cell register, two SRAM stages, capture
                register)
Update FIFOs    16 updates of 48 bits a lane, in distributed RAM
==============  ==========================================================

An update whose set is already in the pipeline is merged into that job
while it has issued no write, so back-to-back packets of one set cost no
extra access. Two lanes that finish packets of the same set in the same
cycle are taken one after the other and both merge. A host command never
merges. It waits until its set has left the write stage and then takes a
job of its own, so the result holds every update taken before it.

The FIFOs cover bursts as well as the rate. After a stall each lane can
finish its 32 queued descriptors at one packet every 7 core cycles, 25.7
Mpps for both lanes over 2.5 µs, while the controller drains 16.67 M a
second. About 22 updates then wait, 11 a lane. An update that meets a full
FIFO, or a crossing held by a core or SRAM reset, is dropped and counted in
``COUNTER_LOST`` (see Lost updates below).

Clock and data at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

``sram_clk`` is forwarded by an ODDRX1F with D0 = 0 and D1 = 1, so it
rises in the middle of each cycle of the SRAM clock. Each access is
registered in the fabric and then again in the pins' I/O cells, because
the pins spread along the whole top edge. Addresses, ``sram_ce_n``,
``sram_we_n``, ``sram_oe_n`` and write data leave from the I/O cell
registers on the rising edge of the SRAM clock, so the SRAM samples them
half a cycle after they change. ``sram_oe_n`` is high and the FPGA drives
``sram_dq`` only in write cycles.

Each data pin turns its driver on and off from its own tristate register
in its I/O cell, clocked with the pin's output register, so the drive
enable has the same clock-to-pad path as the data. The top level places one
``BB`` buffer on each data pin for this, because nextpnr puts an inverter
LUT between an inferred tristate's enable and the buffer's T input, and the
register then stays in the fabric. The 36 tristate registers are equal
copies that synthesis keeps apart. The output, tristate and capture
registers of one data pin share a single set and reset input in the I/O
cell, so none of them takes a reset.

Read data is captured in the data pins' I/O cell input registers on the
rising edge of the SRAM clock at a fixed latency, two cycles after the
edge that issued its address reached the SRAM. The phase-shifted capture
clock is not used.

Note that a testbench with no pin delays sees read data one cycle early.
The unit testbench places 3.0 ns between the FPGA pins and the SRAM model
and 0.5 ns on the way back, which puts the model's read data in the
middle of the capture window.

Timing budget
~~~~~~~~~~~~~

Every figure below is assumed, for a typical 1M x 36 pipelined synchronous
SRAM of the 133 MHz grade and for the FPGA and board. No figure is taken
from a datasheet or from a timing report. The last column says where each
figure must come from before the budget can be signed off.

========================================  ===========  ========  ==========================
Figure                                    Value        Source    To be taken from
========================================  ===========  ========  ==========================
SRAM clock to output (tCO)                4.2 ns max   assumed   SRAM datasheet
SRAM output hold after clock (tDOH)       1.5 ns min   assumed   SRAM datasheet
SRAM input setup (tS)                     1.5 ns       assumed   SRAM datasheet
SRAM input hold (tH)                      0.5 ns       assumed   SRAM datasheet
SRAM clock to high impedance (tCHZ)       3.0 ns max   assumed   SRAM datasheet
SRAM clock to low impedance (tCLZ)        1.0 ns min   assumed   SRAM datasheet
ECP5 I/O cell register to pad,            3.0 to 4.5   assumed   routed design
LVCMOS33 fast                             ns
ECP5 skew of ``sram_clk`` to every        0.3 ns       assumed   routed design
other output, the drive enables included
ECP5 pad to I/O cell input register,      0.5 ns       assumed   routed design
setup
ECP5 pad to I/O cell input register,      0.5 ns       assumed   routed design
hold
Board flight, each way                    0.3 to 0.5   assumed   board layout
                                          ns
Board skew of clock to data traces        0.2 ns       assumed   board layout
========================================  ===========  ========  ==========================

The four ECP5 figures depend on the clock tree's insertion delay at each
I/O cell along the top edge and on the I/O cells' own paths. They must be
read from the I/O timing of the routed design, which nextpnr 0.11 does not
report, so they remain assumed until a timing tool gives them.

Each margin is the slack that is left when every figure takes its worst
value. The turnarounds are checked at the SRAM's pins, where tCHZ and tCLZ
are defined.

================================  ==============================================  ========
Path                              Slack                                           Margin
================================  ==============================================  ========
Address, control and write data,  T/2 - 0.3 - 0.2 - 1.5                           1.75 ns
setup at the SRAM
Same signals, hold at the SRAM    T/2 - 0.3 - 0.2 - 0.5                           2.75 ns
Read data, setup at the capture   2T - T/2 - 4.5 - 2 x 0.5 - 4.2 - 0.5            1.05 ns
register
Read data, hold at the capture    T/2 + 3.0 + 2 x 0.3 + 1.5 - T - 0.5             0.85 ns
register
Last read to first write, SRAM    T - T/2 - 0.3 - 0.2 - 3.0                       0.25 ns
off the bus before the FPGA
drives it
Last write to next read, FPGA     T + T/2 + 1.0 - 0.3 - 0.2                       11.75 ns
off the bus before the SRAM
drives it
================================  ==============================================  ========

The read-to-write turnaround holds for an SRAM whose tCHZ is at most
3.25 ns with these figures. The frame keeps its two idle slots, so the bus
carries 6 accesses in 8 cycles (75 percent), above the 70 percent bus
efficiency of the specification (D6). A third idle slot would give 6 in
9 (67 percent) and is therefore not an option.

Power-up and resets
~~~~~~~~~~~~~~~~~~~

The testbench SRAM model starts with every word at zero. A real SRAM
powers up with random contents, so you must clear every set that you use
with a read-and-clear before you read its counts, or clear all 2^18 sets
once after configuration (about 2.4 s at 9 µs a set).

A counter command written while ``STATUS`` shows the SRAM domain in reset
is refused with ``COUNTER_STATUS`` bit 2. A command accepted while the
crossing is still completing its reset handshake waits at the register
file until the crossing opens, so a command in the first reference cycle
after the reset ends completes. A command in flight when the SRAM domain
is reset is answered with bit 2 and no result.

An SRAM reset clears the staging registers, the queue head and the job
in the read stage at once. The frame counter, the write stage and the
access and pin registers take no reset, so a job that has reached the
write stage is written whole, and the bus goes idle within one frame and
two register stages (10 cycles) after the reset begins. A set is
therefore never left with some of its words updated and others not while
the SRAM clock runs. A loss of SRAM PLL lock can disturb the clock under a
write, and that case is not covered.

Lost updates
~~~~~~~~~~~~

``COUNTER_LOST`` counts every update that leaves a lane and is not added
to its set:

* an update refused by its lane's FIFO, full or held by a core or SRAM reset
* an update in a FIFO when a core or SRAM reset empties it
* an update in the staging registers, the queue head or the read stage
  when an SRAM reset clears them

The register starts at zero at configuration, is never cleared and wraps
at 2^32, so you take differences. Once the counter path is idle, every
set in the SRAM equals the sum of its packets' updates less exactly the
updates that ``COUNTER_LOST`` has counted since. The count is complete
within 1 µs after a reset ends and 0.2 µs after a refusal.

The shell keeps the count without any reset. The core side counts the
updates each FIFO takes and refuses. The SRAM side counts the updates it
reads from each FIFO, and the controller counts those it takes and
writes. Both sides of a FIFO are held only during a crossing reset, which
always empties the FIFO, so the FIFO's losses equal its writes less its
reads whenever both sides are seen held. The controller's losses equal the
updates it took less those it wrote whenever its pipeline is empty. One
reset loses at most 43 updates on the SRAM side (16 in each FIFO, 2
staged, 1 at the head and 8 in the read stage), so these counts are kept
modulo 256, and a 32-bit count steps towards their sum every other cycle.
Each count that crosses to the reference domain changes by at most one a
cycle and crosses in gray code.
