# First routed run of the whole design

The design now places and routes on the LFE5U-85F-8BG554. We synthesized hba_top with
yosys 0.69 `synth_ecp5 -nowidelut` (stack limit raised, see below) and ran nextpnr-ecp5
0.11.1 with the committed constraints, seed 1, `--placer static` and the default router1.
As for the first run, nextpnr was given `--timing-allow-fail`, so the run routes but meets
only mgmt_clk.

The netlist came from the working tree between commits f32cd71 and de02f38: the link unit
as committed in f32cd71, the data path before its counter and switch cut (2f343c6), and the
command path at its last timing step, before the three fixes that de02f38 adds to the tree
manager and front end. Those fixes touch a few control bits only.

| step | time | result |
|---|---|---|
| synthesis | about 13 min | 54,024 LUT4, 3,201 CCU2C, 704 TRELLIS_DPR16X4, 35,868 FF, 123 DP16KD |
| placement (static, then annealing) | about 14 min | legal |
| router1 | 87.5 min | 285,705 arcs, all routed |
| whole run | 102 min | routed, timing failed on six clocks |

```
Info: 	          TRELLIS_FF:   35868/  83640    42%
Info: 	        TRELLIS_COMB:   67088/  83640    80%
Info: 	              DP16KD:     123/    208    59%
Info: 	        TRELLIS_RAMW:     704/  10455     6%
Info: Router1 time 5249.71s
```

## What changed since the first run

The first run filled 94% of the LUT sites and neither router finished. The cuts in the
command path and the links brought this netlist to 80%, and a third in the data path
landed after it. Each kept its unit's function whole and passed its unit's tests.

| unit | LUT4 before | LUT4 after | plan LUTs |
|---|---|---|---|
| command path (front end, tree manager, 8 queue engines, drive TX) | 26,331 | 21,336 | 21,200 |
| drive link (8 lanes) | 5,277 | 3,664 | 3,000 |
| host link (4 lanes) | 4,252 | 3,192 | 3,000 |
| data path (in this netlist, before its cut) | 20,973 | 20,973 | 20,400 |
| data path (after its cut, not in this netlist) | | 19,270 | 20,400 |
| lock manager | 3,217 | 3,217 | 5,000 |
| management | 1,284 | 1,284 | 2,500 |

The units were synthesized alone with `-nowidelut`, and CCU2C carry cells (two LUT sites
each) and LUT RAM are left out of these counts, so the sum differs a little from the
whole-design figure. The command tree keeps its position masks in block RAM, the links
train with one checker per lane, and the records are in the command path and link
out-of-context run records.

Before this run we also compared router2 on the same placement and the HeAP placer with a
maximum density of 0.75. Both stalled between 13,000 and 16,000 overused wires after ten
iterations, while router1 kept reducing its unrouted arcs and finished. router2's
congestion map put the worst wires in a band across the middle of the die near a block
RAM row, and the nets with most overuse belonged to the command tree, the buffer banks
and the port-B switch.

## Timing after routing

| clock | target (MHz) | after placement (MHz) | after routing (MHz) |
|---|---|---|---|
| host_rx_clk | 150 | 69.0 | 97.7 |
| host_tx_clk | 150 | 91.7 | 111.9 |
| drive_rx_clk | 150 | 112.9 | 123.0 |
| drive_tx_clk | 150 | 107.1 | 116.9 |
| buf_clk | 100 | 39.3 | 53.0 |
| cmd_clk | 75 | 37.2 | 49.6 |
| mgmt_clk | 50 | 82.2 | 89.5 |

nextpnr reported no hold violation. It gives no hold slack, so the smallest data arrival
times (0.41 ns to 0.64 ns) are all that can be quoted.

The worst path of each failing clock:

```
host_tx_clk   8.93 ns,  7.10 routing,  8 levels  host_tx_rst -> u_host_link.u_tx.u_load.word_index
host_rx_clk  10.24 ns,  8.76 routing,  6 levels  host_rx_rst -> u_host_link.u_rx.u_train.phase
drive_tx_clk  8.55 ns,  6.43 routing,  8 levels  drive_tx_rst -> u_drive_link.u_tx.u_load.last_word
drive_rx_clk  8.13 ns,  5.47 routing, 11 levels  u_train.g_lane[6].u_check.offset -> position
buf_clk      18.88 ns, 14.73 routing, 26 levels  u_data.u_drive_out.head -> u_data.u_parity.u_queue.stored
cmd_clk      20.17 ns, 16.59 routing, 22 levels  cmd_rst -> u_cmd.g_queue[7].u_queue.u_norm.stored
```

## Edge clocks

The edge-clock assignment is unchanged from the first run and as the clock-structure run
found. Both receivers use ECLK1 and CLKDIVF 1 of their own bank. tx_pll feeds ECLK0 of
bank 3 directly and ECLK0 of bank 6 through ECLKBRIDGECS0, each side dividing in its own
CLKDIVF 0. No edge clock uses fabric routing and `--allow-fabric-eclk` was not given.

![placement density](img/2026-12-21-first-routed-placement.png)

## Cause and next fix

Four of the six failing clocks start their worst path at a domain reset. The project
holds every port's ready low in reset, so each domain's reset feeds combinational logic
across its whole unit from a single flip-flop, and on a die this full that net is routed
across it. The next step is a reset fan-out tree: copies of the last stage of each
reset synchronizer, all asserted at once and released in the same cycle, each feeding one
unit.

The buf_clk path runs from the drive-out mover's queue head through 26 levels into the
parity queue, which means a job decision crosses from one mover into the parity lanes in
one cycle. It needs a register between them. The cmd_clk path goes from the reset through
the drive TX take into a queue engine's FIFO, the same path that limits the command path
out of context at 54 to 56 MHz. The drive_rx path is the lane checker's hunt, which the
link record names as the next receive path.

## Second run, on the netlist of fe69456

We then ran `make pnr SEED=1 NEXTPNR_EXTRA=--timing-allow-fail` on a clean clone of
fe69456, which adds the data path's cut and the command path's last fixes. This netlist
fills only 77% of the LUT sites (64,452), yet its placement routed far worse. router1 still
had 136,790 of about 280,000 arcs unrouted after 47 minutes, with each batch of 1,000
iterations taking two minutes and the count no longer falling, and the run was left
unfinished when the work stopped.

| netlist | LUT sites | placement estimate, cmd_clk / buf_clk (MHz) | arcs left after 47 min of router1 |
|---|---|---|---|
| working tree (this record) | 80% | 37.2 / 39.3 | 54,628, routed after 87 min |
| fe69456 | 77% | 29.3 / 52.2 | 136,790, not routed |

So routability at this fill is marginal and depends on the placement, not only on the
count of LUTs. The routed congestion sat in the command tree, the banks and the port-B
switch, and the next runs should try more than one seed side by side before any figure is
trusted.

## Not checked

Only seed 1 was run, and only with `--timing-allow-fail`. The routed crossing bounds of
the clock-crossing check were not run on this netlist, because its RTL is not a commit.
yosys overflowed its 8 MB stack in `opt_clean` on the flattened design, on this tree and
on the last landed commit, so the flow now raises the stack limit before synthesis.
