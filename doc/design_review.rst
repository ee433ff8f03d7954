Design review
=============

The plan was read by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported the faults
they could show. A second read of the plan added five cases. Each row gives the failing
case, its severity, the fix now in the design, and the test or run that covers it. A row
whose test does not exist or does not pass yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - OP-1
     - A request for stripe S matches holder H in the cycle H releases, so it links to a
       freed entry and never wakes, or a request during the hand-off to a waiter is
       granted beside it.
     - high
     - Releases share the one-per-cycle request pipeline, the hand-off is one table
       write, and the compare stage bypasses both write stages.
     - ``lock_pipeline`` model, lock unit test directed cases, ``core_overlap`` (passes)
   * - OP-2
     - A full-stripe read frees its slots when the drive children finish, before the host
       has its data, so refilled slots send wrong data and the completion overtakes it.
     - high
     - A read completes only after host-out has queued its last frame, and its CPL is
       queued behind that frame in the same ordered queue.
     - ``core_full_stripe`` (passes)
   * - OP-3
     - The third of three back-to-back full-stripe writes waits behind 16 descriptors,
       2,239 ns.
     - high
     - Priority class for each parent's first child, new commands' first stripe first,
       and a budget row for one earlier first child.
     - ``core_burst_latency`` (passes)
   * - OP-4
     - The small-write rate rested on an unstated drive latency.
     - medium
     - Old chunks fold into P' and Q' as they land, D' leaves once old D is in, and the
       specification states the 135 µs the target leaves for the drives and the model's
       assumed 20 µs.
     - ``core_rate_small_write`` (written, not yet run on the integrated design)
   * - OP-5
     - The child and slot table was RAID 6 only.
     - low
     - Separate RAID 5 and RAID 6 rows bounded by n-1 and n-2.
     - model unit tests (every row, 3 to 8 members), ``core_raid5`` (passes)
   * - LE-1
     - One corrupted frame makes 2 to 15 NAKs and replays and takes the link down.
     - high
     - PCIe receiver rules: one NAK per loss, silent drop, ACK for a duplicate, a NAK
       with no progress ignored while replaying, and retrain without losing state.
     - ``link_replay`` model, link unit tests, ``link_corrupt_*`` and ``core_corrupt_*`` (pass)
   * - LE-2
     - A drive link loss frees the lock while old writes can still land after a new write
       to the stripe.
     - high
     - Link epochs, and no new child leaves until the drive bridge reports the old epoch
       finished or dropped.
     - ``lock_completion`` model, ``core_drive_loss_rmw`` (passes)
   * - LE-3
     - A host link loss strands writes waiting for host data with every slot held.
     - high
     - Abort every operation still waiting for host data, discard host-bound read data,
       host-link epoch on data requests.
     - ``core_host_loss_slots`` (passes)
   * - LE-4
     - A write child whose descriptor left ahead of its data cannot be withdrawn after a
       double-bit error.
     - high
     - ``ABORT`` in the descriptor protocol, one completion per child.
     - ``core_double_bit`` (passes)
   * - LE-5
     - A lone reset of cmd_clk or buf_clk orphans the other domain's state.
     - high
     - Such a reset aborts every operation, flushes the movers, and moves both links to a
       new epoch.
     - ``core_reset_buf``, ``core_reset_cmd`` and the other lone resets (pass)
   * - BU-1
     - The budget left out queueing behind other commands' descriptors.
     - high
     - As OP-3, crossing rows raised to 67 ns and 47 ns.
     - ``core_burst_latency`` (passes)
   * - BU-2
     - The small-write target left almost no time for the drives.
     - medium
     - As OP-4.
     - ``core_rate_small_write`` (written, not yet run on the integrated design)
   * - BU-3
     - A planted constraint fault passed every CI check.
     - medium
     - The constraints check compares every LOCATE, IO_TYPE and FREQUENCY line with the
       pin and clock tables, and CI packs with the constraints.
     - ``constraints-check``, planted-fault table row of the constraints kind
   * - BU-4
     - No PLL reaches the edge clocks of both sides directly.
     - medium
     - tx_pll is the LRC PLL, and its output crosses through the edge-clock bridge.
     - clock-structure run record
   * - BU-5
     - The units summed to 55,100 LUTs, not 55,000.
     - low
     - The plan states 55,100 (66% of 83,640).
     - utilization in the first full and first routed run records (80% of the LUT sites when routed)
   * - GE-1
     - A failed write may still land, so a later read-modify-write computes wrong parity.
     - high
     - Stripes with a write in flight at the loss are marked in doubt and get a
       reconstruct-write.
     - ``core_drive_loss_landed`` (passes)
   * - GE-2
     - ALIGNWD cannot align one lane on its own.
     - medium
     - ALIGNWD tied low and each lane chooses its window in logic.
     - ``link_training`` (offsets 0 to 3 bits on every link)
   * - GE-3
     - The first fix of BU-4 needed ``--allow-fabric-eclk``.
     - medium
     - ECLKBRIDGECS carries tx_pll to ECLK0 of both sides.
     - clock-structure run record
   * - GE-4
     - A lone host_rx reset strands writes like a host link loss.
     - high
     - As LE-3.
     - ``core_reset_host_rx`` and ``core_reset_host_rx_slots`` (pass)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Write A fails while one host chunk is still due, write B takes A's slot, and A's
       late frames land as B's data with good parity.
     - high
     - The ``WREQ`` tag carries a slot generation that changes on every reuse, and the
       host-in mover drops frames whose generation is not the open one.
     - ``lock_completion`` model (slot generation rule), the data path unit test of unmatched frames and ``core_review_late_data`` (passes)
   * - 2
     - A write that fails without a drive link loss after part of it landed leaves stale
       parity that is never marked in doubt.
     - high
     - A stripe is marked in doubt whenever its operation ends with a write possibly
       landed and not every write successful, whatever the cause, and the marks survive
       cmd_clk and buf_clk resets.
     - ``core_review_failed_child`` (passes)
   * - 3
     - A Gray pointer bus bounded only by one destination period can be sampled as a value
       never written when the source clock is faster.
     - medium
     - The skew of each Gray pointer bus is bounded below one source period, and each
       handshake bus below one destination period.
     - routed crossing report (open: not yet run on a routed netlist of a commit)
   * - 4
     - A stream of first-child reads starves a write that holds a lock.
     - high
     - After four first children in a row while an ordinary descriptor waits, one
       ordinary descriptor goes, and the budget gains an 80 ns row (1,794 ns).
     - ``core_review_starvation`` (passes)
   * - 5
     - With the golden image at address 0, an installed update never loads at power-up.
     - high
     - Settled in the flash layout of the management specification.
     - management unit test of the update order; no boot is simulated
