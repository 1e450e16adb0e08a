#!/usr/bin/env bash
# Formal proofs of the shadowed registers

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${FORMAL_BUILD:-$here/../../build/formal}
limit=${FORMAL_TIMEOUT:-1200}
mkdir -p "$build"

# Run each proof and keep its verdict. A proof that does not close counts as a failure.
cd "$here"
failed=0
for sby in "$here"/*.sby; do
  name=$(basename "$sby" .sby)
  echo "proving $name"
  timeout "$limit" sby -f -d "$build/$name" "$sby" > "$build/$name.log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && grep -q 'DONE (PASS' "$build/$name.log"; then
    echo "  PASS $name"
  else
    echo "  FAIL $name (exit code $code), see $build/$name.log"
    grep -e 'summary:' -e 'ERROR' "$build/$name.log" | tail -n 4 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

echo "$failed proofs failed"
[ "$failed" -eq 0 ]
