# Timing repairs after the sign-off of 8e13fc3

The sign-off of 8e13fc3 was slower than that of f378110 on cmd_clk and buf_clk, and
missed both host link clocks on the committed seed. The long single-cycle paths, three
quarters routing, took the loss when the netlist moved. We shortened them where each run
showed them, keeping the lapped quiesce wait, the loader's whole-descriptor rule and the
drive-out mover's four buffers.

## Changes

Command path (cmd_clk):

- The path sees both links a cycle late. Each epoch comes from its registered copy and
  each loss from a register of every stage's own (front end, walk, engine, each queue
  engine, drive TX), so a link's epoch register no longer reaches the walk stage, the
  engine or the queue flush in one cycle. For the path the link moved a cycle later.
- Walk stage: the stall on a full completion queue leaves the loss out, the freed
  parent's number follows the phase alone, and the walking and busy flags of the pass are
  taken a cycle early. The parent's host-lost flag no longer goes through a 64-way select.
- Engine: assemble takes the host-lost flag from a register kept since the read stage.
- Queue engines report failures through a two-entry queue whose room is a register, so
  the completion merge's ready stops there. One-hot match, free and flush slots feed the
  table's next state.
- Drive TX: the member is picked from registered round-robin masks in one cycle and its
  head copied in the next.
- Front end input stall, status counter events and error log events come from registers.

Data path (buf_clk): registered valids before the event merge's pick, a registered
switch load pointer, the parity lane's stored flag and in-flight steps, a registered copy
of the drive-out sender's next buffer with an early cancel compare, the inbound table
read address, and the SECDED flags as one syndrome lookup.

Link transmitter: the loader takes by a registered moving source, the pass choice is
made a cycle ahead, the source resets are copied beside the loader and the credit
difference is registered.

## Out of context

| unit | RTL | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| command path with lock manager, cmd_clk (goal 100) | ee94222 | 66.26 | 67.82 | 65.65 | 64.98 |
| | cmdtime (command RTL of f6b7cff) | 75.28 | 74.67 | 74.26 | 75.89 |
| data path, buf_clk (goal 133) | ee94222 | 107.7 | 114.6 | | |
| | data RTL of f6b7cff | 105.7 | 119.5 | | |
| link, tx (goal 200) | ee94222 | 177.9 | 176.7 | | |
| | link RTL of f6b7cff | 189.9 | 194.0 | | |

The command path's worst paths now all lie in the engine's assemble stage and the walk
word RAM into its LBA register, 13.2 to 13.5 ns. The data path's seed 1 ends in a bank's
SECDED syndrome, seed 2 in a bank's correction register.

## Place and route of f6b7cff

Synthesis: 56,961 LUT4, 3,352 CCU2C, 1,129 TRELLIS_DPR16X4, 41,401 TRELLIS_FF, 134
DP16KD; 73,433 of 83,640 LUT sites (87.8%). All four seeds routed with the committed flow
(`make release-pnr`), no hold violation on any, in about two and a half hours side by
side with the full top-level set.

| clock | target | seed 1 (committed) before / after | seed 2 | seed 3 | seed 4 | f378110 seeds 1, 3, 4 |
|---|---|---|---|---|---|---|
| host_rx_clk | 150 | 148.2 / **155.3** | 150.4 / **151.5** | 149.6 / **157.2** | 151.8 / **164.0** | 156.6, 136.2, 163.9 |
| host_tx_clk | 150 | 147.4 / **164.0** | 136.7 / **155.8** | 139.5 / **150.6** | 145.6 / **154.6** | 152.8, 146.8, 151.1 |
| drive_rx_clk | 150 | 147.5 / 140.2 | 159.5 / **156.4** | 142.7 / **154.8** | 161.1 / 146.8 | 134.8, 139.2, 162.7 |
| drive_tx_clk | 150 | 145.0 / **154.6** | 141.9 / **152.7** | 141.9 / **161.1** | 126.9 / **164.1** | 138.9, 133.5, 143.4 |
| buf_clk | 100 | 99.7 / 92.9 | 96.3 / 90.6 | 89.3 / **100.6** | 87.9 / 96.5 | 99.9, 100.6, 101.4 |
| cmd_clk | 75 | 47.0 / 63.5 | 59.5 / **75.1** | 63.0 / 65.0 | 50.2 / 66.4 | 64.2, 61.5, 59.1 |
| mgmt_clk | 50 | 89.0 / **88.0** | 76.2 / **90.3** | 92.1 / **86.8** | 89.2 / **85.5** | 85.3 met |

Both transmit clocks are met on every seed and seed 2 meets every clock but buf_clk. The
targets of the repair are not all reached. On the committed seed cmd_clk is 63.5 against
64.2 on f378110 and buf_clk 92.9 against 99.9, and seed 4 misses buf_clk (96.5), which
f378110 met. On seeds 1 and 4 buf_clk ends in a bank, from `raw_q` through the new SECDED
syndrome lookup into the port's result register (22 cells, 8.6 ns of 10.8 routing), and
cmd_clk in the drive TX's cancel answer, from `cancel_q_child` through the given flags
into the engine's masks (15.8 ns, 13.6 ns routing). The SECDED change gave 105.7 against
114.7 MHz out of context on seed 1 before it too, so it is the first to undo, and the
cancel answer wants a register before the engine.

![placement, seed 1](img/2026-12-23-timing-repairs-seed1.png)

## Tests on f6b7cff (and 69dfaa2, which adds planted faults only)

| run | result |
|---|---|
| `make test` (lint, unit tests, smoke) | pass, smoke 34 of 34 |
| `make tb-full TB_JOBS=4` | 79 passed, 0 failed, including the four rate runs |
| command planted faults, changed areas | 27 rows run: 24 caught, then the two queue pending-pop rows caught again after the bench's loss moved to the take's cycle; 7 new rows 7 of 7 |
| `make data-mutants` | 37 caught, 0 missed |
| `make link-mutants` | 23 of 24; `sink_reset_not_dropped` survives (receive ring, unchanged RTL, caught on ee94222) |

`make cdc-routed` on the four routed netlists: 44 of 44 buses within bounds on each seed.

Not run on f6b7cff: the whole command planted-fault table, coverage, the gate-level and
Icarus runs, the bitstreams and the protocol models.
