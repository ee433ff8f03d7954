# Top-level testbench

The bench drives the pins of `hba_top` bit by bit. Each bridge's transmitter is a C++ model behind DPI-C that hands out one nibble per lane per cycle of its own 150 MHz clock, and the bench serializes it at 600 Mb/s with per-lane skew (whole bits of 0 to 3 plus a fraction), jitter and a forwarded clock. Each bridge clock wanders within ±200 ppm of the reference along a slow sine, so the period itself moves. The core's transmit pins are sampled on both edges of its forwarded clock, with a check that no edge falls inside the bridge's setup and hold window, and the raw bits go to the bridge models.

Between the pins and the bridge models every direction passes a short delay line watched by the bench's own frame sniffer. The sniffer aligns the lanes from the training blocks, cuts frames, checks CRCs and applies the receiver's sequence rules, so the monitors see exactly the frames each receiver delivers. The same sniffer picks frames to corrupt or to remove whole for the fault tests. The reference model (`model/`) judges every descriptor, landed write, read block and completion, and the bench adds its own checks, listed in the verification section of the specification.

There are three benches built from the same sources.

| bench | top level | core | use |
|---|---|---|---|
| wiring | stand-in top in `loopback/` | PRBS-7 per lane | the bench's own serializers, skew, drift and samplers |
| link | `rtl/top/hba_top.sv` (the stand-in while it is missing) | both `link_top` units behind a stand-in core with a few registers and a descriptor pump | training, framing, replay and link loss against the bridge models |
| core | `rtl/top/hba_top.sv` | `rtl/core/hba_core.sv` | every scenario against the reference model |

Three checkers are bound into the RTL of the core bench: one into the stripe lock manager, which expects the grants of the in-order outcome and never two holders of a key, one into every dual-clock FIFO and handshake, which fails a side that is ready or valid while in reset and counts transfers waiting in the first cycle after a reset, and one into each link receiver, which fails a second NAK request before a frame has been delivered or the receiver flushed and counts the requests for the scenarios. The transmitter folds NAK requests that come close together into one NAK, so a receiver that asks too often does not show on the wire. The link bench carries the NAK checker too.

A probe bound into the core (`sv/tb_wait_probe.sv`) reads the command path by name and reports how long each command's first child waited for a parent or operation entry, a held lock, chunk slots or drive credits, when the path was held after a reset or a drive link loss, and how long the first child then waited while the drive TX gave the descriptors queued during the hold. At the end of every core scenario the bench takes these waits, and any replay of the descriptor on the drive link, off each command's latency and checks the rest against 2 µs. It prints the median, 90%, 99% and worst rest and the longest wait of each kind, and for every command over the cap the times of its first child's steps (operation, lock request, grant, push, give to the link, sent pulse, pins). Scenarios start once the command path's `STATUS` shows both links up and nothing held. A second probe (`sv/tb_rate_probe.sv`) counts, over the window of `core_rate_small_write_probe`, why the drive transmitter sent idle words and how many chunk slots were reserved, and `+rate_trace=N` prints its signals for N cycles from the 20,000th cycle of the window. A third (`sv/tb_drive_out_probe.sv`), bound into the data path, counts in the same window what the drive-out mover's sender waited for between frames, how long each frame took to fill and which port A requester won the grants its filler lost, and `+drive_out_trace=N` prints N frame fills from the 20,000th buf_clk cycle of the window.

The core bench also puts a quad-SPI NOR flash on the configuration pins (`sv/tb_flash.sv` in front of `cpp/flash_model.cpp`). SCK has no pin, so the bench takes it from the USRMCLK model by name. The flash answers the commands the flash manager uses, keeps a sparse 16 MiB array, stays busy after a program or erase, and fails the test on any protocol error it sees (listed in the verification section of the specification). The core bench is built with a power-on hold of 500 mgmt_clk cycles (10 µs) instead of 100 ms, set by `TB_PERST_HOLD` in `tb.mk`, which the scenarios see through the same define.

The drive bridge model follows its reset pin in the core bench. While the pin is low it sends nothing, stops its forwarded clock and ignores its lanes. It forgets its children, epoch, sequence numbers and credits, keeps its media, and after the release takes the epoch of the first training block it receives and sends no QREP, as at power-up (reference model, Readings of the specification). The bench's reference clock can be stopped at the pin while the bench keeps its own time, and the core's drive or host transmit pins and forwarded clock can be cut off from the bridge, as a pulled cable does.

## Running

| target | what it does |
|---|---|
| `make tb-build` | builds every bench whose sources exist |
| `make tb-unit` | unit test of the sniffer, receiver rules, RAID check and monitors |
| `make tb-smoke` | unit test and the smoke scenarios (`TB_SMOKE` in `tb.mk`), 2 at a time |
| `make tb-full` | every scenario, including the long rate runs |
| `make tb-icarus` | four-state run of the top level through reset with idle links; fails on any X or Z output |
| `make tb-icarus-selftest` | the same run on the top level with the PRBS stand-in core |
| `make tb-icarus-gate` | the same run on the netlist of `make synth` with yosys's cell models and `sim/prims` |
| `make tb-gate` | smoke scenarios of the core bench on the netlist of `make synth` (run first when needed), with yosys's ECP5 and tri-state cell models and `sim/prims`; `TB_NETLIST` and `TB_CELL_MODELS` override both. It runs `tb-gate-rams` first, and the build stops if a cell of the netlist has no model or an empty one. It fails when a name of the set is no scenario of the bench, or when a core scenario of the set did not run |
| `make tb-gate-rams` | the block RAM shapes of the design (`tests/gate`) synthesized as `make synth` does and run beside their RTL for 20,000 cycles of two unrelated clocks, every output compared after each edge |
| `make rates` | the four full-length rate runs, three at a time (7 to 100 minutes each) |
| `make tb-coverage` | line coverage points of `rtl/` from every core scenario, against 90% |
| `make tb-coverage-link` | the same for `rtl/link/` from the link bench |

Each target ends with a line `N passed, N failed` and exits non-zero on any failure. A scenario whose bench is not built counts as failed with the reason "not runnable". Logs are in `build/tb/runs/<set>/<scenario>/run.log`.

One scenario can be run by hand, with parameters overridden:

```
build/tb/core/Vtb_top +test=core_full_stripe +seed=3 +param=drive.jitter_ps=120,trace_frames=1
build/tb/core/Vtb_top +test=list
```

| parameter | default | meaning |
|---|---|---|
| `host.skew_ps.<lane>`, `drive.skew_ps.<lane>` | lane `i` gets `i % 4` whole bits (drive lanes 4 to 7 mirror 0 to 3) plus a random fraction below 0.9 bit | skew of a data pin |
| `host.jitter_ps`, `drive.jitter_ps` | 50 | uniform jitter of every data edge |
| `host.clock_phase`, `drive.clock_phase` | 0.5 | forwarded clock edge within the bit |
| `host.offset_ppm`, `host.swing_ppm`, `host.swing_period_ps` | random offset within ±100 ppm, swing up to 200 ppm in all, period 20 to 60 µs | drift of the bridge clock (same for `drive.`) |
| `host.sample_delay_ps`, `host.setup_ps`, `host.hold_ps` | half a bit, 200, 200 | the bridge receiver's sample point and window |
| `board_reset_ns` | 1000 | board reset at the start |
| `drive.power_up_qrep` | 0 | 1 makes the drive bridge hold epoch 0 from power-up, so that it reports QREP(0) when the core's first epoch arrives. This is not the reading of the reference model. It lets a scenario pass bring-up on a design that waits for that report |
| `limit_us` | per scenario | simulated time limit |
| `trace_frames` | 0 | print every frame seen on the wires |
| `flash.program_us`, `flash.erase_us` | per flash scenario (0.7 ms and 150 ms when the flash is not set up) | busy time of a page program and of a 64 KiB erase |

Functional scenarios give the drive bridge model a child latency of 2 µs to keep runs short. The rate runs and the tests that need writes to wait at the bridge use the model's assumed 20 µs.

## Known limits of the bench

* The host bridge model ignores its reset pin, because `core_mgmt_sideband` holds it through `SIDEBAND` and reads the register back over the host link. The gate bench keeps the 100 ms hold of the netlist, so there the drive bridge ignores its pin too.
* The status LED heartbeat (about 2 Hz) is not checked, because no run lasts a quarter of a second.
* A chip-select gap in the shifter that is too short cannot be seen here, because the flash manager adds three cycles between commands. The management unit test catches it on a shifter of its own.
* The flash scenarios still send each register access once the previous one is answered. The command front end now queues register requests, so back-to-back requests are neither mixed up nor held, but those scenarios were not changed to post them back to back.
* `tb-icarus` runs the real RTL, which no longer compiles in Icarus 13: the command engine assigns to part selects of struct members and indexes arrays with variables where Icarus wants constants, and so does the parity lane. `tb-icarus-gate` runs the netlist instead. yosys's flip-flop model starts at its reset value, as the device does after configuration, so the netlist run finds unknowns only from RAM, I/O and undriven nets, and says nothing about a missing reset. `tb-icarus-selftest` runs the real top level and PHY with the PRBS stand-in core, which shows the check itself failing on a missing reset.
* `tb-gate` leaves out the management and flash scenarios, because the netlist keeps the 100 ms hold and the gate build has no flash model. With that hold the drive bridge model ignores its reset pin, so `core_epoch_power_up` and `core_epoch_bridge_hold`, which check that the bridge is held and released, are left out too. While the bridge is held the command path ends every quiesce wait, so no wait can come round, and `core_epoch_cable_lap` and `core_epoch_cable_lap_later` are left out for that reason. It has no bound checker and no wait probe, so the latency split is not checked there. On the netlist of 8e13fc3 the 23 other scenarios pass and the two lapped cable pulls failed, before they left the set, exactly as on the RTL built with the 100 ms hold (no QREP, `STATUS` 0x1203 at 109,975 ns, runs/2026-12-23-signoff-8e13fc3.md). On the netlist of f378110 the same 23 passed and the two epoch scenarios of the hold failed. On the netlist of e86107b all 14 scenarios of the set then passed, and 13 of them printed exactly what the RTL prints apart from the latency split (runs/2026-12-21-gate-smoke-2.md).
* A failing run ends in `$fatal`, so the coverage build writes its coverage file from the bench's own end-of-test code, and failed tests count towards coverage too.

## Tests

The last run of the full set was `make tb-full` on a clean clone of 8e13fc3, seed 1: 79 passed and 0 failed, the four rate runs included, with the 2 µs check on every command (worst rest 1,808 ns in `core_rate_small_write_probe`, runs/2026-12-23-signoff-8e13fc3.md). On f378110 it gave 74 passed and 1 failed, the failure being the small-write rate run (44,288 writes a second against 45,000). The status column of the older rows still gives the figures of the run that first recorded them (508d758 or earlier), and the rows of the scenarios new with f378110 give their results beside what they printed on 8fc64fa. The drive link transmitter lets a descriptor pass a data frame that has not started, which was the cause of every command over the cap before (runs/2026-12-21-descriptor-pass.md), so `core_corrupt_core_to_host` is in the smoke set.

Since the drive bridge follows its reset pin and sends no QREP at power-up, every core scenario waits at bring-up on the RTL of 8fc64fa, because its command path waits for QREP(0) (`STATUS` 0x1107, `core_epoch_power_up`). The merged RTL of f378110 mends that wait, and the rows of the new scenarios give their results there, seed 1, beside what they printed on 8fc64fa (run with `drive.power_up_qrep=1` to reach their own case). Nine of the twelve are in the smoke set; `core_drive_loss_rmw_tail`, `core_reset_buf_write_data` and `core_doubt_full_success` run only in the full set.

| test | bench | checks | answers | status |
|---|---|---|---|---|
| `bench_unit` | unit | CRC vectors, alignment under skew of up to 14 bits, framing with idle-valued payload words, receiver rules, P and Q byte vectors, left-symmetric placement, each monitor on good and bad frame sequences | | pass |
| `link_wiring` | wiring | PRBS-7 locked without error on every lane both ways through skew, jitter and drift | | pass |
| `link_training` | link | both links train with lane offsets of 0 to 3 bits and fractional skew, every lane finds a tap, no loss or retrain across the drift swing | GE-2 | pass |
| `link_registers` | link | 200 register writes and reads over the host link, unmapped address answered with the error bit | | pass |
| `link_descriptors` | link | 40 descriptors out, 320 read data frames and 40 completions back | | pass |
| `link_corrupt_*` (four directions) | link | one corrupted frame, then a burst of three; every value and completion right, at most one NAK and one replay per corrupted frame, no retrain, no loss | LE-1 | pass |
| `link_loss_host`, `link_loss_drive` | link | the forwarded clock stops for 5 µs, the link retrains in the next epoch by itself and traffic goes on; the drive bridge reports the old epoch quiet | | pass |
| `core_volume_setup` | core | one register of every block of the register map, virtual drives programmed and read back, bad geometry refused, front-end rejections, no stripe in doubt after the board reset | | pass (after the register fabric passed offsets; it failed while 0x0400 answered with the error bit) |
| `core_full_stripe` | core | 6+2 full-stripe writes then reads of the same blocks back to back, every byte and descriptor checked, completions after their data, lone-command latency below 2 µs | OP-2 | pass (lone writes 873 ns at most) |
| `core_burst_latency` | core | command to first descriptor below 2 µs in back-to-back bursts of full-stripe writes, a 96 KiB read followed by a 4 KiB read, and mixed small commands | OP-3, BU-1 | pass (max 1,051 ns) |
| `core_overlap` | core | 30 overlapping writes with reads among them on few stripes, no two writers on a stripe | OP-1 | **fail** on the latency cap: 23 commands with a rest of 2,038 to 2,709 ns after lock or slot waits, each behind a second data frame on the drive link; every other check passes |
| `core_raid5` | core | RAID 5 read-modify-writes of 1 and 2 chunks and full stripes, read data stalled by withheld credits | OP-5 | pass |
| `core_rate_sample` | core | full-stripe payload rate of an 8-stripe burst, reported | | pass (291.0 MB/s of writes and 290.0 MB/s of reads between 5% and 95% of the payload; the old 248.7 MB/s held start-up and the last stripe's drive writes) |
| `core_rate_full_stripe` | core (full) | 256 RAID 6 stripes written and read at 276 MB/s or more between 5% and 95% of the payload, the 10% to 90% figure within 1% | rates | rates pass (290.8 MB/s each way); fails the latency cap with the first split, which did not count waits for an operation entry, and was not rerun |
| `core_rate_raid5_full_stripe` | core (full) | 160 RAID 5 7+1 stripes written at 276 MB/s or more, same window rule | rates | pass: 290.9 MB/s, latency rest at most 1,243 ns |
| `core_rate_small_write` | core (full) | 4 KiB RAID 6 writes with 8 in flight at 45,000 a second or more, 20 µs drive latency | OP-4, BU-2 | pass on 8e13fc3: 46,113 writes/s over 5% to 95% of the run, worst latency rest 1,807 ns; 44,288 on f378110 and 42,372 before a partial write reserved 4 slots instead of 8 |
| `core_rate_small_write_probe` | core (full) | 4 KiB RAID 6 writes with 16 open, counted over 4 ms after 150 µs (`window_us`, `open_writes`); splits the drive wire each way, each write's steps, the drive transmitter's idle words, the drive-out sender's waits and the slot reservations by cause. Reported, checks only that writes complete with every step seen | OP-4 | pass on 7453e94, seeds 1 to 3: 45,750, 45,750 and 45,750 writes/s; seed 1 on 8e13fc3 in the full set, worst latency rest 1,808 ns |
| `core_rate_small_write_random` | core (full) | 4 KiB RAID 6 writes with 16 open, each on a random chunk of a stripe 1 to 3 stripes past the one before (from the bench seed), 20 µs drive latency and 8 frames of credit per class from the drive bridge, counted over 4 ms from 150 µs after the first write, at 45,000 a second or more; the drive payload each way is printed | OP-4, BU-2 | pass on the RTL of 8e13fc3, seeds 1, 2 and 3: 45,750 writes/s on each (183 in the window), drive payload 567.6 to 568.3 MB/s in and 562.2 to 562.8 MB/s out. **Fail** on 70b766f (44,500, 44,750 and 44,500) and on 700ca30 (44,250 on each, about 91% of the 600 MB/s wire each way), 7.4 minutes a run |
| `core_corrupt_*` (four directions) | core | single, control-frame and burst corruption under mixed traffic; outcome as the model predicts, no link loss, NAKs bounded | LE-1 | **fail** on the latency cap for `core_to_drive` (5 commands, rest up to 2,531 ns) and `core_to_host` (3, up to 2,318 ns), each after a slot wait and behind a second data frame on the drive link; every other check passes. `host_to_core` run once on the RTL of e86107b, seed 1: **fail** on the cap for 4 commands (rest 2,038 to 2,318 ns after slot waits, cause not traced), every other check passes; `drive_to_core` not run again |
| `core_drive_loss_rmw` | core | drive link lost in mid read-modify-write, a write to the same stripe at once, then P and Q rebuilt | LE-2 | pass |
| `core_drive_loss_landed` | core | drive link lost with writes at the bridge, some carried out and some dropped, then a 4 KiB write to each stripe; P and Q checked | GE-1, model case `lock_quiesce_old_write` (link-loss variant) | pass |
| `core_epoch_power_up` | core | the drive bridge leaves reset after the power-on hold, takes the core's first epoch and sends no QREP; `STATUS` shows nothing held, a one-block read gets its descriptor and succeeds, `OCCUPANCY` all free | quiesce reports, case a | pass on the merged RTL of f378110 (21 s); on 8fc64fa it failed with `STATUS` 0x1107 for good, the read never getting a descriptor |
| `core_epoch_bridge_hold` | core | `SIDEBAND` bit 1 for 20 µs with the links idle; the drive link is lost, the bridge sends no QREP after its reset, the path is free again in a new epoch, a read and a read-modify-write succeed, `OCCUPANCY` all free | quiesce reports, case b | pass on f378110 (74 s); on 8fc64fa `STATUS` 0x1207 for good |
| `core_epoch_cable_pull` | core | three reads and a read-modify-write at the bridge, then the drive cable pulled both ways (forwarded clock stopped and the core's lanes cut off) until the core is in epoch e+2, then back; the bridge reports QREP(e), every open command ends not ready, the path is free, new commands succeed | quiesce reports, case c | pass on f378110 (65 s); on 8fc64fa `STATUS` 0x1307 for good |
| `core_epoch_cable_lap` | core | two reads and two read-modify-writes at the bridge in epoch e, then the drive cable pulled both ways until the core's training time-outs bring the drive epoch round to e (eight moves, about 700 µs), and back 1 to 20 µs later; a QREP that covers e, `STATUS` bit 2 clear, the open commands ended not ready, a read and a write on each stripe succeed, every written block reads back right, `OCCUPANCY` and the lock manager free | quiesce reports, wait that comes round | pass on 8e13fc3 in the full set, and on the RTL of 700ca30, seeds 1 and 2 (84 and 88 s; QREP(1), then the path free in epoch 2); on 4fc11c3 no QREP and `STATUS` 0x1107 for good |
| `core_epoch_cable_lap_later` | core | the same, but the cable first goes back 5 µs after the loss, so the link comes up in e+1 with nothing given while the bridge's QREP(e) is held back (`STATUS` bit 2 set in e+1); the cable is pulled again and stays out until the epoch comes round to e+1, which the bridge still holds. Only that report is held, so the bridge reports QREP(e+1) on the next epoch it sees. The model can make the bridge hold e+1 without a report of e only by holding the report back, here for longer than the run | quiesce reports, wait that comes round | pass on 8e13fc3 in the full set, and on 700ca30, seeds 1 and 2 (90 and 93 s; QREP(2), then the path free in epoch 3); on 4fc11c3 no QREP and `STATUS` 0x1207 for good |
| `core_drive_loss_read_tail` | core | a one-block read whose DCPL has left the bridge, forwarded clock stopped 100, 300 and 500 ns later for 3 µs; each read completes with success or not ready and `OCCUPANCY` shows every resource back, then new commands | drive link loss after a DCPL, read | pass on f378110 with the reference model reading of b32be80 (77 s); on 8fc64fa the reads cut at 300 and 500 ns never completed |
| `core_drive_loss_rmw_tail` | core | the same after the last of the three old-data reads of a one-block RAID 6 write, then the stripe written again and P and Q checked | drive link loss after a DCPL, read-modify-write | pass (95 s). The case is not reached here: the write descriptor of each position is queued once its old block has landed and waits for the whole stripe's data, so the operation always holds a write child at the loss and fails through it |
| `core_read_double_bit` | core | a one-block read on an idle RAID 6 set with two bits of its chunk's bank armed by `INJECT` before the data lands; the CPL carries read error and no `RDATA` leaves | read status on a double-bit error | pass on f378110 (16 s); on 8fc64fa it completed with success and no data |
| `core_reset_buf_write_data` | core | two full-stripe RAID 6 writes, `RESET` bit 4 written at four points while their `DWDATA` frames leave; after the recovery a one-block read completes | buf_clk reset in write data | pass on f378110 (225 s); on 8fc64fa the read never completed at the first point |
| `core_register_ahead_of_command` | core | eight `REGREQ` reads of `SCRATCH` back to back, then a one-block read: its first descriptor within 2 µs of the command's end, every `REGRSP` right and in order | register requests ahead of commands | pass on f378110 (22 s); on 8fc64fa 2,465 ns |
| `core_doubt_full_success` | core | 32 one-block writes to vdrive 0 with their P children failed, then a successful write to vdrive 1: `DOUBT_FULL` bit 1 clear and the next partial write to vdrive 1 an ordinary read-modify-write (three pre-reads) | in-doubt table full | pass on f378110 (259 s); on 8fc64fa `DOUBT_FULL` 0x2 and five pre-reads |
| `core_bad_frames_both_inputs` | core | four bursts of seven bad frames on the host and drive inputs at once: `BAD_FRAMES` counts 56 | counters | pass on f378110 (15 s); on 8fc64fa 48 of 56 (the overlap depends on timing, so a seed without it would pass on the old RTL too, and the command unit test below makes it by construction) |
| `core_lane_errors` | core | `LANE_ERR` zero on every lane after training on clean lanes, non-zero on one lane after one wire bit flipped on it | lane errors after training | pass on f378110 (20 s); on 8fc64fa 0x01 on every lane |
| `core_pll_lock_loss` | core | the reference stopped for 5 µs with four commands open, so both PLLs lose lock and relock; both links in new epochs, `ID` and `TIME` answered (`TIME` restarted), the path free, the commands forgotten or ended with an allowed error, a read and a write succeed, `OCCUPANCY` all free | PLL lock loss | pass on f378110 (60 s); on 8fc64fa both links came back in epoch 1 and no register read was answered |
| `core_host_loss_slots` | core | host link lost while four full-stripe writes hold all 32 slots; the same stripes are then written and read | LE-3 | pass |
| `core_reset_host_rx_slots` | core | lone host_rx reset by register with every slot held | GE-4 | pass |
| `core_reset_<domain>` (six domains) | core | each domain reset alone by register in mid-traffic, commands and register reads still arriving, no sideband pin changing (sampled every 10 ns for 30 µs), a transfer waiting in the first cycle after the reset, then the same stripes again | LE-5, GE-4 | pass; `core_reset_cmd` run again **fails** on the latency cap (4 commands, rest up to 2,295 ns after slot waits, each behind a second data frame on the drive link; the reads sent during the reset pass once the backlog of the hold is counted), the others not run again |
| `core_reset_mgmt` | core | the same for mgmt_clk, whose reset lasts the 16-cycle request hold and the synchronizer's release (about 380 ns) and whose register bridge answers at once while it is in reset. Every command must succeed, neither link may change epoch, and no sideband pin may change. After the reset in mid-traffic, with the links quiet, the DCPL of a failing read is held and let go 20 ns later on each try around a new reset request, until its error event waits at the mgmt_clk event FIFO in the first cycle, with the sideband pins watched on every try. The check names that crossing | LE-5 | pass (the event waited with the DCPL let go 100 ns after the reset request). It failed on the RTL that ran the power-on hold again after a mgmt reset: 1,038 samples with PERST# and the bridge resets low |
| `core_double_bit` | core | double-bit error planted in bank 0 during a full-stripe write; abort, error completion, the stripe written again | LE-4 | pass (after the register fabric passed offsets) |
| `core_review_failed_child` | core | a member fails the Q write of a read-modify-write; the stripe is marked in doubt and the next write leaves P and Q right | second review, case 2; model case `lock_doubt_completed_child` (member error) | pass |
| `core_review_starvation` | core | a 4 KiB write finishes while single-chunk reads keep its member busy | second review, case 4 | pass |
| `model_link_nak_per_frame` | core | one corrupted data frame with frames behind it, in each direction of both links: one NAK, one replay, no retrain, and one NAK request from the core's receiver where the direction ends at the core | model case `link_nak_per_frame` | pass (the core's receivers asked once per lost frame) |
| `model_link_nak_during_replay` | core | the last two data frames removed whole, the replayed copy corrupted: one NAK, two replays, no retrain | model case `link_nak_during_replay` | pass |
| `model_lock_doubt_after_reset` | core | D' landed, cmd_clk reset, the stripe stays in doubt and its next write rebuilds P and Q | model case `lock_doubt_after_reset` (cmd variant) | pass |
| `model_lock_quiesce_tag_reuse` | core | a read child at the bridge over a cmd_clk reset; no new descriptor before the quiesce report | model case `lock_quiesce_tag_reuse` | pass |
| `core_review_late_data` | core | a read-modify-write fails on its old chunk while its one block of host data is held at the host bridge; a second write takes the freed slot with a new generation and its data for that slot is held too; the late data is let go first: 8 `WDATA` frames counted unmatched, the second write lands its own data, P and Q right | second review, case 1 | pass |
| `model_lock_late_host_data` | core | the same, with the late data arriving while the slot is free, then the block written again | model case `lock_late_host_data` | pass |
| `core_review_host_loss_queued` | core | 64 one-chunk reads hold every parent and operation at a 100 µs drive latency while a full-stripe write, a read and a read-modify-write wait in the front end; the host link is lost, and no `WREQ`, `RDATA` or `CPL` follows for the 67 forgotten CIDs, all 67 are counted dropped, every slot and child comes back, and the same stripes and four full-stripe writes then succeed | review CT-1 | pass (seed 1, run alone) |
| `model_lock_early_release` | core | a read-modify-write fails on its old chunk while the DCPL of its P read is held for 40 µs: no descriptor of the next write to the stripe and no CPL of the failed write before that DCPL, no stale completion counted, the next write then succeeds | model case `lock_early_release` | pass |
| `model_link_stale_epoch_host`, `_drive` | core | a frame the bridge sent with sequence number 1 in the first epoch is put back on the wire after a link loss, when the core expects sequence number 1 again: `EPOCH_DROPS` counts exactly one frame, no NAK, and traffic goes on | model case `link_stale_epoch` | pass |
| `model_lock_doubt_double_bit` | core | a two-chunk read-modify-write with D1' landed and completed and D2' held at the host, then a double-bit error planted in D2's bank: the stripe is in doubt, the next write rebuilds P and Q and clears the mark | model case `lock_doubt_completed_child` (double-bit) | pass |
| `model_lock_doubt_host_loss` | core | the same with the host link lost while D2' is held | model case `lock_doubt_completed_child` (host loss) | pass |
| `model_lock_doubt_cmd_reset` | core | D' landed and completed, Q' held at its member, cmd_clk reset (the bridge drops Q' at the new epoch): the stripe is in doubt and the next write rebuilds P and Q | model case `lock_doubt_completed_child` (cmd reset) | pass |
| `core_doubt_unqueued_write` | core | a RAID 5 read-modify-write whose old P read is held at its member and then fails, after D' has landed and completed: no P' descriptor ever leaves, the write ends with the read error, the stripe is in doubt, and the next write of another chunk reconstructs P and clears the mark | command path, Stripes in doubt | pass (new, 22 s in the coverage build) |
| `core_doubt_unqueued_write_raid6` | core | the same on RAID 6: the old P read is held at its member and the DCPL of the old Q read is held, both fail after D' has landed and completed, no P' or Q' descriptor ever leaves, the write waits for the held DCPL and ends with the read error, the stripe is in doubt, and the next write of another chunk reconstructs P and Q and clears the mark | command path, Stripes in doubt | pass (26 s, in the smoke set) |
| `core_register_back_to_back` | core | nine register requests sent without waiting for answers; each answer names its own address, reads return the right data | | pass |
| `core_mgmt_sideband` | core | bridges held from the board reset until 10 µs after it and present members 1 µs (one debounce) longer, PERST# released on present members only, `SIDEBAND` holds, `FAULT_LED`, `PRESENT`, `STATUS` and status LEDs 1 and 2, a 700 ns gap on a present pin ignored, a member pulled (PERST# one debounce later) and put back with a bounce (released one debounce and one hold after the last bounce), then a mgmt reset: registers to zero, `TIME` restarted, every sideband pin, `SIDEBAND`, `FAULT_LED` and `PRESENT` unchanged | | pass (members released 1,000 ns after the bridges, member 6 11,050 ns after its pin settled). It failed 8 checks on the RTL without debounce and with the hold run again after a mgmt reset |
| `core_register_map` | core | 40 reads just inside and just outside every window of the register map, and writes to unmapped lock addresses, answered with the error bit exactly where no register is | | pass. It failed on the fabric that sent 0x0500 to 0x05FF to the lock status block (six reads answered without the error bit) |
| `core_register_unaligned` | core | in each block (management `SCRATCH`, both link `CONTROL` registers, a virtual drive table word, a command path counter, data path `INJECT`, lock status) a read and a write at each of the three unaligned addresses above one register are answered with the error bit and zero data, and the watched registers read as before. A frame is corrupted on each link first, so that a cleared link counter would show, and an aligned `CONTROL` write clears them at the end | | pass (201 checks, 20 s). It failed 47 checks on the decodes that ignored address bits 1:0: the management, link and command path blocks took unaligned reads and writes and the lock status block unaligned reads, and `SCRATCH`, the table word and the link and command counters changed |
| `core_flash_commands` | core | identity and status register, unknown command values, page buffer through `FLASH_DATA`, page reads in single and quad mode, verify match and mismatch, refusals (alignment, order, a verify of no bytes and one past the end of the flash), a command, `FLASH_DATA` and `RELOAD` refused while a verify runs, wrong reload key, reload pulse of 1 µs with the flash idle | | pass (52 s in a smoke run at two jobs, 60 s at three) |
| `core_flash_update` | core | the six-step update on the shortest image with a body (64.25 KiB): 64 erases from address 0 up, refusals out of turn and outside the region, an empty body verify refused, body verify, first sector programmed only after it, reload refused during the last program, quad verify of the whole image, read-back, flash contents, golden image, jump and unused area untouched, reload | second review, case 5 (flash contents) | pass (865 s of wall time on a loaded machine, so it stays out of the smoke set). It failed on the RTL that took an empty verify as a match |
| `core_flash_update_body` | core | the same on a 64.5 KiB image, so two body pages are programmed and verified from 0x010000 before the first sector | second review, case 5 (flash contents) | pass (7 ms simulated, about 9 minutes) |
| `core_flash_fallback` | core | mgmt reset while the second sector erases; the write is answered with error, the next command waits for the erase still running in the flash, update state idle, programs refused, first sector erased with golden image and jump untouched, reload, then a new erase | second review, case 5 (flash contents) | pass (46 s in a smoke run at two jobs, 75 s at three) |
| `core_mgmt_log` | core | 150 reads failing at the drive give 300 events, every record read by index (source, code, status, time order), 150 more overflow the log, index `i` then holds the record that was at `i + overflow`, index past the records and above 1023, clear, status LED 3 | | pass (no event dropped at the source, about 4 minutes) |
| `tb-icarus` | Icarus | no X or Z on any output pin after reset | | fails to compile on the RTL of f378110 (listed in the README's known issues); passed on a4ba7c9 (32,000 samples of 48 output pins, none unknown) |
| `tb-icarus-gate` | Icarus | the same on the netlist | | pass on the netlist of f378110: 32,000 samples of 48 output bits, none unknown |
| `tb-icarus-selftest` | Icarus | the same on the real top level with the PRBS stand-in core | | pass |
| `tb-coverage` | core | coverage points of `rtl/` over every core scenario but the three rate runs | | pass: 92.3% of 2,934 points (2,708 hit) against 90%, 61 scenarios all passing, on the RTL of f378110. Lowest: `link_crc32` 22.2% (its loop body gives a point per bit), `cmd_rotation` 43.5%, `cmd_start_queue` 66.7%, `hba_core` and `dp_host_out` 76.9%, `dp_drive_out` 79.5%, `reg_fabric` 80.6%. The report lists every point not hit and every file under `rtl/` left out, with its reason |

The stripe write monitor once kept the read of a child that failed without data, and took the next write of a stripe operation that got the same number for a write ahead of its read (`core_doubt_unqueued_write`). It now drops a read at its DCPL.

The reference model once disagreed with the command path on the order of P' and Q' writes in a read-modify-write and on marks for stripes in doubt. The model now follows the command specification on both, and the scenarios that failed on it pass.

Not written here: `link_window_half`, which belongs to the link unit's own testbench.

## Unit checks behind the scenarios

A top-level scenario cannot always force the case it is about, so four checks of the unit benches make it by construction. The first three were run on the RTL of f378110 with the benches of bf0fe88 (`make cmd-test` and `make common-test`), the last on the RTL of 700ca30.

| check | target | checks | status |
|---|---|---|---|
| bad frames ending on both inputs in one cycle | `cmd-test` | Bad frames are queued on the command and completion inputs of `cmd_path` between two edges, so both stand-ins start them on the same edge. Eight pairs of four-word frames end together, then four five-word frames run against five four-word ones and only the last pair meets. The bench counts `front_bad` and `rx_bad` each cycle and requires 25 ends, 9 cycles with both, and `BAD_FRAMES` up by exactly 25 | pass (25, 9 and 25) |
| stale events of the tree, the completion input and the wire pulses in one cycle | `cmd-test` | Each stale source is driven from its own port: a data path event for an operation that has not started (counted by the tree), a DCPL of a child that no queue engine holds, and a wire pulse with no frame given. Each is first timed alone, then the three are started so that all three meet in one cycle three times and each pair meets twice. The bench requires 3, 6 and 3 cycles with three, two and one event and `STALE` up by exactly 24 | pass (the counts come 3, 6 and 1 cycles after the tree event, the DCPL and the pulse are started) |
| `crossing_reset_tb` | `common-test` | `async_fifo` and `cdc_handshake`, with the far side on either side and the clocks at 150 and 100 MHz both ways, eight families in all. Words flow with random stalls, and the far side's reset asserts from 0.1 ns to eight of the slower periods after a word is accepted, in steps of 0.45 ns, for 0.3 or 4 far periods (356 cases a family). Every word carries its number and the complement of it. A case fails if a word is delivered torn, twice or out of order, if a word accepted before the reset is delivered after it, if a word is lost with no reset after its acceptance, or if a word is accepted while the far side is in reset. It also fails if ready or valid on either side is high 10 ps after the reset asserts, if the write side is ready on the second edge of its clock after the reset falls or not ready on the third, if the word offered in the cycle after that is not taken, or if a word accepted after the reset is never delivered | pass, 2,848 of 2,848 cases. From 105 to 2,438 words a family were lost, each to a reset that came after it was accepted |
| quiesce wait that comes round | `cmd-test` | The bench answers `drive_advance_req` as the core does. Six cycles later the drive link drops and moves to the next epoch, it is up again 30 cycles after that, and the bridge reports the epoch it held unless the test holds that report back. A command's children are open in epoch e when the link is lost, and the epoch then moves with the link down and nothing given, eight, seven, sixteen and nine times in all. After eight and sixteen moves exactly one request follows once the link is up and none while it is down, no descriptor leaves before the report of e (a report of e-1 does not end the wait), and `DRIVE_LOSSES` and the loss events count the moves alone. After seven moves no request comes and the report of e ends the wait. After nine moves the request comes and the wait needs the report of e+1, so a report of e does not end it | pass on the RTL of 700ca30, 51 of 51 tests of the bench |

The crossing bench keeps every reset edge at least 3 ps from every clock edge, because the order of two events in one instant of the simulation says nothing about the hardware. It does not cover `pulse_sync` or the link receive rings, and it found no case that breaks Resets and link loss, Ports around a reset.

## Checks seen to fail

Each check was run once against a planted fault in a copy of the RTL or of the bench's own code, outside the tree.

| check | planted fault | result |
|---|---|---|
| CRC and framing of the sniffer | CRC polynomial changed, lane alignment taken from lane 0 only | `bench_unit` fails |
| register and completion checks of the link bench | receiver ignores the CRC (`link_rx_frame`) | `link_corrupt_host_to_core` fails on wrong register data |
| link bench traffic checks | receiver ignores the sequence number | `link_corrupt_drive_to_core` fails |
| crossing reset check | FIFO ready not held low in reset (`async_fifo`) | `link_loss_drive` fails at once |
| lock manager checker | compare-stage bypass from W1 removed (`lock_mgr`) | grants out of order and two holders of a key, in the lock unit's own testbench |
| four-state check | missing reset of a stand-in register | `tb-icarus-selftest` fails |
| one NAK per loss | receiver NAKs every out-of-order frame (`link_rx_frame`) | caught by the bound NAK checker: `model_link_nak_per_frame` fails on a second NAK request at the host and at the drive receiver, and on 2 requests for one lost frame in both directions, and `core_corrupt_host_to_core` fails on four second requests. The wire counts failed too in both runs (2 NAKs for one lost frame, 7 NAKs for 5 corrupted frames), but they depend on how the transmitter folds requests that come close together, and the bound checker does not |
| in-doubt mark of a write never queued | the tree manager no longer counts a write that was never queued as failed (`cmd_tree`) | `core_doubt_unqueued_write` fails: the stripe is not in doubt, the model rejects the read-modify-write children of the next write, P of stripe 60 is wrong. `core_doubt_unqueued_write_raid6` fails the same way on stripe 144, with P and Q wrong |
| coverage figure | a missing coverage file, a run folder without one, a broken record, a file without records, no file at all | `line_coverage.py` fails with the reason each time |
| late host data, slot reused | host-in mover takes a frame without comparing the slot generation (`dp_inbound`) | `core_review_late_data` fails: 0 `WDATA` frames unmatched, the second write's block holds data never written to it, 3 model errors |
| late host data, slot free | host-in mover takes a frame for a slot that is not open (`dp_inbound`) | `model_lock_late_host_data` fails: the failed write never ends, 0 frames unmatched |
| lost host of a queued command | the front end's loss count ignored, so a command queued at the loss is not marked lost (`cmd_front`) | `core_review_host_loss_queued` fails: 7 `WREQ`, 8 `RDATA` and 1 `CPL` frames after the loss, 64 of 67 completions dropped, 2 operations and 12 slots still held |
| lock kept until every child | a failing operation finishes without waiting for its children (`cmd_tree`) | `model_lock_early_release` fails: the write completes ahead of its held DCPL, the next write's descriptor comes first, 2 completions match nothing, the model sees two writers |
| epoch check on receive | receiver ignores the epoch of a frame (`link_rx_frame`) | `model_link_stale_epoch_drive` and `_host` fail: 0 frames dropped for their epoch, and the new epoch's real frame is then taken as a duplicate, so its writes or register read time out |
| in-doubt mark at a failure | every operation removes its mark when it ends (`cmd_tree`) | `model_lock_doubt_host_loss` fails: not in doubt, P and Q wrong after the next write. `model_lock_doubt_cmd_reset` passes with this fault, because a cmd_clk reset settles marks on a path of its own |
| in-doubt marks through a cmd_clk reset | the cmd_clk reset clears the in-doubt table (`cmd_doubt`) | `model_lock_doubt_cmd_reset` fails: not in doubt after the reset, P and Q wrong |
| mgmt_clk first-cycle check | the reads of the sweep no longer fail at the drive, so no error event is made (a fault in the bench's stimulus) | `core_reset_mgmt` fails: no event waited on any try, no transfer in the first cycle, none at a mgmt_clk crossing. A first version of the sweep, run in mid-traffic, also failed when the write side of the dual-clock FIFO was no longer held in reset with its read side (`async_fifo`). The final version passes with that fault, because the write side then finds the FIFO full after the read side's reset and the event waits all the same |
| flash erase order | the update erase starts at the second sector (`flash_ctrl`) | `core_flash_update` fails: erase addresses not from 0x000000 up, region not erased, 0x400000 changed, bytes programmed over old data, verify of the whole image misses |
| flash idle before a command | a command no longer polls the flash first (`flash_ctrl`) | `core_flash_fallback` fails: the flash model sees 0x9F during the erase left running by the mgmt reset |
| update order | the first sector may be programmed once erased (`flash_ctrl`) | `core_flash_update` fails: first-sector program taken (cause 0, expected 3) and programmed before the body verify |
| quad read data | nibbles of a quad read swapped (`flash_spi`) | `core_flash_commands` fails on the quad page read, the quad verify and its CRC |
| flash: write enable | no 0x06 before a page program (`flash_ctrl`) | `core_flash_update` fails: flash model reports page program without write enable |
| flash: page crossing | 257 bytes per page program (`flash_ctrl`) | `core_flash_update` fails: flash model reports a program crossing the page end |
| flash: unknown command | erase opcode 0xDC (`flash_ctrl`) | `core_flash_update` fails: flash model reports unknown command 0xDC |
| flash: protected address | erase starts at 0x800000 (`flash_ctrl`) | `core_flash_update` fails: flash model reports erase of protected sectors |
| flash: mode 0 | SCK idles high (`flash_spi`) | `core_flash_commands` fails: SCK high as chip select fell |
| flash: broken command | 31 bits of opcode and address (`flash_spi`) | `core_flash_update` fails: chip select rose inside the address of 0xD8 |
| flash: clock after the end | 0x06 sent with an address (`flash_ctrl`) | `core_flash_update` fails: clock after the end of 0x06, then erase without write enable |
| latency split | slot waits no longer taken off the latency (a fault in a copy of the bench) | `core_full_stripe` fails: CIDs 11 to 14 over 2 µs, the last 410,203 ns with nothing subtracted |
| flash: quad enable | the model's quad enable bit cleared (a fault in the bench) | `core_flash_commands` fails: quad output read with the quad enable bit clear |
| flash: contention | DQ outputs left on for the dummy clocks of a quad read (`flash_spi`) | `core_flash_commands` fails: DQ 1101 driven by the core and the flash at once |
| flash: chip select high time | gap after a transaction cut from 3 cycles to 1 (`flash_spi`) | not caught, and cannot be: the flash manager adds cycles of its own between transactions, so chip select still stays high for more than 60 ns (120 ns without the fault). Raising the model's limit to 150 ns (a fault in the bench) makes `core_flash_commands` fail on 120 ns |
| reload pulse | 45 cycles instead of 50 (`mgmt_top`) | `core_flash_commands` fails: reload_n low for 900 ns |
| reload refused while busy | busy term dropped from the refusal (`mgmt_top`) | `core_flash_commands` fails: RELOAD taken during a verify |
| log ring | a full log overwrites its newest record (`mgmt_log`) | `core_mgmt_log` fails: 0 of 212 records found at their index after the wrap |
| PERST# of absent members | PERST# released whether present or not (`mgmt_top`) | `core_mgmt_sideband` fails: PERST# 0xff with member 5 absent, `PRESENT` wrong |
| power-on hold | hold ends at half its count (`mgmt_top`) | `core_mgmt_sideband` fails: released 5,100 ns after the board and the mgmt reset |
| drive bridge epoch at power-up and after reset | the bridge model starts in a known epoch 0 again (`model/src/link.cpp`) | `model-test` fails `drive_power_up_takes_first_epoch` and `drive_reset_forgets_children_and_epoch` on a QREP(0) |
| BAD_FRAMES with two events a cycle | one count a cycle, `front_bad \|\| rx_bad` (`cmd_path`, plant `bad_frames_one_a_cycle` of `make cmd-plant`) | the command unit test fails: `BAD_FRAMES` counted 16 of 25 bad frames |
| STALE with two or three events a cycle | one count a cycle for the three sources (`cmd_path`, plant `stale_one_a_cycle`) | the command unit test fails: `STALE` counted 12 of 24 stale events |
| far-side reset of a FIFO | each side's reset synchronizer set by its own reset only (`async_fifo`) | `crossing_reset_tb` fails all 1,424 FIFO cases: words from before the reset delivered after it, words delivered again, words lost with no reset, ready still high after the far reset and words accepted during it |
| far-side reset of a handshake | the same in `cdc_handshake` | `crossing_reset_tb` fails 941 of the 1,424 handshake cases: words from before the reset delivered after it or again, and the source side not ready on the third edge after the reset |
| ready at a far-side reset | write ready no longer held low by its side's reset (`async_fifo`) | `crossing_reset_tb` fails all 1,424 FIFO cases: ready high 10 ps after the far reset, words accepted during it and lost with no reset seen |
| valid at a far-side reset | destination pulse cleared on a clock edge instead of at once (`cdc_handshake`) | `crossing_reset_tb` fails 146 of the 1,424 handshake cases: valid high 10 ps after the reset, and the word behind it delivered after the reset |
| PLL model after a long reference stop | the last reference edge kept through a stop (`EHXPLLL`) | the prims testbench of `phy-test` fails: 0 or 1 edges of tx_pll, buf_clk, cmd_clk and mgmt_clk in the first 1 µs after a 5 µs stop, with `LOCK` already high |
| quiesce wait that comes round, top level | the command path before the mend (4fc11c3), with the bench of this branch | `core_epoch_cable_lap` and `core_epoch_cable_lap_later` fail: no QREP within 100 µs of the links coming back, `STATUS` 0x1107 and 0x1207 for the next 150 µs |
| quiesce wait that comes round, unit bench | plants `lap_no_request`, `lap_no_wait`, `lap_request_counted`, `lap_any_change`, `lap_awaits_old`, `lap_link_down` and `lap_toggle` of `make cmd-plant` (`cmd_path`) | each caught by the check it is aimed at: no request after eight moves, a descriptor before the report, `DRIVE_LOSSES` 9 for 8 moves, a request after seven moves, the wait ended by the report of e after nine moves, a request with the link down, no request after sixteen moves |

Several of these faults were planted together in one copy, each aimed at a different test, and each test failed on the check aimed at its fault. The bridge-model hooks were checked the same way in copies of the model: with the slow child, the late DCPL, the late QREP, the late host data, the frame put back or the hand-over between two holds switched off, or the idle-word default turned back, the hook's own unit test in `model-test` fails.
