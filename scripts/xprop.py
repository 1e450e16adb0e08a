#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axi_awvalid",
           "m_axi_wvalid", "m_axi_wlast", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
           "ring_out_valid"]


class CheckError(Exception):
    pass


def say(text):
    print(f"xprop: {text}", flush=True)


def drop_reset(source, signal, target):
    """Copy one RTL file without the reset value of one register."""
    lines = open(source).read().split("\n")
    pattern = re.compile(r"\s*%s\s*<=\s*(1'b[01]|'[01]|[01]);\s*" % re.escape(signal))
    hits = [number for number, line in enumerate(lines) if pattern.fullmatch(line)]
    if len(hits) != 1:
        raise CheckError(f"{source} has {len(hits)} constant assignments to {signal}, not one")
    say(f"removed the reset of {signal} at {source}:{hits[0] + 1}")
    lines[hits[0]] = ""
    with open(target, "w") as output:
        output.write("\n".join(lines))


def read_results(output):
    results = {}
    summary = None
    unparsed = []
    for line in output.splitlines():
        if not line.strip():
            continue
        result = re.fullmatch(r"xprop: (\w+) (?:known in (\d+) of (\d+) samples PASS"
                              r"|unknown in (\d+) of (\d+) samples, first at ([\d.]+) ps FAIL)", line)
        total = re.fullmatch(r"xprop: (\d+) passed, (\d+) failed", line)
        progress = re.fullmatch(r"xprop: (rst_isp_n and rst_mem_n|rst_ring_n) released at [\d.]+ ps"
                                r"|xprop: readies raised at [\d.]+ ps", line)
        if result and result.group(1) in OUTPUTS:
            results[result.group(1)] = line
            print(line, flush=True)
        elif total:
            summary = (int(total.group(1)), int(total.group(2)))
        elif progress:
            print(line, flush=True)
        else:
            unparsed.append(line)
    return results, summary, unparsed


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--design", required=True, help="design.json with the RTL file list")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(__file__), "xprop_tb.sv"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    parser.add_argument("--drop-reset", nargs=2, metavar=("FILE", "REGISTER"),
                        help="remove one register's reset in a copy of the RTL first")
    args = parser.parse_args()

    # Collect the inputs
    if not os.path.isfile(args.design):
        raise CheckError(f"missing input {args.design}")
    sources = json.load(open(args.design))["files"]
    for path in [*sources, *args.models, args.testbench]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(args.build, exist_ok=True)

    # Copy the RTL to change one file, for the bad case
    if args.drop_reset:
        changed, signal = args.drop_reset
        if changed not in sources:
            raise CheckError(f"{changed} is not an RTL file of the design")
        copy_dir = os.path.join(args.build, "rtl")
        shutil.rmtree(copy_dir, ignore_errors=True)
        os.makedirs(copy_dir)
        copies = []
        for path in sources:
            target = os.path.join(copy_dir, os.path.basename(path))
            if path == changed:
                drop_reset(path, signal, target)
            else:
                shutil.copyfile(path, target)
            copies.append(target)
        sources = copies

    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as output:
        for path in [*sources, *args.models, args.testbench]:
            output.write(os.path.abspath(path) + "\n")

    # Simulate
    log = os.path.join(args.build, "simulation.log")
    say(f"{len(sources)} RTL files from unknown state through reset, log in {log}")
    command = shlex.split(args.simulate) + ["xprop_tb", file_list, "rtl"]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired as expired:
        open(log, "w").write(expired.stdout or "")
        say(f"FAIL simulation timed out after {args.timeout} s")
        return 1
    open(log, "w").write(run.stdout)
    results, summary, unparsed = read_results(run.stdout)

    # Judge the run
    failed = 0
    for name in OUTPUTS:
        if name not in results:
            say(f"FAIL {name}: no result")
            failed += 1
        elif not results[name].endswith(" PASS"):
            failed += 1
    for line in unparsed[:10]:
        say(f"FAIL unparsed line: {line}")
    if run.returncode != 0:
        say(f"FAIL simulator exit code {run.returncode}")
    if summary is None:
        say("FAIL the testbench gave no summary")
    ok = failed == 0 and not unparsed and run.returncode == 0 and summary == (len(OUTPUTS), 0)
    say(f"{len(OUTPUTS) - failed} passed, {failed} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
