#!/usr/bin/env python3
"""Fan-in cones of new and changed registers, for a functional ECO"""

import argparse
import re
import sys


def fail(message):
    print(f"eco cones: FAIL {message}")
    sys.exit(1)


# Read pin directions and sequential cells from the LEF views
def read_lefs(paths):
    outputs = {}
    sequential = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"input {path}: {error.strerror}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            pins = re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M)
            outputs[name] = {pin for pin, pin_body in pins if re.search(r"DIRECTION OUTPUT", pin_body)}
            if any(pin.upper() == "CLK" for pin, _ in pins):
                sequential.add(name)
    return outputs, sequential


# Expand one connection into bit nets, most significant first
def connection_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression.strip("{} ").split(",")]
        return [net_name(part) for part in parts if part]
    if not expression:
        return []
    return [net_name(expression)]


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


# Read a flat netlist: cells with their master and pin nets
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)


def read_netlist(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"input {path}: {error.strerror}")
    body = text[text.index(";") + 1:]
    cells = {}
    for statement in STATEMENT.finditer(body):
        master, name, pins = statement.groups()
        if master in ("input", "output", "wire", "module", "inout"):
            continue
        if master not in masters:
            fail(f"unparsed cell {name} of unknown master {master} in {path}")
        connections = {}
        for pin in PIN.finditer(pins):
            bits = connection_bits(pin.group(2))
            if len(bits) == 1:
                connections[pin.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin.group(1)}[{index}]"] = bit
        cells[net_name(name)] = (master, connections)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def register_base(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="file of changed register patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, sequential = read_lefs(args.lef)
    new = read_netlist(args.new, outputs)
    start = read_netlist(args.start, outputs)
    print(f"eco cones: {len(new)} cells in the new netlist, {len(start)} in the start layout")

    # Registers of both netlists, by name without the mapping suffix
    def registers(cells):
        return {register_base(name): name for name, (master, _) in cells.items() if master in sequential}

    new_registers = registers(new)
    start_registers = registers(start)
    gone = sorted(set(start_registers) - set(new_registers))
    gone = [name for name in gone if not name.startswith(("scan_lockup", "clkgate"))]
    if gone:
        fail(f"{len(gone)} registers of the start layout are missing in the new netlist, e.g. {gone[:5]}")
    added = sorted(set(new_registers) - set(start_registers))
    try:
        patterns = [line.split("#")[0].strip() for line in open(args.changed)]
    except OSError as error:
        fail(f"input {args.changed}: {error.strerror}")
    patterns = [pattern for pattern in patterns if pattern]
    changed = sorted(name for name in new_registers if name in start_registers
                     and any(matches(name, pattern) for pattern in patterns))
    for pattern in patterns:
        if not any(matches(name, pattern) for name in new_registers):
            fail(f"changed register pattern {pattern} matches nothing")
    print(f"eco cones: {len(added)} new registers, {len(changed)} changed registers")

    # Find the driver of every net of the new netlist
    driver = {}
    for name, (master, connections) in new.items():
        for pin, net in connections.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    # Walk each root's data input back to registers, macros and ports
    cone = set()
    boundary = set()
    stack = []
    for base in added + changed:
        master, connections = new[new_registers[base]]
        stack.extend(net for pin, net in connections.items() if pin not in outputs[master] and pin != "CLK")
    while stack:
        net = stack.pop()
        if net in boundary or net in driver and driver[net][0] in cone:
            continue
        if net not in driver:
            boundary.add(net)
            continue
        name, _ = driver[net]
        master, connections = new[name]
        if master in sequential or name not in new or master.startswith("fake"):
            boundary.add(net)
            continue
        cone.add(name)
        stack.extend(net for pin, net in connections.items() if pin not in outputs[master])
    print(f"eco cones: {len(cone)} gates in the cones, {len(boundary)} nets at their edge")

    # Resolve each edge net in the start layout
    start_port_loads = {}
    for name, (master, connections) in start.items():
        for pin, net in connections.items():
            if pin not in outputs[master]:
                start_port_loads.setdefault(net, []).append((name, master, pin))
    edge = {}
    for net in sorted(boundary):
        if net in driver:
            name, pin = driver[net]
            base = register_base(name)
            if base in added:
                continue
            start_name = start_registers.get(base, name if name in start else None)
            if start_name is None:
                fail(f"edge net {net} is driven by {name}, which the start layout lacks")
            start_net = start[start_name][1].get(pin)
            if start_net is None:
                fail(f"edge net {net}: {start_name} has no pin {pin} in the start layout")
            edge[net] = ("net", start_net)
        else:
            # Take a port through its input buffer, where the layout has one
            loads = start_port_loads.get(net, [])
            buffers = [load for load in loads if load[1].startswith("BUF")]
            if len(loads) == 1 and buffers:
                name, master, _ = buffers[0]
                out_pin = next(iter(outputs[master]))
                edge[net] = ("net", start[name][1][out_pin])
            elif loads:
                edge[net] = ("net", net)
            else:
                fail(f"edge net {net} has no driver in the new netlist and no loads in the start layout")

    # Write the cells, the nets and the roots as Tcl lists
    internal = {}
    def tcl_net(net):
        if net in edge:
            return ["net", edge[net][1]]
        if net not in internal:
            internal[net] = f"eco_peak_net_{len(internal)}"
        return ["net", internal[net]]

    def braced(items):
        return "{" + " ".join(braced(item) if isinstance(item, list) else "{" + item + "}" for item in items) + "}"

    lines = ["# Generated by scripts/eco_cones.py from the patched RTL's netlist; do not edit"]
    gates = []
    for index, name in enumerate(sorted(cone)):
        master, connections = new[name]
        pins = []
        for pin, net in sorted(connections.items()):
            pins.append([pin] + tcl_net(net))
        gates.append([f"eco_peak_cell_{index}", master] + [pins])
    flops = []
    for base in added:
        name = new_registers[base]
        master, connections = new[name]
        pins = []
        for pin, net in sorted(connections.items()):
            if pin == "CLK":
                pins.append([pin, "clock", net])
            else:
                pins.append([pin] + tcl_net(net))
        # Escape the bit index as the layout's own register names do, so
        # that readers of the DEF take it as part of the name
        flops.append([re.sub(r"(?<!\\)([\[\]])", r"\\\1", name), master, pins])
    roots = []
    for base in changed:
        master, connections = new[new_registers[base]]
        roots.append([start_registers[base], "D"] + tcl_net(connections["D"]))
    lines.append(f"set eco_gates {braced(gates)}")
    lines.append(f"set eco_flops {braced(flops)}")
    lines.append(f"set eco_roots {braced(roots)}")
    lines.append(f"set eco_nets {braced(sorted(set(internal.values())))}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco cones: {len(gates)} gates, {len(flops)} flops, {len(roots)} rewired registers, "
          f"{len(internal)} new nets, written to {args.out}")


if __name__ == "__main__":
    main()
