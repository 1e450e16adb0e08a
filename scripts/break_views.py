#!/usr/bin/env python3
# Broken copy of the hand-off views for a bad case

import argparse
import hashlib
import os
import re
import shutil
import sys


class CaseError(Exception):
    pass


def say(text):
    print(f"break views: {text}", flush=True)


# LEF edits

def lef_pin_lines(lines, pin):
    """First and last line numbers of one pin's block."""
    start = next((i for i, line in enumerate(lines) if line.split() == ["PIN", pin]), None)
    if start is None:
        raise CaseError(f"no pin {pin} in the LEF")
    end = next(i for i in range(start, len(lines)) if lines[i].split() == ["END", pin])
    return start, end


def move_pin(lines, pin, edge):
    """Put a pin's shapes against another edge of the die."""
    size = next(line for line in lines if line.split()[:1] == ["SIZE"]).split()
    width, height = float(size[1]), float(size[3])
    start, end = lef_pin_lines(lines, pin)
    for i in range(start, end):
        words = lines[i].split()
        if words[:1] != ["RECT"]:
            continue
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        if edge == "east":
            x1, x2 = width - (x2 - x1), width
        elif edge == "west":
            x1, x2 = 0.0, x2 - x1
        elif edge == "north":
            y1, y2 = height - (y2 - y1), height
        elif edge == "south":
            y1, y2 = 0.0, y2 - y1
        else:
            raise CaseError(f"unknown edge {edge}")
        lines[i] = f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n"


def change_pin_layer(lines, pin, layer):
    start, end = lef_pin_lines(lines, pin)
    for i in range(start, end):
        if lines[i].split()[:1] == ["LAYER"]:
            lines[i] = re.sub(r"LAYER \S+", f"LAYER {layer}", lines[i])


def rename_pin(lines, pin, name):
    start, end = lef_pin_lines(lines, pin)
    lines[start] = lines[start].replace(pin, name)
    lines[end] = lines[end].replace(pin, name)


def resize(lines, width, height):
    index = next(i for i, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
    lines[index] = f"  SIZE {width} BY {height} ;\n"


def remove_obstruction(lines, layer, count):
    """Drop the first obstruction shapes on one layer."""
    start = next(i for i, line in enumerate(lines) if line.split() == ["OBS"])
    keep, on_layer, removed = lines[:start], False, 0
    for line in lines[start:]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            on_layer = words[1] == layer
        elif on_layer and words[:1] == ["RECT"] and removed < int(count):
            removed += 1
            continue
        keep.append(line)
    if removed < int(count):
        raise CaseError(f"only {removed} obstruction shapes on {layer}")
    lines[:] = keep


def add_lef_line(lines, pin, *words):
    """Put a line behind a pin's first shape."""
    start, end = lef_pin_lines(lines, pin)
    first = next(i for i in range(start, end) if lines[i].split()[:1] == ["RECT"])
    lines.insert(first + 1, f"        {' '.join(words)}\n")


# Liberty edits

def timing_group(lines, pin, clock, kind):
    """First and last line numbers of one timing group of a pin."""
    start = next((i for i, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        raise CaseError(f"no pin {pin} in the Liberty")
    i = start + 1
    while i < len(lines) and not lines[i].strip().startswith("pin("):
        if lines[i].strip() == "timing() {":
            depth, end = 0, i
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            block = "".join(lines[i:end + 1])
            if f'related_pin : "{clock}";' in block and f"timing_type : {kind};" in block:
                return i, end
            i = end
        i += 1
    raise CaseError(f"no {kind} arc of {pin} to {clock}")


def shift_arc(lines, pin, clock, kind, delta):
    """Add a delay to every value of one timing arc."""
    start, end = timing_group(lines, pin, clock, kind)
    for i in range(start, end + 1):
        if "values(" in lines[i] or lines[i].lstrip().startswith('"'):
            lines[i] = re.sub(r"-?\d+(?:\.\d+)?",
                              lambda match: f"{float(match.group(0)) + float(delta):g}", lines[i])


def drop_arc(lines, pin, clock, kind):
    start, end = timing_group(lines, pin, clock, kind)
    del lines[start:end + 1]


# Other files

def append_line(lines, *words):
    lines.append(" ".join(words) + "\n")


def make_stale(lines):
    """Change a file without listing it anew in the manifest."""
    lines.append("#\n")


def truncate(lines):
    """Keep the first half of a file."""
    lines[:] = lines[:len(lines) // 2]


# Each line of a case names an edit, the file by its suffix, and the operands
EDITS = {
    "pin-edge": move_pin,
    "pin-layer": change_pin_layer,
    "pin-rename": rename_pin,
    "size": resize,
    "obstruction": remove_obstruction,
    "lef-line": add_lef_line,
    "arc-shift": shift_arc,
    "arc-drop": drop_arc,
    "append": append_line,
    "stale": make_stale,
    "truncate": truncate,
    "remove": None,
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the good views")
    parser.add_argument("--case", required=True, help="folder of the case, with edit.txt")
    parser.add_argument("--out", required=True, help="folder for the broken copy")
    args = parser.parse_args()
    design = os.environ["DESIGN"]

    try:
        folder = os.path.join(args.out, "handoff")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        names = sorted(os.listdir(args.handoff))

        # Apply each edit of the case to a copy of its file
        copies, removed, stale = {}, set(), set()
        for line in open(os.path.join(args.case, "edit.txt")):
            words = line.split()
            if not words:
                continue
            if words[0] not in EDITS or len(words) < 2:
                raise CaseError(f"unparsed edit {line.strip()}")
            edit, target, operands = EDITS[words[0]], design + words[1], words[2:]
            if target not in names:
                raise CaseError(f"no {target} in {args.handoff}")
            if edit is None:
                removed.add(target)
            else:
                if target not in copies:
                    copies[target] = open(os.path.join(args.handoff, target)).readlines()
                edit(copies[target], *operands)
                if edit is make_stale:
                    stale.add(target)
            say(f"{target}: {' '.join(words)}")

        # Link the other views, and write the copies
        for name in names:
            if name not in removed and name not in copies and name != "MANIFEST.txt":
                os.symlink(os.path.abspath(os.path.join(args.handoff, name)), os.path.join(folder, name))
        for name, lines in copies.items():
            with open(os.path.join(folder, name), "w") as stream:
                stream.writelines(lines)

        # List the copies in the manifest, unless the case wants it stale
        manifest = []
        for line in open(os.path.join(args.handoff, "MANIFEST.txt")):
            fields = line.split()
            if fields and fields[0] in copies and fields[0] not in stale:
                line = line.replace(fields[-1], sha256(os.path.join(folder, fields[0])))
            manifest.append(line)
        with open(os.path.join(folder, "MANIFEST.txt"), "w") as stream:
            stream.writelines(manifest)
    except (CaseError, OSError, IndexError, StopIteration, TypeError, ValueError) as error:
        say(f"FAIL {args.case}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
