#!/usr/bin/env bash
# Simulator run
set -euo pipefail

# Take the top module, the file list and the kind of design ("rtl" or "gates")
top=$1
file_list=$2
kind=${3:-rtl}
threads=${SIM_THREADS:-2}

# Compile and run at once, in four states
options=(sim -f "$file_list" --top "$top" --timescale 1ps/1ps
  --threads "$threads" --build-threads "$threads")

# Run cell models without their timing, because a netlist here is checked
# for function only
if [ "$kind" = gates ]; then
  options+=(-nospecify)
fi
exec poppy "${options[@]}"
