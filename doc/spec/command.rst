Command path
============

The command path runs in cmd_clk (75 MHz). It takes command and register frames from the
host link, turns each command into stripe operations and their children, sends the
children to the drive link as descriptors, drives the data path with jobs, and completes
each command once all of its children have completed. It is built from five parts:

* the front end, which checks commands and answers register requests,
* the tree manager, a walk stage and an operation engine that takes one pass at a time
  (command tree pipeline),
* eight queue engines, one for each drive link member,
* the drive TX, which arbitrates between the queues and frames descriptors and aborts,
* the completion path, which matches completions from the drive link against the
  outstanding children.

Front end
---------

A command frame is checked while it streams in. The checks run in this order, and the
first that fails gives the completion status.

=================================================  =================
check                                              status
=================================================  =================
opcode is read (``0x02``) or write (``0x01``)      invalid opcode
namespace is 1 to 8 and its entry enabled          invalid namespace
block count at most 256                            invalid field
last block below the capacity                      LBA out of range
drive link up                                      not ready
=================================================  =================

A command that fails a check still takes a free parent number for its completion, which
is sent at once through a ``HOST_CPL`` job. Frames of another host epoch are dropped.

The first block ``L`` is divided by the data chunk count ``d`` as soon as its two words
have arrived, four words before the end of the frame. The divider takes one nibble of
``L`` a cycle in nine pipeline stages and needs no multiplier. The rotation
``r = s mod n`` of the first stripe follows one cycle after the last nibble, from
residues modulo 3, 5 and 7 that are summed from the quotient bits as they come out,
because 4 is 1 modulo 3, 16 is 1 modulo 5 and 8 is 1 modulo 7. The checked command waits
in a queue of four for the tree manager.

Register requests in 0x0200 to 0x03FF are answered by the front end, which carries each
one out in the two cycles after its frame ends. A write to the virtual drive table
therefore takes effect in order with the command frames around it. Every other address
is forwarded on the register bus, one request at a time. A forwarded request that gets
no answer within 4,095 cycles is answered with the error bit. Every ``REGREQ`` gets
exactly one ``REGRSP``, and the answers leave in the order of the requests.

Requests wait for the register bus and for their answers in a queue of 16, and the input
takes the next frame as soon as a ``REGREQ`` has ended. Take eight reads of ``SCRATCH``
that the host sends back to back, followed by a ``CMD``. The reads go to the management
block one after the other, while the command is checked and queued as it streams in and
reaches the tree manager without waiting for any of their answers.

A ``REGREQ`` that arrives while 16 requests wait behind the one in service is held at its
last word until the oldest of them goes into service. The frames behind it wait with it,
as behind any sink that holds its ready low (Link unit, Sinks). Nothing is dropped, and
below that point no command word is held for register traffic.

Tree manager
------------

The tree manager is a walk stage, which owns the parents and their walks and creates the
stripe operations, and an operation engine, which owns every operation from its setup to
its finish. The engine takes one pass at a time through a pipeline of six registered
stages. Both are described in the command tree pipeline part, with their tables, the
FIFOs between them and the rules that keep them safe.

After a reset the child tags are handed out in order from a counter, and a finished
child goes back through the FIFO. The generations are not reset by a cmd_clk reset.

Walk
----

A command of ``B`` blocks from block ``L`` covers the stripes from ``s = L / d`` on.
The first stripe operation starts at data chunk ``j = L mod d`` and takes
``k = min(d - j, B)`` chunks, and every later one starts at chunk 0. Each stripe
operation carries the member LBA ``base + s`` of its stripe.

For example, a 20-block write from block 147 of a 6+2 RAID 6 set starts in stripe 24
at chunk 3. It makes four stripe operations: chunks 3 to 5 of stripe 24, all of stripes
25 and 26, and chunks 0 to 4 of stripe 27.

The geometry of a new command is looked up while the command waits at the head of the
queue. A write's lock request is accepted in the cycle after the tree manager takes the
command, and its first stripe operation is written three cycles after the take. Each
later stripe of a walk takes one walk pass of five cycles.

A new command always creates its first stripe operation before any earlier command's
walk goes on, and the first child of that operation is made ahead of every other setup.
A command has at most four stripe operations open at once, and four operations are kept
free for new commands, so that a long command never makes a new one wait for an
operation entry. A walk stops early when its command has already failed or
lost its host, and the command then completes once its open operations have.

Stripe operations
-----------------

A read takes no lock. A write asks the lock manager for its stripe (key
``{virtual drive, stripe}``) and does nothing else until the grant. The operation then
takes its chunk slots and children, with each slot in a bank the operation does not use
yet where one is free. The first child that the first stripe operation of a command
queues carries the first-child flag. In a read-modify-write this is a read, because its
writes wait for their old blocks, and in a reconstruct-write it can be a read or one of
the writes that are queued at once. A slot's generation changes every time the slot is
taken, and each ``HOST_IN`` carries it in its ``WREQ`` tag, so host data for an earlier
owner of the slot is dropped by the data path.

==========================================  ===============================  ==========
operation                                   children                         slots
==========================================  ===============================  ==========
RAID 6 full-stripe write, ``n`` members     ``n`` writes                     ``n``
RAID 6 write of ``k < n-2`` chunks          ``k+2`` reads, then ``k+2``      ``2k+2``
                                            writes
RAID 5 full-stripe write, ``n`` members     ``n`` writes                     ``n``
RAID 5 write of ``k < n-1`` chunks          ``k+1`` reads, then ``k+1``      ``2k+1``
                                            writes
reconstruct-write of ``k`` chunks           ``d-k`` reads, ``k+1`` or        ``n``
(stripe in doubt)                           ``k+2`` writes
read of ``k`` chunks                        ``k`` reads                      ``k``
==========================================  ===============================  ==========

Full-stripe write
~~~~~~~~~~~~~~~~~

All ``n`` write descriptors are queued as the slots are taken, together with one
``HOST_IN`` for each data chunk. When every chunk has arrived, one ``PARITY_GEN`` makes
P (and Q for RAID 6) from all data chunks. Each write child then gets its
``DRIVE_OUT`` once the link has reported its descriptor on the wire. Data therefore
never leaves before the whole stripe is in the buffer, and never ahead of its
descriptor.

A ``PARITY_GEN`` job has room for six sources. A RAID 5 set of eight members has seven
data chunks, so the gen covers chunks 0 to 5 and a ``PARITY_FOLD`` with ``fold_p_only``
adds chunk 6 to P afterwards.

Read-modify-write
~~~~~~~~~~~~~~~~~

A write of fewer than ``d`` chunks to a stripe that is not in doubt reads the old data
chunks it replaces, and the old P (and Q). The old P and Q are read straight into the
slots where P' and Q' are built. Each read has its ``DRIVE_IN`` issued before its
descriptor is queued, and the new data comes in through ``HOST_IN`` meanwhile.

Once a position's old chunk has landed, the write descriptor of that position is queued,
so a write never reaches a drive before the read of the same block has finished there.
When the old P and Q have landed, every old chunk and every new chunk is folded into
P' and Q' with one ``PARITY_FOLD`` at a time (P ^= S and Q ^= g^j S), in the order they
arrive. The new data chunk D' leaves as soon as it is in the buffer and its descriptor is
on the wire. P' and Q' leave after the last fold.

Reconstruct-write
~~~~~~~~~~~~~~~~~

A write of fewer than ``d`` chunks to a stripe in doubt reads the data chunks it does
not replace, takes the new ones from the host, and makes P and Q from all of them with
``PARITY_GEN``, as a full-stripe write does. The write descriptors of the new chunks and
of P and Q are queued at once.

Read
~~~~

Each read child has its ``DRIVE_IN`` issued before its descriptor is queued. The chunks
go to the host with ``HOST_OUT`` in block order as they land. The operation completes,
and frees its slots, only after its last ``HOST_OUT_DONE``. The command's ``HOST_CPL``
is issued after that, so the host receives every data frame of a command before its
completion.

A ``HOST_OUT_DONE`` with status ``ECC_ERROR`` means that the chunk had a double-bit error
and none of its frames left. The operation then fails with read error, and none of its
later chunks is sent.

Completion
~~~~~~~~~~

An operation completes when all of its children have completed and all of its data
transfers have ended. A write then releases its lock. A command completes when its walk
is over and its last operation has completed, with the worst status of its operations.
A child's status counts, except that of a child withdrawn by our own ``ABORT``. The
order of the statuses is the one of the frame formats specification.

Queue engines and drive TX
--------------------------

Each member has two descriptor queues, one for the first children of parents and one
for every other child, and a table of its outstanding children. A child is outstanding
from the cycle its descriptor is given to the link until its completion has matched it.
A member takes no further descriptor while it has 16 outstanding children. This limit
is an assumed figure for the drive bridge, which does not yet state one.

The drive TX picks the member of the next frame two cycles ahead, copies that member's
queue head with its valid flag in the next cycle, and takes it in the cycle after. The
queue applies the pop one cycle after the take, from a register, and shows its head as not
valid in that cycle, so a copy made from the old head is dropped and no descriptor is sent
twice. A head that is valid when it is copied is still the same at the take, because a
queue pops only while its head reads as not valid. A member whose head was taken in cycle
``t`` can be taken again from cycle ``t + 4``, which costs nothing because the descriptor
keeps the port busy for ten cycles. A completion from the drive link is compared with the
outstanding tables in the cycle after it arrives and can be taken from the cycle after
that, so each completion frame holds ``drive_cpl_in`` for at least two cycles.

The drive TX sends an ``ABORT`` before any descriptor. It then serves the first-child
queues round robin over the members, except that after four first children in a row
while an ordinary descriptor waits, it sends one ordinary descriptor. The ordinary
queues are served round robin too. A descriptor frame is 10 words and an ``ABORT`` frame
4 words, one word a cycle. Every frame given to the link is remembered in order, and
each ``drive_desc_sent`` pulse takes the oldest, which tells the tree manager that the
descriptor of that child is on the wire.

A cancel from the tree manager acts in the cycle after it is raised, and the drive TX
answers then whether the child had been given. A descriptor taken in the very cycle of
its cancel has therefore gone to the link and gets an ``ABORT``, and one still queued is
dropped and reported aborted. The take itself does not wait for the cancel lookup. A
descriptor counts as given in its frame's first cycle, and a cancelled one is dropped in
that cycle before any of its words is valid.

Nothing is given to the link while the drive link is down, while the path waits for a
quiesce report, or while the reset flush has not finished. ``ABORT`` frames that come up
meanwhile are dropped, because the drive bridge forgets the old epoch's children anyway.

Capacities
----------

================================  =====  ===================================================
item                              count  why
================================  =====  ===================================================
parents                           64     one for each stripe operation
stripe operations                 64     one for each lock
children                          256    an operation never needs more than 14 (a RAID 5
                                         write of 6 chunks). Set-up operations hold at most
                                         32 slots and at most two children more than slots
                                         each, so at most 96 children are open and an
                                         operation waits for slots only
chunk slots                       32     the stripe buffer
open operations per command       4      enough to keep a full-stripe stream busy
operations kept for new commands  4      a new command never waits behind a long walk
first-child queue per member      64     one first child per parent
ordinary queue per member         256    one entry per child at most
outstanding children per member   16     assumed drive bridge figure
in-doubt table                    32     pending marks need at most 10, because a write
                                         holds at least 3 slots. Settled marks stay until
                                         their stripes are rewritten, so the table can fill
                                         with them
frames given and not on the wire  30     the link stores a frame before sending it
descriptors on the wire not yet   256    one entry per child at most
seen by the tree manager
aborts waiting                    32     the tree manager waits when it is full
commands between front end and    4
tree manager
================================  =====  ===================================================

Latency
-------

The committed budget counts cycles of cmd_clk from the last word of a command frame at
``host_cmd_in`` to the first word of its first descriptor at ``drive_desc_out``, for a
command whose stripe is unlocked and whose slots are free. The unit testbench measures
each stage on every command of its back-to-back bursts (bursts of four full-stripe
commands, alternately write and read, and a burst of eight one-chunk reads), and on the
new writes of its hand-off test. The budget is the one of the command tree pipeline. The
measured column is the worst case of the unit test with the lock manager of this design.

==========================================  ======  ========
stage                                       budget  measured
==========================================  ======  ========
front end decode and table look-up          8       7
tree manager, first stripe operation        6       5
(lock request or first read pushed)
lock grant (lock manager)                   6       4
slot allocation and queue engine            15      14
(grant to descriptor, writes)
tree manager, slots and queue engine        23      16
(reads, which take no lock)
==========================================  ======  ========

The descriptor port carries one 32-bit word a cycle, which is half the rate of the
drive wire, so a frame already leaving the port holds a new first child back for up to
ten cycles (133 ns). The test saw waits of up to 5 cycles, which the table leaves out and
the totals include. The worst totals were 31 cycles (413 ns) for a write and 28 cycles
(373 ns) for a read, against the 35 and 31 cycles of the committed rows. The overview
counts the two frames that can be ahead of a first child at the port, so the port wait is
inside its 1,967 ns.

Waits for held resources
~~~~~~~~~~~~~~~~~~~~~~~~

A command whose first stripe operation finds its stripe locked, too few free slots, or
its first member out of credits has to wait for another command's operation or for the
drive, and that wait has no bound of its own. Take the 48-block read that
``core_full_stripe`` sends behind eight 6-block reads. Every 6-block read is one stripe
operation with 6 slots, so five of them fit into the 32 slots and leave 2. The sixth,
seventh and eighth take the slots of the first three to end, and the first operation of
the big read gets its 6 slots only when a fourth read has ended. A read holds its slots
until its last chunk has gone to the host, so at least 4 x 6 = 24 chunks (96 KiB) must
first cross the host link, which takes 98,304 B / 291 MB/s = 338 µs. The open reads
share the link and their chunks leave in the order they land, so each read ends late in
the stream, and the bench measured a slot wait of 409 µs.

The other two resources behave the same way. A write to a stripe that an overlapping
write holds waits for that whole operation. A 4 KiB RAID 6 write holds its lock through
two drive latencies (its reads, then its writes, 20 µs each with the assumed bridge
figure) and the 12 KiB it moves each way at the drive payload rate (about 21 µs each
way), so about 85 µs on an idle link. A member with 16 outstanding children takes no
further descriptor until one of them completes, which is at least one drive latency
after it left.

The same holds for the 64 parents and operation entries. When the host sends many long
commands at once, the operations of the earlier ones take every entry while they wait
for slots, and the next command stays at the head of the queue until one of them ends.

The 2 µs cap therefore applies to the rest of a command's latency. The testbench measures
every command from the end of its CMD frame to its first descriptor at the pins and
subtracts these waits, each counted only while it holds the first child back:

* the command at the head of the queue finds no free parent or operation entry;
* the first stripe operation has asked for its lock, and an earlier request for the
  same stripe has not been released;
* the operation is ready for setup and needs more slots than are free, or it waits in a
  setup queue while a head that goes before it needs more slots than are free (a head
  holds the starts behind it, the first-start queue's head also holds the other two
  queues, and the hand-off queue's head the other-start queue);
* the first child is queued at a member that has no room, or it has been given to the
  link while the drive bridge gives no descriptor credit;
* the path takes no new work (cmd_clk in reset, epochs not yet advanced, reset flush,
  drive link down, or quiesce report awaited);
* a ``REGREQ`` ahead of the command is held at the input because 16 register requests
  already wait (Front end);
* once the path takes work again, the drive TX is giving a descriptor that was already
  queued when the hold ended, counted for the ten cmd_clk cycles that the port takes for
  each of them;
* after the first child has been sent, a frame on the drive link was lost and the
  descriptor waits for its replay.

Slots or room that come free can be taken by another operation before ours gets to
them, so a slot or credit wait runs from its start to the last cycle in which our
operation was still short. What remains must be at most 2 µs on every command of every
scenario.

The backlog of a hold is counted with the hold because commands keep arriving while the
path is held, and their first children then leave one per descriptor time. After the
cmd_clk reset of ``core_reset_cmd``, for example, the drive TX had sixteen descriptors
to give when the quiesce report came, and the last of them, the first child of a read
sent during the hold, was given 2.4 µs later. Everything else on the drive link counts against the
cap, including data frames of other commands that go ahead of the descriptor.

Failures
--------

A stripe operation fails on a double-bit error, on a child that completes with an error,
on host data that cannot arrive, or on a lost link. It cancels every data transfer it
still has open (``HOST_IN_CANCEL``, ``DRIVE_IN_CANCEL``, ``DRIVE_OUT_CANCEL``). A write
child whose descriptor is still queued is cancelled in the drive TX, which drops it and
reports it aborted. A write child whose descriptor has been given to the link, and whose
data has not all left, gets an ``ABORT``. When a cancelled ``DRIVE_OUT`` ends without
``all_sent``, its child gets an ``ABORT`` then. The operation waits for the completion of
every child it has queued and for the end of every transfer, then releases its lock and
slots. The command completes with the worst status.

Drive link loss
~~~~~~~~~~~~~~~

A loss is a ``drive_link_loss`` pulse or a change of ``drive_epoch`` that we did not ask
for. The path sees the drive link's epoch, loss and link state one cycle after the link,
each queue engine and the drive TX from a loss register of its own, so for the path the
link moved one cycle later. A descriptor taken in that cycle carries the old epoch, which
the link drops, and the flush reports its child. Each queue engine then reports every child it held at that moment, queued or
outstanding, as completed with status not ready, and the frames given but not yet on the
wire are forgotten. The reports leave each queue engine through a queue of two, whose
room is a register, so the completion merge's ready goes no further than that queue. A
child waiting in it still counts as outstanding, or keeps its descriptor queue's head
hidden, until the merge takes its report, and a completion of a child held at the loss
matches nothing from the cycle of the loss on. A child taken in the cycle of the loss, or in the cycle before, has
left its queue even though its pop is still pending. It is reported once, from the
outstanding table if it was given and as aborted if it was dropped. The operations fail
and complete as above. Completions of the old epoch that still arrive are dropped,
because they match no outstanding child.

A read child can complete while some of its ``DRDATA`` frames still wait in the link's
receive buffer, which drains at 400 MB/s against 582 MB/s on the wire, and a loss drops
those frames. The data path sees no link epoch and would keep such a ``DRIVE_IN`` open
for good, so the command path ends it. Each ``DRIVE_IN`` is remembered with the drive
epoch it was issued in, and a change of ``drive_epoch`` makes every operation look at
its reads. An operation that still has a ``DRIVE_IN`` of an earlier epoch open fails with
not ready and cancels it. This covers reads, and the old-data reads of a
read-modify-write or reconstruct-write. An operation whose data had all landed goes on
and can complete with success. When the last frames do arrive just before the cancel,
the data path ends the transfer with ``DRIVE_IN_DONE`` and gives no event for the cancel,
so every transfer still ends exactly once.

No descriptor leaves again until the drive bridge reports quiesce. The path awaits the
last epoch in which a descriptor may have been given, which is the epoch left at the
loss if the drive TX took a descriptor in it. A ``QREP`` of the awaited epoch, or of any
later one before the current, ends the wait, because a report covers every earlier
epoch. A loss in an epoch in which nothing was taken leaves the awaited epoch and the
wait as they were. This covers a second loss before the report and a training time-out.
For example, children are open in epoch 2 when the link is lost. The link moves to 3,
nothing is given there, and a training time-out moves it to 4. The bridge never saw 3,
so on seeing 4 it reports 2, and that report ends the wait.

Epochs count modulo 8, so a cable that stays out through eight training time-outs brings
the current epoch round to the awaited one. The bridge may then hold the epoch the link
comes up in, see no change and send no report, and the range above is empty anyway. The
path therefore marks the wait as lapped when a change brings the current epoch to the
awaited one. When the drive link is next up, the path pulses ``drive_advance_req``, which
moves the drive link to the next epoch without counting a loss, and awaits the epoch the
link was up in. The bridge certainly held that epoch, so it sees the change and reports
it, and that report ends the wait. For example, children are open in epoch 1 when the
cable is pulled. Training time-outs move the link through 2 to 7 and 0 back to 1, the
bridge never sees any of them, and the link comes up in 1. The path asks for epoch 2, the
bridge reports 1 on seeing it, and descriptors leave again in 2. A wait that laps again
before the link comes up is handled the same way.

Commands that arrive while the drive link is down complete at once with status not ready.

While the management block holds the drive bridge in reset (the power-on hold or
``SIDEBAND`` bit 1), the bridge can hold no child and will send no report when it comes
back. The path therefore ends the wait and counts nothing as given for as long as it
sees the bridge held. It sees the bridge reset through a two-flop synchronizer on
cmd_clk, a few cycles after the pin.

Host link loss
~~~~~~~~~~~~~~

A loss is a ``host_link_loss`` pulse or a change of ``host_epoch`` that we did not ask
for. As on the drive side, the path sees it one cycle after the link. A reset of host_rx or host_tx alone reaches us the same way. Every open command
loses its host, and so does every command whose frame began before the loss, even one
still waiting in the front end. Write operations still waiting for host data fail and
abort their children. Read operations stop sending data to the host and complete once
their children have. Write operations that have all their data go on to the end. None of
these commands gets a completion, and each is counted as dropped. Their walks stop.

Reset of cmd_clk
~~~~~~~~~~~~~~~~

A reset of cmd_clk alone loses the tree, the queues and the lock manager's table. The
virtual drive table, the in-doubt table and the slot and child generations take only
the board reset and keep their contents. After the reset the path issues ``FLUSH`` as its first job and takes no new
command until ``FLUSH_DONE`` has come back and both link epochs have moved on. It raises
``epoch_advance_req`` for one cycle right after the reset. The quiesce wait, the awaited
epoch and the record of descriptors taken in the current epoch take only the board reset,
because what reached the link is still true after a reset of cmd_clk. The link units
keep their epochs through this reset too. So if descriptors were taken in the epoch
current at the reset, our advance moves the awaited epoch to it, and no descriptor leaves
until a ``QREP`` covers it. A wait that was already running when the reset came, for a
bridge that never saw the current epoch, goes on awaiting the same epoch. After the board
reset the current epoch counts as one in which descriptors were taken.

Stripes in doubt
----------------

A write operation marks its stripe pending in the in-doubt table when it issues its
first ``DRIVE_OUT``. When the operation ends, the mark is removed if every write child
succeeded. It is kept, and settled, if a write may have landed and not all writes
succeeded. A write may have landed when its child completed with success, or failed
without being aborted after its ``DRIVE_OUT``. If no write can have landed, the stripe
goes back to the state it had before the operation.

A reset of cmd_clk alone settles every pending mark, because the operation that held it
is lost with its outcome. A write of fewer than ``d`` chunks to a stripe in doubt is a
reconstruct-write, and a successful full-stripe write or reconstruct-write removes the
mark.

Settled marks stay until their stripes are rewritten, so failed writes can fill the
table. A write whose first ``DRIVE_OUT`` finds no free entry goes on without a mark, and
its outcome decides what happens. If it succeeds, or no write can have landed, it leaves
nothing behind. If its stripe must stay in doubt, it takes a settled entry when it ends,
and when there is still no room its whole virtual drive is treated as in doubt
(``DOUBT_FULL``) until the flag is cleared by a register write. A reset of cmd_clk flags
the virtual drive of every write that was under way without a mark. For example, with 32
settled marks of virtual drive 0, a write to virtual drive 1 that succeeds leaves its
flag clear, and a write to virtual drive 1 whose P child fails sets it.

Limitations
-----------

A child that completes with an error does not make the rest of its command stop early.
The command's later stripe operations that already exist run to their end.
