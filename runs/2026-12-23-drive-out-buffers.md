# Drive-out frame buffers and the small-write rate

We ran `core_rate_small_write_probe` in Verilator on the core bench, seeds 1 to 3, with a
new probe (`tb/sv/tb_drive_out_probe.sv`) bound into the data path. It counts, in
buf_clk over the same 4 ms window, what the drive-out mover's sender waits for between
frames, how long each frame takes to fill, and which port A requester won each grant
that the drive-out filler lost. The baseline is the RTL of 70b766f with the probe of
8c7dccd, and the mend is 7453e94.

## Cause

The drive-out mover read each frame into one half of a two-frame buffer while the other
half went out. A frame takes 65 beats of the 16-beat crossing to the drive stream, which
drains at the wire's rate, so the sender needs a new frame every 88 buf_clk cycles
(132 drive_tx_clk cycles). A fill with no lost grants took 79 cycles, 64 reads and the
14-cycle round trip through switch A and the bank. The filler can start only when the
sender has let go of the half, so it had 9 cycles in hand. The drive-in mover writes the
old data, P and Q of other writes into the same banks through the same port A at 70% of
the cycles while the wire in is busy. When both stream to one bank the matrix arbiter
gives each every other grant, so that frame takes up to 143 cycles to fill and the wire
goes idle for up to about 80 words. This is the 213-cycle frame spacing seen in the
earlier trace.

```
drive out probe: 400000 buf_clk cycles, 545 jobs, 4309 frames filled, average fill 82.3 cycles (worst 143), 11248 credit stalls
drive out probe, sender waits for its frame: still filling (issuing 4131, credit stall 3906, read tail 6695, other 0), half empty (no job 363, job staged 2, filler waiting 0, other 0)
drive out probe, sender waits by frame: 289 frames late, put down to a late job 443, grants lost to drive in 13263, the fill itself 1391
drive out probe, switch A while filling: 290161 cycles offered, lost to host in 0, drive in 14346, host out 0, no entry offered 60329
```

On seed 1 the sender waited 15,097 cycles on 289 late frames. We put each wait first on
a job that had not yet come (443 cycles, 3%), then on grants lost to the drive-in mover
during that frame's fill (13,263 cycles, 88%), and the rest on the fill's own length
(1,391 cycles, 9%). Host in never took a grant that drive out wanted, and host out
carries no traffic in this load. The "no entry offered" count is the switch's
round trip at the start and end of every fill (14 cycles times 4,309 frames). On the
wire, 14,561 of the 16,983 idle words were counted as "loading", the link loader waiting
for the data frame. The crossing and the loader hide part of each wait, so we share the
loading words out in the same proportions, which puts about 75% of the wire's idle on
lost port A grants, 8% on the fill's own length and 2.5% on late jobs. The rest
is ACK and descriptor picks (633), nothing queued (924), a committed frame (765) and
parked frames (99).

## Fix

The drive-out mover now has four frame buffers in the same block RAM pair (256 words
instead of 128), so its filler can run up to three frames ahead of the sender and
catches up on the frames that do not meet drive-in writes. Host out keeps two, because
a parameter of the outbound mover sets the count.

| seed | writes/s before | after | wire out busy before / after | wire in busy before / after | loading idle words before / after |
|---|---|---|---|---|---|
| 1 | 45,000 | 45,750 | 97.14% / 99.02% | 96.86% / 98.75% | 14,561 / 3,918 |
| 2 | 44,750 | 45,750 | 97.07% / 99.11% | 96.77% / 98.86% | 15,012 / 3,347 |
| 3 | 44,750 | 45,750 | 96.69% / 99.10% | 96.35% / 98.86% | 17,303 / 3,406 |

Seed 2 gave 44,750 on 70b766f, where the earlier record has 45,000 on e21def5. After the
mend, seed 1 still waits 4,308 cycles on 102 late frames, 3,350 of them on lost grants,
and the drive bridge model leaves 0.29 to 0.38% of the wire in idle for want of our
data credits.

```
4 KiB RAID 6 writes with 16 open: 45750 writes/s over 4000 us from 150 us (183 completed in the window, 200 sent in all), seed 1
drive wire, core to drive: busy 99.02% (payload 95.21%, header, CRC and gap 3.67%, ACK frames 0.14%), idle beyond the gaps 0.98% of 600000 word times
```

The worst latency rest under this load is 1,808, 1,800 and 1,812 ns on seeds 1 to 3
after the mend, against 1,789, 1,806 and 1,803 ns before, so it stays under the 2 µs cap.

## Cost

Out of context (yosys `synth_ecp5 -nowidelut`, outbound mover alone with the drive
parameters), the mover grows from 368 to 590 LUT4 and from 325 to 459 flip-flops, and
keeps its 2 DP16KD. Its longest LUT chain stays at 7 levels, counting a carry chain as
one, but 29 LUTs sit at that depth against 14 before, because the sender's job fields,
frame and state now come through a four-way multiplexer (two LUT levels instead of one).
No place and route was run on the mend, so its buf_clk figure is not known.

## Tests

`make tb-smoke` passed on the mend (32 passed, 0 failed, seed 1), with the closest margin
again in `core_corrupt_core_to_host` at 1,719 ns. `make data-test` passed (secded, regs,
lane and data_path), and so did `make data-lint`. The drive-out probe only reports, so it
has no failing case of its own. Its counts agree with the frames it sees, for example
275,818 drive-out reads taken against 4,309 frames of 64 words on seed 1.

## Not run

Place and route and the data path's out-of-context run were not run on 7453e94, so its
buf_clk and drive_tx_clk figures are not known. The planted-fault set of the data path,
the committed `core_rate_small_write`, the full scenario set, the gate-level run and
coverage were not rerun either. The mutant `cpl-overtakes` still applies to the outbound
mover, and its `!fill_half` now truncates the four-buffer index of drive out.
