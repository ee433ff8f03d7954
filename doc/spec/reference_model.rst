Reference and bridge models
===========================

The reference model is a C++17 library that runs inside the testbench process. It holds
the virtual drive table and the contents of every member block, follows the traffic that
the two bridge models see, and checks each descriptor, landed write, read block and
completion against what the specification says the core must do. The same library
contains the two bridge models, each built on a link endpoint written from the link
specification, and a small DPI-C surface. Everything is built into one static archive by
``make model-lib`` and tested by ``make model-test``.

The model is event driven rather than a replay of a precomputed trace, because the core
is free to order children across members, reads against overlapping writes, and the
moment a link loss cuts a command. The model therefore predicts a set of children per
stripe operation and narrows its prediction as the bridges report what happened.

What the model predicts
-----------------------

Front end
~~~~~~~~~

A command is rejected at once, with no children, when one of these holds. When several
hold, the command completes with the worst of them in the order of the status table.

=====================================================  ==================
condition                                              status
=====================================================  ==================
opcode other than ``0x01`` or ``0x02``                 invalid opcode
number of blocks (zero-based) above 255                invalid field
namespace 0, above 8, or not enabled                   invalid namespace
``slba + blocks`` beyond ``stripes * d``               LBA out of range
drive link down, or a member of the set absent         not ready
=====================================================  ==================

A command that arrives between a drive link loss and the first descriptor after the drive
bridge's QREP may complete at once with not ready. The model accepts that, or a normal
outcome if children appear.

Stripe operations
~~~~~~~~~~~~~~~~~

A command is walked one stripe at a time. For each stripe it touches the model expects
one stripe operation, with the children below (``k`` data chunks written, ``d`` data
chunks per stripe, ``n`` members).

==========================  =====================================  =====================================
operation                   first phase                            second phase
==========================  =====================================  =====================================
read                        ``k`` reads of the data chunks         none
full-stripe write           ``n`` writes: every data chunk, P, Q   none
read-modify-write           reads of the ``k`` old chunks, P, Q    writes of the ``k`` chunks, P', Q'
                            (``k+2``; ``k+1`` for RAID 5)          (``k+2``; ``k+1`` for RAID 5)
reconstruct-write           ``d-k`` reads of the other data        writes of the ``k`` chunks, P, Q
(stripe in doubt)           chunks                                 (``k+2``; ``k+1`` for RAID 5)
==========================  =====================================  =====================================

Every child carries namespace 1, zero-based block count 0, member LBA ``base + s`` and
stripe number ``s``. Placement is the left-symmetric one of the mapping section. Every
child of one operation carries the same stripe operation number. Exactly one child of a
command has the first flag, and it belongs to the first stripe in walk order. It is a
read of a read or a read-modify-write, a write of a full-stripe write, and either kind
in a reconstruct-write. The order across members is free, except that in a
read-modify-write the write of each block (data, P or Q) reaches the drive bridge only
after the read of that same block has run there. The write descriptors of P' and Q' may
arrive before the reads of the data chunks have run, because the command path queues
each write once its own old block has landed and holds back only the data. In a
reconstruct-write no written block is read, so its writes may arrive before any of its
reads. Whether P' and Q' were built from all of the old data is shown by the data check
below.

Data
~~~~

New data chunks must land exactly as the host sent them. A full-stripe or
reconstruct-write computes P and Q from all data chunks. A read-modify-write folds
``D ^ D'`` into the old P and Q that its reads returned (``Q' = Q ^ g^j (D ^ D')``), so
the model reproduces what the parity lanes compute even when the old parity was wrong.
GF(2^8) uses the polynomial ``0x11D`` and ``g = 2``. Read data reaching the host must
equal what the drive bridge returned for that child, and every block of a successful
read must arrive whole.

Two writers never hold one stripe: the first descriptor of a write operation must reach
the drive bridge after every child of the previous write operation on that stripe has
completed or been dropped there.

Completion status
~~~~~~~~~~~~~~~~~

A parent's status is the worst of its children's DCPL statuses and of any failure inside
the core that the scenario announces (``expect_op_failure``, for a double-bit error or
lost host data). The order is that of the status table, read error being the worst. A
child still open at a drive link loss counts as not ready. A child whose DCPL was queued
but not yet acknowledged at the loss counts as either its own status or not ready, so the
model accepts every status that such choices can give. A read child of a command that
was live at a loss counts the same way even when its DCPL had arrived, because its data
can still wait in the receive buffer and be dropped with the loss. A stripe operation whose children
did not all appear is accepted only when the operation failed or a loss cut it.

Stripes in doubt
~~~~~~~~~~~~~~~~

The model keeps the core's table of stripes in doubt with the rules of the command path.
A write operation that has sent write data leaves its stripe as follows when it ends.

=========================================================  ================================
outcome of the write children                              table entry afterwards
=========================================================  ================================
every one succeeded                                        removed
not all succeeded, and one may have landed                 kept
none may have landed                                       as before the operation
=========================================================  ================================

A write may have landed when it completed with success, or failed without our own
``ABORT`` after its data started to leave. A write that the core never queued, or that
was withdrawn, did not succeed. A read-modify-write whose D' landed before a double-bit
error, lost host data or a member error stopped P' or Q' therefore leaves its stripe in
doubt, and so does one that a drive link loss cut after its data left.

Several outcomes cannot be seen at the bridge. A write child that failed with an error
status, or that was open at a drive epoch change and then dropped, may or may not have
sent data, and a completion that was not acknowledged at the change may or may not have
reached the core. A reset of cmd_clk or buf_clk looks like an epoch change of both
links, and it settles the mark of every operation that had sent write data instead of
letting the operation end. The model therefore holds for each stripe which states of the
table are possible and accepts every kind of write that one of them allows. The first
read descriptor of the next partial write shows which state the core had, because a
read-modify-write and a reconstruct-write read disjoint members, and the model keeps
that state from then on.

When a mark could find the table of 32 entries full, the model also accepts a
reconstruct-write for every partial write to that virtual drive, because the core then
marks the whole drive until a register write clears it.

End of run
~~~~~~~~~~

``Model::finish`` reports every command still open (except those lost with the host
link), every child that never completed, every descriptor that could not be tied to a
command, and every written stripe whose P or Q no longer matches its data, leaving out
the stripes that may be in doubt. Fresh media holds a pattern whose parity does not
match, so a stripe is checked only if it was consistent before its first write or a
whole-stripe write has made it so. ``Model::expected_parity`` gives the P and Q to
preload for stripes that a test wants consistent from the start.

How it is called
----------------

The bridges report events to observers, and the model is one. A testbench attaches it
with ``add_observer`` on both bridges (``hba::Environment`` does this). The core's parent
number is tied to a command by the first WREQ that names it, by the CPL, or as soon as
the descriptors seen under that number fit exactly one open command. The core frees the
number when it sends the completion, so a new command can use it before the old CPL
reaches the host bridge. A descriptor that does not fit the command tied to its number
therefore starts a new tie once every child of that command has finished.

=======================  ==================================================================
header                   contents
=======================  ==================================================================
``hba/common.hpp``       sizes, status codes and their order, frame types and classes, tags,
                         descriptor and command encoding, ``default_block``
``hba/model.hpp``        GF(2^8), placement, ``check_command``, ``plan_op``,
                         ``plan_command``, ``write_images``, and the stateful ``Model``
``hba/events.hpp``       ``HostObserver``, ``DriveObserver``, ``Completion``
``hba/link.hpp``         ``LinkEndpoint``, header encoding, ``link_crc``
``hba/bridges.hpp``      ``HostBridge``, ``DriveBridge`` with their fault hooks and records
``hba/environment.hpp``  bridges and model wired together, scenario registry for DPI-C runs
=======================  ==================================================================

Each bridge is clocked once per 150 MHz cycle of each of its clocks with one raw nibble
per lane (bit 0 earliest) and the simulation time in ps. The DPI-C imports in
``model/dpi/hba_dpi.svh`` pack the nibbles one lane a nibble, lane ``i`` in bits
``[4i+3:4i]``.

=======================  =====================================================================
function                 use
=======================  =====================================================================
``hba_start``            create the environment and start the named scenario with a seed
``hba_host_rx``          nibbles from the core's host transmit pins
``hba_host_tx``          nibbles for the core's host receive pins, and the forwarded clock
                         enable; runs one scenario tick
``hba_drive_rx``         nibbles from the core's drive transmit pins
``hba_drive_tx``         nibbles for the core's drive receive pins, and the clock enable
``hba_request``          next request of the scenario to the testbench (codes are the
                         testbench's own)
``hba_member_present``   the drive sideband present bit of a member
``hba_done``             the scenario has finished
``hba_finish``           end checks; prints every failure and returns their number
=======================  =====================================================================

Link endpoint
-------------

The endpoint implements the link specification for the bridge side, and for the initiator
side only so that two endpoints can be tested back to back. It finds each lane's offset
from the marker, removes up to 3 cycles of skew, and treats the lanes as aligned after 4
whole training blocks on every lane. It has no eye search, because the testbench gives it
clean bits. After training it sends an idle word first, so the far receiver sees one at
the block boundary. While taking link words it returns to ``TRAIN`` when two whole
training blocks arrive on every deskewed lane 16 cycles apart.

Frames are queued per credit class and served in turn, so classes may pass each other on
the wire while each keeps its order. A transmitter fills the acknowledge and credit
fields again on every replay. A received credit limit is taken only when it lies less
than 32 ahead of the one held, and a class may send while its credit, limit minus frames
sent modulo 64, is between 1 and 31. Buffers therefore stay below 32 frames.

======================================  ===============  ======================================
figure                                  host, drive      note
======================================  ===============  ======================================
receive buffer CMD, DESC, DATA, CPL     16, 4, 24, 16    frames; a class the bridge never
                                        and 4, 24,       receives still gets a small buffer
                                        24, 4
replay buffer                           4,096 bytes      header and CRC counted
replay timer                            2,048 cycles     from the link specification
acknowledge wait                        64 cycles        from the link specification
credit update wait                      16 cycles        before a credit-only ``ACK`` frame
credit refresh                          1,024 cycles     one ``ACK`` frame when no header went
training limit (initiator role)         15,000 cycles    100 µs
======================================  ===============  ======================================

Fault hooks corrupt the CRC of the next frames sent (``corrupt_next``), stop the
transmitter and its forwarded clock (``set_dead``), force a retrain, and hold a class's
credits (``hold_credits``) to stall the far end.

Bridge models
-------------

The host bridge sends each command as one CMD frame and reports the time of the last
nibble of every transmission of it. It answers a WREQ with the eight WDATA frames of the
requested block, collects RDATA by parent and block, and resolves them when the CPL names
the CID. At a new epoch it forgets every open command and register request, as the real
host bridge does.

The drive bridge holds eight sparse members. A block never written reads as
``default_block(member, lba)``, a fixed pattern that never contains the idle word. A read
child runs as soon as its member has room and returns its data and DCPL after the
latency. The DCPL is queued only after the last DRDATA frame has left, so the core never
sees a read complete ahead of its data. A write child runs once its eight DWDATA frames
have arrived and lands after the latency. An ABORT of a write still waiting for data
completes it with ``ST_ABORTED`` and writes nothing, and any other ABORT is ignored. Data
frames for no open write child are dropped and counted.

After its own reset the bridge has no epoch. It takes the epoch of the first training
block and sends no QREP, as the link specification requires.

At an epoch change the old epoch's reads and incomplete writes are dropped, and writes
with all their data are carried out, dropped, or alternately both
(``set_in_flight_policy``). When no old-epoch child is left the bridge queues a QREP for
the old epoch. A DESC that arrives before that QREP has left is recorded as a protocol
breach. The bridge records the time of the first nibble of every DESC and, for every
member block, the parent, stripe operation and time of each write that landed, in order.
``fail_next`` makes matching children complete with a given status and write nothing, and
``set_member_absent`` completes every child of that member at once with not ready and
drives its present bit low. A scenario that holds a member absent also tells the model
(``Model::set_member_present``), which then expects commands to that set to be rejected.

=================================  ===========  ================================================
figure                             value        note
=================================  ===========  ================================================
child latency                      20 µs        assumed figure; read descriptor to its data,
                                                last write data to the completion
children running per member        16           assumed figure; more wait in member order
=================================  ===========  ================================================

Readings of the specification
-----------------------------

These points are not settled by the specification. The model follows the reading given
here, and each can be changed in one place if the specification decides otherwise.

* A payload word equal to the idle word makes a frame bad, as the link specification
  says. Host data or a computed P or Q with that word at a word boundary could then never
  cross the link. Scenarios must keep it out of their data.
* The credit compare needs buffers below 32 frames, which the link specification does not
  state.
