# Command path size and out-of-context timing on f378110

The command path RTL changed with the mends merged before f378110: the front end's queue of
16 register requests, the `HOST_OUT_DONE` status arm and the rule for reads cut by a drive
link loss in the engine, the in-doubt flag rule, the status counters that add every event
of a cycle, and the quiesce wait in `cmd_path`. The figures of the command tree pipeline
specification still named 02c86bc and the RTL of attempt 3, so we ran `make cmd-size` and
`make cmd-ooc` again on a checkout of 8a680ce. Its rtl/ is that of f378110.
`git log -1 --format=%h -- rtl` names d47773a, the merge that f378110 sits on, and rtl/ is
the same tree (236b735) in d47773a, f378110 and 8a680ce.

The flow is the one of the command tree pipeline record: yosys 0.69 with read_slang,
`synth_ecp5 -nowidelut`, and nextpnr-ecp5 0.11.1 out of context for the LFE5U-85F-8BG554 at
100 MHz on `cmd_lock_ooc`. Seeds 1 and 2 ran side by side as the target does by default,
then seeds 3 and 4 side by side (`CMD_OOC_SEEDS='3 4'`) on the same netlist. Each pair took
about 7 minutes. To compare like with like we ran both targets on the RTL of 02c86bc too,
on all four seeds. It gave its recorded counts and its recorded 62.82 and 67.23 MHz on
seeds 1 and 2 again, so the runs repeat exactly.

## Out of context

| RTL | LUT4 | FF | DP16KD | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| 02c86bc | 26,775 | 16,145 | 48 | 62.82 MHz | 67.23 MHz | 64.67 MHz | 67.76 MHz |
| f378110 | 27,141 | 16,536 | 48 | 68.78 MHz | 68.27 MHz | 66.64 MHz | 62.45 MHz |

No seed meets 100 MHz or the 75 MHz of cmd_clk, so `make cmd-ooc` exits with an error on
every pair. Seeds 1 to 3 gained 1 to 6 MHz, but seed 4 lost 5.3 MHz, so the worst of the
four seeds is about where it was (62.45 against 62.82 MHz). The best figure of any run is
still 70.08 MHz (attempt 3 of the pipeline record). Routing is 75% to 81% of each worst
path.

```
f378110 seed 1
Info:   clk-to-q  0.40  0.40 Source u_cmd.u_tree.u_walk.host_lost_TRELLIS_FF_Q_41.Q
Info:      setup  0.00  14.54 Source u_cmd.u_tree.u_walk.u_ops.u_back.stored_TRELLIS_FF_Q_6.DI
Info: 3.53 ns logic, 11.01 ns routing
f378110 seed 2
Info:   clk-to-q  0.40  0.40 Source u_cmd.g_queue[0].u_queue.flush_table_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  14.65 Source u_cmd.g_queue[4].u_queue.u_norm.head_data_TRELLIS_FF_Q_8.CE
Info: 3.10 ns logic, 11.55 ns routing
f378110 seed 3
Info:   clk-to-q  0.40  0.40 Source u_cmd.g_queue[6].u_queue.table_valid_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  15.01 Source u_cmd.g_queue[4].u_queue.u_norm.head_data_TRELLIS_FF_Q_9.CE
Info: 2.91 ns logic, 12.09 ns routing
f378110 seed 4
Info:   clk-to-q  0.40  0.40 Source u_cmd.u_front.word_index_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  16.01 Source u_cmd.counter_TRELLIS_FF_Q_106.DI
Info: 4.04 ns logic, 11.97 ns routing
```

Seeds 2 and 3 end in the loop named at 02c86bc. After a drive link loss the queue engines
offer their failed children to the completion merge, which picks the lowest-numbered
member, and its ready pops the chosen engine's descriptor FIFO in the same cycle. The path
now ends in the FIFO's head load rather than in the flush snapshot. Seed 1 ends in walk
stage C. The parent's host-lost flag, read through a 64-way select, decides whether an
operation is made, and the pop of the operation number runs into the entry count of the
free list's FIFO of returned numbers.

Seed 4 is new with f378110. It runs from the front end's word counter through the frame
type decode and the input stall into `host_cmd_in_ready`, then through a bad frame's error
event and the error log's drop check into bit 31 of the `ERR_DROPPED` counter (word 16 of
the status block). The counters now add each cycle's event count, so the event flag is an
addend of the 32-bit carry chain instead of the counter's enable. Two hops of the path
span about 60 columns each (2.91 ns and 3.16 ns of routing). On 02c86bc seeds 3 and 4 ended in the
completion match between two queue engines and in the drive TX's choice.

```
02c86bc seed 3
Info:   clk-to-q  0.40  0.40 Source u_cmd.g_queue[0].u_queue.match_q_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  15.46 Source u_cmd.g_queue[6].u_queue.match_q_TRELLIS_FF_Q_4.DI
Info: 2.91 ns logic, 12.55 ns routing
02c86bc seed 4
Info:   clk-to-q  0.40  0.40 Source err_valid_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:      setup  0.00  14.76 Source u_cmd.u_tx.choice_entry_TRELLIS_FF_Q.DI
Info: 2.91 ns logic, 11.84 ns routing
```

## Size per stage

`make cmd-size`, each unit synthesized alone. The LUT4 counts of attempt 3 are those that
the specification gave until now.

| stage | LUT4, attempt 3 | LUT4, 02c86bc | LUT4, f378110 | FF, 02c86bc | FF, f378110 | LUT RAM, 02c86bc | LUT RAM, f378110 | DP16KD |
|---|---|---|---|---|---|---|---|---|
| front end and register bus | 3,474 | 3,278 | 3,484 | 2,279 | 2,554 | 24 | 42 | 0 |
| walk stage | 3,316 | 3,324 | 3,315 | 1,277 | 1,277 | 25 | 25 | 3 |
| operation engine, with the in-doubt table | 6,916 | 6,526 | 6,650 | 4,278 | 4,396 | 44 | 44 | 25 |
| in-doubt table alone | 1,803 | 1,803 | 1,921 | 1,242 | 1,298 | 0 | 0 | 0 |
| queue engine, each | 975 | 975 | 1,021 | 404 | 404 | 0 | 0 | 2 |
| drive TX | 2,477 | 2,477 | 2,480 | 786 | 786 | 16 | 16 | 4 |

From 02c86bc to f378110 the front end gained 206 LUT4s, 275 flip-flops and 18 LUT RAM
cells for its queue of 16 register answers (72 bits each) and the intake and service
registers around it. The in-doubt table gained 118 LUT4s and 64 carry cells for its 7-bit
counts of unmarked writes, one for each virtual drive. The engine without the in-doubt
table grew by only 6 LUT4s with the status arm, the read epochs, the drive loss rule and
the flag for a write left unmarked. Each
queue engine gained 46 LUT4s through the command FIFO, which now takes a push in the first
cycle after reset. The tree manager (walk stage and engine) is 9,965 LUT4s and 28 block
RAMs against 5,500 and 12 in the plan.

## Logic depth table

We read the RTL for the two changes that could touch a row. The `HOST_OUT_DONE` arm sits in
the assemble stage's event decode and compares the event status with `OK` and
`ECC_ERROR` into the failure flag and its cause, as the `DRIVE_IN_DONE` arm does, so the
assemble row stays at 6 levels. The register queue has no row. Its count of waiting
requests is a 5-bit add and subtract compared with 16 into a register, and the input stall
reads that register, so the front end rows do not change either. The drive loss rule adds
eight 3-bit epoch compares to the progress choice, beside the first-one of 64 that sets the
choose row. No row of the table was changed.

## Not run

The unit test, the planted faults and the smoke set were not run for this record, which
changes no RTL or test. Out of context the ports carry no timing and nextpnr reported no
hold figure, so hold and the paths into the command path from other units are left to the
full-chip runs. The whole design was not synthesized again, so its size after synthesis
still dates from e9ae746.
