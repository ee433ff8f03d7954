# Data path out of context at 133 MHz

`make data-ooc` synthesizes one stripe buffer bank (`dp_bank`) and the port-B bank switch
with one parity lane (`dp_xbar_lane`, the other seven requesters and the eight bank ports
left as ports), and places and routes each with nextpnr-ecp5 0.11.1 out of context for the
LFE5U-85F-8BG554 at 133 MHz, seeds 1 and 2, yosys 0.69 with read_slang. Both designs meet
133 MHz on both seeds.

| design | seed | Fmax after routing | LUT4 / FF / DP16KD / LUT RAM |
|---|---|---|---|
| bank | 1 | 171.35 MHz | 901 / 800 / 8 / 0 |
| bank | 2 | 170.68 MHz | 901 / 800 / 8 / 0 |
| switch and one lane | 1 | 136.78 MHz | 7,798 / 2,515 / 0 / 128 |
| switch and one lane | 2 | 144.22 MHz | 7,798 / 2,515 / 0 / 128 |

The bank's eight DP16KD are all in 2,048 x 9 mode (`DATA_WIDTH_A` and `_B` 9), which the
target asserts after synthesis. Its critical path runs from the syndrome register through
the correction to the uncorrectable flag, 5.86 ns with 3.8 ns of it routing:

```
Info:   clk-to-q  0.40  0.40 Source syn_syndrome_TRELLIS_FF_Q_4.Q
Info: 2.04 ns logic, 3.82 ns routing
Info: Max frequency for clock 'clk': 170.68 MHz (PASS at 133.00 MHz)
```

## The switch, cause and fix

The first switch missed badly. Its queues were shift registers of whole commands and
its arbiter used a carry chain to pick a requester. The path went from a queue head
through the arbiter and the pop into the enables of 6 x 79 queue flip-flops. After the
queues moved to LUT RAM and readers stopped carrying write data, the loop from a bank's
grant out to the requester and back to the arbiter set the limit, with two long routes in
one cycle. We then registered the first two queue entries as bank numbers, let each bank
work out a requester's offer from the grant registers, switched to a matrix arbiter
updated from the registered grant, and left the command data in the queue RAM to be read
one cycle after the grant. The loop is now one hop from bank to bank:

```
Info:   clk-to-q  0.40  0.40 Source u_switch.granted_TRELLIS_FF_Q_35.Q
Info: 2.57 ns logic, 4.74 ns routing
Info: Max frequency for clock 'clk': 136.78 MHz (PASS at 133.00 MHz)
```

| switch with one lane | LUT4 | FF | seed 1 | seed 2 |
|---|---|---|---|---|
| shift-register queues, carry-chain arbiter | 26,330 | 6,075 | 75.91 MHz | 72.99 MHz |
| LUT RAM queues, readers without data | 5,357 | 2,087 | 99.85 MHz | 103.16 MHz |
| two registered entries, grant back to the requester | 7,602 | 3,871 | 111.86 MHz | 112.35 MHz |
| offer worked out at each bank | 7,485 | 3,871 | 126.18 MHz | 125.57 MHz |
| matrix arbiter from the registered grant | 8,270 | 4,031 | 122.82 MHz | 124.08 MHz |
| bank numbers only in registers, command read after the grant | 6,690 | 2,515 | 136.78 MHz | 144.22 MHz |

The whole `data_path` synthesizes to 21,251 LUT4, 447 LUT-RAM cells, 14,188 flip-flops
and 73 DP16KD (64 in the banks, 9 in movers and queues). Synthesized one by one, a bank is
899 LUT4 (700 estimated), the port-B switch 5,820 and the four lanes with their queue
3,627 (8,800 estimated for both), the movers 3,402 in all (6,000 estimated) and the
registers 1,527.

## Not checked

Out of context nextpnr packs the harness into one corner, so the routes here are far
shorter than the die-wide wires the switch will drive in the full design. The registers at
the requester, in the middle and at the bank keep those wires to one hop a cycle, but
only a full placement will show their delay. nextpnr-ecp5 reports no hold analysis, so
hold is not checked. The harness ports are unconstrained, and only two seeds were run.
The full `data_path` was synthesized but not placed.

The bank's mapping depends on `(* no_rw_check *)` on the memory in `ram_tdp`. Without it
yosys keeps the model's read-during-write behaviour between the two ports of one clock,
finds no DP16KD mode that gives it, and builds the bank from 18,432 flip-flops per RAM.
The assertion on eight 2,048 x 9 DP16KD in `data-ooc` catches that, and the planted fault
`ram-rw-check` shows it failing.

# Data path size cut

The first full run filled 94% of the LUTs, so we went through the data path for logic
that could go without changing what the ports and registers show. Four changes came out
of it.

* The 20 error and drop counters in `dp_regs` were 32-bit saturating counters in
  flip-flops with a carry chain each. Each counter now gathers events in a 6-bit pending
  count, and the totals sit in LUT RAM, folded in one counter a cycle (specification,
  section Counters). A new testbench, `tb_regs`, runs a 32-bit and a 10-bit copy against
  counters of its own.
* The GF(2^8) multiply in `gf_scale` picked one of eight products per byte. It is now
  three stages (times g, g^2, g^4), each taken or bypassed by one bit of the power.
* The parity lane kept two 10-bit word counts and compared their difference with 16. One
  5-bit count of the words in flight does the same.
* In `dp_switch` a requester's offer to a bank used a per-bank OR over the other banks'
  grants. A requester offers to one bank a cycle, so any grant at all means its first
  entry was taken, which makes the offer one OR of the requester's grants and a 2:1 choice.

## Size

The data path was synthesized with the hierarchy kept (`read_slang --keep-hierarchy`,
`synth_ecp5 -nowidelut -noflatten`), as the first full run's units were. LUT4 counts
leave out carry cells, each of which takes two LUT sites.

| instance | LUT4 before | LUT4 after | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|---|
| u_regs (dp_regs) | 1,563 | 729 | 587 to 111 | 694 to 302 | 0 to 32 |
| each parity lane | 853 | 639 | 39 to 24 | 347 to 332 | 32 |
| u_switch_b | 4,957 | 4,900 | 64 | 2,168 | 96 |
| u_switch_a | 2,088 | 2,017 | 32 | 1,336 | 48 |
| each bank | 776 | 802 to 812 | 1 to 0 | 800 | 0 |
| whole data_path | 21,660 | 20,103 | 1,040 to 496 | 14,322 to 13,870 | 465 to 497 |

Flattened as in the full flow (`synth_ecp5 -nowidelut`), `data_path` went from 20,973
LUT4 and 1,007 CCU2C to 19,270 LUT4 and 471 CCU2C, so from 22,987 to 20,212 LUT sites
(12% fewer). The counters add 32 DPR16X4 cells for two copies of the 32 x 32 total RAM,
one per read port. Block RAMs stay at 73.

The bank's RTL did not change. Its count moved from 776 to 802 and 812 between runs of the
same flow, because abc maps the same cone differently when the package around it changes,
and we take that as the spread of the numbers here.

## Timing

The first counter design read the LUT RAM and added the pending count in one cycle, on
the fold and on the register read alike. In a small harness with registered inputs and a
register on `rsp` it reached only 114.84 MHz. Reading the next total a cycle early gave
118.04 and 110.98 MHz, and then the read path was the limit (108.15 and 109.84 MHz). The
fold now takes two cycles, and a read registers the total and pending count with the
request and adds them in the answer cycle. A read of the counter in its second fold
cycle takes the total from the fold registers.

```
Info: Max frequency for clock 'clk': 173.94 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk': 172.65 MHz (PASS at 133.00 MHz)
```

The old counters in the same harness reached 177.46 and 165.45 MHz.

The switch and lane harness lost margin on the way. A re-run of the old sources gave
145.29 and 131.20 MHz (the record above has 136.78 and 144.22 from the earlier sources
of the same files), and with the new counters and lane but the old switch it gave 125.20
and 126.20 MHz. The path was the arbitration loop, from a grant register through the
per-bank offer logic to the next grant, untouched by the change but placed differently.
With the simpler offer the loop's critical path has six logic steps, against seven and
eight in the re-run of the old sources.

| design | seed | before | after |
|---|---|---|---|
| bank | 1 | 171.35 MHz | 171.35 MHz |
| bank | 2 | 170.68 MHz | 170.68 MHz |
| switch and one lane | 1 | 145.29 MHz | 139.78 MHz |
| switch and one lane | 2 | 131.20 MHz | 142.05 MHz |
| counters in a harness | 1 | 177.46 MHz | 173.94 MHz |
| counters in a harness | 2 | 165.45 MHz | 172.65 MHz |

The switch and lane harness is now 5,774 LUT4, 88 CCU2C, 2,500 FF and 128 DPR16X4.

## Tests

`make data-lint` is clean and `make data-test` passes all four benches (`regs`: 32,209
answers checked, 7,668 of them saturated at 10 bits, largest count 11,369). `make
data-mutants` catches all 19 planted faults, three of them new for the counters, and the
switch fault was moved onto the new offer line. The core bench's smoke set passed all 21
scenarios on the working tree of the evening, and every data path file still compiles
under `iverilog -g2012`.

## Not checked

The counter harness is not part of `make data-ooc`. Only seeds 1 and 2 were run, hold is
still not analysed, and the data path was not placed in the full design. The crossbars
(the write data into the banks and the read data back to the lanes) are most of what is
left in the switches, about 2,800 LUT4 on port B, and we found no cut there that keeps
four lanes at 64 bits. Error injection costs 133 LUT4 a bank (797 against 664 for the
bank synthesized alone without it), about 1,060 in all, and we kept it on both ports as
the interface specifies.
No register stage was added to the bank-to-lane routes.
