# Small writes and the drive link loader

We ran `core_rate_small_write_probe` in Verilator on the core bench, seeds 1 to 3, with
the drive bridge model at its 20 µs child latency and 16 one-block RAID 6 writes kept
open, each at a random chunk of a stripe one to three stripes past the one before.
Writes are counted over 4 ms after the first 150 µs. The baseline is the probe commit
38cb198 (RTL of 3728a0b), and the mend is e21def5.

## Cause

Every 4 KiB write reserves 4 of the 32 chunk slots, so 8 run and the rest wait. The
probe saw 8 writes holding slots 97.6% of the time and a setup waiting in every cycle.
With 8 in service at 44,250 a second a write holds its slots for about 181 µs, and most of
that is spent waiting for the drive wire out. From the last read data to the last write
data took 111 µs on average for 24 frames that need 21 µs of wire.

```
drive wire, core to drive: busy 95.76% (payload 91.98%, header, CRC and gap 3.54%, ACK frames 0.24%), idle beyond the gaps 4.24% of 600000 word times
rate probe, drive TX idle by cause: replay 0, frame committed 964, loading 21578, source empty inside a frame 401, hold 0, parked 99, nothing queued 981, no credit 0, no room 0, pick 1243
rate probe, drive TX loader: source empty inside a frame 5276 cycles, frame held for the sender 67 cycles
```

The sender was idle mostly while the loader was still taking the next frame. A cycle
trace shows why. The loader takes a data frame in exactly 132 cycles (130 words and two
cycles to pick), the time the wire needs to send it, so it never gets ahead and each
cycle it loses is an idle word on the wire. A descriptor comes from cmd_clk at one word
every two drive_tx_clk cycles. The loader picked it at its first word and then waited
for each of the others, with the data frame it passed parked, about 20 cycles for 10
words. The "source empty inside a frame" count was almost all of these waits.

## Fix

A frame of source 0 or 1 is now judged only once all of its words are in the source
FIFO, from the FIFO's read-side level registered once. The descriptor is then loaded in
10 consecutive cycles, and its commit comes no later than before, because its last word
arrives at the same time. Source 2 frames are longer than their FIFO and are loaded as
they come. The loader unit test now checks that no frame is offered while the FIFO holds
9 of a descriptor's 10 words. The loader without the rule fails it with 20 early offers.

| seed | writes/s before | after | wire out busy before / after | wire in busy before / after | bridge idle for our credit before / after |
|---|---|---|---|---|---|
| 1 | 44,250 | 45,000 | 95.76% / 97.14% | 95.55% / 96.86% | 0.50% / 0.25% |
| 2 | 44,250 | 45,000 | 95.88% / 97.10% | 95.68% / 96.79% | 0.49% / 0.29% |
| 3 | 44,250 | 44,750 | 95.53% / 96.69% | 95.39% / 96.35% | 0.61% / 0.52% |

A count of 180 writes in the 4 ms window is 45,000 a second, so one write more or less
moves the figure by 250.

```
4 KiB RAID 6 writes with 16 open: 44750 writes/s over 4000 us from 150 us (179 completed in the window, 196 sent in all), seed 3
rate probe, drive TX idle by cause: replay 0, frame committed 783, loading 17303, source empty inside a frame 0, hold 1, parked 123, nothing queued 985, no credit 0, no room 0, pick 526
```

The commands of the probe stay under the 2 µs cap, with less margin. The rest of the
latency after waits was median 1,175 ns and worst 1,664 ns before (seeds 1 and 3), and
median 1,218 to 1,315 ns and worst 1,789 to 1,804 ns after. A descriptor that is not yet
whole when the data frame it would pass has finished loading now waits behind that frame,
which is 0.9 µs on the drive link, where before it parked the data frame at its first
word.

```
latency split: 197 commands, rest median 1315 ns, 90% 1751 ns, 99% 1784 ns, max 1789 ns (CID 40, total 175642 ns)
```

`make tb-smoke` passed on the mend (32 passed, 0 failed, seed 1). Its closest margin is
`core_corrupt_core_to_host`, worst rest 1,719 ns, against 1,610 ns for the same scenario
and seed on the RTL before the mend. `make link-test` and `make cmd-test` (47 and the
queue engine's 22 cases) passed, and so did the lint targets of the link, core and top.

## What is left

The wire out still idles 2.9 to 3.3%, again mostly while a data frame is loading. In a
traced stretch after the mend the data path gave `DWDATA` frames every 213 cycles for
five frames, each frame's words arriving as fast as the loader takes them but the next
frame starting 81 cycles after the last. That points at the drive-out mover's bank reads,
which share port A with the drive-in writes of other writes, but the switch was not
probed. The drive bridge model held 0.25 to 0.52% of the wire in for want of our 7 data
credits. The committed `core_rate_small_write` (8 in flight, 800 writes) was not rerun.
