Protocol models
===============

Five Murphi models check the engine's protocols: the order-keeping
dispatch and merge, the counter read-modify-write pipeline, the credit
ledger, the former admission limit cycle by cycle, and the header length
cache against table writes. The first two and the last were modelled
before their RTL was written, and the dispatch model has since been
brought in line with the RTL. The two credit models were written
from the RTL of the dispatcher, the credit driver and the link receiver.
Each model is small enough to explore in full, at the smallest size at
which requests collide. The models are in ``model/murphi`` and
``make model`` runs them with ``rumur`` (Debian package ``rumur``). The
run is outside CI. Set ``MODEL_THREADS`` to limit the threads of the
design runs, which otherwise use every core.

Each model has a ``VARIANT`` constant. Zero is the design, and every
other value plants one known wrong rule. The run script builds each
variant in the build folder, and it passes only when the design finishes
with no error and every planted variant fails with its expected message.
A missing tool, a verifier that does not compile or a run past five
minutes is a failure.

Dispatch and merge
------------------

This is a message model of the dispatcher, the two lanes, the order FIFO
and the merger, written from their RTL. Each unit is a set of rules that
fire in any order, so every interleaving of the units with link loss and
resets is explored. A lane item or order entry that the merger does not
expect in its state is an error.

Fence
~~~~~

A link loss starts a fence. The dispatcher loads FLUSH into its order
register and asks both lanes for a marker. Each lane discards what it
holds and writes its marker into its output FIFO as soon as there is
room, while the flush is still asserted. The dispatcher starts no new
frame until the link is back, FLUSH has entered the order FIFO and both
markers are written. A loss that arrives before then joins the fence that
is still being written and adds no entry or marker.

FLUSH and markers are written only while the crossings between core and
egress are out of reset. A loss that begins while they are held writes no
fence, and a crossing reset (egress or core) cancels a FLUSH and markers
not yet written.

The merger starts a fence on FLUSH at the order head, whether it is idle
or in mid-frame, or on a marker at the head of the lane it waits on. While
idle it waits on the lane of the entry at the order head, and it takes
that entry only together with the lane's first item. In mid-frame, FLUSH
at the order head wins over the tail of the open frame. The fence aborts
the open frame, discards order entries through FLUSH and each lane's
output through its marker, and returns to idle once all three are
reached. A crossing reset returns the merger to idle and aborts the open
frame.

Set ``COUNTED_FENCE`` to 1 for the counted fence that the model described
before the RTL was written. Every loss then owes its own FLUSH entry and
one marker per lane, each lane counts the markers it owes, and dispatch
resumes once the FLUSH entries are written. A lane with a marker owed
takes new descriptors but emits nothing else first.

State
~~~~~

=====================  ======================================================
State                  Contents
=====================  ======================================================
Dispatcher             next packet, owed credit, partly dispatched frame and
                       its lane, order register (empty, lane entry or FLUSH),
                       link down, crossings in reset, count of losses and
                       resets, FLUSH entries owed (counted fence only)
Order FIFO             entries (lane 0, lane 1 or FLUSH) and count
Lane                   descriptors in the lane, whether the head packet's
                       first beat has left, marker owed
Lane output FIFO       items (head beat, tail beat, drop marker, flush
                       marker) and count
Merger                 idle, sending or in a fence, the lane sent from, and
                       in a fence whether FLUSH and each lane's marker have
                       been reached
Egress link            the packet whose frame is open
Bookkeeping            each packet's state (waiting, in flight, sent,
                       dropped, aborted, flushed) and generation, the
                       generation each outstanding fence retires, and the
                       generation below which every packet is retired
=====================  ======================================================

A packet's generation is the count of losses and resets when it is
dispatched. A packet is two lane items, a head beat and a tail beat, so a
frame can be open at the merger while its payload still arrives. Idle
slots, the lane field of a FLUSH entry, the fence fields of a merger that
is not in a fence and unused fence generations are undefined, so equal
states are stored once.

Rules
~~~~~

============================  ===============================================
Rule                          Action
============================  ===============================================
dispatch (per lane)           load the order register and the descriptor,
                              charge one credit. The lane is a free choice,
                              so any lane choice is covered.
payload complete              the partly dispatched frame has all its payload
write order entry             move the order register into the order FIFO
                              when there is room
queue FLUSH                   load one owed FLUSH into a free order register
                              (counted fence only)
lane head, tail, drop         emit the head beat (cut-through), the tail
                              beat once the payload is complete, or a drop
                              marker in place of the packet
lane marker                   write the owed marker, ahead of anything else
                              the lane holds
merger takes the order head   when idle, take the order entry with the
                              first item of its lane. A head beat opens the
                              frame and a drop marker is skipped.
merger continues the frame    the tail beat ends the open frame
merger meets FLUSH            start a fence
merger meets marker           start a fence
merger discards               pop order entries through FLUSH and each lane
                              through its marker, one item a step
merger fence complete         all three reached, back to idle
ingress loss                  discard both lanes and the partly dispatched
                              frame, clear the credit, then start a fence,
                              join the fence being written, or do neither
                              while the crossings are held
link restored                 allow dispatch again
reset asserted (egress,       clear the order FIFO and lane output FIFOs,
core)                         abort the open frame, return the merger to
                              idle, empty both lanes, cancel the order
                              register and owed markers, clear the credit
reset released                reopen the crossings
============================  ===============================================

Every merger rule is optional, so egress can stall at any point. Credit
is one unit a packet and is returned, down to zero, when the packet
leaves, is dropped or is discarded. It is cleared at every loss and
reset to keep the count small. The RTL keeps its owed-word count through
a flush, which the credit ledger model checks. A packet is admitted only
while fewer than ``CREDIT_LIMIT`` are owed.

Properties
~~~~~~~~~~

=====================================  ======================================
Property                               Check
=====================================  ======================================
Order                                  when a packet starts on egress or its
                                       drop marker is taken, every earlier
                                       packet of its generation was sent or
                                       dropped
No splice                              a head beat meets no open frame and a
                                       tail beat belongs to the open frame
Flushed generation                     no packet of a generation retired by
                                       a completed fence or a reset starts,
                                       and none of them is still in flight
                                       when the fence completes
Ownership                              a packet leaves, is dropped, aborted
                                       or discarded exactly once
No loss                                an aborted or discarded packet always
                                       belongs to a generation before the
                                       latest loss or reset
Credit                                 owed credit never exceeds the packets
                                       in flight
Unexpected message                     a head beat or drop marker while a
                                       frame is open, a tail beat with none
                                       open, or FLUSH or a marker met while
                                       no fence is outstanding, is an error
Drain (liveness)                       from every state a state can be
                                       reached in which the order register,
                                       order FIFO, lanes and output FIFOs
                                       are empty, nothing is owed and no
                                       packet is in flight
=====================================  ======================================

A loss that joins a fence raises the generation that the fence retires to
its own. The fence must then also retire every packet dispatched before
the second loss, which holds only because none was dispatched after the
first.

Sizes
~~~~~

==================  =====  ==================================================
Constant            Value  Reason
==================  =====  ==================================================
``PACKETS``         4      two per lane, so a flush meets queued packets of
                           both lanes and new packets follow it
``ORDER_DEPTH``     2      fills behind a stalled merger, so FLUSH can wait
                           in the order register
``LANE_DEPTH``      2      two descriptors in one lane
``OUTPUT_DEPTH``    2      one whole frame, or a frame and a marker
``EVENTS``          2      two losses, or a loss and a reset, in one run
``CREDIT_LIMIT``    3      admission stops before all four are in flight
==================  =====  ==================================================

Besides the start from reset, four start states set up the historical
failing cases:

* the merger waits for A on lane 0 and B's entry (lane 1) is queued with
  B complete, then the link is lost (A must be aborted, B skipped and the
  first new frame sent),
* the merger is mid-frame on A from lane 0, the next entry is B on lane
  1, then the link is lost,
* A and B are in their walks, then egress or the core is reset alone,
* egress is stopped with A and B whole in the lane output FIFOs and their
  entries queued, then the link is lost twice while lane 1's output is
  stalled.

Each of them is also reached from reset. With the reset start state
alone, the design explores the same 818,232 states and hits every cover.
Covers show the cases above, a second loss while lane 1's marker is
stalled, a loss that meets a lane entry still in the order register, and
a new frame sent after a flush. A cover that is never hit fails the run.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Beats inside a frame beyond the head and the tail, HOLD words and the
  64-bit word packing of the merger.
* The error-ended frame (CRC or length mismatch). It travels as an
  ordinary frame with an error flag on its last beat, so its order is
  that of a sent frame.
* Words as credit units, the correction of the header charge after the
  walk, and the assert and release points. Credit here is a packet count,
  and the credit ledger model checks the words.
* The crossings' synchronizer delays. A reset empties both sides at once
  and the release opens them at once, so the cycles in which only one
  side of a crossing is held are not explored.
* The dispatcher's flush timer, which keeps the flush asserted for 8 core
  cycles after a loss or crossing reset. Only the link being down is
  modelled, and it holds dispatch in the same way.
* The cycle between the loss and the lanes' flush, and the cycle between
  FLUSH and the marker request. Each loss is one step. In the RTL the
  FLUSH waiting in the order register keeps a second loss from starting a
  fence in that cycle.
* The wait for a free transmitter before the merger sends ABORT. The abort
  is part of the step that starts the fence or the reset.
* More than two loss or reset events.

Where the RTL and the data formats differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model follows the RTL in each of these points, and the design passes
with them.

* FLUSH replaces a lane entry still waiting in the dispatcher's order
  register, although the comment in the dispatcher says it is queued
  behind it. The last frame dispatched before the loss then has no order
  entry. Its descriptor and payload are discarded by the lane flush, and
  any beat that has left the lane is discarded through the lane's marker,
  so the merger never waits for it.
* A loss that begins while the crossings are held writes no FLUSH entry
  and no marker, where the document Data formats and unit interfaces
  (section Flush and resets) has every ingress loss write FLUSH. The crossing reset has
  already cleared everything that the fence would close.
* The model keeps a packet count in place of the owed-word count and
  checks only that credit never exceeds the packets in flight. The
  frame-start credits, their write-offs and the reset of the count to
  the charges of the idle credits are in the credit ledger model.
* Dispatch also waits for the link to return and the flush timer to run
  out, besides the FLUSH entry and both markers.

Counterexamples
~~~~~~~~~~~~~~~

Each becomes a test of the top-level testbench. Variant 5 is run with the
counted fence and the others with the fence of the RTL.

==========  ==============================  ===============================  ================================
Variant     Wrong rule                      Counterexample                   Test case to add
==========  ==============================  ===============================  ================================
1           merger acts only on FLUSH at    A on lane 0, B's head beat out   ``flush_mid_frame_lane1_next``:
            the order head                  on lane 1, link loss. FLUSH      egress stalled, A open, B whole
                                            replaces B's unwritten entry.    on lane 1, link loss, then new
                                            The merger waits on lane 0 for   frames of one tunnel checked for
                                            A behind a marker it never       order
                                            takes, and after a second loss
                                            no reset is left to clear it
                                            (drain fails, 14 steps)
2           core reset leaves the merger    merger mid-frame on A, core      ``core_reset_mid_frame``: core
            state                           reset, C dispatched to lane 0,   reset while egress is inside a
                                            C's head beat arrives inside     frame, next frame must start
                                            the open frame (5 steps)         clean after an ABORT
3           crossing reset keeps FLUSH      link loss, egress reset before   ``reset_after_loss_stalled``:
            and markers not yet written     FLUSH enters the order FIFO.     link loss with egress stalled,
                                            After release the stale FLUSH    egress reset before the stall
                                            reaches the merger with no       ends, traffic after release
                                            fence outstanding (5 steps)      checked for loss
4           egress reset leaves the lanes   egress reset while the merger    ``egress_reset_walks``: egress
            full                            waits for A, after release A     reset alone with A and B in
                                            leaves lane 0 against the new    their walks, every later frame
                                            entry, a flushed packet sent (6  checked for order and nothing
                                            steps)                           stuck
5           counted fence, a loss merged    two losses before the first      ``double_loss_stalled``: two
            into a fence still unwritten    FLUSH enters the order FIFO.     link losses while lane 1's
                                            One FLUSH but two markers a      output is stalled, then
                                            lane, so a spare marker meets    traffic checked for loss
                                            the merger after the fence (17
                                            steps)
6           dispatch resumes once FLUSH     loss, lane 0's marker written,   ``loss_before_markers``: link
            is written, before both         lane 1's owed, link back, C      loss with lane 1's output full,
            markers                         dispatched to lane 0, second     link back and frames offered
                                            loss joins the fence. C's head   before lane 1's marker is
                                            beat is left behind lane 0's     written, second loss, traffic
                                            marker when the fence completes  checked for order and nothing
                                            (13 steps)                       stuck
7           a loss that joins a fence asks  second loss while lane 1's       ``double_loss_stalled``
            both lanes for another marker   marker is owed. Lane 0 writes a
                                            second marker, which meets the
                                            merger with no fence
                                            outstanding (16 steps)
8           a loss during a fence writes    second loss while both markers   ``double_loss_stalled``
            its own FLUSH, owed markers     are owed writes a second FLUSH
            merge                           but gets no markers of its own.
                                            The second fence discards new
                                            packet C on lane 0 (17 steps)
==========  ==============================  ===============================  ================================

The design finds no counterexample, so the RTL's fence and merger rules
hold in this model. Variants 6 to 8 each remove one part of the fence of
the RTL, and variant 5 shows why the counted fence cannot merge losses.

Counter read-modify-write pipeline
----------------------------------

This is a cycle model. One rule fires per clock cycle of the SRAM
domain, with a free choice of the request that arrives in that cycle
(none, an update of either set, or a host read or read-and-clear of
either set).

Pipeline
~~~~~~~~

The controller works in frames of six cycles. Slots 0 to 2 of a frame
read the three words of the job in its read stage, and slots 3 to 5
write the three words of the job in its write stage. A job therefore
reads in one frame and writes in the next, so the pipeline holds two
jobs and is 12 cycles deep.

The SRAM is synchronous. Read data reaches the controller's capture
register ``READ_LATENCY`` = 4 cycles after the address is issued (output
register, two SRAM stages and the capture flop). The sum is formed in
the capture cycle. Word 0 is captured in slot 4, word 1 in slot 5 and
word 2 in slot 0 of the next frame, when the job is already in its
write stage. The next job's reads in slots 0 to 2 come before the
previous job's writes in slots 3 to 5, which is the hazard that merging
removes.

State
~~~~~

==================  ==========================================================
State               Contents
==================  ==========================================================
Slot                cycle within the frame
SRAM                three words of each set
Request queue       two requests (update with set and amount, or host
                    command with set)
Read stage job      valid, kind, set, three accumulators, read data in
                    flight, host result
Write stage job     the same, one frame later
In-flight set       the sets of the two jobs, compared against the queue
table               head
Bookkeeping         the sum of every update since the last clear per set and
                    word, and the value owed to each outstanding host command
==================  ==========================================================

Rules of the pipeline
~~~~~~~~~~~~~~~~~~~~~

* The queue head is taken at most once a cycle.
* An update whose set matches the read stage job is merged into it in
  any slot.
* An update whose set matches the write stage job is merged into it in
  slots 0 to 2, before its first write. In slots 3 to 5 it waits, and
  starts a new job in the next frame, which reads after those writes.
* In slot 0 the head starts a new read stage job, unless it is a host
  command whose set is in the write stage job. That command waits until
  the write stage job has written, one frame, and every request behind
  it waits too.
* A merge adds to the accumulators. In a capture cycle the accumulator
  becomes read data plus accumulator plus the merge of that cycle.
* A write takes the accumulator registered before its cycle.
* A read returns the read data as its result and writes back read data
  plus any updates merged after it. A read-and-clear returns the read
  data and writes back only the updates merged after it.

Properties
~~~~~~~~~~

========================  ===================================================
Property                  Check
========================  ===================================================
Data                      whenever the queue and both stages are empty, every
                          word equals the sum of its updates since the last
                          clear, modulo the width
Host result               a read or read-and-clear returns exactly the sum
                          of the updates that reached the controller before
                          it, since the last clear
Host order                responses come in request order, each for its own
                          set and kind, and only for a request outstanding
Stale read                no read is issued for a set whose write-back is
                          still pending
Drain (liveness)          from every state, the queue and both stages can
                          empty and every host command can be answered
========================  ===================================================

Sizes
~~~~~

================  =====  ====================================================
Constant          Value  Reason
================  =====  ====================================================
``SETS``          2      one set colliding with itself and one that does not
``MODULUS``       4      a 2-bit counter wraps after four packets
``QUEUE_DEPTH``   2      an update can wait behind a host command
``HOST_DEPTH``    2      two host commands outstanding, so their order is
                         checked
``AMOUNTS``       1      packets add 1, ingress bytes 1 and egress bytes 2
================  =====  ====================================================

What it leaves out
~~~~~~~~~~~~~~~~~~

* Byte counts of more than one size. With two sizes the run passes 38
  million states and does not finish within five minutes, so the model
  uses one. The merge logic adds the same way whatever the amount.
* The rate of arrivals. A request arrives only while the queue has room,
  so the depth of the counter update FIFOs (no ready on the update port)
  is left to the specification's FIFO sizing.
* The crossings from the core and the register file, SRAM domain reset
  and the not-ready answer.
* The register file allows one counter command at a time. The model
  allows two to check response order, which covers the single case.

Decisions
~~~~~~~~~

* The pipeline depth is two frames (12 cycles), with a frame of three
  reads and three writes.
* The merge rule: an update merges into the job of its set while that
  job has issued no write. It is added to the accumulator, and in the
  capture cycle the merge of that cycle is added together with the read
  data.
* A host read or read-and-clear never merges into an update job. It
  waits at the head of the queue until no job of its set is in the
  pipeline, and then takes its own job, so it is ordered after every
  update ahead of it and before every update behind it. Updates behind
  it can merge into its job and are kept in the set (after a clear, they
  are all the set holds).

Counterexamples
~~~~~~~~~~~~~~~

==========  ===========================  =================================  ================================
Variant     Wrong rule                   Counterexample                     Test case to add
==========  ===========================  =================================  ================================
1           no merging                   update of set 0, a second update   ``counter_back_to_back``: two
                                         of set 0 at the next frame start   packets of one set finishing
                                         reads before the first has         back to back, counters checked
                                         written (13 steps)
2           capture drops a merge of     second update of set 0 merges in   ``counter_merge_at_capture``:
            the same cycle               slot 0, the cycle in which the     updates of one set spaced by
                                         first job's word 2 is captured,    exactly one frame, egress byte
                                         so egress bytes miss one packet    counter checked
                                         (18 steps)
3           merge accepted in the cycle  merge in slot 3 misses the word 0  ``counter_merge_at_write``:
            of the first write           write, so the packet count misses  updates of one set spaced to
                                         one packet (18 steps)              land in the first write cycle
4           host command starts while a  host read of set 0 in the frame    ``counter_host_meets_update``:
            job of its set is in flight  after an update of set 0 reads     read and read-and-clear issued
                                         before the write-back (13 steps)   while a packet of the same set
                                                                            finishes, sum of both periods
                                                                            checked
==========  ===========================  =================================  ================================

Credit ledger
-------------

This is a message model of the ledger that admits frames, written from
the RTL of the dispatcher, the credit driver and the link receiver. It
holds the sender, the pair that carries pulses and withdraws to it, the
link back, the credit driver and receiver, the ingress FIFO, the
dispatcher's owed count and credits outstanding, and one queue of
dispatched frames in front of egress. Every unit is a set of rules that
fire in any order, so every interleaving with a lost pulse, an invented
pulse, a link loss, an egress reset and a withdraw is explored. Counts
are in egress words.

The 32-word quiet time of a conclusive IDLE_EMPTY is modelled by what it
assures. The sender marks an IDLE_EMPTY fresh when it shows it with no
pulse or withdraw left on the pair, and a pulse or withdraw that the
driver sends later makes every IDLE_EMPTY still on the link stale. Only a
fresh IDLE_EMPTY is conclusive.

State
~~~~~

==================  =========================================================
State               Contents
==================  =========================================================
Sender              credits held
Pair to the sender  pulses, withdraws and link-loss withdraws in order
Link to the engine  frames (header and payload words) and IDLE_EMPTY words
                    with their fresh flag
Credit driver       grants not yet pulsed, unused credits, waiting for a
                    conclusive IDLE_EMPTY, withdrawn, write-off pending (its
                    count and withdraw flag), link down
Ingress FIFO        frames and write-off entries in order
Dispatcher          owed count, credits outstanding, payload words still to
                    read of the frame being received, egress crossings held
Frames              header, payload, payload received, walk ended, words
                    sent, and the words the count holds for the frame
Egress              sent words that the count has not yet learned
Bookkeeping         lost and invented pulses, events, frames begun while a
                    link-loss withdraw was unread, frames dropped as
                    uncharged
==================  =========================================================

Idle slots of the pair, the link, the FIFO and the frame queue are
undefined, so equal states are stored once.

Rules
~~~~~

==============================  =============================================
Rule                            Action
==============================  =============================================
sender reads a pulse            one more credit held
pulse lost on the pair          the pulse never reaches the sender (once a run)
pulse invented on the pair      one more credit held (once a run)
sender reads a withdraw         clear the credits held
sender begins a frame           spend a credit, put the frame on the link
sender shows IDLE_EMPTY         with no credit held
driver sends a pulse            one grant becomes an unused credit, unless a
                                conclusive IDLE_EMPTY is awaited or a
                                write-off is pending
receiver decodes a SOF          spend an unused credit and write the frame
                                into the FIFO, or drop it as uncharged when
                                none is left
receiver decodes IDLE_EMPTY     if fresh, move the unused credits into a
                                write-off and stop waiting for it
receiver writes the write-off   put the write-off entry into the FIFO, behind
                                every earlier frame
grant a credit                  while the count plus Q is at most L and fewer
                                than C_max are outstanding, add Q
dispatch a frame                the frame takes over the charge of the credit
                                it spends, or is charged Q if none is
                                outstanding
drop a frame whole              runt and length drops, and every frame read
                                while the egress crossings are held, free the
                                charge of their credit
apply a write-off               free n times Q and n credits, no more than are
                                outstanding
payload word                    charge one word, and true the frame up at its
                                end, at the largest header until its walk
                                ends
walk ends                       correct the charge to the real header
walk drops the frame            take every word the frame holds off the count
egress sends a word             header once the walk has ended, then payload
                                received
count learns the sent words     take the sent words off the count, stopping at
                                zero
engine found empty              with no frame dispatched, none received, no
                                crossing held and no sent word still to learn,
                                set the count to Q times the credits
                                outstanding
ingress loss                    clear the link, the driver and the FIFO, free
                                the charges of every credit outstanding, send
                                a link-loss withdraw, keep a whole frame at the
                                front of the queue or discard from any point,
                                keep the count
egress reset                    discard every dispatched frame, forget the
                                sent words still crossing, send a withdraw
pause becomes a withdraw        send a withdraw
==============================  =============================================

A frame that the dispatcher receives is charged with Q (the credit's
charge), then one word for each payload word. When the walk ends first
the charge becomes the header plus one plus the payload so far, and the
frame's end takes the one word back. When the frame ends first the
charge becomes the largest header plus the payload, and the walk takes
the difference back. Whole frames in front of the fence are sent after a
link loss, because they are ahead of the lane markers, so a count that
the loss cleared would credit their words against new frames.

Properties
~~~~~~~~~~

=================================  ==========================================
Property                           Check
=================================  ==========================================
Owed count                         the count is at least the words that the
                                   dispatched frames still have to send
                                   (header and payload received, less words
                                   sent), plus the sent words still
                                   crossing, plus Q times the credits
                                   outstanding
Credit counts                      the credits outstanding at the dispatcher
                                   equal the grants not yet pulsed, the
                                   driver's unused credits, the write-offs
                                   pending and in the FIFO, and the frames
                                   in the FIFO, so no frame spends two
                                   credits and no credit is freed twice
No frame lost to the ledger        a frame is dropped as uncharged only
                                   while fewer have been dropped so than
                                   credits were invented plus frames begun
                                   on a credit from before a link loss
Ledger settles (liveness)          from every state the ledger can reach a
                                   state with nothing in flight, the sender,
                                   the driver and the dispatcher holding
                                   the same number of credits, and the count
                                   at Q times that number
Credit granted again (liveness)    from every state a state can be reached
                                   in which the sender holds a credit that
                                   the engine counts, so the ledger never
                                   deadlocks
=================================  ==========================================

Covers show a frame begun during a withdraw and charged, a lost credit
written off at a conclusive IDLE_EMPTY, an invented credit dropped as
uncharged, a frame begun on an old credit after a link loss, a whole
frame sent after a link loss, and the count set to the idle charges
after an event. A cover that is never hit fails the run.

Sizes
~~~~~

=================  =====  ===================================================
Constant           Value  Reason
=================  =====  ===================================================
``HEADER_MAX``     2      a walk can lower the charge
``CHARGE`` (Q)     3      largest header plus one, as in the RTL
``PAYLOAD_MAX``    2      a frame's end can meet its walk in either order
``LIMIT`` (L)      7      two credits fill it, so the limit and C_max both
                          stop grants
``CREDITS_MAX``    2      two credits outstanding collide at the sender
``LIVE_DEPTH``     2      a whole frame can stand in front of a fence with
                          another behind it
``FIFO_DEPTH``     3      two frames and a write-off entry
``LINK_DEPTH``     3      frames and IDLE_EMPTY words can pass pulses
``LOSSES``         1      one lost pulse a run
``INVENTIONS``     1      one invented pulse a run
``EVENTS``         1      one link loss, egress reset or withdraw a run
=================  =====  ===================================================

What it leaves out
~~~~~~~~~~~~~~~~~~

* All timing. The pulse and run widths, the 32-word quiet times, the
  five-cycle grant wait and the crossing delays are replaced by the
  order of events. The admission limit's step, which rests on the link
  rates, is in the cycle model below.
* More than one link loss, egress reset or withdraw in a run. A copy
  with two events explores 23.9 million states without error in 409 s on
  three threads, which is too long for ``make model`` (run record Credit
  ledger and admission models).
* A reset of the core domain, or of one side of the ingress FIFO alone.
* A frame refused whole by a full ingress FIFO, because the pause keeps
  the FIFO below its threshold.
* The two lanes. Frames leave egress from one queue in dispatch order,
  which the dispatch model checks.
* Liveness is a state that can be reached. A sender that always holds a
  credit never shows IDLE_EMPTY, so a lost credit stays charged as long
  as traffic lasts, and an invented credit stays unspent while the
  sender has no frame.

Counterexamples
~~~~~~~~~~~~~~~

The design finds none. Each planted rule fails as the table shows, and
its trace is a test case for the top-level testbench.

==========  ==============================  ===============================  ================================
Variant     Wrong rule                      Counterexample                   Test case to add
==========  ==============================  ===============================  ================================
1           every IDLE_EMPTY outside a      grant, pulse sent while an       ``credit_empty_race``: sender
            frame is conclusive             IDLE_EMPTY shown before it is    at zero credits showing
                                            still on the link. The driver    IDLE_EMPTY, one credit granted,
                                            writes the credit off, and the   frame begun within 32 words of
                                            frame sent on it is dropped as   the pulse, frame checked on
                                            uncharged (9 steps)              egress and CREDITS_LOST 0
2           a link loss clears the count    a whole frame in front of the    ``loss_with_whole_frame``: link
                                            fence, link loss. The count      loss with a frame whole in the
                                            reads 0 while the frame's words  lane output FIFO, owed count
                                            are still to be sent (11 steps)  checked against words still sent
3           the count is set to the idle    the last frame's words sent but  ``idle_resync_sent``: owed count
            charges with sent words still   not yet learned, engine found    sampled from the frame's last
            crossing                        empty. The count reads below     word to 2 µs after it, never
                                            the words still crossing (13     below Q times the credits
                                            steps)                           outstanding
4           a link loss keeps the credits   grant, link loss. The            ``reset_ingress`` with the idle
            outstanding                     dispatcher still counts a        credit check (already in every
                                            credit the driver has cleared    scenario)
                                            (2 steps)
5           a frame dropped at the          two credits, a runt frame is     ``credit_runt``: runt frames
            dispatcher spends two credits   dropped. Two credits leave the   with two credits outstanding,
                                            count for one frame (9 steps)    ledgers compared at idle
6           a write-off frees the charges   lost pulse written off. The      ``credit_lost`` with the idle
            and keeps the credits           count drops Q below Q times the  owed count check (already in
                                            credits outstanding (9 steps)    every scenario)
7           pulses never resume after a     after any event the driver       ``credit_withdraw`` and
            link loss, egress reset or      keeps waiting for a conclusive   ``reset_ingress``, which already
            withdraw                        IDLE_EMPTY, so grants pile up    check that frames flow after
                                            unpulsed and the sender never    the withdraw
                                            holds a credit again (searched
                                            with one-word frames, 106
                                            steps)
8           grants not yet pulsed at a      a deficit at its limit with a    ``eg_fc_train``, credit driver
            deficit at its limit            grant waiting, which is          bench
            stay waiting and are pulsed     pulsed after the withdraw
            after the withdraw              (10 steps)
9           those grants are dropped        the dispatcher still counts the  credit driver bench
            without a write-off             dropped grant (4 steps)
10          those grants are written off    the write-off counts as lost     credit driver bench
            as lost credits                 credits (10 steps)
==========  ==============================  ===============================  ================================

A deficit of payload that met ``eg_fc`` standing at its limit, with a
credit unspent, is the rule "deficit of payload that met eg_fc at its
limit": it moves the grants not yet pulsed into the unused credits and
marks them withdrawn, and the rule "damage becomes a withdraw" sends the
withdraw later, with conclusive IDLE_EMPTY words allowed in between.
The rule fires at any frame word, because the model has no time, and
while the credits are already withdrawn it moves the grants and asks for
no second withdraw, as the driver does. With these rules in,
the planted liveness fault (variant 7) ran past five minutes, so it
searches with one-word frames only.

Admission limit
---------------

The dispatcher now admits by the horizon of the specification (D9 and
D10), which replaced the owed-word count and the admission limit L that
this model and the credit ledger's owed count describe. Neither model
has been rewritten for the horizon, so the horizon's bound is argued in
the specification and checked only by the latency of every frame in the
top-level scenarios. The rest of this section describes the model as it
was written and run.

This is a cycle model of the step in the specification's former admission limit
that is otherwise argued: the words owed ahead of a frame at its
SOF stay within L plus the allowance for words that the dispatcher has
not yet read. The step rests on the rates of the two links, so the model
counts time. One rule fires per tick, with a free choice of what the
sender does in that tick: wait, end its frame, or begin a frame with the
largest or the smallest header on a credit it holds, sent to either
lane.

Scale
~~~~~

A tick is 8 word times and a model word is 8 egress words, so both
links keep their rates. Egress sends one word a tick and ingress brings
payload in three ticks of four. The figures are those of the overlay
variant at depth 6 divided by 8, where the charge is largest against the
unloaded latency.

=================  =============  =====  ====================================
Constant           Full size      Model  Use
=================  =============  =====  ====================================
``LATENCY``        T_u = 96       12     SOF at the pins to the first egress
                                         word of an idle engine
``HEADER_MAX``     56 words       7      largest header
``CHARGE`` (Q)     57             7      charge of a credit
``LIMIT`` (L)      189            23     admission limit, 300 / 8 less T_u,
                                         the allowance and no margin
``ALLOWANCE``      12             2      words not yet read, checked with L
``PIPELINE``       about 34       4      ticks from a payload word at the
                                         pins until the count holds it and
                                         egress may send it
``WALK``           about 68       9      ticks from SOF to the header
                                         correction
``WALK_BUSY``      25 core        5      ticks that a walk holds its lane,
                   cycles                so a third frame waits for a lane
``PATH``           8 and more     1      ticks from a grant until the sender
                                         may spend the credit
=================  =============  =====  ====================================

The constants are those of the specification before T_u took in the
spread of the clock phases (D7), T_u 96 and L 189 in the overlay variant
at depth 6. At the present T_u 103 and L 182 the scaled constants would
be 13 and 22.75, and the model was not run again at them.

Rules
~~~~~

In each tick the model, in this order:

* begins the sender's frame, after checking the words owed ahead of its
  SOF,
* sends one egress word from the oldest frame once that frame has left
  its pipeline, header first and then payload the count holds, and
  otherwise idles (HOLD),
* moves a payload word out of the pipeline into the count,
* takes a payload word from the sender in three ticks of four,
* ages every frame whose walk has started, and corrects the charge from
  Q to the real header when the walk ends,
* retires a frame that has sent every word,
* gives the sender the credit granted a path ago, and grants a credit
  on the room flag registered in the tick before, adding Q.

The room flag is set while the count plus Q is at most L and fewer than
8 credits are held or on their way. The count learns of sent words in
the tick they are sent, which is earlier than the RTL and so grants no
later. A frame may be one tick long, shorter than the smallest real
frame, and the sender may begin it in the tick after its credit arrives.

Properties
~~~~~~~~~~

=====================  ======================================================
Property               Check
=====================  ======================================================
Admission              at every SOF the header and payload words of every
                       frame ahead that are not yet sent, counted or still in
                       the pipeline, are at most L plus the allowance
Owed count             the count is at least the header and counted payload
                       words not yet sent
=====================  ======================================================

Covers show three frames ahead of a waiting credit, and egress waiting
on a frame in its pipeline with payload of the next frame already
counted.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Every other build. The label variant lets up to 8 credits of 8 words
  fill its limit, which at this scale is too many frames to explore, and
  depth 7 is left to the argument. The step is therefore argued at full
  size and in the other builds.
* Timing inside a tick, and the byte rounding of the charge, which gives
  the real Q one word more than the largest header.
* ``eg_fc`` and the pause, whose time is excluded, and faults, which the
  credit ledger model covers. A lost pulse only keeps its charge in the
  count longer, and a frame sent on an invented credit is dropped.

Counterexamples
~~~~~~~~~~~~~~~

The design finds none. The largest number of words ahead of a SOF is
23, which is L and 2 words below the bound. Each planted rule fails as
the table shows.

==========  ==============================  ===============================  ================================
Variant     Wrong rule                      Counterexample                   Test case to add
==========  ==============================  ===============================  ================================
1           the grant ignores the charge    four credits granted into an     ``burst`` in the overlay
            and admits while the count is   idle engine, 28 words owed,      variant, whose latency check
            within L                        four frames with the largest     fails on such a limit
                                            header begun back to back. The
                                            fourth SOF finds more than L
                                            plus the allowance ahead (10
                                            steps)
2           the credit is charged when its  five credits granted while the   ``credit_grant_burst``: every
            frame reaches the engine, not   count holds only the frames      credit spent at once on frames
            at the grant                    already begun, four frames with  with the largest header, latency
                                            the largest header begun back    of each frame checked
                                            to back (10 steps)
3           the charge is taken from a      three frames with the largest    the owed count check at idle
            header half the largest         header hold 21 header words      (already in every scenario)
                                            against a count of 21 that also
                                            holds payload (7 steps)
==========  ==============================  ===============================  ================================

Header length cache
-------------------

This is a message model of the dispatcher's header length cache
(specification, D9) and the table writes that it holds. It was written
before the cache's RTL. Two chain heads each lead a chain of their own
entry and one shared entry, so a write to the shared entry changes the
header of both heads. Layers are one or two units long and the limit is
four, so every header is within the limit. Up to two frames are in the
lanes at once, and one core reset may fall anywhere.

Each rule fires in any order:

* A frame is dispatched on either head. While the cache is on and holds
  the head, the frame is charged the cached length, otherwise the limit.
  It may fill the cache only if it was dispatched while the cache was on.
* A walk reads its head entry and later the shared entry, so a write
  can fall between its reads, and then reports. A report fills its
  head's entry if the frame may fill and the cache is on. The RTL leaves
  out the fill of a frame charged from the cache, which can only write
  the value that the entry holds, and the model keeps it.
* A flush drops every frame in the lanes.
* The host asks for a write of any value to any entry. The cache, if
  on, stops its lookups. The write is taken once the cache is off and no
  frame charged from the cache is still in the lanes, the entry changes
  later, and done follows. Done takes the fill right from every frame in
  the lanes and starts a sweep.
* The sweep clears one entry a step, and the cache comes on once it has
  cleared both and no write waits or is under way.
* A core reset drops the frames and restarts the sweep. A write not yet
  in the table is asked for again, and one already written is written
  again, because its done was lost.

=====================================  ====================================
Property                               Check
=====================================  ====================================
No frame charged below its header      a frame charged from the cache walks
                                       a header no longer than its charge
                                       (assertion at the report)
Cache entries match the table          while the cache is on, every valid
                                       entry equals the header its head
                                       gives in the table now
Writes end (liveness)                  from every state a state with no
                                       write waiting can be reached
=====================================  ====================================

Three covers show that a frame is charged from the cache, that a write
is taken while an uncached frame is between its reads, and that a fill
brings a longer header into the cache.

The planted wrong rules are: (1) a write let through while frames
charged from the cache are still in the lanes, (2) a walk in flight at a
write still filling after the write, (3) the cache back on after a write
without the sweep, (4) lookups kept on while a write waits, (5) the
sweep ending with a write waiting or under way.

Run results
-----------

The run below is the model run script (``bash model/murphi/run.sh``, the
command behind ``make model``) at commit 3f7eafd, run as
``MODEL_THREADS=3 make model``, so the design runs and the planted
liveness failures (dispatch 1, credit 7) used three threads and the
other planted ones one. Times are the verifiers' own. The whole script,
with generation and compilation, took 424 s.

==================  ===========  =============  =====  ==========================
Run                 States       Rules fired    Time   Result
==================  ===========  =============  =====  ==========================
dispatch 0          818,232      2,851,619      11 s   no error, covers hit
dispatch 1          665,616      2,247,167      12 s   drain violated
dispatch 2          1,036        2,362          0 s    unexpected head beat
dispatch 3          800          1,749          0 s    FLUSH with no fence
dispatch 4          2,642        5,833          1 s    flushed packet sent
dispatch 6          83,820       248,653        1 s    packet left behind
dispatch 7          185,290      543,366        2 s    marker with no fence
dispatch 8          281,807      830,712        3 s    loss outside a flush
dispatch counted 0  1,101,408    4,178,210      19 s   no error, covers hit
dispatch counted 5  339,789      1,045,035      3 s    marker with no fence
counters 0          417,056      1,057,120      10 s   no error, covers hit
counters 1          1,241        2,239          0 s    stale read
counters 2          121,819      203,406        1 s    data check failed
counters 3          33,573       55,524         0 s    data check failed
counters 4          2,623        4,875          0 s    stale read
credit 0            5,780,145    27,813,844     88 s   no error, covers hit
credit 1            2,507        6,498          0 s    uncharged drop
credit 2            4,803        12,832         0 s    count below words to send
credit 3            14,312       41,906         0 s    count below words to send
credit 4            21           24             0 s    credit counts differ
credit 5            1,538        4,103          0 s    credit counts differ
credit 6            2,177        5,779          0 s    count below idle charges
credit 7            3,243,836    16,438,606     181 s  no counted credit again
admission 0         1,288,970    2,165,104      6 s    no error, covers hit
admission 1         6,516        7,012          0 s    words ahead over the bound
admission 2         6,952        7,231          0 s    words ahead over the bound
admission 3         340          340            0 s    count below words counted
==================  ===========  =============  =====  ==========================

The credit ledger with the rule for a deficit at its limit was run at
commit 517d95e (``make model``, 36 of 36 pass): credit 0 6,683,783 states in
104 s, no error; credit 7 447,123 states in 17 s with one-word frames;
credits 8, 9 and 10 fail as planted in 8, 4 and 10 steps.

The header length cache model was added later and run in the release run
at commit 0feab46 (``make release``, model stage, the design run on
every core):

==================  ===========  =============  =====  ==========================
Run                 States       Rules fired    Time   Result
==================  ===========  =============  =====  ==========================
length_cache 0      7,882,704    45,820,120     10 s   no error, covers hit
length_cache 1      138,682      608,493        0 s    frame walks over its charge
length_cache 2      173,913      739,699        0 s    entry differs from table
length_cache 3      89,361       362,123        0 s    entry differs from table
length_cache 4      140,408      610,901        0 s    frame walks over its charge
length_cache 5      24,235       95,983         0 s    entry differs from table
==================  ===========  =============  =====  ==========================
