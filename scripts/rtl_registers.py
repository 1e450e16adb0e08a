#!/usr/bin/env python3
"""Registers of the RTL by unit: held under an enable, loaded every cycle,
and with a synchronous reset, from Yosys's word-level flops after proc,
memory and opt_dff (the dump that make area-breakdown writes). The macros'
models are left out. Exit 1 on a missing or empty dump, or a flop it can't
read."""
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from area_breakdown import unit_of  # noqa: E402

path = sys.argv[1]
try:
    text = open(path).read()
except OSError:
    print(f"rtl registers: FAIL input: {path} is missing")
    sys.exit(1)
regs = collections.defaultdict(lambda: collections.Counter())
names = collections.defaultdict(lambda: collections.Counter())
cells = 0
for match in re.finditer(r"^  cell (\$\S+) \S+\n(.*?)^  end", text, re.S | re.M):
    kind, body = match.group(1), match.group(2)
    width = re.search(r"parameter \\WIDTH (\d+)", body)
    q = re.search(r"connect \\Q (.+)", body)
    if not width or not q:
        print(f"rtl registers: FAIL unreadable flop {kind}")
        sys.exit(1)
    bits = int(width.group(1))
    name = q.group(1).strip().lstrip("{").strip().split()[0].lstrip("\\")
    # The macros' own models are not synthesized
    if ".u_macro." in name or name.endswith(".u_macro"):
        continue
    unit = unit_of(name)
    enable = kind in ("$dffe", "$sdffe", "$sdffce", "$adffe")
    reset = kind in ("$sdff", "$sdffe", "$sdffce")
    regs[unit]["registers"] += bits
    regs[unit]["hold" if enable else "load"] += bits
    regs[unit]["reset"] += bits if reset else 0
    regs[unit]["async"] += bits if kind.startswith("$adff") else 0
    names[unit][(re.sub(r"\[\d+\]", "", name), kind)] += bits
    cells += 1
if not cells:
    print(f"rtl registers: FAIL no flops in {path}")
    sys.exit(1)
cols = ["registers", "hold", "load", "reset"]
print(f"{'unit':26s}" + "".join(f"{c:>11s}" for c in cols))
for unit in sorted(regs, key=lambda u: -regs[u]["registers"]):
    print(f"{unit:26s}" + "".join(f"{regs[unit][c]:11d}" for c in cols))
print(f"{'all':26s}" + "".join(f"{sum(r[c] for r in regs.values()):11d}" for c in cols))
if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as out:
        for unit in sorted(names):
            for (name, kind), bits in sorted(names[unit].items(), key=lambda x: -x[1]):
                out.write(f"{unit} {name} {kind} {bits}\n")
