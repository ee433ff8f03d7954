# Out-of-context timing of the link unit

We placed and routed one eight-lane `link_top` (the drive link, initiator role) on its own
with `make link-ooc`: yosys `synth_ecp5`, then `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context` with seeds 1 and 2 side by side. The receive and transmit
clocks were constrained at 200 MHz, a third above their 150 MHz, and every other clock a
third above its own rate (core and sink A and source 0 at 100 MHz, sink B and sources 1
and 2 at 133 MHz).

The 200 MHz target is missed. Both link clocks pass 150 MHz on both seeds, with 4 % to
16 % of margin, and every other clock passes its raised constraint.

| clock | constraint (MHz) | seed 1 (MHz) | seed 2 (MHz) |
|---|---|---|---|
| rx_clk | 200 | 158.9 | 155.7 |
| tx_clk | 200 | 173.9 | 169.4 |
| core_clk | 100 | 164.4 | 221.9 |
| sink_a_clk | 100 | 285.5 | 247.2 |
| sink_b_clk | 133 | 263.2 | 308.6 |
| src0_clk | 100 | 220.5 | 257.3 |
| src1_clk | 133 | 227.0 | 255.5 |
| src2_clk | 133 | 255.0 | 236.3 |

```
ERROR: Max frequency for clock     'tx_clk': 173.87 MHz (FAIL at 200.00 MHz)
ERROR: Max frequency for clock     'rx_clk': 158.88 MHz (FAIL at 200.00 MHz)
Info: 	              DP16KD:       5/    208     2%
Info: 	          TRELLIS_FF:    4205/  83640     5%
Info: 	        TRELLIS_COMB:    7373/  83640     8%
```

## Cause and fix

The first run gave 96 MHz on rx_clk and 70 MHz on tx_clk. The transmit path chose a
source, checked its credit and the room in the replay buffer and took its first word in
one cycle, straight from the crossing FIFO's output. The loader now judges every source
head a cycle ahead, with the credit of each class and the room for a data frame or for
the largest other frame worked out a further cycle ahead, and chooses only after four
quiet cycles. On the receive side the training state machine read the lane checkers
combinationally, and the deframer decided whether a header opens a frame to deliver in
the same cycle as it wrote the first word. Both now work one word ahead.

Three further causes were general. The CRC loops folded the data word and the register
together through a chain of XORs, so each word's share is now computed a stage early and
the loop folds in only the register's share, written as flat parity over fixed masks.
The DP16KD has a clock-to-output time of 4.26 ns in this speed grade (yosys does not use
its output register), so every block RAM output now goes straight into a register, and
the 1,024-word RAMs are split by width so that no multiplexer follows them. The flush,
restart and retrain signals fanned out from comparisons, and are now registered pulses.

| step | rx_clk seed 1 (MHz) | tx_clk seed 1 (MHz) |
|---|---|---|
| first run | 96.0 | 69.6 |
| loader judges sources a cycle ahead, lane checker outputs registered | 107.9 | 100.8 |
| deframer decides the header a word ahead, room worked out ahead | 122.5 | 113.8 |
| receiver events applied in two steps, send decisions on registered flags | 132.3 | 123.8 |
| linear CRC split, flush and restart registered | 152.4 | 156.7 |
| block RAM outputs into registers, RAMs split by width | 139.3 | 145.6 |
| outcome judged at the CRC word, registered windows, registered replay buffer writes | 155.9 | 160.9 |
| replay timer on a registered copy of the outstanding flag | 152.4 | 165.5 |
| loader ready no longer depends on the incoming word | 161.2 | 162.5 |
| credit sizes as a function, CRC masks as flat vectors (final) | 158.9 | 173.9 |

The figures move by several MHz between steps because each step is a new placement.

## Critical paths left

```
posedge rx_clk: 6.30 ns, 6 logic levels, u_rx.u_frame.expected_length -> u_rx.u_ring_b.g_ram[0].u_ram.mem.0.0
posedge tx_clk: 5.75 ns, 0 logic levels, u_tx.g_replay[0].u_ram.mem.0.0 -> u_tx.u_send.ram_q
posedge rx_clk: 6.42 ns, 7 logic levels, u_rx.u_train.step -> u_rx.u_train.phase                  (seed 2)
posedge tx_clk: 5.90 ns, 6 logic levels, u_tx.u_send.read_seq -> u_tx.u_send.read_seq            (seed 2)
```

The worst transmit path of seed 1 is the replay buffer's DP16KD output going straight
into a register, 4.26 ns of clock to output and 1.49 ns of routing, so 174 MHz is what
the block RAM allows without its output register. The receive paths are the write into
receive buffer B (the end-of-frame mark from the frame length) and the training state
machine. Earlier runs showed the tap search's run bookkeeping, the replay timer and the
choice of the next credit class within a few tenths of a nanosecond of these. Each of
them is a few logic levels with long routing and could take another register stage. We
stopped here because 150 MHz is met with margin on both seeds and the remaining gap to
200 MHz is spread over many paths.

## Size

Synthesis gives 5,317 LUT4, 533 CCU2C, 780 PFUMX, 86 TRELLIS_DPR16X4, 4,205 flip-flops
and 5 DP16KD, against the plan's estimate of 3,000 LUTs and 4 block RAMs per link. The
fifth block RAM is the second half of receive buffer B, sized for seven data credits.
Synthesized alone, the parts account for most of it as below (the crossings and the
per-domain counters make up the rest). The training logic is the largest part, because
every lane has four offset checkers running in parallel during the tap search.

| part | LUT4 | flip-flops |
|---|---|---|
| lanes and training (`link_rx_train`, eight lanes) | 2,079 | 1,281 |
| deframer (`link_rx_frame`) | 510 | 230 |
| one receive buffer (`link_rx_ring`) | 350 | 329 |
| loader (`link_tx_load`) | 495 | 184 |
| sender (`link_tx_send`) | 755 | 590 |
| core control and registers (`link_core`) | 658 | 388 |

## Not checked

This run times the unit alone, with its ports unplaced and no I/O timing, so the paths
from the PHY gearboxes into the unit are not in it. Only seeds 1 and 2 were run, and the
four-lane configuration was not placed.

# Second pass: size and timing

The whole design did not fit, so we went back to the link unit for its size first and its
timing second. The runs are the same as above: synthesis only of `link_top` with
`synth_ecp5` for eight and four lanes, and `make link-ooc` for eight lanes with seeds 1
and 2 side by side. Because the whole-design flow synthesizes with `-nowidelut`, the size is
also given that way.

The unit is 30 % smaller on eight lanes and 15 % to 25 % smaller on four, with every
function kept. The 200 MHz target is still missed on both link clocks. Both now pass
164 MHz on both seeds, and two of the four worst paths are a block RAM output going
straight into a register.

| configuration | LUT4 | CCU2C | FF | DP16KD | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|
| 8 lanes, before | 5,327 | 530 | 4,205 | 5 | 86 |
| 8 lanes, after | 3,716 | 452 | 3,377 | 5 | 107 |
| 4 lanes, before | 4,259 | 453 | 3,489 | 5 | 86 |
| 4 lanes, after | 3,614 | 420 | 2,949 | 5 | 107 |
| 8 lanes, before, `-nowidelut` | 5,277 | 533 | 4,205 | 5 | 86 |
| 8 lanes, after, `-nowidelut` | 3,664 | 452 | 3,379 | 5 | 107 |
| 4 lanes, before, `-nowidelut` | 4,252 | 453 | 3,489 | 5 | 86 |
| 4 lanes, after, `-nowidelut` | 3,192 | 420 | 2,951 | 5 | 107 |

| clock | before, seed 1 | before, seed 2 | after, seed 1 | after, seed 2 |
|---|---|---|---|---|
| rx_clk (200 MHz) | 158.9 | 155.7 | 167.5 | 164.3 |
| tx_clk (200 MHz) | 173.9 | 169.4 | 178.6 | 182.2 |
| core_clk (100 MHz) | 164.4 | 221.9 | 213.4 | 229.4 |
| sink_a_clk (100 MHz) | 285.5 | 247.2 | 261.1 | 257.3 |
| sink_b_clk (133 MHz) | 263.2 | 308.6 | 260.8 | 299.8 |
| src0_clk (100 MHz) | 220.5 | 257.3 | 228.9 | 240.1 |
| src1_clk (133 MHz) | 227.0 | 255.5 | 257.8 | 253.9 |
| src2_clk (133 MHz) | 255.0 | 236.3 | 294.3 | 245.2 |

We also placed the four-lane unit, with the same commands and `-G LANES=4`, before and
after. `make link-ooc` itself places eight lanes only.

| four lanes | before, seed 1 | before, seed 2 | after, seed 1 | after, seed 2 |
|---|---|---|---|---|
| rx_clk (200 MHz) | 154.5 | 156.4 | 157.3 | 184.8 |
| tx_clk (200 MHz) | 151.5 | 165.4 | 166.3 | 167.9 |

```
ERROR: Max frequency for clock     'tx_clk': 178.57 MHz (FAIL at 200.00 MHz)
ERROR: Max frequency for clock     'rx_clk': 167.50 MHz (FAIL at 200.00 MHz)
Info: 	              DP16KD:       5/    208     2%
Info: 	          TRELLIS_FF:    3377/  83640     4%
Info: 	        TRELLIS_COMB:    5656/  83640     6%
Info: 	        TRELLIS_RAMW:     107/  10455     1%
```

## Where the size went

| part | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|
| lanes and training (`link_rx_train`, eight lanes) | 2,037 | 1,183 | 1,281 | 884 |
| deframer (`link_rx_frame`) | 512 | 539 | 230 | 240 |
| receive buffer B (`link_rx_ring`, 1,024 words) | 355 | 135 | 332 | 244 |
| loader (`link_tx_load`) | 495 | 455 | 184 | 188 |
| sender (`link_tx_send`) | 751 | 792 | 590 | 594 |
| core control and registers (`link_core`) | 658 | 405 | 388 | 114 |

Training kept four offset checkers per lane for the tap search and alignment and a fifth
after the deskew, 40 in all on the drive link. Each lane now has one checker. While
hunting it looks for the marker in all four windows and follows the block in the window
where it found it, and after the alignment it follows the deskewed nibble. The two uses
never overlap, so nothing is lost. The runs of good taps were kept per lane in 30
flip-flops with an adder and a comparator each. They now sit in a LUT RAM of eight entries
and are brought up to date one lane a cycle in the 42 cycles that each tap takes. The
checker's nibble test became a constant table of position and nibble, which yosys maps
into 100 to 230 fewer LUT4s over eight lanes than the case statement it replaced (the
figure moves with the logic around it).

Each receive buffer had a four-word skid buffer between its block RAM and the crossing
FIFO. The reader now fetches only while the FIFO, judged two cycles late, holds at most 10
of its 16 words, so a word out of the RAM always has room and the skid buffer is gone.
The core kept 26 register copies of 16 bits, loaded one by one from the status records.
The receive side now sends whole 32-bit register values, and the core keeps them in two
small LUT RAMs with a written flag per entry.

## Timing

The first run after the size changes gave rx_clk 150.8 MHz. Yosys had turned the frame
class decode behind the receive buffer into a ROM and moved the register in front of it
behind it, which put two LUTs straight after the block RAM output. The class is now
decoded from a register of its own. After that the receive paths were the tap search
bookkeeping (10 logic levels, now three pipeline stages), the training sequencer's tap
counters and timer (the taps now follow the DELAYF controls, and the timer is 6 bits),
and the deframer's writes into the block RAM (now written a cycle late from registers).
On the transmit side the acknowledge's table look-up lost its adder (the receive side
sends `far_ack + 1` along), the frame-ready flag is built in two register stages with
`adjusted` widened to match, and the loader splits its handshake into a take at a frame
boundary and a take inside a frame, with the length check a cycle later.

| step | rx seed 1 | rx seed 2 | tx seed 1 | tx seed 2 |
|---|---|---|---|---|
| before | 158.9 | 155.7 | 173.9 | 169.4 |
| one checker per lane, no skid buffer, core copies in LUT RAM | 150.8 | 149.9 | 175.3 | 157.7 |
| class decode off the block RAM output | 170.7 | 166.9 | 176.4 | 170.2 |
| `far_ack_next`, buffer written from registers, two-stage frame ready | 171.5 | 173.5 | 167.1 | 155.9 |
| tap search runs walked from LUT RAM | 160.1 | 152.6 | 172.6 | 163.7 |
| walk in three stages, loader takes split | 172.0 | 167.8 | 174.1 | 178.0 |
| taps follow the DELAYF controls, 6-bit timer | 168.3 | 166.6 | 180.6 | 182.3 |
| deskew flag registered, FIFO level registered, one-hot source | 167.8 | 170.5 | 169.6 | 173.5 |
| nibble check as a table (final) | 167.5 | 164.3 | 178.6 | 182.2 |

A step that changes no path near the limit can still move a clock by 9 MHz, because each
run is a new placement. Two further changes were tried and taken out again. Comparing each
lane's tap with its target a cycle early, and feeding the hunting checker without a
multiplexer, both made the training logic larger. Letting the checker's position rest at
1 outside a block gained a few MHz on rx_clk in one pair of runs but cost 49 LUT4s with
`-nowidelut` and 194 without.

```
posedge tx_clk: 5.60 ns, 0 logic levels, u_tx.g_replay[0].u_ram.mem.0.0 -> u_tx.u_send.ram_q
posedge rx_clk: 5.97 ns, 7 logic levels, u_rx.u_train.g_lane[5].u_check.offset -> u_rx.u_train.g_lane[5].u_check.position
posedge tx_clk: 5.49 ns, 6 logic levels, u_tx.known -> u_tx.u_send.ready_blocks            (seed 2)
posedge rx_clk: 6.09 ns, 0 logic levels, u_rx.u_ring_a.g_ram[0].u_ram.mem.0.0 -> u_rx.u_ring_a.ram_q   (seed 2)
```

The DP16KD takes 4.07 to 4.10 ns from clock to output without its output register and
0.70 to 0.74 ns with it (cell timing of the Trellis database for speed grade 8). With
1.3 to 2.0 ns of routing to the next register, 200 MHz is out of reach while yosys leaves
the output register unused. As an experiment we set `REGMODE_A` and `REGMODE_B` to
`OUTREG` on every DP16KD of the final netlist and placed it again. That netlist reads a
cycle later than the RTL, so it shows timing only. It gave rx_clk 164.9 and 172.4 MHz and
tx_clk 188.2 and 189.7 MHz, limited by the checker's offset to its position (7 logic
levels) and by the sender's replay flags and the loader's handshake (5 logic levels). A
RAM wrapper with the output register in place of `ram_q` would therefore take the
transmit side to about 190 MHz, and the receive side then needs the checker's nibble
selection moved out of its feedback loop.

## Checks on the final RTL

`make link-lint` is clean for both lane counts and roles. `make link-test` passed its 46
scenario runs and the CRC, loader and primitive-model tests, and `make link-mutants`
caught 16 of 16 planted bugs, two of them moved to the rewritten lines. The top-level
smoke set (`make tb-smoke`) passed all 22 scenarios and the bench's unit test. Icarus
(`iverilog -g2012`) compiles `link_top` for both lane counts in the initiator role.

## Not checked and left open

Only seeds 1 and 2 were run. On four lanes the worst receive path of seed 1 is the
hunting checker itself (11 logic levels from its window register to `in_block`), which
would need the four windows checked side by side and the result chosen by the offset
afterwards. The output-register experiment changes the function and was not simulated. Separately, the
loader still needs four quiet cycles between frames, so back-to-back 130-word data frames
from one source take it 134 cycles a frame against 132 on the wire.
