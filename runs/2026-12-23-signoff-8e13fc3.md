# Sign-off runs on 8e13fc3

Everything below ran on clean clones of main. The place and route, the whole top-level
set, coverage, the gate-level and four-state runs, the routed crossings and the link and
data path planted faults ran on a clone of 8e13fc3, whose RTL carries the lapped quiesce
wait (3728a0b), the loader's whole-descriptor rule (e21def5) and the drive-out mover's
four frame buffers (7453e94). The command unit's planted faults ran on a clone of
466da31, whose command RTL and command bench are those of 8e13fc3, and the protocol
models on a clone of 70b766f, whose models are unchanged since.

## Place and route

Synthesis took 9 minutes: 57,867 LUT4, 3,143 CCU2C, 1,119 TRELLIS_DPR16X4, 40,607
TRELLIS_FF and 134 DP16KD, against 57,567, 3,120, 1,119, 40,453 and 134 on f378110. The
four-buffer mover accounts for most of the rise. All four seeds of `make release-pnr`
ran side by side, with the whole top-level set, coverage and the planted-fault runs
beside them. Router1 took 4,228 s on seed 1, 3,050 s on seed 3, 7,548 s on seed 4 and
11,153 s on seed 2, which stood near 30,000 overused arcs for about an hour before it
came down. On f378110 seed 2 had not routed.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| host_rx_clk | 150 | 148.2 | **150.4** | 149.6 | **151.8** |
| host_tx_clk | 150 | 147.4 | 136.7 | 139.5 | 145.6 |
| drive_rx_clk | 150 | 147.5 | **159.5** | 142.7 | **161.1** |
| drive_tx_clk | 150 | 145.0 | 141.9 | 141.9 | 126.9 |
| buf_clk | 100 | 99.7 | 96.3 | 89.3 | 87.9 |
| cmd_clk | 75 | 47.0 | 59.5 | 63.0 | 50.2 |
| mgmt_clk | 50 | **89.0** | **76.2** | **92.1** | **89.2** |

All four use 73,649 of 83,640 LUT sites (88.1%), and nextpnr reported no hold
violation on any. No seed meets every clock. Against f378110 seeds 1, 3 and 4 are slower on
cmd_clk (47.0, 63.0 and 50.2 MHz against 64.2, 61.5 and 59.1) and on buf_clk (99.7,
89.3 and 87.9 against 99.9, 100.6 and 101.4), and the link clocks moved both ways. The clock cells sit on the planned sites.

![placement, seed 1](img/2026-12-23-signoff-8e13fc3-seed1.png)

### Worst paths

cmd_clk on all four seeds starts at the host link's epoch register and goes through
the command path's host-change compare and the engine's host loss into the walk stage.
On seed 1 it ends at the walk stage's sweep register, 21.27 ns with 18.07 ns of routing
and 14 LUTs, on seed 3 at a queue engine's FIFO RAM, 15.87 ns with 12.51 ns of routing,
on seed 4 at the walk stage's walking register, 19.91 ns with 16.70 ns of routing, and
on seed 2 at the engine's context register, 16.80 ns with 14.24 ns of routing.
Seed 3 of f378110 ended on the same compare. None of the three changes of this round is on that
path. The new lap logic compares the drive epoch, not the host epoch.

```
seed 1  u_core.u_host_link.u_core.epoch_TRELLIS_FF_Q_2 -> u_core.u_cmd.u_tree.u_walk.sweep_TRELLIS_FF_Q_4
        21.27 ns, 3.20 ns logic, 18.07 ns routing
seed 3  u_core.u_host_link.u_core.epoch_TRELLIS_FF_Q_2 -> u_core.u_cmd.u_tree.u_engine.g_queue[2].u_queue.u_fifo.u_ram
        15.87 ns, 3.36 ns logic, 12.51 ns routing
seed 4  u_core.u_host_link.u_core.epoch_TRELLIS_FF_Q -> u_core.u_cmd.u_tree.u_walk.walking_TRELLIS_FF_Q_61
        19.91 ns, 3.21 ns logic, 16.70 ns routing
```

buf_clk on seeds 1, 2 and 3 runs through the data path's event merge, from its free flag
through the pick and the flush event's valid into the merge's above register, 15 LUTs
(10.04 ns on seed 1 with 6.94 ns of routing, 10.39 ns on seed 2 with 7.29 ns, 11.19 ns
on seed 3 with 8.10 ns). On seed 4
it runs in switch B from a requester's loaded flag into the first-bank register, 7 LUTs
and 11.38 ns, of which 9.72 ns is routing. The drive-out mover is on none of them, but
its extra 220 LUTs sit in the same part of the device as the switches and the merge. drive_tx_clk and host_tx_clk end in the loader, from a
source's reset copy, its FIFO's fetch or the loader's source choice through the pause and
take logic into the loader's state or offer register, 9 to 11 LUTs (6.78 to 7.88 ns). The whole-descriptor
rule adds a registered term to the judgement a cycle ahead of the take, and it is not on
these paths.

### A run of 70b766f

Before the four-buffer mend came in, a run of 70b766f (the lapped wait and the loader
rule only) had started. Its seed 1 routed: host_rx_clk 155.5, buf_clk 101.6 and
mgmt_clk 95.3 met, host_tx_clk 122.7, drive_tx_clk 129.5, drive_rx_clk 130.8 and cmd_clk
55.2 missed, with cmd_clk again from the host link's epoch into the walk stage. Its other
seeds were stopped to free the machine, and an earlier run of 700ca30 was stopped at
placement when the loader rule came in. The three netlists differ by a few hundred LUTs,
and the spread of cmd_clk (47.0 to 64.2 MHz over this run, the 70b766f seed and f378110)
comes from the placement of a path that is three quarters routing.

## Routed crossings

`make cdc-routed` on the routed netlists, 44 buses each, all within bounds.

| seed | buses within bounds | worst Gray skew | worst handshake delay | smallest bound |
|---|---|---|---|---|
| 2 | 44 of 44 | 0.677 ns (`u_host_link.u_rx.u_ring_a.u_fifo.rd_gray_meta`) | 1.607 ns (`u_data_regs.u_rsp`) | 6.667 ns |
| 1 | 44 of 44 | 0.657 ns (`u_host_link.u_tx.g_source[2].u_fifo.wr_gray_meta`) | 1.664 ns (`u_host_link.u_rx_status`) | 6.667 ns |
| 3 | 44 of 44 | 0.828 ns (`u_data.u_drive_in.u_cross.wr_gray_meta`) | 1.482 ns (`u_data_regs.u_rsp`) | 6.667 ns |
| 4 | 44 of 44 | 0.546 ns (`u_host_link.u_events.rd_gray_meta`) | 1.387 ns (`u_host_link.u_rx_status`) | 6.667 ns |

`make cdc-check`: 279 crossings, 0 violations, 0 untraced.

## Bitstream

ecppack packed the routed configurations of seeds 1, 2, 3 and 4 into compressed
bitstreams of 1,745,897, 1,738,705, 1,725,834 and 1,730,635 bytes, by hand with the command of the `pack` rule, because
`make bitstream` stops at the failed timing of the committed seed. None meets every
clock, and none was loaded into a device.

## Simulation

| run | result | wall time |
|---|---|---|
| `make tb-full TB_JOBS=4` | 79 passed, 0 failed: 74 scenarios, the bench unit test and the four long rate runs | 113 min |
| `make coverage TB_JOBS=3` | 92.4% of 2,945 points against 90%, 64 core scenarios, all passing | 45 min with its build |
| `make tb-gate TB_JOBS=3` | 23 passed, 2 failed (`core_epoch_cable_lap`, `core_epoch_cable_lap_later`) of the 25 core smoke scenarios the netlist build took | 36 min with the build |
| `make tb-icarus` (RTL) | does not compile in Icarus 13 (15 elaboration errors) | |
| `make tb-icarus-gate` | 32,000 samples of 48 output bits, none unknown | 21 min |

The rate runs gave 290.8 MB/s of RAID 6 full-stripe writes and 290.8 MB/s of reads,
290.9 MB/s of RAID 5 full-stripe writes, 46,113 4 KiB RAID 6 writes a second with 8 in
flight (1,056.0 to 16,669.8 µs, 5% to 95%) and 45,750 a second with 16 open at random
stripes and 8 frames of drive credit per class (183 writes in 4 ms after 150 µs). The
2 µs check timed 2,291 commands over the core scenarios. None went over, and the worst
rest after waits was 1,808 ns (`core_rate_small_write_probe`), then 1,807 ns
(`core_rate_small_write`) and 1,803 ns (`core_overlap`). The worst on f378110 was 1,690
ns. A descriptor that is not yet whole when the data frame it would pass has been loaded
now waits behind that frame on the drive link.

The two gate-level failures are the new lapped cable pulls. The netlist keeps the 100 ms
power-on hold, under which the bench's drive bridge model ignores its reset pin while the
command path sees the bridge held, so the path ends every quiesce wait and no wait can
come round. The RTL built with the same hold (`TB_PERST_HOLD=5000000`) fails both at
the same checks and the same times: `core_epoch_cable_lap_later` with `STATUS` 0x1203 at
109,975 ns, and `core_epoch_cable_lap` with no QREP after the cable went back at
920,695 ns, after which the commands of the new stripes wait too. The gate set now leaves both out, as it
leaves out `core_epoch_power_up` and `core_epoch_bridge_hold`.

`core_epoch_cable_lap` and `core_epoch_cable_lap_later` pass in the full set, and
`core_rate_small_write_random` passes on seeds 1, 2 and 3 of the bench of 466da31 with
the RTL of 8e13fc3 (45,750 a second each, drive payload 567.6 to 568.3 MB/s in and
562.2 to 562.8 MB/s out).

## Planted faults and models

| run | result | wall time |
|---|---|---|
| `make cmd-plant` (clone of 466da31) | 75 caught, 1 missed (`queue_head_valid_in_pop`, caught by the queue engine bench as before); the seven new `lap_*` faults are all caught | 132 min |
| `make link-mutants` (clone of 70b766f, link RTL of 8e13fc3) | 22 of 22 caught | 12 min |
| `make data-mutants` | 30 caught, 1 missed (`flush-slice`, as before); `cpl-overtakes`, whose edit now truncates the four-buffer index, is still caught | 26 min |
| `make model` (rumur 2025.02.02, two threads) | all five pass: link replay 2.48 M states 19 s, lock and completion 0.86 M 37 s, lock pipeline 0.24 M 19 s, command engine passes 3.99 M 145 s and with two operations 2.23 M 165 s | 7 min |

## Data path out of context

`make data-ooc` on the clone of 8e13fc3 (seeds 1 and 2, 48 minutes) misses buf_clk's
133 MHz goal on both seeds and meets the other three clocks: buf_clk 107.7 and 114.6 MHz
against 121.9 and 110.6 on 277b7b4, cmd_clk 203.8 and 174.9, drive_rdata_clk 211.4 and
217.0, drive_wdata_clk 270.5 and 242.5. On seed 1 the worst path runs in parity lane 3,
from its result count through the write and read fire into its in-flight count (9.29 ns,
10 LUTs, 7.07 ns routing). On seed 2 it is in the four-buffer mover, from a buffer's job
fields into a buffer's state (8.73 ns, 10 LUTs, 6.53 ns routing), which is the sender's
wider buffer choice.

## Not done

The command path and the links were not run out of context on 8e13fc3, and no
bitstream was tried on a board.
