Data formats and unit interfaces
================================

This document fixes every bit that crosses a unit boundary. The
specification derives the rates, depths and limits that go with them.

Byte order
----------

Every multi-byte word, beat or vector in the design holds its bytes in
wire order from the least significant byte up. Byte ``b`` of a vector
sits at bits ``[8b+7:8b]`` and byte 0 is the first on the wire. Header
fields inside those bytes are in network order (big-endian), exactly as
they appear on the wire.

Descriptor
----------

The first 8 bytes of every ingress frame form the descriptor. Read them
as one 64-bit big-endian value ``D`` (byte 0 is ``D[63:56]``).

========  ===========  =====================================================
Bits      Field        Use
========  ===========  =====================================================
63:52     head         chain head pointer
51:38     length       packet length S in bytes, including the 4-byte CRC
37:20     counter      counter set index
19:4      entropy      UDP source port and IPv6 flow label
3:1       class        traffic class, used where an entry asks for it
0         reserved     sent as 0, ignored
========  ===========  =====================================================

S must lie in 64 to 9,216. A frame with any other S is dropped whole and
counted under the length cause.

Links
-----

Both links carry one word per word-clock cycle (150 MHz). Each LVDS pair
delivers 4 bits a word, bit 0 first in time. Data pair ``p`` carries word
bits ``[4p+3:4p]``, so byte ``k`` of the word travels on pairs ``2k``
(low nibble) and ``2k+1`` (high nibble). The ingress word has 48 bits (12
data pairs) and the egress word 64 bits (16 data pairs). The frame pair
carries a 4-bit code for each word.

=====  ==========  ==========================================================
Code   Name        Word contents
=====  ==========  ==========================================================
0x1    IDLE        outside a frame (on ingress, the sender holds a credit),
                   training nibble on every data pair
0x2    SOF         first word of a frame, all bytes valid
0x3    DATA        all bytes valid
0x4    HOLD        inside a frame, no data, training nibble on every data
                   pair
0x5    ABORT       ends the frame, no data, the receiver discards the frame
0x6    IDLE_EMPTY  ingress only, outside a frame, the sender holds no
                   credit, training nibble on every data pair
0x8+n  EOF         last word, bytes 0 to n valid (n is 0 to 5 on ingress,
                   0 to 7 on egress)
other  invalid     framing error
=====  ==========  ==========================================================

The training nibble is ``0xC`` (bits 0 and 1 low, bits 2 and 3 high, so
the pair sends 0, 0, 1, 1). The receiver finds, for each data pair, the
one of four bit rotations that shows the training nibble, and uses the
rotation of data pair 0 for the frame pair. Lock needs 64 consecutive
IDLE, IDLE_EMPTY or HOLD words with the training nibble on every data pair at the
chosen rotations. Lock is lost on an invalid code, a code that the frame
state does not allow (DATA outside a frame, SOF, IDLE or IDLE_EMPTY
inside one), or a
training word with a wrong nibble. After lock is regained the receiver
discards words until the next SOF.

The receiver places each data pair from two bits early to one bit late
against data pair 0. The frame pair must arrive at data pair 0's
whole-bit skew, because it takes pair 0's rotation.

A frame is SOF, then DATA and HOLD words in any mix, then EOF or ABORT.
The smallest ingress frame (S = 64) is 12 words and the smallest egress
frame is longer, so SOF and EOF never share a word.

Ingress frame
  descriptor (8 bytes), then the packet (S bytes). The packet's last 4
  bytes carry a CRC-32 over the descriptor and the first S - 4 packet
  bytes. The CRC is the IEEE 802.3 one (reflected, initial value all
  ones, final inversion) and is sent least significant byte first, so
  ``zlib.crc32(descriptor + packet[:-4])`` equals the little-endian value
  of the last 4 bytes. The frame takes ``ceil((S + 8) / 6)`` words.

Egress frame
  header (H bytes), the packet's first S - 4 bytes, then a CRC-32 of the
  same kind over everything before it. The CRC is therefore the outer
  Ethernet FCS. The frame takes ``ceil((H + S) / 8)`` words. A frame
  ended with ABORT carries a prefix of this frame, and bytes of its last
  data word past the bytes received are zero.

Ingress frame checks
  An ingress frame that fails its CRC, or whose EOF disagrees with S, is
  passed on and ended with ABORT on egress, and counted. A frame longer
  than ``8 + S`` bytes is cut at ``8 + S`` bytes, marked bad, and the rest
  of it up to EOF is discarded.

Ingress flow control
  ``ing_fc`` carries credits, a pause and a withdraw, all as levels held
  for whole ingress word times on the engine's ingress word clock. The
  sender samples it through a synchronizer on its own word clock, which
  runs at the same frequency, and classifies each high run by its length
  in samples.

  ============  ===========================  ==========================
  Signal        Engine drives high for       Sender reads a run of
  ============  ===========================  ==========================
  Credit        exactly 2 words, then low    1 to 3 samples
                for at least 2 words
  Pause         6 to 31 words, or 48 and     4 samples or more
                more
  Withdraw      48 words or more             36 samples or more
  ============  ===========================  ==========================

  The engine never holds ``ing_fc`` high for 3 to 5 or for 32 to 47
  words, and holds it low for at least 2 words before every credit and
  between any two high runs. A run that reaches 32 words is extended to
  48. A pause that is asked for while a credit pulse is high, or in the
  2 low words after it, starts when those 2 words end, up to 4 words
  late. Every run is then read the same way whatever the synchronizer
  does with its edges.

  A credit lets the sender begin one frame. The sender may send SOF only
  while it holds a credit, spends it at that SOF, and finishes every
  frame it has begun. Its credit count must hold at least 15.

  From the fourth high sample of a run the sender pauses. After the
  pause is first high at the engine's pin, at most 24 further words
  other than IDLE, IDLE_EMPTY and HOLD reach the engine's pins (the
  sender's stop distance). The sender sends HOLD inside a frame and
  begins no frame while the run lasts, and resumes within 24 words of
  its end.

  From the 36th high sample the sender clears its credits. The engine
  withdraws every credit while the receiver is out of lock or the
  ingress, core or egress domain is in reset, whenever a pause lasts
  32 words or more, when it recalls credits at a raise of
  ``HEADER_LIMIT``, and once when the frame words other than HOLD that
  reached its pins, less the word times that ``eg_fc`` left free, have
  built up a deficit of egress words (specification, D10) while a credit
  that it has granted is still unspent. It acts on a deficit of 2 words
  of its own count, which the spread of its pipelines keeps within 2
  words of the deficit at the pins, and starts the count again from zero
  whenever its admission has room for another credit. While that deficit stands it sends
  no credit pulse. It pauses while the ingress FIFO is above its
  threshold, never for ``eg_fc`` itself.

  Outside a frame the sender sends IDLE while it holds at least one
  credit and IDLE_EMPTY while it holds none. IDLE or IDLE_EMPTY inside a
  frame is a framing error, which costs lock, so a bit error that turns
  HOLD (0x4) into IDLE_EMPTY (0x6) is never read as a credit report. The code must count every
  SOF sent before it and every credit pulse whose end reached the
  sender's pin at least 12 words before it, and must show the cleared
  count from 12 words after a withdraw is read.

  The sender's reaction, from the end of a credit pulse at the engine's
  pin to the SOF of the frame it allows at the engine's pin, is assumed
  to be at most 20 words when the sender has a frame waiting and none
  under way. This is an assumed figure, derived in the specification
  (D11). A slower sender costs egress use, never latency.

Chain entry
-----------

An entry is 64 bytes, held as eight 64-bit words. Word ``w`` holds entry
bytes ``8w`` to ``8w + 7``. Word 0 is the pointer word, the only word
decoded inside the dependent read loop.

Pointer word, both variants:

=======  ========  ==========================================================
Bits     Field     Use
=======  ========  ==========================================================
11:0     next      pointer to the next outer entry (bank 11:9, row 8:0)
12       last      this entry is the outermost layer
63:13    variant   see below
=======  ========  ==========================================================

A pointer with bank 6 or 7 is invalid. A walk that reads ``MAX_DEPTH``
entries without meeting ``last`` is dropped under the depth cause.

Label variant, pointer word:

=======  ==========  ========================================================
Bits     Field       Use
=======  ==========  ========================================================
13       cw          add the pseudowire control word (read from the head
                     entry only)
15:14    tags        number of 802.1Q tags, 0 to 2 (read from the last entry
                     only, 3 is treated as 2). One tag is taken from bytes
                     20 to 23
35:16    label       MPLS label
38:36    tc          traffic class
39       tc_class    use the descriptor class as TC instead of ``tc``
47:40    ttl         TTL
63:48    reserved    0
=======  ==========  ========================================================

Label variant, bytes 8 to 63 (read from the last entry only): bytes 8 to
13 destination MAC, 14 to 19 source MAC, 20 to 23 outer tag (TPID, TCI),
24 to 27 inner tag (TPID, TCI), the rest reserved.

Overlay variant, pointer word:

=======  ==========  ========================================================
Bits     Field       Use
=======  ==========  ========================================================
13       ipv6        outer IP is IPv6, otherwise IPv4
14       gre         GRE, otherwise UDP with VXLAN
15       tag         one 802.1Q tag present
16       gre_key     GRE carries a key (ignored for VXLAN)
17       tos_class   the descriptor class replaces the top 3 bits of the
                     IPv4 TOS or IPv6 traffic class
63:18    reserved    0
=======  ==========  ========================================================

Overlay variant, bytes 8 to 63: 8 to 13 destination MAC, 14 to 19 source
MAC, 20 to 23 tag (TPID, TCI), 24 TOS or traffic class, 25 TTL or hop
limit, 26 to 28 VNI, 26 to 29 GRE key, 32 to 47 source address (IPv4
uses 32 to 35), 48 to 63 destination address (IPv4 uses 48 to 51). All in
network order.

SECDED code
-----------

Each 64-bit data word ``d`` is stored as 72 bits ``{p, c[6:0], d[63:0]}``.
Data bit ``j`` takes Hamming position ``pos(j)``, the ``j``-th integer
(from 0) in ascending order among 3..71 that is not a power of two. Check
bit ``c[i]`` is the XOR of every ``d[j]`` whose ``pos(j)`` has bit ``i``
set. ``p`` is the XOR of all 71 other bits. On read, the syndrome is the
XOR of the recomputed and stored check bits and ``q`` is the XOR of all
72 bits.

===============  ======  =====================================================
Syndrome         q       Result
===============  ======  =====================================================
0                0       no error
any              1       single error: flip data bit ``j`` where
                         ``pos(j)`` equals the syndrome, or a check or parity
                         bit, which leaves the data unchanged
nonzero          0       uncorrectable
===============  ======  =====================================================

A syndrome of a single error that names no position (over 71) is
uncorrectable.

Storage: the 576 coded bits of an entry, word 0 in bits ``[71:0]`` and
word ``w`` in ``[72w+71:72w]``, are split into sixteen 36-bit slices.
Block ``k`` of a bank holds bits ``[36k+35:36k]`` at the entry's row.

Header construction
-------------------

Layers are walked from the head (innermost, index 0) outward and sent
outermost first. ``P = S - 4`` is the length of the packet without its
CRC. ``inner(i)`` is ``P`` plus the lengths of layers 0 to ``i - 1``.

Label variant. One entry is one MPLS label stack entry. The header is,
in wire order: destination MAC, source MAC, the last entry's tags (outer
first), EtherType 0x8847, the label stack outermost entry first, and the
control word when the head asks for it. Each label stack entry is
``label(20) tc(3) s(1) ttl(8)``, with S set only on the head's entry. The
control word is four zero bytes. Its length field is zero because the
control word and payload always make 64 bytes or more (RFC 4385, section
3), and its sequence number is zero (not used). ``H = 14 + 4 * tags + 4 *
depth + 4 * cw``, 50 bytes at depth 6 and 54 at depth 7.

Overlay variant. One entry is one layer, in wire order: Ethernet
(destination, source, the tag if present, EtherType 0x0800 or 0x86DD),
the IP header, then UDP and VXLAN or GRE. The layer length is ``14 + 4 *
tag + (20 or 40) + (16, or 4 + 4 * gre_key)``, 74 bytes at most, so H is
444 bytes at depth 6 and 518 at depth 7.

======================  ======================================================
Field                   Value
======================  ======================================================
IPv4 version, IHL       0x45
IPv4 TOS                byte 24, top 3 bits from class if ``tos_class``
IPv4 total length       ``L - 14 - 4 * tag + inner(i)`` where L is the layer
                        length
IPv4 identification     0
IPv4 flags, fragment    0x4000 (DF)
IPv4 TTL                byte 25
IPv4 protocol           17 (UDP) or 47 (GRE)
IPv4 checksum           ones' complement of the ones' complement sum of the
                        header's 16-bit words
IPv6 first word         version 6, traffic class (byte 24, top 3 bits from
                        class if ``tos_class``), flow label
                        ``{entropy, entropy[15:12]}``
IPv6 payload length     ``L - 14 - 4 * tag - 40 + inner(i)``
IPv6 next header        17 or 47
IPv6 hop limit          byte 25
UDP source port         ``0xC000 | entropy[13:0]``
UDP destination port    4789
UDP length              ``16 + inner(i)``
UDP checksum            0
VXLAN                   flags 0x08, 3 reserved bytes, VNI (bytes 26 to 28),
                        1 reserved byte
GRE                     0x0000 (0x2000 with a key), protocol 0x6558, then the
                        key (bytes 26 to 29) if present
======================  ======================================================

Unit interfaces
---------------

All handshakes are valid and ready. A transfer happens on a clock edge
where both are high. Beat byte counts are 1 to 16 (or 1 to 8 for 64-bit
words) and only a last beat may be partial.

Receiver to dispatcher (ingress clock, through the ingress FIFO to core
clock). Entry of two ingress words:

==============  =====  =======================================================
Signal          Bits   Meaning
==============  =====  =======================================================
data            96     12 bytes, frame bytes in order from the descriptor on
bytes           4      valid bytes, 1 to 12 (0 only on a bad EOF entry)
sof             1      first entry of a frame (starts with the descriptor)
eof             1      last entry of a frame
error           1      with eof: the frame is bad. With sof and no eof:
                       the frame reached the receiver while the egress
                       crossings were held, and the dispatcher drops it
cause           3      with error: ``DROP_CRC`` or ``DROP_MISMATCH``, or
                       ``DROP_FLUSH`` for a frame cut by ABORT or lock loss,
                       ended in error on one of the two words before a
                       lock loss, marked for an egress hold, or refused
                       whole by a full FIFO (a lone entry with sof and eof
                       and no bytes)
writeoff        1      a write-off entry: n in data bits 3:0, the withdraw
                       flag in bit 4, bytes 0 and sof, eof and error clear
==============  =====  =======================================================

Dispatcher to prefetch engine (core clock): ``desc`` (``descriptor_t``).

Prefetch engine to assembler (core clock), no backpressure. Walk ``k`` of
a lane uses slot ``k mod 2``. A walk starts only while the assembler
shows that slot free.

==============  =====  =======================================================
Signal          Bits   Meaning
==============  =====  =======================================================
slot_free       2      assembler can take a new walk in this slot
entry_valid     1      one corrected entry
entry_slot      1      walk slot
entry_index     3      layer index, 0 for the head
entry_data      512    corrected entry, valid only in a cycle with
                       ``entry_valid``
done_valid      1      the walk in ``done_slot`` has ended
done_slot       1      walk slot
done_cause      3      ``DROP_NONE``, ``DROP_ECC``, ``DROP_POINTER`` or
                       ``DROP_DEPTH``
done_depth      3      entries read
done_desc       64     the walk's descriptor
==============  =====  =======================================================

Every ``entry_valid`` of a walk comes before its ``done_valid``.

Assembler to insertion shifter (core clock). One ``info`` per packet in
descriptor order, then for a packet that is not dropped its header beats.
The assembler can show a packet's first header beat from the cycle after
its info is shown, before the info is taken. The shifter takes a packet's
beats only after its info. It takes the next packet's info into a holding
register while it sends the one ahead and starts it in the cycle after the
last beat, so packets leave a lane with no idle cycle between them
(specification, D3).

==============  =====  =======================================================
Signal          Bits   Meaning
==============  =====  =======================================================
info_length     10     header length H
info_cause      3      ``DROP_NONE`` or the walk's drop cause
info_desc       64     descriptor
hdr_data        128    header bytes, outermost first
hdr_bytes       5      valid bytes
hdr_last        1      last header beat
==============  =====  =======================================================

``info_valid`` and ``hdr_valid`` can stay high in the first cycle of the
assembler's flush or reset, and are low from the second cycle on. The
shifter takes nothing while its own flush or reset is high, and these
switch in the same cycles as the assembler's, so nothing offered in that
first cycle is taken. This keeps the clear off the shifter's input paths.

Dispatcher to lane payload FIFO (core clock): ``data`` (128), ``bytes``
(5), ``last``, ``error``, ``cause`` (3). The payload is the packet's first
S - 4 bytes. ``error`` and ``cause`` are valid on the last beat.

The dispatcher offers each beat for one cycle, and the lane takes every
beat offered. The lane raises its registered ``pay_room`` flag while at
least four more beats fit in its payload FIFO, and lowers it while the
FIFO clears. The dispatcher registers the flag once more and offers a
beat in the cycle after its decision, so up to four beats can arrive
after the FIFO level behind a raised flag was taken. The lane also gives
its payload backlog (``pay_used``, 10 bits) as a register, for the lane
choice. The dispatcher keeps one descriptor register per lane and
dispatches only to a lane whose register is empty.

Lane output (core clock, through the lane FIFO to egress clock):

==============  =====  =======================================================
Signal          Bits   Meaning
==============  =====  =======================================================
kind            2      0 data beat, 1 drop marker, 2 flush marker
data            128    frame bytes
bytes           5      valid bytes
sof             1      first beat of a frame
eof             1      last beat of a frame
error           1      with eof: end the frame with ABORT
packet          1      kind is 0, set at the slice for the merger
short           1      bytes at most 8, set at the slice
whole           1      data beat with eof and no error, set at the slice
==============  =====  =======================================================

The lane output FIFO holds 141 of its 144 bits. The last three fields
are worked out before the crossing, so the merger decides from head
flags without decoding the word.

Order FIFO (core to egress clock): 2 bits, 0 lane 0, 1 lane 1, 2 FLUSH.

Each lane output and the order FIFO's input pass through a registered
slice of two entries on the core clock, whose valid, data and ready are
all flops. A slice keeps the order of its beats and takes no beat in the
cycle after a clear. It is cleared while its FIFO's write side is held,
so it counts as part of that FIFO, and a beat, marker or order entry
taken by the slice counts as written into the FIFO.

Merger to transmitter (egress clock): ``data`` (64), ``bytes`` (4, 1 to
8), ``sof``, ``eof``, ``abort``. A word with ``abort`` carries no data and
ends the open frame with ABORT.

Insertion shifter to dispatcher, per lane (core clock):
``walk_length_valid`` with ``walk_length`` (10, H) and ``walk_dropped``
when the packet's info is taken, for the admission horizon's correction, and
``marker_pending`` while the lane owes a flush marker. The dispatcher
drives ``flush_marker`` to both lanes when a fence needs their markers.

Counter update, one port per lane (core clock): ``valid``, ``set`` (18),
``in_bytes`` (14, S), ``out_bytes`` (16, H + S), sent when a packet's
last beat leaves the lane without error.

Table write (core clock): ``valid``, ``ready``, ``pointer`` (12),
``data`` (512), ``inject`` (19, the ``TABLE_INJECT`` fields held for
this commit, from which the write sequencer decodes the code bits it
flips in each word; a bit number of 72 or more flips nothing), then a
``done`` pulse when the entry is written. ``pointer``, ``data`` and
``inject`` must hold from ``valid`` until ``done``, because
the write sequencer reads the entry one 64-bit word a cycle after it
takes it. The register file holds them that long anyway. The core keeps
``ready`` low while the dispatcher holds the write for its header length
cache (Encapsulation engine specification, D9).

Top-level ports
---------------

The top module is ``encap_top`` with parameters ``VARIANT`` (0 label, 1
overlay) and ``MAX_DEPTH`` (6, or 7). Each LVDS signal is one port, the
complement pin is implied by the I/O standard.

================  =====  ======  ===============================================
Port              Bits   Dir     Use
================  =====  ======  ===============================================
clk_ref           1      in      25 MHz board reference, LVCMOS33
ing_clk           1      in      ingress forwarded 300 MHz clock, LVDS
ing_frame         1      in      ingress frame pair, LVDS
ing_data          12     in      ingress data pairs, LVDS
ing_fc            1      out     ingress flow control (high means stop), LVDS
eg_clk            1      out     egress forwarded 300 MHz clock, LVDS
eg_frame          1      out     egress frame pair, LVDS
eg_data           16     out     egress data pairs, LVDS
eg_fc             1      in      egress flow control from the MAC ASIC, LVDS
sram_clk          1      out     SRAM clock, LVCMOS33
sram_addr         20     out     SRAM address
sram_dq           36     inout   SRAM data
sram_ce_n         1      out     chip enable
sram_we_n         1      out     write enable
sram_oe_n         1      out     output enable
sram_adv_n        1      out     address advance (held high)
sram_bw_n         4      out     byte writes
qspi_sck          1      in      QSPI clock
qspi_cs_n         1      in      QSPI chip select
qspi_io           4      inout   QSPI data
host_irq_n        1      out     interrupt, low active
================  =====  ======  ===============================================

Host port
---------

QSPI mode 0. The engine samples on the rising edge of ``qspi_sck`` and
changes its outputs on the falling edge. Every phase uses four lines,
most significant nibble first.

=======  ======  =============================================================
Opcode   Name    Sequence after chip select falls
=======  ======  =============================================================
0x02     write   opcode (2 clocks), address (16 bits, 4 clocks), data (32
                 bits, 8 clocks)
0x0B     read    opcode (2 clocks), address (4 clocks), 12 dummy clocks,
                 data driven by the engine (8 clocks)
=======  ======  =============================================================

Chip select must stay high for at least 240 ns (six reference cycles)
between transfers.

Register map
------------

Registers are 32 bits wide and addressed by word.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 11 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0xEC47vvdd
     - vv variant, dd MAX_DEPTH
   * - 0x0001
     - CONTROL
     - RW
     - 0x100
     - 0 core reset, 1 egress reset, 2 ingress reset, 3 SRAM reset, 8 scrubber enable
   * - 0x0002
     - STATUS
     - RO
     - --
     - 0 core PLL lock, 1 SRAM PLL lock, 2 egress PLL lock, 3 ingress clock present, 4 ingress locked, 5 core in reset, 6 egress in reset, 7 ingress in reset, 8 SRAM in reset, 9 egress flow control in, 10 ingress flow control out
   * - 0x0003
     - EVENTS
     - W1C
     - 0
     - 0 link loss (including a soft ingress reset of a locked link), 1 ECC corrected (walks), 2 ECC uncorrectable (walks and scrubber), 3 drop, 4 header over limit
   * - 0x0004
     - IRQ_MASK
     - RW
     - 0
     - as EVENTS
   * - 0x0005
     - INGRESS_DELAY
     - RW
     - 33
     - 6:0 DELAYF tap count
   * - 0x0006
     - HEADER_LIMIT
     - RW
     - H_max
     - write: 9:0 largest header in bytes that the linked chains can give a frame, above H_max taken as H_max. read: 9:0 value written, 25:16 limit in effect, 31 pending (the value written is not yet in effect)
   * - 0x0010-1F
     - TABLE_DATA0-15
     - RW
     - 0
     - entry bytes 4n to 4n+3, byte 4n in 31:24
   * - 0x0020
     - TABLE_COMMIT
     - RW
     - 0
     - write: 11:0 pointer, 31 go. read: 11:0 pointer, 28 done, 29 not ready, 30 busy. A write without go only stores the pointer and clears done
   * - 0x0021
     - TABLE_INJECT
     - RW
     - 0
     - 0 enable, 3:1 word, 10:4 bit A, 11 bit B enable, 18:12 bit B. Bit 0 clears after the next performed commit, the other fields keep their value, and a refused commit leaves it armed
   * - 0x0028
     - SCRUB_CORRECTED
     - RO
     - 0
     - entries rewritten by the scrubber
   * - 0x0030-37
     - DROP_COUNT0-7
     - RO
     - 0
     - packets dropped or aborted per cause: 1 ECC, 2 pointer, 3 depth, 4 length, 5 CRC, 6 mismatch, 7 flush (index 0 unused)
   * - 0x0038
     - ECC_CORRECTED
     - RO
     - 0
     - walked entries read with at least one corrected word, one count per entry read
   * - 0x0039
     - RETRAINS
     - RO
     - 0
     - ingress lock losses, including a soft ingress reset of a locked link
   * - 0x003A
     - COUNTER_LOST
     - RO
     - 0
     - counter updates lost to a full or held update FIFO or to a core or SRAM reset (engine interface, section Counter SRAM)
   * - 0x003C
     - CREDITS_LOST
     - RO
     - 0
     - credits written off at a conclusive IDLE_EMPTY that no withdraw caused
   * - 0x003D
     - UNCHARGED_FRAMES
     - RO
     - 0
     - frames dropped at the receiver because their SOF found no unused credit
   * - 0x0040
     - COUNTER_INDEX
     - RW
     - 0
     - 17:0 set, 30 read-and-clear, 31 go
   * - 0x0041
     - COUNTER_STATUS
     - RO
     - 0
     - 0 busy, 1 done, 2 not ready
   * - 0x0042-47
     - COUNTER_DATA
     - RO
     - 0
     - packets (35:32 at 0x0042, 31:0 at 0x0043), ingress bytes (0x0044, 0x0045), egress bytes (0x0046, 0x0047)

The reset value of ``HEADER_LIMIT`` is the build's H_max (label 50 at
depth 6 and 54 at depth 7, overlay 444 and 518). The core always works
towards the last value written. Until that value is in effect, bit 31
reads 1, 25:16 give the limit in effect before it, and no ingress credit
is granted. A lower value is in effect within five core cycles of
reaching the core. A raise recalls the credits granted at the lower
limit and is in effect once none of them is left, about 1 µs after the
write under 64-byte traffic (specification, D9). A value written while
an earlier one is pending replaces it (Engine interface, section
Requests that meet). A core reset keeps the written value. The limit in
effect returns to H_max during the reset, and bit 31 reads 1 until the
written value is in effect again. A walk whose header is longer than the
limit in effect sets ``EVENTS`` bit 4.

To raise the limit, you write the new value and poll until bit 31 reads
0, and only then link chains with larger headers. To lower it, you first
unlink the chains with larger headers, then write the new value.

Flush and resets
----------------

A flush empties the core and closes any open egress frame with ABORT.
Three events start one: loss of ingress clock or lock, a reset of the
core domain, and a reset of the egress domain.

Flush on ingress loss. The ingress domain is held in reset. The core
side of the ingress FIFO is reset synchronously to the core clock. The
dispatcher drops the rest of any partly dispatched frame (its lane's
payload FIFO is cleared by the flush), writes FLUSH into the order FIFO,
and asks both lanes to flush.
Each lane discards its descriptors, walks, headers and payload and
writes a flush marker into its output FIFO. The merger acts on the first
of two events: FLUSH at the head of the order FIFO, or a flush marker at
the head of a lane it is waiting on. It then aborts any open frame,
discards order entries through FLUSH, and discards each lane's output
through that lane's marker, leaving a marker at a head in place until
that step consumes it.

Flush on egress or core reset. The crossings between core and egress
reset as a unit, so the order FIFO and both lane output FIFOs are
cleared. The core side empties both lanes and discards any partly
dispatched frame before the crossings leave reset, so no packet is left
in a lane without its order entry.

Flush accounting. Every fence writes exactly one FLUSH entry into the
order FIFO and exactly one marker into each lane's output FIFO, and the
markers are written while the flush is still asserted so that the merger
can close an open frame during a long outage. The dispatcher dispatches
no new frame until the FLUSH entry and both markers of the fence are
written. A second loss that arrives before then joins the fence that is
still being written and adds no entry or marker, which is safe because
no frame has been dispatched since the fence began.

Crossing reset of the merger. A reset of the crossings between core and
egress returns the merger to idle. It ends any open frame with ABORT,
drops any flush in progress, and the core cancels every FLUSH entry and
marker not yet written, because the crossings that would carry them
were cleared.

Crossing resets. A crossing has a reset on each side. Each side is reset
by its own domain's reset, or by the other domain's reset passed through
a two-flop synchronizer (assertion and release both synchronized), so
that no part of a running domain is reset asynchronously. The writer
shows full and the reader empty while either side is in reset.

Ingress admission. The dispatcher in the core domain keeps the
admission horizon of the frames it has dispatched, the number of
credits outstanding and the number of ingress FIFO entries waiting. It
grants a credit while the horizon plus the charge Q of every credit
outstanding and the words waiting in the FIFO stays within the latency
budget, T_u plus those charges alone stays within the budget with the
payload not yet counted, and fewer than 8 credits are outstanding, and
steps a gray grant count that crosses into the ingress domain. The specification derives the horizon, Q and the budget (D9 and
D10). Q follows the header limit in effect, which is H_max until you
write a smaller one to ``HEADER_LIMIT``. The credit
driver in the ingress domain sends one pulse on ``ing_fc`` for each step
of the grant count, and keeps its own count of unused credits: pulses
sent, less SOFs received, less credits written off. Grants not yet sent
as pulses while the deficit of payload that met ``eg_fc`` stands at its
limit (specification, D10) are moved into the unused count and written
off with it.

The driver counts a credit as unused from the first word of its pulse,
and an IDLE_EMPTY decoded while a pulse is high is never conclusive.
Each SOF that the receiver decodes spends one unused credit. A frame
refused whole by a full ingress FIFO keeps its credit spent, and the
dispatcher spends the matching outstanding credit when it drops the
frame (specification, section Errors and drops). A SOF that finds no
unused credit was never charged. The receiver drops that frame
whole, writes nothing of it into the ingress FIFO and counts it in
``UNCHARGED_FRAMES``. Each frame written into the ingress FIFO spends
one outstanding credit at the dispatcher, at its dispatch or at its
drop, and a dispatched frame's charge goes into the horizon. The dispatcher acts on a
write-off entry when it reads it.

An IDLE_EMPTY word is conclusive when it is decoded outside a frame, at
least 32 words after the end of the last pulse sent and, after a
withdraw, at least 32 words after the withdraw reached 48 words. If the driver still counts n
unused credits at a conclusive IDLE_EMPTY, the sender has lost them (a
pulse lost on the pair) or cleared them (a withdraw). The driver then
writes a write-off entry into the ingress FIFO, in order with the frames,
that carries n and whether a withdraw caused it, and sets its unused
count to zero. The dispatcher subtracts n from the credits
outstanding. Write-offs that no withdraw
caused are counted in ``CREDITS_LOST``. A pulse made on the pair by a bit
error gives the sender a credit that the engine does not count, so the
next SOF beyond the engine's count is dropped as uncharged. A frame that
the sender began on an old credit before it read a withdraw reaches the
ingress FIFO ahead of the IDLE_EMPTY that acknowledges the withdraw,
and so is still charged.

A reset of either side of the ingress FIFO resets the grant count and
the driver's counts with it, and the dispatcher clears its count of
credits outstanding. ``ing_fc`` withdraws every credit from the
start of the reset. A frame that the sender began on an old credit then
arrives either while the receiver or the ingress FIFO is in reset, and
is discarded with the reset, or after it, when the driver counts no
unused credit, and is dropped as uncharged. A frame whose SOF the
receiver decodes before or during a hold of the FIFO's write side, and
whose first entry the hold keeps out, belongs to the reset. The receiver
discards it through its end, even where that entry would complete after
the hold, spends no credit on it and counts it with the frame starts
written, so that the dispatcher counts it with the frames lost in the
FIFO (specification, section Errors and drops). A frame with entries
already written is cut at the hold, and the rest of it is discarded
without a closing entry. After the reset the driver sends no pulse until
it sees a conclusive IDLE_EMPTY.

The driver sends no pulse while ``ing_fc`` is held for a pause or
withdraw, and after a withdraw sends none until the conclusive
IDLE_EMPTY. Grants made meanwhile wait in the grant count and stay
outstanding.

While the egress crossings are held for an egress reset, the dispatcher
reads every frame that reaches it from the ingress FIFO and drops it
whole under ``DROP_FLUSH``, so that no frame waits in
the engine through the reset. The receiver marks the first entry of a
frame whose SOF it decodes while the egress crossings are held or the
egress domain is in reset with a flush cause and no end, and the
dispatcher drops that frame in the same way whenever the entry arrives.
