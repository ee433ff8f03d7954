Command path unit
=================

One unit, ``cmd_path``, holds the command front end, the register bus master, the command
tree manager, the eight queue engines and the drive TX. Everything runs on ``cmd_clk``.
Frame streams carry ``hba_pkg::frame_word_t`` with ``valid`` and ``ready``, header word 0
with ``sof``, header word 1, then the payload with ``eof`` on its last word and no CRC
word. A word moves when ``valid`` and ``ready`` are both high in one cycle. Frames the
unit sends have zero in the sequence, acknowledge, NAK and credit fields, which the link
fills in.

Ports
-----

======================  ===  ================  =================================================
port                    dir  type              meaning
======================  ===  ================  =================================================
``cmd_clk``             in   1                 75 MHz
``rst``                 in   1                 cmd_clk reset, synchronous, already synchronized
``board_rst``           in   1                 board reset in cmd_clk, clears the virtual drive
                                               table and the in-doubt table
``host_cmd_in_*``       in   frame stream      ``CMD`` and ``REGREQ`` frames from the host link
``host_regrsp_out_*``   out  frame stream      ``REGRSP`` frames to the host link
``drive_cpl_in_*``      in   frame stream      ``DCPL`` and ``QREP`` frames from the drive link
``drive_desc_out_*``    out  frame stream      ``DESC`` and ``ABORT`` frames to the drive link
``drive_desc_sent``     in   1                 one pulse for each frame of ``drive_desc_out`` that
                                               has gone on the wire for the first time, in order
``job_valid``           out  1
``job_ready``           in   1
``job``                 out  ``dp_job_t``      jobs to the data path
``event_valid``         in   1
``event_ready``         out  1
``event_data``          in   ``dp_event_t``    events from the data path
``lock_req_valid``      out  1
``lock_req_ready``      in   1
``lock_req``            out  ``lock_req_t``    acquire with the operation's key, or release
``lock_grant_valid``    in   1                 grant pulse, taken in every cycle
``lock_grant_op``       in   ``op_t``          operation granted
``host_link_up``        in   1
``host_epoch``          in   ``epoch_t``
``host_link_loss``      in   1                 pulse for a host link loss or a lone reset of
                                               host_rx or host_tx
``drive_link_up``       in   1
``drive_epoch``         in   ``epoch_t``
``drive_link_loss``     in   1                 pulse for a drive link loss
``drive_bridge_held``   in   1                 the drive bridge is held in reset, synchronized
                                               to cmd_clk
``epoch_advance_req``   out  1                 one-cycle request for a new epoch on both links,
                                               high in the second cycle after ``rst`` ends
``drive_advance_req``   out  1                 one-cycle request for a new drive epoch, from a
                                               quiesce wait that has come round to its awaited
                                               epoch
``ext_req_valid``       out  1
``ext_req_ready``       in   1
``ext_req``             out  ``reg_req_t``     register requests outside 0x0200 to 0x03FF
``ext_rsp_valid``       in   1                 one-cycle response
``ext_rsp``             in   ``reg_rsp_t``
``err_valid``           out  1
``err_ready``           in   1
``err``                 out  ``err_event_t``   error log events
======================  ===  ================  =================================================

``event`` is a keyword of SystemVerilog, so the event stream's data port is called
``event_data``. No ready or valid of a stream is high while ``rst`` is high or in the
first cycle after it ends.

The unit assumes that every ``drive_desc_sent`` pulse for a frame given before a drive
link loss comes before the loss is signalled, or not at all. It forgets the frames not
yet on the wire when the loss comes and ignores pulses while ``drive_link_up`` is low.
It takes a change of an epoch input that it did not request as a loss of that link,
even without the pulse. Which ``QREP`` ends the wait for a quiesce report, and how
``drive_bridge_held`` ends it, is given in Command path, Drive link loss.

Registers
---------

The unit answers addresses 0x0200 to 0x03FF itself. A read of a word that does not exist
in 0x0300 to 0x03FF is answered with the error bit. A write to a read-only word
(``CAP_LOW``, ``CAP_HIGH``, ``OPEN`` and word 0x1C of a virtual drive, ``STATUS``,
``OCCUPANCY`` and ``OUTSTANDING``) changes nothing and is answered without the error bit.
Counters are 32 bits wide, wrap around, and are cleared by a write of any value. A
counter counts every event, also when two of its events come in one cycle (a bad frame
ending on each input, for example).

Virtual drive ``v`` (namespace ``v + 1``) has eight words from ``0x0200 + 32v``.

======  =============  ====  ========================================================
offset  register       type  content
======  =============  ====  ========================================================
0x00    ``CONTROL``    rw    bit 0 enable, bit 1 level (1 for RAID 6), bits 7:4 members
0x04    ``MAP``        rw    bits ``3k+2:3k`` the drive link member of set position ``k``
0x08    ``BASE``       rw    first member LBA of the set
0x0C    ``STRIPES``    rw    stripes in the set
0x10    ``CAP_LOW``    r     capacity in blocks, bits 31:0 (stripes times data chunks)
0x14    ``CAP_HIGH``   r     capacity, bits 34:32
0x18    ``OPEN``       r     open commands of this virtual drive
0x1C                   r     zero
======  =============  ====  ========================================================

Level, members, map, base and stripes can be written, and enable can be set, only while
the entry is disabled, has no open command and no command of any virtual drive waits in
the front end. Other writes to them are ignored, and the answer carries no error bit. A
write that sets enable enables the entry only if the members are 3 to 8 for RAID 5 or 4
to 8 for RAID 6, the first ``members`` positions of the map name different members, and
stripes is not zero. Enable can be cleared at any time, and later commands
to the entry complete with status invalid namespace. The table keeps its contents
through a reset of cmd_clk alone.

Status and counters start at 0x0300.

======  =================  ==================================================================
offset  register           content
======  =================  ==================================================================
0x300   ``STATUS``         bit 0 drive link up, bit 1 host link up, bit 2 waiting for a quiesce
                           report, bit 3 waiting for the reset flush, bit 4 waiting for the
                           epochs to move after a reset, bits 10:8 drive epoch, bits 14:12
                           host epoch
0x304   ``COMMANDS``       command frames checked
0x308   ``COMPLETIONS``    completions sent (``HOST_CPL`` jobs)
0x30C   ``CPL_DROPPED``    completions dropped after a host link loss
0x310   ``DOUBT``          stripes in doubt (settled marks)
0x314   ``REJECT_DOWN``    commands completed at once because the drive link was down
0x318   ``MAX_LATENCY``    most cycles from a command frame's end to its first descriptor
0x31C   ``REJECTED``       commands completed at once for any other check
0x320   ``OCCUPANCY``      bits 6:0 open parents, 14:8 open stripe operations, 21:16 free
                           slots, 31:23 free children (read only)
0x324   ``DOUBT_FULL``     bit ``v`` set when a write to virtual drive ``v`` had to leave its
                           stripe in doubt and found the in-doubt table full, or was lost in a
                           reset of cmd_clk while it had no mark. A write clears the bits
                           that are set in the written value
0x328   ``STALE``          completions, events and wire pulses that matched nothing, the
                           data path events ignored after a reset of cmd_clk until
                           ``FLUSH_DONE`` included
0x32C   ``CORRECTED``      single-bit errors reported by the data path
0x330   ``ABORTS``         ``ABORT`` frames given to the link
0x334   ``DRIVE_LOSSES``   drive epoch changes that we did not request
0x338   ``HOST_LOSSES``    host epoch changes that we did not request
0x33C   ``OP_FAILURES``    stripe operations that failed
0x340   ``ERR_DROPPED``    error log events lost because the queue was full or two came at once
0x344   ``BAD_FRAMES``     frames of a wrong type or length on either input
0x348   ``DESCRIPTORS``    descriptor frames given to the link
0x34C   ``OUTSTANDING``    children outstanding at the drive bridge (read only)
======  =================  ==================================================================

Each counter takes an event one cycle after it happens, so an event in the cycle of a
write that clears the counter is kept.

Error log events
----------------

Events carry source 3. They are registered before the queue of eight, so an event reaches
the queue one cycle after it happens.

====  ===================  ==================================================
code  event                info
====  ===================  ==================================================
0x01  operation failed     bits 5:0 operation, bits 16:6 status
0x02  child failed         bits 7:0 child, bits 18:8 status
0x03  stale completion     bits 7:0 child, bits 14:8 generation
0x04  in-doubt table full  bits 2:0 virtual drive. A stripe operation logs it
                           once, when its stripe must stay in doubt and no entry
                           is free
0x05  drive link loss      bits 2:0 drive epoch
0x06  host link loss       bits 2:0 host epoch
0x07  bad frame            bits 3:0 frame type
====  ===================  ==================================================

Only bad frames on the host input are logged. Those on the drive input are counted in
``BAD_FRAMES`` alone.

Resets
------

=============  ==============================================================================
reset          effect
=============  ==============================================================================
``rst``        Parents, stripe operations, children, slots, queues and counters are lost.
               The virtual drive table, the in-doubt table and the generations of slots and
               child tags keep their contents, and every pending in-doubt mark becomes
               settled. A write under way without an in-doubt mark sets the
               ``DOUBT_FULL`` bit of its virtual drive, without a log event. The first job after the reset is
               ``FLUSH``. ``epoch_advance_req`` pulses in the second cycle after the reset. New
               commands are taken once ``FLUSH_DONE`` has come back and both epochs have
               moved. The quiesce wait keeps its state, so if a descriptor was taken in
               the drive epoch current at the reset, none leaves before a ``QREP`` that
               covers that epoch.
``board_rst``  As ``rst``, both tables and the slot generations are cleared, and the
               quiesce wait restarts as after a descriptor taken in the current epoch.
=============  ==============================================================================
