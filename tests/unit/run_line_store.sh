#!/usr/bin/env bash
# Line store unit tests

set -u -o pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit}/line_store_tb"
seed="${SEED:-1}"
rtl="$root/rtl"

sources=(
  "$rtl/lsf_pkg.sv"
  "$rtl/clock_gate.sv"
  "$rtl/sram_256x128.sv"
  "$rtl/models/fakeram_256x128.sv"
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv"
  "$rtl/line_set.sv"
  "$rtl/set_switch.sv"
  "$rtl/ingress_port.sv"
  "$rtl/egress_port.sv"
  "$rtl/line_sequencer.sv"
  "$rtl/line_store.sv"
  "$root/tests/unit/line_store_tb.sv"
)

mkdir -p "$build"

echo "building line_store_tb in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/100ps --top-module line_store_tb \
    --Mdir "$build/obj" -o line_store_tb "${sources[@]}" >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL: line_store_tb did not build"
  exit 1
fi

passed=0
failed=0
for test in passthrough spill short overlong; do
  echo "running $test, seed $seed"
  log="$build/$test.log"
  "$build/obj/line_store_tb" "+test=$test" "+seed=$seed" >"$log" 2>&1
  status=$?
  grep -v '^- ' "$log"
  # count a run only on the bench's own verdict and a clean exit
  if [ "$status" -eq 0 ] && grep -q "^PASS: $test" "$log" && ! grep -q '^ERROR' "$log"; then
    passed=$((passed + 1))
  else
    echo "FAIL: $test (exit $status)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
