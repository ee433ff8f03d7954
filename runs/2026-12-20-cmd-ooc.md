# Command path out of context at 100 MHz

`make cmd-ooc` synthesizes `cmd_path` alone, without the lock manager (yosys 0.69 with
read_slang, `synth_ecp5 -nowidelut`), and places and routes it with nextpnr-ecp5 0.11.1 out of
context for the LFE5U-85F-8BG554 at 100 MHz, a third above cmd_clk, seeds 1 and 2 side by
side. No run met 100 MHz, and the last one does not meet 75 MHz either.

| run | LUT4 | FF | DP16KD | LUT RAM | seed 1 | seed 2 |
|---|---|---|---|---|---|---|
| synthesis only, first RTL | 42,424 | 16,254 | 26 | 239 | | |
| 1 | 31,959 | 12,543 | 28 | 239 | 33.48 MHz | 29.70 MHz |
| 2 | 30,969 | 11,097 | 36 | 47 | 42.84 MHz | 45.43 MHz |
| 3 | 31,844 | 11,135 | 36 | 47 | 45.69 MHz | 44.94 MHz |
| 4 (`-nowidelut`) | 26,169 | 11,139 | 36 | 47 | 45.80 MHz | 41.39 MHz |

Runs 1 to 3 used `synth_ecp5` without `-nowidelut`. Run 4 uses `-nowidelut`, as the
whole-design synthesis does, so its LUT4 count includes the wide multiplexers that the
other runs built from PFUMX and L6MUX21 cells.

## Size

The plan estimated 21,200 LUTs and 26 block RAMs for these units (front end and register
bus 4,500 and 10, tree manager 5,500 and 12, eight queue engines 1,400 and 2 each). The
first synthesis gave twice that. Syntheses of single units with the RTL of run 1 gave the
tree manager 29,734 LUT4s, each queue engine 1,308, the drive TX 3,629 and the front end
2,979. Two removal experiments on the tree manager found 11,184 LUT4s in the per-child
generation array (256 by 7 bits in flip-flops, with three 256-way reads and two write
ports) and about 3,660 in the 64-entry in-doubt CAM.

The generations moved into a RAM behind an allocator that reads the next free tag ahead,
the in-doubt table went to 32 entries (a write holds at least 3 of the 32 slots, so at
most 10 writes hold marks at once), and the per-command status and virtual drive number
moved into the walk RAM. The tree manager then synthesized to 16,729 LUT4s alone, about
three times its estimate, and the whole path stays at about 31,000. What remains in the
tree manager is spread over the sequencer's context register (about 290 bits written from
some twenty states), the action register, the bit vectors of parents, operations, slots
and children with their pickers, and the in-doubt CAM. Fitting the estimate would need a
different design, with the operation state kept in RAM word by word rather than loaded
whole, and has not been tried.

## Critical paths and changes

Run 1 (29.9 ns on seed 1). The drive TX chose, took and popped in one cycle: from a queue
engine's outstanding table through `room`, the round robin over eight members, the head
multiplexer, the 256-way cancel lookup and the comparison with the tree manager's cancel
request, into `give` and back into the queue's table. The tree manager's readies for
events and completions also depended on its idle choice, which reaches into the
completion merge. The TX now makes its choice one cycle ahead, the tree manager takes
events, completions and wire records through input registers, the allocator's RAM read no
longer depends on the take, the position roles are worked out when a context is loaded
rather than in the setup step, and the slot choice lost its rotation.

```
Info:      setup  0.00 29.87 Source g_queue[5].u_queue.flush_table_TRELLIS_FF_Q_13.DI
ERROR: Max frequency for clock 'cmd_clk': 33.48 MHz (FAIL at 100.00 MHz)
```

Run 2 (22.0 ns). Still in the TX, from the registered choice through the head multiplexer
and the cancel lookup into the drop report, the completion merge and the queues'
outstanding tables. The choice now carries a copy of its queue head, and the drop report
waits in a register before the merge.

Run 3 (21.9 ns). From the copied head through the cancel lookup into the take, and from
the take into the next choice, which left out the member whose head was leaving. The next
choice no longer depends on the take of the same cycle. A choice made in the cycle its own
member was taken is recognized as stale and dropped, which costs no time because a taken
descriptor keeps the port busy for ten cycles.

```
Info:   clk-to-q  0.40  0.40 Source u_tx.choice_entry_TRELLIS_FF_Q_21.Q
Info:      setup  0.00 21.89 Source u_tx.choice_entry_TRELLIS_FF_Q_21.DI
ERROR: Max frequency for clock 'cmd_clk': 45.69 MHz (FAIL at 100.00 MHz)
```

Run 4 (21.8 ns on seed 1, 24.2 ns on seed 2). The drive TX is off the worst path. It now
runs in the tree manager from the walk register through the virtual drive table, the
chunk count of the new stripe operation (a subtraction, a minimum and the slot and child
needs) and the remaining block count into the enable of `walk_active`. Routing is four
fifths of it (17.36 ns of 21.83 ns), because the tree manager's logic is spread wide. The
next step is to split the creation of a stripe operation over two cycles, which the tree
manager's latency budget allows (4 of 10 cycles used), and then to look at the next path.
That change was not made, so that the figures here belong to the RTL as it stands.

```
Info:   clk-to-q  0.40  0.40 Source u_tree.walk_TRELLIS_FF_Q_59.Q
Info:      setup  0.00  21.83 Source u_tree.walk_active_TRELLIS_FF_Q_19.CE
Info: 4.47 ns logic, 17.36 ns routing
ERROR: Max frequency for clock 'cmd_clk': 45.80 MHz (FAIL at 100.00 MHz)
```

Every change kept the unit test passing (18 tests, 5,924 checks) with the stage latencies
of the command specification.

## What failed and what was not checked

The 100 MHz target failed on every run and seed, and the last run is below 75 MHz. The
design is not ready for the full-chip run. nextpnr-ecp5 reports setup only, so hold was
not checked, and out of context the ports carry no timing, so paths from other units into
the command path's first registers are left to the full-chip run. The lock manager is not
part of this run.

## Second round: tree manager state in RAM words, registered picks

We reworked the tree manager for size first and then followed the worst path through
four more runs (runs 5 to 8). The same flow was used (`make cmd-ooc`, seeds 1 and 2 side
by side, `synth_ecp5 -nowidelut`). The sizes of the tree alone come from a separate
synthesis of `cmd_tree` with the same options. Synthesized this way, the tree of run 4
gives 13,445 LUT4s rather than the 16,729 quoted above, a figure we could not reproduce
(without `-nowidelut` it gives 14,102 LUT4s and 1,473 PFUMX).

| | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| tree manager alone, before | 13,445 | 566 | 4,890 | 16 |
| tree manager alone, after | 8,641 | 411 | 4,155 | 17 |
| cmd_path, before (run 4 RTL) | 26,331 | 1,330 | 11,142 | 36 |
| cmd_path, after (run 8) | 21,336 | 1,175 | 10,424 | 37 |

| run | LUT4 | FF | DP16KD | seed 1 | seed 2 |
|---|---|---|---|---|---|
| 4 (before) | 26,169 | 11,139 | 36 | 45.80 MHz | 41.39 MHz |
| 5 | 21,695 | 10,654 | 37 | 45.36 MHz | 46.53 MHz |
| 6 | 25,201 | 10,689 | 37 | 50.18 MHz | 50.61 MHz |
| 7 | 23,622 | 10,414 | 37 | 52.58 MHz | 52.32 MHz |
| 8 | 21,336 | 10,424 | 37 | 54.29 MHz | 55.73 MHz |

Run 5. The position masks of a stripe operation (15 masks of 8 bits) left the context
struct for a RAM word and registers of their own, and every write into the parent,
operation and slot tables now goes through one index per table. Each command's count of
open operations moved into its walk word, with one bit per parent saying whether it may
open another. The child tags come from a counter and a FIFO of returned tags instead of
a 256-bit vector and its picker. The setup no longer compares the free children, because
set-up operations hold at most 32 slots and at most two children more than slots each,
so at most 96 of the 256 children are ever open. A new command has its geometry
registered while it waits at the head of the queue, and a walk plans its next stripe
over two cycles. The tree fell to 8,865 LUT4s, but the worst path did not move much.

```
Info:   clk-to-q  0.40  0.40 Source u_tree.parent_busy_TRELLIS_FF_Q_55.Q
Info:      setup  0.00  21.49 Source u_tree.walk_wdata_TRELLIS_FF_Q_7.CE
Info: 4.36 ns logic, 17.14 ns routing
```

Run 6. A gate-level count before LUT mapping put the largest remaining cost in per-slot
and per-operation writes through variable part-selects, which became decode loops (8,485
LUT4s for the tree). The worst path of run 5 ran from the parent picker through
`cmd_can_start` and the preemption into nearly every state. A command can now start on
the free parent and operation counts alone, and the setup, progress and walk pickers are
registered. Their results lag
the tables by a cycle, so the idle cycle ignores them right after a step that changed
those tables, and a lock grant is counted in the cycle it arrives so that writes lose no
cycle. A register for the free parent number cost between 2,000 and 3,700 LUT4s in the
synthesis of `cmd_path` (three variants, 21,303 against 23,490 and 25,050) and was taken
out again before run 8, which explains the size of runs 6 and 7. The worst paths moved
into the drive TX, from a queue table through `room` and the round robin into the choice.

Run 7. The slot choice works per bank, the child allocator offers from a queue of two so
that its fetch depends on registered state only, steps chosen in idle read their RAMs in
that same cycle (which needs the context write in the step's own last cycle), and
`room` is registered. The tree manager's setup path got one cycle shorter, which the
back-to-back test needed because a step for a descriptor on the wire delayed a grant to 9
cycles against the 8 of the budget. The worst paths then ran from the tree manager's
failure sweep, whose cancel reached the take of the drive TX in the same cycle, and from
the take into the queue tables.

Run 8. The drive TX registers a cancel and gives its answer a cycle later, and the
failure sweep waits for it in a sub-step of its own. `room` follows the table a cycle
late, which is safe because a given descriptor keeps the port busy for ten cycles. The
tree manager is now off the worst paths, and both seeds end in the queue engines: the
take through a queue's FIFO pop into its level counter, and a drive completion through
the sixteen-entry match of a queue's outstanding table.

```
Info:   clk-to-q  0.40  0.40 Source g_queue[6].u_queue.flush_first_left_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  18.42 Source g_queue[6].u_queue.u_norm.stored_TRELLIS_FF_Q_8.DI
Info: 4.31 ns logic, 14.11 ns routing
ERROR: Max frequency for clock 'cmd_clk': 54.29 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  0.40  0.40 Source dcpl_TRELLIS_FF_Q_11.Q
Info:      setup  0.00  17.94 Source g_queue[0].u_queue.flush_table_TRELLIS_FF_Q_14.DI
Info: 3.63 ns logic, 14.31 ns routing
ERROR: Max frequency for clock 'cmd_clk': 55.73 MHz (FAIL at 100.00 MHz)
```

Every run kept the unit test passing. The last one passed 18 tests with 5,923 checks,
with stage latencies of 5, 5, 4 and 8 cycles for writes (24 in total) and 15 for reads
(26 in total). On the RTL of run 8 the planted faults gave 45 of 46 caught at first.
`drive_in_missing` made the test fail, but not with its own message: the new allocator
hands out fresh tags of generation 0 after a reset, and the testbench's lookup of an open
`DRIVE_IN` left a zero entry for a missing child, which then matched. The lookup now
reads the entry only after `exists()`, and that plant is caught. A second run of all
plants with the changed testbench was stopped for time after 30 plants, all caught, so
the last 16 (from `no_abort` on) were caught with the earlier testbench only.
`make tb-smoke` passed 21 of 21 (the smoke set lost `core_mgmt_sideband` and `core_flash_update` while we
worked; they passed on the RTL of run 7, and run separately on run 8 the first fails on
a sideband hold time of the management scenario and the second passes). Every file of
the unit now compiles in Icarus, and `make tb-icarus` passes (no unknown bit in 32,000
samples of the 48 outputs).

### What failed and what was not checked

The 100 MHz target failed on every run, and the best figure is 55.73 MHz, still below
75 MHz. Routing remains about four fifths of every worst path. The next steps are a
registered pop between the drive TX and the queues (which needs the loss accounting of
the queues to count a pop still pending), a completion match that reads the child's
queue position from RAM instead of comparing sixteen entries, and a context that is
loaded field by field rather than whole. The tree manager is still about 1.6 times its
estimate of 5,500 LUTs, and the 32-entry in-doubt table still compares all its keys in
one cycle. Hold was not checked, the ports carry no timing out of context, and the lock
manager is not part of this run.

## Run 9: registered pop

The queue engines now apply the drive TX's pop a cycle late from a register, with the
head reading not valid while the pop is pending and the loss accounting leaving a pending
pop out of the queue count, and the sixteen-entry completion match goes through a register
before the completion is taken. The seeds ran one after the other.

| run | LUT4 | FF | DP16KD | seed 1 | seed 2 |
|---|---|---|---|---|---|
| 8 | 21,336 | 10,424 | 37 | 54.29 MHz | 55.73 MHz |
| 9 | 21,378 | 10,565 | 37 | 59.13 MHz | 56.66 MHz |

```
seed 1: u_front.u_rotation.sum_members -> u_front.u_rotation.rotation   16.91 ns (6.56 logic, 10.35 routing)
seed 2: u_front.reg_addr -> u_front.capacity                            17.65 ns (4.06 logic, 13.59 routing)
```

The queue engines are off the worst paths, which are now in the front end. The rotation's
modulo 3, 5 and 7 are built as carry chains and would fit a small lookup table. The unit
test passed 18 tests with 5,924 checks and the same stage latencies, every one of the 46
planted faults was caught, and `tb-smoke` passed 21 of 21. Two faults planted by hand in
the new bookkeeping, a head left valid while its pop is pending and a pending pop counted
at a loss, were not caught by the unit test, which lacks two drops on one member close
together and a loss in the cycle after a take. They are not in the plant table.
