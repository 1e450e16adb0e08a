#!/usr/bin/env bash
# Segment decoder unit test
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
build="${LSF_BUILD:-${root}/build}/unit_decoder"
seed="${1:-1}"

# build the testbench
echo "building the decoder testbench in ${build}"
mkdir -p "${build}"
verilator --binary --timing -j 2 -Wno-fatal \
  --top-module segment_decoder_tb \
  --Mdir "${build}" -o segment_decoder_tb \
  "${root}/rtl/lsf_pkg.sv" \
  "${root}/rtl/segment_decoder.sv" \
  "${root}/tests/unit/segment_decoder_tb.sv" > "${build}/build.log" 2>&1 || {
  tail -n 30 "${build}/build.log"
  echo "FAIL decoder testbench build"
  exit 1
}

# run it
echo "running with seed ${seed}"
"${build}/segment_decoder_tb" "+seed=${seed}"
