Links
=====

Both links carry the same frames. The host link has four lanes each way and the drive
link eight, each lane at 600 Mb/s with a forwarded clock. We treat a link as a stream of
32-bit link words. The drive link moves one link word per 150 MHz cycle and the host link
one every two cycles.

Lanes and bit order
-------------------

Each lane moves one nibble per 150 MHz cycle, and bit 0 of the nibble is the first on the
wire. On the drive link, lane ``i`` carries bits ``[4i+3:4i]`` of the link word. On the
host link, the first cycle of a link word carries bits ``[15:0]`` and the second bits
``[31:16]``, and lane ``i`` carries bits ``[4i+3:4i]`` of that half. Bytes of a link word
go on the wire lowest byte first, so byte ``k`` of a frame is bits ``[8(k%4)+7:8(k%4)]``
of link word ``k/4``.

Training
--------

A link is in one of three states, ``DOWN``, ``TRAIN`` and ``UP``. While not ``UP``, every
lane of a transmitter sends the 16-nibble training block below, over and over, starting at
nibble 0. On the host link, nibble 0 of the block always falls in the first cycle of a
link word.

======  =========  ==========================================================
nibble  value      use
======  =========  ==========================================================
0       ``0xF``    marker
1-3     ``0x0``
4       status     bit 0 ``aligned``, bit 1 ``ready``, bits 2 and 3 zero
5       epoch      bits 2 to 0 the link epoch, bit 3 zero
6-7     ``0x0``
8-11    ``0xA``    transitions for the eye search
12-13   ``0x5``
14-15   ``0x0``
======  =========  ==========================================================

The block contains exactly one run of four ones, the marker, so the receiver finds the
nibble boundary by choosing the one of four offsets into its last eight bits at which the
marker reads ``0xF``. It then removes lane-to-lane skew by delaying each lane until all
markers arrive in the same cycle (up to three cycles of skew are removed). Before that,
the receiver sets each lane's input delay to the middle of the range of taps over which
the block is received without error. A receiver whose lanes all show the block without
error at one offset for 4 blocks in a row is ``aligned`` and says so in the status nibble
it sends.

A transmitter sets ``ready`` once its own receiver is aligned and it has received a block
with ``aligned`` set. An end goes ``UP`` when it has sent at least 8 blocks with ``ready``
and received at least one with ``ready``. It finishes the current block and then sends
link words (idle words and frames), starting with an idle word. A receiver that is
``ready`` and finds, at a block boundary, an idle word instead of a marker knows that the
far end is ``UP``. That idle word is the first link word and counts as the idle word in
front of the first frame, so the far end may start a frame in the very next word. For
example, the drive bridge may send its last training block, one idle word and then the
header of its quiesce report.

The initiator owns the epoch of each link. The bridge takes the epoch from the training
blocks it receives. When the epoch in received blocks differs from the bridge's own, the
bridge flushes its replay buffer and credits, restarts its sequence numbers, and (drive
bridge) starts the quiesce report for the old epoch. A bridge that leaves reset has no
epoch and holds no children. It takes the epoch of the first training block it receives
and sends no quiesce report.

Training that has not reached ``UP`` within 100 µs is a failure. The initiator counts
the loss, moves the link to the next epoch, and trains again. The same happens when the
forwarded clock of the receive side stops for 2 µs.

An end that is ``UP`` and receives a training block (a marker on every lane at one
offset for two blocks) goes back to ``TRAIN``. This is a retrain, which keeps the
sequence numbers, the replay buffer and the credits.

Link words and frames
---------------------

When ``UP``, a transmitter sends the idle word ``0x5A5A5A5A`` whenever it has no frame to
send, and at least one idle word between two frames. A frame is a header of two link
words, its payload, and a CRC word.

=====  ==========  ============================================================
word   bits        field
=====  ==========  ============================================================
0      3:0         type
0      6:4         epoch
0      7           credit valid
0      17:8        sequence number
0      27:18       acknowledge: sequence number of the last good frame received
0      28          NAK
0      29          reserved, zero
0      31:30       credit class of the limit in word 1
1      5:0         credit limit, cumulative frames of that class, modulo 64
1      13:6        payload length in link words (0 to 128)
1      31:14       tag
=====  ==========  ============================================================

The CRC word is CRC-32 with the IEEE 802.3 polynomial ``0x04C11DB7``, reflected, with
initial value and final XOR ``0xFFFFFFFF``, over the header and payload bytes in wire
order. A receiver treats a frame as bad when its CRC does not match, its type is unknown,
or its length differs from the fixed length of its type. The frame ends where its length
says, so a payload word may equal the idle word (host data and parity can hold any
value). After a bad frame the receiver waits for an idle word before it looks for the
next header.

Acknowledge and replay
----------------------

Every frame except ``ACK`` has a sequence number. Sequence numbers start at 0 in each
epoch and count modulo 1024. The receiver keeps the next expected sequence number and
follows these rules.

=======================================  ===============================================
received                                 action
=======================================  ===============================================
good frame, expected sequence number     deliver, advance, clear the NAK-sent flag,
                                         schedule an acknowledge
good frame, earlier (duplicate)          drop, schedule an acknowledge
good frame, later (out of order)         drop, send a NAK unless the NAK-sent flag is set,
                                         then set it
bad frame                                drop, send a NAK unless the NAK-sent flag is set,
                                         then set it
frame of another epoch                   drop silently, with its acknowledge and NAK
=======================================  ===============================================

"Earlier" means ``(expected - seq) mod 1024`` is between 1 and 511. The acknowledge
field of every header the receiver's own transmitter sends carries the last good
sequence number. A NAK is sent at once in an ``ACK`` frame with the NAK bit set. A
scheduled acknowledge rides on the next frame header, or goes in an ``ACK`` frame when
no frame starts within 64 cycles of 150 MHz.

The transmitter keeps every sent frame in its replay buffer until it is acknowledged. An
acknowledge or NAK whose sequence number is in the unacknowledged range frees every frame
up to it. If that frees at least one frame it is progress, which clears the replay count
and restarts the replay timer. A NAK starts a replay of every unacknowledged frame from
the oldest, unless a replay is already running and the NAK acknowledges nothing new, in
which case it is ignored. When the replay timer (2,048 cycles of 150 MHz, running while
frames are unacknowledged, and restarted when a replay starts) expires, the transmitter
replays the same way. Each replay
started counts, and the fourth replay without progress sends the link to ``TRAIN`` for a
retrain, after which the replay runs again. At most 511 frames are unacknowledged, because a frame 1 to 511 behind the expected one
is a duplicate, and
the replay buffer (4 KiB, two block RAMs) limits the frames in flight before that.

Credits
-------

Each receiver has one buffer per credit class and advertises, per class, a cumulative
limit: the number of frames of that class it has taken out of its buffer plus the
buffer's size in frames, modulo 64. A buffer holds at most 31 frames. A transmitter sends
a frame of a class only while the limit minus the frames of that class it has sent
(counted once, replays excluded), modulo 64, is between 1 and 31. Headers carry one class's limit at a time, and the receiver's transmitter rotates
through the classes. Credits restart at zero in each epoch, and no frame of a class is
sent until a limit has been received for it.

Link epochs and loss
--------------------

Every descriptor, data request, data frame and completion carries the link epoch in its
header. The frame producers stamp the epoch they were given, and the link drops, on
transmit and on receive, any frame whose epoch is not the link's current one. A link is
lost when training fails or the forwarded clock stops. On loss both ends flush their
replay buffers and credits, restart sequence numbers, and move to the next epoch
(modulo 8). The core also moves both links to a new epoch after a reset of cmd_clk or
buf_clk alone, and moves the drive link on once more, without a loss, when a quiesce wait
has come round to the epoch it awaits (Command path, Drive link loss).

The initiator keeps each link's epoch, and whether the link has been ``UP`` in it,
through every reset except the board reset. A reset of a transmit domain after the link
was ``UP`` is a loss even when cmd_clk is reset with it, as on a loss of PLL lock, so the
link moves to the next epoch and the bridge restarts its sequence numbers with ours.
