#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;=:])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

INVERTING = ("INV",)
BUFFERS = ("BUF", "HB")
LATCHES = ("DLL", "DHL")


class CheckError(Exception):
    pass


def say(text):
    print(f"scan shift: {text}", flush=True)


class Netlist:
    """Flat gate-level netlist of one module, as the layout flow writes it."""

    def __init__(self, path, top):
        self.path = path
        self.text = open(path).read()
        self.top = top
        self.ports = {}
        self.instances = {}
        self.spans = {}
        self.aliases = {}
        self.parse()

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                line = self.text.count("\n", 0, match.start()) + 1
                raise CheckError(f"{self.path}:{line}: unparsed text {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            yield kind, value, match.start(), match.end()

    def parse(self):
        statements = []
        current = []
        for token in self.tokens():
            current.append(token)
            if token[1] == ";" and token[0] == "symbol":
                statements.append(current)
                current = []
        if current and [value for _, value, _, _ in current] != ["endmodule"]:
            raise CheckError(f"{self.path}: text after the last statement")

        # Read each statement, and refuse any that is not understood
        in_module = False
        for statement in statements:
            words = [value for _, value, _, _ in statement]
            if words[0] == "endmodule":
                words = words[1:]
                statement = statement[1:]
                in_module = False
                if not words:
                    continue
            if words[0] == "module":
                if words[1] != self.top:
                    raise CheckError(f"{self.path}: module {words[1]} is not {self.top}")
                in_module = True
                continue
            if not in_module:
                raise CheckError(f"{self.path}: statement outside the module: {' '.join(words[:6])}")
            if words[0] in ("input", "output", "inout", "wire"):
                self.declaration(words)
            elif words[0] == "assign":
                self.assignment(words)
            else:
                self.instance(statement)
        if not self.instances:
            raise CheckError(f"{self.path}: no cells")

    def declaration(self, words):
        width = 1
        names = words[1:-1]
        if names[0] == "[":
            if len(names) < 6 or names[2] != ":" or names[4] != "]":
                raise CheckError(f"unparsed declaration: {' '.join(words)}")
            width = abs(int(names[1]) - int(names[3])) + 1
            names = names[5:]
        if words[0] != "wire":
            for name in names:
                if name != ",":
                    self.ports[name] = (words[0], width)

    def net(self, words, index):
        """Read one net reference; return its name and the next index."""
        name = words[index]
        if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            return f"{name}[{words[index + 2]}]", index + 4
        return name, index + 1

    def assignment(self, words):
        left, index = self.net(words, 1)
        if words[index] != "=":
            raise CheckError(f"unparsed assignment: {' '.join(words)}")
        right, index = self.net(words, index + 1)
        if words[index] != ";":
            raise CheckError(f"unparsed assignment: {' '.join(words)}")
        self.aliases.setdefault(right, []).append(left)

    def instance(self, statement):
        words = [value for _, value, _, _ in statement]
        if len(words) < 4 or words[2] != "(":
            raise CheckError(f"unparsed statement: {' '.join(words[:8])}")
        master, name = words[0], words[1]
        pins = {}
        index = 3
        while words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise CheckError(f"unparsed connection in {name}: {' '.join(words[index:index + 6])}")
            pin = words[index + 1]
            index += 3
            if words[index] == ")":
                pins[pin] = None
            elif words[index] == "{":
                depth = 0
                while True:
                    if words[index] == "{":
                        depth += 1
                    elif words[index] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                index += 1
                pins[pin] = "{...}"
            else:
                pins[pin], index = self.net(words, index)
            if words[index] != ")":
                raise CheckError(f"unparsed connection in {name}: pin {pin}")
            index += 1
        if words[index + 1] != ";":
            raise CheckError(f"unparsed statement end in {name}")
        self.instances[name] = (master, pins)
        self.spans[name] = (statement[0][2], statement[-1][3])

    def edit_pin(self, name, pin, value, target):
        """Write a copy of the netlist with one pin of one cell tied to a value."""
        start, end = self.spans[name]
        text = self.text[start:end]
        edited, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({value})", text)
        if count != 1:
            raise CheckError(f"cell {name} has no single pin {pin}")
        with open(target, "w") as output:
            output.write(self.text[:start] + edited + self.text[end:])


def kind_of(master, pins):
    if "SI" in pins and "QN" in pins:
        return "flop"
    if master.startswith(LATCHES):
        return "latch"
    if master.startswith(INVERTING):
        return "inverter"
    if master.startswith(BUFFERS):
        return "buffer"
    return "other"


def trace_chains(netlist):
    """Follow each chain from scan_in to scan_out through SI and QN."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        kind = kind_of(master, pins)
        pin = {"flop": "SI", "latch": "D", "inverter": "A", "buffer": "A"}.get(kind)
        if pin and pins.get(pin):
            loads.setdefault(pins[pin], []).append((name, kind))
    output_pin = {"flop": "QN", "latch": "Q", "inverter": "Y", "buffer": "Y"}

    # Find the next scan element behind a net, through buffers and inverters
    def next_elements(net, depth=0):
        found = []
        for port in [net, *netlist.aliases.get(net, [])]:
            if port.startswith("scan_out["):
                found.append(("port", port, 0))
        for name, kind in loads.get(net, []):
            if kind in ("flop", "latch"):
                found.append((kind, name, 0))
            elif depth < 64:
                master, pins = netlist.instances[name]
                for element, label, inversions in next_elements(pins.get("Y"), depth + 1):
                    found.append((element, label, inversions + (kind == "inverter")))
        return found

    kind, width = netlist.ports.get("scan_in", (None, 0))
    if kind != "input" or netlist.ports.get("scan_out", (None, 0)) != ("output", width):
        raise CheckError("the netlist has no scan_in and scan_out ports of one width")
    flop_names = {name for name, (master, pins) in netlist.instances.items()
                  if kind_of(master, pins) == "flop"}

    chains = []
    broken = []
    seen = set()
    for index in range(width):
        chain = {"index": index, "flops": [], "lockups": 0, "inverters": 0}
        net = f"scan_in[{index}]"
        while True:
            found = next_elements(net)
            if len(found) != 1:
                after = chain["flops"][-1] if chain["flops"] else net
                what = "nothing" if not found else ", ".join(label for _, label, _ in found[:3])
                broken.append(f"chain {index} after {after} reaches {what}")
                break
            element, label, inversions = found[0]
            chain["inverters"] += inversions
            if element == "port":
                if label != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends on {label}")
                break
            if label in seen:
                broken.append(f"chain {index} runs into {label} twice")
                break
            seen.add(label)
            if element == "flop":
                chain["flops"].append(label)
            else:
                chain["lockups"] += 1
            master, pins = netlist.instances[label]
            net = pins.get(output_pin[element])
            if net is None:
                broken.append(f"chain {index} stops at {label}, whose output is open")
                break
        chain["inverts"] = (len(chain["flops"]) + chain["inverters"]) % 2
        chains.append(chain)
    unchained = sorted(flop_names - seen)
    return chains, broken, unchained


def cell_library(netlist, cells_dir, target):
    """Write the kit's cell models once for each threshold voltage in use."""
    kit_files = sorted(glob.glob(os.path.join(cells_dir, "asap7sc7p5t_*.v")))
    if not kit_files:
        raise CheckError(f"no cell models in {cells_dir}")
    masters = {master for master, _ in netlist.instances.values()}
    flavours = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    text = [open(path).read() for path in kit_files]
    defined = set()
    with open(target, "w") as output:
        for flavour in flavours:
            for body in text:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body)
                defined.update(re.findall(r"^\s*module\s+(\S+)\s*\(", renamed, re.M))
                output.write(renamed + "\n")

        # Physical cells have no pins and no model
        for master in sorted(masters - defined):
            if master.startswith(("fakeram", "fakeregfile")):
                continue
            if any(pins for cell_master, pins in netlist.instances.values() if cell_master == master):
                raise CheckError(f"no model for cell {master}")
            output.write(f"module {master}; endmodule\n")


def write_map(chains, check_cycles, target):
    longest = max(len(chain["flops"]) for chain in chains)
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["inverts"]) for chain in chains)
    with open(target, "w") as output:
        output.write(f"""// Scan chains traced from the netlist

package scan_shift_map;
  localparam int CHAINS = {len(chains)};
  localparam int LONGEST = {longest};
  localparam int CHECK_CYCLES = {check_cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
endpackage
""")
    return longest


def read_results(output, chains):
    """Take the testbench's lines; any other line fails the run."""
    results = {}
    summary = None
    unparsed = []
    for line in output.splitlines():
        if not line.strip():
            continue
        chain = re.fullmatch(r"scan shift: chain (\d+) flops (\d+) checked (\d+) mismatches (\d+)"
                             r"(?: first at cycle (\d+))? (PASS|FAIL)", line)
        total = re.fullmatch(r"scan shift: (\d+) passed, (\d+) failed", line)
        if chain:
            results[int(chain.group(1))] = chain.groups()
        elif total:
            summary = (int(total.group(1)), int(total.group(2)))
        else:
            unparsed.append(line)
    return results, summary, unparsed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command")
    parser.add_argument("--check-cycles", type=int, default=300)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--cut", metavar="CHAIN:FLOP", help="tie the SI of one flop low first")
    parser.add_argument("--hold", metavar="CHAIN:FLOP", help="tie the SE of one flop low first")
    args = parser.parse_args()

    for path in [args.netlist, args.testbench, *args.models]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(args.build, exist_ok=True)

    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    say(f"{len(netlist.instances)} cells")

    # Make the bad case from a copy of the netlist
    for option, pin in ((args.cut, "SI"), (args.hold, "SE")):
        if option:
            chain_index, position = (int(part) for part in option.split(":"))
            chains, broken, _ = trace_chains(netlist)
            if broken:
                raise CheckError(f"the netlist to edit has broken chains: {broken[0]}")
            flop = chains[chain_index]["flops"][position]
            edited = os.path.join(args.build, f"{args.top}_edited.v")
            netlist.edit_pin(flop, pin, "1'b0", edited)
            say(f"tied {pin} of {flop} (chain {chain_index}, flop {position}) low in {edited}")
            netlist = Netlist(edited, args.top)

    # Trace the chains
    chains, broken, unchained = trace_chains(netlist)
    say(f"{len(chains)} chains traced from scan_in to scan_out")
    for chain in chains:
        say(f"chain {chain['index']}: {len(chain['flops'])} flops, {chain['lockups']} lockups, "
            f"{chain['inverters']} inverters, output {'inverted' if chain['inverts'] else 'true'}")
    lengths = [len(chain["flops"]) for chain in chains]
    say(f"{sum(lengths)} flops in {len(chains)} chains, longest {max(lengths)}, shortest {min(lengths)}")
    failures = [f"FAIL {text}" for text in broken]
    if unchained:
        failures.append(f"FAIL {len(unchained)} scan flops on no chain, such as {unchained[0]}")
    if failures:
        for text in failures:
            say(text)
        say("FAIL no simulation, because the chains are broken")
        return 1

    # Write the cell models, the chain map and the file list
    library = os.path.join(args.build, "cells.v")
    cell_library(netlist, args.cells, library)
    chain_map = os.path.join(args.build, "scan_shift_map.sv")
    longest = write_map(chains, args.check_cycles, chain_map)
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as output:
        for path in [library, *args.models, netlist.path, chain_map, args.testbench]:
            output.write(os.path.abspath(path) + "\n")

    # Simulate
    log = os.path.join(args.build, "simulation.log")
    say(f"shifting {longest + args.check_cycles} cycles, log in {log}")
    command = shlex.split(args.simulate) + ["scan_shift_tb", file_list, "gates"]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired as expired:
        open(log, "w").write(expired.stdout or "")
        say(f"FAIL simulation timed out after {args.timeout} s")
        return 1
    open(log, "w").write(run.stdout)
    results, summary, unparsed = read_results(run.stdout, chains)

    # Judge the run
    failed = 0
    for chain in chains:
        result = results.get(chain["index"])
        if result is None:
            say(f"FAIL chain {chain['index']}: no result")
            failed += 1
            continue
        _, flops, checked, mismatches, first, verdict = result
        if verdict != "PASS" or int(flops) != len(chain["flops"]) or int(checked) < args.check_cycles:
            say(f"FAIL chain {chain['index']}: {mismatches} of {checked} cycles wrong"
                + (f", first at cycle {first}" if first else ""))
            failed += 1
    for line in unparsed[:10]:
        say(f"FAIL unparsed line: {line}")
    if run.returncode != 0:
        say(f"FAIL simulator exit code {run.returncode}")
    if summary is None:
        say("FAIL the testbench gave no summary")
    ok = (failed == 0 and not unparsed and run.returncode == 0
          and summary == (len(chains), 0))
    say(f"{len(chains) - failed} passed, {failed} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
