# cherbourg-hba

An NVMe RAID-stripe initiator for the LFE5U-85F-8BG554 (grade 8, CABGA554), written in
SystemVerilog and closed with the open ECP5 flow (yosys, nextpnr-ecp5, ecppack). It sits
between a host bridge and a drive bridge, presents up to eight virtual drives, splits
each command into child reads and writes across up to eight RAID 5 or RAID 6 members,
computes P and Q in a banked stripe buffer, and completes a parent only when every child
has.

## Test command

```
make ci
```

CI runs `.ci/run`, which checks the tools and calls `make ci`: lint, the unit tests, the
short top-level regression, synthesis of the whole design, the pack check with its
constraints, the reset-copy check, the constraints check against the pin and clock tables,
the crossing checks, the planted-fault check and the flash layout check against ecpmulti. `make model` runs the protocol models (rumur, outside CI). `make release` runs the
full-size place and route on four seeds, the timing and crossing reports, coverage, the
rate runs and the bitstream.

## Layout

| folder | content |
|---|---|
| rtl/ | the design: common blocks, top level and PHY, links, lock manager, command path, data path, management, core |
| sim/prims/ | behavioural models of the vendor primitives, for simulation only |
| constraints/ | pin and clock tables, the generated LPF and its checker |
| flow/ | synthesis, place and route, out-of-context timing |
| formal/murphi/ | protocol models |
| model/ | C++ reference model and bridge models |
| tb/, tests/ | top-level testbench, unit tests, test inputs |
| doc/ | specification, interface, pin and bank plan, clock and reset plan, floorplan, design review |
| runs/ | records of the runs that decided something |
| ci/, scripts/ | planted-fault table and helper scripts |

## Status

The RTL of f378110 mends the faults found at the pins: the drive-link quiesce wait (it
follows the last epoch with descriptors given and ends while the drive bridge is held in
reset), link epochs kept through domain resets, the crossing blocks' reset coupling and
the core PLL's lock loss resetting the link domains, read status on a double-bit error,
reads cut by a drive link loss after their completion, the loader at a flush and the
write-data source reset with buf_clk, lane error counts after training, register requests
queued instead of holding commands, in-doubt marks flagging a drive only for a failed
write, and counters that take every event of a cycle. Each has a test that failed on
8fc64fa and passes on f378110 (tb/README.md). The RTL has not changed since.

The sign-off of f378110 ran on a clean clone with the committed flow
(runs/2026-12-22-signoff-f378110.md). Seeds 1, 3 and 4 of the four-seed place and route
routed with no hold violation at 87.6% of the LUT sites; seed 2 had not finished after
150 minutes of router1 with about 90,000 arcs left. Seed 4 meets host_rx_clk 163.9,
host_tx_clk 151.1, drive_rx_clk 162.7, buf_clk 101.4 and mgmt_clk 83.6 MHz and misses
drive_tx_clk (143.4 of 150) and cmd_clk (59.1 of 75). The committed seed 1 meets both
host link clocks and mgmt_clk and misses buf_clk by 0.1% (99.9 MHz), drive_rx_clk
(134.8), drive_tx_clk (138.9) and cmd_clk (64.2, the best of the three). Seed 3 meets only buf_clk (100.6) and mgmt_clk. No routed
seed meets every clock, so the release is not met (known issue 1). The routed crossing
bounds hold on seeds 1, 3 and 4 (44 of 44 buses each), the routed configurations of all
three pack into bitstreams, and the table below gives the rest of the sign-off on
f378110. No script or patch of the flow is tied to an earlier netlist, and every step of
`make release` runs on the committed files.

Figures name the commit or run they come from. CI figures come from `.ci/run` on a clean
checkout of 352cf93, which passed in 870 s with one place-and-route seed sharing the
machine (e506cc9 passed in 905 s beside two); the commits after it change the README
only. The out-of-context figures come from the run record of each unit.

| item | target | state |
|---|---|---|
| protocol models (`make model`) | pass, each under 5 minutes | all five pass on the models of f378110 with rumur 2025.02.02 on two threads: link replay 2.48 M states 26 s, lock and completion 0.86 M states 43 s, lock pipeline 0.24 M states 22 s, command engine passes 3.99 M states 150 s and, with two operations, 2.23 M states 161 s |
| reference model unit tests | pass | 75 passed, 0 failed |
| unit tests (common, PHY, constraints, link, lock, command with its queue engine bench, data, management) | pass | pass in CI |
| every top-level scenario but the long rate runs | pass | 71 scenarios and the bench unit test passed, 0 failed, on f378110, seed 1, with the 2 µs check on every command (`make tb-full`, runs/2026-12-22-signoff-f378110.md) |
| short top-level regression in CI | pass | 32 passed, 0 failed (CI) |
| full-stripe host payload rate, RAID 6 6+2 | 276 MB/s | 290.8 MB/s of writes (1,161.2 to 20,629.2 µs) and 290.8 MB/s of reads (22,939.2 to 42,409.2 µs), each over 5% to 95% of its phase on f378110; the 10% to 90% windows move them by 0.02% and 0.00% |
| full-stripe write rate, RAID 5 7+1 | 276 MB/s | 290.9 MB/s over 5% to 95% of the run (869.5 to 15,062.5 µs) on f378110; the 10% to 90% window moves it by 0.01% |
| 4 KiB RAID 6 writes | 45,000 a second | 45,750, 45,750 and 45,750 a second on seeds 1 to 3 of `core_rate_small_write_probe` on 7453e94 (16 writes open, 4 ms after 150 µs), up from 45,000, 44,750 and 44,750 on 70b766f; the last committed `core_rate_small_write` figure is 44,288 on f378110 (known issue 5) |
| command to first descriptor, every command, waits for held resources taken off | 2 µs | none over on f378110: 1,983 commands in 54 core scenarios with the three rate runs, worst 1,690 ns; under the small-write load median 1,275 ns, 99% 1,647 ns, worst 1,674 ns over 800 commands (known issue 6) |
| gate-level smoke (`make tb-gate`) | pass | 23 of 25 core smoke scenarios pass on the netlist of f378110; the two epoch scenarios that hold and release the drive bridge fail there because the bench's bridge model ignores its reset pin under the netlist's 100 ms hold, and the set now leaves them out (known issue 7) |
| four-state run (Icarus) | no unknown control output after reset | the RTL of f378110 no longer compiles in Icarus 13 (known issue 21); on its netlist 32,000 samples of the 48 output pins, none unknown |
| coverage of rtl/ over the core scenarios | 90% | 92.3% of 2,934 Verilator coverage points, each counted once, over 61 core scenarios on f378110, all passing |
| LUTs | about 55,000 (plan 55,100) | 57,567 LUT4, 3,120 CCU2C carries and 1,119 LUT RAM after synthesis of f378110; 73,271 of 83,640 LUT sites (87.6%) after placement |
| block RAMs | 132 (plan) | 134 DP16KD (f378110) |
| place and route, every clock met, setup and hold | on the committed seed and one other, all four reported | not met: see the table below and known issue 1 |
| out of context, a third above each clock | lock 100, data path 133, link 200, command path 100 MHz | lock 128/116; data path buf_clk 121.9/110.6 with its other three clocks met (277b7b4); link rx 188.5/190.4 and tx 187.1/182.3 (95c5d32), tx 184.7/175.1 after the loader's flush mend; command path with the lock manager 68.78/68.27/66.64/62.45 on seeds 1 to 4 of f378110, best 70.08 |
| clock crossings, structural | every crossing through a synchronizer | 279 crossings, 0 violations, 0 untraced on f378110 |
| clock crossings, routed | Gray skew below a source period, handshake delay below a destination period | 44 of 44 buses within bounds on seeds 1, 3 and 4 of f378110: worst skew 0.873 ns, worst handshake delay 3.126 ns, smallest bound 6.667 ns |
| reset copies | one per unit, kept by synthesis | 73 copies over seven domains, one per link sub-block and per data path sub-block, each its own flip-flop (CI) |
| planted faults | each caught | 4 of 4 caught, one in the constraints (CI) |
| flash layout against ecpmulti | jump, golden and next-boot addresses as the flash manager's constants | 16 of 16 checks pass (CI) |
| CI wall time | about 20 minutes | 870 s (15 minutes) on a clean checkout of 352cf93, smoke set 32 of 32, with a place-and-route seed sharing the machine |

Place and route of f378110 with the committed flow (`--placer static`, router1, no
`--timing-allow-fail`), MHz after routing, no hold violation on a routed seed; seed 2
had not routed:

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| host_rx_clk | 150 | **156.6** | not routed | 136.2 | **163.9** |
| host_tx_clk | 150 | **152.8** | not routed | 146.8 | **151.1** |
| drive_rx_clk | 150 | 134.8 | not routed | 139.2 | **162.7** |
| drive_tx_clk | 150 | 138.9 | not routed | 133.5 | 143.4 |
| buf_clk | 100 | 99.9 | not routed | **100.6** | **101.4** |
| cmd_clk | 75 | 64.2 | not routed | 61.5 | 59.1 |
| mgmt_clk | 50 | **85.3** | not routed | **93.7** | **83.6** |

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. Timing is not closed on the whole device. On f378110 (runs/2026-12-22-signoff-f378110.md)
   cmd_clk reaches 59.1 to 64.2 MHz against 75 on the three routed seeds, and
   drive_tx_clk 133.5 to 143.4 MHz against 150. Seed 4 meets the other five clocks, seed
   1 misses buf_clk by 0.1% (a bank's syndrome into its uncorrectable flag) and
   drive_rx_clk (134.8, in the training timer), and seed 3 meets only buf_clk and
   mgmt_clk. Seed 2 did not route (known issue 9). The cmd_clk paths are command-path
   loops that the out-of-context runs name too (known issue 2): on seeds 1 and 4 a
   queue engine's flush table or completion match through the completion merge into
   another queue engine or the error log, on seed 3 the host link's epoch through the
   host-change compare and the walk stage's decision into the operation free list, each
   with three quarters of its delay in routing. drive_tx_clk ends in the
   loader's state register, from the reset copy of a drive link source through the pause
   and take logic and the end-of-frame decision, ten LUT levels. The loader's give-up of
   a frame cut by its source's reset added that reset to the take path.
2. The command path with the lock manager reaches 68.78, 68.27, 66.64 and 62.45 MHz out
   of context on seeds 1 to 4 of f378110 against its 100 MHz goal, below the 75 MHz
   clock; the best figure of any run is 70.08 MHz (runs/2026-12-21-cmd-pipeline.md,
   runs/2026-12-22-cmd-figures-f378110.md). The single sequencer was replaced by a walk
   stage and a one-pass operation engine, the front end got the one-nibble divider,
   residue rotation and a two-cycle register write, and six attempts followed on the
   paths each run showed. Seeds 2 and 3 end in the loop between the queue engines and the
   completion merge, whose ready pops a queue engine's descriptor FIFO in the same cycle.
   Seed 1 ends in walk stage C at the parent's host-lost flag. Seed 4 ends in the status
   counters, which since f378110 add each cycle's event count through a 32-bit carry
   chain fed from the front end's input ready. A registered offer in each queue engine
   and registered counter events come next. The netlist's longest LUT chains in the
   engine's choose and assemble stages are 15 levels, against the 8 and 6 of the design's
   logic depth table.
3. The link unit reaches 188.5 and 190.4 MHz receiving and 187.1 and 182.3 MHz
   transmitting out of context on 95c5d32 against its 200 MHz goal
   (runs/2026-12-21-link-reset-copies.md). The worst transmit paths run from a source
   FIFO's valid through the loader's take. The receive figure moved between 165.7 and
   203.5 MHz over five runs of unchanged receive RTL. After the loader's flush mend
   (f378110) the transmitter reaches 184.7 and 175.1 MHz.
4. The whole data path reaches 121.9 and 110.6 MHz of buf_clk out of context on 277b7b4
   against its 133 MHz goal (runs/2026-12-21-data-path-ooc.md). On seed 2 a parity lane
   spreads over more than 50 rows and its result queue pop crosses that distance; on seed
   1 the host-in table engine runs from its decision through the read address into its
   LUT RAM.
5. 4 KiB RAID 6 writes reach 45,750, 45,750 and 45,750 a second on seeds 1 to 3 of
   `core_rate_small_write_probe` on 7453e94, against 45,000, 44,750 and 44,750 on
   70b766f. That scenario keeps 16 one-block writes open, each at a random chunk of a
   stripe one to three stripes past the one before, and counts them over 4 ms after the
   first 150 µs, so one write more or less moves the figure by 250. A 4 KiB write sends
   24 data frames of 131 words and 6 descriptors of 10 words to the drives, so with one
   idle word between frames the wire out carries at most about 46,400 writes a second
   before ACK frames, and it is now 99.0 to 99.1% busy against 96.7 to 97.1% before. The
   loader takes a data frame no faster than the wire sends it, so a data frame that
   reaches it late leaves idle words. Most of those came from the drive-out mover, whose
   fill of a frame lost every other port A grant when the drive-in mover wrote to the
   same bank, and whose two frame buffers could not hide a fill longer than a frame on
   the wire. It now has four (Data path, Data movers), and the wire's "loading" idle fell
   from 14,561 to 3,918 words on seed 1 (runs/2026-12-23-drive-out-buffers.md). The
   drive bridge model keeps 0.29 to 0.38% of the wire in idle for want of our 7 data
   credits. The worst latency rest under this load is 1,800 to 1,812 ns. Place and route
   was not run on 7453e94, and its mover has 222 LUT4 and 134 flip-flops more than
   before. The committed run `core_rate_small_write` was not rerun, and its last figure
   is 44,288 a second on f378110.
6. The 2 µs check passes on every command of the top-level set on f378110. A command
   that waits behind a setup queue head short of slots is counted as waiting for slots,
   because the engine starts operations in queue order (Command tree pipeline, start
   queues), where the old tree let any operation that fit go first. The closest margins
   are 1,690 ns in `core_overlap` and 1,630 ns in the lone host link resets.
7. The gate-level run covers 23 core smoke scenarios, seed 1, in two-state simulation
   without delays. The latency split, the lock, port and NAK monitors and the management
   and flash scenarios are not in the netlist build, because they need the RTL hierarchy
   or the shortened power-on hold. `core_epoch_power_up` and `core_epoch_bridge_hold` are
   out too: under the netlist's 100 ms hold the bench's drive bridge model ignores its
   reset pin, and both failed on the netlist of f378110 for that reason.
8. Sizes against the plan: the whole design is 57,567 LUT4 (f378110) after synthesis
   against about 55,000, and 134 DP16KD against 132. The command path with the lock manager is 27,141
   LUT4 and 48 DP16KD out of context on f378110 against 26,200 and 44 in the plan (front
   end, tree manager, eight queue engines, lock manager), the data path 21,335 LUT4
   against 20,400, and the drive link 4,334 LUT4 against 3,000. The tree manager takes
   9,965 LUT4 and 28 block RAMs against 5,500 and 12, mostly for the operation record and
   position words. Nothing was padded
   or cut to approach the estimates.
9. Routing time depends on the placement, the fill and the machine's load. On f378110,
   at 87.6% of the LUT sites, router1 took 141, 64 and 86 minutes on seeds 1, 3 and 4
   with about twelve other jobs on the machine, where a fully loaded one took 125 and 170
   minutes on seeds 3 and 4. Seed 2 still had about 90,000 arcs to route after 150
   minutes, and 97,591 after 240 on the loaded machine. On e86107b
   router1 took 103 to 219 minutes per seed with the machine fully loaded, against 67 to
   126 on 37e04dd. On 508d758, at 86.7% of the LUT sites, seed 2 routed in 81 minutes
   while seeds 1, 3 and 4 still had 62,427, 23,811 and 46,953 overused arcs after more
   than two hours (runs/2026-12-21-four-seeds-508d758.md), and on e8c27a4 seed 3 stalled
   from its first minutes (runs/2026-12-21-three-seeds-e8c27a4.md).
10. No region constraint is used. nextpnr's pre-place regions for the links and the command
   path did not legalise with the static placer in 20 minutes and failed on one host link
   LUT with the HeAP placer (doc/floorplan.rst).
11. The transmit edge clocks differ from the plan: nextpnr refuses one bridged ECLK0
   divided on both sides, so bank 3 takes tx_pll directly and bank 6 through
   ECLKBRIDGECS0 (runs/2026-12-20-clock-structure.md).
12. core_pll takes the 100 MHz reference through general routing, because the reference
   pins feed only the LRC PLL directly. The loss of lock is simulated only with our
   behavioural EHXPLLL model (`core_pll_lock_loss`), which drops lock when the reference
   stops and forgets its last reference edge.
13. nextpnr-ecp5 0.11.1 reports hold violations but no hold slack, so hold is given as a
   violation count.
14. The installed ecpmulti crashes when given a golden image without an address, so the
   flash layout check places a third copy of the primary image in the unused area.
15. A reset of buf_clk alone is handled by also resetting cmd_clk in the core, because the
   command path has no input that tells it the data path forgot its transfers.
16. A chip-select gap cut from three cycles to one is caught by the management unit test
   only; at the top level the flash manager adds three cycles between commands.
17. Planted faults missed: `queue_head_valid_in_pop` by the command unit test on the
   pipelined command path (the queue engine bench catches the same fault as
   `queue_unit_head_valid_in_pop`), and `flush-slice` by the data path bench since the
   units' idle flags are registered (it needs a flush with more cancels than the event
   crossing holds while the event port is held). The command unit's planted-fault table
   (`make cmd-plant`), the link's (`make link-mutants`) and the data path's
   (`make data-mutants`) run outside CI. On f378110 the command table caught 68 of 69,
   missing only `queue_head_valid_in_pop`, the link table 22 of 22 and the data path table
   30 of 31, missing only `flush-slice`.
18. The protocol-model counterexample `link_window_half` has no test. It needs a replay
   window of at least half the sequence space, and the link allows at most 511
   unacknowledged frames of its 1,024 sequence numbers, so the case cannot arise.
19. The coverage figure counts only the core scenarios, not the unit benches, and
   `cmd_rotation.sv` is hit at 10 of its 23 points; which geometries its missing arms
   need was not traced.
20. Weaknesses found by reading and probing, with no failing test: the engine's
   other-start queue is served last and does not age, so with the engine busy every
   cycle (seen at the unit bench's short bridge latency) later walk operations waited 500
   cycles with 16 slots free; no test fills the link replay buffer while a data frame is
   parked behind a passing frame; the command FIFOs take a push in the first cycle after
   reset, before their run flag raises ready, because the child queues push without a
   ready; and the command review row CT-8's holding register into the first-start queue
   cannot be reached, because a direct grant and the next command's C cycle are at least
   two cycles apart. `core_drive_loss_rmw_tail` passes on the RTL before the mend of
   reads cut by a loss too, because a read-modify-write always holds a write child at the
   loss and fails through it, so the old-data reads' part of that mend has no test that
   reaches it. A reset of a transmit domain together with cmd_clk counts one more link
   loss than happened. A register access to the command path's own range can take effect
   ahead of an earlier request forwarded to another unit, and register answers come two
   to three cycles later than before the request queue.
21. The RTL no longer compiles in Icarus 13, which rejects the operation engine's
   assignments to part selects of struct members and the variable indexes of the engine
   and the parity lane. The four-state check runs on the netlist instead
   (`make tb-icarus-gate`), where yosys's flip-flop model starts at its reset value as the
   device does after configuration, so a missing reset is no longer found at the top
   level. `make tb-icarus` stays in the release and fails.