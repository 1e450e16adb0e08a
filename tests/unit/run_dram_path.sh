#!/usr/bin/env bash
# DRAM path unit tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/dram_path}
threads=${THREADS:-2}
mkdir -p "$build"

sources=(
  "$root/rtl/lsf_pkg.sv"
  "$root/rtl/models/fakeregfile_128x64.sv"
  "$root/rtl/models/fakeram_256x128.sv"
  "$root/rtl/sram_128x64_2clk.sv"
  "$root/rtl/sram_256x128.sv"
  "$root/rtl/spill_stage.sv"
  "$root/rtl/axi_writer.sv"
  "$root/rtl/spill_index.sv"
  "$root/rtl/axi_reader.sv"
  "$root/rtl/refill_stage.sv"
  "$root/rtl/dram_path.sv"
  "$root/tests/unit/axi_memory_model.sv"
  "$root/tests/unit/tb_dram_path.sv"
)

echo "run_dram_path: building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_dram_path --Mdir "$build/obj" -j "$threads" \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "run_dram_path: build failed"
  exit 1
fi

# test, seed and extra arguments of each run
runs=(
  "traffic 1"
  "traffic 2"
  "traffic 3 +lines=120"
  "traffic 4 +region_kb=7"
  "traffic 5 +region_kb=4096"
  "traffic 9 +lines=600 +short=90"
  "quiesce 6 +lines=40"
  "quiesce 7 +lines=40"
  "rate 8 +lines=16"
  "uneven 10 +lines=16"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r test seed extra <<< "$run"
  log="$build/${test}_${seed}.log"
  echo "run_dram_path: $test seed $seed ${extra:-}"
  if "$build/obj/Vtb_dram_path" "+test=$test" "+seed=$seed" ${extra:-} > "$log" 2>&1 \
      && grep -q "tb: PASS" "$log"; then
    passed=$((passed + 1))
    grep "tb: rate\|quiesced after" "$log" | sed 's/^/  /'
    echo "  PASS"
  else
    failed=$((failed + 1))
    grep "FAIL" "$log" | head -10 | sed 's/^/  /'
    echo "  FAIL (log $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
