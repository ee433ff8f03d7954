Verification
============

The top-level testbench drives the pins of ``hba_top`` bit by bit and puts C++ models of
the host bridge and the drive bridge at the far ends of the two links. The reference
model follows what the bridges see and checks every descriptor, landed write, read block
and completion. The bench adds checks of its own that do not rely on the model, so a
fault shared by the model and the RTL still has a chance to show, and a disagreement
between the two points at one of them.

Stimulus at the pins
--------------------

The board reference runs at exactly 100 MHz. Each bridge transmits on its own 150 MHz
clock, whose frequency follows an offset plus a slow sine with a period of 20 to 60 µs,
within ±200 ppm of nominal in all. Each data pin gets its own skew, made of a whole
number of bits (0 to 3, so every offset of the word alignment appears on every link) and
a random fraction of a bit, and every edge moves by up to ±50 ps of jitter. The forwarded
clock is centred in the bit. The core's forwarded clock is edge aligned, so its transmit
pins are sampled half a bit after each clock edge, and any data edge within 200 ps of a
sample point is an error. Four raw bits per lane per cycle go to the bridge model, which
finds its own alignment.

Functional tests give the drive bridge model a child latency of 2 µs. The rate tests,
and the tests that need write children to wait at the bridge, use the model's assumed
20 µs.

The core bench builds the top level with a power-on hold of 500 mgmt_clk cycles (10 µs)
in place of 5,000,000, so the bridge and member resets are released early in every run.
The bridge models do not follow their reset pins.

Independent checks
------------------

Every direction of both links passes a delay line of 12 cycles between the pins and the
bridge model. A sniffer on each side of it aligns the lanes from the training blocks,
cuts frames by their length, checks their CRC and applies the receiver's sequence and
epoch rules, so the bench knows which frames each receiver delivers. These checks run in
every test of the core bench.

=========================  ================================================================
check                      rule
=========================  ================================================================
one writer per stripe      A write descriptor holds its stripe at the drive bridge until
                           its DCPL, or until a QREP covers its epoch. A write descriptor
                           of another stripe operation, or of another epoch, on a held
                           stripe fails the test.
write after read           In a read-modify-write, the write of a block must reach the
                           drive after all eight read data frames of that block's read
                           have left the drive.
lock grants                A checker bound into the lock manager keeps the in-order
                           outcome of every request and release and expects the same
                           grants in the same order. No key may have two holders.
reset at a crossing        A checker bound into every dual-clock FIFO and handshake fails
                           a side that is ready or valid while in reset, and records
                           transfers waiting in the first cycle after a side's reset.
one NAK per loss           A checker bound into each receiver of the core fails a second
                           NAK request before a frame has been delivered or the receiver
                           flushed. It watches the requests rather than the wire, because
                           the transmitter folds requests that come close together into
                           one NAK.
command latency            From the last bit of a CMD frame at the host pins to the first
                           bit of the descriptor with the first-child flag of the same
                           parent at the drive pins, tied to the CID by the WREQ or CPL.
                           A parent number may be used again before its CPL reaches the
                           host, and a command's first child may leave after its other
                           children, so each parent keeps a queue of commands.
completion order           A read's CPL must follow every one of its RDATA frames, each
                           exactly once. A write's CPL must follow none.
parity and data            P and Q of every stripe the test wrote are recomputed from the
                           drive contents with the bench's own placement and GF(2^8)
                           code. A data chunk the test wrote must hold data written to
                           it, and exactly the last data when that write ran alone and
                           succeeded. A data chunk it never wrote must be unchanged.
read data                  Every block a read returns must be one that was written to that
                           block while the read could see it, or the media contents.
eye                        No edge of the core's transmit data near the bridge's sample.
=========================  ================================================================

The latency limit is the customer's 2 µs. On lone commands it is checked on the whole
latency. On every command of every core scenario it is checked on what is left once the
waits for held resources, listed in the latency section of the command specification,
are taken off. A probe bound into the core reports those waits, so the gate-level run
cannot make this check. The committed budget of the overview is reported against the
measured maximum but is not itself asserted.

Flash model
-----------

The core bench puts a 128 Mbit quad-SPI NOR flash on the configuration pins. Its SCK is
taken from the USRMCLK model by name, because the configuration clock has no port. It
takes the opcodes of the assumed flash in the management specification (``0x06``,
``0x05``, ``0x9F``, ``0x0B``, ``0x6B``, ``0x02`` and ``0xD8``), samples DQ0 as SCK rises
and launches its data 7 ns after SCK falls. Its array is sparse and erased bytes read
0xFF. The identity is 0xEF4018, the quad enable bit is set, and the upper half
(0x800000 up) is protected as the block protection bits leave it at manufacture. A page
program keeps it busy for 0.7 ms and a 64 KiB erase for 150 ms. The flash tests shorten
both to a few microseconds, so that the 64 erases of an update take about 0.3 ms.

Any of these fails the test:

=====================================  ==================================================
violation                              rule
=====================================  ==================================================
unknown command                        an opcode other than the seven above
busy                                   any opcode but ``0x05`` while a program or erase
                                       runs
no write enable                        ``0x02`` or ``0xD8`` without a ``0x06`` since the
                                       last program or erase
protected address                      a program or erase that touches 0x800000 and up
page crossing                          a program that runs past the end of its page
broken command                         chip select rising inside the opcode or address,
                                       a program ending inside a byte, or a clock after
                                       a complete ``0x06`` or ``0xD8``
chip select                            high for less than tSHSL (50 ns), or SCK high as
                                       it falls
contention                             a DQ line driven by the core and the flash at once
=====================================  ==================================================

The model also counts programmed bytes whose old content was not erased, and the flash
tests require none. It keeps driving its data lines for tSHQZ (7 ns) after chip select
rises, as a real flash does, so a core that takes the lines back in that cycle fails on
contention.

Fault injection
---------------

A frame is corrupted by flipping one bit of its third word in the delay line, after the
sniffer before the line has read its header. A frame is removed whole by writing the idle
word over every word of it. A test chooses the direction, the frame type, how many frames
in a row and how many to let pass first. A link is lost by stopping a bridge's clock, and
with it its forwarded clock, for longer than the core's 2 µs watchdog. Domain resets and
the double-bit error use the ``RESET`` and ``INJECT`` registers over the host link, and
member errors use the drive bridge model's ``fail_next``.

The bridge models can also hold back one chosen item, for a given time or until the test
lets it go: a child at its member (``hold_child``), the DCPL of a child that has finished
(``hold_completion``), the next QREP (``delay_next_quiesce``), and the eight ``WDATA``
frames that answer one ``WREQ`` (``hold_write_data``). Held ``WDATA`` frames keep the tag
and epoch of their ``WREQ``, even when its command has ended. A bridge's link end can also
keep the wire words of one frame it sends, CRC included, and put them back on the wire
unchanged at the next frame boundary while the link is up (``keep_next`` and
``put_back_kept``).

A mgmt reset is short (16 mgmt_clk cycles of request and three for the release, under
400 ns), and the register bridge answers at once with the error bit while mgmt is in
reset. The one transfer that can wait at a mgmt_clk port when the reset ends is therefore
an error event. After its reset in mid-traffic, the mgmt reset test waits for the links to
go quiet, holds the DCPL of a failing read, and lets it go at offsets 20 ns apart around
a new reset request until the failure's event is waiting at the event FIFO in the first
cycle.

Tests
-----

The tests are listed with their status in the testbench's README. Each answers a row of
the design review, a case of the second review of the plan, or a counterexample of the
protocol models.

=================================  ============================================  ===================
test                               what it shows                                 answers
=================================  ============================================  ===================
``link_training``                  lanes with every whole-bit offset train, and  GE-2
                                   stay up through the drift
``link_corrupt_*``                 one corrupted frame or a burst of three in    LE-1
                                   each direction of the link unit costs
                                   replays only
``link_loss_*``                    a stopped forwarded clock loses the link,
                                   which retrains in the next epoch by itself
``core_full_stripe``               full-stripe writes then back-to-back reads,   OP-2
                                   every byte checked, completions after their
                                   data
``core_burst_latency``             first descriptor within 2 µs for back-to-     OP-3, BU-1
                                   back bursts of mixed commands
``core_overlap``                   overlapping writes never share a stripe       OP-1
``core_raid5``                     RAID 5 read-modify-writes and full stripes,   OP-5
                                   with read data held back by credits
``core_rate_full_stripe``          95% of the host payload rate both ways        rates
``core_rate_raid5_full_stripe``    95% of the host payload rate for RAID 5 7+1   rates
                                   writes
``core_rate_small_write``          45,000 writes a second with 20 µs drive       OP-4, BU-2
                                   latency
``core_corrupt_*``                 corruption in each direction gives the        LE-1
                                   model's outcome and no link loss
``core_drive_loss_rmw``            a write to the same stripe right after a      LE-2
                                   loss in mid read-modify-write never
                                   overlaps the old one
``core_drive_loss_landed``         writes carried out after the loss leave P     GE-1
                                   and Q right once the stripe is written again
``core_host_loss_slots``           a host link loss with every slot held frees   LE-3
                                   them
``core_reset_host_rx_slots``       the same for a lone reset of host_rx          GE-4
``core_reset_<domain>``            each domain's reset alone in mid-traffic,     LE-5
                                   with transfers waiting when it ends
``core_double_bit``                a double-bit error in a full-stripe write     LE-4
                                   aborts its children and the stripe can be
                                   written again
``core_review_failed_child``       a write that failed after part of it landed   second review,
                                   leaves its stripe in doubt, and the next      case 2
                                   write rebuilds P and Q
``core_review_starvation``         single-chunk reads on one member do not       second review,
                                   starve a write queued for it                  case 4
``model_link_nak_per_frame``       one lost frame, one NAK, one replay, and one  ``link_nak_per_frame``
                                   NAK request from the core's receiver
``model_link_nak_during_replay``   a NAK of a replayed copy is ignored and the   ``link_nak_during_replay``
                                   timer replays again
``model_lock_doubt_after_reset``   in-doubt marks survive a cmd_clk reset        ``lock_doubt_after_reset``
``model_lock_quiesce_tag_reuse``   no new descriptor before the quiesce report   ``lock_quiesce_tag_reuse``
                                   after a cmd_clk reset
``core_review_late_data``          late host data of a failed write is dropped   second review,
                                   while a new write holds its slot, and the     case 1
                                   new write lands its own data
``model_lock_late_host_data``      late host data of a failed write for a freed  ``lock_late_host_data``
                                   slot is dropped and counted
``model_lock_early_release``       a failed write keeps its lock and its parent  ``lock_early_release``
                                   until the late DCPL of one of its reads
``model_link_stale_epoch_*``       an old frame put back after a loss with the   ``link_stale_epoch``
                                   expected sequence number is dropped for its
                                   epoch, without a NAK (host and drive)
``model_lock_doubt_*``             a write that fails after a data child has     ``lock_doubt_completed_child``
                                   completed leaves its stripe in doubt and the
                                   next write rebuilds P and Q (double-bit
                                   error, host link loss, cmd_clk reset)
``core_doubt_unqueued_write*``     a write never queued counts as failed, so a   command path,
                                   RAID 5 read-modify-write whose old P read     Stripes in doubt
                                   fails after D' landed leaves its stripe in
                                   doubt, and so does a RAID 6 one whose old P
                                   and Q reads both fail (``_raid6``)
``core_register_back_to_back``     register requests sent without waiting are
                                   each answered with their own address and
                                   data
``core_flash_commands``            identity, status, page reads in single and
                                   quad mode, verify, refused commands, reload
                                   key and pulse
``core_flash_update*``             the update sequence on a 512-byte image, and  second review,
                                   on one of 64.5 KiB with a body past the       case 5 (flash
                                   first sector: erase order, refusals out of    contents only)
                                   turn, what the flash holds afterwards, and
                                   the reload
``core_flash_fallback``            a mgmt reset in the middle of the erase       second review,
                                   leaves the first sector erased and the        case 5 (flash
                                   golden image and jump untouched, and the      contents only)
                                   next command waits for the flash
``core_flash_reload_wait``         a reload written at once after a mgmt reset
                                   in the middle of the erase waits, with only
                                   status reads sent, until the erase is over
``core_mgmt_log``                  the error log filled, read by index, past
                                   its depth and cleared
``core_mgmt_sideband``             power-on hold, PERST# of present members
                                   after debounce and hold, a short gap on a
                                   present pin ignored, a member pulled and put
                                   back with a bounce, holds by register, fault
                                   and status LEDs, and every sideband pin and
                                   register kept through a mgmt reset
``core_register_map``              addresses inside and just outside every
                                   window of the register map
``core_register_unaligned``        reads and writes with address bits 1:0 set
                                   are refused in every block and change no
                                   register
=================================  ============================================  ===================

The model case ``link_window_half`` belongs to the link unit's own testbench. The flash tests check what
the update leaves in the flash for the dual boot (the second review's case 5), but the
configuration itself is not simulated.

Four-state run and coverage
---------------------------

A reduced bench without the models runs the top level in Icarus through reset with the
links idle and fails if any output pin is X or Z afterwards. The board reset pin starts
unknown and then goes low, so every asynchronous reset sees an edge while some clocks
are still stopped. Icarus 13 does not take the RTL of the operation engine and the
parity lanes, so the same bench also runs on the synthesized netlist with yosys's cell
models. There every flip-flop starts at its reset value, as in the device after
configuration, so the netlist run finds unknowns from RAM, I/O and undriven nets but
not a missing reset.

Line coverage comes from a build of the core bench with Verilator's line coverage,
merged over every scenario. The figure counts coverage points, not source lines. A
point is one statement block or one arm of a branch at one place in the source.
Verilator puts the points of both arms of an ``if`` or a conditional operator on the
line of the condition, so a missed arm counts even when the other arm is hit. The instances of a module share their points,
and a point is hit when any instance hits it in any run. Only files under ``rtl/``
count. The report names every file there without a point, with its reason (packages,
structural wrappers and a module the core does not use), and lists every point not hit.
The check fails on a file under ``rtl/`` without a point and without a stated reason, on
a scenario run that left no coverage file, and on a file it cannot read. The release
needs 90%.
