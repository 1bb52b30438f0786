Encapsulation engine specification
==================================

The engine sits on the line card between the forwarding ASIC and the
port-side MAC ASIC, in one LFE5U-85F (speed grade 8, CABGA554). Every
ingress frame carries an 8-byte descriptor and one packet. The descriptor
names the head of a tunnel chain in the on-chip table. The engine walks
that chain, builds the whole encapsulation header in one pass, prepends
it to the packet and sends the result to the MAC ASIC. The packet itself
is never parsed or changed, apart from its link CRC, which is replaced by
the outer Ethernet FCS.

Bit layouts, unit interfaces, ports and the register map are fixed in
the data formats document (Data formats and unit interfaces). This
document gives the rules that go with them and derives every rate, depth
and limit that verification checks. Each derivation has a number (D1 to
D20) so that a testbench can cite it.

Design
------

One SystemVerilog source builds both variants. The top module
``encap_top`` takes two parameters.

==============  ===================  ==============================================
Parameter       Values               Effect
==============  ===================  ==============================================
``VARIANT``     0 label, 1 overlay   layer format built by the assemblers, largest
                                     header, credit charge and T_u
``MAX_DEPTH``   6, 7                 entries a walk may read (7 after the first
                                     release), largest header, credit charge and
                                     T_u
==============  ===================  ==============================================

The label variant builds Ethernet with up to two 802.1Q tags, one MPLS
label stack entry per chain entry and, where the head asks for it, the
pseudowire control word. The overlay variant builds one complete tunnel
layer per chain entry (Ethernet with at most one tag, IPv4 or IPv6, then
UDP with VXLAN or GRE), nested up to ``MAX_DEPTH`` deep. The pinout, the
shell regions and the register map are the same in both variants.

Data flows from the ingress shell on the left through two core lanes to
the egress shell on the right. The dispatcher gives each whole frame to
one lane and writes the lane number into the order FIFO. It takes the
lane in which the frame's walk can start sooner, then the lane with the
smaller payload backlog. Each lane has its own prefetch engine, header assembler and
insertion shifter. The merger takes whole packets from the lanes in
dispatch order, so global order, and with it per-tunnel order, is kept
without per-tunnel state.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Unit
     - Count
     - Clock
   * - Ingress receiver (gearing, alignment, frame check, CRC)
     - 1
     - ingress word, 150 MHz (edge 300 MHz)
   * - Ingress FIFO
     - 1
     - ingress to core
   * - Dispatcher and admission horizon
     - 1
     - core, 90 MHz
   * - Chain prefetch engine
     - 2
     - core
   * - Chain table bank, 512 x 64 B, SECDED
     - 6
     - core
   * - Table write sequencer and scrubber
     - 1
     - core
   * - Header assembler
     - 2
     - core
   * - Insertion shifter
     - 2
     - core
   * - Lane output FIFO
     - 2
     - core to egress
   * - Order FIFO
     - 1
     - core to egress
   * - Merger
     - 1
     - egress word, 150 MHz
   * - Egress transmitter (CRC, framing, gearing)
     - 1
     - egress word, 150 MHz (edge 300 MHz)
   * - Counter SRAM controller
     - 1
     - SRAM, 133.33 MHz
   * - Register file, reset sequencer, clock-loss detector
     - 1
     - reference, 25 MHz
   * - QSPI slave
     - 1
     - QSPI, 50 MHz (only during transfers)

Headers
-------

The layout of every field is in the data formats document, section
Header construction. The rules below cover what that section leaves
open. The engine copies every value that the chain entry holds exactly as
written. It never decrements a TTL, never checks a label value and never
fragments, so the host is responsible for the contents of the table.

The packet
  The payload is the first S - 4 bytes of the ingress packet, 60 to
  9,212 bytes. In both variants it is normally an Ethernet frame without
  its FCS, which is what VXLAN, GRE with protocol type 0x6558 and the
  Ethernet pseudowire expect. The egress CRC is the outer Ethernet FCS
  over the header and this payload.

Label variant
  Each label stack entry follows RFC 3032 section 2.1. The label and TTL
  come from the entry, and the traffic class comes from ``tc`` or, when
  ``tc_class`` is set, from the descriptor class. The bottom-of-stack bit
  is set only on the head's entry, which is the innermost one on the
  wire. A TTL of 0 is sent as written and will be discarded by the next
  router, so the host should write the TTL its policy calls for (255 is
  usual at a label edge). Reserved label values 0 to 15 are sent as
  written. The tags of the last entry are sent with their TPID and TCI as
  written, so the host chooses 0x8100 or 0x88A8. The control word, when
  the head's ``cw`` bit is set, is the preferred form of RFC 4385
  section 3 with flags, fragment bits and sequence number all zero. Its
  length field is zero because the control word and payload together
  hold 4 + (S - 4) = S bytes, at least 64, and RFC 4385 puts the length
  there only for shorter packets. The descriptor's entropy field is not
  used in this variant (no entropy label is built).

Overlay variant
  Every outer IPv4 header has no options, DF set, MF clear and offset
  zero, so the datagram is atomic in the sense of RFC 6864 section 4,
  and the identification field is sent as zero, which RFC 6864 section
  4.1 allows for atomic datagrams. The engine never fragments, so an
  outer packet larger than the path MTU is lost downstream, and the host
  must pick chains for which H + S - 4 fits the path. TTL and hop limit
  come from byte 25 as written. IPv6 headers carry no extension headers.
  The UDP destination port is 4789 and the source port
  ``0xC000 | entropy[13:0]`` always lies in 49152 to 65535, as RFC 7348
  section 5 recommends for VXLAN. The UDP checksum is zero in every
  layer. For IPv4 this means no checksum. For IPv6 it relies on the
  zero-checksum rule for tunnels of RFC 6935 within the limits of RFC
  6936, so every far-end tunnel endpoint must be set to accept IPv6 UDP
  with a zero checksum on port 4789. The checksum is left out because it
  would need the whole payload before the first header byte leaves. The
  VXLAN header has the I flag set and its reserved fields zero (RFC 7348
  section 5). GRE follows RFC 2784 with the checksum bit clear and
  version 0, and RFC 2890 section 2 when ``gre_key`` is set. The sequence
  number is never sent. Each layer's payload is the next inner layer,
  and the innermost layer's payload is the packet.

Entropy
  The forwarding ASIC fills the 16-bit entropy field from the inner
  flow. In the overlay variant it becomes the UDP source port (14 bits)
  and the IPv6 flow label (20 bits), so that routers and link
  aggregation along the tunnel spread flows while the packets of one
  flow keep one path. The engine keeps every packet in dispatch order in
  any case.

Header sizes
  In the label variant H = 14 + 4 x tags + 4 x depth + 4 x cw, which is
  18 bytes at depth 1 without tags or control word, 50 bytes at most at
  depth 6 and 54 at depth 7. In the overlay variant a layer is 38 bytes
  at least (Ethernet, IPv4, GRE without key) and 74 at most (Ethernet
  with tag, IPv6, UDP, VXLAN), so H lies in 38 x depth to 74 x depth,
  444 bytes at depth 6 and 518 at depth 7. H_max below is the largest
  header of the build (50, 54, 444 or 518).

Links
-----

Both links are source synchronous LVDS, 600 Mb/s a pair, with one word
per 150 MHz word clock and a frame pair that carries a 4-bit code per
word. Codes, the training nibble, lock and the frame grammar are in the
data formats document, section Links. Pins, clock alignment and bit
order are in the interface document (Engine interface). This section
describes the link as its user sees it.

Framing
  A frame is SOF, any mix of DATA and HOLD, then EOF or ABORT. Frames may
  follow each other with no IDLE between them, and any number of IDLE
  words may separate them. HOLD lets a sender pause inside a frame, and
  the engine uses it on egress while the payload of a cut-through frame
  is still arriving or while the MAC ASIC holds egress flow control.
  The MAC ASIC must therefore accept HOLD anywhere inside a frame.

Alignment and lock
  The receiver aligns on IDLE and HOLD alike, because both carry the
  training nibble on every data pair. A sender that is told to stop
  sends only HOLD or IDLE, so a receiver that has lost lock always sees
  training words and never deadlocks waiting for a gap between frames.
  After regaining lock the receiver discards words until the next SOF.
  A frame cut by loss of lock is counted under ``DROP_FLUSH`` and, if it
  had started on egress, ended there with ABORT. A frame whose first
  word is lost with the lock, before the receiver passes it on, never
  reaches the engine and is not counted.

  A bit slip can make a HOLD or DATA word read as a valid EOF, which ends
  the frame early, and the framing error that costs lock follows one or
  two words later. The receiver cannot tell such an end from a bad frame
  until those words are decoded. A frame that ends in error (``DROP_CRC``
  or ``DROP_MISMATCH``) is therefore counted under ``DROP_FLUSH`` when
  lock is lost on either of the two words after its last word. When
  lock is lost later, the frame keeps its own cause. Words that a slip
  turns into a SOF can also open a frame, which the lock loss ends and
  which is counted under ``DROP_FLUSH``. Every frame lost to a link loss
  is thus counted in ``DROP_COUNT5`` to ``DROP_COUNT7``.

CRC coverage
  The ingress CRC covers the descriptor and every packet byte before
  the CRC field. Because the engine cuts through, a header built from a
  corrupted descriptor may already be on egress when the CRC is checked
  at EOF. The frame is then ended with ABORT instead of EOF, its egress
  CRC is never sent, and it is counted under ``DROP_CRC``. A descriptor
  bit error can therefore send part of a packet towards the wrong tunnel,
  but never a complete frame with a valid FCS. Errored frames update no
  counter set, so a corrupted counter index does no harm either.

EOF against S
  The descriptor's S fixes the frame length before the first payload
  byte. A frame of S bytes ends with EOF in word ``ceil((S + 8) / 6)``
  carrying ``n = (S + 7) mod 6`` (bytes 0 to n valid). An egress frame
  ends in word ``ceil((H + S) / 8)`` with ``n = (H + S - 1) mod 8``.

  ==============================  =======================================
  Ingress frame                   Result
  ==============================  =======================================
  EOF exactly at 8 + S bytes      sent, ended with EOF
  EOF before 8 + S bytes          cut at EOF, ended with ABORT,
                                  ``DROP_MISMATCH``
  no EOF by 8 + S bytes           cut at 8 + S bytes, ended with ABORT,
                                  rest discarded up to EOF,
                                  ``DROP_MISMATCH``
  ABORT from the sender           ended with ABORT, ``DROP_FLUSH``
  ==============================  =======================================

  When a frame both fails its CRC and disagrees with S, the cause is
  ``DROP_MISMATCH``, because the CRC position is not known.

Rates
-----

The word clock of both links is f = 150 MHz, so one word time is
6.67 ns. All rates below are at that clock.

**D1. Ingress words per frame.** The ingress word holds 6 bytes and a
frame is 8 + S bytes, so it takes ``ceil((S + 8) / 6)`` words. At
S = 64 that is 72 / 6 = 12 words, so the packet rate is at most
150 / 12 = 12.5 Mpps. At S = 1,600 it is 268 words, at S = 9,216 it is
1,538.

**D2. Egress words per frame.** The egress word holds 8 bytes and a
frame is H + (S - 4) + 4 = H + S bytes, so it takes ``ceil((H + S) / 8)``
words. The smallest frame at the largest header, E1, sets the stop
window below.

=========  =========  =====  ===================  ============  ==========
Variant    MAX_DEPTH  H_max  E1 at S = 64         Ingress       Expansion
=========  =========  =====  ===================  ============  ==========
label      6          50     ceil(114 / 8) = 15   12 words      1.25
label      7          54     ceil(118 / 8) = 15   12 words      1.25
overlay    6          444    ceil(508 / 8) = 64   12 words      5.33
overlay    7          518    ceil(582 / 8) = 73   12 words      6.08
=========  =========  =====  ===================  ============  ==========

A mix is egress-bound when ``ceil((H + S) / 8) > ceil((S + 8) / 6)``,
roughly when S < 3H - 32, and ingress-bound otherwise. Egress capacity
means one data word in every word time, and full ingress means 7.2 Gb/s.

**D3. Lane beats per packet.** A lane moves 16 bytes a core cycle (11.52
Gb/s, above the 9.6 Gb/s of egress). The shifter sends
``ceil((H + S - 4) / 16)`` beats per packet with no gap between packets.
At S = 64 that is 7 beats for the label variant at depth 6
(110 / 16 = 6.9), 8 at depth 7 (114 / 16 = 7.1) and 32 for the overlay
variant at depth 6 (504 / 16 = 31.5). One lane at 12.5 Mpps would need
87.5 M beats a second plus its walks, which one lane cannot give at depth
6 (D5), so two lanes are used.

**D4. Dispatcher and crossings.** The ingress FIFO holds entries of two
ingress words (12 bytes). A frame with an odd word count leaves a half
entry, so the worst write rate is 7 entries per 13 words
(S = 70), 150 x 7 / 13 = 80.8 M entries a second, against 90 M read by
the dispatcher. The core side reads 96 bits x 90 MHz = 8.64 Gb/s against
7.2 Gb/s. Each lane output FIFO is read at up to 150 M words of 8 bytes,
which is 9.6 Gb/s for both lanes together.

**D5. Chain reads per lane.** The six banks give one read slot a core
cycle, to lane 0 on even cycles and lane 1 on odd ones, so each lane has
45 M slots a second. The dependent loop is 4 cycles, so one walk uses
every other slot of its lane and two walks run in each lane, walk k of a
lane in slot k mod 2. A walk of d entries holds its slot for d + 1 loop
cycles, the last of which checks the last entry's pointer word and reads
nothing. A walk whose head pointer is invalid reads nothing and holds its
slot for two loop cycles, and a walk ended by an uncorrectable data word
has already issued one more read, whose result is discarded. A walk that reaches MAX_DEPTH gives that last loop cycle to the
next walk of its slot, whose head is read in it, when the slot's next
header buffer is free. The label variant has a second buffer in each slot
for this, so there a walk of MAX_DEPTH entries holds its slot for
MAX_DEPTH loop cycles, and no walk holds one longer. A lane of the label
variant then completes at most 45 / MAX_DEPTH M walks a second at the
largest depth, and 45 / (d + 1) M below it. The packet rate at depth d is
the smaller of 12.5 Mpps (D1) and the egress rate of the smallest header
of that depth at S = 64 (D2). Reads per lane assume that the split shares
packets evenly.

=====  =========  ==========  ============  =========  ==========  ============
Depth  Label H    Label Mpps  Label reads   Overlay H  Overlay     Overlay
       (min)                  per lane M/s  (min)      Mpps        reads per
                                                                   lane M/s
=====  =========  ==========  ============  =========  ==========  ============
1      18         12.50       6.25          38         11.54       5.77
2      22         12.50       12.50         76         8.33        8.33
3      26         12.50       18.75         114        6.52        9.78
4      30         12.50       25.00         152        5.56        11.11
5      34         11.54       28.85         190        4.69        11.72
6      38         11.54       34.62         228        4.05        12.16
7      42         10.71       37.50         266        3.57        12.50
=====  =========  ==========  ============  =========  ==========  ============

The worst case is the label variant at depth 7, 37.5 M reads a second
per lane against 45 M (83 percent). Both lanes together complete
2 x 45 / 7 = 12.9 M walks a second at depth 7, above the 10.71 Mpps that
egress allows there.

The split sends a frame to the lane in which its walk can start sooner.
Each prefetch engine shows, from its registers, the loop cycles before a
new descriptor could start there: none for a slot with no walk and its
next header buffer free, MAX_DEPTH less the entries read so far for a slot
that walks, and the longest wait, 7, for a slot whose next header buffer
is held. A descriptor already waiting in the engine takes the next slot,
so a new one waits for both. The split compares the two lanes' figures
as they stood two cycles before the dispatch, and takes the lane with the
smaller payload backlog when they are equal.

**D6. Counter SRAM.** Each packet reads and writes three 36-bit words, 6
accesses. At 12.5 Mpps that is 75 M accesses a second. The SRAM runs at
133.33 MHz and, with 70 percent bus efficiency for read and write
turnarounds, gives 93.3 M, a margin of 24 percent. Host counter accesses
add 6 accesses each and are limited by the host port to a few hundred
thousand a second, which the margin covers.

Latency and flow control
------------------------

The MAC ASIC's egress buffer is sized for 2 µs, so the added latency
from the first ingress word of a frame at the pins to the first egress
word of the same frame at the pins must stay under 2 µs at any load.
Time during which the MAC ASIC holds ``eg_fc`` asserted, and word times
in which the sender holds a frame before its descriptor is complete, are
the only time excluded, because the engine cannot start a header before
it has the descriptor. The engine meets this with frame-start credits.
It grants the forwarding ASIC one credit per frame start on ``ing_fc``
and charges each credit with the header limit in effect before granting
it, so that no frame reaches the engine uncharged however slowly the
sender reacts. The pulse
and pause signalling is in the data formats document, section Links
(Ingress flow control), and the ledger in section Flush and resets
(Ingress admission). This section fixes the figures.

**D7. Unloaded latency.** The table gives the estimate for one frame
into an idle engine that already holds a credit, where a core cycle is
11.1 ns and a word time 6.67 ns.

====================================================  ==============  =========
Stage                                                 Cycles          ns
====================================================  ==============  =========
Ingress gearing and bit alignment                     3 ingress       20.0
Frame decode, descriptor complete in the second word  2 ingress       13.3
Ingress FIFO, gray pointer synchronizer               1 ingress,      40.0
                                                      3 core
Dispatch, length check, lane choice                   2 core          22.2
Walk, slot wait and 4 cycles an entry                 1 + 4d core     277.8 (d=6)
                                                                      322.2 (d=7)
Correction of the last entry's data words, read a     2 core          22.2
cycle after its pointer word
Length prefix sums and checksum fold                  3 core          33.3
Byte funnel to the first header beat                  2 core          22.2
Insertion shifter                                     1 core          11.1
Registered slice ahead of the lane output FIFO        1 core          11.1
Lane output FIFO and its read stage                   1 core,         37.8
                                                      4 egress
Merger                                                2 egress        13.3
Transmitter framing and output gearing                2 egress        13.3
Total                                                                 537.5 (d=6)
                                                                      581.9 (d=7)
====================================================  ==============  =========

The top-level testbench measures more than the estimate. A single frame
into an idle engine took 612.3 ns (label) and 632.3 ns (overlay) at
depth 6 and 656.7 and 676.7 ns at depth 7 in the ``stages`` scenario
(testbench seed 1, RTL of 1581d0b). The difference lies mostly in the
ingress gearing, alignment and frame decode, which take about 73 ns where
the table gives 33 ns, in the walk, and in the transmitter's pipeline.

The figure also depends on where the frame falls against the clocks. A
descriptor waits up to three core cycles for its walk slot, the ingress
FIFO's pointer reaches the core up to one core cycle later, and the lane
output FIFO's pointer reaches egress up to one word time later, 51.1 ns
in all. Testbench seeds 2 and 3 place the clocks differently and measured
up to 26.6 ns more than seed 1 (638.9, 658.9, 677.1 and 703.8 ns in the
same order). T_u is therefore the seed 1 figure plus the whole 51.1 ns,
rounded up to whole word times.

=========  =========  ===================  =============================
Variant    MAX_DEPTH  T_u                  Source
=========  =========  ===================  =============================
label      6          100 words, 666.7 ns  612.3 ns measured + 51.1 ns
label      7          107 words, 713.3 ns  656.7 ns measured + 51.1 ns
overlay    6          103 words, 686.7 ns  632.3 ns measured + 51.1 ns
overlay    7          110 words, 733.3 ns  676.7 ns measured + 51.1 ns
=========  =========  ===================  =============================

A testbench must measure the unloaded latency at or below T_u in every
build it runs. A lower measured figure leaves the limits below safe, and
a higher one voids them.

A walk of d entries ends 4 x (MAX_DEPTH - d) core cycles before one of
MAX_DEPTH entries, and every stage after it takes the same time, so a
frame whose walk has d entries is ready T_u - 20 x (MAX_DEPTH - d) / 3
words after its SOF (69.7 words for one overlay layer at depth 6). A
testbench must measure the unloaded latency of a one-layer frame at or
below that figure too.

**D8. Which latency bound holds.** Egress sends frames in the order of
their SOFs. Let t_Y be the time at which the SOF of frame Y reaches the
ingress pins. Every frame is ready at egress no later than t_Y + T_u,
and from then on egress sends a word in every word time unless a frame
ahead of it is not ready yet. With W_Y the egress words of Y and of every
frame behind Y and ahead of X, the latency of X is therefore bounded by

    latency(X) <= max over Y of (t_Y + T_u + W_Y / f) - t_X

where Y runs over X and every frame ahead of X that has not yet left.
The term of X itself is T_u. The sum T_u + W / f, with W every word
owed ahead of X, is a looser bound, because it charges T_u again for
frames that arrived long before X. The tempting form max(T_u, W / f)
does not hold. If the frames ahead arrived just before X, they are
still walking when X arrives, egress idles until the first of them is
ready, and only then sends their words. For example, two overlay frames
of 64 words each, whose SOFs came 24 and 12 words before X's, delay X by
about (103 - 24 + 128) / f = 1.38 µs at the overlay T_u, where the max
form would claim 0.85 µs.

**D9. The admission horizon.** The dispatcher keeps the horizon, a bound
in egress word times on the first term above for the frames it has
dispatched, measured from now. It holds the horizon in thirds of a word
time, because a core cycle is 5/3 word times.

* At dispatch a frame raises the horizon to at least T_u - 14, less four
  of the eight core cycles that the raise takes to reach the horizon, because
  its SOF reached the pins at least 14 word times before. The receiver's
  gearing, alignment and decode and the ingress FIFO take at least 15.5
  words, and a testbench must flag every frame dispatched sooner than 14
  word times after its SOF at the pins. The frame then adds its charge
  ``Q = ceil(H_lim / 8) + 1``, where H_lim is the header limit in effect.
* Where the header length cache holds the frame's chain head with a
  length H_c below H_lim, the frame's charge falls to
  ``ceil(H_c / 8) + 1`` three core cycles after dispatch, before the
  charge reaches the horizon, and from then on the frame is trued up
  and corrected against H_c rounded up to whole words in place of H_lim.
  Its raise then takes the depth that a header of ``ceil(H_c / 8)``
  words can have, at most ``floor(8 x ceil(H_c / 8) / 38)`` layers in
  the overlay variant and ``floor((8 x ceil(H_c / 8) - 14) / 4)`` in the
  label variant (Header sizes), and is lowered by 20/3 words for each
  layer short of MAX_DEPTH (D7). A frame that has taken its EOF by then,
  or meets a flush, keeps its charge at H_lim and the raise of
  MAX_DEPTH, and so does a frame whose fall would come while another
  frame charged from the cache is in its fourth to seventh core cycle
  after dispatch, which only a frame whose EOF came early lets happen. A frame of S_MIN or more takes its EOF from its sixth
  ingress FIFO entry on, and no walk reports within three core cycles
  of its dispatch, which a testbench must check.
* Payload is added in whole words as it is written into the lane
  payload FIFO. At its end the frame is trued up to
  ``ceil((H + S) / 8)`` if its walk has ended, or to
  ``ceil((H_lim + S) / 8)``. The frame being received is the newest one
  in the horizon, so each change to its charge is added as it is.
* A walk that ends after its frame has ended corrects the frame's charge
  to ``ceil((H + S) / 8)``. A rise is added. A fall also lowers what the
  frames behind it owe, so the horizon may fall only down to the bound
  of those frames alone: the latest dispatch's T_u - 14, less the time
  since that dispatch on the horizon's own clock, plus every word
  charged since the corrected frame ended. The words since are counted
  from a running sum that the frame records at its end. A frame that
  ends early (ABORT, a framing cut or an EOF early against S) can end in
  the cycle in which its cache fall steps the sum, and its record then
  takes that step too, so the record never stands above a later sum.
* The horizon falls by one word in every word time, and stands still
  for the time ``eg_fc`` is asserted, because that time is not counted
  in the latency. It also stands still in every word time in which the
  transmitter sends HOLD inside a frame while egress runs, because the
  frame's next word has not reached it. That happens while a frame is
  sent cut-through faster than its payload arrives, and the frame and
  every frame behind it then leave a word time later. Without it the
  horizon would fall to zero under such a frame while words of it are
  still on their way through the lane, and would stay that much low once
  a hold let the frame's backlog build up. The
  transmitter counts the word times it stops or waits, and the count
  crosses into the core as a gray count. Each such word time owes three
  thirds of a word, and the horizon stands still for a core cycle (five
  thirds) whenever at least three thirds are owed, so the time taken off
  follows the count to within two thirds of a word, however short each
  hold is. Frames that a
  flush or a drop discards keep their words in the horizon, which
  runs out with time. With no frame in the engine the horizon reaches
  zero, and a core reset sets it to zero.

A change reaches the horizon eight core cycles after it happens, through
a pipeline that keeps every adder and compare off the horizon's own
loop, and a dispatched frame stays priced as a credit until then (D10).

The header length cache holds one entry for each of the 4,096 head
pointers, the header length that a walk from that head reported.
A frame reads its head's entry at dispatch, and the walk of a frame
whose lookup found no entry fills its head's entry unless it ends in a
drop. A fill that meets a fill from the other lane in the same
cycle is left out, and a lookup of the row being written counts as a
miss, which costs a hit only. The cache is cleared after a core
reset and after every table write, which takes 512 core cycles
(5.7 µs), and frames are charged at H_lim meanwhile. Any table write can
change the header of every chain that passes through the written entry,
so the dispatcher holds a table write until every frame charged from the
cache has reported its walk, and it stops its lookups from the time the
write is asked for until the cache has been cleared after it. A walk in
flight during a write fills no entry. No frame is therefore charged
below the header that its walk gives, as long as that header is within
H_lim. The write waits for the walks of the frames charged from the
cache, which end as egress takes the frames ahead of them, so the wait
stays within the horizon's bound of about 2 µs while egress moves. While
the MAC ASIC holds ``eg_fc`` with the lanes full it waits until egress
moves again. ``TABLE_COMMIT`` reads busy meanwhile.

H_lim is the build's H_max unless you set a smaller limit in
``HEADER_LIMIT`` (Data formats and unit interfaces, section Register
map). A written limit is priced within five core cycles of reaching the
core. Each frame keeps the charge and the limit of its dispatch, and
from then on the credits outstanding are priced at the new Q. A lower
limit is in effect at once. A raise is in effect once every credit
granted at the lower charge is spent or written off, because the sender
may spend a credit on any chain once it sees the raise in effect. The
dispatcher therefore recalls the credits outstanding at a raise. It
raises a withdraw request for 16 core cycles, which the credit driver
stretches to a full withdraw of 48 words, and repeats it every 255 core
cycles while credits are still outstanding, since grants that the
driver had not yet sent as pulses reach the sender after a withdraw. No
credit is granted until the raise is in effect. The sender holds a frame
under way for the withdraw and ends it afterwards, so the raise takes
effect about 1 µs after the write with 64-byte frames, and within a few
microseconds after ``eg_fc`` falls when the MAC ASIC holds egress. A
core reset returns H_lim to H_max and withdraws every credit. The
written limit is sent to the core again after the reset and, being
lower, is in effect at once.

**D10. Admission.** A credit is granted while both

    horizon + P + 1.5 x e <= B,  B = 300 - 22 - 3 = 275
    T_u + P <= B + 22 = 297

hold, in egress words, and while fewer than C_max = 8 credits are
outstanding. P is the price of the credits outstanding, Q for each of
them, where a frame dispatched but not yet in the horizon still counts
as a credit, priced at its cached charge from the cycle of the cache's
fall (D9). e is the number of ingress FIFO entries of 12 bytes (1.5
words) written whose payload has not yet had the time to reach the
horizon. The core learns of the entries written through a gray count,
and takes an entry off e 12 core cycles after it reads it.

Both checks are formed from the sums that make up P in the cycle of a
grant, a spend, a cached charge or a new limit. The second check is
registered from them, so the next grant decision sees the change. The
first check registers the room that the sums leave and compares it with
the horizon in a second register, so it sees a change of P two cycles
after it and a change of the horizon one cycle after it. A dispatched
frame stays in P up to the seventh core cycle after its dispatch, and
its raise reaches the horizon in the eighth, so each check counts the
frame at every grant decision, and the first check counts it twice at
the decision of the ninth cycle. Grants are at least 5 core cycles
apart, the time a grant takes to reach both checks.

When X's credit is granted at time t_g, the frames ahead of X are of
three kinds. Frames already dispatched have terms in the bound of D8 of
at most the horizon, plus the words of the later frames ahead of X. The
frames waiting in the ingress FIFO and the frames still to be sent on
credits outstanding each have a credit outstanding and a header of at
most H_lim, so their headers are at most n x Q words, and the payload
waiting in the FIFO is the 1.5 x e words. Payload that arrives after t_g
takes at least 4/3 of a word time per egress word, so it is at most
three quarters of the time from t_g to X's SOF and never lengthens a
term, which that time shortens by as much. The first check bounds these
terms. A frame Y that arrives after t_g, waits in the FIFO, or has been
dispatched without its charge reaching the horizon yet, has a term of
at most T_u plus the headers behind it, because the payload of every
frame behind Y arrives after t_Y and egress sends it faster than it
arrives. The second check bounds these terms, which need neither e nor
the 22 words. The 22 words are payload that has reached the pins and is
counted neither in e nor in the horizon: about 23 ingress words (17.3
egress words) from the pins through the receiver (73 ns measured, D7),
the FIFO write, the count's registered step and crossing and the
registered check, and up to 32 bytes (4 words) held in the dispatcher's
repack buffer while a lane has no room. 3 words are a margin, less the
count's registered step (one ingress word). A testbench must check the crossing
part as a requirement, by flagging more than 8 ingress FIFO entries not
yet counted by the dispatcher at any SOF while neither a flush, a reset
nor ``eg_fc`` is in progress.

The bound holds for frames whose walked header is at most H_lim. A frame
whose header is longer is still sent, its correction is added to the
horizon when its walk ends, but the frames granted before that can
exceed the bound. Such a walk sets ``EVENTS`` bit 4.

The bound rests on the frame's own pipeline staying within T_u under
load. Every top-level scenario checks the latency of every frame, and
the cycle models in Protocol models check the count that the horizon
replaced, not the horizon itself.

=========  =========  =====  =====  ==============  =====================
Variant    MAX_DEPTH  T_u    H_max  Q at H_max      Idle credits at H_max
=========  =========  =====  =====  ==============  =====================
label      6          100    50     8               8
label      7          107    54     8               8
overlay    6          103    444    57              4
overlay    7          110    518    66              3
=========  =========  =====  =====  ==============  =====================

An idle engine holds ``min(8, floor((297 - T_u) / Q) + 1)`` credits,
which is 8 in the overlay variant for every H_lim up to 208 bytes at
depth 6 and up to 200 bytes at depth 7.

Because every frame is charged before it can arrive, the sender's
reaction time does not enter the bound. A frame whose SOF arrives while
the engine counts no unused credit was never charged, so the receiver
drops it and counts it (``UNCHARGED_FRAMES``). A credit invented on the
pair by a bit error also lets the sender start the frames before that
one sooner than the engine counts, so until the drop those frames can
exceed the bound by up to Q words for each invented credit. Nothing in the admission stops a frame under way, so
it never holds back payload that a paused sender still owes, and it
cannot deadlock.

Egress flow control. The engine does not pause the sender for
``eg_fc``. While the MAC ASIC holds egress, the payload of a frame under
way keeps arriving, fills its lane payload FIFO and then the ingress
FIFO, whose threshold pauses the sender (D15), so nothing is lost. A
pause for each short hold would cost ingress time that egress does not
need. With a one-word hold every 20 words, a sender that stops at once
would lose about 3 words in every 40.

Payload that arrives while ``eg_fc`` is high arrives in excluded time,
so it breaks the assumption of D10 that payload after a grant pays for
itself. Each egress word of it delays the frames on credits granted
before it by a word time, while each word time that ``eg_fc`` leaves
free lets egress send a word of what is ahead of them. The shell
therefore keeps a deficit in quarter words. Every ingress frame word
adds three, and every ingress word time in which ``eg_fc`` was low takes
off four. The deficit never falls below zero, so it is at least what any
credit outstanding has lost since its grant. A frame word and the
``eg_fc`` sample set against it can lie up to 2 words apart at the pins,
because of the spread of the receiver's pipeline and the synchronizer.
That moves the count by at most 2 words either way, whatever the pattern
of ``eg_fc``, so the shell acts once its count reaches 2 words, and a
deficit of 4 words is always acted on.

While the first check of D10 holds, every credit outstanding meets its
bound with all the payload that has reached the pins, as a credit
granted then would, so the deficit is held at zero. The dispatcher
registers the check's flag and sends it to the shell through a two-flop
synchronizer, at most 5 words after the check, and a frame word reaches
the deficit at least 6 words after the pins, so every word that the
restart leaves out had reached the pins before the check that covers it.

While the count stands at its limit, the credit driver sends no credit
pulse and writes off the grants that it has not yet sent as pulses, and
if the sender may still hold a credit it withdraws every credit once
(data formats document, Ingress flow control). The next frame then needs
a conclusive IDLE_EMPTY and a new credit, priced against a horizon that
holds the payload that arrived. Under a train of holds the free word
times pay the deficit back as egress sends, and it starts again whenever
egress has freed room for another credit, so the engine admits frames
as egress frees room. A one-word hold every 20 words adds at most
3 quarters, which the next word time pays back, so such holds cost no
withdraw.

The deficit limit does not cover what arrives between the word that
reaches it and the sender's stop. That is at most 40 ingress words,
the receiver's 7, the deficit and the request 2, a credit pulse in
progress and the pin register 7, and the sender's stop distance of 24,
so a credit granted at the limit of either check can lose up to 4 + 30
words if all of it arrives while ``eg_fc`` is high. Neither check keeps
room for that, because the room would cost the fourth credit at the
overlay variant's H_max (D11).

The ``burst_stall`` scenario checks every frame's latency across a long
hold, ``eg_fc_train`` across a train of holds of 28 words with 3-word
gaps, ``eg_fc_gap`` across the same train held until the frame behind
the long one has begun or the engine has held every credit back for
150 µs, ``eg_fc_train_long`` the frames behind a long one and the egress
use under such trains for 400 µs, ``eg_fc_train_drawn`` the same under
drawn holds of 20 to 40 words with gaps of 4 to 10, and ``eg_fc_rate20``, ``eg_fc_rate30``,
``eg_fc_stop20`` and ``eg_fc_stop30`` the rate under a one-word hold
every 20 or 30 words, the last two with a sender that stops at once.

Egress reset. A reset of the egress domain is not excluded time. Frames
sent on credits granted before it are dropped by the dispatcher
(``DROP_FLUSH``), as the lanes drop theirs, so that no frame waits out
the reset. The dispatcher drops every frame that reaches it while the
egress crossings are held, and every frame whose SOF reached the
receiver while they were held, which the receiver marks with a flush
cause on its first entry. A sender may pause right after SOF on the
withdraw, so that first entry can complete after the crossings return.

**D11. Credit path and sender reaction.** The credit path runs from the
grant in the dispatcher to the end of the pulse at the engine's pin. It
is one core register (1.7 word times), the gray count crossing into the
ingress domain (3 word times), the pulse register (1) and the pulse
itself (2), 8 word times. The sender's reaction time ρ runs from the end
of a pulse at the engine's pin to the SOF of the frame it allows at the
engine's pin, for a sender with a frame waiting and no frame under way.
ρ = 20 words (133 ns) is an assumed figure of the sender. The frame's
SOF then reaches dispatch 15.5 to 17 words later (D9), and the credit
stays priced at Q until the length cache's charge replaces it three
core cycles after the dispatch. The second check of D10 sees that a
cycle later and the first check two cycles later, 5 core cycles (8.3
words) after the dispatch. A credit therefore takes up its place at Q
for about ``R = 8 + ρ + 17 + 8.3 = 53.3`` words with ρ = 20, or 51.8
words where the SOF reaches dispatch soonest.

Back-to-back frames of E egress words each keep egress busy if the
credits that may be out at once at Q cover that loop. The second check
of D10 lets ``n = min(8, floor((297 - T_u) / Q) + 1)`` of them be out,
and egress stays busy only if ``n x E >= R``. With Q far above the
frames' own charges, the first check then holds the last of the n
credits until the cached charge of the oldest frame has reached it, so
both checks close the same loop. With egress the limiting link and
headers near H_lim, the horizon settles where the first check grants
one credit for each frame that egress sends. A frame whose head misses
in the cache is priced at Q until its charge reaches the horizon and is
held there at H_lim until its walk ends, so while the cache is cleared
after a table write fewer credits are out. The table gives the condition
at ρ = 20, and the rate runs give the figures.

=========  =========  =====  ==  ====================  =================
Variant    MAX_DEPTH  H_lim  Q   S = 64, smallest H    S = 64 at H_lim
=========  =========  =====  ==  ====================  =================
label      6          50     8   8 x 11 >= 53, met     8 x 15, met
label      7          54     8   8 x 11, met           8 x 15, met
overlay    6          444    57  4 x 13 = 52, met      4 x 64, met
overlay    6          228    30  7 x 13, met           7 x 37, met
overlay    6          38     6   8 x 13, met           8 x 13, met
overlay    7          518    66  3 x 13 = 39, short    3 x 73, met
overlay    7          266    35  6 x 13, met           6 x 42, met
overlay    7          38     6   8 x 13, met           8 x 13, met
=========  =========  =====  ==  ====================  =================

The smallest header is 18 bytes in the label variant (E = 11) and 38
bytes in the overlay variant (E = 13). At H_lim = H_max and depth 6 four
credits cover 52 words, which the loop fits at ρ = 20 with little to
spare. The ``table_rate_react20`` runs keep egress busy at ρ = 20 on
all four clock cases, and a sender at 22 words leaves egress idle about
one word time in 40. At depth 7 the overlay variant falls short for
frames whose header is far below the limit, because three credits cover
39 words. The shortfall lies in the credits outstanding, which are
priced at H_lim because the sender may spend each of them on any chain,
and four frames of 518 bytes of header on them would exceed the second
check. Latency is not affected. A slower sender costs egress use only,
never latency.

C_max = 8 credits cover the whole credit loop at the smallest frame of
the label variant, 57 words or 6 frames of 11 words. The sender's credit
count must hold at least 15, so that it never wraps even after invented
pulses.

**D12. Capacity in the label variant.**

* Back-to-back 64-byte packets at H = 50 or 54 are egress-bound (15
  egress words for 12 ingress words). With the 8 credits of D11,
  egress sends a data word in every word time once it has first filled.
* S = 1,600 with a 22-byte header is ingress-bound (203 egress words
  for 268 ingress words). The horizon after a dispatch is at most T_u -
  8 plus the frame, which egress sends as it arrives, so a credit is
  granted before the sender needs it and ingress runs at the full 7.2
  Gb/s.

A smaller limit only lowers Q, so both results hold for every limit.

**D13. Capacity in the overlay variant.**

* Back-to-back 64-byte packets with headers up to H_lim are
  egress-bound, ``ceil((H + 64) / 8)`` egress words for 12 ingress words,
  and egress is busy wherever D11 says met. With H_lim = 228 and frames
  at H = 38 that is 11.54 Mpps (150 / 13), whatever larger chains the
  table links within the limit, once the length cache holds the frames'
  chain heads (D9). At H_lim = 444 the same holds for a sender that
  reacts within the assumed 20 words (D11).
* Long frames at H = 444. S = 1,600 takes 268 ingress words and 256
  egress words, and S = 9,216 takes 1,538 and 1,208, so both are
  ingress-bound. Egress sends a long frame as it arrives, so the horizon
  stays near T_u - 14 plus what egress has not yet sent, and the next
  credit is granted while the frame is still arriving. Ingress runs at
  the full 7.2 Gb/s wherever egress is not the limit.

Set H_lim to the largest header that the chains you have linked can give
a frame, because a walked header above the limit in effect voids the
latency bound of the frames behind it (D10). To raise the limit, you
write it and poll until ``HEADER_LIMIT`` bit 31 reads 0 before you link
chains with larger headers. To lower it, you unlink the chains with
larger headers first and then write it. The testbench measures the
latency of every packet and the egress and ingress use of these mixes.

**D14. Egress stop distance.** After ``eg_fc`` is high at the engine's
pin, at most 16 further words other than IDLE, HOLD and ABORT leave the
engine's egress pins. The path is the input buffer and a two-flop
synchronizer (3 word times), the merger's next decision (1) and the
transmitter and output gearing (up to 4), 8 word times, so the limit
leaves a margin of 8. Egress resumes after ``eg_fc`` falls through the
same path, so the words sent in the first part of a stop make up for the
delay in resuming, and a testbench subtracts exactly the time ``eg_fc``
is high from the measured latency. ABORT may be sent while ``eg_fc`` is
asserted, because it carries no data. Because every word time of ``eg_fc`` is
excluded, also while a frame is still in its pipeline, the figure of a
frame that met ``eg_fc`` can fall below T_u, so a testbench takes its
best figure only from frames that met none.

Buffers
-------

**D15. Ingress FIFO.** The FIFO has 512 entries of 107 bits (96 data, 4
byte count, start, end, error, 3 cause bits and the write-off flag), in
three EBRs of 512 x 36. In normal operation the dispatcher reads faster
than the receiver writes (D4), so the FIFO holds only the few entries in
its crossing. When the dispatcher waits (a flush, a reset of the core,
full order, lane payload or lane output FIFOs, which fill when the MAC
ASIC holds egress), the FIFO fills, and its level asserts the pause on
``ing_fc``. The fill is registered before it is compared, so the
threshold flop sees it one word late. After the level passes the
threshold, up to 5 words in the receiver, 3 words of path from the
threshold flop to the pin, up to 4 words while a credit pulse in
progress and its gap finish, and the sender's 24-word stop distance
still arrive, 36 words or 18 entries, and 21 with the half entries of
three short frames. The threshold is 480 entries. The
receiver's room test sees the registered fill two writes late, so the
receiver is offered room only below 510 entries and never writes into a
full FIFO. That leaves 30 entries (60 words) above the threshold,
against the 21 needed. Every frame in the FIFO was charged when its
credit was granted, so a pause never lets an uncharged frame in. A
testbench should flag any FIFO level above 8 entries while neither a
flush, a reset nor ``eg_fc`` is in progress, and any receiver entry that
the FIFO refuses.

**D16. Lane payload FIFO.** Each lane has 512 beats of 128 bits (8 KB)
plus byte count, last, error and cause bits, in four EBRs. Payload waits
there until its header has left. For the worst single frame the wait
from dispatch is the walk (29 core cycles at depth 7), correction (1),
fold (3), funnel (2) and all 33 header beats of a 518-byte header, 68
cycles or 756 ns, during which 756 ns x 0.9 GB/s = 680 bytes (43 beats)
arrive. Without ``eg_fc`` a lane holds at most that payload and the
tail of the frame ahead of it, well under its 8 KB. When the MAC ASIC holds
egress, a frame under way fills its lane payload FIFO, the dispatcher
waits and the ingress FIFO threshold pauses the sender (D15), so a
9,216-byte frame with every credit outstanding loses nothing. A 9,216-byte packet
is otherwise never held whole, because it leaves cut-through as it
arrives.

**D17. Other FIFOs.**

=======================  =====================  ===============================
FIFO                     Size                   Bound
=======================  =====================  ===============================
Lane descriptor queue    32 descriptors a lane  frames in the engine at most
                                                (185 + 12) / 11 = 18 in the
                                                label variant, 11 being the
                                                smallest frame's egress words
Lane output FIFO         512 x 144 bits a lane  covers the egress stop (8
                         (four EBRs)            beats) and the crossing (4
                                                beats). When full, the lane
                                                waits.
Order FIFO               512 x 2 bits           one entry per dispatched frame
                                                or FLUSH. When full, the
                                                dispatcher waits.
Read stage of the lane   2 words each (landing  one word a cycle, the fetch
and order FIFOs          and hold registers)    decided a cycle ahead from a
                                                registered flag of words
                                                behind the stage. Its words
                                                count among the 512.
Counter update FIFO      16 updates a lane      lanes finish at most 12.5 Mpps
                         (48 bits)              long-term against 15.5 M
                                                read-modify-writes a second
=======================  =====================  ===============================

No buffer overflows. Every full FIFO makes its writer wait, and the wait
ends at the ingress FIFO threshold, which pauses the sender.

Errors and drops
----------------

Every dropped or aborted packet is counted once, under the cause of
``drop_cause_t``, in ``DROP_COUNT1`` to ``DROP_COUNT7``. A dropped packet
leaves no trace on egress. An aborted packet has started on egress and
is ended there with ABORT. Neither updates its counter set. A frame
dropped as uncharged is counted only in ``UNCHARGED_FRAMES`` and sets no
``EVENTS`` bit.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Event
     - Cause
     - Egress
   * - Uncorrectable word in any entry of the walk
     - ``DROP_ECC``
     - dropped (no word sent)
   * - Head or next pointer with bank 6 or 7
     - ``DROP_POINTER``
     - dropped
   * - ``MAX_DEPTH`` entries read without ``last`` (the pointer of the
       ``MAX_DEPTH``-th entry is not checked)
     - ``DROP_DEPTH``
     - dropped
   * - S outside 64 to 9,216
     - ``DROP_LENGTH``
     - dropped whole at dispatch
   * - Ingress CRC error
     - ``DROP_CRC``
     - ended with ABORT
   * - EOF disagrees with S
     - ``DROP_MISMATCH``
     - ended with ABORT
   * - ABORT from the sender, lock loss, or flush
     - ``DROP_FLUSH``
     - ended with ABORT if started, otherwise dropped

A walk ends before its header is built, so a walk error always drops the
packet before any of it is sent. A single-bit error in any word of a
walked entry is corrected, counted in ``ECC_CORRECTED`` and flagged in
``EVENTS`` bit 1, and the packet goes on. An uncorrectable word sets
``EVENTS`` bit 2. The scrubber corrects stored single-bit errors (D20).
A packet with S out of range gets no order entry and costs no lane time.
Frames lost inside the ingress FIFO when either side of it is reset are
counted under ``DROP_FLUSH``. The dispatcher finds them at the first
sample after the crossing returns, as the receiver's never-reset count
of frame starts less the starts it has read. That count takes every
frame start written into the FIFO, and every frame that the receiver
discards whole because a hold of the FIFO's write side keeps its first
entry out (its SOF was seen before or during the hold), so none of it is
dispatched after the reset (formats document, section Flush and resets).
A frame that a full FIFO refuses whole is written later as a lone SOF
entry with a flush end, which the dispatcher drops under ``DROP_FLUSH``
and which spends the frame's credit. The receiver keeps count of up to
15 such frames while the FIFO stays full. Frames that had left their lanes when a
crossing reset between core and egress cut them are counted under
``DROP_FLUSH`` once egress is found quiet after the reset, because the
transmitter, which a core reset does not clear, may still send a frame
whose end it had taken. Counter updates
lost to a full update FIFO or to a core or SRAM reset are counted in
``COUNTER_LOST``. A frame whose SOF is lost with the link, before the
receiver passes it on, cannot be counted by the engine.
A dropped frame's words stay in the admission horizon, which runs out
with time (D9).

Clocks and resets
-----------------

==============  ===========  =================================================
Clock           Frequency    Source
==============  ===========  =================================================
Reference       25 MHz       board oscillator on the bank 1 PLL input pin
Core            90 MHz       PLL, 25 x 18 / 5
SRAM            133.33 MHz   PLL, 25 x 16 / 3, with a phase-shifted capture
                             clock
Egress          300, 150     right-side PLL (25 x 12), ECLKSYNCB, CLKDIVF
                MHz
Ingress         300, 150     forwarded clock on a bank 6 PCLK pin, ECLKSYNCB,
                MHz          CLKDIVF
QSPI            50 MHz       host, only during transfers
==============  ===========  =================================================

Each domain has its own reset, asserted by the reset sequencer in the
reference domain from PLL lock, clock presence, link lock and the
``CONTROL`` bits, and released through a synchronizer in its own domain.
Table contents and SRAM contents survive every reset. After
configuration the table holds zeros, which decode as valid entries
without ``last`` that point at row 0, so every packet is dropped under
``DROP_DEPTH`` until the host loads the table.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ====================================================================
Domain     Effect
=========  ====================================================================
Reference  Only at configuration. Every other domain is held in reset until
           it ends. The reference domain leaves reset 0.72 µs after
           configuration, at a moment unrelated to ``qspi_sck``, and the
           engine does not drive ``qspi_io`` before then, so you start the
           first transfer no earlier than 0.72 µs after configuration.
QSPI       The shift logic is reset while ``qspi_cs_n`` is high, so every
           transfer starts clean. A transfer cut short by ``qspi_cs_n`` has
           no effect.
Core       Flush (formats document, section Flush and resets). ``ing_fc``
           withdraws every credit, the open egress frame is ended with ABORT, the
           lanes, order FIFO and lane output FIFOs are emptied. Table
           commands answer not ready. A table commit in progress
           is either written whole or not at all, and reads back without
           ``done``. The header limit in effect returns to H_max. The
           value written to ``HEADER_LIMIT`` is sent to the core again
           after the reset and is in effect at once (D9). The
           admission horizon is set to zero.
SRAM       Traffic goes on. Lanes discard their counter updates while the
           SRAM domain is in reset rather than stall. Counter commands
           answer not ready. The SRAM keeps its data, but updates in the
           update FIFOs and the read-modify-write pipeline are lost and
           counted in ``COUNTER_LOST``. A job already in its write stage
           finishes its writes, so that no set is left half written, and
           the bus is idle within 10 cycles of the reset.
Egress     Flush as for the core. The reset sequencer first asks the merger
           to end the open frame with ABORT and waits up to 1 µs. The output
           gearing and a final register stay out of reset while the egress
           PLL is locked, so the pins show IDLE with the training nibble for
           the whole reset.
Ingress    Flush on ingress loss. The receiver's partial frame is cut
           (``DROP_FLUSH``), ``ing_fc`` withdraws every credit, and after
           the reset the receiver retrains (D19).
=========  ====================================================================

No port accepts a transfer while the logic behind it is in reset.
``ing_fc`` withdraws every credit while the ingress, core or egress
domain is in reset or the receiver is out of lock, and its output
register is set asynchronously by the ingress reset. The pin is driven
by that plain output register, not through the output gearing, so it is
high whenever the ingress domain is in reset, even while the gearing
restarts. The egress link sends no data while the merger or the core is
in reset. The register file answers table commands with ``TABLE_COMMIT``
bit 29 while the core domain is in reset, and counter commands with
``COUNTER_STATUS`` bit 2 while the SRAM domain is in reset. The first access after a reset ends is
accepted normally. A SOF in the first word after a credit pulse ends, a
table commit in the first reference cycle after the core leaves reset
and a counter read in the first cycle after the SRAM domain leaves reset
must all complete correctly.

Flush and crossing resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The flush rules and the rule for crossing resets are in the data formats
document, section Flush and resets. A crossing between a domain that is
reset and one that stays up is reset on the running side through a
two-flop synchronizer in the running domain, for both assertion and
release, so no flop of a running domain is reset asynchronously. While
either side is in reset the writer sees full and the reader empty.
Toggle pairs reset together. Counter updates of packets that had left
their lane but not yet reached the SRAM controller when a core or SRAM
reset begins may be lost, and the counters of a set used by packets in
flight around a reset are exact only to within those packets.

Clock domain crossings
----------------------

Every crossing is one of four kinds. The bound is checked in the routed
design.

.. list-table::
   :header-rows: 1
   :widths: 28 18 24 30

   * - Crossing
     - From, to
     - Kind
     - Bound
   * - Ingress FIFO
     - ingress, core
     - gray FIFO
     - pointer bit skew under one ingress period, 6.67 ns
   * - Lane output FIFOs (2)
     - core, egress
     - gray FIFO
     - pointer bit skew under one egress period, 6.67 ns
   * - Order FIFO
     - core, egress
     - gray FIFO
     - as above
   * - Egress hold into the core (word times stopped on ``eg_fc``, for the admission horizon)
     - egress, core
     - gray count
     - skew under one egress period
   * - Frames sent and frames fenced (flush count)
     - egress, core
     - gray count
     - skew under one egress period
   * - Counter update FIFOs (2)
     - core, SRAM
     - gray FIFO
     - skew under one SRAM period, 7.5 ns, memory read data under one SRAM period
   * - Lost counter update counts (``COUNTER_LOST``)
     - core, SRAM to reference
     - gray count
     - skew under one SRAM period
   * - Counter updates written and update FIFO held (for the loss count)
     - core, SRAM
     - gray count, two-flop level
     - skew under one SRAM period, 3 SRAM cycles
   * - Table commit request and done
     - reference, core
     - toggle with held data (pointer, 512 data bits, inject mask)
     - request 3 core cycles, done 3 reference cycles, data stable from request to done
   * - Counter command and result
     - reference, SRAM
     - toggle with held data
     - 3 cycles each way, result data 2 reference cycles, data stable until done
   * - Event counter snapshots (drops, ECC, scrub, retrains)
     - core, reference
     - toggle with held data
     - 3 cycles each way, data 2 reference cycles
   * - Host request
     - QSPI, reference
     - toggle with held data
     - 3 reference cycles, data 2 reference cycles, held by the QSPI side to the end of the transfer
   * - Host read data
     - reference, QSPI
     - held data
     - data 4 QSPI cycles, held by the register file to the end of the transfer
   * - QSPI reset
     - reference, QSPI
     - asynchronous assertion and release, and a quasi-static level into the read load
     - released only while the QSPI clock is stopped, 0.72 µs after configuration and before the host's first transfer
   * - Status levels (locks, in-reset, flow control)
     - all to reference
     - two-flop level
     - 3 reference cycles
   * - Scrubber enable
     - reference, core
     - two-flop level
     - 3 core cycles
   * - ``HEADER_LIMIT`` request and answer
     - reference, core
     - toggle with held data (the limit), and a two-flop level (limit in effect)
     - request 3 core cycles, answer and level 3 reference cycles, data stable from request to answer
   * - Header over limit events (``EVENTS`` bit 4)
     - core, reference
     - toggle
     - 3 reference cycles, toggles at least 16 core cycles apart
   * - ``INGRESS_DELAY``
     - reference, ingress
     - quasi-static
     - the host changes it only while the ingress domain is in reset
   * - Resets, including the ``CONTROL`` reset bits
     - reference, all
     - asynchronous assertion, synchronized release
     - release within 3 cycles of the target domain
   * - Gearing resets (IDDRX2F, ODDRX2F, CLKDIVF)
     - reference to ingress and egress
     - asynchronous assertion and release
     - released 2 reference cycles (80 ns) before the edge clocks start, so under 12 ingress cycles and 12 egress cycles
   * - Crossing resets into a running domain
     - either side
     - two-flop, both edges
     - 3 cycles of the running domain
   * - Credit grant count
     - core, ingress
     - gray count
     - skew under one ingress period, 6.67 ns
   * - Frame starts written into the ingress FIFO (frames lost at a crossing reset)
     - ingress, core
     - gray count
     - skew under one ingress period
   * - Entries written into the ingress FIFO (the payload waiting, D10)
     - ingress, core
     - gray count, 10 bits under a constant valid bit
     - skew under one ingress period
   * - Ingress event counts (``CREDITS_LOST``, ``UNCHARGED_FRAMES``)
     - ingress, reference
     - gray count
     - skew under one ingress period
   * - Egress quiet (the flush count after a crossing reset)
     - egress, core
     - two-flop level
     - 3 core cycles
   * - ``ing_fc`` hold sources (core reset, egress reset, egress crossings held, ``eg_fc``, recall at a raise of the header limit)
     - core, egress, pin to ingress
     - two-flop level
     - 3 ingress cycles, then the credit driver's pin register (set by the ingress reset)
   * - First admission check held (restarts the deficit of payload that met ``eg_fc``)
     - core to ingress
     - two-flop level
     - 3 ingress cycles after the core's register, one core cycle after the check
   * - Clock-loss detector
     - ingress, reference
     - two-flop of a free-running counter bit
     - bit 3 of a never-reset counter, 150 / 16 = 9.375 MHz, below half of 25 MHz
   * - ``eg_fc``
     - pin, egress
     - two-flop level
     - 3 egress cycles (D14)

Counters
--------

Each counter set holds three 36-bit words (packets, ingress bytes S,
egress bytes H + S) in the external SRAM, addressed by the descriptor's
18-bit counter index. A set is updated when a packet's last beat leaves
its lane without error.

**D18. Wrap times.** At the largest rate into one set a 36-bit counter
wraps after

===============  ================================  ===================
Counter          Largest rate                      Wrap
===============  ================================  ===================
Packets          12.5 Mpps (D1)                    2^36 / 12.5 M = 5,498 s
Ingress bytes    0.9 GB/s (7.2 Gb/s)               2^36 / 0.9 G = 76.4 s
Egress bytes     1.2 GB/s (9.6 Gb/s)               2^36 / 1.2 G = 57.3 s
===============  ================================  ===================

The host must therefore read every active set at least once every 57 s,
or use read-and-clear. The 32-bit drop and event counters in the
register map wrap after 2^32 / 12.5 M = 344 s at the largest rate and
are never cleared, so the host takes differences.

Read-modify-write
  The controller reads the three words of a set, adds the update and
  writes them back. When an update arrives for a set that is already in
  the read-modify-write pipeline, it is merged into the value being
  written instead of reading the SRAM again, so back-to-back packets of
  one set are both counted. Host reads and read-and-clear commands go
  through the same pipeline as one operation at one point in its order.
  A read returns every update ordered before it. A read-and-clear returns
  the same value and writes zero, and every update ordered after it is
  kept in the cleared set. Whether a packet that finishes at the same
  time as a host command is ordered before or after it is free, but it is
  counted exactly once.

Changing a live chain
  A walk reads an entry's pointer word in one cycle and its other seven
  words one cycle later. A table commit writes the entry in the same two
  steps, and every block refuses the write in a cycle in which its own
  read registers hold that row, so all sixteen blocks of an entry take
  or refuse the same write and a walk sees the old or the new entry,
  never a mix. To change a chain that traffic is using, write the new
  entries into unused rows first, then rewrite the one entry whose
  pointer links them
  in (the outer entry that precedes them, or the descriptor's head in the
  forwarding ASIC). Every walk then sees the old chain or the new chain
  as a whole. Rows that are no longer linked can be reused once every
  packet that may walk them has left, which takes at most the 2 µs
  latency limit plus any time the MAC ASIC holds ``eg_fc``.

Retraining
----------

**D19. Retrain time.** On loss of ingress clock or lock the engine
flushes and waits. The 100 µs limit is counted from the return of the
clock, or from loss of lock when the clock stays.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Time
   * - Clock seen again for 64 reference cycles
     - 2.56 µs
   * - Gearing restart (ECLKSYNCB stop, CLKDIVF reset, start), 16 reference cycles
     - 0.64 µs
   * - Ingress reset release through synchronizers
     - 0.12 µs
   * - Rotation search, 4 rotations of 64 words, then 64 words for lock (320 words)
     - 2.13 µs
   * - Pause release, conclusive IDLE_EMPTY, first credit and sender restart (32 + 8 + 20 words)
     - 0.40 µs
   * - Total
     - 5.85 µs

Detection of clock loss takes 8 reference cycles without an edge of the
detector bit plus the two-flop synchronizer, 10 cycles or 0.4 µs. It
runs before the clock returns and does not count against the limit. The
flush that it starts takes at most the time to discard a full lane
payload FIFO, 512 beats at 90 MHz, 5.7 µs, which also runs while the
clock is away. The retrain time leaves a margin of more than 94 µs.
``RETRAINS`` counts every lock loss.

Scrubber
--------

**D20. Scrub rate.** The scrubber reads the next entry in the first read
slot that no walk uses once its previous entry has been checked, about
one entry every 7 core cycles on an idle table, so a full pass over
3,072 entries takes about 0.24 ms (``scrub_race`` scenario, seed 1). At
the worst read load of D5, 17 percent of the slots stay free on average.
When no slot is free the scrubber waits, and the pass takes longer. It writes back a
corrected entry whole, through the write sequencer, and only if no host
commit has written that row since its read, so a host commit always wins.
``SCRUB_CORRECTED`` counts the entries it rewrites.
