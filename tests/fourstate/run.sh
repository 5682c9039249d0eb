#!/bin/sh
# ============================================================================
# run.sh : four-state reset simulation of gpe_top
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# A patch (for patch -p1) is applied to a copy of the RTL, for the self-tests.
patch_file=${1:-}
if [ -n "$patch_file" ]; then
  case_name=$(basename "$patch_file" .patch)
else
  case_name=clean
fi
build=${FOURSTATE_BUILD:-build/checks/fourstate}/$case_name
rm -rf "$build"
mkdir -p "$build"

# RTL in the order of the design file
rtl_root=.
if [ -n "$patch_file" ]; then
  if [ ! -f "$patch_file" ]; then
    echo "fourstate FAIL: no patch $patch_file"
    exit 2
  fi
  cp -r rtl "$build/rtl"
  if ! patch -s -p1 -d "$build" < "$patch_file"; then
    echo "fourstate FAIL: $patch_file does not apply"
    exit 2
  fi
  rtl_root=$build
fi

if ! python3 - "$rtl_root" > "$build/files.f" <<'EOF'
import json
import sys

root = sys.argv[1]
files = json.load(open("designs/gpe_top.json"))["files"]
for name in ["sim/fakeram_256x64.v", "sim/fakeram7_256x32.v", "sim/ICGx1_ASAP7_75t_R.v"]:
    print(name)
for name in files:
    print(f"{root}/{name}" if name.startswith("rtl/") else name)
print("tests/fourstate/gpe_fourstate_gate.sv")
print("tests/fourstate/gpe_fourstate_tb.sv")
EOF
then
  echo "fourstate FAIL: designs/gpe_top.json unreadable"
  exit 2
fi

# Four states, every register and memory from X
status=0
tools/sim_fourstate.sh "$build/files.f" gpe_fourstate_tb "$build/sim.log" || status=$?

grep '^fourstate' "$build/sim.log"
if [ $status -ne 0 ] || ! grep -q '^fourstate PASS' "$build/sim.log"; then
  tail -5 "$build/sim.log"
  echo "fourstate FAIL ($case_name): exit status $status, log $build/sim.log"
  exit 1
fi
echo "fourstate PASS ($case_name)"
