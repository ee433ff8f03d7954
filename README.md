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

The RTL of 8e13fc3 mends the two faults last found at the pins. A drive-link quiesce
wait whose epoch comes round to the awaited one (a drive cable out through eight training
time-outs) asks for one more drive epoch once the link is up, so the bridge always sees a
change and reports it (Command path, Drive link loss). The drive link loader now takes a
descriptor only once all of its words have crossed, and the drive-out mover keeps four
frame buffers instead of two, so 4 KiB RAID 6 writes reach 45,750 a second with 16 open
at random stripes, against 44,250 before. Each has a test that failed on the RTL before it
(4fc11c3 or 700ca30) and passes on 8e13fc3 (tb/README.md). Earlier mends are described
in the run records of f378110 and before.

The sign-off of 8e13fc3 ran on a clean clone with the committed flow
(runs/2026-12-23-signoff-8e13fc3.md). All four seeds of the place and route routed with
no hold violation at 88.1% of the LUT sites, seed 2 after 186 minutes of router1. No
seed meets every clock, so the release is not met, and timing is worse than on f378110:
cmd_clk reaches 47.0, 59.5, 63.0 and 50.2 MHz on seeds 1 to 4 against 75 (64.2, 61.5 and
59.1 on seeds 1, 3 and 4 of f378110), and buf_clk 99.7, 96.3, 89.3 and 87.9 against 100
(known issue 1). The routed crossing bounds hold on all four seeds (44 of 44 buses
each), their routed configurations pack into bitstreams, and the table below gives the
rest of the sign-off on 8e13fc3. No script or patch of the flow is tied to an earlier
netlist, and every step of `make release` runs on the committed files.

Figures name the commit or run they come from. CI figures come from `.ci/run` on a clean
checkout of 8e13fc3, which passed in 961 s; the commits after it change the README, the
run records and the gate-level set, which is outside CI. The out-of-context figures come from the run record of each unit, and
of the units only the data path was run out of context on 8e13fc3.

| item | target | state |
|---|---|---|
| protocol models (`make model`) | pass, each under 5 minutes | all five pass on the models of 70b766f (unchanged since f378110) with rumur 2025.02.02 on two threads: link replay 2.48 M states 19 s, lock and completion 0.86 M states 37 s, lock pipeline 0.24 M states 19 s, command engine passes 3.99 M states 145 s and, with two operations, 2.23 M states 165 s |
| reference model unit tests | pass | 77 passed, 0 failed (CI) |
| unit tests (common, PHY, constraints, link, lock, command with its queue engine bench, data, management) | pass | pass in CI |
| every top-level scenario but the long rate runs | pass | 74 scenarios and the bench unit test passed, 0 failed, on 8e13fc3, seed 1, with the 2 µs check on every command (`make tb-full`, runs/2026-12-23-signoff-8e13fc3.md) |
| short top-level regression in CI | pass | 34 passed, 0 failed (CI) |
| full-stripe host payload rate, RAID 6 6+2 | 276 MB/s | 290.8 MB/s of writes (1,161.2 to 20,629.2 µs) and 290.8 MB/s of reads (22,939.2 to 42,409.2 µs), each over 5% to 95% of its phase on 8e13fc3; the 10% to 90% windows move them by 0.02% and 0.00% |
| full-stripe write rate, RAID 5 7+1 | 276 MB/s | 290.9 MB/s over 5% to 95% of the run (869.5 to 15,062.5 µs) on 8e13fc3; the 10% to 90% window moves it by 0.01% |
| 4 KiB RAID 6 writes | 45,000 a second | met on 8e13fc3: 45,750 a second on seeds 1, 2 and 3 of `core_rate_small_write_random` (16 writes open, each at a random chunk of a stripe 1 to 3 stripes past the one before, 20 µs drive latency, 8 frames of drive credit per class, 183 writes in 4 ms after 150 µs), with the drive payload at 94.6% of the wire in and 93.7% out; 46,113 a second with 8 in flight (`core_rate_small_write`, 5% to 95% of the run). One write more or less in the 4 ms window moves the first figure by 250 |
| command to first descriptor, every command, waits for held resources taken off | 2 µs | none over on 8e13fc3: 2,291 commands in the core scenarios with the four rate runs, worst 1,808 ns (`core_rate_small_write_probe`), 1,807 ns under the small-write load with 8 in flight and 1,803 ns in `core_overlap` (known issue 5) |
| gate-level smoke (`make tb-gate`) | pass | 23 of 25 core smoke scenarios pass on the netlist of 8e13fc3; the two lapped cable pulls fail there because under the netlist's 100 ms hold the path sees the drive bridge held and never waits, and the set now leaves them out (known issue 6) |
| four-state run (Icarus) | no unknown control output after reset | the RTL of 8e13fc3 does not compile in Icarus 13 (known issue 20); on its netlist 32,000 samples of the 48 output pins, none unknown |
| coverage of rtl/ over the core scenarios | 90% | 92.4% of 2,945 Verilator coverage points, each counted once, over 64 core scenarios on 8e13fc3, all passing |
| LUTs | about 55,000 (plan 55,100) | 57,867 LUT4, 3,143 CCU2C carries and 1,119 LUT RAM after synthesis of 8e13fc3; 73,649 of 83,640 LUT sites (88.1%) after placement |
| block RAMs | 132 (plan) | 134 DP16KD (8e13fc3) |
| place and route, every clock met, setup and hold | on the committed seed and one other, all four reported | not met: see the table below and known issue 1 |
| out of context, a third above each clock | lock 100, data path 133, link 200, command path 100 MHz | lock 128/116; data path buf_clk 107.7/114.6 with its other three clocks met (8e13fc3; 121.9/110.6 on 277b7b4); link rx 188.5/190.4 and tx 187.1/182.3 (95c5d32), tx 184.7/175.1 after the loader's flush mend; command path with the lock manager 68.78/68.27/66.64/62.45 on seeds 1 to 4 of f378110, best 70.08 |
| clock crossings, structural | every crossing through a synchronizer | 279 crossings, 0 violations, 0 untraced on 8e13fc3 (CI) |
| clock crossings, routed | Gray skew below a source period, handshake delay below a destination period | 44 of 44 buses within bounds on each of the four seeds of 8e13fc3: worst skew 0.828 ns, worst handshake delay 1.664 ns, smallest bound 6.667 ns |
| reset copies | one per unit, kept by synthesis | 73 copies over seven domains, one per link sub-block and per data path sub-block, each its own flip-flop (CI) |
| planted faults | each caught | 4 of 4 caught, one in the constraints (CI) |
| flash layout against ecpmulti | jump, golden and next-boot addresses as the flash manager's constants | 16 of 16 checks pass (CI) |
| CI wall time | about 20 minutes | 961 s (16 minutes) on a clean checkout of 8e13fc3, smoke set 34 of 34, with three place-and-route seeds and the gate-level and coverage runs sharing the machine |

Place and route of 8e13fc3 with the committed flow (`--placer static`, router1, no
`--timing-allow-fail`), MHz after routing, no hold violation on any seed:

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| host_rx_clk | 150 | 148.2 | **150.4** | 149.6 | **151.8** |
| host_tx_clk | 150 | 147.4 | 136.7 | 139.5 | 145.6 |
| drive_rx_clk | 150 | 147.5 | **159.5** | 142.7 | **161.1** |
| drive_tx_clk | 150 | 145.0 | 141.9 | 141.9 | 126.9 |
| buf_clk | 100 | 99.7 | 96.3 | 89.3 | 87.9 |
| cmd_clk | 75 | 47.0 | 59.5 | 63.0 | 50.2 |
| mgmt_clk | 50 | **89.0** | **76.2** | **92.1** | **89.2** |

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. Timing is not closed on the whole device, and the sign-off of 8e13fc3
   (runs/2026-12-23-signoff-8e13fc3.md) is slower than that of f378110. cmd_clk reaches
   47.0, 59.5, 63.0 and 50.2 MHz against 75 on seeds 1 to 4, buf_clk 99.7, 96.3, 89.3
   and 87.9 against 100, and drive_tx_clk 126.9 to 145.0 against 150. Seeds 2 and 4 meet
   host_rx, drive_rx and mgmt_clk, and seeds 1 and 3 meet only mgmt_clk, seed 1 missing
   the four link clocks by 1 to 4%. On every seed cmd_clk
   runs from the host link's epoch through the command path's host-change compare, the
   engine's host loss and the walk stage into the walk's own registers, a queue
   engine's FIFO or the engine's context, 12 to 15 LUTs with about 80% of the delay in
   routing; on f378110 only
   seed 3 ended there. buf_clk runs through the data path's event merge (15 LUTs) on
   seeds 1 to 3 and through switch B's requester state on seed 4, again mostly routing.
   The three changes since f378110 (the lapped quiesce wait, the loader's
   whole-descriptor rule and the drive-out mover's four buffers, about 300 LUTs in all)
   are on none of these paths, so the loss is one of placement at 88.1% of the LUT
   sites, although the data path run alone puts the four-buffer mover on one seed's
   worst buf_clk path (known issue 4). A run of the RTL without the four buffers
   (70b766f) gave 55.2 MHz of cmd_clk on seed 1. Registering the host-change compare, which every seed now names, comes
   next, with a registered offer in each queue engine and registered counter events
   (known issue 2). The loader's take path from the source reset copies and the event
   merge's pick are the next paths on the link and buffer clocks.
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
4. The whole data path reaches 107.7 and 114.6 MHz of buf_clk out of context on 8e13fc3
   against its 133 MHz goal, with its other three clocks met
   (runs/2026-12-23-signoff-8e13fc3.md), against 121.9 and 110.6 on 277b7b4
   (runs/2026-12-21-data-path-ooc.md). On seed 1 the worst path runs in a parity lane from
   its result count into its in-flight count, and on seed 2 in the drive-out mover, from a
   frame buffer's job fields through the sender's choice among four buffers into a
   buffer's state, 10 LUTs each with about three quarters routing.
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
   path table 30 of 31, missing only `flush-slice`.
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