# Sign-off runs on f378110

Everything below ran on a clean clone of 8a680ce on a fresh machine. Its rtl/, flow/,
constraints/ and sim/ are those of f378110, so every figure here is of the RTL of f378110.
The earlier four-seed run of the same RTL (runs/2026-12-22-four-seeds-f378110.md) was
lost with its machine before seeds 1 and 2 finished, so `make release-pnr` ran again from
synthesis, with the coverage run, the whole top-level set, the gate-level smoke run and
the four-state runs beside it.

## Place and route

Synthesis took 8 minutes and gave the same cell counts as before (57,567 LUT4, 3,120
CCU2C, 1,119 TRELLIS_DPR16X4, 40,453 TRELLIS_FF, 134 DP16KD). Placement and routing are
deterministic for a netlist and seed, and seeds 3 and 4 came out exactly as in the earlier
run, to the hundredth of a MHz. They routed much faster on a less loaded machine: router1
took 3,856 s and 5,133 s, against 7,528 s and 10,185 s before. Seed 1 routed in 8,475 s.
Seed 2 still had about 90,000 arcs to route after 9,000 s, as it had 97,591 after about
240 minutes before, and had not finished when this record was written.

| clock | target | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|
| host_rx_clk | 150 | **156.6** | 136.2 | **163.9** |
| host_tx_clk | 150 | **152.8** | 146.8 | **151.1** |
| drive_rx_clk | 150 | 134.8 | 139.2 | **162.7** |
| drive_tx_clk | 150 | 138.9 | 133.5 | 143.4 |
| buf_clk | 100 | 99.9 | **100.6** | **101.4** |
| cmd_clk | 75 | 64.2 | 61.5 | 59.1 |
| mgmt_clk | 50 | **85.3** | **93.7** | **83.6** |

All three use 73,271 of 83,640 LUT sites (87.6%), 40,453 flip-flops, 1,119 LUT RAMs and
134 of 208 DP16KD, and nextpnr reported no hold violation on any. The clock cells sit on
the planned sites on all three.

![placement, seed 3](img/2026-12-22-signoff-f378110-seed3.png)

### Worst paths

On seed 1 cmd_clk runs from one queue engine's flush table through the completion merge
into another queue engine's first-start register, 15.57 ns with 12.22 ns of routing. On
seed 3 it ends in the walk stage. The host link's epoch goes through the command path's
host-change compare, the engine's host loss and the walk stage's abandon
and make-operation decision into the count of the operation free list's FIFO, with 12.56
of its 16.27 ns in routing. On seed 4 it runs from a queue engine's completion match
through the completion merge's valid into the error log's head register, 16.93 ns. All
three are command-path loops that the out-of-context runs name too
(runs/2026-12-22-cmd-figures-f378110.md).

```
seed 1  Source u_core.u_cmd.g_queue[6].u_queue.flush_table_TRELLIS_FF_Q_7.Q
        setup  15.57 u_core.u_cmd.g_queue[1].u_queue.u_first.stored_TRELLIS_FF_Q_6.DI
        3.35 ns logic, 12.22 ns routing
seed 3  Source u_core.u_host_link.u_core.epoch_TRELLIS_FF_Q.Q
        setup  16.27 u_core.u_cmd.u_tree.u_walk.u_ops.u_back.stored_TRELLIS_FF_Q_6.DI
        3.71 ns logic, 12.56 ns routing
seed 4  Source u_core.u_cmd.g_queue[7].u_queue.match_q_TRELLIS_FF_Q_12.Q
        setup  16.93 u_core.u_cmd.u_err.head_data_TRELLIS_FF_Q_16.CE
```

drive_tx_clk ends in the loader's state register on all three seeds (7.20, 7.49 and
6.97 ns). The path starts at the reset copy of one of the drive link's sources, which since f378110
also tells the loader to give up a frame that its source's reset cut, and goes through
the pause and take logic, the send side's free flag and the end-of-frame decision, ten
LUT levels. Seed 1 misses buf_clk by 0.01 ns, from bank 6's registered syndrome into its
uncorrectable flag (10.01 ns, 7.64 ns of routing), and drive_rx_clk in the training
timer, from the training step through the marker and offset checks (7.42 ns).

## Routed crossings

`make cdc-routed` on the routed netlists, 44 buses each, all within bounds.

| seed | buses within bounds | worst Gray skew | worst handshake delay | smallest bound |
|---|---|---|---|---|
| 1 | 44 of 44 | 0.623 ns (`u_data.u_events.wr_gray_meta`) | 3.126 ns (`u_mgmt_regs.u_rsp`) | 6.667 ns |
| 3 | 44 of 44 | 0.674 ns (`u_host_link.u_events.rd_gray_meta`) | 1.805 ns (`u_data_regs.u_req`) | 6.667 ns |
| 4 | 44 of 44 | 0.873 ns (`u_drive_link.u_events.rd_gray_meta`) | 1.429 ns (`u_mgmt_regs.u_rsp`) | 6.667 ns |

`make cdc-check` in the same run: 279 crossings, 0 violations, 0 untraced.

## Bitstream

ecppack packed the routed configurations of seeds 1, 3 and 4 into compressed bitstreams
of 1,729,304, 1,718,668 and 1,722,070 bytes. `make bitstream` stops at the failed timing of the
committed seed, so ecppack was run by hand on each seed's `hba_top.config`, with the
command of the `pack` rule. Neither bitstream meets every clock, and neither was loaded
into a device.

## Simulation

| run | result | wall time |
|---|---|---|
| `make tb-full TB_JOBS=4` | 74 passed, 1 failed (`core_rate_small_write`, below its rate): 71 scenarios, the bench unit test and two of the three rate runs pass | 123 min |
| `make coverage TB_JOBS=3` | 92.3% of 2,934 points (2,708 hit) against 90%, 61 core scenarios, all passing | 50 min with its build |
| `make tb-gate TB_JOBS=2` | 23 passed, 2 failed of the 25 core smoke scenarios the netlist build took | 48.5 min with the build |
| `make tb-icarus` (RTL) | does not compile | |
| four-state run on the netlist | 32,000 samples of 48 output bits, none unknown | 24 min |

The rate runs gave 290.8 MB/s of RAID 6 full-stripe writes and 290.8 MB/s of reads,
290.9 MB/s of RAID 5 full-stripe writes, and 44,288 4 KiB RAID 6 writes a second
(1,068.8 to 17,326.0 µs, 5% to 95%), 1.6% short of 45,000 as on 508d758. Over the 54 core
scenarios 1,983 commands were timed from command to first descriptor with waits for held
resources taken off. None went over 2 µs, and the worst was 1,690 ns (`core_overlap`),
1,674 ns under the small-write load.

The two gate-level failures are `core_epoch_power_up` and `core_epoch_bridge_hold`. The
netlist keeps the 100 ms power-on hold, and with that hold the bench's drive bridge model
ignores its reset pin (it would otherwise sit in reset for the whole run), so the checks
that the bridge was held and released cannot pass there. Both pass on the RTL with the
short hold. The gate set now leaves them out, as it leaves out the management and flash
scenarios, and `core_epoch_cable_pull`, `core_drive_loss_read_tail`,
`core_pll_lock_loss`, `core_read_double_bit`, `core_register_ahead_of_command`,
`core_bad_frames_both_inputs` and `core_lane_errors` pass on the netlist.

Icarus 13 no longer takes the RTL: the operation engine assigns to part selects of
struct members and indexes arrays with variables where Icarus wants constants, and so
does the parity lane. The netlist run passes with yosys's cell models, but yosys's
flip-flop model starts at its reset value, as the device does after configuration, so it
finds unknowns only from RAM, I/O and undriven nets. The new `tb-icarus-gate` target runs
it, and `tb-icarus` on the RTL stays in the release as a failing check.

## Protocol models

`make model` with rumur 2025.02.02 from Debian on the models of f378110, two threads each:
link replay 2,478,978 states in 26 s, lock and completion 855,054 in 43 s, lock pipeline
238,683 in 22 s, command engine passes 3,994,040 in 150 s and, with two operations,
2,234,475 in 161 s. No error was found, and each took under the five-minute limit.

## Planted faults outside CI

On a worktree of ace70d5, whose rtl/ is that of f378110: `make cmd-plant` caught 68 of
69, missing `queue_head_valid_in_pop` as before (the queue engine bench catches it), and
it caught both new counter plants (`bad_frames_one_a_cycle`, `stale_one_a_cycle`).
`make link-mutants` caught 22 of 22 in 11 minutes, and `make data-mutants` 30 of 31 in 27
minutes, missing `flush-slice` as before.

## CI

`.ci/run` on a clean clone of e506cc9 passed in 905 s, with the smoke set 32 of 32, while
seeds 1 and 2 were still routing, and on 352cf93 in 870 s beside seed 2.

## Not run or not met

No routed seed meets every clock, so `make release-pnr` fails and the release is not
met. Seed 2 did not finish routing. The small-write rate stays 1.6% short, `make
tb-icarus` fails to compile the RTL, and no bitstream was tried on a board.
