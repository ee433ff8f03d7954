Data path
=========

The data path moves every byte between the two links and the stripe buffer, and computes
parity in the buffer. It runs on ``buf_clk`` at 100 MHz. Four data movers carry data in
and out (host in, host out, drive in, drive out), four parity lanes compute P and Q, and
the buffer itself is eight banks. Port A of every bank belongs to the movers and port B to
the lanes, each side through its own bank switch. The command path drives it all through
one stream of jobs and gets one stream of events back, as laid down in Data path jobs and
events.

Stripe buffer
-------------

A bank holds 2,048 words of 64 data bits and 8 check bits, in eight RAMs of 2,048 x 9
(one DP16KD each, 64 in all). A 4 KiB chunk is 512 words, so a bank holds four chunk
slots. Slot ``s`` is words ``512 * (s % 4)`` to ``512 * (s % 4) + 511`` of bank ``s / 4``,
and frame ``f`` of a slot is its words ``64f`` to ``64f + 63``. A port moves one word a
cycle, 800 MB/s of data.

Each port of a bank is a fixed pipe of six registers: command, encode, RAM, RAM output,
syndrome and correction. Writes come back through the same pipe as an acknowledge once the
RAM has taken them, so a requester knows exactly when its data is in the bank. Both ports
share ``buf_clk``. A read and a write of one address on the two ports in the same cycle
give old or new data, and the command path never lets that happen, because a slot belongs
to one job at a time.

The check bits are a Hsiao (72,64) code. Data bit ``i`` has check column ``C[i]``, which
is the ``i``-th byte value of weight three in increasing order for ``i < 56`` (``C[0] =
0x07``, ``C[1] = 0x0B``) and the rotation of 0x1F left by ``i - 56`` places for the last
eight. Every check bit then covers 26 data bits. The syndrome is the stored check byte
XOR the check byte of the data read. Zero is a clean word. A syndrome equal to a data
column flips that data bit, and one of weight one is an error in a check bit. Both count
as corrected. Any other syndrome is uncorrectable. A flipped data bit 0 thus gives the
syndrome 0x07. A corrected word is not written back, so it is corrected and counted again
at every read.

Bank switches
-------------

A fixed rotating schedule, with lane ``l`` on bank ``(t + 2l) mod 8`` in cycle ``t``, needs
no arbiter, but it gives a lane each bank once in eight cycles. That suits a full-stripe
generation, whose eight slots sit in eight banks, and it does not suit a fold. A fold reads
and then writes the accumulators P' and Q', two accesses a word in one bank, so it needs
16 cycles a word. A 4 KiB RAID 6 write reads the old P and Q into the accumulators and
folds in the old and the new chunk, two folds of 8,192 cycles, which makes 164 µs of lane
time a write and 7.4 lanes at 45,000 writes a second. We have four, so the switches
arbitrate instead.

A switch takes one access a cycle from each requester. Each requester is fixed as a reader
or a writer, so a lane is two requesters (eight on port B) and the movers are four on port
A. A requester issues under credits into its own queue in the middle of the switch (a
register at the requester, then the queue). The first two queue entries sit in registers
as a bank number, so the eight bank arbiters see every requester's next access. A bank
grants one requester a cycle with a matrix arbiter, in which the last winner drops behind
every other requester. A requester waits at most 16 grants of a bank. A granted entry
leaves the queue in the next cycle, and the requester offers its second entry in that
cycle already. So a requester can be granted every cycle, and no path runs from a grant
back into a queue in the same cycle. Each bank arbiter works out the requester's offer
for itself, from the grant registers and the requester's registered entries (kept as a
one-hot bank, zero when the entry is empty). A requester offers to one bank a cycle, and
the bank that granted it names its first entry, so a grant from any bank means the first
entry has been taken and the second one is now on offer. The queue keeps each entry's
bank one-hot, and the pointer to the next entry to load (the head plus the entries
loaded) is registered, so the load into the first-bank register starts at that pointer
next to the queue RAM and not at the arbiters.

The eight arbiters sit together beside the queues, and the bank RAMs span the die in one
row, so the arbitration loop works only from registers next to it. A grant goes to its
bank through a second register at the bank, and in the same cycle the requester reads the
granted entry out of its queue into a register of its own. The bank stage then selects
the command from these two registers. The granted command reaches the bank's own command
register three cycles after its grant. Before we split the grant this way, the loop ran
from one bank's grant register through the OR of all eight banks' grants to another bank's
arbiter, and after routing it was 7.7 ns of wire at the die's width.

Every bank has the same latency, so a requester gets its read data and its write
acknowledges back in issue order. With no contention, a read taken in cycle ``t`` has its
data on the response port in cycle ``t + 14``. A credit returns six cycles after it was
taken, and ten credits keep a requester at one access a cycle with room to lose some
arbitrations. The ready comes from a register that is set while more than one credit is
left or one is coming back, so a requester with a single credit and none returning waits
one cycle it strictly need not.

Parity lanes
------------

A lane turns a job into a list of up to six terms, each a slot, a power of ``g`` and the
accumulators it goes to. It reads every term of word 0, then every term of word 1, and so
on to word 511, and sums each word's terms as they come back. A finished word waits in a
16-entry result queue, and the write port writes its P and then its Q. The lane never has
more than 16 words between their first read and their last write, so the queue cannot
overflow.

==================  ========================================  ==============  ======
job                 terms of a word                           writes a word   cycles
==================  ========================================  ==============  ======
``PARITY_GEN``      each source ``i`` into P, and times       P, and Q with   larger of
                    ``g^source_index[i]`` into Q              ``q_enable``    the two
``PARITY_FOLD``     the source times ``g^j`` into P' and Q',  P', Q'          3
                    then P', then Q'
fold, P only        the source, then P'                       P'              2
fold, Q only        the source times ``g^j``, then Q'         Q'              2
==================  ========================================  ==============  ======

A lane reads one word and writes one word a cycle, so a job costs 512 times the larger of
its reads and writes a word, plus about 60 cycles to fill and drain. A 6+2 generation
takes about 31 µs (3,072 reads), and the lane test measures 10.6 µs for a one-source
generation and 15.8 µs for a fold. GF(2^8) uses the polynomial 0x11D with ``g = 2``.
Each byte is multiplied by the term's power of ``g`` in three stages, by ``g``, ``g^2``
and ``g^4``, each used or bypassed by one bit of the power. For example, 0x80 times ``g``
is 0x1D, and 0x80 times ``g^5`` is 0xCD.

A fold keeps its accumulator's bank busy, because it reads and writes P' (and Q') in the
same bank for every word. Its speed therefore depends on the loop from a read to the write
of its word. When the write of one word reaches the bank in the same cycle as the read of
a later word, the two requesters contend, and the loss repeats for every word. The lane
sums each word straight from the switch's response register, without an input register of
its own, so the loop is as long as it was before the switch gained its grant stage. With
one cycle more, a P-only fold took 11.27 µs instead of 10.63 µs, and with two cycles more
a full fold took 16.63 µs instead of 15.76 µs. A change to either switch's latency must
keep the lane test's times.

Because of that loop, the lane's own stages are built so that they add no cycle to it.
The power and targets of the term that a returning word belongs to come from a ring of
registers, loaded with the job's terms in the cycle after the job starts and turned by one
place with every response, so the sum never waits on a multiplexer over the term count.
Multiplying a byte by ``g^j`` is a linear map of its bits, so the lane keeps the 8 x 8 bit
matrix of the power at the head of the ring in a register, loaded as the ring turns, and
each bit of the Q term is the XOR of the source bits its row selects. A
finished word is pushed into the result queue one cycle after its last term returns, from
a register, and in that cycle it still sits in the accumulators. When the queue is empty,
the write port takes the word from the accumulators, so it can be written in the same
cycle as with a direct push. The read request leaves from registers that hold the slot and
word of the next term, and whether the lane may issue or write at all is kept in two flags
(running, not stopped, and words left to read or a P or Q to write). Whether the write on
offer is a Q and whether it is the word's last write are registers as well, and so is
whether the result queue holds a word. The count of words in flight takes its step up or
down from adders on the count alone, and the read and the pop only choose between them.
The lane test checks each of these against the signals it replaces in every cycle.

Parity jobs wait in one 512-entry queue and go to a lane through a one-entry slot in front
of each lane. A job whose stripe operation (``op``) already has a job on a lane or in its
slot goes to that lane, so the jobs of one operation run in issue order on their
accumulators. Otherwise a job goes to an idle lane first, then to any lane with a free
slot. The queue is block RAM, and a four-entry FIFO behind it, whose output is a
register, holds the head job in flip-flops. The lane is chosen from the head one cycle before the job moves, so a job
waits at least two cycles at the head. The choice is still right when the job moves,
because only a dispatch fills a slot or puts an operation on a lane, and a dispatch
takes the head. The parity unit's event register takes a new event only when it is
empty, so it passes at most one event every two cycles, and the ready of the FIFO behind it
never reaches the lane pick. A job ends after its last write has been acknowledged. An uncorrectable word stops
the job, which drains its reads and ends with ``ECC_ERROR``, and its P and Q are then
undefined.

Data movers
-----------

The host-in mover sends the ``WREQ`` of each ``HOST_IN`` job in job order and opens the
request in a 32-entry table indexed by slot. ``WDATA`` frames may come interleaved, but the
frames of one block come in order. Each frame is matched on slot, slot generation, epoch and
frame index, and written word by word into its slot. The drive-in mover does the same for
``DRDATA`` frames in a 256-entry table indexed by child, after crossing from the drive
stream's clock. Both tables are served by one engine a request at a time, so opens,
cancels, frame look-ups and frame commits never race. Their events wait until every buffer
write issued before them has been acknowledged, so a slot reported full is full.

The host-out and drive-out movers read each frame from the bank into a frame buffer
while an earlier frame goes out, so no frame starts before all of its words have passed
the check, and a frame with a bad word never leaves. Host out has two frame buffers and
drive out has four, in the same pair of block RAMs. A frame needs 88 cycles of the drive
wire and a fill with no lost grant takes 79. When the drive-in mover writes to the same
bank, each of the two gets every other grant on port A and the fill takes up to 143
cycles, which two buffers cannot hide. With four the filler runs up to three frames ahead
and catches up on the frames that meet no drive-in writes. Host out keeps
``HOST_OUT`` and ``HOST_CPL`` jobs in one 128-entry queue, so a completion always follows
the data of every earlier ``HOST_OUT``. Drive out keeps its jobs in a 32-entry queue that
can be searched by child, so a cancel takes a queued job out at once. Its frames cross to
the drive stream's clock in a 16-beat FIFO.

An inbound mover hands its buffer writes to a four-entry FIFO in front of the switch, so
the frame parser's ready never waits on the switch's credit register, which sits beside
the switch. A write counts as issued for the event barrier when the parser hands it over,
and it reaches the switch one cycle later than before.

Each table lookup, cancel and sweep of the inbound movers takes three cycles, because the
entry read from block RAM is registered before it is used, and an open takes two. When an
open, cancel or sweep closes the transfer of the frame being received, the parser learns
of it a cycle later from a register, so the engine's decision never reaches the parser's
ready. The frame can therefore write one more word, in the cycle of the kill, and the
barrier of the cancel's event still counts that write. If the frame takes its last beat
in that same cycle, the commit it made is dropped in the next cycle, before the engine
writes it. The drive-in beats pass a two-entry FIFO in front of their crossing, so the
crossing's pointer logic never sits behind the link port's ready. Behind the crossing (drive
in) or the pack (host in) the beats wait in a four-entry FIFO whose output is a register,
so the frame parser decodes a beat from flip-flops and not from a LUT RAM read. Drive out marks and answers a cancel in the cycle
after its search and tells its sender a cycle later still, and its queue does not move
in between. The head job moves into a stage register before the sender's filler takes
it, so the filler never waits on the queue's head multiplexers. The cancel search covers
the stage too, and neither the stage nor the head moves while a cancel is in progress.
A sender registers the free space it is offered, so the count is two cycles
old, and it keeps room for the beats it issued in those two cycles. Its beats leave the
frame buffer's block RAM through an output register, so a beat issued three cycles ago is
not in the count yet either, and it is taken off the space as the space is registered.
The sender can still fill its FIFO, and after a pause it restarts three cycles later than
it would with the live count, which the 16-beat drive-out crossing hides.

A sender decides from a registered copy of its current buffer, loaded in every cycle from
the buffer it will have in the next one, so none of its decisions waits on the
multiplexer over four buffers. A ready buffer changes only in its kill mark, so the copy
takes the mark as it will be, and the sender sees a buffer one cycle after it has become
ready. Each buffer's key is compared with the key of a cancel one cycle before the cancel
reaches the sender, which is safe because a buffer that a cancel can mark has held its
job since its fill began. A frame found killed leaves its buffer one cycle after the
decision. A sender whose next buffer is already full loses no cycle to the copy, and one
that waits on its filler waits one cycle longer.

Jobs
----

Jobs leave the job crossing for a two-entry FIFO in front of each unit, so the crossing
sees only readies from registers and no unit's job logic reaches another. The unit a job
goes to is decoded before the FIFO behind the crossing and kept with the job. A ``FLUSH``
waits at the head of the crossing until these five FIFOs are empty, which keeps it behind
every earlier job.

Each unit sees the flush from a register of its own, one cycle after the flush starts, and
its idle flag comes back through a register, so ``FLUSH_DONE`` leaves two cycles later
than it would without them. When the flush ends, a unit still sees it for one more cycle,
but the first job dispatched after the flush reaches the unit's FIFO only at the end of
that cycle.

Events
------

Each of the five units (the four movers and the parity unit) writes its events into a
two-entry FIFO of its own. A round-robin merge registers which of these FIFOs, the
pending ``ECC_CORRECTED`` events and ``FLUSH_DONE`` have an event, picks one of them in
the next cycle, moves its event in the cycle after, and writes it through a two-entry
FIFO into the event FIFO to ``cmd_clk``, so the pick never waits on the crossing's full
flag. The source it has picked is left out of the registered valids until its event has
gone, because its FIFO may then be empty. The merge passes one event every two cycles
while several sources have events, and one every three from a single source, far more
than the units produce. ``FLUSH_DONE`` is raised from a register one cycle after
the last unit has become idle. The ready that a unit sees and the valid that the merge sees
both come from a FIFO's count, so no combinational path runs from one unit through the
merge into another. We added these FIFOs after the first routed run, where such a path
held ``buf_clk`` to 53 MHz. Every event now takes two more ``buf_clk`` cycles to reach
the crossing, and the registered valids, added when the pick itself ran through 15 LUTs
after routing, take one more. A unit counts as flushed only when its FIFO is empty as
well, which keeps ``FLUSH_DONE`` behind every cancelled event.

Counters
--------

The 20 error and drop counters of the register window (listed in the data path interface
document, section Registers) keep their 32-bit totals in LUT RAM. Each counter has a
pending count in flip-flops, which takes its events (up to two a cycle for a bank, one
from each port). A fold adds one counter's pending count into its total, in turn, so
every counter is folded once in 20 cycles. Its pending count therefore never holds more
than 40 events, and six bits are enough. A fold takes two cycles. In the first, the
pending count and the stored total (read one cycle earlier, because no other fold writes
it) move into registers and the pending count restarts from that cycle's events. In the
second, their saturated sum is written back.

The injection mask and the arming of a bank reach the banks from registers, one cycle
after ``INJECT`` changes, because the banks span the die.

A read returns the stored total plus the pending count, saturated at 0xFFFFFFFF, and for
the counter in its second fold cycle it takes the total and count from the fold
registers instead. The total and count are registered with the request and added in the
answer cycle, so the LUT RAM read and the 32-bit adder are never in one cycle. A clear
marks the total stale and zeroes the pending count, and a stale total reads as zero until
its next fold. This keeps the RAM's one write port for the folds. A reset marks every
total stale.

For example, if bank 3 corrects a word on both ports in every cycle, its pending count
climbs by two a cycle and is folded every 20 cycles, and a read at any point returns
exactly the number of corrections up to the cycle before the request.

Jobs and events, as implemented
-------------------------------

Where the job table leaves a choice, we read it as follows.

* A cancel names its transfer by slot (``HOST_IN_CANCEL``) or by child (``DRIVE_IN_CANCEL``
  and ``DRIVE_OUT_CANCEL``), and its generation is not looked at. The protocol has at
  most one transfer open per slot or child.
* ``FLUSH`` ends every open transfer and every queued job that names one with its own
  event, status ``CANCELLED``, drops queued ``HOST_CPL`` jobs and queued ``WREQ`` frames,
  and then sends ``FLUSH_DONE``. A frame already on its way out is finished first. Jobs
  behind the ``FLUSH`` wait until ``FLUSH_DONE`` has been sent.
* A cancel of a drive out that is sending its last frame lets it finish, and the event is
  then ``OK`` with ``all_sent``. A ``WREQ`` still queued when its ``HOST_IN`` is cancelled
  goes out, and its ``WDATA`` frames are dropped and counted.
* ``all_sent`` and "the last frame is queued" mean written into the mover's output FIFO.
  Such a frame is lost only if the link or the data path is reset.
* A fold scales its source by ``g^j`` with ``j = source_index[0]`` in every case, so the
  fold of an old Q carries ``j = 0``. ``q_enable`` applies to generations only. A
  ``source_count`` above 5 reads the six sources there are.
* Event fields beyond ``kind`` and ``status``: ``op`` and ``slot`` for every transfer,
  ``child`` for the drive movers, ``all_sent`` for drive out, and ``bank`` for
  ``ECC_CORRECTED``. ``PARITY_DONE`` gives ``p_slot`` for a generation and the source slot
  for a fold. ``FLUSH_DONE`` gives the op of its ``FLUSH`` job.
* Corrected errors of one bank merge into one pending ``ECC_CORRECTED`` until it has left,
  because a stuck bit read at full rate would swamp the event FIFO. The counters keep the
  exact number.
* Frames are matched on epoch as well as on tag, and a frame of another epoch counts as
  unmatched. A frame that is complete when its transfer is cancelled, but not yet written
  into the table, is dropped and counted as unmatched too, so every well-formed frame is
  either taken or counted. The data path never reports ``LINK`` itself, and a transfer of an old epoch
  ends through its cancel.
* Jobs go through without waiting as long as the command path keeps to at most one
  ``HOST_OUT`` or ``DRIVE_OUT`` per slot, one ``HOST_CPL`` per parent and 512 parity jobs.
  Beyond that the job FIFO holds back every later job, cancels included.

Rates
-----

=========================  ==============  ===================================  ============
path                       width, clock    ceiling                              needed
=========================  ==============  ===================================  ============
bank port (A or B)         64 bits, 100    800 MB/s                             see below
host in, host out          32 bits, 100    400 MB/s of frame words              300 MB/s
drive in, drive out        32 bits, 150    600 MB/s of frame words              582 MB/s
=========================  ==============  ===================================  ============

In the rate test drive out sends 599.9 MB/s of frame words (590.7 MB/s of payload, every
cycle of its clock) while host in takes 400.0 MB/s and all four lanes run generations.
With 128 payload words in every 130, the drive stream's own ceiling is 590.8 MB/s of
payload, just above the drive link's 582 MB/s, so the data path never holds the link back.

For 6+2 full-stripe writes at 276 MB/s from the host, 11,230 stripes a second each need a
31 µs generation, 0.35 of one lane. A 4 KiB RAID 6 write, as the command path runs it
(Command path, section Read-modify-write), costs two folds, 31.5 µs of lane time. At
45,000 writes a second that is 1.42 of the four lanes. On port B it is 10 accesses a word,
230 million a second of the 8 x 100 million the banks offer. On port A a small write moves
seven chunks (one from the host, three from and three to the drives), 161 million accesses
a second. Even a job mix of a generation and three folds for each write (47.5 µs) would
take 2.14 lanes. Jobs of different operations run on different lanes, and conflicts on a
bank only stretch a job, so these figures leave room for the queueing the drives add.

Resets
------

What every port does in and after a reset is listed in the data path interface document,
section Resets. A ``buf_clk`` reset loses every transfer without an event. The buffer
contents survive but are no longer trusted. The transfer tables are cleared in the first
32 and 256 cycles after the reset, and the ports behind them keep ready low meanwhile.

Every unit that drives a ready or valid keeps a run flag of its own. The flag is cleared
asynchronously as soon as the unit's reset asserts and set on the first clock edge after
the reset ends, and the unit's readies and valids are gated with it. A port is therefore
closed from the moment its reset asserts, including the first cycle, and opens one cycle
after the reset ends. The rest of each unit keeps its synchronous reset, and data
registers have none. We use the flag rather than gating with the reset itself because a
domain reset comes from a single synchronizer flip-flop, and gating with it put that
net in front of logic all over the die.

``rst`` is a vector of 18 copies of the ``buf_clk`` reset (``dp_pkg::RESET_COPIES``),
taken from the third stage of the reset synchronizer, so they assert and release in the
same cycles. Each sub-block takes its own copy, which can be placed beside it:

=====  =========================================================================
copy   sub-block
=====  =========================================================================
0      job crossing and event crossing (``buf_clk`` sides), dispatch, unit job
       FIFOs, flush
1      host in
2      drive in (``buf_clk`` side)
3      host out
4      drive out (``buf_clk`` side)
5      parity unit with its four lanes
6, 7   port-A switch, port-B switch
8-15   banks 0 to 7
16     event FIFOs of the units, corrected-error merge, event merge
17     registers
=====  =========================================================================

The two crossings to ``cmd_clk`` share a copy because both synchronize it into
``cmd_clk``, and the crossing check wants one source bit there. Registers that every job
sets before use carry no reset: the command, write and tag stages of a bank port (only
their valid bits are reset), the counters of a parity lane other than its accesses still
out, and the fill counters and error flags of the outbound movers.

Verification
------------

``make data-test`` builds four self-checking testbenches with Verilator. Each ends with
``PASS`` only if every check held, and the make target also fails on a crash or a missing
``PASS`` line.

==============  ======================================================================
testbench       checks
==============  ======================================================================
``secded``      4,067 words (zero, all ones, walking ones, random): every single flip
                of 72 bits corrected, every pair of flips on eleven words and 64 random
                pairs on the rest flagged uncorrectable, clean words untouched
``regs``        the counters at 32 bits and at 10 bits side by side against saturating
                counters of the testbench: every counter at two events a cycle for
                3,000 cycles, then random events with reads in every cycle and clears,
                a reset in mid-traffic with a read in the first cycle after it (taken
                exactly one edge later), ``req_ready`` low on every edge in reset, and
                more than 100 saturated reads at 10 bits
``lane``        four lanes through the port-B switch and real banks against a GF(2^8)
                model of its own: hand-worked bytes (six chunks of 0x01 give P 0x00 and
                Q 0x3F, 0x80 and 0x80 give Q 0x9D, 0x80 at index 5 gives 0xCD), random
                6+2, 4+2 and RAID 5 generations at once, folds of one operation queued
                back to back, P and Q in a source's bank, a double-bit error, a flush,
                and the time of a lone generation and folds. In every cycle each
                lane's issue and write flags, write phase and read request match the
                signals they replace, every returning word sees its own term and Q
                matrix at the head of the ring, and the word offered for writing is
                the oldest finished one
``data_path``   jobs and frames end to end with random stalls on every port: 6+2, 4+2
                and RAID 5 stripes out to the drives, a read-modify-write checked
                against a full recomputation, drive in, host out with completions in
                order, cancels of every kind (one event each, none for an ended
                transfer), unmatched and malformed frames counted, single and double
                flips through ``INJECT``, a flush of every kind of open work, the rate
                test, a ``buf_clk`` reset in mid-traffic with a job in the first cycle
                the port takes one and the ``cmd_clk`` ports quiet from the third
                ``cmd_clk`` edge of it, resets of ``buf_clk``, ``drive_rdata_rst`` and
                ``drive_wdata_rst`` alone with every port idle, each followed by a
                transfer, on every edge in reset every ready and valid of that
                domain's ports low, ``FLUSH_DONE`` offered only with every unit's
                event FIFO empty, a drive out cancelled in the stage in front of its
                sender, and 24 host-in cancels against the last word of their
                transfer at offsets on both sides of the kill, with and without port
                stalls (each transfer ends
                once, every cancelled one counts its last frame as unmatched, both
                outcomes and a dropped commit are seen)
==============  ======================================================================

``make data-mutants`` plants 31 faults in copies of the sources, and each must make the
check aimed at it fail: a duplicated SECDED column, the GF polynomial 0x11B, a fold that writes
Q when it should not, grants out of order in the switch, a wrong frame index in ``DWDATA``
tags, a completion that overtakes its data, a cancel event for a closed transfer,
``FLUSH_DONE`` ahead of its cancels, a unit counted as flushed while its event FIFO still
holds a cancel, a queued drive out that a cancel misses, an ignored double-bit error, a
corrected-error counter that never counts, an injection of one bit instead of two, beats
dropped under back-pressure, a sender at half rate, a ready high in reset, a run flag
cleared only on a clock edge, a register port ready in reset, the RAM attribute that
keeps the banks in DP16KD, and three faults in the counters (a fold that drops the events
of its own cycle, a clear that leaves the stored total in force, a read in the second
fold cycle that misses the fold registers), a bank stage that takes the grant a cycle
early, a cancel search that misses the drive-out stage, a kill that never reaches the
frame parser, a commit that is written although its frame was killed in its last
cycle, a term ring that always wraps after six terms, a write that ignores the word in
the accumulators, a lane that keeps issuing after a cancel, a Q matrix taken from the
second ring place for a one-term job, and drive-out jobs routed to host out.
``MUTANT_ONLY`` names the rows to run. Since the units' idle flags come back through
a register, the flush test no longer catches the fault of a unit counted as flushed while
its event FIFO still holds a cancel, because the merge has emptied those FIFOs by then.
A first fault for the RAM check
(18-bit RAMs in the bank) turned out equivalent, because yosys still builds eight
2,048 x 9 RAMs from it.

Not covered here: line coverage, the four-state Icarus run, the small-write rate at
45,000 writes a second (only the lane time is measured), a reset of ``drive_rdata_rst``
or ``drive_wdata_rst`` alone in mid-traffic, ``cmd_rst`` alone, and the data path's
placement in the full design.
