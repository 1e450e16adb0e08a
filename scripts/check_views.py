#!/usr/bin/env python3
# Hand-off views against the final layout

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

# Largest difference allowed between a model value and the flat timing. On
# run 07 setup and hold agreed to 0.01 ps on most ports and by up to 2.8 ps
# on a few (m_axis_tready, m_axi_awready, ring_in), and the output arcs, read
# between load points up to 20 fF apart, by up to 1.1 ps. The tolerance
# leaves 2 ps over that for interpolation on another layout. The slow model
# read at the fast corner misses by 167 ps on the median arc.
TOLERANCE_PS = 5.0

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
MACHINE_PATH = re.compile(r"(^|[\s{\"'])/(opt|usr|home|work|var|tmp|root|etc)/")


class CheckError(Exception):
    pass


def say(text):
    print(f"check views: {text}", flush=True)


def group_name(port):
    """Bus name with its index replaced, or the scalar port."""
    return re.sub(r"\[\d+\]$", "[*]", port)


# Handed-over files

def handoff_files(design):
    """Names of every file of the hand-off folder."""
    return [f"{design}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef")] + \
        [f"{design}_{corner}.lib" for corner in CORNERS] + \
        [f"{design}_model_{corner}.sdc" for corner in CORNERS] + \
        [f"{design}_{mode}.sdc" for mode in MODES]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_files(folder, design, failures):
    """Each file is present, listed in the manifest, and unchanged since."""
    manifest = os.path.join(folder, "MANIFEST.txt")
    if not os.path.isfile(manifest):
        raise CheckError(f"no {manifest}")
    listed = {}
    for line in open(manifest):
        fields = line.split()
        if len(fields) >= 5 and re.fullmatch(r"[0-9a-f]{64}", fields[-1]):
            listed[fields[0]] = fields[-1]
    for name in handoff_files(design):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"missing input {path}")
        if name not in listed:
            failures.append(f"manifest {name}: not listed")
        elif listed[name] != sha256(path):
            failures.append(f"manifest {name}: changed since the manifest was written")
    say(f"{len(handoff_files(design))} files in {folder}, each as the manifest lists it")


def check_constraints(folder, design, failures):
    """The handed-over SDC source nothing and name no path of this machine."""
    for name in [f"{design}_{mode}.sdc" for mode in MODES] + \
            [f"{design}_model_{corner}.sdc" for corner in CORNERS]:
        bad = []
        for number, line in enumerate(open(os.path.join(folder, name)), 1):
            if re.match(r"\s*source\b", line) or MACHINE_PATH.search(line):
                bad.append(number)
        if bad:
            failures.append(f"constraints {name}: source or machine path on line {bad[0]}")
        else:
            say(f"{name} stands alone, with no source and no machine path")


# LEF and DEF

def lef_statements(path):
    """Lines of a LEF file as lists of words, without the closing semicolon."""
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].replace(";", " ;").split()
        if words and words[-1] == ";":
            words.pop()
        if ";" in words:
            raise CheckError(f"{path}:{number}: unparsed line, two statements")
        if words:
            yield number, words


def read_lef_macro(path, design):
    """Size, origin and pin shapes (layer, rect in um) of the design's macro."""
    macro = {"pins": {}}
    context = []
    pin = layer = None
    for number, words in lef_statements(path):
        key = words[0]
        where = f"{path}:{number}"
        if key == "END":
            if not context:
                if len(words) == 2 and words[1] == "LIBRARY":
                    continue
                raise CheckError(f"{where}: END without a block")
            context.pop()
            continue
        top = context[-1] if context else None
        if top is None:
            if key == "MACRO":
                if words[1:] != [design]:
                    raise CheckError(f"{where}: macro {' '.join(words[1:])}, not {design}")
                context.append("MACRO")
            elif key == "UNITS":
                context.append("UNITS")
            elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                raise CheckError(f"{where}: unparsed line {' '.join(words)}")
        elif top == "UNITS":
            if key == "DATABASE":
                macro["database"] = int(words[2])
        elif top == "MACRO":
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = []
                context.append("PIN")
            elif key == "OBS":
                context.append("OBS")
            elif key not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                raise CheckError(f"{where}: unparsed line {' '.join(words)}")
        elif top == "PIN":
            if key == "PORT":
                context.append("PORT")
            elif key not in ("DIRECTION", "USE", "SHAPE") and not key.startswith("ANTENNA"):
                raise CheckError(f"{where}: unparsed line {' '.join(words)}")
        elif top in ("PORT", "OBS"):
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "RECT" and len(words) == 5:
                rect = tuple(float(word) for word in words[1:])
                if top == "PORT":
                    macro["pins"][pin].append((layer, rect))
            elif key != "CLASS":
                raise CheckError(f"{where}: unparsed line {' '.join(words)}")
    if "size" not in macro:
        raise CheckError(f"{path}: no MACRO {design} with a SIZE")
    return macro


def transform(x, y, orient):
    """A point turned by a DEF orientation."""
    turns = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orient not in turns:
        raise CheckError(f"unknown orientation {orient}")
    return turns[orient]


def read_def_pins(path):
    """Units, die area and pin shapes (layer, rect in database units) of a DEF."""
    design = {"pins": {}}
    section = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = points[0::2], points[1::2]
                    if len(points) != 4:
                        raise CheckError(f"{path}:{number}: die area is no rectangle")
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    section = "PINS"
                    count = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                if statement or len(design["pins"]) != count:
                    raise CheckError(f"{path}:{number}: {len(design['pins'])} pins read of {count}")
                break
            statement += words
            if statement[-1] == ";":
                name, shapes = parse_def_pin(statement, f"{path}:{number}")
                design["pins"][name] = shapes
                statement = []
    if "die" not in design or "units" not in design or not design["pins"]:
        raise CheckError(f"{path}: no die area, units or pins")
    return design


def parse_def_pin(words, where):
    """One DEF pin statement as its name and placed shapes."""
    if words[0] != "-":
        raise CheckError(f"{where}: unparsed pin {' '.join(words[:4])}")
    name = words[1]
    shapes, port = [], []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            corners = words[start:start + 8]
            if corners[3::4] != [")", ")"] or corners[4] != "(":
                raise CheckError(f"{where}: unparsed layer shape of pin {name}")
            port.append((layer, [int(value) for value in corners[1:3] + corners[5:7]]))
            index = start + 8
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            for layer, (x1, y1, x2, y2) in port:
                corners = [transform(*point, orient) for point in ((x1, y1), (x2, y2))]
                xs = [cx + x for cx, _ in corners]
                ys = [cy + y for _, cy in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            port = []
            index += 6
        elif word == "POLYGON":
            raise CheckError(f"{where}: pin {name} has a polygon, which this check does not read")
        else:
            index += 1
    if port or not shapes:
        raise CheckError(f"{where}: pin {name} is not placed")
    return name, shapes


def edges(shapes, width, height):
    """The die edges that a pin's shapes touch, or inside."""
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= 0:
            found.add("west")
        if x2 >= width:
            found.add("east")
        if y1 <= 0:
            found.add("south")
        if y2 >= height:
            found.add("north")
    return "+".join(sorted(found)) or "inside"


def check_abstract(lef_path, def_path, failures):
    """LEF size and pins against the DEF's die area and pins."""
    design = os.path.basename(lef_path)[:-4]
    macro = read_lef_macro(lef_path, design)
    layout = read_def_pins(def_path)
    units = layout["units"]
    if macro.get("database", units) != units:
        failures.append(f"size: LEF has {macro['database']} database units a micron, DEF {units}")
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    lef_width, lef_height = (round(value * units) for value in macro["size"])
    if (lef_width, lef_height) != (width, height):
        failures.append(f"size: LEF {macro['size'][0]} x {macro['size'][1]} um, "
                        f"DEF die {width / units} x {height / units} um")
    else:
        say(f"LEF size {width / units} x {height / units} um, as the DEF die area")

    # Pins in die coordinates and database units
    ox, oy = macro.get("origin", (0.0, 0.0))
    lef_pins = {}
    for name, shapes in macro["pins"].items():
        lef_pins[name] = sorted((layer, tuple(round((value + (ox, oy)[i % 2]) * units)
                                              for i, value in enumerate(rect)))
                                for layer, rect in shapes)
    def_pins = {name: sorted((layer, (a - x0, b - y0, c - x0, d - y0))
                             for layer, (a, b, c, d) in shapes)
                for name, shapes in layout["pins"].items()}
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin name {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin name {name}: in the LEF, not in the DEF")
    counts = defaultdict(int)
    bad = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes, def_shapes = lef_pins[name], def_pins[name]
        lef_layers = sorted({layer for layer, _ in lef_shapes})
        def_layers = sorted({layer for layer, _ in def_shapes})
        lef_edge = edges(lef_shapes, width, height)
        def_edge = edges(def_shapes, width, height)
        counts[def_edge] += 1
        if lef_layers != def_layers:
            failures.append(f"pin layer {name}: LEF {' '.join(lef_layers)}, DEF {' '.join(def_layers)}")
        elif lef_edge != def_edge:
            failures.append(f"pin edge {name}: LEF {lef_edge}, DEF {def_edge}")
        elif lef_shapes != def_shapes:
            failures.append(f"pin shape {name}: LEF {lef_shapes[0][1]}, DEF {def_shapes[0][1]}")
        else:
            continue
        bad += 1
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    say(f"LEF pins: {len(def_pins)} in the DEF, {bad} differ in layer, edge or shape ({summary})")


def routing_layers(tech_lef):
    """Names of the technology's routing layers, bottom up."""
    text = open(tech_lef).read()
    return re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.M)


def check_obstructions(lef_path, def_path, kit_lefs, layers, threads, failures):
    """On each routing layer, the LEF's obstructions and pins cover every shape of the layout."""
    import klayout.db as db

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = kit_lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_blockages = False
    config.produce_placement_blockages = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    abstract = db.Layout()
    abstract.read(lef_path)
    if abstract.cells() != 1 or layout.dbu != abstract.dbu:
        raise CheckError(f"{lef_path}: {abstract.cells()} macros, database unit {abstract.dbu}")

    def indexes(source, names):
        return [index for index in source.layer_indexes() if source.get_info(index).name in names]

    for layer in layers:
        used = indexes(layout, (layer, f"{layer}.PIN", f"{layer}.OBS"))
        covering = indexes(abstract, (f"{layer}.OBS", f"{layer}.PIN"))
        if not used:
            continue

        # Subtract the abstract from the layout in tiles, on several threads
        processor = db.TilingProcessor()
        processor.threads = threads
        processor.dbu = layout.dbu
        processor.tile_size(50, 50)
        for number, index in enumerate(used):
            processor.input(f"used{number}", layout.top_cell().begin_shapes_rec(index))
        for number, index in enumerate(covering):
            processor.input(f"cover{number}", abstract.top_cell().begin_shapes_rec(index))
        uncovered, shapes = db.Region(), db.Region()
        processor.output("uncovered", uncovered)
        processor.output("shapes", shapes)
        used_sum = " + ".join(f"used{number}" for number in range(len(used)))
        cover_sum = " + ".join(f"cover{number}" for number in range(len(covering))) or "Region.new"
        processor.queue(f"_output(shapes, (({used_sum}) & _tile).merged); "
                        f"_output(uncovered, (({used_sum}) - ({cover_sum})) & _tile)")
        processor.execute(f"obstructions {layer}")

        # Tiles do not overlap, so their areas add up
        shapes.merged_semantics = False
        area = shapes.area()
        if not area:
            continue
        uncovered.merge()
        if uncovered.is_empty():
            say(f"LEF obstructions on {layer} cover its {area * layout.dbu ** 2:.1f} um2 of layout shapes")
        else:
            box = uncovered.bbox().to_dtype(layout.dbu)
            failures.append(f"obstruction {layer}: {uncovered.area() * layout.dbu ** 2:.3f} um2 of "
                            f"layout shapes uncovered, within ({box.left:.3f}, {box.bottom:.3f}) "
                            f"to ({box.right:.3f}, {box.top:.3f}) um")


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for token in TOKEN.findall(line):
            tokens.append((token.strip('"') if token.startswith('"') else token, number))
    return tokens


def parse_liberty(path):
    """A Liberty file as nested groups: (type, arguments, attributes, groups)."""
    tokens = liberty_tokens(path)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            line = tokens[min(position, len(tokens) - 1)][1]
            raise CheckError(f"{path}:{line}: unparsed line, wanted '{value}'")
        position += 1

    def body():
        nonlocal position
        attributes, groups = defaultdict(list), []
        while position < len(tokens) and tokens[position][0] != "}":
            name, line = tokens[position]
            position += 1
            if position >= len(tokens):
                raise CheckError(f"{path}:{line}: unparsed line at end of file")
            if tokens[position][0] == ":":
                position += 1
                value = tokens[position][0]
                position += 1
                expect(";")
                attributes[name].append(value)
            elif tokens[position][0] == "(":
                position += 1
                arguments = []
                while tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        arguments.append(tokens[position][0])
                    position += 1
                    if position >= len(tokens) or tokens[position][0] in ("{", "}", ";"):
                        raise CheckError(f"{path}:{line}: unparsed line, open parenthesis")
                position += 1
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    inner_attributes, inner_groups = body()
                    expect("}")
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    attributes[name].append(arguments)
            else:
                raise CheckError(f"{path}:{line}: unparsed line at '{name}'")
        return attributes, groups

    attributes, groups = body()
    if position != len(tokens) or len(groups) != 1 or groups[0][0] != "library":
        raise CheckError(f"{path}: not one library group")
    return groups[0]


def table_value(table, templates, variables):
    """A table interpolated, or extrapolated, at the given variable values."""
    name, arguments, attributes, _ = table
    template = templates.get(arguments[0]) if arguments else None
    if arguments and arguments[0] == "scalar":
        return float(attributes["values"][0][0])
    if template is None:
        raise CheckError(f"table {name} names no known template")
    axes = []
    for number in (1, 2):
        if f"variable_{number}" not in template:
            continue
        variable = template[f"variable_{number}"][0]
        index = attributes.get(f"index_{number}") or template[f"index_{number}"]
        points = [float(value) for value in index[0][0].split(",")]
        if variable not in variables:
            raise CheckError(f"table {name} varies with {variable}, which the check does not set")
        axes.append((points, variables[variable]))
    rows = [[float(value) for value in row.split(",")] for row in attributes["values"][0]]

    def weights(points, value):
        if len(points) == 1:
            return [(0, 1.0)]
        upper = next((i for i in range(1, len(points)) if points[i] >= value), len(points) - 1)
        lower = upper - 1
        share = (value - points[lower]) / (points[upper] - points[lower])
        return [(lower, 1 - share), (upper, share)]

    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(weight * values[i] for i, weight in weights(*axes[0]))
    total = 0.0
    for i, weight_i in weights(*axes[0]):
        for j, weight_j in weights(*axes[1]):
            total += weight_i * weight_j * rows[i][j]
    return total


def read_model(path, design, loads, derate):
    """The model's setup, hold and clock-to-output values at zero transition."""
    _, _, attributes, groups = parse_liberty(path)
    if attributes.get("time_unit") != ["1ps"] or attributes.get("capacitive_load_unit") != [["1", "fF"]]:
        raise CheckError(f"{path}: units other than ps and fF")
    templates = {group[1][0]: group[2] for group in groups if group[0] == "lu_table_template"}
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [design]:
        raise CheckError(f"{path}: no single cell {design}")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [inner for inner in group[3] if inner[0] == "pin"]
    values, skipped = {}, defaultdict(int)
    for _, (port,), pin_attributes, pin_groups in pins:
        own = float(pin_attributes.get("capacitance", ["0"])[0])
        for timing in (group for group in pin_groups if group[0] == "timing"):
            kind = timing[2].get("timing_type", ["combinational"])[0]
            clock = timing[2].get("related_pin", [None])[0]
            tables = {group[0]: group for group in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        key = ("input", port, edge, kind.split("_")[0], clock)
                        values[key] = table_value(tables[f"{edge}_constraint"], templates, {
                            "related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
            elif kind == "rising_edge":
                # The output arcs carry no OCV derate, which the top adds with
                # its own set_timing_derate, and their load counts the pin's
                # own capacitance, as a reader does
                delay = "min" if "sdf_cond" in timing[2] else "max"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        key = ("output", port, edge, delay, clock)
                        values[key] = derate[delay] * table_value(tables[f"cell_{edge}"], templates, {
                            "input_net_transition": 0.0,
                            "total_output_net_capacitance": own + loads.get(port, 0.0)})
            else:
                skipped[kind] += 1
    return values, skipped


def read_model_constraints(path):
    """Port loads and the design's derate from the constraints of a model."""
    loads, derate = {}, {}
    for line in open(path):
        if re.match(r"\s*(set_input_transition|set_driving_cell)\b", line):
            raise CheckError(f"{path}: sets input transitions, which the check reads as zero")
        load = re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", line)
        if load:
            loads[load.group(2)] = float(load.group(1))
        factor = re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+)\s*", line)
        if factor:
            derate["min" if factor.group(1) == "early" else "max"] = float(factor.group(2))
    if set(derate) != {"min", "max"}:
        raise CheckError(f"{path}: no design-wide set_timing_derate -early and -late")
    return loads, derate


def flat_timing(args, corner, handoff, design):
    """Run the flat timing of one corner and read its checks and arrivals."""
    work = os.path.join(args.work, corner)
    os.makedirs(work, exist_ok=True)
    table = os.path.join(work, "flat.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ)
    environment.update({
        "DESIGN": design,
        "CORNER_LIBS": os.environ[f"{corner.upper()}_LIBS"],
        "NETLIST": os.path.join(handoff, f"{design}.v"),
        "SPEF": os.path.join(handoff, f"{design}.spef"),
        "MODEL_SDC": os.path.join(handoff, f"{design}_model_{corner}.sdc"),
        "MODE_SDCS": " ".join(f"{mode} {os.path.join(handoff, f'{design}_{mode}.sdc')}"
                              for mode in MODES),
        "TIMING_OUT": table,
    })
    log = os.path.join(work, "flat.log")
    start = time.time()
    command = shlex.split(args.sta) + [os.path.join(os.path.dirname(__file__), "check_views.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner} flat timing did not end within {args.timeout} s, see {log}")
    for line in open(log):
        if line.startswith("check views:"):
            print(f"check views: {corner}: {line[13:].strip()}", flush=True)
    if result.returncode != 0 or not os.path.exists(table):
        raise CheckError(f"{corner} flat timing failed with exit {result.returncode}, see {log}")
    say(f"{corner}: flat timing took {time.time() - start:.0f} s")

    values = {}
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            raise CheckError(f"{table}:{number}: unparsed line")
        side, port, edge, kind, clock, value, _ = fields
        key = (side, port, edge, kind, clock)
        value = float(value)
        keep_lowest = side == "output" and kind == "min"
        if key not in values or (value < values[key] if keep_lowest else value > values[key]):
            values[key] = value
    if not values:
        raise CheckError(f"{table}: no checks or arrivals")
    return values


def check_model(args, corner, handoff, design, failures):
    """One corner's model against the flat timing of that corner."""
    model_sdc = os.path.join(handoff, f"{design}_model_{corner}.sdc")
    loads, derate = read_model_constraints(model_sdc)
    model, skipped = read_model(os.path.join(handoff, f"{design}_{corner}.lib"), design, loads, derate)
    flat = flat_timing(args, corner, handoff, design)

    # A check that the constraints waive by a clock exception, which the
    # model cannot carry, has its twin of the other kind in the flat timing
    reached = {(key[1], key[4]) for key in flat if key[0] == "input"}
    waived = []
    for key in sorted(set(model) - set(flat)):
        if key[0] == "input" and (key[1], key[4]) in reached:
            waived.append(f"{key[3]} {key[1]} {key[4]} {key[2]}")
        else:
            failures.append(f"{corner} {key[3]} {key[1]} {key[4]} {key[2]}: in the model, "
                            "not in the flat timing")
    for key in sorted(set(flat) - set(model)):
        failures.append(f"{corner} {key[3]} {key[1]} {key[4]} {key[2]}: in the flat timing, "
                        "not in the model")

    # Largest difference by port group and kind
    worst = {}
    for key in sorted(set(model) & set(flat)):
        side, port, edge, kind, clock = key
        difference = model[key] - flat[key]
        label = "clock-to-output " + kind if side == "output" else kind
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{corner} {kind} {port} {clock} {edge}: model {model[key]:.2f} ps, "
                            f"flat {flat[key]:.2f} ps")
        entry = worst.setdefault((label, group_name(port)), [0, 0.0, ""])
        entry[0] += 1
        if abs(difference) >= abs(entry[1]):
            entry[1:] = [difference, f"{port} {clock} {edge}"]
    overall = defaultdict(float)
    for (label, group), (count, difference, where) in sorted(worst.items()):
        say(f"{corner} {label} {group}: {count} arcs, largest difference {difference:+.2f} ps ({where})")
        overall[label] = max(overall[label], abs(difference))
    say(f"{corner}: largest differences " +
        ", ".join(f"{label} {value:.2f} ps" for label, value in sorted(overall.items())))
    if waived:
        say(f"{corner}: {len(waived)} model checks that the constraints waive: " + ", ".join(waived))
    if skipped:
        say(f"{corner}: not compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--sta", required=True, help="command that runs a timing script")
    parser.add_argument("--work", required=True, help="folder for logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    design = os.environ["DESIGN"]

    say("the block is hardened flat, so sign-off does not judge its views, "
        "and this check is the only one")
    failures = []
    start = time.time()
    try:
        if not os.path.isfile(args.def_file):
            raise CheckError(f"missing input {args.def_file}")
        check_files(args.handoff, design, failures)
        check_constraints(args.handoff, design, failures)
        lef = os.path.join(args.handoff, f"{design}.lef")
        check_abstract(lef, args.def_file, failures)
        kit_lefs = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(),
                    *os.environ["MACRO_LEFS"].split()]
        check_obstructions(lef, args.def_file, kit_lefs, routing_layers(os.environ["TECH_LEF"]),
                           args.threads, failures)
        for corner in CORNERS:
            check_model(args, corner, args.handoff, design, failures)
    except (CheckError, OSError, KeyError, ValueError, IndexError, RuntimeError) as error:
        say(f"FAIL input: {error}")
        return 1

    for failure in failures:
        say(f"FAIL {failure}")
    elapsed = time.time() - start
    if failures:
        count = f"{len(failures)} failure" + ("s" if len(failures) > 1 else "")
        say(f"FAIL, {count}, tolerance {TOLERANCE_PS} ps, {elapsed:.0f} s")
        return 1
    say(f"PASS, tolerance {TOLERANCE_PS} ps, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
