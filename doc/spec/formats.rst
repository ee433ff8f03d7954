Frames and descriptors
======================

Frame types
-----------

The payload length of each type is fixed. Credit classes are ``CMD`` (0), ``DESC`` (1),
``DATA`` (2) and ``CPL`` (3).

======  ==========  ================  ======  ========  =====================================
type    name        direction         class   words     tag
======  ==========  ================  ======  ========  =====================================
0x1     ``ACK``     either            none    0         zero; no sequence number, never replayed
0x2     ``CMD``     host to core      CMD     16        zero
0x3     ``REGREQ``  host to core      CMD     2         request number chosen by the host
0x4     ``WREQ``    core to host      CMD     4         ``{slot generation[9:0], slot[4:0], 3'b0}``
0x5     ``WDATA``   host to core      DATA    128       WREQ tag with bits 2:0 the frame index
0x6     ``RDATA``   core to host      DATA    128       ``{parent[5:0], block[7:0], frame[2:0], 1'b0}``
0x7     ``CPL``     core to host      CPL     4         ``{12'b0, parent[5:0]}``
0x8     ``REGRSP``  core to host      CPL     2         request number of the ``REGREQ``
0x9     ``DESC``    core to drive     DESC    8         ``{child generation[6:0], child[7:0], 3'b0}``
0xA     ``ABORT``   core to drive     DESC    2         as ``DESC``
0xB     ``DWDATA``  core to drive     DATA    128       ``DESC`` tag with bits 2:0 the frame index
0xC     ``DRDATA``  drive to core     DATA    128       ``DESC`` tag with bits 2:0 the frame index
0xD     ``DCPL``    drive to core     CPL     2         as ``DESC``
0xE     ``QREP``    drive to core     CPL     1         zero
======  ==========  ================  ======  ========  =====================================

A 4 KiB block moves as eight data frames of 512 bytes, frame ``f`` holding bytes
``512f`` to ``512f+511`` of the block. The frames of one block may be interleaved with
other frames but keep their order.

Payloads
--------

Payload words are numbered from 0 in wire order. Fields not listed are zero.

``CMD`` is an NVMe submission queue entry. Data moves by ``WREQ``, ``WDATA`` and
``RDATA`` frames, so the data pointer fields are unused.

=====  =======  ====================================================
word   bits     field
=====  =======  ====================================================
0      7:0      opcode: ``0x01`` write, ``0x02`` read
0      31:16    command identifier (CID)
1      31:0     namespace: virtual drive 1 to 8
10     31:0     starting LBA, bits 31:0
11     31:0     starting LBA, bits 63:32
12     15:0     number of blocks, zero-based (0 to 255)
12     30       FUA
=====  =======  ====================================================

``CPL`` is an NVMe completion queue entry. Word 3 bits 15:0 carry the CID and bits
31:17 the status field, with the status code in bits 24:17, the status code type in
bits 27:25 and do-not-retry in bit 31. Words 0 to 2 are zero.

``WREQ`` asks the host for one block of write data. Word 0 bits 15:0 carry the CID and
bits 21:16 the parent, and word 1 bits 7:0 the block offset within the command. The host
answers with the eight ``WDATA`` frames of that block, tagged with the ``WREQ`` tag and
the frame index.

``RDATA`` carries 512 bytes of read data for block ``block`` of parent ``parent``. Every
``RDATA`` frame of a command is sent before its ``CPL``, so the host bridge holds read
data by parent number until the ``CPL`` names the CID.

``REGREQ`` word 0 bits 15:0 are the byte address (a multiple of 4) and bit 31 is set for
a write, and word 1 is the write data. ``REGRSP`` word 0 bits 15:0 repeat the address
and bit 16 is set when no register answers at it, and word 1 is the read data (zero for
a write).

``DESC`` is the child descriptor.

=====  =======  ====================================================
word   bits     field
=====  =======  ====================================================
0      7:0      NVMe opcode: ``0x01`` write, ``0x02`` read
0      10:8     member (drive link member 0 to 7)
0      11       FUA, set in every child of a command that has it, the
                reads of a read-modify-write included
0      12       first child of its parent
0      23:16    child tag
0      30:24    child generation
1      31:0     namespace on the member, always 1
2      31:0     member LBA, bits 31:0
3      31:0     member LBA, bits 63:32
4      15:0     number of blocks, zero-based, always 0
5      5:0      parent
5      13:8     stripe operation
6      31:0     stripe number
=====  =======  ====================================================

``ABORT`` word 0 carries the child tag in bits 7:0 and its generation in bits 14:8.
``DCPL`` word 0 has the same two fields and bit 16 set when the child was aborted, and
word 1 bits 10:0 carry the status as ``{SCT[2:0], SC[7:0]}``. ``QREP`` word 0 bits 2:0
carry an epoch. It says that every child of that epoch and of every earlier one has
finished or been dropped.

Children and aborts
-------------------

The drive bridge completes each child exactly once. A write child needs its eight
``DWDATA`` frames before the bridge can carry it out. An ``ABORT`` of a write child whose
data has not fully arrived completes it with ``DCPL`` aborted and status
``ST_ABORTED``, and nothing is written. An ``ABORT`` of a child that the bridge has
already completed, or does not know, is ignored. The core sends an ``ABORT`` only for a
write child whose data has not all left, and then waits for that child's one completion,
aborted or not. Data frames whose tag and generation match no open write child are
dropped by the bridge. A child tag is used again only after its completion has arrived,
and with the next generation.

Status codes
------------

Completions carry NVMe status as ``{SCT, SC}``. A parent's status is the worst of its
children's statuses and of the failure causes of its stripe operations, where a row is
worse than every row above it. A withdrawn child is the least of the errors, so the
cause that made us withdraw it is what the host sees.

====================  ====  ====  =========================================================
name                  SCT   SC    use
====================  ====  ====  =========================================================
success               0     0x00
aborted               0     0x07  child withdrawn by ``ABORT``
invalid opcode        0     0x01  opcode other than read or write
invalid field         0     0x02  more than 256 blocks
invalid namespace     0     0x0B  namespace 0, above 8, or not enabled
LBA out of range      0     0x80  range beyond the virtual drive
data transfer error   0     0x04  host data lost (host link loss or reset)
internal error        0     0x06  core reset aborted the command
not ready             0     0x82  drive link down, or a member missing
write fault           2     0x80  a write child failed, or a double-bit error in a chunk
                                  of a write
read error            2     0x81  a read child failed, or a double-bit error in a chunk of
                                  a read
====================  ====  ====  =========================================================
