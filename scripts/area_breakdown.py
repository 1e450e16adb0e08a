#!/usr/bin/env python3
"""Standard-cell area of a floorplan by unit and by cell class.

Reads the floorplan DEF (the component list that the floorplan check counts)
and the cells' LEF views, and sorts every component into one class:

  macros            the SRAM macros
  scan flops        SDF* cells
  plain flops       other flops (reset synchronizers)
  hold multiplexers the gate that drives a flop's D pin and takes that flop's
                    own output back, directly or through one inverter
  reset gates       the gate that drives a flop's D pin and takes a reset net,
                    where it is not a hold multiplexer
  buffers/inverters BUF* and INV* cells (the inverters that give a flop's true
                    output are counted apart as 'of which Q inverters')
  clock gates       ICG* cells
  taps and ties     TAPCELL*, TIEHI*, TIELO*
  other logic       everything else

A reset net is a reset port, the output of a reset synchronizer flop, or the
output of a gate whose inputs are all reset nets, test_mode or scan_en.

Each gate is given the unit of the flop or macro whose input cone reaches it
first, in a search back from every flop's D pin and every macro input at once.
Each flop counts as holding (it has a hold multiplexer or sits behind a clock
gate that synthesis inferred) or loading every cycle. Synthesis merges most
synchronous resets into the gate before the D pin, so the resets are counted
from the RTL instead (scripts/rtl_registers.py).

Exit 1 when an input is missing or a component's master has no LEF view.
"""
import argparse
import collections
import json
import re
import sys

CLASSES = ["scan flops", "plain flops", "hold multiplexers", "reset gates",
           "other logic", "buffers/inverters", "clock gates", "taps and ties"]
RESET_SOURCES = re.compile(r"^(rst_isp_n|rst_mem_n|rst_ring_n)$")
RESET_FLOPS = re.compile(r"^(u_resets\.|u_ring_reset\.|u_config\.u_ring_reset\.)")
NEUTRAL = {"test_mode", "scan_en"}


def fail(text):
    print(f"area breakdown: FAIL {text}")
    sys.exit(1)


def read_lefs(paths):
    size, outputs = {}, collections.defaultdict(set)
    for path in paths:
        try:
            text = open(path).read()
        except OSError:
            fail(f"input: {path} is missing")
        macro = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                size[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return size, outputs


def read_def(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"input: {path} is missing")
    comps, nets = {}, {}
    section = None
    buffer = ""
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("COMPONENTS"):
            section = "comp"
            continue
        if stripped.startswith("END COMPONENTS"):
            section = None
            continue
        if re.match(r"^NETS\b", stripped):
            section = "net"
            continue
        if stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        buffer += " " + stripped
        if not stripped.endswith(";"):
            continue
        record, buffer = buffer.strip(), ""
        match = re.match(r"^-\s+(\S+)\s+(\S+)", record)
        if not match:
            continue
        if section == "comp":
            comps[match.group(1).replace("\\", "")] = match.group(2)
        else:
            net = match.group(1).replace("\\", "")
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)
            nets[net] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if not comps or not nets:
        fail(f"input: {path} has no components or no nets")
    return comps, nets


def unit_of(name):
    name = re.sub(r"\$.*", "", name)
    parts = name.split(".")
    first = re.sub(r"\[\d+\]", "", parts[0])
    if first == "g_codec" and len(parts) > 1:
        return "g_codec." + parts[1] if parts[1] in ("u_enc", "u_dec") else "g_codec"
    if first in ("u_store", "u_dram") and len(parts) > 2:
        return first + "." + re.sub(r"\[\d+\]", "", parts[1])
    if len(parts) == 1:
        return "(top)"
    return first


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    size, outputs = read_lefs(args.lef)
    comps, nets = read_def(args.def_file)
    missing = sorted({m for m in comps.values() if m not in size})
    if missing:
        fail(f"master without LEF view: {', '.join(missing[:5])}")

    # Pins of each instance, and the driver of each net
    inst_pins = collections.defaultdict(dict)
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if RESET_SOURCES.match(pin) or pin in NEUTRAL:
                    driver.setdefault(net, ("PIN", pin))
                continue
            inst_pins[inst][pin] = net
            if inst in comps and pin in outputs[comps[inst]]:
                driver[net] = (inst, pin)

    def is_flop(master):
        return master.startswith(("SDF", "DFF", "ASYNC"))

    def inputs(inst):
        master = comps[inst]
        return [net for pin, net in inst_pins[inst].items() if pin not in outputs[master]]

    # Reset nets: ports, synchronizer outputs and pure reset gates
    reset_nets = {net for net, (inst, pin) in driver.items()
                  if (inst == "PIN" and RESET_SOURCES.match(pin))
                  or (inst != "PIN" and is_flop(comps[inst]) and RESET_FLOPS.match(inst))}
    neutral_nets = {net for net, (inst, pin) in driver.items() if inst == "PIN" and pin in NEUTRAL}
    changed = True
    while changed:
        changed = False
        for net, (inst, pin) in driver.items():
            if net in reset_nets or inst == "PIN" or is_flop(comps[inst]):
                continue
            ins = inputs(inst)
            if ins and all(n in reset_nets or n in neutral_nets for n in ins) and any(n in reset_nets for n in ins):
                reset_nets.add(net)
                changed = True

    flops = [i for i, m in comps.items() if is_flop(m)]
    cls = {}
    q_inverters = set()
    flop_info = {}
    for flop in flops:
        master = comps[flop]
        cls[flop] = "scan flops" if master.startswith("SDF") else "plain flops"
        qn = inst_pins[flop].get("QN") or inst_pins[flop].get("Q")
        own = {qn}
        for inst, pin in nets.get(qn, []):
            if inst in comps and comps[inst].startswith("INV"):
                out = [n for p, n in inst_pins[inst].items() if p in outputs[comps[inst]]]
                own.update(out)
                q_inverters.add(inst)
        d_net = inst_pins[flop].get("D")
        holds = resets = False
        src = driver.get(d_net)
        if d_net in reset_nets:
            resets = True
        if src and src[0] != "PIN":
            gate = src[0]
            gate_in = set(inputs(gate))
            if not is_flop(comps[gate]) and not comps[gate].startswith(("TIE",)):
                if gate_in & own:
                    holds = True
                    cls.setdefault(gate, "hold multiplexers")
                # A reset reaches the D pin within two gates: the gates on that
                # way that take a reset net are reset gates
                level = [gate]
                for depth in range(2):
                    following = []
                    for g in level:
                        g_in = set(inputs(g))
                        if g_in & reset_nets:
                            resets = True
                            if g != gate or not holds:
                                cls.setdefault(g, "reset gates")
                        for n in g_in - own:
                            s2 = driver.get(n)
                            if s2 and s2[0] != "PIN" and not is_flop(comps[s2[0]]) and n not in reset_nets:
                                following.append(s2[0])
                    level = following
        clock_driver = driver.get(inst_pins[flop].get("CLK"))
        if clock_driver and clock_driver[0] != "PIN" and clock_driver[0].startswith("clockgate"):
            holds = True
        flop_info[flop] = (holds, resets)

    for inst, master in comps.items():
        if inst in cls:
            continue
        if size[master] > 50:
            cls[inst] = "macros"
        elif master.startswith("ICG"):
            cls[inst] = "clock gates"
        elif master.startswith(("TAPCELL", "TIEHI", "TIELO")):
            cls[inst] = "taps and ties"
        elif master.startswith(("BUF", "INV", "HB")):
            cls[inst] = "buffers/inverters"
        else:
            cls[inst] = "other logic"

    # Units: flops and macros by name, gates by the first cone that reaches them
    unit = {}
    frontier = collections.deque()
    for inst, master in comps.items():
        if is_flop(master) or cls[inst] == "macros":
            unit[inst] = unit_of(inst)
            frontier.append(inst)
    while frontier:
        inst = frontier.popleft()
        for net in inputs(inst):
            src = driver.get(net)
            if not src or src[0] == "PIN" or src[0] in unit:
                continue
            unit[src[0]] = unit[inst]
            frontier.append(src[0])
    for inst in comps:
        unit.setdefault(inst, "(no cone)" if cls[inst] not in ("taps and ties",) else "(taps and ties)")

    area = collections.defaultdict(float)
    count = collections.defaultdict(int)
    for inst, master in comps.items():
        area[(unit[inst], cls[inst])] += size[master]
        count[(unit[inst], cls[inst])] += 1
    q_area = sum(size[comps[i]] for i in q_inverters)

    units = sorted({u for u, _ in area}, key=lambda u: -sum(area[(u, c)] for c in CLASSES))
    total_cells = sum(v for (u, c), v in area.items() if c != "macros")
    total = sum(area.values())
    print(f"area breakdown: {len(comps)} components, {total:.1f} um2 in all, "
          f"{total_cells:.1f} um2 of standard cells, {total - total_cells:.1f} um2 of macros")
    header = f"{'unit':26s}" + "".join(f"{c:>13s}" for c in ["all"] + CLASSES)
    print(header)
    for u in units:
        cells = sum(area[(u, c)] for c in CLASSES)
        if cells == 0:
            continue
        print(f"{u:26s}{cells:13.1f}" + "".join(f"{area[(u, c)]:13.1f}" for c in CLASSES))
    print(f"{'all':26s}{total_cells:13.1f}" + "".join(f"{sum(area[(u, c)] for u in units):13.1f}" for c in CLASSES))
    print(f"area breakdown: of the buffers and inverters, {len(q_inverters)} Q inverters, {q_area:.1f} um2")

    regs = collections.defaultdict(lambda: [0, 0, 0, 0])
    for flop, (holds, resets) in flop_info.items():
        r = regs[unit_of(flop)]
        r[0] += 1
        r[1] += holds
        r[2] += not holds
        r[3] += resets
    print(f"{'unit':26s}{'registers':>11s}{'hold':>9s}{'load':>9s}")
    for u in sorted(regs, key=lambda u: -regs[u][0]):
        r = regs[u]
        print(f"{u:26s}{r[0]:11d}{r[1]:9d}{r[2]:9d}")
    tot = [sum(r[i] for r in regs.values()) for i in range(3)]
    print(f"{'all':26s}{tot[0]:11d}{tot[1]:9d}{tot[2]:9d}")

    if args.json:
        json.dump({
            "total_um2": total, "cells_um2": total_cells,
            "area": {f"{u}|{c}": round(v, 3) for (u, c), v in area.items()},
            "count": {f"{u}|{c}": v for (u, c), v in count.items()},
            "q_inverters": len(q_inverters), "q_inverter_um2": q_area,
            "registers": regs,
        }, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
