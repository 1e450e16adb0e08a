#!/usr/bin/env bash
# Reset, ring and configuration unit tests

set -u -o pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/infra}"
threads="${THREADS:-2}"
rtl="$root/rtl"

# test name and the design files it needs
tests=(
  "test_reset_group:$rtl/reset_sync.sv $rtl/sync_bit.sv $rtl/reset_group.sv"
  "test_ring_node:$rtl/ring_node.sv"
  "test_config_sync:$rtl/sync_bit.sv $rtl/ring_node.sv $rtl/config_sync.sv"
)

mkdir -p "$build"
failed=0

# lint the design files
echo "== lint"
for top in reset_group ring_node config_sync; do
  if ! verilator --lint-only -Wall --top-module "$top" "$rtl/reset_sync.sv" "$rtl/sync_bit.sv" \
      "$rtl/$top.sv" > "$build/lint.$top.log" 2>&1; then
    echo "FAIL lint $top, see $build/lint.$top.log"
    failed=$((failed + 1))
  fi
done

for entry in "${tests[@]}"; do
  name="${entry%%:*}"
  sources="${entry#*:}"
  echo "== $name: build"
  if ! verilator --binary --timing --timescale 1ps/1ps \
      -j "$threads" --top-module "$name" -Mdir "$build/$name" \
      $sources "$root/tests/unit/$name.sv" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "== $name: run"
  if ! "$build/$name/V$name" | tee "$build/$name.log" \
      || ! grep -q "^PASS $name" "$build/$name.log"; then
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed failures in the infra lint and unit tests"
  exit 1
fi
echo "PASS: all ${#tests[@]} infra unit tests"
