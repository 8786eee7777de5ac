#!/usr/bin/env bash
# Builds and runs the resampler unit testbench for TAPS 3, 4 and 5 under Verilator and Icarus.
set -uo pipefail
cd "$(dirname "$0")/../.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=(
  rtl/saintes_pkg.sv rtl/compressor_4to2.sv rtl/compressor_tree.sv rtl/booth_encoder.sv
  rtl/booth_multiplier.sv rtl/interp_lane.sv rtl/delay_lines.sv rtl/coef_distribution.sv
  rtl/resampler.sv rtl/clock_gate.sv tests/unit/resampler_tb.sv
  "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v"
)
build=build/resampler
seed=${SEED:-1}
mkdir -p "$build"

status=0
for taps in 3 4 5; do
  run=$build/verilator_taps$taps
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -O2 -j 8 \
      -GTAPS=$taps --top-module resampler_tb -Mdir "$run" "${files[@]}" > "$run.build.log" 2>&1; then
    "$run/Vresampler_tb" +seed=$seed > "$run.log" 2>&1
  else
    echo "build failed, see $run.build.log" > "$run.log"
  fi

  run=$build/icarus_taps$taps
  if iverilog -g2012 -P resampler_tb.TAPS=$taps -s resampler_tb -o "$run.vvp" "${files[@]}" > "$run.build.log" 2>&1; then
    vvp -n "$run.vvp" +seed=$seed > "$run.log" 2>&1
  else
    echo "build failed, see $run.build.log" > "$run.log"
  fi
done

for log in "$build"/verilator_taps?.log "$build"/icarus_taps?.log; do
  if grep -q "^BENCH PASS" "$log" && ! grep -q "ERROR\|BENCH FAIL" "$log"; then
    echo "$(basename "$log" .log): pass"
  else
    grep "ERROR\|BENCH FAIL\|build failed" "$log" | head -10
    echo "$(basename "$log" .log): fail"
    status=1
  fi
done
exit $status
