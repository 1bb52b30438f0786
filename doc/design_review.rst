Design review
=============

The architecture was reviewed twice before RTL work began, each time by
working concrete cases through it step by step and recomputing its
budgets. Every finding changed the design, and the table keeps the
failing case, its severity, the fix the design now has and the test or
run that must cover it. A third group holds faults found while the
figures of the specification were derived. A row stays open until its
test or run exists and passes. Test names are scenarios of the top-level
testbench. Every status is that of ``make release`` at commit 720e1fc,
with every top-level scenario run on testbench seeds 1, 2 and 3, unless
the row says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 1.1
     - The latency limit left queued packets out. In the overlay variant
       at depth 6 (H = 444 bytes) with back-to-back 64-byte packets,
       ingress brings a frame every 80 ns and egress needs 427 ns for
       each, so the fifth packet of a burst waits 2.09 µs and the eighth
       3.13 µs. In the label variant at depth 6, 64-byte packets queue
       for 12.8 µs in the lane FIFOs before ingress flow control rises.
     - high
     - Ingress flow control from a count of owed egress words, with both
       stop distances fixed and the MAC ASIC's flow control as the only
       excluded time (specification, D8 to D14).
     - ``burst`` in both variants at the largest headers, with the
       latency of every packet measured at the ports and the egress and
       ingress use of each mix
     - passes for latency in both variants (worst 1,357.5 ns); egress capacity met in the label variant only, see 5.5
   * - 1.2
     - No packet length before EOF. The outer IPv4 total length and
       checksum go out in the first egress beats, but S was known only at
       EOF. A 9,216-byte packet fills an 8 KB lane payload FIFO before
       its EOF, so the merger waits for ever, and packets above 1,585
       bytes miss 2 µs.
     - high
     - The descriptor carries S (14 bits). A frame whose EOF disagrees
       with S is ended with ABORT and counted under ``DROP_MISMATCH``.
     - ``sizes`` (9,216-byte packets behind and ahead of small ones),
       ``errors`` (EOF both early and late)
     - passes
   * - 1.3
     - A reset of one domain left its crossings out of step. A core
       reset cleared a lane FIFO write pointer while egress kept its read
       pointer, so 27 stale beats went out inside an open frame and the
       next packet was spliced on with a good CRC. A toggle pair reset on
       one side only replayed or lost a table commit.
     - high
     - Each crossing is reset as a unit, the writer shows full and the
       reader empty until both sides are out of reset, toggle pairs reset
       together, a core reset flushes like a link loss, and table and
       counter commands answer not ready while their domain is in reset.
     - ``reset_core``, ``reset_egress``, ``reset_ingress``,
       ``reset_sram``, ``reset_qspi``, each alone in mid-traffic with an
       access in the first cycle after the reset ends
     - passes in every reset scenario, counter updates lost to an SRAM reset counted under ``COUNTER_LOST``
   * - 1.4
     - A flush left order entries for flushed packets. With egress
       stopped, lane 0 holds A and C, lane 1 holds B and D, and the order
       FIFO holds B:1, C:0, D:1. The link is lost and the lanes flush.
       E and F are then dispatched and leave as F, E, and every later
       pair stays swapped.
     - high
     - A flush is a fence. The dispatcher writes FLUSH into the order
       FIFO, each lane writes a flush marker, and the merger aborts the
       open frame and discards each lane's output through its marker.
     - ``flush_stopped`` (link loss with egress stopped and both lanes
       loaded, then one tunnel checked for order), Murphi model of
       dispatch and merge with flush
     - passes
   * - 1.5
     - Retraining could deadlock between HOLD and training. The frame
       pair slips inside a 9,000-byte frame, the receiver asserts flow
       control, the sender answers with HOLD, and a receiver that trains
       only on IDLE never locks.
     - high
     - IDLE and HOLD both carry the training nibble. The receiver aligns
       on either and discards words until the next SOF.
     - ``retrain`` (framing slip inside a long frame, retrain time under
       100 µs against D19)
     - passes
   * - 1.6
     - A table write could race a read or the scrubber. A host commit to
       the row read in the same cycle returns undefined PDPW16KD data, or
       a mix of old and new words that each pass ECC. The scrubber could
       write back a corrected old entry after a host commit to the row.
     - high
     - One write sequencer writes whole entries and holds a write while
       a read address register holds the same row. The scrubber's
       write-back is dropped if a commit hit the row since its read.
     - ``rewrite`` (host rewrites of walked rows at full rate and a
       scrubber correction racing a commit, with every header checked
       against the old or the new entry)
     - passes for host rewrites and for the scrubber race (``scrub_race``) at the top level
   * - 1.7
     - The pseudowire control word length came from a prefix sum. At
       S = 1,500 the length field was 28 where RFC 4385 requires 0, so a
       far-end PE truncates the frame.
     - high
     - The length field is zero, because the control word and payload
       hold at least 64 bytes for every packet the engine accepts
       (RFC 4385 section 3).
     - ``cw`` across packet sizes, with the reference model's control
       word checked by the independent packet library
     - passes
   * - 1.8
     - The clock-loss detector aliased. A 75 MHz toggle sampled at
       25 MHz can read constant, so loss is reported while the clock runs,
       or its return is seen only every 67 µs or never. A toggle flop
       held in reset never shows the clock's return.
     - high
     - A counter on the ingress word clock that no reset clears is
       sampled at bit 3 (9.375 MHz) through two flops at 25 MHz. Eight
       reference cycles without an edge mean loss, and the detector is
       masked while the gearing restarts.
     - ``clock_loss`` (clock stopped and restarted at several ppm
       offsets, detection and retrain times measured)
     - passes
   * - 1.9
     - The middle EBR rows left no spare. The device has EBR rows 22,
       46, 70 and 82 of 52 blocks each. The table takes 96 of the 104
       blocks of the two middle rows, and the shell strips could claim
       more.
     - medium
     - The shell strips exclude the middle EBR rows, the seven-layer
       table keeps its 96 blocks, and every other RAM goes to the outer
       rows.
     - Placement report of both variants, showing the table blocks in
       the middle rows and the shell regions clear of them
     - met by the floorplan, which fixes the 96 table blocks in rows 46 and 70 and every other RAM in rows 22 and 82

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 2.1
     - A flush could leave the merger waiting for a discarded packet. The
       merger waits on lane 1 for a packet whose order entry lies ahead
       of FLUSH, but lane 1 has already flushed that packet and written
       its marker, so the packet never comes and FLUSH is never reached.
     - high
     - The merger acts on whichever comes first, FLUSH at the head of the
       order FIFO or a flush marker at the head of the lane it waits on.
       It then aborts the open frame, discards order entries through
       FLUSH and each lane's output through its marker.
     - Murphi model of dispatch and merge with flush, ``flush_marker``
       (a lane's marker reaching the merger before FLUSH)
     - passes, with frames lost on the link before the receiver left out of the testbench's drop count
   * - 2.2
     - An egress reset alone left the order FIFO and the lanes out of
       step. The reset cleared the order FIFO and lane output FIFOs while
       the lanes kept packets whose order entries were gone, so later
       packets were matched to the wrong entries and left out of order.
     - high
     - The crossings between core and egress reset as a unit, and the
       core empties both lanes and discards any partly dispatched frame
       before they leave reset.
     - ``reset_egress`` in mid-traffic with order checked afterwards,
       Murphi model of dispatch and merge with an egress reset
     - passes
   * - 2.3
     - Charging the payload in advance stopped ingress on every long
       frame. In the label variant, S = 1,600 with a 22-byte header put
       ``ceil((50 + 1,600) / 8) = 207`` words on the count at dispatch,
       above the 195-word budget, although this mix is ingress-bound and
       needs the full 7.2 Gb/s.
     - high
     - The header is charged at dispatch, the payload as it arrives, and
       the frame is trued up at its end (specification, D12).
     - ``burst`` in the label variant with S = 1,600 and a 22-byte
       header, showing ingress at full rate and no flow control from the
       count
     - passes, ingress 100 % with no word stopped
   * - 2.4
     - Crossing resets were asserted asynchronously into running
       domains. The OR of both resets reset the running side at any point
       of its clock, for example the egress side of a lane FIFO in the
       middle of a merger read, leaving partial state and a frame cut
       without ABORT.
     - high
     - Each side is reset by its own reset or by the other side's reset
       through a two-flop synchronizer in its own domain, on assertion
       and release.
     - ``reset_*`` with drifting clocks, and the list of crossings in the
       routed design showing every crossing reset synchronized
     - passes in simulation and in the crossing proofs of ``make formal``
   * - 2.5
     - A descriptor bit error sent a packet into another tunnel with a
       valid CRC. With the CRC over the packet alone, a flipped bit of the
       head walks another chain, and the engine sends a well-formed frame
       with a fresh FCS into the wrong tunnel.
     - high
     - The link CRC covers the descriptor. A frame that fails it is ended
       with ABORT on egress and updates no counter set.
     - ``errors_descriptor``, with bits of the head, length, counter
       and other fields flipped behind the CRC, checking ABORT on egress
       and unchanged counters
     - passes in both variants
   * - 2.6
     - The owed-word count left out the frame already on egress. After
       the MAC ASIC releases flow control in the middle of a 9,216-byte
       frame (about 580 of its words unsent), ingress is admitted up to
       the full budget behind it, and the next packet waits about
       0.7 + (580 + 195) / 150 = 5.9 µs.
     - high
     - Words are credited only as they are sent, dropped or flushed, so
       the frame on egress stays counted until its last word leaves.
     - ``burst`` with ``eg_fc`` held in the middle of a 9,216-byte frame
       and released, with the latency of the following packets measured
     - passes

Found while deriving the specification
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 3.1
     - An unloaded budget of 0.7 µs leaves the overlay variant at depth
       7 no assert point. Three 73-word frames can enter the stop window,
       and 195 - 16 - 3 x (73 - 12) is below zero.
     - high
     - The unloaded budget is 0.6 µs, against an estimate of 0.55 µs at
       depth 7, which gives A = 10 (specification, D7 and D10).
     - ``burst`` measuring unloaded latency at ``MAX_DEPTH`` 7 below
       0.6 µs in both variants
     - superseded by the measured T_u of D7; the unloaded latency measures 612.3 to 703.8 ns on seeds 1 to 3 in the four builds, each within its T_u
   * - 3.2
     - In the overlay variant the owed-word admission cannot keep egress
       at capacity within 2 µs. Back-to-back 64-byte packets at
       H = 444 bytes reach about 74 percent of egress, and long frames
       lose about 136 word times each (S = 1,600 at about 66 percent of
       ingress) at depth 6. Depth 7 is worse.
     - high
     - No fix within the present rule. The assumed 24-word stop distance
       times the worst expansion takes most of the latency budget, and
       the external 2 µs limit is kept. A shorter stop distance, or a
       largest header set from the loaded table, would raise the assert
       point (specification, D13).
     - ``burst`` overlay mixes measuring egress and ingress use, with the
       shortfall recorded as a known limit
     - superseded by credit admission (group 5); ingress at 100 % for S = 1,600 and 9,216, overlay egress at 93.67 % with 64-byte packets, see 5.5
   * - 3.3
     - A frame that the sender stops in mid-frame strands up to 4 owed
       words that egress cannot send until more of it arrives. With a
       release point of 4 or less, the count never falls below it and
       both links wait for ever.
     - high
     - The release point is above 4 in every build, 6 at the least
       (specification, D11).
     - ``burst`` in the overlay variant at depth 7 with the sender
       stopping inside frames
     - superseded by credit admission, which has no release point; ``burst`` at depth 7 passes for latency in both variants

Found by the protocol models and the testbenches
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 4.1
     - Two link losses while lane 1's output is stalled, with one flush
       pending flag, leave lane 1 with a marker too many, and that marker
       later starts a flush that discards a new packet.
     - high
     - Every fence writes exactly one FLUSH entry and one marker per
       lane. No frame is dispatched until the whole fence is written, and
       a loss before then joins it (data formats document, section Flush
       and resets).
     - Murphi dispatch model, wrong variants 5, 7 and 8; lane unit
       testbench, repeated link loss
     - passes
   * - 4.2
     - After a core reset the merger still holds the open frame, and the
       first beat of a new frame arrives inside it.
     - high
     - A crossing reset returns the merger to idle and ends the open frame
       with ABORT.
     - Murphi dispatch model, wrong variant 2; ``reset_core``
     - passes
   * - 4.3
     - A FLUSH entry left unwritten when the crossings go into reset is
       written after release and discards the first new packet.
     - high
     - A crossing reset cancels every FLUSH entry and marker not yet
       written.
     - Murphi dispatch model, wrong variant 3; ``reset_egress``
     - passes
   * - 4.4
     - A walk slot restarts only every 4(d + 2) cycles, so at depth 6 a
       lane takes 16 cycles a packet where the label variant's egress rate
       needs 15.6.
     - high
     - Each label walk slot has two assembler buffers used in turn, which
       gives 14 cycles at depth 6 and 16 at depth 7.
     - walk rate testbench (``tb/unit/walk``)
     - passes
   * - 4.5
     - A soft reset of the egress domain cut an open frame with IDLE.
     - medium
     - The reset is delayed by eight reference cycles, and the open frame
       is closed with ABORT at the pins first.
     - ``reset_egress``, egress grammar check
     - passes
   * - 4.6
     - Frames inside the engine at a core or egress reset, and packets
       discarded at a fence, were not counted under ``DROP_FLUSH``.
     - medium
     - The dispatcher counts the frames dispatched and not yet ended, from
       frames sent at the pins and discarded at fences.
     - ``ci``, ``reset_core``, ``reset_egress``
     - passes
   * - 4.7
     - Every frame ended with ABORT left one owed word uncredited, and
       after about 28 of them the overlay variant held ingress flow
       control for good.
     - high
     - The transmitter credits the ABORT word.
     - ``errors_descriptor`` in the overlay variant
     - passes
   * - 4.8
     - A domain reset asserted again in the tail of the previous reset
       handshake was served only after the other side had resumed, so a
       FIFO word written while neither side was in reset could be cleared
       by the late request.
     - high
     - Each side sends its pending flag to the other side through one flop
       into the hold, which holds the running side within three of its
       edges until the handshake is done.
     - ``make formal`` without the rearm rule, and the lib unit
       testbench's reset asserted again in its tail
     - passes
   * - 4.9
     - A one-bit slip reads a HOLD after DATA as a valid one-byte EOF, so
       a frame cut by loss of lock ended short and counted under
       ``DROP_MISMATCH`` or ``DROP_FLUSH`` depending on where the slip
       fell.
     - low
     - A frame that ends with a CRC or length error counts under
       ``DROP_FLUSH`` when lock is lost on either of the next two words
       (specification, Links).
     - ``retrain`` and ``clock_loss``, the link unit testbench's slip trials
     - passes
   * - 4.10
     - T_u was taken from testbench seed 1 alone. Seeds 2 and 3 place the
       clocks differently against the walk slots and the two FIFO
       crossings and measured up to 26.6 ns more, above T_u in all four
       builds, which voided the admission limits derived from it.
     - high
     - T_u is the seed 1 figure plus the whole phase spread of 51.1 ns
       (three core cycles of walk slot, one core cycle and one egress
       word at the crossings), and L follows (specification, D7 and D10).
     - ``stages`` and ``burst`` at depth 6 and 7 on seeds 1 to 3
     - passes for latency; overlay capacity now below its target, see 5.5
   * - 4.11
     - Clearing each unread table bank through its block RAM output reset
       and merging the banks with XOR removed the bank select registers
       from the syndrome paths, but left the overlay variant unroutable
       at full size.
     - medium
     - Not taken. Each half word gets its own copy of the bank selects
       instead.
     - place and route of both variants, ``runs/pnr-integration.md``
     - change left out

Review of the credit admission
------------------------------

The first full-size runs showed that a level flow control could not hold
the overlay variant's egress at capacity within 2 µs, so ingress
admission was changed to frame-start credits. The plan for the change
was reviewed by working cases through it (rows 5.1 to 5.5), and the
specification written from it was reviewed again the same way before
any RTL (rows 5.6 to 5.12). Status is that of the runs named in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 5.1
     - The credit count drifts. A lost pulse leaves a 57-word overlay
       charge that is never sent, and after three no credit can be
       granted while the link stays in lock. An extra pulse lets an
       uncharged frame in, and after two the frame behind waits 2.38 µs.
       A withdraw freed on release lets a frame started on an old credit
       arrive uncharged.
     - high
     - The sender reports with IDLE and IDLE_EMPTY whether it holds a
       credit. Unused credits are written off at a conclusive IDLE_EMPTY,
       a SOF that finds no unused credit is dropped and counted, and a
       withdraw is freed only at its acknowledging IDLE_EMPTY (data
       formats document, section Flush and resets).
     - ``credit_lost``, ``credit_invented`` and ``credit_withdraw`` in
       both variants, with every frame's latency and the recovered count
     - passes in both variants (CREDITS_LOST equal to the pulses lost, UNCHARGED_FRAMES within the credits invented)
   * - 5.2
     - Credits cannot stop a frame under way. The MAC ASIC holds egress
       while a 9,224-byte overlay frame arrives with three credits
       outstanding, so 36.9 KB must be absorbed.
     - high
     - A pause on the same pair stops the sender inside its frame within
       its stop distance, from the ingress FIFO threshold and from
       ``eg_fc`` (specification, D10 and D15).
     - ``stall_long`` in both variants, 9,216-byte frames with every
       credit outstanding, nothing lost
     - passes in both variants, three 20 µs holds, nothing lost
   * - 5.3
     - An egress reset alone desynchronizes order. P1 on lane 0 half
       sent, P2 on lane 1, P3 on lane 0; the reset empties the crossings
       and the order entries, P1's tail later goes out as a frame of its
       own, and the discarded words stay owed.
     - high
     - An egress reset is a flush. The dispatcher holds, the lanes
       discard to a packet boundary and write markers, the crossings
       reopen behind FLUSH and the discarded words leave the count.
     - ``reset_egress_loaded`` in both variants, one tunnel checked for
       order and the owed count back at zero
     - passes in both variants, owed count back at the charges of the idle credits
   * - 5.4
     - The shell cannot be fixed identically. The credit charge and the
       admission limit folded into shell logic give different cell names
       in the two variants.
     - medium
     - The shell takes no variant figure. It is synthesized once, alone,
       and the same netlist goes into both variants.
     - ``cmp`` of the two variants' shell netlists in ``flow/synth.sh``
       output, and the placement of both variants
     - shell netlists identical and checked by ``make synth``; every held shell cell in its region in all eight runs (``runs/release-1.0.md``), the register file, the host bridge and 73 cells named after other logic left free
   * - 5.5
     - More credits cannot buy egress use. Overlay at depth 7 with
       64-byte packets idles egress unless the credit path and the
       sender's reaction stay under 0.36 µs.
     - medium
     - The sender's largest reaction is an assumed figure (24 words),
       derived with the credit path (specification, D11). Depth 7 in the
       overlay variant stays short of capacity until the unloaded latency
       falls.
     - ``burst`` at depths 6 and 7 with the sender at its assumed
       reaction, egress use and every frame's latency
     - label passes at both depths (99.88 %); overlay depth 6 open at 93.64 % against 99 % and depth 7 at 82.63 %, both short as D11 now says
   * - 5.6
     - Credits granted before an ``eg_fc`` hold stay valid. A 9,216-byte
       overlay frame held by ``eg_fc`` for 4 µs fits the lane FIFOs, so
       no pause rises, and the frame's backlog delays the next 64-byte
       frames by 2.25 to 7.8 µs after ``eg_fc`` falls, when no time is
       excluded.
     - high
     - The deficit of payload that met ``eg_fc`` withdraws the credits
       out once it reaches its limit (specification, D10, egress flow
       control). ``eg_fc`` asserted the pause until row 7.29.
     - ``burst_stall`` with every frame's latency checked
     - passes in both variants
   * - 5.7
     - Frames that reach the ingress FIFO on old credits during an
       egress reset wait out the reset, about 3.5 µs for a 3 µs reset.
     - medium
     - The dispatcher drops every frame it reads while the egress
       crossings are held for an egress reset (``DROP_FLUSH``).
     - ``reset_egress`` with a reset longer than 1.4 µs and every frame's
       latency checked
     - ``reset_egress`` passes in both variants
   * - 5.8
     - No low gap was required before a credit or between two runs, so a
       pulse right after a pause reads as part of it, and two pauses one
       word apart read as a withdraw that was never sent.
     - medium
     - ``ing_fc`` is low for at least 2 words before every credit and
       between runs, and a pause waits for a pulse in progress (data
       formats document, Ingress flow control). The ingress FIFO room is
       recomputed for the 4-word wait (D15).
     - ``ing_fc`` pin monitor in every scenario
     - passes in all 153 scenario runs
   * - 5.9
     - The 16 unread ingress words of the admission limit were not a
       checked requirement, and an earlier depth 7 label run held 48
       ingress FIFO entries.
     - medium
     - The level of at most 8 entries at any SOF outside flushes,
       resets and ``eg_fc`` is a requirement (D10) and a testbench flag.
     - ingress FIFO level flag in every scenario, ``burst`` at depth 7
     - passes in all 153 scenario runs, ``burst`` at depth 7 included
   * - 5.10
     - HOLD (0x4) and IDLE_EMPTY (0x6) differ in one bit, so an error
       inside a paused frame could write off credits the sender holds.
     - low
     - IDLE or IDLE_EMPTY inside a frame is a framing error, and only an
       IDLE_EMPTY outside a frame is conclusive.
     - receiver unit testbench
     - link unit testbench corrupts HOLD into IDLE_EMPTY and IDLE, passes
   * - 5.11
     - The admission limit's argument said payload of frames ahead adds
       to the words ahead of a frame only inside its own pipeline time,
       which a worked case of three overlay frames contradicts (180 words
       ahead against 149).
     - low
     - The argument now takes the frame's own charge as the slack for
       that payload and says it is argued, not proven (D10).
     - latency of every frame in every scenario and rate run
     - every frame of all 153 runs under 2 µs (worst 1,357.5 ns); the step is model-checked at a scaled size and argued at full size
   * - 5.12
     - Stale figures: the latency bound left out 12 words (exactly
       2.00 µs), the D8 example used the old T_u, the depth 7 shortfall
       was halved wrongly, and the credit loop and the sent-word crossing
       were missing.
     - low
     - Corrected, with 3 words of margin in the limit (D8, D10, D11).
     - figures of D8 to D13
     - fixed in the specification
   * - 5.13
     - Found by the testbench: a grant judged on a room flag that did not
       yet include the previous grant's charge let the overlay variant
       hold 4 credits of 57 words against a limit of 191 at idle.
     - high
     - Grants are at least 5 core cycles apart, so each room flag sees
       the charge before it (specification, D11).
     - idle credit check in every scenario
     - passes in all 153 scenario runs

Resets meeting traffic and the header limit
-------------------------------------------

Probes of the RTL that placed resets against frame arrivals found rows
6.1 to 6.8, and the header limit that mends row 6.6 was then reviewed by
working cases through the specification and the RTL (rows 6.9 to 6.13).
Each scenario named here failed on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 6.1
     - A core reset whose write ends about 50 ns before a frame's SOF
       reaches the pins. When the ingress FIFO's write side is released,
       the FIFO takes the receiver's held entry on each of the two cycles
       before the receiver sees ready, and the frame leaves three times
       with ABORT, 2.8 µs after its SOF, leaving the sender 5 credits.
     - high
     - The FIFO is written only on a transfer that the receiver sees.
     - ``reset_core_sweep``
     - passes in both variants on seeds 1 to 3 at 942e68b
   * - 6.2
     - A frame whose SOF the receiver decodes before or during a hold of
       the ingress FIFO's write side is carried across the reset and
       dispatched on a later credit, or refused whole and counted
       nowhere (three frames lost, two counted).
     - high
     - The receiver discards such a frame through its end and counts it
       with the frames lost in the FIFO, and writes a flush entry for a
       frame refused whole (specification, Errors and drops).
     - ``reset_core_sweep``, ``reset_core_third``
     - both pass in both variants on seeds 1 to 3 at 942e68b
   * - 6.3
     - The words-sent count crossed without a valid bit, so after a core
       reset its jump from zero was taken as words sent, and the idle
       overlay engine granted a fourth credit.
     - high
     - The count crosses with a constant valid bit, and the first sample
       after the crossing reopens is a new start.
     - ``reset_core_idle``
     - passes in both variants on seeds 1 to 3; the label variant cannot show the fault (8 credits at any charge)
   * - 6.4
     - A frame whose EOF the transmitter had taken before a core reset
       still leaves whole after it, but was counted as flushed, and the
       waiting count then wrapped, so the next core reset counted up to
       65,535 flushes.
     - high
     - Frames that a crossing reset cuts are counted as flushed only
       once egress is found quiet, after any such frame has been sent.
     - ``reset_core_stalled``
     - passes in both variants on seeds 1 to 3 at 942e68b
   * - 6.5
     - A frame that the sender pauses right after its SOF on the
       egress-reset withdraw completes its first entry after the egress
       crossings reopen, and is sent whole 2.1 to 2.5 µs after its SOF.
     - high
     - The receiver marks a frame whose SOF arrives during the egress
       hold, and the dispatcher drops it under ``DROP_FLUSH``.
     - ``reset_egress_paused``
     - passes in both variants on seeds 1 to 3 at 942e68b
   * - 6.6
     - Every overlay credit was charged at H_max = 444 bytes, so with
       one 38-byte layer the idle engine held 3 credits and carried
       4.3 Mpps, 37 % of egress, at S = 64.
     - high
     - Credits are charged at the host's ``HEADER_LIMIT``, the largest
       header of the loaded table, which takes effect when the engine is
       found empty (specification, D9 and D13).
     - ``burst_header_small``, ``header_limit``, ``make rates`` header runs
     - pass in both variants (rates on seed 1, scenarios on seeds 1 to 3); the overlay variant at H = 444 stays at 93.67 % (README known issue 2)
   * - 6.7
     - The crossing reset's request was set through a LUT
       (``rst && !tail``), which can pass a pulse on the edge that ends a
       handshake. The reset synchronizers of the core, SRAM and egress
       domains and the QSPI transfer logic were also reset through
       gates.
     - medium
     - Every asynchronous set and reset is driven by a flop, a constant
       or a pin, and ``make resets`` checks both netlists for it in CI.
     - ``make resets``, ``make formal``
     - ``make resets`` passes both netlists in CI, ``make formal`` 41 runs decided
   * - 6.8
     - Lint waivers named signals they did not cover, with reasons that
       were false (an unbuilt SRAM controller, receiver events counted
       through frames).
     - low
     - Each waiver names its signals and gives a true reason.
     - ``make lint``
     - clean
   * - 6.9
     - A core reset during which the host writes a higher limit left the
       old lower limit in effect while ``HEADER_LIMIT`` read the new one,
       so larger chains could be linked with too small a charge (3.06 µs
       for the eighth of eight frames at H = 444).
     - high
     - The register file sends the written value again after every core reset, and reads a limit as in effect only from a settled level that the core returns.
     - ``header_limit_change``
     - passes in both variants on seeds 1 to 3 at 942e68b
   * - 6.10
     - A limit written under sustained traffic never took effect,
       because grants went on and the engine was never found empty.
     - high
     - While a limit is pending no credit is granted and ``ing_fc`` withdraws every credit, so the engine drains and no credit granted at the old charge is still held after a raise.
     - ``header_limit_change``
     - superseded by rows 7.1 and 7.3
   * - 6.11
     - A value superseded before it took effect still took effect.
     - medium
     - The core always works towards the last value written, and a replaced value never takes effect.
     - ``header_limit_change``
     - superseded by row 7.3: a value is priced within five core cycles, so only a value replaced within them never takes effect
   * - 6.12
     - A pulse pattern on ``eg_fc`` with every low phase under 32 words
       keeps the engine from being found empty, so a count left above
       L - Q after a flush holds every grant back.
     - low
     - The count and its found-empty reset are gone (row 7.3).
     - ``header_limit_reset_fc``
     - superseded by row 7.2
   * - 6.13
     - The D8 example still used the old overlay T_u.
     - low
     - Worked at T_u = 103 words (1.38 µs).
     - figures of D8
     - fixed in the specification

Admission horizon
-----------------

Scenarios written from the failing cases found rows 7.1 to 7.4, and
each failed on the RTL before its fix. The admission that mends them
was then reviewed by working cases through the specification alone
(rows 7.5 to 7.9), and rows 7.10 to 7.12 came from the runs of the new
RTL. Rows 7.13 to 7.15 came from the header length cache and its tests.
Rows 7.16 to 7.20 came from a review of the split admission check, the
14-word start and the depth cut, working cases through the
specification and the testbench. Rows 7.21 to 7.24 came from scenarios
written from failing cases of the split check and of the withdraw on a
frame word during ``eg_fc``, and each scenario failed on the RTL before
its fix. Rows 7.25 and 7.26 came from working the fixes through. Rows
7.27 to 7.31 came from scenarios written from failing cases of frame
ends, ``eg_fc`` trains and holds and the lane split, and each scenario
failed on the RTL before its fix. Rows 7.32 and 7.33 came from tracing
runs of those fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 7.1
     - A raise of ``HEADER_LIMIT`` under back-to-back 64-byte frames
       withdrew every credit until the engine was found empty, while the
       sender held its open frame for the withdraw, so the engine was
       never found empty. ``HEADER_LIMIT`` still read pending 100 µs
       after the write and no frame moved again.
     - high
     - A limit is priced within five core cycles. A raise recalls the
       credits granted at the lower limit with a withdraw of 16 core
       cycles, which the credit driver stretches to its full length,
       repeated every 255 core cycles while such credits are
       outstanding, and is in effect once none is left.
     - ``header_limit_raise``
     - passes in both variants on seeds 1 to 3 at f4fb2c2
   * - 7.2
     - After a core reset under an ``eg_fc`` pattern of 20 words high
       and 20 low, the resent limit waited for the engine to be found
       empty, which needs ``eg_fc`` low for 32 words, so no frame was
       admitted in 150 µs.
     - high
     - The limit no longer waits for the engine to empty, and egress
       quiet no longer needs ``eg_fc`` low, only nothing offered, open or
       sent.
     - ``header_limit_reset_fc``
     - passes in both variants on seeds 1 to 3 at f4fb2c2
   * - 7.3
     - With a 38-byte chain and a 228-byte chain linked and
       ``HEADER_LIMIT`` at 228, 64-byte frames on the 38-byte chain kept
       egress busy 79.20 % of word times (9.14 Mpps against 11.54),
       because every credit and every frame in the engine was charged at
       the limit against a bound that counted T_u again for every word
       owed.
     - medium
     - The admission horizon (specification, D8 to D10) bounds the busy
       time of egress from the frames' own starts, so words owed by
       frames that arrived long ago no longer count T_u again, which
       gave 90.42 %. The rest was lost because each frame stayed charged
       at the limit until the header assembler reported its walk length,
       about 15 core cycles after dispatch. A header length cache per
       chain head now charges the frame at its own header from three
       core cycles after dispatch, before the charge reaches the horizon
       (D9). At H_lim = H_max the credits outstanding, priced at the
       limit, still fall short of the credit loop (D11).
     - ``rate_table_mixed``, ``rate_table_many``, ``rate_table_max``
     - improved, not met: at 0feab46 ``rate_table_mixed`` 99.80 % and
       ``rate_table_many`` 99.71 %, ``rate_table_max`` 71.08 % (README,
       known issue 2)
   * - 7.4
     - A core reset that began as a lane wrote a counter update raised
       ``COUNTER_LOST`` by 257 where one update was lost, because the
       SRAM side took the written count before it was final and the loss
       count chased the dip round 256. A second update, registered in
       the shell as the reset began, was cleared and never counted.
     - medium
     - The written count is taken only once a second core register shows
       the hold, the loss count follows only a total less than 128
       ahead of it, and the shell's register passes an update that meets
       a reset on to the counter shell, which counts it as refused.
     - ``reset_core_updates``, the counter unit bench
     - passes in both variants on seeds 1 to 3 at f4fb2c2 except label seed 3, where no reset met a write and the coverage check fails (README, known issue 9); the unit bench passes
   * - 7.5
     - Payload that had reached the pins was counted neither in the
       waiting entries nor in the horizon: the receiver and the count's
       crossing, and entries read but not yet charged, about 25 to 30
       words against the 12 allowed.
     - high
     - An entry leaves the waiting count 12 core cycles after it is read,
       when its payload has reached the horizon, and the budget allows
       22 words for the receiver, the crossing, the check and the repack
       buffer (B = 275).
     - latency of every frame in every scenario
     - every frame of the release at f4fb2c2 within 2 µs less ``eg_fc`` time, worst 1,708.5 ns
   * - 7.6
     - The credit loop of D11 left out the time a frame stays charged at
       the limit before its walk is reported, so the figures at a limit
       far above the frames' headers were too high.
     - medium
     - D11 gives the condition and says that the horizon is higher at
       such limits; the rate runs give the figures.
     - ``rate_table_max``, ``rate_table_mixed``
     - open (README, known issue 2)
   * - 7.7
     - A train of ``eg_fc`` holds of 28 words with 3-word gaps never
       becomes a withdraw, so a sender holding credits goes on sending a
       9,216-byte frame while egress drains 3 words in 31. The backlog
       grows by 1.5 words a period, and a frame sent on a credit held
       from before can wait 2.23 µs after the train ends. The former
       count had the same gap.
     - high
     - A frame word that reaches the pins while ``eg_fc`` is high
       withdraws every credit whenever the sender may hold one, and the
       grants not yet sent as pulses are written off (D10, Egress flow
       control). Modelled in the credit ledger model first.
     - ``eg_fc_train`` (both variants, the label variant at depth 7),
       credit driver bench, ``make model``
     - fixed; ``eg_fc_train`` failed before (B at 6.2 µs with a sender
       that restarts in 2 words) and passes on seeds 1 to 3. The
       withdraw on every such frame word gave way to the deficit of row
       7.22, with which ``eg_fc_train`` passes on seeds 1 to 3 at 4c51312
   * - 7.8
     - Text: the 12 words were called ingress words, the floor's time
       was not said to stand still with the horizon, and a limit written
       during a core reset was said to be lower than H_max where it can
       equal it.
     - low
     - Corrected.
     - specification D9 and D10, Engine interface
     - fixed
   * - 7.9
     - Invented credits let the sender start frames sooner than the
       credits the engine counts. With a tight bound the frame before the
       one dropped as uncharged took 2,044.9 ns (overlay
       ``credit_invented``, seed 1).
     - medium
     - None. The bound holds only while the sender holds no credit that
       the engine does not count, and D10 says so.
     - ``credit_invented``
     - open (README, known issue 3); at f4fb2c2 the run passes on seeds 1 to 3
   * - 7.10
     - The ingress FIFO level check (more than 8 entries at a SOF) failed
       in label ``burst`` at depth 7 (17 entries), because the horizon
       admits more frames than the walks of depth 7 take in a burst.
     - medium
     - The waiting entries are charged, the check counts the entries
       not yet charged, and the dispatcher no longer waits on a lane
       whose descriptor register is full while the other is free.
     - ``burst`` at depth 7
     - passes in both variants on seeds 1 to 3 at f4fb2c2
   * - 7.11
     - A mistaken lower limit, corrected while ``eg_fc`` was held, was
       priced at once, its grants waited in the credit driver and reached
       the sender after the recall's withdraw, and frames on the largest
       chains then took 3.07 µs.
     - high
     - The recall repeats every 255 core cycles until no credit granted
       at the lower limit is left, and the limit is in effect only then.
     - ``header_limit_change``
     - passes in both variants on seeds 1 to 3 at f4fb2c2
   * - 7.12
     - The horizon's first pipeline put an adder and three compares in
       its own loop, 73.6 MHz alone against 120.
     - medium
     - The floor and the step are worked out in eight registered stages,
       so the loop is one add and one compare side by side.
     - ``make ooc`` (dispatcher alone, 121.91 and 125.49 MHz on seeds 1
       and 2)
     - met
   * - 7.13
     - A table write under traffic can lengthen the chain of a frame
       already charged from the length cache before its walk reads it,
       and a walk that straddles the write can fill the cache with a
       header of neither table.
     - high
     - Lookups stop when a write is asked for, the write waits until
       every frame charged from the cache has reported its walk, done
       takes the fill right from every walk in flight, and the cache is
       swept before it comes on again. Modelled in Murphi before the
       RTL (Protocol models, Header length cache).
     - ``make model`` (length_cache), ``table_write_traffic``, lane unit
       bench
     - passes in both variants on seeds 1 to 3 at 0feab46, model
       and lane unit bench pass
   * - 7.14
     - A table write waits for the walks of the frames charged from the
       cache. While the MAC ASIC holds ``eg_fc`` with the lanes full,
       ``TABLE_COMMIT`` reads busy until egress moves again, and every
       write starts a sweep of 5.7 µs in which frames are charged at the
       limit, so a host that writes the table often keeps the rate of
       small headers near that of the limit.
     - low
     - None. The specification (D9) states both.
     - ``table_write_traffic`` (longest wait reported)
     - open (README, known issue 2)
   * - 7.15
     - The merger counted a frame as open from its start. A start
       offered while egress was stopped that met a crossing hold before
       its SOF left was closed with ABORT outside any frame.
     - medium
     - The frame is open once the transmitter takes its SOF.
     - lane unit bench, reset scenario, label seed 2
     - the lane unit bench passes 20 of 20 on seeds 1 to 3 in both
       variants at 20ee656
   * - 7.16
     - ``eg_fc`` held for one word in every five, each hold falling
       between two core clock edges, is never seen by the core's
       two-flop synchronizer, so the horizon falls while egress stands
       still. With 64-byte frames on the largest chain 262 of 400 frames
       exceeded 2 µs less ``eg_fc`` time (worst 7,968 ns), the same at
       d11e06f.
     - high
     - The transmitter counts the word times it stops on ``eg_fc``, the
       count crosses into the core as a gray count, and the horizon
       stands still a core cycle for every five thirds of a word owed
       (D9).
     - ``eg_fc_short`` (one-word holds between core edges, one in 30
       words, at the admission bound)
     - closed: overlay 344 to 363 of 400 frames over before, none after
       (worst 1,693.3 ns) on seeds 1 to 3, at 19ef15b
   * - 7.17
     - D7 asked for a one-layer frame's unloaded latency within
       T_u - 20 x (MAX_DEPTH - 1) / 3 words, which no check measured,
       though the depth cut rests on it.
     - medium
     - ``stages`` times a one-layer frame alone and again once cached.
     - ``stages``, ``stages@7``, both variants
     - passes on seeds 1 to 3, least margin 17.9 ns (overlay, depth 6)
   * - 7.18
     - D9 said the raise is lowered by the four cycles it takes to reach
       the horizon, where it takes eight and four are taken off.
     - low
     - D9 says four of the eight.
     - none, text
     - fixed
   * - 7.19
     - The data formats document's Ingress admission still gave the
       single check, and D11 the smallest label header as 22 bytes where
       Header sizes gives 18.
     - low
     - Both restated.
     - none, text
     - fixed
   * - 7.20
     - The README's known issues still gave three credits at the
       largest header, the lone-report rule and the 11-word start.
     - low
     - Brought to the release run.
     - none, text
     - fixed
   * - 7.21
     - A dispatched frame left the credit price a core cycle before its
       raise reached the room check, so for one cycle neither check
       counted it. From an idle engine at H_max the fifth credit was
       granted, and with 64-byte frames on the 444-byte chain the fifth
       frame took 2,010.2 to 2,012.1 ns (16-word sender), and the fifth
       of every burst 2,057.0 to 2,058.8 ns (SOF right after each pulse).
     - high
     - A frame stays priced up to its seventh cycle, and both checks are
       formed from the price sums in the cycle of each change, so each
       check counts the frame at every grant decision (D10).
     - ``credit_largest`` and ``credit_largest_fast`` at clock cases 1 to
       4 (overlay)
     - closed: failed at 4b96be7, passes on seeds 1 to 3 at 4c51312 (worst 1,710.9 ns)
   * - 7.22
     - A train of 28-word ``eg_fc`` holds with 3-word gaps over a
       9,216-byte frame: a credit granted in a gap as the long frame
       ended let the next frame begin at once, and the long frame's last
       words and that SOF met the next hold. The frame took 2,004.5 to
       2,022.4 ns less ``eg_fc`` time (overlay), 2,003.1 to 2,023.9 ns
       (label at depth 7).
     - high
     - The shell keeps a deficit of payload that met ``eg_fc``, paid back
       by the free word times (row 7.28). While it stands at its limit no
       credit pulse goes out and the grants not yet pulsed are written
       off, and the credits out are withdrawn once (D10).
     - ``eg_fc_gap`` at pinned and drawn delays (overlay, label at depth 7)
     - closed: failed at 4b96be7, the 36 runs on seeds 1 to 3 pass at 4c51312 (B at most 692.7 ns, no credit pulse while the train lasts)
   * - 7.23
     - The withdraw on every frame word during ``eg_fc`` cost a full
       withdraw for each one-word hold: 64-byte frames on the smallest
       chain ran at 22.8 to 28.4 % of the limiting link (overlay) and
       20.0 to 25.3 % (label at depth 7) under one hold in 20 or 30 words.
     - high
     - The deficit of row 7.22. One hold in 20 words adds at most 3
       quarter words, which the next free word time pays back.
     - ``eg_fc_rate20``, ``eg_fc_rate30`` (overlay, label at depth 7)
     - closed: failed at 4b96be7, passes on seeds 1 to 3 at 4c51312 (99.98 to 100.10 % in every window)
   * - 7.24
     - With the credits outstanding priced at H_max, four credits did
       not cover the credit loop of a sender at the assumed 20 words:
       64-byte frames on a 38-byte chain beside the 444-byte chain ran at
       97.51 % of egress on three clock cases of four.
     - medium
     - The room check sees a cached charge two cycles after it, one
       sooner than before, since both checks are formed from the price
       sums (D10, D11).
     - ``table_rate_react20`` at clock cases 1 to 4 (overlay)
     - closed: failed at 4b96be7 (97.48 to 97.51 %), passes on seeds 1 to 3 at 4c51312 (99.98 %)
   * - 7.25
     - The deficit limit acts only after payload has met ``eg_fc``, and
       up to 40 ingress words more arrive before the sender stops, so a
       credit granted at the limit of a check can lose up to 34 words if
       all of them arrive while ``eg_fc`` is high.
     - medium
     - None. Room for it in the checks would cost the fourth credit at
       the overlay variant's H_max and with it the rate of row 7.24. D10
       states it.
     - none, argued
     - open (README, known issue 4)
   * - 7.26
     - The admission figures keep the cached charge of one frame in its
       fourth to seventh cycle, but a frame whose EOF comes early can be
       followed by the next frame in fewer than six cycles.
     - low
     - The cache prices no frame while another cached frame is in those
       cycles, so it stays at Q.
     - both flags against the price sum in every cycle of every scenario
     - fixed
   * - 7.27
     - A frame ended by the sender's ABORT, a framing cut or an early EOF
       in the cycle in which its cache fall steps the running sum took a
       record above the sum. A later lowering correction wrapped the
       words behind it, and the floor held the horizon up for 437 µs, so
       no credit went out (overlay, a three-entry cached chain, ABORT at
       the seventh word).
     - high
     - The end record takes the step of its cycle (D9). Every scenario
       checks the horizon and the words behind a lowered frame against
       their largest legal value in every cycle.
     - ``end_cache_fall``, ``end_early_bursts`` (both variants, the label
       variant at both depths)
     - fixed; failed at a46db59 in the overlay variant (idle credits 433.9
       to 437.3 µs late)
   * - 7.28
     - Under a train of 28-word ``eg_fc`` holds with 3-word gaps every
       word counted as met, the deficit was never paid back, and no credit
       went out while the train lasted.
     - high
     - The deficit takes four quarters off for every free word time,
       set against the ``eg_fc`` sample within 2 words, and acts at 2
       words of its count (D10).
     - ``eg_fc_train_long`` at drawn clocks and clock cases 1 to 4 (overlay,
       label at depth 7)
     - fixed; failed at a46db59 (egress idle in every free word time after
       the long frame)
   * - 7.29
     - Each one-word ``eg_fc`` hold started a pause that a sender stopping
       at once obeyed, which held the label variant at 93.3 % (one hold
       in 20) and 96.0 % (one in 30) of the ingress link.
     - high
     - ``eg_fc`` no longer pauses the sender. The ingress FIFO threshold
       pauses it when a hold fills the lanes (D10, D15).
     - ``eg_fc_stop20``, ``eg_fc_stop30`` at drawn clocks and clock cases 1 to
       4 (overlay, label at depth 7)
     - fixed; failed at a46db59 in the label variant
   * - 7.30
     - Under drawn trains of 20 to 40-word holds the engine waited, after
       each withdraw, until egress had paid the whole deficit back, and
       held about one frame at a time: 94.5 % of the free word times in
       the label variant.
     - medium
     - The deficit starts again from zero while the first check of D10
       holds, which the dispatcher sends to the shell through a two-flop
       synchronizer (D10).
     - ``eg_fc_train_drawn`` (overlay, label at depth 7)
     - fixed in the label variant; the overlay variant passed before
   * - 7.31
     - The lane split compared payload backlogs alone, so two frames
       dropped for a walk error took both walk slots of one lane and the
       next frame followed them there: egress idle 10 to 24 word times
       after its T_u (overlay).
     - medium
     - The split takes the lane with more walk slots open, from the
       prefetch engines (D5).
     - ``walk_slots`` (both variants, the label variant at both depths),
       ``rate_mix`` with the same check
     - fixed with rows 7.34 to 7.36
   * - 7.32
     - The horizon fell in word times in which egress sent HOLD inside a
       frame sent cut-through, so it stood about 23 words below what was
       left to send, and a frame granted at the budget under a train left
       at 2,012.1 ns less ``eg_fc`` time.
     - high
     - The transmitter counts those word times with its ``eg_fc`` stops,
       and the horizon stands still for them (D9).
     - ``eg_fc_gap_2550_500.clock4`` on testbench seed 2 (overlay)
     - fixed
   * - 7.33
     - The merger skipped a dropped frame's order entry only between
       frames, one word time each, so two dropped frames ahead cost egress
       two word times after the next frame was ready.
     - low
     - The merger also skips a dropped frame of one lane while the other
       lane sends.
     - ``walk_slots`` (overlay)
     - fixed
   * - 7.34
     - A walk that reached MAX_DEPTH held its walk slot for a loop cycle
       after its last read, so the four slots took a walk every 8 core
       cycles at depth 7 against 64-byte frames every 7.2. Behind two
       walks dropped at MAX_DEPTH every slot walked and frames waited past
       their T_u (label, 41 frames with idle egress at depth 7).
     - medium
     - The next walk of the slot reads its head in that loop cycle when
       the slot's second header buffer is free (D5).
     - ``walk_slots`` (label, both depths), the walk rate bench (14.00
       core cycles a packet at depth 7, 16.00 before), the chain unit
       bench
     - fixed
   * - 7.35
     - With every slot walking the split fell back to the payload
       backlog, and could queue a frame behind a walk just begun while
       the other lane's walk was at its last entry (label, 8 frames with
       idle egress at depth 7, worst 12 word times).
     - medium
     - Each prefetch engine shows the loop cycles before a new walk could
       start, and the split takes the lane with the shorter wait (D5).
     - ``walk_slots``, ``rate_mix`` (both variants)
     - fixed
   * - 7.36
     - A lane left two or three idle core cycles between packets, against
       the no-gap figure of D3, so for back-to-back small frames a lane
       was slower than egress and a frame behind another of its lane was
       ready after its T_u (label, 11 frames with idle egress at depth 7,
       up to 3 word times).
     - medium
     - The shifter takes the next packet's info in the cycle of the last
       beat, and the assembler shows the first header beat from the cycle
       after the info (data formats, Assembler to insertion shifter).
     - ``walk_slots`` (label, both depths), the header assembler and lane
       unit benches
     - fixed
