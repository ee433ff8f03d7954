Resets and link loss
====================

Each clock domain has its own reset, asserted asynchronously and released through a
synchronizer in that domain. A domain's reset is caused by the board reset, the loss of
lock of any PLL that stops its clock, a bit of the management block's reset register, or,
for a receive domain, the loss of its link. A bit written to the reset register holds its
domain in reset for at least 16 mgmt_clk cycles. The reset controller keeps that hold
itself, because a write that resets mgmt_clk also clears the register that asked for it.
A port whose logic is in reset never accepts a transfer. Both sides of every dual-clock
FIFO, handshake and pulse crossing are reset together, whichever side's reset asserts
and even while the other side's clock is stopped.

A receive domain whose forwarded clock stops cannot release its own reset. The core
therefore watches a toggle from each receive domain in cmd_clk and declares that link
lost when the toggle stops for 2 µs.

Reset distribution
------------------

A domain's synchronizer has two stages shared by the whole domain and a third stage
that is copied once for every unit, or port group of a unit, that takes the reset. All
copies load from the same second stage and are set by the same asynchronous cause, so
they assert together and release on the same clock edge, and each copy can be placed
next to the logic it resets. The copies carry a keep attribute, because synthesis
otherwise merges identical flip-flops back into one net that crosses the die. The last
copy of each domain feeds only the in-reset bits of the management ``RESET`` register.
``make reset-copies-check`` counts the kept copies on each domain's synchronizer in the
synthesized netlist and fails unless every count matches the table below.

==========  ======  ========================================================================
domain      copies  loads, in copy order
==========  ======  ========================================================================
host_rx     8       host link receiver (7, one for each sub-block), ``RESET``
drive_rx    10      drive link receiver (7), drive link read-data sink, data path read-data
                    port, ``RESET``
host_tx     5       host link transmitter (4, one for each sub-block), ``RESET``
drive_tx    7       drive link transmitter (4), drive link write-data source, data path
                    write-data port, ``RESET``
buf         23      host link write-data sink, host link write-request and response
                    sources, drive link buf_clk source (tied off), data path (18, one
                    for each sub-block), data register bridge far side, ``RESET``
cmd         15      host link command sink, register-response source and core side, the
                    same three of the drive link, command path, lock manager, data path
                    command side, register fabric, data and management register bridges,
                    core status registers, error event source of the management block,
                    ``RESET``
mgmt        4       management register bridge far side, link state synchronizers,
                    management block, ``RESET``
==========  ======  ========================================================================

The host link's write-request and response sources share one copy, because both are
synchronized into host_tx_clk inside the link, and two different source bits taken into
one domain through separate synchronizers fail the crossing check as a bus. Inside the
reset controller, buf_clk has one more copy, which is the buf_clk cause of the cmd_clk
reset.

Ports around a reset
--------------------

A unit takes its ready and valid outputs from a local run flag, not from the reset net.
The flag is cleared asynchronously by the unit's reset copy and set on the first clock
edge after the copy falls. Ready and valid therefore drop in the same instant as the
reset, which matters for a reset that asserts between edges (a link loss or a PLL
losing lock), and they stay low for the first cycle after the reset too. For example, a
register read offered to the management block in the first mgmt_clk cycle after its
reset is taken on the second edge. The register fabric and bridges, the lock manager
and the management block work this way.

The shared crossing blocks (``async_fifo``, ``cdc_handshake`` and ``pulse_sync``) go one
step further, because a side whose clock has stopped cannot act on a reset of the other
side. Each side has a reset synchronizer of its own, set at once by the OR of both sides'
resets and released on the third edge of its own clock after both have fallen. It clears
that side's pointers, request, acknowledge or toggle without a clock and holds its ready
or valid low. A reset of either side therefore drops ready and valid on both sides in the
same instant and empties the crossing, and the words accepted before it are lost. When a
stopped clock restarts, its side is still in reset for three edges and then starts empty,
so nothing from before the reset is delivered again. For example, if a FIFO's write clock
stops after seven words were written and read, and its read side is then reset, no word
appears when the write clock returns.

Note that ready and valid on the side that was not reset fall between that side's clock
edges, as they do for a reset of its own domain.

Effect of each reset alone
--------------------------

============  ===============================================================================
reset         effect
============  ===============================================================================
host_rx       The host link receiver retrains. If the link was up in its current epoch, this
              is a loss of the host link (below), so the link moves to a new epoch.
host_tx       As host_rx.
drive_rx      The drive link receiver retrains. If the link was up in its current epoch, this
              is a loss of the drive link (below).
drive_tx      As drive_rx.
buf           Buffer contents, parity passes and mover state are lost. The core also puts
              cmd_clk in reset, because the command tree cannot finish transfers the data
              path has forgotten, so what follows is as for cmd.
cmd           The command tree, lock table and queue engines are lost. The command path
              flushes the data movers, both links move to a new epoch, and no child leaves
              until the drive bridge reports the old epoch finished or dropped. The table of
              stripes in doubt keeps its contents, because it is reset only by the board
              reset.
mgmt          Registers of the management block return to their reset values, a flash
              operation in progress stops with the chip select released, and the error log
              restarts empty. The board sideband (bridge resets, PERST#, fault LEDs and
              their registers) is reset by the board reset alone and keeps its state, so
              traffic goes on.
board         Everything.
============  ===============================================================================

Loss of PLL lock
----------------

A loss of tx_pll lock stops both transmit clocks and resets host_tx and drive_tx, so both
links retrain as after a reset of those domains. A loss of core_pll lock stops the core
clocks and, through the edge clock start-up sequencers on mgmt_clk, every divided link
clock, so it resets all seven domains. The core domains leave reset a few edges after
core_pll locks again, and the link domains about 0.56 µs later, once their divided clocks
run. Each link then retrains as after a reset of its own domains (above).

Loss of the drive link
----------------------

Every queue engine fails its queued and outstanding children with status not ready. Each
stripe operation then completes, releases its lock and slots, and its parent completes
with an error. Every stripe that had a write in flight is marked in doubt, and its next
write recomputes P and Q from all its data chunks instead of a read-modify-write.
The link retrains by itself, and no descriptor of the new epoch leaves until the drive
bridge's quiesce report says that every child of the old epoch has finished or been
dropped. Commands that arrive while the drive link is down complete at once with status
not ready.

Loss of the host link
---------------------

Every stripe operation still waiting for host data is aborted, read data meant for the
host is discarded, and operations whose drive writes have all their data run to
completion. Their completions are dropped and counted, because the host bridge resets its
own state when the link retrains.
