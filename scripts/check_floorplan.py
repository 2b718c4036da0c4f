#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PLAN_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
SCAN_CHAINS = 8
CHAIN_SPREAD = 0.10
CENTRE_TOLERANCE = 10.0
SYNCHRONIZERS = ("sync_2ff", "reset_sync")
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}


class Failures:
    def __init__(self):
        self.messages = []

    def check(self, condition, message):
        if not condition:
            self.messages.append(message)
        return condition


def read_settings(path):
    try:
        import tkinter
    except ImportError:
        tkinter = None
    if tkinter is not None:
        interpreter = tkinter.Tcl()
        try:
            interpreter.eval(f"source {{{path}}}")
        except tkinter.TclError as error:
            raise SystemExit(f"check_floorplan: cannot evaluate {path}: {error}")
        names = [name for name in interpreter.eval("info globals").split() if interpreter.eval(f"array exists ::{name}") == "0"]
        return {name: interpreter.eval(f"set ::{name}") for name in names}
    listing = 'foreach name [info globals] { if {![array exists ::$name]} { puts "$name\\t[set ::$name]" } }'
    try:
        result = subprocess.run(["tclsh"], input=f"source {{{path}}}\n{listing}\n", capture_output=True, text=True, check=False)
    except FileNotFoundError:
        raise SystemExit("check_floorplan: neither tkinter nor tclsh is there to read the settings")
    if result.returncode != 0:
        raise SystemExit(f"check_floorplan: cannot evaluate {path}: {result.stderr.strip()}")
    return dict(line.partition("\t")[::2] for line in result.stdout.splitlines())


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        properties = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and words[1:2] == [site]:
                site = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and not macro["class"]:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return macros, sites


def def_statements(path):
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES", "PINS", "SPECIALNETS"):
                    section = words[0]
                    continue
                yield "HEADER", stripped
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                buffer = []
                continue
            if section == "SPECIALNETS":
                if stripped.startswith("- "):
                    yield section, stripped
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "nets": {}, "blockages": [],
              "halos": {}, "routed_layers": defaultdict(set), "tracks": set(), "special_nets": {}}
    for section, text in def_statements(path):
        words = text.replace(";", " ").split()
        if section == "HEADER":
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                design["rows"].append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "TRACKS":
                design["tracks"].add(words[-1])
        elif section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    component["status"] = word
                    component["x"] = int(words[index + 2])
                    component["y"] = int(words[index + 3])
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    values = [int(value) for value in words[index + 1:index + 5]]
                    design["halos"][name] = values
            design["components"][name] = component
        elif section == "NETS":
            name = unescape(words[1])
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            design["nets"][name] = [(unescape(instance), pin) for instance, pin in pins]
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text):
                design["routed_layers"][layer].add(name)
        elif section == "SPECIALNETS":
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            design["special_nets"][unescape(words[1])] = [(unescape(instance), pin) for instance, pin in pins]
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["blockages"].append((min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
    return design


def bounding_box(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(boxes, target):
    # every cell of the grid that the box edges make must lie in some box
    xs = sorted({target[0], target[2]} | {value for box in boxes for value in (box[0], box[2]) if target[0] < value < target[2]})
    ys = sorted({target[1], target[3]} | {value for box in boxes for value in (box[1], box[3]) if target[1] < value < target[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= cx <= box[2] and box[1] <= cy <= box[3] for box in boxes):
                return False
    return True


def read_pad_table(path, failures):
    columns = ("pad", "edge", "instance", "net", "cell")
    if not failures.check(Path(path).exists(), f"pad table {path} does not exist"):
        return []
    with open(path, newline="") as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1) if not line.startswith("#")]
    records = list(zip((number for number, line in lines), csv.reader(line for number, line in lines)))
    header = records[0][1] if records else []
    if not failures.check(set(columns) <= set(header), f"pad table {path} lacks one of the columns {', '.join(columns)}"):
        return []
    table = []
    for number, fields in records[1:]:
        if failures.check(len(fields) == len(header), f"pad table {path} line {number} has {len(fields)} fields, "
                                                       f"its header {len(header)}"):
            table.append(dict(zip(header, fields), line=number))
    return table


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the floorplan settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/pnr/3_3_detail_place.def"))
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--pads", default=None, help="pad order table (default: the one that the settings name)")
    parser.add_argument("--pad-table", default=str(ROOT / "flow/pad_table.csv"), help="the package's pad table")
    parser.add_argument("--limits", default=str(ROOT / "signoff/felsite_chip.limits.toml"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder whose sources name the synchronizer instances")
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.limits, args.rtl):
        if not Path(path).exists():
            raise SystemExit(f"check_floorplan: {path} does not exist")

    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split()
    for path in lefs:
        if not Path(path).exists():
            raise SystemExit(f"check_floorplan: {path}, named by the settings, does not exist")
    macros, sites = read_lefs(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    failures = Failures()

    def number(name):
        return float(settings[name])

    def microns(value):
        return value / units

    def on_grid(value, pitch):
        return round(value) % round(pitch * units) == 0

    # die and core
    die = design["die"]
    if die is None or not design["rows"]:
        raise SystemExit(f"check_floorplan: {args.def_file} has no DIEAREA or no rows")
    die_width, die_height = microns(die[2] - die[0]), microns(die[3] - die[1])
    failures.check(abs(die_width - number("die_width")) < 1e-6 and abs(die_height - number("die_height")) < 1e-6,
                   f"die {die_width} x {die_height} um, settings give {number('die_width')} x {number('die_height')} um")
    failures.check(all(on_grid(value, number("manufacturing_grid")) for value in die), "die corners are off the manufacturing grid")
    rows = design["rows"]
    site_width, row_height = sites[settings["site"]]
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[5] if row[3] > 1 else row[1] + round(site_width * units) for row in rows),
            max(row[2] + round(row_height * units) for row in rows))
    core_area = microns(core[2] - core[0]) * microns(core[3] - core[1])
    expected_core = tuple(round(value, 3) for value in (number("core_llx"), number("core_lly"),
                          number("core_llx") + number("core_width"), number("core_lly") + number("core_height")))
    failures.check(all(abs(microns(value) - expected) < 1e-3 for value, expected in zip(core, expected_core)),
                   f"rows span {[microns(value) for value in core]} um, settings give core {expected_core} um")

    # utilization
    cell_area = 0.0
    for name, component in components.items():
        macro = macros.get(component["master"])
        if macro is None:
            failures.check(False, f"{name}: master {component['master']} is in none of the LEF files")
            continue
        if macro["class"] == "BLOCK" or (macro["class"] == "CORE" and not re.search(r"fill|decap|antenna|tap", component["master"])):
            cell_area += macro["size"][0] * macro["size"][1]
    utilization = cell_area / core_area
    failures.check(abs(number("utilization") - PLAN_UTILIZATION) < 1e-9,
                   f"settings give a utilization of {number('utilization')}, the floorplan was planned at {PLAN_UTILIZATION}")
    failures.check(abs(utilization - number("utilization")) <= UTILIZATION_TOLERANCE,
                   f"core utilization is {utilization:.3f}, settings give {number('utilization')} (tolerance {UTILIZATION_TOLERANCE})")
    print(f"core {microns(core[2] - core[0]):.2f} x {microns(core[3] - core[1]):.2f} um, utilization {utilization:.3f}")

    # pads, their sides, order, site and fillers
    pad_file = args.pads or settings["pad_order_file"]
    with open(pad_file, newline="") as handle:
        order = defaultdict(list)
        for row in csv.DictReader(handle):
            order[row["edge"]].append(row["instance"])
    offset = round(number("io_offset") * units)
    ring = defaultdict(list)
    for name, component in components.items():
        macro = macros[component["master"]]
        if not macro["class"].startswith("PAD") or component["x"] is None:
            continue
        box = bounding_box(component, macros, units)
        if box[1] - die[1] == offset and box[0] - die[0] != offset and box[2] != die[2] - offset:
            ring["south"].append((box[0], box[2], name))
        elif die[3] - box[3] == offset and box[0] - die[0] != offset and box[2] != die[2] - offset:
            ring["north"].append((box[0], box[2], name))
        elif box[0] - die[0] == offset and box[1] - die[1] != offset and box[3] != die[3] - offset:
            ring["west"].append((box[1], box[3], name))
        elif die[2] - box[2] == offset and box[1] - die[1] != offset and box[3] != die[3] - offset:
            ring["east"].append((box[1], box[3], name))
        elif macro["class"] == "PAD SPACER" and re.search(r"Corner", component["master"]):
            ring["corners"].append((box[0], box[1], name))
        else:
            failures.check(False, f"pad cell {name} is not on the pad ring")
    failures.check(len(ring["corners"]) == 4, f"{len(ring['corners'])} corner cells, expected 4")
    supply = re.compile(settings["supply_pad_pattern"])
    gap = round(number("supply_pad_gap") * units)
    row_start = round((number("io_offset") + number("io_length")) * units)
    pad_count = 0
    for edge in ("south", "west", "north", "east"):
        cells = sorted(ring[edge])
        start = die[0] + row_start if edge in ("south", "north") else die[1] + row_start
        end = (die[2] if edge in ("south", "north") else die[3]) - row_start
        pads = [name for low, high, name in cells if not macros[components[name]["master"]]["class"].startswith("PAD SPACER")]
        pad_count += len(pads)
        if pads != order[edge]:
            index = next((i for i, (a, b) in enumerate(zip(pads, order[edge])) if a != b), min(len(pads), len(order[edge])))
            found = pads[index] if index < len(pads) else "nothing"
            wanted = order[edge][index] if index < len(order[edge]) else "nothing"
            failures.check(False, f"{edge} pad {index} from the start of the edge is {found}, the table gives {wanted}")
        position = start
        for low, high, name in cells:
            failures.check(low == position, f"{edge} ring has a gap or overlap at {microns(position)} um before {name}")
            failures.check((low - start) % round(number('io_site_width') * units) == 0, f"pad cell {name} is off the I/O site")
            position = high
        failures.check(position == end, f"{edge} ring ends at {microns(position)} um instead of {microns(end)} um")
        for index, (low, high, name) in enumerate(cells):
            if not supply.search(components[name]["master"]):
                continue
            for step in (-1, 1):
                filler = 0
                side = index + step
                while 0 <= side < len(cells) and macros[components[cells[side][2]]["master"]]["class"] == "PAD SPACER":
                    filler += cells[side][1] - cells[side][0]
                    side += step
                if 0 <= side < len(cells):
                    failures.check(filler >= gap, f"supply pad {name} has {microns(filler)} um of filler before "
                                                  f"{cells[side][2]}, {microns(gap)} um are needed")
    failures.check(pad_count == sum(len(names) for names in order.values()),
                   f"{pad_count} pads on the ring, the table lists {sum(len(names) for names in order.values())}")

    # the package's pad table, counter-clockwise from the south-west corner
    sequence = []
    corners = {}
    for x, y, name in ring["corners"]:
        north = y > (die[1] + die[3]) / 2
        east = x > (die[0] + die[2]) / 2
        corners[f"{'north' if north else 'south'}-{'east' if east else 'west'}"] = name
    pad_number = 0
    for index, (corner, edge) in enumerate(zip(("south-west", "south-east", "north-east", "north-west"), ("south", "east", "north", "west"))):
        if corner in corners:
            sequence.append((f"C{index + 1}", corner, corners[corner], components[corners[corner]]["master"]))
        edge_pads = [name for low, high, name in sorted(ring[edge], reverse=edge in ("north", "west"))
                     if not macros[components[name]["master"]]["class"].startswith("PAD SPACER")]
        for name in edge_pads:
            pad_number += 1
            sequence.append((str(pad_number), edge, name, components[name]["master"]))
    table = read_pad_table(args.pad_table, failures)
    shown_order = Path(pad_file).resolve().relative_to(ROOT) if Path(pad_file).resolve().is_relative_to(ROOT) else pad_file
    south = [row["instance"] for row in table if row["edge"] == "south"]
    if south != order["south"]:
        index = next((i for i, (a, b) in enumerate(zip(south, order["south"])) if a != b), min(len(south), len(order["south"])))
        found = south[index] if index < len(south) else "nothing"
        wanted = order["south"][index] if index < len(order["south"]) else "nothing"
        failures.check(False, f"{args.pad_table}: south pad {index + 1} from the west is {found}, "
                              f"the specified south order of {shown_order} gives {wanted}")
    misses = []
    for index in range(max(len(table), len(sequence))):
        row = table[index] if index < len(table) else None
        wanted = sequence[index] if index < len(sequence) else None
        found = (row["pad"], row["edge"], row["instance"], row["cell"]) if row else None
        if found != wanted:
            line = f"line {row['line']}" if row else "end of table"
            misses.append(f"{args.pad_table} {line}: {' '.join(found) if found else 'nothing'}, "
                          f"the DEF gives {' '.join(wanted) if wanted else 'nothing'}")
    for message in misses[:5]:
        failures.check(False, message)
    failures.check(len(misses) <= 5, f"{args.pad_table}: {len(misses) - 5} more rows differ from the DEF")
    # A supply pad is bonded on the pin that its cell is named after (iovdd of sg13g2_IOPadIOVdd), and the DEF
    # joins that pin to its net for every instance at once.
    pad_nets = {instance: net for group in (nets, design["special_nets"]) for net, pins in group.items()
                for instance, pin in pins if pin == "pad" and instance != "*"}
    supply_pins = {pin: net for net, pins in design["special_nets"].items() for instance, pin in pins if instance == "*"}
    net_misses = 0
    for row in table:
        if row["pad"].startswith("C"):
            wanted = ""
        elif supply.search(row["cell"]):
            wanted = supply_pins.get(row["cell"].rpartition("IOPad")[2].lower())
        else:
            wanted = pad_nets.get(row["instance"])
        if row["net"] != wanted:
            net_misses += 1
            failures.check(False, f"{args.pad_table} line {row['line']}: {row['instance']} is on {row['net'] or 'no net'}, "
                                  f"the DEF joins its bond pin to {wanted or 'no net'}")
    if table and not misses and not net_misses and south == order["south"]:
        print(f"pad table: {pad_number} pads and {len(corners)} corners as in the DEF, with their nets, "
              f"south order as in {shown_order}")

    # macros, their columns, orientation, pairs, grid and keep-outs
    halo = round(number("macro_halo") * units)
    channel = round(number("macro_channel") * units)
    spacing = round(number("macro_gap") * units)
    step = round(row_height * units)
    blocks = {name: component for name, component in components.items() if macros[component["master"]]["class"] == "BLOCK"}
    boxes = {name: bounding_box(component, macros, units) for name, component in blocks.items()}
    columns = {"west": settings["lbuf_west"].split(), "east": settings["lbuf_east"].split(), "spine": settings["spine_stack"].split()}
    listed = set()
    for column, stack in columns.items():
        members = []
        for key, orient in zip(stack[0::2], stack[1::2]):
            pattern = rf"u_lbuf[./]u_bank_{key}[./]u_macro$" if key.isdigit() else rf"{key}[./]u_macro$"
            found = [name for name in blocks if re.search(pattern, name)]
            if not failures.check(len(found) == 1, f"{column} column: {len(found)} macros match {key}"):
                continue
            name = found[0]
            listed.add(name)
            members.append((name, orient))
            failures.check(blocks[name]["orient"] == ORIENTATIONS[orient],
                           f"{name} is placed {blocks[name]['orient']}, settings give {orient} ({ORIENTATIONS[orient]})")
            failures.check(blocks[name]["status"] in ("FIXED", "COVER"), f"{name} is not fixed")
            box = boxes[name]
            failures.check(on_grid(box[0], float(settings["track_x_pitch"])) and on_grid(box[1], float(settings["track_y_pitch"])),
                           f"{name} at ({microns(box[0])}, {microns(box[1])}) um is off the track grid")
            if column == "west":
                failures.check(box[0] == core[0], f"{name} is not flush with the west core edge")
            elif column == "east":
                failures.check(0 <= core[2] - box[2] < round(site_width * units), f"{name} is not flush with the east core edge")
        for (lower, lower_orient), (upper, upper_orient) in zip(members, members[1:]):
            distance = boxes[upper][1] - boxes[lower][3]
            if lower_orient == "MX" and upper_orient == "R0":
                failures.check(channel <= distance < channel + step,
                               f"channel between {lower} and {upper} is {microns(distance)} um, settings give {microns(channel)} um")
            else:
                failures.check(spacing <= distance < spacing + step,
                               f"{lower} and {upper} are {microns(distance)} um apart, settings give {microns(spacing)} um")
    failures.check(listed == set(blocks), f"macros outside the settings' columns: {sorted(set(blocks) - listed)}")
    keepouts = design["blockages"] + [
        (boxes[name][0] - values[0], boxes[name][1] - values[1], boxes[name][2] + values[2], boxes[name][3] + values[3])
        for name, values in design["halos"].items() if name in boxes]
    row_boxes = [(row[1], row[2], row[1] + max(row[3], 1) * max(row[5], round(site_width * units)), row[2] + step) for row in rows]
    cell_boxes = [bounding_box(component, macros, units) for component in components.values()
                  if macros[component["master"]]["class"] == "CORE" and component["x"] is not None]
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if other < name:
                failures.check(not overlaps(box, other_box), f"macros {name} and {other} overlap")
        failures.check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3], f"{name} leaves the core")
        keepout = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        failures.check(covers(keepouts, keepout), f"{name} has no placement keep-out of {microns(halo)} um around it")
        failures.check(not any(overlaps(keepout, row) for row in row_boxes), f"rows run into the keep-out of {name}")
        intruders = sum(1 for cell in cell_boxes if overlaps(keepout, cell))
        failures.check(intruders == 0, f"{intruders} standard cells inside the keep-out of {name}")

    # routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    failures.check(top_layer is not None, f"{args.limits} has no [routing] top_layer")
    failures.check(settings["top_signal_layer"] == top_layer and settings["signal_layers"].split("-")[-1] == top_layer,
                   f"settings route signals on {settings['signal_layers']}, the limits end signals at {top_layer}")
    above = settings["grid_only_layer"]
    signal_on_grid_layer = sorted(net for net in design["routed_layers"].get(above, set()) if net not in SUPPLY_NETS)
    failures.check(not signal_on_grid_layer, f"signal nets routed on {above}: {signal_on_grid_layer[:5]}")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", top_layer):
        failures.check(layer in design["tracks"], f"no routing tracks on {layer}")

    # scan chains
    pin_of = {}
    loads = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_of[(instance, pin)] = net
            master = components.get(instance, {}).get("master")
            if master and macros[master]["pins"].get(pin, {}).get("direction") == "INPUT":
                loads[net].append((instance, pin))
    scan_flops = {name for name, component in components.items()
                  if {"SCD", "SCE", "Q"} <= set(macros[component["master"]]["pins"])}

    def single_path(master):
        pins = macros[master]["pins"]
        signals = [pin for pin, info in pins.items() if info["use"] not in ("POWER", "GROUND")]
        inputs = [pin for pin in signals if pins[pin]["direction"] == "INPUT"]
        outputs = [pin for pin in signals if pins[pin]["direction"] == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 and macros[master]["class"] == "CORE" else None

    def next_elements(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                master = components[instance]["master"]
                if instance in scan_flops and pin == "SCD":
                    found.append(instance)
                elif re.fullmatch(r"u_pad_scan_out_\d+", instance) and pin == "c2p":
                    found.append(instance)
                elif re.fullmatch(r"scan_out_gate_\d+", instance) and pin == "A":
                    output = pin_of.get((instance, "X"))
                    if output:
                        pending.append(output)
                elif single_path(master) and single_path(master)[0] == pin and instance not in scan_flops:
                    output = pin_of.get((instance, single_path(master)[1]))
                    if output:
                        pending.append(output)
        return found

    synchronizer_instances = set()
    for source in sorted(Path(args.rtl).rglob("*.*v")):
        text = re.sub(r"//.*", "", source.read_text(errors="replace"))
        for module in SYNCHRONIZERS:
            synchronizer_instances.update(re.findall(rf"\b{module}\b\s*(?:#\s*\([^;]*?\))?\s*(\w+)\s*\(", text))
    first_stage = re.compile(r"(^|[./])(%s)[./]stage_0($|[^A-Za-z0-9_]|_reg)" % "|".join(
        sorted(synchronizer_instances | {r"u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*"})))
    flops = {name for name, component in components.items() if {"CLK", "Q"} <= set(macros[component["master"]]["pins"])}
    first_stages = {name for name in flops if first_stage.search(name)}
    failures.check(bool(synchronizer_instances), f"no {' or '.join(SYNCHRONIZERS)} instances in the sources under {args.rtl}")
    failures.check(bool(first_stages), "no flop of the DEF is a synchronizer's first stage, so the names cannot be traced")

    chained = set()
    lengths = []
    centre = (die[0] + die[2]) / 2
    tolerance = CENTRE_TOLERANCE * units
    for index in range(SCAN_CHAINS):
        head = pin_of.get((f"u_pad_scan_in_{index}", "p2c"))
        if not failures.check(head is not None, f"scan_in[{index}] pad has no net on p2c"):
            continue
        chain = []
        tail = None
        net = head
        while True:
            following = next_elements(net)
            if not failures.check(len(following) == 1, f"chain {index} forks or stops after {chain[-1] if chain else 'scan_in'}: {following[:4]}"):
                break
            element = following[0]
            if element.startswith("u_pad_scan_out_"):
                tail = element
                break
            if not failures.check(element not in chained and element not in chain, f"chain {index} meets {element} twice"):
                break
            chain.append(element)
            net = pin_of.get((element, "Q"))
            if not failures.check(net is not None, f"chain {index}: {element} has no net on Q"):
                break
        chained.update(chain)
        lengths.append(len(chain))
        failures.check(tail == f"u_pad_scan_out_{index}", f"chain {index} from scan_in[{index}] ends at {tail or 'no pad'}, not scan_out[{index}]")
        # legalization after stitching may shift a flop across the centre line by a few sites
        west = index < SCAN_CHAINS // 2
        stray = []
        for name in chain:
            box = bounding_box(components[name], macros, units)
            if (west and box[0] > centre + tolerance) or (not west and box[2] < centre - tolerance):
                stray.append(name)
        failures.check(not stray, f"chain {index} has {len(stray)} flops in the {'east' if west else 'west'} half, such as {stray[:3]}")
        failures.check(not chain or chain[-1] not in first_stages, f"chain {index} ends on the synchronizer first stage {chain[-1] if chain else ''}")
        print(f"chain {index}: {len(chain)} flops, ends at {chain[-1] if chain else 'nothing'}")
    if lengths and min(lengths) > 0:
        failures.check(max(lengths) <= (1 + CHAIN_SPREAD) * min(lengths), f"chain lengths {lengths} differ by more than {CHAIN_SPREAD:.0%}")
    unchained = sorted(scan_flops - chained)
    failures.check(not unchained, f"{len(unchained)} scan flops on no chain, such as {unchained[:3]}")

    if failures.messages:
        for message in failures.messages:
            print(f"FAIL: {message}")
        print(f"check_floorplan: {len(failures.messages)} failures in {args.def_file}")
        return 1
    print(f"check_floorplan: {args.def_file} meets the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
