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

The RTL of f6b7cff shortens the long single-cycle paths on which the sign-off of
8e13fc3 lost timing (runs/2026-12-23-timing-repairs.md). The command path sees both links
a cycle late from registers of each stage's own, its queue engines report failures
through a registered queue, the drive TX picks and copies in two cycles, and the data path
and the link transmitter register the choices that ran into their state. The lapped
quiesce wait, the loader's whole-descriptor rule and the drive-out mover's four buffers
are kept, and the four rate runs pass.

All four seeds of f6b7cff routed with the committed flow and no hold violation at 87.8%
of the LUT sites. No seed meets every clock, so the release is not met. Both transmit
clocks and host_rx_clk are met on every seed, seed 2 meets every clock but buf_clk (90.6
MHz), and seed 3 meets every clock but cmd_clk (65.0 MHz). On the committed seed cmd_clk
(63.5) and buf_clk (92.9) stay below their figures on f378110 (64.2 and 99.9), and seed 4
misses buf_clk, which f378110 met (known issue 1).

Figures name the commit or run they come from. Place and route, the whole top-level set
and the planted-fault runs ran on f6b7cff (69dfaa2 adds planted faults only). The routed crossings hold on all four seeds. Coverage,
the gate-level and Icarus runs, the bitstreams, the protocol
models and the whole command planted-fault table were not run on f6b7cff, and their rows
below still give 8e13fc3 or earlier.

| item | target | state |
|---|---|---|
| protocol models (`make model`) | pass, each under 5 minutes | all five pass on the models of 70b766f (unchanged since f378110) with rumur 2025.02.02 on two threads: link replay 2.48 M states 19 s, lock and completion 0.86 M states 37 s, lock pipeline 0.24 M states 19 s, command engine passes 3.99 M states 145 s and, with two operations, 2.23 M states 165 s |
| reference model unit tests | pass | 77 passed, 0 failed (CI) |
| unit tests (common, PHY, constraints, link, lock, command with its queue engine bench, data, management) | pass | pass in CI |
| every top-level scenario but the long rate runs | pass | 74 scenarios and the bench unit test passed, 0 failed, on f6b7cff with the 2 µs check on every command (`make tb-full`, runs/2026-12-23-timing-repairs.md) |
| short top-level regression in CI | pass | 34 passed, 0 failed (CI) |
| full-stripe host payload rate, RAID 6 6+2 | 276 MB/s | the rate run passes on f6b7cff; on 8e13fc3 290.8 MB/s of writes (1,161.2 to 20,629.2 µs) and 290.8 MB/s of reads (22,939.2 to 42,409.2 µs), each over 5% to 95% of its phase on 8e13fc3; the 10% to 90% windows move them by 0.02% and 0.00% |
| full-stripe write rate, RAID 5 7+1 | 276 MB/s | 290.9 MB/s over 5% to 95% of the run (869.5 to 15,062.5 µs) on 8e13fc3; the 10% to 90% window moves it by 0.01% |
| 4 KiB RAID 6 writes | 45,000 a second | both runs pass their 45,000 a second check on f6b7cff; on 8e13fc3 45,750 a second on seeds 1, 2 and 3 of `core_rate_small_write_random` (16 writes open, each at a random chunk of a stripe 1 to 3 stripes past the one before, 20 µs drive latency, 8 frames of drive credit per class, 183 writes in 4 ms after 150 µs), with the drive payload at 94.6% of the wire in and 93.7% out; 46,113 a second with 8 in flight (`core_rate_small_write`, 5% to 95% of the run). One write more or less in the 4 ms window moves the first figure by 250 |
| command to first descriptor, every command, waits for held resources taken off | 2 µs | none over on 8e13fc3: 2,291 commands in the core scenarios with the four rate runs, worst 1,808 ns (`core_rate_small_write_probe`), 1,807 ns under the small-write load with 8 in flight and 1,803 ns in `core_overlap` (known issue 5) |
| gate-level smoke (`make tb-gate`) | pass | 23 of 25 core smoke scenarios pass on the netlist of 8e13fc3; the two lapped cable pulls fail there because under the netlist's 100 ms hold the path sees the drive bridge held and never waits, and the set now leaves them out (known issue 6) |
| four-state run (Icarus) | no unknown control output after reset | the RTL of 8e13fc3 does not compile in Icarus 13 (known issue 20); on its netlist 32,000 samples of the 48 output pins, none unknown |
| coverage of rtl/ over the core scenarios | 90% | 92.4% of 2,945 Verilator coverage points, each counted once, over 64 core scenarios on 8e13fc3, all passing |
| LUTs | about 55,000 (plan 55,100) | 56,961 LUT4, 3,352 CCU2C carries and 1,129 LUT RAM after synthesis of f6b7cff; 73,433 of 83,640 LUT sites (87.8%) after placement |
| block RAMs | 132 (plan) | 134 DP16KD (f6b7cff) |
| place and route, every clock met, setup and hold | on the committed seed and one other, all four reported | not met on f6b7cff: see the table below and known issue 1 |
| out of context, a third above each clock | lock 100, data path 133, link 200, command path 100 MHz | lock 128/116; data path buf_clk 105.7/119.5 with its other three clocks met; link rx 179.9/186.1 and tx 189.9/194.0; command path with the lock manager 75.28/74.67/74.26/75.89 on seeds 1 to 4 (all on the RTL of f6b7cff, known issues 2 to 4) |
| clock crossings, structural | every crossing through a synchronizer | 279 crossings, 0 violations, 0 untraced on 8e13fc3 (CI) |
| clock crossings, routed | Gray skew below a source period, handshake delay below a destination period | 44 of 44 buses within bounds on each of the four seeds of f6b7cff (`make cdc-routed`) |
| reset copies | one per unit, kept by synthesis | 73 copies over seven domains, one per link sub-block and per data path sub-block, each its own flip-flop (CI) |
| planted faults | each caught | 4 of 4 caught, one in the constraints (CI) |
| flash layout against ecpmulti | jump, golden and next-boot addresses as the flash manager's constants | 16 of 16 checks pass (CI) |
| CI wall time | about 20 minutes | 937 s (16 minutes) on a clean checkout of f3f2491 (RTL of f6b7cff), smoke set 34 of 34; CI rows marked (CI) come from that run |

Place and route of f6b7cff with the committed flow (`--placer static`, router1, no
`--timing-allow-fail`), MHz after routing, no hold violation on any seed:

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| host_rx_clk | 150 | **155.3** | **151.5** | **157.2** | **164.0** |
| host_tx_clk | 150 | **164.0** | **155.8** | **150.6** | **154.6** |
| drive_rx_clk | 150 | 140.2 | **156.4** | **154.8** | 146.8 |
| drive_tx_clk | 150 | **154.6** | **152.7** | **161.1** | **164.1** |
| buf_clk | 100 | 92.9 | 90.6 | **100.6** | 96.5 |
| cmd_clk | 75 | 63.5 | **75.1** | 65.0 | 66.4 |
| mgmt_clk | 50 | **88.0** | **90.3** | **86.8** | **85.5** |

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. Timing is not closed on the whole device (runs/2026-12-23-timing-repairs.md). On
   f6b7cff cmd_clk reaches 63.5, 75.1, 65.0 and 66.4 MHz against 75 on seeds 1 to 4 and
   buf_clk 92.9, 90.6, 100.6 and 96.5 against 100, drive_rx_clk misses on seeds 1 and 4
   (140.2, 146.8), and every other clock is met on every seed. The repair set out to give
   at least the figures of f378110. It does on every clock of seeds 2 and 3 and on the link
   clocks, but not on the committed seed's cmd_clk (63.5 against 64.2) and buf_clk (92.9
   against 99.9), nor on seed 4's buf_clk, which f378110 met. On seeds 1 and 4 buf_clk ends
   in a bank, from its raw word through the SECDED syndrome lookup (a change of this
   round) into the port's result register, and cmd_clk in the drive TX's cancel answer,
   from the cancelled child through the 256 given flags into the engine's masks, both
   about 80% routing. Undoing the syndrome lookup and registering the cancel answer come
   next.
2. The command path with the lock manager reaches 75.28, 74.67, 74.26 and 75.89 MHz out
   of context on seeds 1 to 4 of the command RTL of f6b7cff against its 100 MHz goal
   (66.26, 67.82, 65.65 and 64.98 on 8e13fc3). Every worst path now lies in the engine's
   assemble stage or runs from the walk word RAM into its LBA register, 13.2 to 13.5 ns
   with three quarters routing.
3. The link unit reaches 179.9 and 186.1 MHz receiving and 189.9 and 194.0 MHz
   transmitting out of context on the link RTL of f6b7cff against its 200 MHz goal
   (177.9 and 176.7 transmitting on 8e13fc3). The receive RTL is unchanged, and its figure
   has moved between 165.7 and 203.5 MHz over earlier runs.
4. The whole data path reaches 105.7 and 119.5 MHz of buf_clk out of context on the data
   RTL of f6b7cff against its 133 MHz goal, with its other three clocks met (107.7 and
   114.6 on 8e13fc3). Seed 1 ends in a bank's SECDED syndrome, seed 2 in a bank's
   correction register. The commit before the syndrome lookup gave 114.7 and 119.7.
5. The 2 µs check passes on every command of the top-level set on 8e13fc3. A command
   that waits behind a setup queue head short of slots is counted as waiting for slots,
   because the engine starts operations in queue order (Command tree pipeline, start
   queues), where the old tree let any operation that fit go first. The closest margins
   are 1,808 ns in `core_rate_small_write_probe`, 1,807 ns in `core_rate_small_write`
   and 1,803 ns in `core_overlap`, against a worst of 1,690 ns on f378110. Since the
   loader takes a descriptor only when it is whole, a descriptor that is still crossing
   when the data frame it would pass has been loaded waits behind that frame (0.9 µs on
   the drive wire), where before it held the frame back
   (runs/2026-12-22-small-write-loader.md).
6. The gate-level run covers 23 core smoke scenarios, seed 1, in two-state simulation
   without delays. The latency split, the lock, port and NAK monitors and the management
   and flash scenarios are not in the netlist build, because they need the RTL hierarchy
   or the shortened power-on hold. Under the netlist's 100 ms hold the bench's drive
   bridge model ignores its reset pin while the command path sees the bridge held and
   ends every quiesce wait, so `core_epoch_power_up`, `core_epoch_bridge_hold`,
   `core_epoch_cable_lap` and `core_epoch_cable_lap_later` are out too. The first two
   failed on the netlist of f378110 and the last two on that of 8e13fc3 for that reason,
   and the RTL built with the same hold fails them the same way.
7. Sizes against the plan: the whole design is 57,867 LUT4 (8e13fc3) after synthesis
   against about 55,000, and 134 DP16KD against 132. The drive-out mover's four frame
   buffers added about 220 LUT4 and 130 flip-flops. The command path with the lock manager is 27,141
   LUT4 and 48 DP16KD out of context on f378110 against 26,200 and 44 in the plan (front
   end, tree manager, eight queue engines, lock manager), the data path 21,335 LUT4
   against 20,400, and the drive link 4,334 LUT4 against 3,000. The tree manager takes
   9,965 LUT4 and 28 block RAMs against 5,500 and 12, mostly for the operation record and
   position words. Nothing was padded
   or cut to approach the estimates.
8. Routing time depends on the placement, the fill and the machine's load. On 8e13fc3,
   at 88.1% of the LUT sites, router1 took 70, 186, 51 and 126 minutes on seeds 1 to 4
   with about a dozen other jobs on the machine, seed 2 standing near 30,000 overused
   arcs for about an hour. On f378110 router1 took 141, 64 and 86 minutes on
   seeds 1, 3 and 4, and seed 2 had about 90,000 arcs to route after 150 minutes and
   97,591 after 240 on a loaded machine. On 508d758, at 86.7% of the LUT sites, seed 2
   routed in 81 minutes while seeds 1, 3 and 4 still had 62,427, 23,811 and 46,953
   overused arcs after more than two hours (runs/2026-12-21-four-seeds-508d758.md), and
   on e8c27a4 seed 3 stalled from its first minutes (runs/2026-12-21-three-seeds-e8c27a4.md).
9. No region constraint is used. nextpnr's pre-place regions for the links and the command
   path did not legalise with the static placer in 20 minutes and failed on one host link
   LUT with the HeAP placer (doc/floorplan.rst).
10. The transmit edge clocks differ from the plan: nextpnr refuses one bridged ECLK0
   divided on both sides, so bank 3 takes tx_pll directly and bank 6 through
   ECLKBRIDGECS0 (runs/2026-12-20-clock-structure.md).
11. core_pll takes the 100 MHz reference through general routing, because the reference
   pins feed only the LRC PLL directly. The loss of lock is simulated only with our
   behavioural EHXPLLL model (`core_pll_lock_loss`), which drops lock when the reference
   stops and forgets its last reference edge.
12. nextpnr-ecp5 0.11.1 reports hold violations but no hold slack, so hold is given as a
   violation count.
13. The installed ecpmulti crashes when given a golden image without an address, so the
   flash layout check places a third copy of the primary image in the unused area.
14. A reset of buf_clk alone is handled by also resetting cmd_clk in the core, because the
   command path has no input that tells it the data path forgot its transfers.
15. A chip-select gap cut from three cycles to one is caught by the management unit test
   only; at the top level the flash manager adds three cycles between commands.
16. Planted faults missed: `queue_head_valid_in_pop` by the command unit test on the
   pipelined command path (the queue engine bench catches the same fault as
   `queue_unit_head_valid_in_pop`), and `flush-slice` by the data path bench since the
   units' idle flags are registered (it needs a flush with more cancels than the event
   crossing holds while the event port is held). The command unit's planted-fault table
   (`make cmd-plant`), the link's (`make link-mutants`) and the data path's
   (`make data-mutants`) run outside CI. On the RTL of 8e13fc3 the command table caught
   75 of 76, missing only `queue_head_valid_in_pop`, the link table 22 of 22 and the data
   path table 30 of 31, missing only `flush-slice`. On f6b7cff the link table caught 23 of 24:
   `sink_reset_not_dropped` (receive ring, unchanged RTL) survives, likely because the
   loader's new timing no longer puts a frame in the crossing when the sink resets, which
   was not traced. The data path table caught 37 of 37, and the 27 command rows of the
   changed areas and 7 new ones were all caught.
17. The protocol-model counterexample `link_window_half` has no test. It needs a replay
   window of at least half the sequence space, and the link allows at most 511
   unacknowledged frames of its 1,024 sequence numbers, so the case cannot arise.
18. The coverage figure counts only the core scenarios, not the unit benches, and
   `cmd_rotation.sv` is hit at 10 of its 23 points; which geometries its missing arms
   need was not traced.
19. Weaknesses found by reading and probing, with no failing test: the engine's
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
   loss than happened. The extra drive epoch that a lapped quiesce wait asks for takes
   the drive link down while it trains again, so a command that arrives in that window
   completes at once with status not ready (seen in the command unit bench, not at the
   top level). A register access to the command path's own range can take effect
   ahead of an earlier request forwarded to another unit, and register answers come two
   to three cycles later than before the request queue.
20. The RTL no longer compiles in Icarus 13, which rejects the operation engine's
   assignments to part selects of struct members and the variable indexes of the engine
   and the parity lane. The four-state check runs on the netlist instead
   (`make tb-icarus-gate`), where yosys's flip-flop model starts at its reset value as the
   device does after configuration, so a missing reset is no longer found at the top
   level. `make tb-icarus` stays in the release and fails.