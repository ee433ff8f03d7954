Resets and link loss
====================

Each clock domain has its own reset, asserted asynchronously and released through a
synchronizer in that domain. A domain's reset is caused by the board reset, the loss of
lock of its PLL, a bit of the management block's reset register, or, for a receive
domain, the loss of its link. A bit written to the reset register holds its domain in
reset for at least 16 mgmt_clk cycles. The reset controller keeps that hold itself,
because a write that resets mgmt_clk also clears the register that asked for it. A port
whose logic is in reset never accepts a transfer,
and each dual-clock FIFO holds the far side's ready or valid low while either side is in
reset. Both sides of a FIFO are reset together.

A receive domain whose forwarded clock stops cannot release its own reset. The core
therefore watches a toggle from each receive domain in cmd_clk and declares that link
lost when the toggle stops for 2 µs.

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
              restarts empty. Traffic goes on.
board         Everything.
============  ===============================================================================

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
