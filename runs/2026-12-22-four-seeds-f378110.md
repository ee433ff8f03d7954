# Four seeds on the netlist of f378110

`make release-pnr` on a clean clone of f378110, the committed flow (`--placer static`,
router1, no `--timing-allow-fail`), seeds 1 to 4 side by side. This netlist carries the
mends of the faults found at the pins (quiesce wait, epochs kept through domain resets,
crossing reset coupling, PLL lock loss, read status, reads cut by a loss, loader flush,
lane errors, register queue, in-doubt marks, counters). Synthesis took 18 minutes.

| step | result |
|---|---|
| placement | 73,271 of 83,640 LUT sites (87.6%), 40,453 FF, 1,119 LUT RAM, 134 DP16KD; the static placer's SA refinement took about 14 minutes a seed |
| router1 | seeds 3 and 4 routed in about 125 and 170 minutes (7,528 s and 10,185 s of routing); seeds 1 and 2 still had 18,246 and 97,591 arcs left after about 240 minutes, when this record was written |

![placement, seed 4](img/2026-12-22-four-seeds-f378110-seed4.png)

## Timing after routing (MHz)

| clock | target | seed 3 | seed 4 |
|---|---|---|---|
| host_rx_clk | 150 | 136.2 | **163.9** |
| host_tx_clk | 150 | 146.8 | **151.1** |
| drive_rx_clk | 150 | 139.2 | **162.7** |
| drive_tx_clk | 150 | 133.5 | 143.4 |
| buf_clk | 100 | **100.6** | **101.4** |
| cmd_clk | 75 | 61.5 | 59.1 |
| mgmt_clk | 50 | **93.7** | **83.6** |

No hold violation was reported on either seed. buf_clk meets 100 MHz on both for the
first time, and seed 4 meets every clock but drive_tx_clk (4.4% short) and cmd_clk
(21% short). Against seed 2 of 508d758 (cmd_clk 51.7, buf_clk 90.7) cmd_clk gained about
8 MHz.

## Not run

Seeds 1 and 2 had not finished routing. The worst paths of seeds 3 and 4 were not yet
read into this record, and the bitstream, `tb-gate` on this netlist, coverage, `tb-full`
and the rate runs were not run on f378110. 
## Routed crossings

`make cdc-routed` on the routed netlist of seed 4: 44 buses, 44 within bounds, 0 failed
(worst handshake word delay 1.429 ns, `u_core.u_mgmt_regs.u_rsp.dst_data`, against a
13.333 ns bound).

The machine of this run was replaced before seeds 1 and 2 finished. The same netlist
and seeds ran again in runs/2026-12-22-signoff-f378110.md, where seeds 3 and 4 gave the
same figures and seed 1 routed.
