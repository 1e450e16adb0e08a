#!/usr/bin/env bash
# Install and check what the build and the checks use
set -euo pipefail

# install Debian packages that are missing
packages=()
command -v make >/dev/null || packages+=(make)
command -v python3 >/dev/null || packages+=(python3)
command -v rsync >/dev/null || packages+=(rsync)
if [ "${#packages[@]}" -gt 0 ]; then
  echo "installing: ${packages[*]}"
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${packages[@]}"
fi

# check the installed tools
missing=0
for tool in signoff verilator yosys sby yices-smt2 openroad sta make python3; do
  if command -v "$tool" >/dev/null; then
    echo "found $tool"
  else
    echo "MISSING $tool"
    missing=1
  fi
done
make -s -f tools/tools.mk check-tools
exit "$missing"
