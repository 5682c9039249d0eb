#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck of a placed netlist against the RTL
# ============================================================================
set -euo pipefail

dir=$1 top=$2 rtl=$3 synth=$4 placed=$5 libs=$6 stages=$7 ports=$8 constants=$9
tools=$(cd "$(dirname "$0")" && pwd)
wall=${EQCHECK_WALL:-900}
threads=${EQCHECK_THREADS:-8}

# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real folder with its inputs one folder below.
mkdir -p "$dir"
dir=$(realpath "$dir")
rm -rf "$dir/rtl_synth" "$dir/synth_placed"
mkdir -p "$dir/rtl_synth/in" "$dir/synth_placed/in"

lib_flags=()
lib_list=""
for lib in $libs; do
  lib_flags+=(--lib "$lib")
  lib_list="${lib_list:+$lib_list, }'$lib'"
done
# The RTL ties off the scan outputs, so both sides lose them.
port_flags=()
for port in $ports; do
  port_flags+=(--remove-port "$port")
done

# Reference and netlists
gatesyn ref --top "$top" "${lib_flags[@]}" "${port_flags[@]}" \
  -o "$dir/rtl_synth/in/ref.v" --findings "$dir/rtl_synth/in/ref.found" $rtl \
  > "$dir/ref.log" 2>&1 || { tail -20 "$dir/ref.log"; exit 1; }
python3 "$tools/netlist_drop_ports.py" "$synth" "$dir/rtl_synth/in/net.v" $ports
cp -r "$stages" "$dir/rtl_synth/in/stages"
cp "$dir/rtl_synth/in/net.v" "$dir/synth_placed/in/gold.v"
cp "$dir/rtl_synth/in/ref.v.boxes" "$dir/synth_placed/in/ref.v.boxes"
python3 "$tools/netlist_drop_ports.py" "$placed" "$dir/synth_placed/in/net.v" $ports

# RTL against the synthesized netlist. One job from the RTL to the placed
# netlist ran out of time, where these two close in seconds.
cat > "$dir/rtl_synth/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
report_json: report.json
budget_wall_s: $wall
threads: $threads
EOF

# Synthesized against placed netlist. One clock, and the only new cells on
# clock and reset nets are buffers, so the pulse rule is left off.
cat > "$dir/synth_placed/job.yaml" <<EOF
input_paths:
  - ['in/gold.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
clock: ['clk']
constants: $constants
control_rule: off
report_json: report.json
budget_wall_s: $wall
threads: $threads
EOF

failed=0
for job in rtl_synth synth_placed; do
  status=0
  (cd "$dir/$job" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  verdict=$(grep -o 'Verdict: .*' "$dir/$job/run.log" | tail -1 | cut -c1-200)
  echo "equivalence $job: exit $status, ${verdict:-no verdict}"
  if [ "$status" -ne 0 ]; then
    failed=1
  fi
done
exit $failed
