#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
rtl=(
  rtl/saintes_pkg.sv rtl/rst_sync.sv rtl/sync2.sv rtl/clock_gate.sv rtl/sram_2p_bank.sv
  rtl/gray_to_binary.sv rtl/settings_bridge.sv rtl/status_bridge.sv rtl/table_bridge.sv
  rtl/fifo_writer.sv rtl/skid_buffer.sv rtl/drain.sv rtl/register_file.sv rtl/revision_tie.sv rtl/metal_hook.sv
)
build=build/unit
mkdir -p "$build"

# the power-up bench takes the whole design, with every flip-flop started at 1
design=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

status=0
for bench in fifo_drain_tb ahb_slave_tb power_up_tb; do
  files=("${rtl[@]}")
  build_flags=()
  run_flags=()
  if [ "$bench" = power_up_tb ]; then
    files=("${design[@]}" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
           "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    build_flags=(--x-initial unique)
    run_flags=(+verilator+rand+reset+1)
  fi
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    "${build_flags[@]}" --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    "${files[@]}" "tests/unit/$bench.sv" "${models[@]}" > "$build/$bench.build.log" 2>&1 \
    || { echo "$bench: build failed, see $build/$bench.build.log"; status=1; continue; }
  "$build/$bench/$bench" "${run_flags[@]}" > "$build/$bench.log" 2>&1 || true
  if grep -q "^UNIT PASS" "$build/$bench.log" && ! grep -q "ERROR\|UNIT FAIL" "$build/$bench.log"; then
    echo "$bench: pass"
  else
    grep "ERROR\|UNIT FAIL" "$build/$bench.log" | head -20
    echo "$bench: fail"
    status=1
  fi
done
exit $status
