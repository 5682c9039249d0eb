#!/usr/bin/env bash
# ============================================================================
# rtl_equivalence.sh : eqcheck of one RTL folder against another
# ============================================================================
set -euo pipefail

dir=$1 top=$2 golden=$3 candidate=$4 libs=$5 boxes=$6 clocks=$7
wall=${EQCHECK_WALL:-600}
threads=${EQCHECK_THREADS:-2}

# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real folder with its inputs one folder below.
mkdir -p "$dir"
dir=$(realpath "$dir")
rm -rf "$dir/golden" "$dir/candidate" "$dir/forward" "$dir/reverse"

lib_flags=()
lib_list=""
lib_reads=""
for lib in $libs; do
  lib_flags+=(--lib "$lib")
  lib_list="${lib_list:+$lib_list, }'$lib'"
  lib_reads="$lib_reads read_liberty -lib $lib;"
done
box_flags=()
for box in $boxes; do
  box_flags+=(--blackbox "$box")
done
clock_list=""
for clock in $clocks; do
  clock_list="${clock_list:+$clock_list, }'$clock'"
done

# Reference and gates of each side
for side in golden candidate; do
  rtl=$(realpath "${!side}")
  sources=("$rtl"/*_pkg.sv)
  for source in "$rtl"/*.sv; do
    case $source in *_pkg.sv) ;; *) sources+=("$source") ;; esac
  done
  mkdir -p "$dir/$side"
  gatesyn ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" \
    -o "$dir/$side/ref.v" --findings "$dir/$side/ref.found" "${sources[@]}" \
    > "$dir/$side/ref.log" 2>&1 || { tail -20 "$dir/$side/ref.log"; exit 1; }

  # eqcheck takes word cells only in the golden, and pairs registers by name
  # only where both sides name them alike, so each reference is lowered to
  # Yosys's one-bit cells, with nothing optimised. A candidate may hold no
  # x, so its copy ties the reference's x to 0, while the golden copy keeps
  # its x free.
  TMPDIR=/tmp yosys -q -l "$dir/$side/lower.log" -p "$lib_reads
    read_verilog -lib $dir/$side/ref.v.boxes;
    read_verilog -icells $dir/$side/ref.v;
    hierarchy -check -top $top;
    techmap;
    write_verilog -noexpr -noattr $dir/$side/golden.v;
    setundef -zero;
    write_verilog -noexpr -noattr $dir/$side/candidate.v" \
    > /dev/null 2>&1 || { tail -20 "$dir/$side/lower.log"; exit 1; }
done

# The forward job takes the golden text against the candidate text, the
# reverse job the other way round, so that an x of either is left free once.
mkdir -p "$dir/forward/in" "$dir/reverse/in"
cp "$dir/golden/golden.v" "$dir/forward/in/golden.v"
cp "$dir/candidate/candidate.v" "$dir/forward/in/candidate.v"
cp "$dir/candidate/golden.v" "$dir/reverse/in/golden.v"
cp "$dir/golden/candidate.v" "$dir/reverse/in/candidate.v"
cp "$dir/golden/ref.v.boxes" "$dir/forward/in/boxes.v"
cp "$dir/candidate/ref.v.boxes" "$dir/reverse/in/boxes.v"

# With several clocks the pulse rule is left off, so glitches and crossings
# stay unchecked.
for job in forward reverse; do
  cat > "$dir/$job/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/boxes.v']
  - ['in/candidate.v', 'in/boxes.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
fine_cells: both
golden_x: free
clock: [$clock_list]
control_rule: off
report_json: report.json
budget_wall_s: $wall
threads: $threads
EOF
done

# Only a proof passes, and the texts are one design, so every register has
# to pair by its name.
failed=0
for job in forward reverse; do
  status=0
  (cd "$dir/$job" && timeout $((wall + 60)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
  verdict=$(grep -o 'Verdict: .*' "$dir/$job/run.log" | tail -1 | cut -c1-320)
  pairs=$(python3 -c '
import json, sys
registers = json.load(open(sys.argv[1]))["registers"]
print(registers["paired"], registers["renamed_count"], sum(registers["unpaired"]))
' "$dir/$job/report.json" 2> /dev/null) || pairs="- - -"
  read -r paired renamed unpaired <<< "$pairs"
  echo "rtl equivalence $job: exit $status, registers paired $paired, by other names $renamed, unpaired $unpaired"
  echo "rtl equivalence $job: ${verdict:-no verdict}"
  if [ "$status" -ne 0 ] || [[ $verdict != "Verdict: EQUIVALENT (exit 0)"* ]] \
     || [ "$renamed" != 0 ] || [ "$unpaired" != 0 ]; then
    failed=1
  fi
done
exit $failed
