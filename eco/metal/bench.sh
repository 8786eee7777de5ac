#!/usr/bin/env bash
# usage: eco/metal/bench.sh RTL_DIR TB OUT pass|fail TEST[:CASE_DIR] ...
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=$1
tb=$2
out=$3
expect=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# the base file list, read from the copy; the metal revision adds no module
sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  sources+=("$rtl/$(basename "$file")")
done

mkdir -p "$out"
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -j 4 \
  --top-module saintes_acq_tb -Mdir "$out/obj" -o Vtb \
  "${sources[@]}" "$tb" "${models[@]}" > "$out/build.log" 2>&1 \
  || { echo "metal bench: build failed, see $out/build.log"; exit 1; }
echo "metal bench: built in $((SECONDS - start)) s"

passed=0
failed=0
for run in "$@"; do
  test=${run%%:*}
  cases=tests/cases/
  if [[ $run == *:* ]]; then
    cases=${run#*:}
  fi
  log=$out/$test.log
  start=$SECONDS
  timeout 600 "$out/obj/Vtb" +test="$test" +cases="$cases" > "$log" 2>&1 || true
  took=$((SECONDS - start))
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "$test: pass, $took s"
    passed=$((passed + 1))
  elif grep -q "BENCH FAIL" "$log"; then
    grep "BENCH FAIL" "$log" | head -5
    echo "$test: fail, $took s"
    failed=$((failed + 1))
  else
    # no verdict at all (a crash or a time-out) is never taken as either outcome
    tail -5 "$log"
    echo "$test: no verdict, see $log"
    exit 1
  fi
done

if [[ $expect == pass && $failed -ne 0 ]]; then
  echo "metal bench: $failed of $# runs failed"
  exit 1
fi
if [[ $expect == fail && $passed -ne 0 ]]; then
  echo "metal bench: $passed of $# runs passed on a design that must fail them"
  exit 1
fi
echo "metal bench: $# runs, $passed passed, $failed failed, as expected"
