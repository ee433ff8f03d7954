Link unit
=========

One unit, ``link_top``, serves both links. The host link uses it with four lanes and the
drive link with eight. It takes raw nibbles from the PHY, trains the lanes, checks and
delivers frames to two sinks, and frames, numbers and replays what three sources give it.
Every source and sink has its own clock and crosses into the link clocks inside the unit.
The wire format is the one of the link specification, and the rules the unit adds to it
are in the link detail section.

Parameters
----------

============  ===============  ===========================================================
parameter     default          meaning
============  ===============  ===========================================================
``LANES``     8                4 for the host link, 8 for the drive link
``ROLE``      ``"initiator"``  ``"initiator"`` owns the epoch, ``"bridge"`` takes it from
                               the training blocks it receives (used by the testbenches
                               as the far end)
``CORE_MHZ``  75               frequency of ``core_clk``, sets the 2 µs clock watchdog and
                               the 100 µs training limit
============  ===============  ===========================================================

Ports
-----

A frame stream carries ``hba_pkg::frame_word_t`` words with ``valid`` and ``ready``. A
word moves when both are high in one cycle. Every ``*_rst`` is active high, synchronous
and already synchronized to its own clock. ``rx_rst`` and ``tx_rst`` carry one copy of
their domain reset for each sub-block (``link_pkg::RX_RESETS`` and ``TX_RESETS``, index
names in ``link_pkg``). The copies must assert and release in the same cycle, as the
copies of one ``reset_sync`` do, and each should be its own flip-flop so that it can be
placed next to its sub-block.

====================  ===  ================  ==============  ==============================================
port                  dir  width             clock           meaning
====================  ===  ================  ==============  ==============================================
``rx_clk``            in   1                                 forwarded receive clock divided to 150 MHz
``rx_rst``            in   ``RX_RESETS``     ``rx_clk``      receive domain reset, one copy per sub-block
``rx_nib``            in   ``4*LANES``       ``rx_clk``      raw IDDRX2F nibbles, lane ``i`` on bits
                                                             ``[4i+3:4i]``, bit ``4i`` earliest on the wire
``rx_dly_loadn``      out  ``LANES``         ``rx_clk``      DELAYF ``LOADN`` per lane (low loads tap 0)
``rx_dly_move``       out  ``LANES``         ``rx_clk``      DELAYF ``MOVE`` per lane (one step per pulse)
``rx_dly_direction``  out  ``LANES``         ``rx_clk``      DELAYF ``DIRECTION`` per lane (low adds delay)
``rx_dly_cflag``      in   ``LANES``         ``rx_clk``      DELAYF ``CFLAG`` per lane
``tx_clk``            in   1                                 transmit clock, 150 MHz
``tx_rst``            in   ``TX_RESETS``     ``tx_clk``      transmit domain reset, one copy per sub-block
``tx_nib``            out  ``4*LANES``       ``tx_clk``      ODDRX2F nibbles, same lane and bit order
``sink_a_clk``        in   1                                 clock of sink A
``sink_a_rst``        in   1                 ``sink_a_clk``
``sink_a_valid``      out  1                 ``sink_a_clk``
``sink_a_ready``      in   1                 ``sink_a_clk``
``sink_a_data``       out  ``frame_word_t``  ``sink_a_clk``  frames of every class except ``DATA``
``sink_b_clk``        in   1                                 clock of sink B
``sink_b_rst``        in   1                 ``sink_b_clk``
``sink_b_valid``      out  1                 ``sink_b_clk``
``sink_b_ready``      in   1                 ``sink_b_clk``
``sink_b_data``       out  ``frame_word_t``  ``sink_b_clk``  frames of the ``DATA`` class
``src0_clk``          in   1                                 clock of source 0 (highest priority)
``src0_rst``          in   1                 ``src0_clk``
``src0_valid``        in   1                 ``src0_clk``
``src0_ready``        out  1                 ``src0_clk``
``src0_data``         in   ``frame_word_t``  ``src0_clk``
``src0_sent``         out  1                 ``src0_clk``    one pulse for each frame of source 0 that goes on the
                                                             wire for the first time, in order
``src1_*``                                                   as ``src0_*``, source 1
``src2_*``                                                   as ``src0_*``, source 2 (lowest priority)
``core_clk``          in   1                                 control clock (``cmd_clk``)
``core_rst``          in   1                 ``core_clk``
``core_board_rst``    in   1                 ``core_clk``    board reset, which alone clears the epoch
``link_up``           out  1                 ``core_clk``    the link is ``UP``
``epoch``             out  ``epoch_t``       ``core_clk``    current link epoch
``loss``              out  1                 ``core_clk``    one-cycle pulse for every link loss
``epoch_advance``     in   1                 ``core_clk``    one-cycle request for a new epoch
``reg_req_valid``     in   1                 ``core_clk``
``reg_req_ready``     out  1                 ``core_clk``
``reg_req``           in   ``reg_req_t``     ``core_clk``    register request, offset in ``addr[5:2]``
``reg_rsp_valid``     out  1                 ``core_clk``    one cycle after the request moved
``reg_rsp``           out  ``reg_rsp_t``     ``core_clk``
====================  ===  ================  ==============  ==============================================

A source or sink that a link does not use is tied off with ``valid`` low (a source) or
``ready`` high (a sink), and its clock and reset may be any running clock with its
reset.

Sinks
-----

A sink delivers only good frames of the current epoch in sequence order, each whole:
header word 0 with ``sof``, header word 1, then the payload with ``eof`` on its last
word. The CRC word is removed, and the link's own fields (sequence, acknowledge, NAK and
credit) are left as they arrived. A sink may hold ``ready`` low for as long as it likes,
because the unit's receive buffer and credits absorb the wait. A frame that was already
crossing when the epoch changed is still delivered whole, and its header shows the old
epoch.

There is one exception to whole frames. A reset of ``rx_clk`` resets the crossing FIFO
on both sides, so a frame that is crossing at that moment is cut, and the sink sees the
next ``sof`` before that frame's ``eof``. The sink must drop a frame cut this way. It
belongs to an epoch that the reset ends, because the reset is a link loss.

Sources
-------

A source gives header word 0 with ``sof`` (type, epoch, and zero in the fields the link
fills), header word 1 (length and tag), then the payload with ``eof`` on its last word.
The link fills in the sequence number, acknowledge, NAK and credit fields and the CRC.
It takes whole frames in strict priority at frame boundaries, source 0 first, and a
frame waits at the head of its source until the far end has a credit for its class,
while frames of the other sources go on. A frame whose epoch is not the current one is
taken and dropped. A frame whose length field or ``sof`` and ``eof`` marks do not match
its type is dropped in the same way and counted.

A frame of any class but ``DATA`` also passes a ``DATA`` frame of a lower source that has
not started on the wire. It is sent first and gets the lower sequence number. Frames of
one source always leave in the order they were given, and the passed frame follows at
once. Besides the frames given before it, ``ACK`` frames and replays, a source 0 frame
that has credit and room therefore waits for at most the data frame on the wire, or for
two when it comes within the last six word slots of one.

The unit stores each frame whole before it sends it, so a source may pause inside a
frame. The other sources wait meanwhile, except a frame that passes a data frame, so a
source must give the rest of a frame once it has given the first word, without waiting
for anything outside the link. A source that cannot finish a frame must be reset. A new
epoch also gives up every frame that is only partly taken, and words of it given later
are dropped without being counted. ``src0_sent`` pulses once for each frame of source 0 when
it goes on the wire for the first time, in the order the frames were given. A frame that
is dropped never gives a pulse.

Control and registers
---------------------

``link_up``, ``epoch`` and the registers follow the link clocks with a delay of a few
``core_clk`` cycles. Counters are copied from the link clocks in turn and are at most
about 2 µs old. ``epoch_advance`` moves the link to the next epoch, which flushes both
ends and trains the link again, without counting a loss. The unit accepts a register
request in every cycle from the second cycle after ``core_rst`` falls, and answers exactly
one cycle later. ``reg_req_ready`` is low while ``core_rst`` is high and in the first
cycle after it.
It decodes ``addr[5:2]`` and ignores the higher address bits. A write to any register
except ``CONTROL`` changes nothing and is answered with ``error`` set. Counters are 16
bits wide and stop at their largest value.

======  =================  =====  ============================================================
offset  register           bits   content
======  =================  =====  ============================================================
0x00    ``STATE``          1:0    link state (0 ``DOWN``, 1 ``TRAIN``, 2 ``UP``)
                           6:4    receiver step (0 tap search, 1 tap set, 2 word alignment,
                                  3 deskew, 4 block check, 5 aligned, 6 link words)
                           8      receiver aligned
                           9      own ``ready`` sent
                           10     epoch known to every clock domain of the unit
0x04    ``EPOCH``          2:0    current epoch
0x08    ``TAP_LOW``        31:0   byte ``i`` for lane ``i`` (0 to 3): bits 6:0 the DELAYF tap,
                                  bit 7 set when the last search found no good tap
0x0C    ``TAP_HIGH``       31:0   the same for lanes 4 to 7 (zero on a four-lane link)
0x10    ``LANE_ERR_LOW``   31:0   byte ``i``: training blocks with an error on lane ``i``
                                  (0 to 3) after word alignment, stopping at 255. The idle
                                  word that ends training is not an error, so a clean lane
                                  reads 0.
0x14    ``LANE_ERR_HIGH``  31:0   the same for lanes 4 to 7
0x18    ``CRC_ERRORS``     15:0   received frames with a bad CRC
0x1C    ``FRAME_ERRORS``   15:0   other bad received frames (unknown type, wrong length,
                                  idle word in a header, no room in the receive buffer)
0x20    ``NAKS_SENT``      15:0   ``ACK`` frames sent with the NAK bit
0x24    ``NAKS_RECEIVED``  15:0   headers received with the NAK bit
0x28    ``REPLAYS``        15:0   replays started
0x2C    ``RETRAINS``       15:0   returns from ``UP`` to ``TRAIN``
0x30    ``LOSSES``         15:0   link losses
0x34    ``EPOCH_DROPS``    15:0   received frames dropped for their epoch
                           31:16  source frames dropped for their epoch
0x38    ``OTHER_DROPS``    15:0   received frames dropped while their sink was in reset
                           31:16  malformed source frames dropped
0x3C    ``CONTROL``        0      write 1 to clear every counter (reads as zero)
======  =================  =====  ============================================================

Resets
------

Each of the four link-side resets can come alone. No port accepts a transfer while the
logic behind it is in reset, and every crossing FIFO holds both its sides in reset until
both have left it.

==============  ===========================================================================
reset           effect
==============  ===========================================================================
``rx_rst``      The receiver forgets its alignment, its expected sequence number and its
                receive buffer. If the link has been ``UP`` in the current epoch, this is a
                link loss (a new epoch, counted), otherwise training simply goes on.
``tx_rst``      The transmitter forgets its replay buffer, sequence numbers and credits.
                It is a link loss under the same condition as ``rx_rst``. Frames in the
                source FIFOs are lost.
``core_rst``    The unit keeps its epoch and learns it again from the transmit side, so the
                link itself stays up. ``LOSSES`` restarts at zero, and the other counters
                are copied again from the link clocks within about 2 µs. Frames crossing to
                or from sink A or a source in ``core_clk`` are lost whole, and the core is
                expected to request ``epoch_advance`` afterwards. When ``tx_rst`` comes
                with ``core_rst`` after the link was ``UP``, it is a link loss as for
                ``tx_rst`` alone.
source or sink  Only that crossing is reset. A frame cut by the reset is never delivered
reset           or sent in part. Frames for a sink in reset are dropped and counted.
==============  ===========================================================================
