#!/bin/sh
# ============================================================================
# sim_fourstate.sh : four-state simulation of a file list
# ============================================================================
set -u

file_list=$1
top=$2
log=$3

if ! command -v poppy > /dev/null; then
  echo "simulator not found: poppy" > "$log"
  exit 2
fi

# Every register and memory starts at X
poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps --seed 1 > "$log" 2>&1
