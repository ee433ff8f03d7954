# Lapped quiesce wait and small writes at random stripes

Two faults were filed against the product. In the first, the drive cable stays out
through eight training time-outs, the drive epoch comes round to the one the bridge still
holds, the bridge sees no change and sends no QREP, and the command path waits for good.
The mend (3728a0b) asks for one more drive epoch once the link is up and then awaits the
epoch the link was up in. In the second, 4 KiB RAID 6 writes at random stripes with 16
open run below 45,000 a second.

We wrote the top-level scenarios from the specification (Command path, Drive link loss)
and ran them on the RTL of 700ca30, whose rtl/ is that of 3728a0b, and on 4fc11c3, the
commit before the mend, with the same bench files. The unit tests of the command bench
were run on 700ca30 only, because the command path of 4fc11c3 has no `drive_advance_req`.

| scenario | 4fc11c3 (before the mend) | 700ca30 |
|---|---|---|
| `core_epoch_cable_lap`, seed 1 | fail: no QREP, `STATUS` 0x1107 | pass (84 s), QREP(1), path free in epoch 2 |
| `core_epoch_cable_lap`, seed 2 | not run | pass (88 s) |
| `core_epoch_cable_lap_later`, seed 1 | fail: no QREP, `STATUS` 0x1207 | pass (90 s) |
| `core_epoch_cable_lap_later`, seed 2 | not run | pass (93 s), QREP(2), path free in epoch 3 |
| `make cmd-test` | not run | 51 passed, 0 failed |
| seven `lap_` plants of `make cmd-plant` | | 7 caught |
| `make tb-smoke` | not run | 34 passed, 0 failed |

```
771615.0 ns: drive epoch 1 after 7 moves in 700.500000 us
829975.0 ns: links up after 40.5 us
FAIL 929975.0 ns: timed out after 100000 ns waiting for a QREP after the cable went back
FAIL 1081175.0 ns: STATUS 0x1107 for 150 us after the cable went back, waiting for a quiesce report
```

On 4fc11c3 the commands open at the pull did end with not ready, and only the path stayed
held. The later-epoch case needs the bridge to hold e+1 without having reported e, which
the model can only give by holding its QREP(e) back, here for longer than the run. The
path of 4fc11c3 would end its wait once that report came.

The rate run `core_rate_small_write_random` missed its target on all three seeds, with
the same count of writes in the window on each:

```
4214195.0 ns: 4 KiB RAID 6 writes at random stripes: 44250 writes/s (177 in 4000.0 us from 150.0 us), target 45000; drive payload in 547.5 MB/s and out 541.4 MB/s, 91.2% and 90.2% of the 600 MB/s wire
```

| seed | writes/s | drive payload in | out | wall time |
|---|---|---|---|---|
| 1 | 44,250 | 547.5 MB/s | 541.4 MB/s | 443 s |
| 2 | 44,250 | 548.1 MB/s | 542.6 MB/s | 443 s |
| 3 | 44,250 | 547.1 MB/s | 541.2 MB/s | 443 s |

With 8 writes open the older run gave 44,288 a second, so twice as many open writes do
not move the rate. A 4 KiB write moves 24 data frames of 528 bytes on the wire in each
direction, so 45,000 a second need 95% of the drive wire for data frames alone, before
descriptors, DCPLs, ACKs and credit words. The drive link, not the bridge latency, is the
limit here. The gate-level build was not run for the new smoke scenarios.
