#!/bin/bash
# ============================================================================
# run.sh : build and run the multiplier and tile tests at depths 4 to 6
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tile_rtl
cd "$root"

flags="--binary --timing --assert -j 1 -O1 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 -Wno-fatal -Wno-LATCH -Wno-WIDTHEXPAND -Wno-MULTIDRIVEN"
rtl="rtl/gpe_pkg.sv rtl/gpe_clock_gate.sv sim/ICGx1_ASAP7_75t_R.v rtl/gpe_modmul.sv"
tile="rtl/gpe_tile_seq.sv rtl/gpe_tile_regs.sv rtl/gpe_tile.sv sim/fakeram_256x64.v sim/fakeram7_256x32.v"

# One build a job, four jobs at a time
build_one() {
  test=$1
  stages=$2
  folder=$build/${test}_$stages
  mkdir -p "$folder"
  if [ "$test" = tile ]; then
    sources="$rtl $tile tests/tile/tile_tb.sv"
  else
    sources="$rtl tests/tile/modmul_tb.sv"
  fi
  verilator $flags +define+GPE_MUL_STAGES=$stages --Mdir "$folder" \
    --top-module ${test}_tb -o ${test}_tb $sources > "$folder/build.log" 2>&1
}

running=0
for job in "tile 4" "tile 5" "tile 6" "modmul 4" "modmul 5" "modmul 6"; do
  if [ $running -eq 4 ]; then
    wait -n
    running=$((running - 1))
  fi
  build_one $job &
  running=$((running + 1))
done
wait

status=0
for stages in 4 5 6; do
  for test in modmul tile; do
    binary=$build/${test}_$stages/${test}_tb
    if [ ! -x "$binary" ]; then
      echo "FAIL build of $test at MUL_STAGES=$stages, see $build/${test}_$stages/build.log"
      status=1
      continue
    fi
    if "$binary" +verilator+seed+$stages +verilator+error+limit+50 > "$build/${test}_$stages/run.log" 2>&1; then
      grep -E "errors|batch cycles" "$build/${test}_$stages/run.log"
    else
      grep -E "Error|errors|batch cycles" "$build/${test}_$stages/run.log" | head -20
      echo "FAIL $test at MUL_STAGES=$stages"
      status=1
    fi
  done
done
exit $status
