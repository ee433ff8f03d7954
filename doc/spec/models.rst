Protocol models
===============

Two protocols carry most of the ordering risk in this design: the replay of frames on
each link, and the messages between stripe operations, the lock manager, the drive bridge
and the host bridge. Each has a small Murphi model in ``formal/murphi``, checked by rumur
at the smallest size at which requests collide. A third model, of the lock manager's
pipeline, is described with the lock manager. A fourth follows the operation engine of
the tree manager pass by pass, because its passes read and write the state of the
operations with messages that can be stale. The models check ownership, data, order
and deadlock, and any message that arrives in a state that does not expect it is an
error.

``make model`` runs every model in the folder with two threads and stops with an error if
one fails, runs past five minutes, or rumur is missing. The engine model runs in two
sizes. ``make model-negative`` builds
each model in this part with one rule taken out and expects each copy to fail with a
named message. Rumur is run with ``--deadlock-detection stuck``, so a state with no
enabled rule is an error, and each of the two models has a rule that is enabled only
when all its work is done. Each also states, as a liveness property, that its work can
always be finished from every reachable state. Unhit cover points count as errors, so every
path that a check relies on is shown to be reached.

===============  ==========  ============  ======  =============================================
model            states      rules fired   time    faults per run
===============  ==========  ============  ======  =============================================
link replay      2,478,978   8,102,672     23 s    up to five drops or corruptions, one link loss
lock completion  855,054     3,188,678     44 s    one, of any kind
engine passes    3,994,040   10,648,004    239 s   one drive or host link loss
engine passes,   2,234,475   7,436,182     239 s   one drive or host link loss
two operations
===============  ==========  ============  ======  =============================================

Times are for rumur 2025.02.02 with two threads, including the liveness proof.

Link replay
-----------

The model has one direction pair of a link. The transmitter sends numbered data frames
with a window of three, and the receiver answers with ACK and NAK. Both directions are
in-order channels of three frames that can drop or corrupt a frame. A corrupted frame
reaches the receiver as a bad frame, and a corrupted ACK or NAK is dropped, as a receiver
drops every bad frame. Sequence numbers count modulo 8. Ten payloads are offered in all,
so the sequence numbers wrap. The receiver follows the table in the link specification
(Links, Acknowledge and replay), the transmitter replays on a NAK or a replay timeout,
ignores a NAK that acknowledges nothing new while a replay is running, and retrains at
the fourth replay without progress, keeping all sequence state. A link loss opens a new
epoch at both ends with fresh sequence numbers, and frames of the old epoch stay in the
channels so that the epoch check is exercised.

============================================  ==============================================
check                                         meaning
============================================  ==============================================
frame delivered out of order or twice         the receiver delivers payloads in order,
                                              with none repeated or skipped, within an epoch
frame of an old epoch delivered               no frame of an earlier epoch is delivered
acknowledged frames were delivered            the transmitter never frees a frame that the
                                              receiver has not delivered
reply acknowledges a frame never sent         every ACK or NAK that is accepted lies in the
                                              transmitter's unacknowledged range
every replay answers a fault                  replays never outnumber faults
one fault costs at most one replay            with one fault, at most one replay and no
                                              retrain
every offered frame delivered (liveness)      from every state the run can still deliver
                                              every payload
============================================  ==============================================

The property asked of the link is that one corrupted frame never uses up the replay
limit. We check the stronger form above, that no fault costs more than one replay,
because it holds for any window and any limit. In the model, with three frames in flight
behind a loss, the single NAK and the silent drop of later frames are what keep it true.

Rules for the link RTL
~~~~~~~~~~~~~~~~~~~~~~

#. A frame of another epoch is dropped whole. Its acknowledge number and NAK bit are
   ignored too, because a stale acknowledge would free frames of the new epoch that were
   never delivered.
#. Fewer than half the sequence numbers may be unacknowledged. With "earlier" defined as
   1 to 511 behind the expected number, the transmitter must stop at 511 unacknowledged
   frames. At 512, a replayed duplicate reads as out of order, draws a NAK and costs a
   replay with no fault behind it (see ``link_window_half``).
#. The replay timer must not expire while an answer to the oldest unacknowledged frame
   can still arrive. The model lets the timeout fire only when nothing is in flight in
   either direction and no answer waits at the receiver. The timer therefore has to
   exceed the longest round trip, including the time a scheduled acknowledge can wait for
   the next frame header, and it restarts when a replay starts.
#. A corrupted frame is treated as lost. Its epoch and sequence number cannot be trusted,
   so it only ever leads to a NAK.
#. A frame can be delivered and then lost with its acknowledge in a link loss. The sender
   cannot tell, so the layers above must treat every unacknowledged frame of a lost epoch
   as possibly delivered. For write children this is why a failed write leaves its stripe
   in doubt.

Decisions and findings
~~~~~~~~~~~~~~~~~~~~~~

The rule that ignores a NAK acknowledging nothing new during a replay is not needed by
any checked property. With one NAK per loss and an ACK for every duplicate, a second NAK
during a replay only appears when a replayed frame is itself lost. Ignoring that NAK is
safe, but recovery then waits for the replay timer instead of restarting the replay at
once. We keep the rule as specified and give the case a test (``link_nak_during_replay``).

Four replays without progress do retrain the link in the model, but only with four or
more faults on the same frames.

What the link model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Credits, frame classes and frame lengths. Every frame is a one-slot message.
* Data frames in the reverse direction. Acknowledges travel only in their own frames,
  so the acknowledge field riding on a data header is not modelled separately.
* Training. A link loss moves both ends to the new epoch in one step, which is
  equivalent because neither end sends frames while training.
* The epoch counter wrapping modulo 8. The model has two epochs.
* The acknowledge delay. A scheduled acknowledge can wait any number of steps but is
  always sent in the end.

Lock and completion messages
----------------------------

The model has two parents, two stripes, two members and two chunk slots, and runs two
commands, each a read or a write of either stripe from either parent. Member 0 holds the
chunk that every write changes and member 1 the parity. The other data chunks of a
stripe never change and are left out, so a read-modify-write reads the old data and
parity and writes new ones, and a reconstruct-write writes both without reading. Every
chunk holds the grant number of the write that wrote it, so a parity chunk is correct
when it holds the same number as its data chunk.

A write asks the lock manager for its stripe, takes a slot and requests its host data,
sends its read children (read-modify-write only), then its write descriptors, then the
write data once the reads are back and the host data has arrived. Reads take no lock and
send one read child. The lock manager, the drive bridge and the host bridge each handle
one message at a time from in-order queues. The drive bridge answers an abort of a write
still waiting for data with an error completion and writes nothing, and reports quiesce
when no child of an older epoch remains. One fault can happen in a run, chosen from a
drive link loss, a host link loss, a reset of cmd_clk or buf_clk, a double-bit error in a
write's slot, and a member failing a child (a failed write may have landed).

=================================================  =========================================
check                                              meaning
=================================================  =========================================
one writer per stripe                              no two writes hold a stripe at once
lock holder matches the operation                  the lock table and the operations agree
second grant to one parent, grant without a        every grant answers one request, in
request, release by a parent that does not hold    request order per stripe
the stripe
write data taken from another operation's host     a write sends only its own host data
data
parity computed from a mix of two writers' data    a read-modify-write reads data and parity
                                                   of the same write
write landed after a newer write to the same       no write lands on a member after a later
stripe                                             grant's write to that stripe
parity matches data at rest unless in doubt        an unlocked stripe that is not in doubt
                                                   has correct parity
parent completed before a child                    an operation ends only when no child is
                                                   outstanding
completion, abort, data or descriptor that a       every message finds a state expecting it
state does not expect
every command finishes (liveness)                  from every state the run can still finish
                                                   every command
=================================================  =========================================

Rules for the command path and the drive bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. A stripe is marked in doubt before any write data of an operation leaves, and the
   mark is removed only when that operation ends with every write child successful. A
   failed operation, whatever the cause, leaves the mark set, and the marks survive a
   reset of cmd_clk or buf_clk. Marking only the stripes with a write in flight at a
   drive link loss is not enough. A write child that has already completed, while its
   operation has not, leaves new data beside old parity and is missed (see
   ``lock_doubt_completed_child``). The same holds for a failure with no link loss at all
   (a host link loss, a member error, a double-bit error after some data has left).
#. A write of a stripe in doubt is a reconstruct-write, and its success clears the mark.
#. No descriptor of a new drive epoch leaves before the drive bridge's quiesce report for
   that epoch. Without the wait, an old write still queued at the bridge lands after a
   new write to the same stripe, and a new child can take the tag of an old child that
   the bridge still holds.
#. A failed operation sends an abort for every write child whose data has not all left
   and releases its lock and slots only when every child has completed, been aborted, or
   been failed by a link loss.
#. Host write data is matched to its slot by the slot number and the slot generation in
   the data request tag. Data for a free slot, or with another generation, is dropped and
   counted. A failed write can then free its slot at once, and late data that it asked
   for can never be taken by the next write in that slot (see ``lock_late_host_data``).
   The generation must not wrap while data of an old generation can still arrive.
#. Completions and quiesce reports of another drive epoch, and host data of another host
   epoch, are dropped.

Decisions and findings
~~~~~~~~~~~~~~~~~~~~~~

A write whose host data is late can fail while data is still due, and the next write
can take the freed slot before the late frames arrive. We considered keeping a failed
operation's slots until the data it requested has come back or the host link is lost.
The slot generation in the data request tag gives the same protection without holding
slots, so the model uses the generation and a failed write frees its slots at once.

A write that fails without a drive link loss, after some of its data may have landed,
leaves parity stale. The first rule above covers every cause in one place, because the
mark is set before the data leaves and only a full success removes it.

A bridge that reports quiesce protects the child tags as well as the data. In the
negative run without the wait, the first failure found is a tag collision at the bridge,
and the landing-order failure follows when tags do not collide.

What the lock and completion model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* More than one fault in a run. A run with two faults of any kinds passed once with
  4,073,778 states in 252 s (4 min 26 s of wall time), too close to the limit to be the
  standard run.
* More than two commands, more than one chunk per write, RAID geometry and parity
  arithmetic. Data and parity are tracked as version numbers.
* The link layer. The drive and host links are reliable in-order queues that a loss
  flushes, which the link replay model justifies.
* The lock manager's pipeline, which has its own model.
* A member failing a write child before its data has arrived, credits, commands that
  arrive while the drive link is down, and completions to the host after a host link
  loss.

Engine passes
-------------

``formal/murphi/cmd_pass.m`` follows the operation engine of the command tree pipeline
cycle by cycle, one rule per cmd_clk cycle. It has the engine's tables (operation record
and start entry, context and masks, position entries, child table, tag free list with
generations, live, setup and progress flags, first-start queue and slot reservation),
the six pass stages with the job port able to stall the commit, the registered pickers
with the committing operation masked out, and the lookup stage with one read a cycle in
turn for the wire, event and completion inputs. Around it are the parts of the walk stage
that decide when an operation number and its record exist (the new command pass with its
acquire loaded in T, the record and start entry written in C, the operation-done pass
that returns the number), the lock merge with releases first, a lock manager that grants
exactly 4 cycles after it accepts an acquire or a release, and the grant loader.

The far side is one state per child. The queue engine and the drive TX put the
descriptor on the wire, which sends a wire pulse, and the bridge completes the child
when its data has all arrived (a write), with its data or ahead of its last data
frames (a read), or after an ``ABORT``. Drive transfers end with one event each. A drive
link loss drops the read data still in the link, so a ``DRIVE_IN`` of the old epoch
that has not landed ends only when it is cancelled. Read data that is late after the
one fault of a run has come is left out, because it is then only a delay. Pulses, completions and events wait
in their queues for any number of cycles, so each can be stale when its pass runs.

Every child carries the number of the command it serves, and so does every message about
it. That number is only used by the checks.

The standard size has one operation number, two child tags, two positions and two
commands, so the number and the tags are reused. Each command is a read or a write of
one or two chunks. The second size has two operation numbers, one position and two
commands on two stripes, so two operations fail and sweep at once. One fault can happen
in a run, a drive link loss or a host link loss.

======================================================  ====================================
check                                                   meaning
======================================================  ====================================
pass acts on a message of an earlier incarnation, or    a pass that passes the revalidation
of a freed child                                        acts on the operation and child
                                                        that the message was sent for
wire pulse, event or completion of an open child        the revalidation never drops a
dropped                                                 message that the operation still
                                                        waits for
pass reads an operation record before it is written,    records and start entries are
grant before the operation start entry is written       undefined from the operation-done
                                                        pass until C
child freed twice, child freed by another               each child is freed once, by its
incarnation, operation finished with a child still      own operation, which has no child
open                                                    left open when it finishes
acquire from an operation that still holds or waits,    operation numbers come back only
release by an operation that does not hold              after their release
cancel answer read for another child                    the drive TX answer is the one for
                                                        the child that the pass cancelled
wire pulse, completion or event that the child or       every message finds a state
transfer does not expect                                expecting it
first-start queue written twice in one cycle            the walk stage and the grant loader
                                                        never push in the same cycle
every command finishes (liveness)                       from every state the run can still
                                                        finish every command
======================================================  ====================================

Cover points show a stale wire pulse dropped in the lookup by its generation, one
dropped by the revalidation in its pass, a stale pulse looked up in the cycle in which
its tag is written, and a tag handed out again while a pulse of its earlier child waits.

Rules for the engine RTL
~~~~~~~~~~~~~~~~~~~~~~~~

#. The finish pass that frees a child clears the mask bits of its position in the same
   commit. The revalidation then drops a wire pulse of that child, which can still be
   queued after a link loss has completed it (see ``cmd_pass_freed_child_pulse``).
#. A sweep pass that cancels a descriptor in the drive TX raises the cancel from the
   position entry in cycle 3 and takes the answer in cycle 4, so its ``ABORT`` is in the
   same commit. The answer must not wait for a later pass. The pickers mask only the
   committing operation, so another operation's sweep pass can run in between and send
   its own cancel (see ``cmd_pass_cancel_answer``).
#. The revalidation compares the position entry with the tag and generation that the
   pulse or completion itself carries. An event carries no generation and is compared
   with the generation that the lookup found, which is safe because an operation frees
   no child while one of its transfers is open.
#. The lookup stage drops a wire pulse of a read child or of another generation. It
   drops nothing else, and a completion or event always reaches its pass.
#. A drive epoch change arms every live operation, and a progress pass fails an
   operation that still has a ``DRIVE_IN`` of an earlier drive epoch open, so that its
   sweep cancels it. The pass judges the reads against the epoch its choose stage saw,
   and arms itself again at its commit if the epoch has moved since. Without the check a
   read whose child completed before the loss never finishes
   (``cmd_pass_no_cut_check``), and without the second arming the check can miss the
   change (``cmd_pass_no_rearm``).
#. The live flag is set by the commit of the first setup pass and cleared by the last
   finish pass, with the operation-done message. Every message pass and every progress
   pass checks it before it reads anything else of the operation.

Decisions and findings
~~~~~~~~~~~~~~~~~~~~~~

The child table is a block RAM, and a lookup can read the entry that the commit writes in
the same cycle, which gives no defined data. The model shows that only a stale wire pulse
meets such a write, when the finish pass frees its tag or a setup pass takes it again.
Because the pass compares the position entry with the pulse and not with the record
found, any record leads to the same outcome as the old one, so the model keeps the old
entry and the RTL needs no bypass there.

The grant comes two cycles after the record and the start entry are written, and the
early acquire is safe with that margin. With the grant 2 cycles after the acquire, the
grant loader reads the start entry in the cycle it is written.

The first model of the sweep read the drive TX answer in the next sweep pass, as the
design first said. The two-operation size failed in 972,643 states. Two writes on two
stripes each had a child queued in the drive TX and waited for host data when the host
link was lost. Operation 1 sent its cancel, operation 0 ran next because operation 1 was
masked, sent its own cancel, and operation 1 then read the answer for operation 0's
child. With one child given and the other still queued, a given child is left without
its ``ABORT`` and never completes, so its operation and its lock never end.

The standard size first failed in 1,509,729 states. A 2-chunk write lost the drive link
after one descriptor reached the wire, so its pulse was still queued when both children
completed not ready. The first finish pass freed that child, the pulse reached its pass
while the second child was still held, and it passed the revalidation because the
operation was live, the mask bit was still set and the position entry still named the
child. It set ``sent`` on a freed child. Nothing goes wrong in the present finish
sequence, but any later change that lets a finishing operation act on ``sent`` would
send data for a freed tag, so the mask bit is cleared with the child.

A host link loss between T and C of a new command finds its parent not yet busy, because
the parent flags are written in C, while the acquire has already left. The model marks
only parents whose record is written, so it does not decide this case. The walk stage
must set the host-lost flag in C when the loss came after T.

What the engine model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``HOST_IN`` and ``HOST_OUT`` passes. The host data of a write arrives in one step that
  arms progress, and a read completes without ``HOST_OUT``. The host side has no child,
  so nothing of it goes through the lookup stage.
* ``PARITY_GEN``, folds, read-modify-writes and reconstruct-writes. Every write is a
  full-stripe write and every position has one child.
* Slots, which the model folds into the child tags for the reservation.
* The in-doubt table, ``FLUSH`` and a reset of cmd_clk, member errors, and more than one
  fault in a run.
* A frame given to the link and lost before the wire. It is reported as a queued child
  would be, so the model gives and sends in one step.
* More than two operations, a third command in the two-operation size (over 13 million
  states without finishing in 241 s), and two positions with two operations (9.3 million
  states in the safety search, with the liveness proof past five minutes).
* Fixed picker order. The pickers take any flagged operation, which covers every order.

Counterexamples and tests
-------------------------

Every failure found by the models, with the rule that was taken out, is a directed test
case in ``tests/cases/models``.

================================  ===================================  =========================================
test case                         rule taken out                       failure
================================  ===================================  =========================================
``link_stale_epoch``              epoch check on receive               a frame sent before a link loss is
                                                                       delivered as the first frame of the new
                                                                       epoch
``link_nak_per_frame``            silent drop of later frames          a second NAK for a frame behind a loss
                                                                       arrives after the replay and starts a
                                                                       second replay for one fault
``link_window_half``              window below half the sequence       a replayed duplicate four behind reads as
                                  space (4 of 8 unacknowledged)        out of order and draws a NAK and a replay
``link_nak_during_replay``        none (found while checking the       a replayed frame is corrupted, its NAK is
                                  ignore rule)                         ignored and recovery waits for the timer
``lock_quiesce_tag_reuse``        quiesce wait                         a new child reuses the tag of an old-epoch
                                                                       child still at the bridge
``lock_quiesce_old_write``        quiesce wait                         an old write queued at the bridge lands
                                                                       after a new write to the same stripe
``lock_late_host_data``           slot generation check                host data of a failed write arrives for a
                                                                       freed slot
``lock_doubt_completed_child``    in-doubt mark before data leaves     a completed data write of an unfinished
                                                                       operation leaves parity stale and
                                                                       unmarked
``lock_doubt_after_reset``        marks kept through a core reset      a cmd_clk reset clears the mark and the
                                                                       next read-modify-write uses stale parity
``lock_early_release``            release only after every child       a failed write releases its lock while a
                                                                       read child is outstanding, whose
                                                                       completion then finds no child
``cmd_pass_freed_child_pulse``    mask bits cleared with the child     a wire pulse of a child freed by the
                                  (also revalidation, or its mask      first finish pass acts on the finishing
                                  bit)                                 operation
``cmd_pass_cancel_answer``        answer read in the pass that         a sweep pass reads the drive TX answer
                                  cancels                              for another operation's child
``cmd_pass_reused_tag_pulse``     generation compare of wire pulses    a pulse of a read child acts on the write
                                                                       child that took its tag again under the
                                                                       same operation number
``cmd_pass_number_reuse``         grant 4 cycles after the acquire,    the grant loader reads a start entry in
                                  operation-done with the last         the cycle it is written, or a reused
                                  finish pass                          number is set up while its last child is
                                                                       still held
================================  ===================================  =========================================
