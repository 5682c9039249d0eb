#!/usr/bin/env bash
# ============================================================================
# run.sh : top testbench at multiplier depths 4 and 6
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

build_dir=${BUILD_DIR:-build/depth}
threads=${THREADS:-2}
period_ns=0.943

# RTL in the order of the design file, then the simulation models and bench
mapfile -t rtl_files < <(python3 -c '
import json
design = json.load(open("designs/gpe_top.json"))
print("\n".join(design["files"]))')
sim_files=(sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/ICGx1_ASAP7_75t_R.v)
bench_files=(tb/gpe_tb_pkg.sv tb/gpe_tb.sv)

failed=0
for depth in 4 6; do
  object_dir="$build_dir/stages_$depth"
  mkdir -p "$object_dir"

  # Build
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$threads" \
      --top-module gpe_tb -Mdir "$object_dir" -o gpe_tb \
      +define+GPE_MUL_STAGES=$depth \
      "${rtl_files[@]}" "${sim_files[@]}" "${bench_files[@]}" > "$object_dir/build.log" 2>&1; then
    echo "depth $depth: build failed, see $object_dir/build.log"
    failed=1
    continue
  fi

  # Workload and stalls
  for test in workload stalls; do
    log="$object_dir/$test.log"
    "$object_dir/gpe_tb" +test=$test +period_ns=$period_ns > "$log" 2>&1 || true
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    figure=$(grep -E '^FIGURE batch_cycles' "$log" | tail -1 || true)
    echo "depth $depth $test: ${verdict:-no verdict} ${figure:+($figure)}"
    if [ "$verdict" != "BENCH PASS" ]; then
      grep -E 'ERROR|Error' "$log" | head -5 || true
      failed=1
    fi
  done
done

exit $failed
