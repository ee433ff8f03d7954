#!/usr/bin/env bash
# Builds a copy of the link with each planted bug of mutants.txt and checks that its test
# fails with the named check. Usage: run_mutants.sh OUTPUT_DIR [NAME...]
set -euo pipefail
one=0
if [ "${1:-}" = "--one" ]; then one=1; shift; fi
out=${1:?output directory}
shift
mkdir -p "$out"
rows=$(grep -v '^#' tests/link/mutants.txt | grep -v '^\s*$')
if [ "$one" = 0 ] && [ $# -gt 0 ]; then
  rows=$(echo "$rows" | grep -E "^($(IFS='|'; echo "$*")) \|")
fi

rtl="rtl/common/hba_pkg.sv rtl/link/link_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
  rtl/common/async_fifo.sv rtl/common/cdc_handshake.sv rtl/common/ram_sdp_outreg.sv rtl/link/link_crc32.sv
  rtl/link/link_block_check.sv rtl/link/link_rx_train.sv rtl/link/link_rx_frame.sv
  rtl/link/link_rx_ring.sv rtl/link/link_rx.sv rtl/link/link_tx_load.sv rtl/link/link_tx_send.sv
  rtl/link/link_tx.sv rtl/link/link_core.sv rtl/link/link_top.sv"
tb="tests/link/link_tb_pkg.sv tests/link/link_tb_channel.sv tests/link/link_tb_source.sv
  tests/link/link_tb_sink.sv tests/link/link_tb.sv"
phy="$(ls sim/prims/*.sv | sort | tr '\n' ' ') rtl/phy/phy_clock_sync.sv
  rtl/phy/phy_rx.sv rtl/phy/phy_tx.sv tests/phy/wire_delay.sv"

run_one() {
  local row=$1
  local name test check dir
  name=$(echo "$row" | awk -F' \\| ' '{print $1}')
  test=$(echo "$row" | awk -F' \\| ' '{print $2}')
  check=$(echo "$row" | awk -F' \\| ' '{print $3}')
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/src"

  # copy the sources and plant the bug; every text must be found exactly once
  for file in $rtl; do mkdir -p "$dir/src/$(dirname "$file")"; cp "$file" "$dir/src/$file"; done
  if ! python3 tests/link/plant_mutant.py "$dir/src" "$row"; then
    echo "MUTANT $name: does not apply"
    return 1
  fi

  local sources=""
  for file in $rtl; do sources="$sources $dir/src/$file"; done
  local build_log=$dir/build.log run_log=$dir/run.log
  local lanes scenario
  case "$test" in
    crc)
      verilator --binary --timing -Wno-fatal --top-module crc32_tb -Mdir "$dir/obj" -o run \
        "$dir/src/rtl/link/link_crc32.sv" tests/link/crc32_tb.sv > "$build_log" 2>&1 || { echo "MUTANT $name: does not build"; return 1; }
      "$dir/obj/run" +vectors=tests/cases/link/crc32_vectors.txt > "$run_log" 2>&1 && status=0 || status=$?
      ;;
    load)
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module load_tb -Mdir "$dir/obj" -o run \
        rtl/common/hba_pkg.sv "$dir/src/rtl/link/link_pkg.sv" "$dir/src/rtl/link/link_tx_load.sv" \
        tests/link/load_tb.sv > "$build_log" 2>&1 || { echo "MUTANT $name: does not build"; return 1; }
      "$dir/obj/run" > "$run_log" 2>&1 && status=0 || status=$?
      ;;
    load_cut)
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module load_cut_tb -Mdir "$dir/obj" -o run \
        rtl/common/hba_pkg.sv "$dir/src/rtl/link/link_pkg.sv" "$dir/src/rtl/link/link_tx_load.sv" \
        tests/link/load_cut_tb.sv > "$build_log" 2>&1 || { echo "MUTANT $name: does not build"; return 1; }
      "$dir/obj/run" > "$run_log" 2>&1 && status=0 || status=$?
      ;;
    phy)
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --timescale 1ns/1ps \
        --top-module link_phy_tb -GLANES=8 -Mdir "$dir/obj" -o run $sources $phy \
        tests/link/link_tb_pkg.sv tests/link/link_tb_source.sv tests/link/link_tb_sink.sv \
        tests/link/link_phy_tb.sv > "$build_log" 2>&1 || { echo "MUTANT $name: does not build"; return 1; }
      timeout 900 "$dir/obj/run" > "$run_log" 2>&1 && status=0 || status=$?
      ;;
    *)
      lanes=${test%% *}
      scenario=${test#* }
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module link_tb \
        -GLANES="$lanes" -Mdir "$dir/obj" -o run $sources $tb > "$build_log" 2>&1 || { echo "MUTANT $name: does not build"; return 1; }
      timeout 900 "$dir/obj/run" +scenario="$scenario" +seed=1 > "$run_log" 2>&1 && status=0 || status=$?
      ;;
  esac

  if [ "$status" -eq 0 ]; then
    echo "MUTANT $name: survived ($test passed)"
    return 1
  fi
  if ! grep -Eq "$check" "$run_log"; then
    echo "MUTANT $name: failed, but not with '$check'"
    grep -E "FAIL" "$run_log" | head -3
    return 1
  fi
  echo "MUTANT $name: caught by $test: $(grep -Em1 "$check" "$run_log" | cut -c1-150)"
}

if [ "$one" = 1 ]; then
  run_one "$1"
  exit $?
fi

failed=0
echo "$rows" | while IFS= read -r row; do printf '%s\0' "$row"; done |
  xargs -0 -P 2 -I{} "$0" --one "$out" {} > "$out/summary.txt" || failed=1
cat "$out/summary.txt"
total=$(echo "$rows" | wc -l)
caught=$(grep -c ': caught by ' "$out/summary.txt" || true)
echo "link-mutants: $caught of $total planted bugs caught"
[ "$failed" -eq 0 ] && [ "$caught" -eq "$total" ]
