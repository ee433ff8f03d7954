Link unit in detail
===================

One design, ``link_top``, runs both links. It has three clock domains of its own. The
receive domain (the forwarded clock divided to 150 MHz) trains the lanes, assembles link
words, checks frames and keeps the receive buffers. The transmit domain (tx_pll's
150 MHz) takes frames from the sources into the replay buffer, sends training blocks,
frames and acknowledges, and owns the link state. The core domain (``cmd_clk``) holds the
epoch, decides when the link is lost and answers register reads. The link specification
gives the wire format; this section adds how the unit meets it and the rules that the
specification leaves open.

Receive path
------------

Each lane's raw nibble is registered and kept with the one before it, so that the four
4-bit windows at offsets 0 to 3 of the last eight bits are all available. A lane then
goes through a fixed window and a delay line of up to three cycles. One checker per lane
follows the training block nibble by nibble. Until the word alignment it looks for the
marker in all four windows and follows the block in the window where it found one, and
from the deskew on it follows the deskewed nibble. Link words are formed from the
deskewed lanes: on eight lanes one word each cycle, on four lanes the first cycle gives
bits 15:0 and the second bits 31:16.

The deframer parses each word against the fixed length of the frame type and folds it
into the CRC as it arrives. A frame that is the next expected one of the current epoch is
written into its receive buffer while it arrives, and the buffer entry is committed once
the CRC word matches or rewound otherwise. Buffer A holds every class except ``DATA`` and
buffer B holds ``DATA``. A reader moves committed frames whole into the crossing FIFO of
the sink. It reads a word only while that FIFO, judged two cycles late, holds at most 10
of its 16 words, so every word read from the buffer is written into the FIFO, or dropped,
in the cycle it arrives. A frame counts as taken out of the buffer, and its credit is
returned, when its last word has moved.

============  ==========  =======  ===========================================
class         buffer      credits  words needed (largest frame of the class)
============  ==========  =======  ===========================================
``CMD``       A, 512      16       16 x 18 = 288
``DESC``      A           8        8 x 10 = 80
``CPL``       A           16       16 x 6 = 96
``DATA``      B, 1,024    7        7 x 130 = 910
============  ==========  =======  ===========================================

Buffer A is shared, and the three classes together need 464 of its 512 words. Seven
``DATA`` credits cover the round trip of a credit on the host link, where the far end
sends a 528-byte frame every 264 cycles. From the first word of frame ``n`` on the wire
to its credit reaching the far end takes about 264 (the frame) + 20 (receive pipeline) +
195 (a 130-word frame read out at 100 MHz) + 264 (our own frame in progress) + 64 (the
acknowledge delay) + 30 (far end) = 837 cycles, so about four frames are in flight and
three more absorb a sink that pauses.

Every frame ends in one event for the transmit side. It carries the far end's
acknowledge, NAK bit and credit limit from a good header of the current epoch, and our
own acknowledge or NAK request. The transmit side takes an event every other cycle, which
is faster than frames can end.

Transmit path
-------------

The loader takes whole frames from the three source FIFOs and writes them into the replay
buffer (1,024 words in two block RAMs). A frame gets its sequence number when it is
committed, a cycle after its last word is written, and only then does the sender see it.
A small table gives, for each of the last 64 sequence numbers, where the frame starts, how
long it is, and how far its acknowledge frees the buffer. The sender reads frames from the
buffer in sequence order as they are sent and replayed, and fills in the sequence number,
the acknowledge, NAK and credit fields and the CRC as each frame leaves, so a replayed
frame carries fresh fields. An idle word always follows a frame.

At a frame boundary the loader picks the first source in priority order whose head frame
has a credit of its class and room in the buffer. A frame that lacks credit waits at the
head of its source while the other sources go on. A frame with credit but no room makes
the lower sources wait too, so the priority holds. Credit and space are taken when a frame
is picked. The heads are judged a cycle ahead, the choice is made from those judgements a
cycle before the take, and it is offered to its source from a register, so the source
FIFO's read handshake starts at a flip-flop. Inside a frame the handshake goes by a
register too, which holds the source that the loader will take words from in the next
cycle. Each take then only chooses among next states that were worked out from registers.
The figures catch up with a pick within four cycles, so two picks are at least five
cycles apart, and a choice is dropped if a head word is taken, the loader's state moves
or a flush comes in the cycle before the take. By count of these stages, data frames
given back to back by one source are taken every 132 cycles, as fast as the drive link
sends them. The loader has no time to spare on them, so every cycle it loses on the
drive link is an idle word on the wire. A new credit limit reaches the credit test two
cycles after it arrives, the first limit of a class as well.

A frame of source 0 or 1 is judged only once all of its words are in the source FIFO,
going by the FIFO's read-side level of a cycle before. Those sources run on slower clocks.
A descriptor comes in at one word per cmd_clk cycle, half the rate at which the loader
takes words, so a descriptor picked at its first word used to hold up the data frame it
passes for about 20 cycles instead of 10. With 6 descriptors per 4 KiB RAID 6 write, that
alone cost about 1% of the drive wire. Source 2 frames are longer than their FIFO and are
taken as they come.

A frame of class ``DATA`` from source 1 or 2 is committed only when the sender has started
every committed frame and the frame on the wire ends within six word slots. That is early
enough for data frames to leave back to back. While a data frame is loading (from its
fourth word on) or waits for that moment, a frame of a higher source in another class
passes it. This choice is made a cycle earlier than one at a frame boundary and is
registered, and it is made only when the last offer was at least five cycles before. It
pauses the data frame, and the offer follows once the pause has stopped the takes, three
cycles after the registered choice. The loader then writes the other frame behind the space
it reserved for the data frame, commits it, and goes back to the data frame. The frame
that passes gets the lower sequence number, so the wire still carries frames in sequence
order. For example, a descriptor that reaches the drive link while a write data frame is
loading behind the one on the wire now leaves right after the one on the wire. It used to
wait for both, about 1.2 µs on the drive link. On four lanes the loader runs ahead of the
wire, and the unit test saw a descriptor wait up to 10 µs there. A descriptor therefore
waits for at most the data frame on the wire, or for two when it comes in the last six
word slots of one.

A frame that passed another lies behind it in the buffer, so its acknowledge must not free
the space of the frame it passed. The table keeps, for each frame, the start of the oldest
frame still uncommitted when it was committed, and an acknowledge frees the buffer up to
there. A data frame that was passed and is then dropped (cut by a source reset, malformed
or flushed) leaves its space taken until the frames behind it are acknowledged. Any other
dropped frame gives its space back at once.

The loader stores each frame whole before it can be sent, so a source may pause inside a
frame. Only a frame that passes a data frame is taken meanwhile, so a source must give the
rest of a frame once it has given its first word, without waiting for anything outside the
link. A frame cut by a source reset is dropped, and so is a frame that starts inside
another one (after a reset too short to be seen), together with the frame it cut.

A flush gives up the frames in hand at once, the one loading and one that was passed, and
does not wait for their last words. This matters when a source is cut by a reset that the
link does not see, because the rest of its frame then never comes. When the rest does
come, its words arrive without ``sof`` and are taken and dropped at the next pick. They
are not counted as a malformed frame. On the drive link we also reset the write-data
source (source 2) with buf_clk, through a synchronizer of its own in drive_tx_clk. A
buf_clk reset cuts the data path's ``DWDATA`` frame, and the source reset lets the loader
drop that frame at once instead of holding the other sources until the flush of the new
epoch.

Each frame of source 0 that goes on the wire for the first time gives one pulse on
``src0_sent``, in order, in source 0's clock. The command path uses it to know that a
descriptor has left. The pulses cross through a small FIFO, because two short frames
can leave closer together than a pulse crossing can keep apart.

Training
--------

Training runs in these steps on every lane at once.

#. Tap search. The tap is loaded to 0 and stepped up one tap at a time to 127. At each tap
   the lanes settle for 4 cycles, and each lane's checker then hunts for the block for
   36 cycles. A tap is good for a lane when its checker sees at least one whole block and
   no error. A bit error that looks like a marker at another offset sends the checker to
   the wrong window, so it counts as an error too. After each tap the runs of good taps
   are brought up to date one lane a cycle from a small table in LUT RAM. The sweep takes
   128 x 42 = 5,376 cycles (36 µs).
#. Tap set. Each lane's tap is loaded to 0 again and stepped to the middle of its longest
   run of good taps. A lane with no good tap starts the search again.
#. Word alignment. The offset at which the lane's checker first passes a whole block is
   kept.
#. Deskew. Each lane's marker time is taken modulo 16. The latest lane with every other
   lane at most three cycles ahead is found, and each lane is delayed by its lead on it.
#. Block check. Four whole blocks on every lane at once make the receiver aligned.
#. Link words. Once our own transmitter sends ``ready`` and a block with ``ready`` has
   been received, the first idle word at a block boundary switches the receiver to link
   words. That idle word goes to the deframer as the first link word, so a frame right
   behind it is taken. Our own transmitter likewise starts a frame or an ``ACK`` in the
   word slot after its first idle word when one is due. The lane checkers flag that idle
   word as a missing marker a cycle before the switch, so lane errors are counted a cycle
   late and the one in the cycle of the switch is left out.

With both ends starting together the link is ``UP`` about 40 µs after reset, both in the
bit-level testbench and over the PHY primitive models. A block check that fails four
times, or eight block boundaries in a row without a marker on every lane, send the
receiver back to the tap search.

Latency
-------

The latency budget gives the receive path 24 cycles and the transmit path 12. By count
of register stages (not measured in simulation), a frame's first word is written into
the sink's crossing FIFO 13 cycles after the last nibble of its CRC word is at
``rx_nib`` on the drive link, plus the lane's deskew delay of up to 3 cycles, and one
cycle more on the host link. A frame's first nibble is at ``tx_nib`` 10 cycles after the
loader takes its last word from the source FIFO, if the transmitter is idle, and the
crossing of that word from the source clock adds about 3 cycles before it. A data frame
may wait after its last word for the frame on the wire, as described above.

Rules the specification leaves open
-----------------------------------

These rules are ours. The first two concern the wire format and the rest the behaviour of
our ends only.

=====================================  =====================================================
question                               rule
=====================================  =====================================================
CRC word                               The value ``V`` that a standard CRC-32 returns over
                                       the frame bytes in wire order (as ``zlib.crc32``)
                                       is sent as a link word, so its low byte goes first.
                                       For example an ``ACK`` frame with words ``0x801400B1``
                                       and ``0x00000009`` has the CRC word ``0x2BD7B6C5``.
Idle word inside a frame               Only the header words are checked for it. Payload
                                       and CRC words are taken by count, so a payload word
                                       of ``0x5A5A5A5A`` is data. A header word 1 equal to
                                       the idle word fails the length check anyway.
``ACK`` frame fields                   Sequence number 0 (ignored on receive), length 0 and
                                       tag 0. Credit valid is always set.
Where acknowledges and credits count   From every good header of the current epoch,
                                       duplicates, out-of-order frames and ``ACK`` frames
                                       included. The NAK bit is honoured in any header and
                                       sent only in ``ACK`` frames.
Stale credit limit                     A limit 0 to 31 ahead of the one held (modulo 64)
                                       is taken, and one 1 to 32 behind is stale and
                                       ignored. A stale limit can come from a far end that
                                       replays old headers unchanged.
Credit rotation                        A header carries the first class, from a rotating
                                       pointer, whose limit has changed since it was last
                                       sent, or else the pointer's class.
``ACK`` frame without a NAK            When an acknowledge or a changed credit has waited
                                       64 cycles without a header leaving, at once for every
                                       class at the start of an epoch, and after 1,024
                                       cycles without any header.
Credit overrun                         A frame of the expected sequence number that finds no
                                       room in its buffer is treated as a bad frame (NAK).
Unacknowledged frames                  At most 62, well below the 511 that the sequence
                                       space allows. A pick needs at most 60 committed
                                       and unacknowledged, since two picked frames can
                                       be waiting for their commit.
Replay timer                           Runs only while ``UP`` with frames unacknowledged,
                                       restarts on progress and at each replay start, and
                                       expires after 2,048 cycles.
Replay after a retrain                 Every retrain is followed by a replay of all
                                       unacknowledged frames once ``UP``. It is not counted.
                                       The fourth counted replay without progress resets the
                                       count, retrains, and is the replay that follows.
Far end ``ready``                      The initiator counts a received block with ``ready``
                                       only when its epoch is the initiator's own. A bridge
                                       does not set ``ready`` before its epoch equals the
                                       one in the blocks it receives.
Training seen while ``UP``             Two whole blocks in a row on every lane at once.
Link loss after a domain reset         A reset of the receive or transmit domain is a loss
                                       (new epoch, counted) only if the link has been ``UP``
                                       in the current epoch. Otherwise training goes on.
                                       This keeps a reset controller that resets the receive
                                       domain on every loss from causing a second loss.
=====================================  =====================================================

Loss and epochs
---------------

The core domain keeps the epoch. It moves the initiator to the next epoch when training
has not reached ``UP`` within 100 µs, when the receive domain's toggle stops for 2 µs
once the link has been up in the epoch, when the receive or transmit domain is reset
after the link has been up in the epoch, and on ``epoch_advance``. Only the last is not
counted as a loss. A bridge takes the epoch from the blocks it receives, and counts a
training timeout as a loss without changing the epoch.

The transmit domain gets the epoch from the core through a handshake that repeats the
whole command, and passes it on to the receive domain in the same way, so a domain that
was reset learns it again within a few cycles. A new epoch flushes the replay buffer,
credits and sequence numbers at both sides, drops committed frames that have not started
to cross to a sink, and (initiator) restarts training.

The epoch register and the flag that the link has been up in it take only the board reset
(``core_board_rst``). After a reset of the core domain alone, the core takes the epoch
back from the transmit domain, so the link stays up. When the transmit domain was reset
too, its first report has no epoch. If the kept flag says the link had been up, the core
counts a loss and moves to the next epoch, and otherwise training goes on in the kept
epoch.

Reset copies
------------

Each link clock comes with one reset copy for each sub-block, so no single reset net
spans the unit. The copies come from the domain's synchronizer in the reset controller,
so they assert together and release on the same edge, and a reset of the domain acts as
before. Every crossing of a link clock (the dual-clock FIFOs, the status handshakes and
the reset synchronizers) takes the one crossing copy, because the crossing check reads
different bits of one register synchronized into one clock as a bus.

=========  ==========================================================================
clock      copies, in index order
=========  ==========================================================================
receive    status and counters, training, lane block checkers, frame parser, buffer A,
           buffer B, crossings
transmit   commands and counters, loader, sender, crossings
=========  ==========================================================================

Registers that a reset need not clear have none, so that the copy drives only control
state. These are the slot contents and the frame pointers of the sender, the
pipeline of its word composition, and the header fields, length count and CRC result
of the frame parser. Each is loaded before the reset state machine next reads it. The
loader's source handshake and the sender's event handshake face a FIFO that has the
crossing copy, so each has a run flag that its own copy clears at once and that is set
on the first edge after the reset. Ready is low while either side is in reset. The loader
sees a source reset a cycle after its synchronizer, from a copy of its own. The source
FIFO is empty from the moment the source resets until after that copy is clear again, so
no word is taken in the cycle that the late view adds.

Verification
------------

``make link-test`` runs five testbenches. A unit test checks the CRC against 29 vectors
computed in software. A unit test of the loader puts an epoch flush in exactly the cycle
in which a frame is chosen, which once wrote a frame's first word before the flush and
the rest after it, and checks that every frame starts where the one before it ended. A second
loader test gives frames that stop short with no source reset, a data frame alone and a
descriptor that passed one. After a flush, frames of the other sources and then of the
same sources must be committed within 200 cycles, the rest of a frame given up must be
dropped, and no source frame may be counted as dropped. A
unit test of the receive ring resets its sink in the middle of a 40-word frame, once with
the ring's clock running and once with it stopped through the reset, and checks that the
sink gets only the whole frames that follow. The main testbench puts an initiator and a
bridge-role instance back to back over bit-level lanes, each with its own 150 MHz
transmit clock (150 ppm apart), whole-bit offsets of 0 to 3 bits and up to one nibble of
skew per lane, a DELAYF model, and random bit errors where a tap samples near a bit edge.
Every source sends random frames with pauses, every sink takes them with random
back-pressure, and the sinks check each word, the order and the sink chosen. Payloads
include the idle word and all ones. The scenarios below run on four and eight lanes with
two seeds each. The fifth testbench runs the same pair of links through the PHY wrappers
and the primitive models (ODDRX2F, DELAYF, IDDRX2F with its sampling window) over board
traces of different lengths.

===================  ===================================================================
scenario             what must hold
===================  ===================================================================
``basic``            every frame once and in order, no CRC error, replay, retrain or
                     loss, every tap at least 20 taps from a bit edge, one
                     ``src0_sent`` pulse per source 0 frame
``corrupt``          single bit errors and bursts on every lane in both directions:
                     every frame once and in order, no loss, at most one NAK per single
                     bit error
``nak_once``         one bit error in the payload of a data frame costs exactly one NAK
                     and one replay, no retrain, and the replay count returns to 0
``clockstop``        the receive clock stops: a loss within 2.5 µs, a new epoch that
                     the far end takes, training again, traffic resumes
``clockstop_reset``  the same with the receive domain in reset from the moment the
                     clock stops
``advance``          ``epoch_advance``: the epoch moves by one, no loss is counted
``credit``           sinks held for 200 µs: no frame lost or dropped for room
``pass``             source 0 frames among data frames given without pause: none takes
                     longer than it takes alone plus one data frame on the wire and 16
                     word slots, and alone plus 16 word slots while the data frames have
                     no credit
``reset_rx``         each domain reset alone in mid-traffic, with the register port,
``reset_tx``         the sources and the sinks offering a transfer in the first cycle
``reset_cmd``        after the reset: ports stay quiet in reset, a link clock reset is
``reset_buf``        one loss and a new epoch, a core-side reset is none
``reset_tx_cmd``     the transmit and core domains reset together in mid-traffic: one
                     loss, the epoch moves by one, the bridge takes it, traffic resumes
``stale_epoch``      after a loss, an old-epoch completion of sequence 0 and an old
                     ``ACK`` are dropped silently and free nothing (eight lanes)
``first_frame``      after an epoch advance, a frame put right behind the far end's
                     first idle word is delivered within 2 µs of link-up with no NAK,
                     and the expected sequence number moves to 1
``lane_errors``      every lane of both ends reads 0 in ``LANE_ERR`` after power-up, and
                     after an epoch advance one nibble inverted on one lane of A, while
                     A's receiver is aligned, counts on that lane and on no other
===================  ===================================================================

``make link-mutants`` builds a copy of the unit with each planted bug listed in the
testbench folder and checks that its test fails with the named check. The list covers
every check above.

Of the link test cases that the protocol models gave, the one-NAK case
(``link_nak_per_frame``) and the stale-epoch case (``link_stale_epoch``) are scenarios
here. The NAK during a replay (``link_nak_during_replay``) and the half window
(``link_window_half``) are not yet directed tests. The second needs no test of its own,
because our window stops at 62 frames.

Known limits
------------

* Training is detected in band, so a payload that holds two complete training blocks on
  every lane in a row would start a retrain of a working link. After the retrain the
  same frame is replayed and can start it again.
* A reset of the receive domain cuts the frame that is crossing to a sink at that moment,
  because both sides of the crossing FIFO are reset together. The sink then sees the
  next ``sof`` before the ``eof`` of the cut frame, and must drop the cut frame. This
  happens only together with a link loss, so the cut frame belongs to the old epoch.
* Sink B reads 32 bits a cycle at 100 MHz (400 MB/s), less than the 582 MB/s of payload
  the drive link can carry, so drive read data is limited by the sink, not by the link.
* Icarus 13 (``iverilog -g2012``) elaborates the unit in the initiator role only. The
  bridge role, which only the testbenches use, makes it crash.
* No test checks the priority order of the sources at a frame boundary, and none fails
  when the rule that ignores a NAK acknowledging nothing new during a replay is taken out.
* No test fills the replay buffer while a data frame is passed, so the freeing rule for a
  passed frame is not checked under a full buffer.
