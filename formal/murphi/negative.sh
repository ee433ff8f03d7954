#!/bin/sh
# Runs each model with one rule removed and expects the named failure.
set -u
source_dir=$1
work_dir=$2
time_limit=$3
mkdir -p "$work_dir"
failures=0

check() {
    name=$1
    model=$2
    edit=$3
    expected=$4
    sed -e "$edit" "$source_dir/$model.m" > "$work_dir/$name.m"
    if cmp -s "$source_dir/$model.m" "$work_dir/$name.m"; then
        echo "$name: edit did not change the model"
        failures=$((failures + 1))
        return
    fi
    if ! rumur -q --threads 2 --deadlock-detection stuck "$work_dir/$name.m" \
            --output "$work_dir/$name.c" \
        || ! gcc -std=gnu11 -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread; then
        echo "$name: did not build"
        failures=$((failures + 1))
        return
    fi
    timeout "$time_limit" "$work_dir/$name" > "$work_dir/$name.log" 2>&1
    status=$?
    if [ $status -eq 1 ] && grep -q -E "$expected" "$work_dir/$name.log"; then
        echo "$name: fails as expected ($(grep -o -E "$expected" "$work_dir/$name.log" | head -1))"
    else
        echo "$name: expected a failure matching '$expected', exit $status"
        failures=$((failures + 1))
    fi
}

check link_replay_stale_epoch link_replay 's/^  Broken: 0;/  Broken: 1;/' \
    'frame of an old epoch delivered'
check link_replay_nak_every_frame link_replay 's/^  Broken: 0;/  Broken: 2;/' \
    'every replay answers a fault|one fault costs at most one replay'
check link_replay_window_over_half link_replay \
    's/^  Window: 3;/  Window: 4;/; /window below half the sequence space/d' \
    'every replay answers a fault|one fault costs at most one replay'
check lock_completion_no_quiesce lock_completion 's/^  Broken: 0;/  Broken: 1;/' \
    'descriptor for a busy tag|write landed after a newer write'
check lock_completion_early_slot_free lock_completion 's/^  Broken: 0;/  Broken: 2;/' \
    'host data for a slot that expects none|another operation.s host data'
check lock_completion_doubt_at_loss lock_completion 's/^  Broken: 0;/  Broken: 3;/' \
    'parity matches data at rest|parity computed from a mix'
check lock_completion_doubt_reset lock_completion 's/^  Broken: 0;/  Broken: 4;/' \
    'parity matches data at rest|parity computed from a mix'
check lock_completion_early_release lock_completion 's/^  Broken: 0;/  Broken: 5;/' \
    'completion that the child does not expect|parent completed before a child'

check cmd_pass_no_revalidation cmd_pass 's/^  Broken: 0;/  Broken: 1;/' \
    'pass acts on a message of (a freed child|an earlier incarnation)'
check cmd_pass_no_mask_bit cmd_pass 's/^  Broken: 0;/  Broken: 2;/' \
    'pass acts on a message of (a freed child|an earlier incarnation)'
check cmd_pass_early_grant cmd_pass 's/^  Broken: 0;/  Broken: 3;/' \
    'grant before the operation start entry is written'
check cmd_pass_early_done cmd_pass 's/^  Broken: 0;/  Broken: 4;/' \
    'read of undefined value|first setup of a live operation|child freed'
check cmd_pass_no_generation cmd_pass 's/^  Broken: 0;/  Broken: 5;/' \
    'pass acts on a message of an earlier incarnation'
check cmd_pass_mask_kept cmd_pass 's/^  Broken: 0;/  Broken: 6;/' \
    'pass acts on a message of a freed child'
check cmd_pass_answer_next_pass cmd_pass \
    's/^  OpCount: 1;/  OpCount: 2;/; s/^  PositionCount: 2;/  PositionCount: 1;/; s/^  StripeCount: 1;/  StripeCount: 2;/; s/^  Broken: 0;/  Broken: 7;/' \
    'cancel answer read for another child'

check cmd_pass_no_cut_check cmd_pass 's/^  Broken: 0;/  Broken: 8;/' \
    'liveness property "every command finishes" violated'
check cmd_pass_no_rearm cmd_pass 's/^  Broken: 0;/  Broken: 9;/' \
    'liveness property "every command finishes" violated'

echo "model-negative: $failures unexpected results"
[ $failures -eq 0 ]
