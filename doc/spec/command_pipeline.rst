Command tree pipeline
=====================

The tree manager is built as two stages that own their tables and talk through short
FIFOs. The walk stage takes commands from the front end, keeps the parents and their
walks, creates stripe operations and asks for their locks. The operation engine owns
every stripe operation from its setup to its finish. It takes one pass at a time through
a six-cycle pipeline, where the table read, the decision and the write-back each have
their own registered stage. The behaviour at the ports is the one of the command path
specification (stripe operations, completion, failures, link loss, reset and stripes in
doubt). This part says how the work is split and timed.

We spend cycles instead of logic depth. At the rated loads the engine is busy for about
a fifth of the cmd_clk cycles (see Load below), so one pass in flight is enough, and with
one pass in flight no two passes ever see each other's state half written. The few
places where a stage reads state that another one writes are listed under Hazards, each
with the rule that makes it safe.

Structure
---------

==================  ==================================================  ===================================
stage               owns                                                work
==================  ==================================================  ===================================
front end           virtual drive table, capacities, command queue      frame checks, division, rotation,
                                                                        register requests
walk stage          parents, walk words, parent and operation free      commands, walks, lock acquires,
                    lists, open-operation counts, host-lost flags       operation records, parent completion
operation engine    operation records (read only), context and masks,   setup, data path events, child
                    positions, children, slots, child tags, in-doubt    completions, wire pulses, progress,
                    table, setup queues                                 failure sweep, finish
queue engines       descriptor queues, outstanding children             frame of a take given a cycle later
drive TX            frame choice, cancels, aborts, wire record          cancel lookup with the frame
==================  ==================================================  ===================================

``cmd_tree`` is the wrapper of the two stages (``cmd_walk`` and ``cmd_engine``), with the
lock request merge, the job port merge and the FIFOs between them, so the hierarchy above
it is unchanged.

Walk stage
----------

The walk stage takes one pass at a time. A pass starts in a select cycle, in which a new
command comes first, then an operation-done message from the engine, then the next
stripe of a walk, then one step of the host-loss sweep.

=====================  =======  ==========================================================
table                  entries  content and place
=====================  =======  ==========================================================
walk words             64       status, open operations, stripe, chunk, rotation, blocks
                                left, block, CID, virtual drive, write, FUA, stamp
                                (106 bits, 3 DP16KD)
parent free list       64       counter from 0 after a reset, then a FIFO of returned
                                numbers (LUT RAM)
operation free list    64       as the parent free list
parent flags           64 each  busy, walking, room for another operation, host lost,
                                swept after a loss (flip-flops)
counts                          open commands of each virtual drive
=====================  =======  ==========================================================

The command at the head of the front end queue has its geometry registered in every
cycle, so a command is taken from the second cycle it is shown, and then only when a
parent is free and, unless it was rejected, an operation too.

=====  ==========================================================================
cycle  new command pass
=====  ==========================================================================
T      Take the command, pop a parent and, for a command that passed its checks,
       an operation number. A write loads the lock acquire ``{op, {vd, stripe}}``
       into the acquire register, so the acquire is accepted in the next cycle.
P      Chunk count, kind and slot need of the first stripe operation.
R      Role of each set position (data chunk index, P, Q, unused), touched
       positions, drive link member of each position, setup visit order.
C      Write the operation record, the start entry, the drive TX's operation details
       and the walk word, and set the parent flags. A read goes into the engine's
       first-start queue. A rejected command loads a ``HOST_CPL`` instead, creates
       nothing and gives its parent back.
=====  ==========================================================================

A walk pass has a read cycle in front, in which the walk word comes out of RAM. It pops
its operation number in C, only when it creates an operation, so a walk pass that finds
its host lost or its command failed has nothing to give back. Its lock acquire is also
loaded in C. An operation-done pass gives the operation number back in its select cycle,
reads the walk word, merges the status and counts the operation out, and in its last
cycle issues the parent's ``HOST_CPL`` when the walk is over and this was its last
operation. A ``HOST_CPL`` goes into a register and from there into a queue of four in
front of the job port. The queue's room is itself a register, so a pass waits only when
the queue is full and never on the job port's ready. A last cycle that can issue a
``HOST_CPL`` waits on a full queue before a host link loss in that cycle is known, which
keeps the loss off the stall. It then also waits when the loss drops the completion. The pass lengths are 4 cycles for a new command, 5 for a walk, 4 for an
operation done and 3 for a sweep step. Every pass writes its walk word in its last cycle,
because the next pass may read the same parent in the cycle after.

The acquire of a new command is accepted in the cycle after T, two cycles before its
record is written in C. That is safe because the lock manager answers exactly 4 cycles
after acceptance, so the grant always comes two cycles after the record and the start
entry are in place.

The rules of the walk are those of the command path specification. A new command goes
ahead of every walk, a command has at most 4 operations open, and a walk goes on only
while more than 4 operations are free. The walk picker is a registered first-one over
``busy & walking & room``, computed with the parent of the pass in C masked out.

A command that lost its host is still made when its acquire is already in, and its parent
is flagged as lost in C. The flag is set when the front end marked the command (below),
when a loss came anywhere from T to C, or when the parent's flag is already set. The
first setup pass then fails the operation, and the parent completes without a ``CPL``
and is counted as dropped. A rejected command whose host is lost sends no ``CPL`` either.

Operation engine
----------------

Tables
~~~~~~

=====================  =======  =========================================================  ========
table                  entries  content                                                    place
=====================  =======  =========================================================  ========
operation record       64       written once by the walk stage when the operation is       5 DP16KD
                                made (176 bits, listed below)
context and masks      64       every field the engine changes (159 bits) and the 15       8 DP16KD
                                position masks of 8 bits
positions              64       the 8 position entries of an operation in one word,        9 DP16KD
                                each read child, generation and slot and write child,
                                generation and slot (320 bits)
children               256      busy, generation, operation, position, write, slot         1 DP16KD
child tags             256      generations and the FIFO of returned tags                  2 DP16KD
                                (``cmd_child_alloc``)
slots                  32       free bit, generation (10 bits), owning position            flip-flops
in-doubt table         32       ``cmd_doubt``, with its lookup registered                  flip-flops
operation flags        64 each  started, setup in progress, progress pending               flip-flops
setup queues           64 each  first starts, first starts handed over by a release,       LUT RAM
                                other starts, each operation number, slot need and a
                                reconstruct flag
start entries          64       first flag and slot need, read by the grant loader         LUT RAM
=====================  =======  =========================================================  ========

The operation record holds the kind as planned (read, full-stripe, partial write), the
write and first flags, parent, virtual drive, CID, first block, first chunk, chunk
count, stripe, level and member count. For each of the 8 positions it holds the role
(2 bits), touched bit, data chunk index and drive link member, and it lists the
positions in setup visit order, which starts at the first data position of the operation
and wraps. With the roles and the order worked out once in the walk stage, the engine
never does modular arithmetic on positions.

The positions of an operation are one RAM word, read with the record and the context in
the select cycle, so the choose stage picks its entry from registers instead of
addressing a RAM. The context holds every field that changes after creation, including
these, which let a step be split into passes:

=====================  ====  ===========================================================
field                  bits  use
=====================  ====  ===========================================================
setup cursor           5     next visit index (0 to 8) and read-or-write sub-step
reserve left           4     slots still reserved for this setup
banks used             8     banks that already hold a slot of this operation
last read slot         5     slot of the read just made, where an RMW builds P' or Q'
chunk slots            35    slot of each data chunk, so ``PARITY_GEN`` and the extra
                             fold are built without reading the positions
swept, sweep cursor    7     failure sweep done, position and item
finishing, cursor      6     finish started, position and read-or-write of the child
                             to free next
=====================  ====  ===========================================================

Passes
~~~~~~

Every pass goes through the same six stages. The next pass is selected in the cycle after
its commit, so exactly one pass is ever in flight.

=====  ===========  ==========================================================================
cycle  stage        work
=====  ===========  ==========================================================================
0      select       Choose the pass (priority below) and present the operation number to the
                    record, context and position RAMs.
1      read         RAM data into registers. The offered child tag, the host-lost flag of the
                    parent and the cancel answer flags are sampled, and the position of an
                    event is looked up from its slot.
2      choose       Decide the action and the position of the pass, and the slot (in a bank
                    the operation does not use yet, where one is free). Compare the stripe
                    key with the 32 in-doubt keys.
3      fetch        The chosen position's entry, role, chunk, member and block offset and
                    the slot's next generation into registers. Encode the in-doubt hit and
                    a free entry. A sweep pass sends the cancel of a queued write to the
                    drive TX.
4      assemble     Build the job, the descriptor push, the cancel, the abort, the lock
                    release, the new context, masks and positions and the table writes,
                    into the commit register. The drive TX answer to a cancel sent in
                    fetch is read here.
5      commit       Write the RAMs and flip-flop tables in the first commit cycle, and present
                    the job, push, cancel, abort, release and operation-done message. The
                    cycle repeats until every one of them is taken together.
=====  ===========  ==========================================================================

The tables take a pass from registers in its first commit cycle, while the handshakes
may wait for their readies. Nothing reads the tables in between, because the next pass is
selected only after the handshakes. A descriptor push leaves in the cycle its job is
taken at the job port, so a ``DRIVE_IN`` is never behind the read descriptor it belongs
to.

Select priority:

#. the ``FLUSH`` after a reset,
#. the head of the first-start queue, if its slot need fits the unreserved free slots,
#. the head of the hand-off queue, if it fits and no first start waits for slots,
#. a wire pulse,
#. a data path event (``FLUSH_DONE``, ``ECC_CORRECTED`` and events of an operation that
   has not started are taken here without a pass),
#. a child completion,
#. an operation with progress pending (registered picker),
#. an operation with its setup in progress (registered picker),
#. the head of the other-start queue, if it fits and no first start waits for slots.

Whether a need fits is read from a registered table of 16 bits, bit ``k`` set when ``k``
slots are free and unreserved, which each commit updates. The pickers are registered
first-ones over 64 flags, sampled with the operation of the committing pass masked out.
A flag set by a commit is therefore seen one cycle late, which only delays a pass, and a
pass never runs twice for one flag. Every pass also rechecks its trigger in the context
it reads, so a pass that finds nothing to do writes nothing and clears its progress flag.

Setup
~~~~~

An operation enters a setup queue when it is ready: a read when the walk stage creates
it, a write when its grant arrives. There are three queues. The first-start queue holds
the reads of new commands and the writes of new commands granted at once, so its
entries are at least one command frame apart. The hand-off queue holds first operations
whose grant came from another operation's release, and the other-start queue every later
operation of a walk. A grant is direct when it comes exactly 4 cycles after its acquire
was accepted. The grant loader reads the start entry and pushes the operation into its
queue, which shows it to the select cycle after the grant. When the walk stage pushes a
read into the same queue in the same cycle, the grant waits a cycle in a holding
register.

The first setup pass reserves the slot need of the operation, looks the stripe up in the
in-doubt table, and makes the first child at the first position. A partial write that hits
in the table, or whose virtual drive is flagged, becomes a reconstruct-write. Its need is
then the member count, and it is checked again in assemble. If it does not fit, the pass
makes no child and rewrites the head of its queue with the new need and the reconstruct
flag, so the operation waits there and starts as a reconstruct-write. Each following pass
makes one child. Positions with nothing to make are skipped by the choose stage from the
roles and the kind. A read-modify-write makes the read child of a position and then its
write child. The pass that makes the last child also gives back the reservation it did
not use, marks the setup done and arms progress.

After its first pass an operation goes on at the priority of a setup in progress, so a
command's first child needs one pass and the rest of its setup never holds up the next
command. Setups of several operations can therefore interleave, and the reservation
keeps each one from running out of slots half way. An operation at the head of a queue
that does not fit waits there, and while a first start or a hand-off waits for slots no
later start may take them.

A setup pass checks the host-lost flag of its parent in read and again in assemble. A
write whose parent has lost its host ends its setup there and fails with data transfer
error, and a read is marked discard, so no host work follows a loss. A setup pass of an
operation that is already failing only ends the setup.

Events, completions and wire pulses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events carry their operation and slot, and the slot table gives the position. Completions
and wire pulses name only the child. They pass a lookup stage that reads the child table,
wire pulses first, and wait in one result register with the record found. A wire pulse for
a read child, or with a generation that does not match, is dropped there, and a
completion that does not match is counted as stale.

The record can be stale by the time its pass runs, so the pass revalidates it. It acts only
if the operation has started, the position's mask bit of that direction is set, its done
bit is clear, and the position entry names the same child and generation. The generation
compared is the one the pulse or completion carries. A lookup in the cycle that a finish
pass frees the child can still find it busy, and the revalidation drops it because the
finish pass has cleared the mask bit (below). Anything else is dropped. Each of these passes updates the masks and counters, fails the operation on
an error status, and arms progress. A failure takes the first cause only, raises the
operation-failed event, and makes the following progress passes sweep.

Progress
~~~~~~~~

A progress pass takes one action, chosen in cycle 2 from the registered masks:
``HOST_OUT``, a descriptor push, ``DRIVE_OUT``, a fold, ``PARITY_GEN``, the extra fold,
an ``ABORT``, or a finish step. It arms itself again when it did something. A progress
pass of an operation whose setup is not done does nothing.

A progress pass also applies a host link loss. When the parent has lost its host, a write
that still waits for host data fails with data transfer error and a read is marked
discard. A ``HOST_OUT`` is also held back in assemble if the host is lost by then.

A drive link loss is applied the same way. The context keeps the drive epoch of each
position's ``DRIVE_IN``, and a change of ``drive_epoch`` arms every started operation.
A progress pass of an operation that is not failing and still has a ``DRIVE_IN`` of an
earlier epoch open fails it with not ready, and the sweep cancels that transfer. The
choose stage compares the reads with the epoch of that cycle, so a progress pass that
commits after the epoch has moved again arms itself once more.

A failing operation sweeps once, one item a pass, before any other failing action. The
items of each position, in order, are:

#. cancel an open ``DRIVE_IN`` and, in the drive TX, a read child not yet completed,
#. cancel an open ``DRIVE_OUT``,
#. settle a write never queued, cancel a queued write in the drive TX, or abort a write
   whose data did not all leave,
#. cancel an open ``HOST_IN``.

The cancel of a queued write leaves for the drive TX from the fetch stage, taken from the
position entry, and the drive TX answers in the next cycle, which is the pass's assemble
stage. When the answer says the descriptor was given, the same pass sends the ``ABORT``.
The answer must not wait for a later pass. The pickers mask only the committing
operation, so another operation's sweep pass can send its own cancel in between, and
the drive TX keeps only the last answer. The engine pass model found exactly that trace
with the answer read in the next pass. A cancel that finds the child not yet given
drops it in the drive TX, which reports it aborted, and no ``ABORT`` is sent.

Finish
~~~~~~

The first finish pass sends the lock release of a write, settles or removes the in-doubt
mark and frees the first child and its slot. Each following pass frees one child, read
before write of each position, because the tag FIFO takes one a cycle, and a slot freed
with it. A slot that the read and write child of a position share goes back with the
write child. Every pass that frees a child clears that child's mask bit, so a wire pulse
or completion that passed the lookup before the free fails the revalidation while the
operation finishes. The engine pass model found that trace with the mask bits kept. The last pass clears the started flag and sends an operation-done message
``{op, parent, status}`` to the walk stage. The started flag and the message leave in
the same commit, so the walk stage can hand the number out again at once.

What passes between the stages
------------------------------

=========================  ===============  ===============  ======  =====  ==========================
path                       from             to               bits    depth  when full
=========================  ===============  ===============  ======  =====  ==========================
checked commands           front end        walk stage       96      4      front end stalls at the
                                                                            next command frame
lock acquires              walk stage       lock merge       42      1      never full, accepted in
                                                                            the next cycle
lock releases              engine           lock merge       6       2      finish pass waits
first starts               walk stage,      engine           11      64     never full, one entry per
                           grant loader                                     operation
hand-off starts            grant loader     engine           11      64     never full
other starts               walk stage,      engine           11      64     never full
                           grant loader
operation done             engine           walk stage       23      4      last finish pass waits
jobs                       engine           job port         dp_job  1      commit waits for the job
                                                                            to be taken
host completions           walk stage       job port         36      5      pass that loads one waits
descriptor pushes          engine           queue engines    26      1      never full
events                     data path        engine           28      1      ready low
completions                completion       lookup stage     27      1      merge holds
                           merge
wire pulses                drive TX         lookup stage     15      256    the drive TX counts a
                                                                            lost pulse
=========================  ===============  ===============  ======  =====  ==========================

The lock merge gives acquires priority over releases. Acquires come at most once in 4
cycles and the lock manager takes a request in every cycle, so a release waits a cycle at
most and the one-entry acquire register is always empty when the walk stage loads it. The
job port gives the engine's job priority over the walk stage's ``HOST_CPL``. A
``HOST_CPL`` is issued only after the walk stage has the operation-done message, which
comes after the last ``HOST_OUT_DONE`` of a read, so the data path still sees every
``HOST_OUT`` of a command before its completion.

Hazards
-------

======================================  =========================================================
hazard                                  resolution
======================================  =========================================================
two steps on one operation              one pass in flight
picker a cycle behind a commit          committing operation masked out, trigger rechecked in the
                                        pass
record written while the engine reads   the walk stage writes a record only for a new operation,
                                        before its start entry or grant exists
acquire sent before the record          grant exactly 4 cycles after acceptance, record and start
                                        entry written 2 cycles after it
acquire and release in one cycle        acquires first, a release waits a cycle at most
operation number reused for an          the number goes back to the free list only after the last
acquire before its release              finish pass, several passes after the release
stale child record from the lookup      revalidated against started flag, mask and done bits and
                                        position entry
slots taken by interleaved setups       slots reserved for the whole setup by its first pass, and
                                        a reconstruct-write checked again before its first child
free in-doubt entry                     encoded in cycle 3, written in cycle 5, one pass in flight
same stripe marked by two operations    impossible, the lock is held from setup to release
next writer's in-doubt lookup after a   mark updated in the commit that sends the release, lookup
release                                 at least 7 cycles after that commit
cancel answers of two sweeps            cancel sent in fetch, answer read in assemble of the same
                                        pass
stale wire pulse of a freed child       mask bit cleared by the finish pass that frees it
read descriptor ahead of its            push leaves with its job at the job port
``DRIVE_IN``
host loss while a pass is in flight     host-lost flags set in the loss cycle and checked again
                                        in assemble by every pass that issues host work, all
                                        started operations armed
drive epoch change while a pass is in   all started operations armed, and a progress pass whose
flight                                  choose stage saw the old epoch armed again at its commit
``DRIVE_IN_DONE`` crossing the cancel   the data path ends a transfer once and gives no event for
of a read cut by a drive link loss      a cancel that comes after the end, so either event ends
                                        the transfer
walk word read right after its write    written in the last cycle of its pass
parent number reused under an           a parent is freed only after its last operation is done
operation
======================================  =========================================================

Order kept
----------

* Overlapping writes are granted in the order of their acquires. The walk stage sends
  acquires in command order, except that a new command's first operation goes ahead of
  an earlier command's walk.
* Within an operation every action follows the rules of the stripe operations. A write
  descriptor of a read-modify-write is pushed only after its old block has landed, data
  leaves only after its descriptor is on the wire and never before the stripe is
  complete, and a read completes only after its last ``HOST_OUT_DONE``.
* Exactly one child per command carries the first flag, the first child that the first
  operation makes.
* Descriptors of different operations may reach a member queue in an order of their
  own, because setups interleave. The reference model leaves the order across
  operations free.

Failures, link loss and reset
-----------------------------

A drive link loss reaches the engine as completions with status not ready from the queue
engines, and as the epoch change that the progress passes check against the open reads.
Each completion pass fails the operation, which sweeps, and its finish releases the lock
and sends the operation-done message, after which the walk stage completes the parent
with the worst status. An operation in setup ends its setup at its next setup pass
and then sweeps the children it has made.

The front end, the walk stage and the engine see a host link loss one cycle after the
link, each from a register of its own, together with the new host epoch. For the path the
link moved one cycle later than it did, and a job made in that cycle carries the old
epoch, which the link drops. A host link loss sets the host-lost flag of every busy
parent and clears every walking flag in the cycle the stages see it, arms progress for every started operation, and starts the
walk stage's sweep, which drops the parents that have no open operation. Each parent with
open operations is dropped, and counted, when its last operation is done.

A command whose frame began before a host link loss belongs to the lost host. The front
end counts losses in two bits and stamps each command with the count at its first word,
and a command whose stamp is old is marked lost at the head of the queue. We count
losses rather than compare epochs, because the epoch also moves on the advance requested
after a reset of cmd_clk, which loses no command. A frame takes far less time than a
retrain, so the count cannot wrap under a waiting command. The front end assumes that no
frame of a lost epoch starts after the loss pulse.

A reset of cmd_clk clears every flag, queue and pipeline register of both stages. The
engine's first pass issues ``FLUSH``, the walk stage takes no command until
``FLUSH_DONE`` has come back and both epochs have moved, and the in-doubt table, the
slot generations and the child tag generations keep their contents. RAM contents left
from before the reset are never read, because the started flags and the free lists start
empty. A reset that comes while a commit waits for the job port finds that commit's table
writes done. For a ``DRIVE_OUT`` that never left, that leaves its stripe in doubt, which
only costs the next write a reconstruct.

In-doubt marks are looked up in the first setup pass of a partial write, marked in the
progress pass of the first ``DRIVE_OUT``, and settled or removed in the first finish
pass, with the rules of the stripes-in-doubt section. A write whose first ``DRIVE_OUT``
found the table full is counted for its virtual drive in ``cmd_doubt``. Its first finish
pass takes the count back and, if the stripe must stay in doubt, writes a settled entry
from that pass's own lookup or flags the virtual drive.

Drive TX take
-------------

The drive TX takes the chosen descriptor without waiting for its cancel lookup. The
lookup is registered with the frame, and a cancelled child is dropped in the frame's first
cycle, before any word is valid, and reported as aborted. A take therefore waits until
the report register is empty. The descriptor counts as given in the frame's first cycle,
and the answer to a cancel in that cycle looks at the frame too. The queue engine adds
the child to its outstanding table then, so a child taken in the cycle of a drive link
loss is given in the next and is flushed with the others.

Front end
---------

The front end keeps its checks, its queue of four and its register handling. Three paths
change.

The division takes one quotient nibble a stage. The dividend is 36 bits (the block number
is below ``2^35``), so there are 9 stages, each four restoring bit steps of a 3-bit
remainder against the divisor registered for the command.

The rotation ``s mod n`` is built while the quotient comes out. One stage behind the
divider, each nibble is folded into running residues modulo 3, 5 and 7, with the weights
``2^(i mod 2)``, ``2^(i mod 4)`` and ``2^(i mod 3)`` of bit ``i``. Each step is a constant
table of the residue and the nibble, at most 7 inputs, so it maps to lookups and not to
carry chains. The rotation is picked for the member count in the cycle after the last
quotient nibble, from these residues and the low quotient bits (modulo 6 from the
residues by 2 and 3), and the command enters the queue in that same cycle, so the pick is
chained with the queue write.

A write to the virtual drive table takes two cycles. In the first the entry, its lock
(enabled, open commands or a command in the front end) and the duplicate search of its
map are registered, with one flag for each member count saying whether that many map
entries are all different. In the second the new entry is built from these registers and
written. The capacity of an entry follows the write over three more cycles, one 35-bit
addition a cycle. The range check of a command adds the block count in payload word 13
and compares with the capacity in word 14. The earliest command after a register request
frame checks its range 12 cycles after the capacity is written and its namespace 2 cycles
after the entry is. A register request that follows a write ends 4 cycles after it at the
earliest and reads its answer 2 cycles after its own end, which is the first cycle in
which the new capacity can be read. No check or read therefore sees a table entry or
capacity mid-update.

Logic depth
-----------

We aim for no path over 8 LUT levels, with every carry chain counted as one, and every
wide reduction registered before the cycle that writes its result.

==================================  ======  ==================================================
stage                               levels  widest logic
==================================  ======  ==================================================
front end division, per stage       8       four 3-bit restoring steps
front end rotation residues         3       7-input lookups
front end rotation pick and queue   4       member-count multiplexer into the queue's head
write                                       register or RAM
front end capacity and range        2       one carry chain each
walk stage P and R                  5       count, minimum, role of a position
walk stage C                        3       64-way flag write decode
engine select                       5       fit bit, 9-way priority into the RAM address
engine read, fetch                  3       RAM output into registers, 8-way position pick
engine choose                       8       mask candidates, priority, first-one of 8 or 64
engine in-doubt compare             3       35-bit equality, registered match vector
engine in-doubt encode              4       first-one of 32
engine assemble                     6       one-hot action into field multiplexers, 5-bit
                                            counters
engine commit                       3       flag and slot decode, RAM write enables
pickers                             6       mask, first-one of 64
drive TX take                       4       head valid, builder free, report register free
==================================  ======  ==================================================

Out of context with the lock manager the command path reaches 68.78 MHz (seed 1), 68.27
MHz (seed 2), 66.64 MHz (seed 3) and 62.45 MHz (seed 4) at commit f378110, and routing is
three quarters to four fifths of each worst path. Seeds 2 to 4 end in logic that the
table leaves out, and seed 1 in a part of walk stage C that its row does not count. Seeds
2 and 3 run through the loop between the queue engines and the completion merge. After a
drive link loss the queue engines offer their failed children to the merge, which picks
the lowest-numbered member that offers one, and the ready it sends back pops the chosen
engine's descriptor FIFO in the same cycle. In seed 1 the host-lost flag of the parent,
read in C through a 64-way select, decides whether an operation is made, and the pop of
its number reaches the entry count of the operation free list. Seed 4 runs from the front
end's input ready through a bad frame's error event and the error log's drop check into
the 32-bit adder of the dropped event counter. The status counters add the number of
events of each cycle, so every event flag is an addend on a carry chain rather than a
counter enable.

Load
----

We count passes, since each takes 6 cycles. A progress pass that finds nothing to do is
counted once for every pass that armed it, which is an upper bound. Wire pulses of read
children are dropped in the lookup stage and cost no pass.

==================================  =====  ======  ===========  ====  ========  ======  ======  ======
operation                           setup  events  completions  wire  progress  finish  passes  cycles
==================================  =====  ======  ===========  ====  ========  ======  ======  ======
RAID 6 full-stripe write, 6+2       8      15      8            8     41        8       88      528
RAID 6 4 KiB read-modify-write,     6      9       6            3     27        6       57      342
8 members
read of 6 chunks                    6      12      6            0     25        6       55      330
read of 1 chunk                     1      2       1            0     5         1       10      60
==================================  =====  ======  ===========  ====  ========  ======  ======  ======

================================================  ===========  =============  ===========
load                                              rate         cycles/s       of 75 M
================================================  ===========  =============  ===========
6+2 full-stripe writes at 276 MB/s                11,230 /s    5.9 M          7.9 %
6+2 full-stripe reads at 276 MB/s                 11,230 /s    3.7 M          4.9 %
both at once                                                   9.6 M          12.8 %
4 KiB RAID 6 writes                               45,000 /s    15.4 M         20.5 %
4 KiB reads at the host rate (not rated)          67,400 /s    4.0 M          5.4 %
================================================  ===========  =============  ===========

The walk stage takes about 8 cycles per one-stripe command (new command, operation
done), which is 0.4 M cycles a second at 45,000 writes. A failed full-stripe write costs
about 40 more passes, and a drive link loss with 96 children open about 700 passes, or
56 µs before the last parent has completed. Neither is a rated load.

Latency
-------

The stage rows of the command path latency are committed for this design. Cycles are
cmd_clk cycles, counted as the unit testbench counts them.

=============================================  ======  ==========
stage                                          budget  design max
=============================================  ======  ==========
front end decode and table look-up             8       7
tree manager, first stripe operation           6       6
(lock request or first read pushed)
lock grant (lock manager)                      6       4
slot allocation and queue engine               15      15
(grant to descriptor, writes)
tree manager, slots and queue engine           23      23
(reads, which take no lock)
=============================================  ======  ==========

The front end gets its rotation one cycle after the last quotient nibble, 6 cycles after
the end of the frame, and the command enters the queue in that cycle and reaches the tree
in the next. The walk stage takes it from the cycle after, once no pass is in flight, and
a walk pass selected in the cycle the command first showed ends 4 cycles later. A write's
acquire is accepted one cycle after the take. The queue row is 1 cycle for the grant
loader, at most 5 for a pass in flight, 5 to the commit of the first setup pass and 4 from
the push to the first word at the descriptor port. A read adds the walk stage's wait and
its 4-cycle new command pass to the same engine path. Two first starts never wait for
each other, because command frames are at least 18 words apart at the front end, and a
hand-off never delays a new command's first start, because it waits in a queue of its
own.

At the pins the write path costs 35 cycles of cmd_clk (467 ns). The overview counts the
two frames that can be ahead of a first child at the descriptor port, where a frame takes
10 cycles (133 ns), because a first child that has waited there behind two frames can
still meet a data frame that has just started on the wire. The rows sum to 1,967 ns,
inside the 2 µs cap by 33 ns. The cap, not the rows, is what the core testbench checks.

Size
----

Figures come from synthesizing each unit alone with ``synth_ecp5 -nowidelut``
(``make cmd-size``) on the RTL of f378110. LUT4s leave out carry cells and LUT RAM, as in
the command path run records, and LUT RAM is counted in 16 by 4 cells.

====================================  =======  =====  ========  =======  ===========
stage                                 LUT4     FF     LUT RAM   DP16KD   plan
====================================  =======  =====  ========  =======  ===========
front end and register bus            3,484    2,554  42        0        4,500 / 10
walk stage                            3,315    1,277  25        3
operation engine, with the in-doubt   6,650    4,396  44        25
table
in-doubt table alone                  1,921    1,298  0         0
tree manager (walk stage and engine)  9,965    5,673  69        28       5,500 / 12
queue engine, each                    1,021    404    0         2        1,400 / 2
drive TX                              2,480    786    16        4
====================================  =======  =====  ========  =======  ===========

The tree manager is 1.8 times its plan and 1.15 times the single-sequencer tree it
replaces (8,641 LUT4s and 17 block RAMs), against an estimate of 6,050 LUT4s and 20 block
RAMs. The walk stage came out about twice its estimate of 1,600, and the engine without
the in-doubt table 1.8 times its 2,570. The stage registers, the decision logic that each
pass kind carries, the per-position multiplexers of the record and the word of eight
position entries (7 block RAMs) are where the difference lies. The in-doubt table is
close to its estimate of 1,880 and holds a 7-bit count of unmarked writes for each
virtual drive next to its 32 keys. The front end keeps its 16 register answers in 18 of
its LUT RAM cells. The eight queue engines and the drive TX together take 10,648 LUT4s
against the 11,200 of the plan's queue engine row. The RAMs are mostly 64-entry tables
that need more width than depth, which the device can spare (the whole design used 123 of
208 in its first routed run, against LUT sites at 80%).

Synthesized together with the lock manager (``make cmd-ooc``), the command path takes
27,141 LUT4s, 1,464 carry cells, 16,536 flip-flops, 143 LUT RAM cells and 48 block RAMs
at f378110.

Before the RTL
--------------

The messages of the operations are those that the lock and completion model checks, and
they do not change. The lookup stage and the early acquire are new. A small model of the
engine's passes (``formal/murphi/cmd_pass.m``) is written alongside the RTL, cycle by
cycle, with one operation number reused across two incarnations, two child tags, two
operations that sweep at once, the lookup stage and its revalidation, grants exactly 4
cycles after the acquire, and completions and wire pulses that may be stale. It checks
that no pass acts on a message of an earlier incarnation, that no pass reads a record
before it is written, that every child is freed exactly once, and that every operation
finishes. It added the two rules above, the mask bit cleared with a freed child and the
cancel answer read in the pass that cancels, and its results are given with the
protocol models.

The unit testbench probes ``u_tree`` for its stage latencies: ``cmd_valid``, ``cmd``,
``info_write``, ``info_op``, ``info``, ``push_valid``, ``push_first`` and
``push_entry``, and the one-cycle ``command_take`` with ``command_parent`` and
``command_cid``. It also checks in every cycle that the engine never reserves more slots
than are free, that no wire pulse or completion pass acts on a child the engine has
freed, and that the ``ABORT`` of a cancelled write that had been given leaves before any
other cancel.

Cases to work through
---------------------

#. Two full-stripe writes to stripe S, 18 words apart. The second acquire waits in the lock
   manager, the first operation's finish pass sends the release and updates the in-doubt
   mark in one commit, and the second write's first setup pass looks the stripe up at
   least 7 cycles after that commit.
#. A write arrives while another operation's failure sweep and a walk pass are in
   flight. Its acquire waits for the walk pass, its first start waits for one engine
   pass, and its first descriptor stays within 15 cycles of the grant.
#. A drive link loss in a read-modify-write, after the old D has landed and its fold is
   running and D' is leaving. The queue engines fail the children still queued or
   outstanding, the sweep cancels the ``DRIVE_OUT``, the aborts are dropped while the TX
   holds, the fold's event ends the last transfer, and the stripe stays in doubt because
   D' may have landed.
#. A drive link loss during the setup of a 6+2 write, with three of its eight children
   made. The next setup pass ends the setup, and the sweep cancels the three ``HOST_IN``
   already issued and settles the writes never queued.
#. A reset of cmd_clk with a commit waiting for the job port and three setups
   interleaved. The ``FLUSH`` is the first job, the tables the commit wrote are never read,
   and the pending in-doubt marks settle.
#. A host link loss while one read is mid-setup and another is sending ``HOST_OUT``
   jobs. The first ends its setup as discard, the second issues no further ``HOST_OUT``,
   both complete once their children have, and neither parent sends a ``CPL``.
#. A wire pulse for a write child whose operation has failed, finished and been made
   again under the same number, with the same tag handed out again. The lookup finds the
   new record, the generation differs, and the pulse is dropped.
#. A first start that needs 8 slots while two other setups hold reservations and only 6
   slots are free and unreserved. It waits at the head, no other start goes ahead of it,
   and it goes once 8 unreserved slots are free.
#. A 4 KiB write to a stripe in doubt. The first setup pass hits in the in-doubt table and
   makes a reconstruct-write, whose first child is the write of the new chunk.
#. A RAID 5 write to all 7 data chunks of an 8-member set, which needs the extra fold of
   chunk 6 from the chunk slots in the context.
#. A drive TX take in the very cycle that the sweep cancels a queued write. The frame's
   first cycle gives the descriptor, the answer of that cycle says given, and the same
   sweep pass sends the ``ABORT``.
#. A one-chunk read whose ``DCPL`` has arrived while its last ``DRDATA`` frames wait in
   the link, when the drive link is lost. The epoch change arms the operation, its next
   progress pass finds the ``DRIVE_IN`` of the old epoch open and fails the operation with
   not ready, the sweep cancels the ``DRIVE_IN``, and the cancelled ``DRIVE_IN_DONE``
   ends the last transfer, so the finish frees the slot and the operation.
