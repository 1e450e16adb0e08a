#!/usr/bin/env bash
# Segment encoder unit test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/segment_encoder
seed=${SEED:-1}

sources=(
  "$root/rtl/lsf_pkg.sv"
  "$root/rtl/segment_encoder_coder.sv"
  "$root/rtl/segment_encoder_packer.sv"
  "$root/rtl/segment_encoder.sv"
  "$root/tests/unit/segment_encoder_tb.sv"
)

mkdir -p "$build"
log="$build/run.log"

echo "building segment_encoder_tb in $build"
if ! verilator --binary --timing -j 2 --top-module segment_encoder_tb \
    --Mdir "$build/obj" -o segment_encoder_tb "${sources[@]}" >"$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL: segment_encoder_tb did not build"
  exit 1
fi

echo "running segment_encoder_tb, seed $seed"
"$build/obj/segment_encoder_tb" "+seed=$seed" "+verilator+seed+$seed" 2>&1 | tee "$log"

# pass only on the bench's own verdict
if grep -q '^PASS$' "$log" && ! grep -q '^ERROR' "$log"; then
  echo "PASS: segment_encoder"
  exit 0
fi
echo "FAIL: segment_encoder"
exit 1
