Data path interface
===================

``data_path`` holds the stripe buffer, the parity lanes and the four data movers. Its core
runs on ``buf_clk``. Jobs and events cross to ``cmd_clk`` inside the block, and each drive
stream has its own clock input so that the drive link can hand it frames at link rate. All
streams use valid/ready handshakes, and a word moves in every cycle where both are high.

Ports
-----

========================================  ===  ================  ===================  ==========================================
port                                      dir  type              clock                use
========================================  ===  ================  ===================  ==========================================
``buf_clk``, ``rst``                      in   1, 18                                  data path clock and its reset copies
``cmd_clk``, ``cmd_rst``                  in   1, 1                                   command path clock and its reset
``job_valid/ready``, ``job``              in   ``dp_job_t``      ``cmd_clk``          jobs, see Data path jobs and events
``event_valid/ready``, ``event_data``     out  ``dp_event_t``    ``cmd_clk``          events (``event`` is a keyword)
``host_wdata_in_*``                       in   ``frame_word_t``  ``buf_clk``          ``WDATA`` frames from the host link
``host_wreq_out_*``                       out  ``frame_word_t``  ``buf_clk``          ``WREQ`` frames to the host link
``host_rsp_out_*``                        out  ``frame_word_t``  ``buf_clk``          ``RDATA`` and ``CPL`` frames, in job order
``drive_rdata_clk``, ``drive_rdata_rst``  in   1, 1                                   clock and reset of the ``DRDATA`` stream
``drive_rdata_in_*``                      in   ``frame_word_t``  ``drive_rdata_clk``  ``DRDATA`` frames from the drive link
``drive_wdata_clk``, ``drive_wdata_rst``  in   1, 1                                   clock and reset of the ``DWDATA`` stream
``drive_wdata_out_*``                     out  ``frame_word_t``  ``drive_wdata_clk``  ``DWDATA`` frames to the drive link
``reg_req_valid/ready``, ``reg_req``      in   ``reg_req_t``     ``buf_clk``          register requests
``reg_rsp_valid``, ``reg_rsp``            out  ``reg_rsp_t``     ``buf_clk``          register responses, no back-pressure
========================================  ===  ================  ===================  ==========================================

``rst`` carries 18 copies of one reset (``dp_pkg::RESET_COPIES``), one for each sub-block,
and all of them must assert and release in the same cycles. A testbench can drive every
copy from one signal.

The drive streams carry up to one word per cycle of their own clock. At the drive link's
150 MHz that is 600 MB/s, which a stream in ``buf_clk`` could not carry. A drive stream
may also be tied to ``buf_clk`` and ``rst``, and then tops out at 400 MB/s.

Frames on the streams
---------------------

Every frame is its header word 0 (``sof`` set), header word 1, then the payload, with
``eof`` on the last payload word. There is no CRC word. In the frames the data path sends,
type, epoch, length and tag are filled in and every other header field is zero. In frames
it takes, it looks at type, epoch, length and tag only.

==========  =========  =====  =========================================================
frame       direction  words  payload
==========  =========  =====  =========================================================
``WREQ``    out        4      word 0 ``{10'b0, parent, cid}``, word 1 ``{24'b0, block}``
``WDATA``   in         128    512 bytes of the block
``RDATA``   out        128    512 bytes of the slot
``CPL``     out        4      words 0 to 2 zero, word 3 CID, status in bits 27:17
``DRDATA``  in         128    512 bytes of the child's chunk
``DWDATA``  out        128    512 bytes of the slot
==========  =========  =====  =========================================================

Buffer word ``i`` of a chunk holds payload words ``2i`` (bits 31:0) and ``2i+1`` (bits
63:32) of its frame, so byte ``k`` of a chunk is byte ``k % 8`` of word ``k / 8``. Frame
``f`` of a chunk is buffer words ``64f`` to ``64f+63``.

An incoming frame is taken into a slot only when its type is right, its length field is
128, it has exactly 128 payload words, and its tag, generation, epoch and frame index match
an open transfer that expects that frame next. A well-formed frame that matches nothing is
dropped and counted as unmatched. Any other frame (wrong type or length, short, long, or
cut by a new ``sof``) is dropped and counted as malformed. Words seen outside a frame are
dropped.

Registers
---------

Addresses are byte offsets in the data path's register window. Reads and writes answer in
the cycle after the request is taken, and ``req_ready`` is high except in reset and the
first cycle after it. An
address not in the table answers with ``error`` set and ``rdata`` zero. A write answers
with ``rdata`` zero. The answer to a counter read comes out of an adder fed by registers,
not straight from a register, so the receiver should register ``reg_rsp`` where it takes
it (the register bridge does).

=========  ====================  ======  ===============================================
offset     name                  access  content
=========  ====================  ======  ===============================================
0x000      ``STATUS``            RO      bit 0 a flush is in progress, bit 1 an injection
                                         is armed
0x004      ``INJECT``            RW      bits 6:0 first bit to flip (0 to 71), bit 7 first
                                         enable, bits 14:8 second bit, bit 15 second
                                         enable, bits 18:16 bank, bit 31 armed
0x040+4b   ``ECC_CORRECTED[b]``  RC      single-bit errors corrected in bank ``b``
0x060+4b   ``ECC_UNCORR[b]``     RC      double-bit errors found in bank ``b``
0x080      ``WDATA_UNMATCHED``   RC      ``WDATA`` frames with no matching transfer
0x084      ``DRDATA_UNMATCHED``  RC      ``DRDATA`` frames with no matching transfer
0x088      ``WDATA_MALFORMED``   RC      malformed frames on ``host_wdata_in``
0x08C      ``DRDATA_MALFORMED``  RC      malformed frames on ``drive_rdata_in``
=========  ====================  ======  ===============================================

A write to ``STATUS`` changes nothing and is answered without the error bit. RC counters
are 32 bits, stop at 0xFFFFFFFF, and are cleared by a write of any value.
A read counts every event up to the cycle before the request is taken, and the events of
a clearing write's own cycle are dropped.
Every read of a buffer word counts, on either bank port, so a bad word read twice counts
twice.

A write to ``INJECT`` with bit 31 set arms it. The next write into the chosen bank, from
either port, that reaches the bank's command register two or more cycles after the write
to ``INJECT`` was taken has the enabled bits of its 72-bit word flipped after encoding (bits 63:0 are
data, 71:64 check bits), and bit 31 then reads zero again. If both ports write that bank
in the same cycle, port A (the movers) takes the flips. A write with bit 31 clear disarms
it. The two bit positions should differ, or the flips cancel.

Resets
------

``rst`` clears every transfer, queue, count and event without a trace, and the buffer
contents are left as they were. Both crossings couple their two sides, so each holds its
far side's ready or valid low until both sides are out of reset. Every ready and valid in
the table below is low from the moment its reset asserts, and the earliest a port takes
or offers a transfer is the second clock edge after the reset ends.

=======================  ===================================================================
port                     in and after a reset of its logic
=======================  ===================================================================
``job``                  ready low during ``rst`` or ``cmd_rst`` and until both have ended
                         and been seen across. Queued jobs are lost.
``event``                valid low during either reset. Events in the crossing are lost.
``host_wdata_in``        ready low during ``rst``, and for 32 cycles after it while the
                         transfer table is cleared. The tail of a frame cut by the reset
                         is dropped.
``drive_rdata_in``       ready low during either reset, and until the crossing and the 256
                         entry table (256 cycles) are clear. The tail of a cut frame is
                         dropped.
``host_wreq_out``,       valid low during ``rst``. A frame cut by the reset is not finished.
``host_rsp_out``
``drive_wdata_out``      valid low during either reset. A frame cut by ``rst`` is not
                         finished, so the consumer must be reset with ``rst`` too (the drive
                         link's write-data source is). After ``drive_wdata_rst`` the stream
                         restarts at the next frame boundary, and the data path waits while
                         the far side is in reset.
``reg_req``              ready low during ``rst``. Counters and ``INJECT`` clear.
=======================  ===================================================================

A reset of ``buf_clk`` alone gives the command path no event for the transfers it had
open, so the core resets ``cmd_clk`` with it, and every open transfer is lost with the
command path's own state (a ``FLUSH`` is not needed afterwards). A reset of ``cmd_clk`` alone
leaves the data path running, with its events for the lost jobs dropped in the crossing,
and the command path should then send a ``FLUSH`` and ignore every event up to
``FLUSH_DONE``.
