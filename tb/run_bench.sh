#!/usr/bin/env bash
# Testbench runs in Verilator

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

runs=(
  "+test=passthrough"
  "+test=workload"
  "+test=uneven"
  "+test=backpressure"
  "+test=escape"
  "+test=short"
  "+test=ring_wrap"
  "+test=axi_error"
  "+test=config"
  "+test=reset_isp"
  "+test=reset_mem"
  "+test=reset_all"
)
period="+period_ns=0.943"
build=${BUILD:-build/tb}
jobs=${JOBS:-2}

# Take a read latency for the line-rate runs, e.g. --latency 120 workload worst
latency=""
if [ "${1:-}" = "--latency" ]; then
  latency="+read_latency=${2:?--latency needs a value}"
  shift 2
fi

# Sweep the read latency over the line-rate patterns, e.g. --sweep, or --sweep worst uneven_alt.
# LATENCIES may name other latencies than 80 to 160 in steps of 10.
sweep=0
if [ "${1:-}" = "--sweep" ]; then
  sweep=1
  latency=""
  shift
  patterns=("$@")
  [ ${#patterns[@]} -gt 0 ] || patterns=(workload after_short uneven_start uneven_end uneven_alt worst)
  read -r -a latencies <<< "${LATENCIES:-80 90 100 110 120 130 140 150 160}"
  runs=()
  for pattern in "${patterns[@]}"; do
    for value in "${latencies[@]}"; do
      runs+=("+test=$pattern +read_latency=$value")
    done
  done
  set --
fi

# Run the read-order check against an order with segments 0 and 8 exchanged, which must fail: --self-test
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  runs=("+test=workload +order_swap=08")
  set --
fi

# Count the model cases M13 to M19 in the runs the specification lists them against: --scenarios.
# SCENARIO_MAP may pair cases with other runs, e.g. "M17:config", where a case must then be missing.
scenarios=0
if [ "${1:-}" = "--scenarios" ]; then
  scenarios=1
  read -r -a scenario_map <<< "${SCENARIO_MAP:-M13:short M14:backpressure M15:backpressure M16:short M17:passthrough M18:backpressure M19:backpressure}"
  runs=()
  for pair in "${scenario_map[@]}"; do
    run="+test=${pair#*:}"
    [[ " ${runs[*]} " == *" $run "* ]] || runs+=("$run")
  done
  set --
fi

# Run only the tests named as arguments, if any
if [ $# -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    chosen+=("+test=${name#+test=}")
  done
  runs=("${chosen[@]}")
fi
if [ -n "$latency" ]; then
  for i in "${!runs[@]}"; do
    runs[$i]="${runs[$i]} $latency"
  done
fi

# Take the design files from design.json, the package first; DESIGN may name a netlist instead
if [ -n "${DESIGN:-}" ]; then
  read -r -a design <<< "$DESIGN"
elif [ -f design.json ]; then
  read -r -a design <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
else
  design=(rtl/lsf_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/lsf_pkg.sv ] || design+=("$file")
  done
fi
models=(rtl/models/*.sv tb/cells/*.sv)
bench=(model/lsf_ref_pkg.sv tb/axi_memory.sv tb/line_spill_fifo_tb.sv)
probes=()
[ "$scenarios" -eq 0 ] || probes=(tb/scenario_cover.sv)

# Warn where design.json lists other bench files than these
if [ -f design.json ]; then
  listed=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
  [ "$listed" = "${bench[*]}" ] || echo "note: design.json lists the bench files $listed"
fi

# Build the bench with the options of the sign-off bench check
mkdir -p "$build"
echo "building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -Itb --top-module line_spill_fifo_tb --Mdir "$build/obj" -o bench --build-jobs "$jobs" \
    --output-split 20000 -MAKEFLAGS "VM_PARALLEL_BUILDS=1 OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${design[@]}" "${models[@]}" "${bench[@]}" "${probes[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Judge one run from its log
verdict() {
  local log=$1 code=$2 last
  last=$(grep -v -e '^FIGURE ' -e '^SCENARIO ' -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  if [ "$code" -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" || [ "$last" != "BENCH PASS" ]; then
    echo FAIL
  else
    echo PASS
  fi
}

# Run each entry, a few side by side
start_run() {
  local args=$1 name log
  name=$(echo "${args#+}" | sed 's/ +/,/g')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  ( timeout 600 "$build/obj/bench" +verilator+seed+1 $args "$period" > "$log" 2>&1; echo $? > "$log.code" ) &
}

echo "running ${#runs[@]} runs, $jobs at a time"
index=0
while [ $index -lt ${#runs[@]} ]; do
  batch=0
  while [ $batch -lt "$jobs" ] && [ $index -lt ${#runs[@]} ]; do
    start_run "${runs[$index]}"
    index=$((index + 1))
    batch=$((batch + 1))
  done
  wait
done

# Print one row of line cycles per pattern and latency, with ! where the run failed
if [ "$sweep" -eq 1 ]; then
  printf '%-14s' pattern
  for value in "${latencies[@]}"; do
    printf ' %9s' "$value"
  done
  printf '\n'
  missing=0
  for pattern in "${patterns[@]}"; do
    printf '%-14s' "$pattern"
    for value in "${latencies[@]}"; do
      log="$build/run.test=$pattern,read_latency=$value.log"
      code=$(cat "$log.code" 2>/dev/null || echo 1)
      figure=$(sed -n 's/^FIGURE [a-z_]*line_cycles \([0-9.]*\)$/\1/p' "$log" | tail -n 1)
      [ -n "$figure" ] || { figure="-"; missing=$((missing + 1)); }
      [ "$(verdict "$log" "$code")" = PASS ] || figure="$figure!"
      printf ' %9s' "$figure"
    done
    printf '\n'
  done
  for args in "${runs[@]}"; do
    log="$build/run.$(echo "${args#+}" | sed 's/ +/,/g').log"
    grep -m 1 -e 'BENCH ERROR' -e '%Error' "$log" | sed "s|^|    ${args}: |"
  done
  echo "$missing runs gave no line-rate figure"
  [ "$missing" -eq 0 ]
  exit
fi

# Pass only where every run passed and each case was reached in its run
if [ "$scenarios" -eq 1 ]; then
  missing=0
  for args in "${runs[@]}"; do
    log="$build/run.${args#+}.log"
    code=$(cat "$log.code" 2>/dev/null || echo 1)
    if [ "$(verdict "$log" "$code")" != PASS ]; then
      echo "${args#+test=}: run FAILED, see $log"
      missing=$((missing + 1))
    fi
  done
  for pair in "${scenario_map[@]}"; do
    case=${pair%%:*}
    run=${pair#*:}
    log="$build/run.test=$run.log"
    count=$(sed -n "s/^SCENARIO $case \([0-9]*\)$/\1/p" "$log" | tail -n 1)
    if [ -z "$count" ]; then
      echo "$case in run $run: no count reported"
      missing=$((missing + 1))
    elif [ "$count" -eq 0 ]; then
      echo "$case in run $run: not reached"
      missing=$((missing + 1))
    else
      echo "$case in run $run: reached in $count cycles"
    fi
  done
  echo "$missing scenario checks failed"
  [ "$missing" -eq 0 ]
  exit
fi

# Pass only where the exchanged order was caught by the read-order check
if [ "$self_test" -eq 1 ]; then
  log="$build/run.$(echo "${runs[0]#+}" | sed 's/ +/,/g').log"
  if grep -q 'BENCH ERROR.*read order' "$log" && grep -q 'BENCH FAIL' "$log"; then
    grep -m 1 'BENCH ERROR.*read order' "$log"
    echo "read-order self-test passed: the exchanged order failed"
    exit 0
  fi
  echo "read-order self-test FAILED: the exchanged order was not caught, see $log"
  exit 1
fi

# Report each run and the total
passed=0
failed=0
cpu_total=0
for args in "${runs[@]}"; do
  name=$(echo "${args#+}" | sed 's/ +/,/g')
  log="$build/run.$name.log"
  code=$(cat "$log.code" 2>/dev/null || echo 1)
  result=$(verdict "$log" "$code")
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  cpu_total=$(awk -v a="$cpu_total" -v b="${cpu:-0}" 'BEGIN { printf "%.2f", a + b }')
  figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  printf '%-18s %s  %6s s  %s\n' "$name" "$result" "${cpu:-?}" "$figures"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 3 -e 'BENCH ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
done
echo "simulation cpu time ${cpu_total} s (limit 40 s for all runs)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
