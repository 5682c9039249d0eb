#!/bin/bash
# ============================================================================
# run.sh : scan shift simulation of a stitched netlist
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -lt 3 ]; then
  echo "usage: tests/scan/run.sh NETLIST TOP CHAINS [VERILOG ...]"
  exit 2
fi
netlist=$1
top=$2
chains=$3
shift 3
extra=("$@")

name=${SCAN_NAME:-$(basename "$netlist" .v)}
build=${SCAN_BUILD:-build/scan}/$name
bench=${SCAN_BENCH:-tests/scan/scan_tb.sv}
threads=${SCAN_THREADS:-2}
spare_map=${SCAN_SPARE_MAP:-}

fail() {
  echo "scan FAIL ($name): $1"
  exit 1
}

# A mapping table of an ECO names the used spares, which may sit in a chain
map_options=()
if [ -n "$spare_map" ]; then
  map_options=(--spare-map "$spare_map")
fi

for file in "$netlist" "$bench" ${spare_map:+"$spare_map"} "${extra[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done
rm -rf "$build"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Behaviour is the same at every corner, so the typical libraries serve.
# Yosys leaves out the clock gates, whose models are sim/ICG*.v.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
for lib in "${libs[@]}"; do
  [ -r "$lib" ] || fail "no Liberty file $lib"
done

script=""
for lib in "${libs[@]}"; do
  script+="read_liberty -ignore_miss_func $lib; "
done
script+="write_verilog -noattr $build/asap7_cells.v"
TMPDIR=/tmp yosys -q -l "$build/cells.log" -p "$script" > /dev/null 2>&1 \
  || fail "cell models not written, see $build/cells.log"

# ----------------------------------------------------------------------------
# Chains from the netlist and testbench files
# ----------------------------------------------------------------------------

models=(sim/ICG*_ASAP7_75t_*.v)
python3 tests/scan/scan_bench.py \
  --netlist "$netlist" --top "$top" --chains "$chains" \
  --liberty "${libs[@]}" \
  --models "$build/asap7_cells.v" \
  --extra "${models[@]}" "${extra[@]}" \
  --build "$build" "${map_options[@]}" | tee "$build/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "netlist${spare_map:+ or spare map} not read, see $build/trace.log"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The shift takes well under a second, so the C++ is built unoptimized,
# which halves the build time.
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps \
  --top-module scan_tb -Mdir "$build/obj" -I"$build" \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  -j "$threads" --build-jobs "$threads" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$build/asap7_cells.v" "$build/scan_empty_cells.v" "${models[@]}" "${extra[@]}" \
  "$netlist" "$bench" > "$build/build.log" 2>&1 \
  || fail "Verilator build failed, see $build/build.log"
echo "scan: built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# Every flop starts from a random value. An output that depends on one
# differs between the two seeds, so it shows as a mismatch in one of them.
status=0
for seed in 1 2; do
  "$build/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$build/shift_$seed.log" 2>&1
  result=$?
  echo "seed $seed:"
  grep -E '^chain|^scan|Error|FAIL' "$build/shift_$seed.log" | sed 's/^/  /'
  if [ $result -ne 0 ] || ! grep -q '^scan PASS' "$build/shift_$seed.log"; then
    status=1
  fi
done

[ $status -eq 0 ] || fail "see $build/shift_1.log and $build/shift_2.log"
if [ -n "$spare_map" ]; then
  echo "scan PASS ($name): $chains chains, used spares from $spare_map"
else
  echo "scan PASS ($name): $chains chains"
fi
