Clock and reset plan
====================

The engine runs six clock domains. The 25 MHz board reference feeds
three PLLs and also clocks the register file and the reset sequencer,
which stay up whatever else is down. The two links bring or make their
own 300 MHz edge clocks and divide them to 150 MHz word clocks, and the
host brings the QSPI clock. The reset sequencer (``rtl/shell/clock_reset.sv``)
holds each domain in its own reset and releases it through a two-flop
synchronizer in that domain. The shell holds every clock and reset, so
both variants have the same plan.

Clocks
------

============  ===============  ==========  ===========================================
Clock         Net              Frequency   Source
============  ===============  ==========  ===========================================
Reference     ``clk_ref``      25 MHz      board oscillator on A24 (bank 1), global
                                           clock
Core          ``clk_core``     90 MHz      core PLL, global clock
SRAM          ``clk_sram``     133.33 MHz  SRAM PLL, global clock
Egress edge   bank 2 and 3     300 MHz     egress PLL, ECLKBRIDGECS, ECLKSYNCB
              edge clocks
Egress word   ``clk_egress``   150 MHz     CLKDIVF of the egress edge clock, global
                                           clock
Ingress edge  bank 6 edge      300 MHz     ``ing_clk`` on PCLKT6_0, ECLKSYNCB
              clock
Ingress word  ``clk_ingress``  150 MHz     CLKDIVF of the ingress edge clock, global
                                           clock
QSPI          ``qspi_sck``     up to       host, on PCLKT7_0, global clock, running
                               50 MHz      only during transfers
============  ===============  ==========  ===========================================

The PLLs take the reference from its global clock and feed back from
their own CLKOP output. Each has its reset tied low and runs from
configuration. In both variants' runs of commit a7f86b2 (``flow/pnr.sh``,
seed 1), nextpnr placed the core PLL at the upper-left corner, the SRAM
PLL at the upper-right and the egress PLL at the lower-right, next to
the egress banks.

=======  ==========  ===========  ==========  ===========  =========  ==========
PLL      CLKI_DIV    CLKFB_DIV    CLKOP_DIV   Phase        VCO        Output
                                              detector
=======  ==========  ===========  ==========  ===========  =========  ==========
Core     5           18           7           5 MHz        630 MHz    90 MHz
SRAM     3           16           5           8.33 MHz     666.67     133.33 MHz
                                                           MHz
Egress   1           12           2           25 MHz       600 MHz    300 MHz
=======  ==========  ===========  ==========  ===========  =========  ==========

The SRAM PLL also makes a capture clock on CLKOS (divider 5, CPHASE 5,
FPHASE 2), which lags ``clk_sram`` by 1.25 VCO periods (1.875 ns, 90
degrees). The SRAM controller captures read data on ``clk_sram`` instead,
so the capture clock has no load. The phase detector and VCO ranges that
these settings must meet are in the engine interface document (Engine
interface, section Timing budgets).

Both links divide their edge clock by two in a CLKDIVF, and the IDDRX2F
and ODDRX2F cells take the edge clock on ECLK and the word clock on
SCLK. ECLKSYNCB stops the edge clock while the gearing restarts, so that
every divider and DDR cell starts on the same edge. The egress edge clock
is bridged from bank 3 into bank 2 because the 18 egress outputs need
the A/B pairs of both banks (Pin and bank plan, section Reasons).

Resets
------

Every domain reset is asserted asynchronously and released through two
flops of its own clock. The register file's ``CONTROL`` bits 0 to 3 hold
the core, egress, ingress and SRAM domains in reset while they are 1.
Each synchronizer is set by one reference-domain register that gathers
its domain's causes, so no gate can pass a glitch into an asynchronous
set. The core and SRAM resets therefore follow their causes by one
reference cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Reset
     - Asserted while
     - Released
   * - ``rst_ref``
     - the first 16 reference cycles after configuration
     - 2 reference cycles later
   * - ``rst_qspi``
     - ``rst_ref`` (the request fields); the shift logic is cleared by
       ``qspi_cs_n`` high alone
     - with ``rst_ref``, while the QSPI clock is stopped
   * - ``rst_core``
     - ``rst_ref``, core PLL unlocked, or ``CONTROL`` bit 0
     - 1 reference cycle and 2 core cycles after the cause clears
   * - ``rst_sram``
     - ``rst_ref``, SRAM PLL unlocked, or ``CONTROL`` bit 3
     - 1 reference cycle and 2 SRAM cycles after the cause clears
   * - ``rst_egress``
     - egress gearing reset, or ``CONTROL`` bit 1 delayed by 8 reference cycles
     - 2 egress word cycles after the gearing reset ends, or 1 reference
       cycle and 2 word cycles after ``CONTROL`` bit 1 clears
   * - ``rst_ingress``
     - ingress sequencer not up, ingress clock absent, or ``CONTROL`` bit 2
     - 2 ingress word cycles after the cause clears

The PLL lock outputs pass through two reference flops before they take
part in a reset. An asynchronous set or reset must never be driven by a
gate, because a glitch on it changes a flop between clock edges. Each
one must come from a flop, a constant or an input pin, and ``make
resets`` checks this in both synthesized netlists with
``flow/check_async_resets.py``. A reset that a flop samples on its
clock edge (an ECP5 LSR in synchronous mode) is timed like its data
input, so the check lets any logic drive it.

Release after configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The reference domain counts 16 cycles from the end of configuration
   and leaves reset through its two-flop synchronizer 18 cycles (0.72 µs)
   after it. The engine does not drive ``qspi_io`` before then, and you
   start the first transfer no earlier than 0.72 µs after configuration.
   From here the register file answers the host.
#. The core and SRAM domains leave reset 2 of their own cycles after
   their PLL's synchronized lock rises.
#. The egress gearing waits for 8 reference cycles of egress PLL lock
   and then releases the ODDRX2F and CLKDIVF resets, with the edge clock
   still stopped. Two reference cycles later it releases the ECLKSYNCB
   stop, the edge clock starts and the word clock follows, and the egress
   domain leaves reset 2 word cycles after that. The link sends IDLE
   training words from then on.
#. The ingress sequencer starts once the clock monitor sees the ingress
   word clock and ``CONTROL`` bit 2 is clear. It holds the IDDRX2F and
   CLKDIVF resets and the edge clock stop for 8 reference cycles, then
   releases the resets, and releases the stop 2 reference cycles later.
   After 16 reference cycles of settling in all, it releases the ingress
   domain, and the receiver trains on filler words.

The gearing resets of both links are thus released two reference cycles
before their edge clocks restart. They cross from the reference domain
without a synchronizer, which is safe because nothing they reset is
clocked while the edge clock is stopped.

Restarts and losses
~~~~~~~~~~~~~~~~~~~

The clock monitor counts ingress word clocks in a counter that no reset
clears and samples its bit 3 (9.375 MHz) through two reference flops.
Eight reference cycles (320 ns) without an edge mean the clock is lost,
and the monitor is masked during a gearing restart and its settling,
because CLKDIVF stops the word clock while it is reset. On a loss the
ingress domain goes back into reset and the sequencer waits for the
clock. Whenever the receiver stays out of lock for 250 reference cycles
(10 µs) while the clock runs, the sequencer restarts the gearing.

Loss of egress PLL lock sends the egress gearing back to the start of
its sequence. Loss of core or SRAM PLL lock resets that domain until the
lock returns.

A soft egress reset raises the merger's quiesce request at once, so that
the merger can end an open frame with ABORT, and the egress domain reset
follows 8 reference cycles (320 ns) later. The output gearing stays out
of reset, so the pins carry IDLE training words during the whole reset.

What a reset of each domain alone does to traffic, and which ports
refuse transfers meanwhile, is the specification's (Encapsulation engine
specification, section Reset of one domain alone).

Crossings
---------

Every path between two domains is one of the crossings listed, with its
kind and its bound, in the specification's crossings table (Encapsulation
engine specification, section Clock domain crossings). A crossing is
reset as a unit, and the writer sees full and the reader empty until both
sides are out of reset (Encapsulation engine specification, section Flush
and crossing resets).

Each side of a FIFO, count or toggle crossing has its own reset
handshake (``rtl/lib/crossing_reset.sv``). The side's domain reset sets
its pending flag and its hold register asynchronously, straight from the
domain reset flop. The request to the other side is a plain flop of the
own clock. It is raised on the first own edge that sees the pending flag,
provided that the tail of the previous handshake is over and its
acknowledge has fallen. The other side takes the request and the pending
flag through two of its own flops. The pending flag holds it within 3 of
its cycles, its synchronized request clears its state, and it returns
the request as the acknowledge. The handshake ends, and the pending flag
falls, on the first own edge after the reset is released at which that
acknowledge is seen.

A reset asserted again during the tail of the previous handshake raises
its request only when the tail ends, and its pending flag holds the
other side meanwhile. While the own clock is stopped, as it is after an
ingress clock loss, the pending flag alone holds the other side, and the
clear follows once the clock runs again.

The library's pulse crossing (``pulse_sync``), which no crossing of the
engine uses at present, gives one destination pulse of one cycle for
each source pulse of one cycle, for source pulses at least
ceil((4 destination periods + 2 source periods) / source period) + 1
source cycles apart. Its output is low in reset, and a reset of either
side loses at most the pulse in flight and never makes one.

``make crossings`` checks every routed run under ``build/pnr`` against
that table with ``flow/crossings.py``. For each run it reads the SDF, the
nextpnr log and timing report and the synthesized netlist, traces every
register clock back to its PLL or pad, and finds every register to
register path between two domains. It sorts each path into a row of the
table by the names of the synchronizer registers and, for held data, by
the RTL files of the registers, and compares the path with the row's
bound: the skew of a gray pointer or count, and the delay of a toggle,
held data, a level or a reset. A path that fits no row, a row whose kind
does not match the registers found, or a run it cannot read fails the
check. The last recorded figures are in the run record Clock domain
crossings in the routed runs.
