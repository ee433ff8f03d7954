Management
==========

The management block runs on mgmt_clk (50 MHz) at the bottom of the die, next to the
configuration bank. It holds the control and status registers, an error log of 512
records, the flash image manager with its quad-SPI port, the reload pulse to PROGRAMN and
the board sideband. The reset controller beside it makes the reset of every clock domain.
Register accesses come from the command path's register bus through the register bridge,
one at a time, and each is answered two mgmt_clk cycles after it is taken. The register
map and the ports are in the management interface.

Registers
---------

The registers fall into five groups.

=================  =====================================================================
group              use
=================  =====================================================================
identity           ``ID`` and ``SCRATCH``, to check that the register path works
resets             ``RESET`` resets one or more domains alone and shows which are in reset
sideband           ``SIDEBAND``, ``FAULT_LED``, ``PRESENT`` and ``STATUS``: bridge resets,
                   member PERST# and fault LEDs, member present pins and link state
error log          ``TIME`` and the ``LOG_`` registers
flash and reload   the ``FLASH_`` registers and ``RELOAD``
=================  =====================================================================

The status LEDs show a heartbeat of about 2 Hz, the two link states and whether the error
log holds a record. The LEDs are driven high when lit (assumed board polarity).

Board sideband
--------------

The bridge resets, member PERST#, the fault LEDs and the ``SIDEBAND`` and ``FAULT_LED``
registers that drive them are reset by the board reset alone, which reaches mgmt_clk
through a synchronizer of its own. A mgmt reset, whether written to ``RESET`` or caused
by core_pll losing lock, leaves every sideband pin as it was. After a mgmt reset by
register the bridges and members therefore notice nothing, and traffic goes on. The
present pin synchronizers and the sideband timers take the board reset too, and the
timers pause while mgmt_clk is in reset, so at power-up they start once core_pll has
locked.

PCI Express requires PERST# to stay asserted for at least 100 ms after power is stable
(the PCI Express Card Electromechanical Specification, section "PERST# Signal",
T\ :sub:`PVPERL`). The timers count ticks of a hundredth of ``PERST_HOLD_CYCLES``, which
is 50,000 mgmt_clk cycles or 1 ms, and every hold is 100 ticks that start on a tick.

* The bridges leave reset 100 ticks after mgmt_clk first leaves reset after the board
  reset, unless software holds them through ``SIDEBAND``.
* A member's present pin is debounced. A new level is taken on the tenth tick in a row
  that finds it, 9 to 10 ms after the pin settles, and ``PRESENT`` shows the level taken.
* PERST# of a member is released 100 ticks after the member is taken as present, unless
  software holds it through ``SIDEBAND``. A hold cleared after those 100 ticks releases
  PERST# at once. It is asserted in the cycle after the member is taken as absent, and a
  member not present is always held in PERST#.

For example, a member present at power-up leaves PERST# at 110 ms, 10 ms after the
bridges. A member plugged in later, whose pin bounces for 5 ms, leaves PERST# 109 to
110 ms after the last bounce. A pin that drops out for less than 9 ms leaves a running
member alone.

Error log
---------

Units send error events (``err_event_t``) from their own clock domain. The events cross
into mgmt_clk through a dual-clock FIFO of 16 entries, and the log takes one a cycle, so
the source only waits while mgmt_clk or its own domain is in reset. Each event is stored
with its time of arrival as one 64-bit record.

======  ========  ===============================================================
bits    field     content
======  ========  ===============================================================
63:32   time      microseconds since the mgmt reset (wraps after 71 minutes)
31:28   source    unit that reported the event
27:20   code      event code, defined by that unit
19:0    info      detail, defined by that unit
======  ========  ===============================================================

The log is a ring in two block RAMs. When 512 records are held, each new record
overwrites the oldest and the wrap flag is set. Software writes ``LOG_INDEX`` with the
position of a record counted from the oldest held at that moment, then reads
``LOG_TIME`` and ``LOG_EVENT``. For example, after 600 events without a clear, index 0
gives event 88 and index 511 gives event 599. Events keep arriving while software reads,
so a program that reads the whole log should read ``LOG_STATUS`` first and then read
from index 0 up, accepting that the oldest records may be overwritten on the way.

Flash layout
------------

The ECP5 in SPI master mode configures from flash address 0 at power-up and on every
PROGRAMN pulse. With the golden image at address 0, an installed update would therefore
never be loaded at power-up. We use the dual boot feature of the ECP5 instead, as
described in the Lattice technical note "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G
Dual Boot and Multiple Boot Feature", in its section on the dual boot feature. The
primary image is at address 0 and the golden image higher up, and a jump record in the
last page of the flash points at the golden image. When the device finds no valid
preamble at address 0, or the primary image fails its CRC, it follows the jump and
configures from the golden image. So an installed update is the primary image and loads
at power-up, and an update that failed or was cut short leaves no valid primary, which
boots the golden image. The golden image and the jump are written once at manufacture,
and the block never erases or programs outside the update region.

The layout is the one that ``ecpmulti`` of Project Trellis writes when it is given the
golden image and its address. It places every image 256 bytes of 0xFF after its start
address, so the primary's preamble lies at about 0x00011D and the golden image's at about
0x80011D, both well inside the first sector of their region.

===================  ========================================================
address              content
===================  ========================================================
0x000000-0x3FFFFF    update region, 64 sectors of 64 KiB. The first sector
                     (0x000000-0x00FFFF) holds the preamble.
0x400000-0x7FFFFF    unused
0x800000-0xBFFFFF    golden image
0xC00000-0xFEFFFF    unused
0xFF0000-0xFFFFFF    last sector, with the jump record in its last page
                     (0xFFFF00)
===================  ========================================================

The jump record is the 58 bytes that ``ecpmulti`` puts at the start of the last page,
the rest of the page staying erased.

============  =====================================================================
offset        bytes
============  =====================================================================
0x00          16 bytes of 0xFF
0x10          preamble ``FF FF BD B3``
0x14          4 bytes of 0xFF
0x18          control register 0 written with zero (``22 00 00 00 00 00 00 00``)
0x20          jump (``7E 00 00 00``)
0x24          flash read opcode and the golden address (``03 80 00 00``)
0x28          18 bytes of 0xFF
============  =====================================================================

The flash manager holds the flash size, the golden address and the jump address as
constants (``FLASH_BYTES``, ``GOLDEN_ADDRESS`` and ``JUMP_ADDRESS`` in ``flash_ctrl``), and
refuses to elaborate if the update region reaches the golden image or the jump is not in
the last page. ``make flash-layout-check`` packs a small design twice for the
LFE5U-85F-8BG554, has ``ecpmulti`` assemble the image from this table (golden address and
flash size), and fails unless the jump record lies at ``JUMP_ADDRESS`` with exactly the
bytes above for ``GOLDEN_ADDRESS``, the golden bitstream follows its padding at that
address, the primary's preamble is in the first sector and the primary ends inside the
update region, every next-boot address is the one in the table below, and the bench's
flash constants agree. It fails on a missing tool. It runs in under a minute and is part
of ``make ci``.

Every image that ``ecpmulti`` places also carries a next-boot address (the ``BOOTADDR``
setting of the bitstream, in 64 KiB blocks). It is the start of the image given after
it, or 0 for the last image. The check reads it back from each placed image with
``ecpunpack``.

==========  ==========  ==========================================================
image       address     next-boot address
==========  ==========  ==========================================================
primary     0x000000    ``GOLDEN_ADDRESS`` (0x800000)
golden      0x800000    0x000000 in a flash of two images, 0x9F0000 in the check
third copy  0x9F0000    0x000000, in the check only
==========  ==========  ==========================================================

``ecpmulti`` 1.4 stops with an exception when it is given a golden image without any
``--address``, so the check adds a third copy of the primary at the first 64 KiB
boundary that lies at least one sector above the end of the golden image (0x9F0000 for
the test design, still inside the golden image's region). The golden image then points
at that copy instead of address 0, so its next-boot address is compared with the copy's
start. A flash written at manufacture must hold two images only, and its golden image
must point at address 0, which ``ecpmulti`` 1.4 cannot produce.

Note that a PROGRAMN pulse makes the ECP5 configure from the next-boot address of the
running image (``ecppack`` describes ``--bootaddr`` as the next boot address with
multi-boot enabled). A primary assembled by ``ecpmulti`` points at the golden image, so
a ``RELOAD`` from it would start the golden image and not the new primary, and only a
second ``RELOAD``, from the golden image, would load the primary. This has not been tried
on a board or checked against the multiple boot section of the technical note above. We
expect that an update primary packed by ``ecppack`` without ``--bootaddr`` reloads from
address 0, as in a flash of one image.

An uncompressed bitstream of the LFE5U-85F is 1,927,725 bytes (as packed by ecppack), so
with its padding it fills 30 of the 64 sectors of its region. The upper half of the
flash, golden image and jump included, should also be locked with the flash's block
protection bits at manufacture. The block has no command to change them.

The flash figures below are assumed for a 128 Mbit quad-SPI NOR flash and must be checked
against the part chosen for the board. The two pin timings are those of the W25Q128JV
datasheet, section "AC Electrical Characteristics", whose JEDEC identity the bench's flash
also gives.

=======================  ===========================  ==========
figure                   value                        status
=======================  ===========================  ==========
size                     16 MiB                       assumed
erase unit (sector)      64 KiB, command 0xD8         assumed
page                     256 bytes, command 0x02      assumed
page program time        0.7 ms typical, 3 ms most    assumed
sector erase time        150 ms typical, 2 s most     assumed
status read              0x05, bit 0 write in         assumed
                         progress
write enable             0x06                         assumed
identity                 0x9F, three bytes            assumed
reads                    0x0B (fast read), 0x6B       assumed
                         (quad output), 8 dummy
                         clocks each
deselect time (tSHSL)    50 ns least, chip select     assumed
                         high between commands
output disable (tSHQZ)   7 ns most, from chip select  assumed
                         rising to DQ released
=======================  ===========================  ==========

Update sequence
---------------

The flash image manager runs one command at a time and keeps an update state (idle,
erased, body verified, complete) that allows each step only in its turn. Software
updates the image in six steps.

#. Erase the update region (command 6). Every sector is erased, the first one first, so
   the primary image is invalid from the first erase on. The state becomes erased.
#. Program every page of the image from byte 65,536 on (command 5). Each page is written
   to the page buffer through ``FLASH_DATA`` first. A page in the first sector is refused
   in this state.
#. Verify the body (command 4) from address 0x010000 with the length and CRC of the rest
   of the image. The verify must end inside the highest page programmed since the erase,
   which is the last page of the image. A match moves the state to body verified, and no
   page outside the first sector can be programmed any more. A verify of no bytes is
   refused (cause 2), because the CRC of nothing is zero and would let an expected CRC
   of zero pass without a byte of body written. The image must therefore reach past the
   first sector, which every image of the LFE5U-85F does. A verify that runs past the
   end of the flash is refused too.
#. Program the pages of the first sector.
#. Verify the whole image from address 0, with a length that ends where the body verify
   ended. A match moves the state to complete.
#. Write the key to ``RELOAD``. Once a status read has found the flash idle,
   ``reload_n`` goes low for 1 µs and the device configures from the new primary image.

Any other verify runs as usual and reports its CRC and match, but leaves the update
state where it is, so a matching verify of part of the image never stands for the whole.
For example, the primary image of the LFE5U-85F is 1,927,981 bytes with the padding that
``ecpmulti`` puts in front, so its last page starts at 0x1D6B00. The body verify runs
from 0x010000 over 1,862,445 bytes, and after the first sector only a verify from 0 over
1,927,981 bytes completes the update. A matching verify of the first sector alone, or of
the image one byte short, leaves the state at body verified.

A full image takes about 10 s to erase, 5 s to program and 0.2 s to verify in quad mode
at typical flash times. A reset of mgmt_clk, or a loss of power, anywhere in the sequence
leaves the first sector erased or incomplete, so the device boots the golden image. The
update state returns to idle after a mgmt reset, and software starts again from the
erase.

A reload must never start while the flash is busy, because the configuration engine
would then read a flash that does not answer. A write to ``RELOAD`` is refused while a
flash command runs. A write that is taken goes to the flash manager, which reads the
status register like every command and pulses ``reload_n`` only once write in progress
is clear. That covers the case the command state cannot see, a program or erase that
runs on inside the flash after a mgmt reset. For example, when software resets mgmt
during the erase of a 64 KiB sector and writes ``RELOAD`` in its first access after the
reset, the flash manager polls the status register for the rest of the erase (up to
150 ms typical) and ``reload_n`` falls a few cycles after the first status read that
shows the flash idle. While it waits, ``FLASH_STATUS`` shows a command running, so a
second ``RELOAD`` or a flash command is refused. A time-out drops the reload and sets
cause 6.

Quad-SPI timing
---------------

``flash_sck`` runs at 25 MHz, half of mgmt_clk, in SPI mode 0, and every output toggles
from a register. We sample data from the flash a full SCK period after the edge that
launches it, on the edge that takes SCK low again. The pin timing and its margins are
budgeted in the external interface timing chapter (Quad-SPI flash).

Between commands the shifter holds chip select high for three cycles and starts the next
command one cycle later at the earliest, and the flash manager adds three cycles of its
own. After a quad read the flash drives all four lines until its output disable time has
passed after chip select rises, so the shifter keeps DQ0, DQ2 and DQ3 released through
the gap and drives them again three cycles after chip select rises. In single mode the
flash drives only DQ1, which the core never drives.

Resets
------

The reset controller gives each domain its own reset, asserted at once by any of its
causes and released through a three-stage synchronizer in the domain, so the release
always lands on a clock edge of that domain. The third stage is copied for every unit
that takes the reset, as the resets and link loss chapter describes.

================  =======================================================================
domain            causes
================  =======================================================================
host_rx_clk       board reset, loss of lock of core_pll, ``RESET`` bit 0, host link loss
drive_rx_clk      board reset, loss of lock of core_pll, ``RESET`` bit 1, drive link loss
host_tx_clk       board reset, loss of lock of either PLL, ``RESET`` bit 2
drive_tx_clk      board reset, loss of lock of either PLL, ``RESET`` bit 3
buf_clk           board reset, loss of lock of core_pll, ``RESET`` bit 4
cmd_clk           board reset, loss of lock of core_pll, ``RESET`` bit 5, buf_clk reset
mgmt_clk          board reset, loss of lock of core_pll, ``RESET`` bit 6
================  =======================================================================

A receive clock comes from the far end of its link, but its divider is stopped by the
edge clock start-up sequencer on a loss of core_pll lock, which is why that loss resets
the receive domains too. A domain whose clock has stopped stays in reset until the clock
returns, and then leaves it three edges later. The management block passes the bits
written to ``RESET`` to the reset controller for one cycle, and the controller holds
each request for 16 mgmt_clk cycles (320 ns) from that cycle on. The hold is kept there,
because a mgmt reset clears every register of the block, and ``RESET`` reads back what
the controller holds. The effect of each reset on the rest of the design is given in the
resets and link loss chapter. At the management level they are these.

================  ===================================================================
reset             effect on the management block
================  ===================================================================
any but mgmt      The block goes on. ``RESET`` bits 14:8 show the domain in reset. A
                  reset of cmd_clk also resets the source side of the error event
                  crossing, so events still in it are lost and the source's ready stays
                  low until both sides are out of reset.
mgmt              Registers other than ``SIDEBAND`` and ``FAULT_LED`` return to zero,
                  the error log restarts empty and the time restarts from zero. A flash
                  command in progress stops with chip select released and the update
                  state returns to idle. A flash program or erase already started goes
                  on inside the flash, which is why every command but a status read,
                  and every reload, first waits for the flash to be idle. The board
                  sideband keeps its state. The write to ``RESET`` that caused it is not
                  answered.
board             Everything, as at power-up.
================  ===================================================================

Verification
------------

The unit testbench (``tests/mgmt``, ``make mgmt-test``) runs the block and the reset
controller on their own clocks against a behavioural quad-SPI flash. The flash model logs
every command and counts a violation for a program or erase without write enable, any
command but a status read while it is busy, a write to a protected address, chip select
high for less than tSHSL, or a line driven by both sides, with the flash's outputs held
for tSHQZ after chip select rises. The testbench checks each reset cause on its own
(every register bit alone, link loss, PLL lock loss, board reset), an access in the first
cycle after a reset, the sideband outputs, the release times of the bridges and members
after power-up, a late member whose pin bounces, a gap on a present pin shorter than the
debounce and a removal, every sideband pin and register kept through a mgmt reset by
register and one by core_pll lock loss, the error log below and past its depth with
read-back by index, refusal of every out-of-order, out-of-region and unaligned program
and of a verify of no bytes or past the end of the flash, matching verifies that start
or end in the wrong place and leave the update state alone, unaligned register accesses,
a command written while a verify runs and parameters changed under it, the complete
update with the command log showing the sectors erased first sector first and the first
sector programmed only after the body was verified, the flash contents, page read-back
in single and quad mode, the reload key and pulse width, that a reload straight after
the last program finds the flash idle, a mgmt reset in the middle of an erase followed
at once by another command, and the same reset followed at once by a reload, which must
wait with nothing but status reads sent until the erase is over. A second shifter on a
flash model of its own is started again in the first cycle it is free, the way the flash
manager never does, so that a gap that is too short shows as a tSHSL violation. The
erase and page sizes are reduced in the testbench (1 KiB sectors, four of them) so that
the whole update runs in about 4 ms of simulated time.
