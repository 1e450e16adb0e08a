#!/usr/bin/env bash
# Protocol model checks
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
out="${MODEL_BUILD:-$here/../build/model}"
threads="${MODEL_THREADS:-4}"
limit="${MODEL_TIME_LIMIT:-300}"
mkdir -p "$out"

# build one checker from a model, with FAULT set
build() {
  local model="$1" fault="$2" deadlock="$3" name="$4"
  # a seeded fault also drops the cover statements, which only guard the design run
  if [ "$fault" = 0 ]; then
    cp "$here/murphi/$model.m" "$out/$name.m"
  else
    sed -e "s/^  FAULT: 0;/  FAULT: $fault;/" -e '/^ *cover "/d' "$here/murphi/$model.m" > "$out/$name.m"
  fi
  rumur --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
    --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# run a checker with the time limit, keeping its log
run() {
  local name="$1" status=0
  local start
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  echo "$(( $(date +%s) - start ))" > "$out/$name.seconds"
  return "$status"
}

summary() {
  local name="$1"
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$out/$name.log" | tail -1 | awk '{print $1}')
  echo "${states:-?} states in $(cat "$out/$name.seconds") s"
}

failed=0

if [ "${1:-}" != "faults" ]; then
  for model in messages pipeline; do
    echo "model $model: generating and compiling the checker"
    build "$model" 0 stuck "$model"
    echo "model $model: checking (limit $limit s, $threads threads)"
    if run "$model" && grep -q "No error found" "$out/$model.log"; then
      echo "model $model: PASS, $(summary "$model")"
    else
      echo "model $model: FAIL, see $out/$model.log"
      grep -A2 "error trace for" "$out/$model.log" | tail -1 || true
      grep "not hit" "$out/$model.log" || true
      failed=1
    fi
  done
  exit "$failed"
fi

# With "faults", every seeded fault must fail with its own message.
# Columns: model, FAULT value, deadlock detection, expected message.
while IFS='|' read -r model fault deadlock expect; do
  name="${model}_fault${fault}"
  echo "fault $model $fault: expecting \"$expect\""
  build "$model" "$fault" "$deadlock" "$name"
  if run "$name"; then
    echo "fault $model $fault: NOT DETECTED"
    failed=1
  elif grep -q "$expect" "$out/$name.log"; then
    echo "fault $model $fault: detected, $(summary "$name")"
  else
    echo "fault $model $fault: failed for another reason, see $out/$name.log"
    failed=1
  fi
done <<'EOF'
messages|1|stuck|a beat from the middle of a line was taken as a line start
messages|2|stuck|DRAM slot read before its write was acknowledged
messages|3|stuck|the AXI port still owes a transfer
messages|4|stuck|lines left out of arrival order
messages|5|stuck|DRAM slot written again before its refill read
messages|6|stuck|segment content does not match its place in the line
messages|7|off|liveness
messages|8|stuck|refill region overrun
pipeline|1|stuck|the backlog counts every spilled line
pipeline|2|stuck|a set word was written again before it was read
pipeline|3|stuck|egress sent a beat out of order or changed
pipeline|4|stuck|a decoder overwrote a segment that egress has not read
pipeline|5|stuck|a slot counts as drained only once egress has read its segment
pipeline|6|stuck|a decoded segment keeps its segment-full bit until egress reads it
pipeline|7|stuck|egress read a slot that holds no segment of its line
pipeline|8|stuck|every line in the egress order is held by its set
EOF
exit "$failed"
