#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
import textwrap
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The passivation opening of the platform's bond pad lies 2.5 nm off the centre of the cell, so centres from
# the layout and from the database differ by that much.
TOLERANCE = 0.01
PASSIVATION = "Passiv.drawing"
EDGES = ("south", "east", "north", "west")
CORNERS = ("south-west", "south-east", "north-east", "north-west")
PROBES = ((0.0, 0.0), (10.0, 0.0), (0.0, 10.0))
COLUMNS = ("pad", "edge", "instance", "net", "cell", "direction", "bond_x_um", "bond_y_um")


def dump_database(odb_path, output, pad_cells, corner_cell, bond_cell, bond_offset):
    import odb

    database = odb.read_db(odb.dbDatabase.create(), odb_path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    bond_master = database.findMaster(bond_cell)
    bond_size = (bond_master.getWidth() / units, bond_master.getHeight() / units)

    def image(inst, x, y):
        point = odb.Point(round(x * units), round(y * units))
        inst.getTransform().apply(point)
        return [point.x() / units, point.y() / units]

    def box(inst):
        bbox = inst.getBBox()
        return [bbox.xMin() / units, bbox.yMin() / units, bbox.xMax() / units, bbox.yMax() / units]

    # bond pad centre in the pad's own frame, as the finishing stage places it
    centre = (bond_offset[0] + bond_size[0] / 2, bond_offset[1] + bond_size[1] / 2)
    result = {"die": [die.xMin() / units, die.yMin() / units, die.xMax() / units, die.yMax() / units],
              "pads": [], "corners": [], "bonds": []}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet()}
        record = {"name": inst.getName(), "cell": master, "box": box(inst), "nets": nets,
                  "frame": [image(inst, x, y) for x, y in PROBES]}
        if master in pad_cells:
            record["bond_centre"] = image(inst, *centre)
            result["pads"].append(record)
        elif master == corner_cell:
            result["corners"].append(record)
        elif master == bond_cell:
            result["bonds"].append(record)
    Path(output).write_text(json.dumps(result))


def read_pad_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        if "pad_cell" not in text:
            continue
        voltages = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)", text))
        stack = []
        for line in text.splitlines():
            group = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            opened = line.count("{")
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                stack.extend([("", "")] * (opened - 1))
                if kind == "cell":
                    cells[name] = {"pins": {}, "voltages": voltages, "library": Path(path).name}
                elif kind in ("pin", "pg_pin") and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]]["pins"][name] = {"kind": kind}
            elif attribute and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "pg_pin"):
                cells[stack[1][1]]["pins"][stack[2][1]][attribute.group(1)] = attribute.group(2).strip()
            else:
                stack.extend([("", "")] * opened)
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    return {name: cell for name, cell in cells.items() if any(pin.get("is_pad") == "true" for pin in cell["pins"].values())}


def describe(cell_name, cell, failures):
    pin_name, pin = next((name, pin) for name, pin in cell["pins"].items() if pin.get("is_pad") == "true")
    if pin["kind"] == "pg_pin":
        domain = "I/O" if pin.get("voltage_name", "").startswith("io") else "core"
        if pin.get("pg_type") == "primary_ground":
            return pin_name, f"{domain} ground"
        voltage = cell["voltages"].get(pin.get("voltage_name"))
        return pin_name, f"{domain} supply {voltage} V" if voltage else f"{domain} supply"
    direction = pin.get("direction", "")
    if direction == "input":
        return pin_name, "input"
    # the kit gives drive_current in mA, although its libraries' current_unit is 1uA
    drive = pin.get("drive_current")
    named = re.search(r"(\d+)mA", cell_name)
    if named and drive and float(drive) != float(named.group(1)):
        failures.append(f"{cell_name}: drive_current {drive} in {cell['library']} against {named.group(0)} in its name")
    strength = f" {float(drive):g} mA" if drive else ""
    if direction == "output" and pin.get("three_state"):
        return pin_name, f"tri-state output{strength}"
    if direction == "inout":
        return pin_name, f"bidirectional{strength}"
    return pin_name, f"output{strength}"


def layer_number(layer_properties, name):
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = re.match(r"(\d+)/(\d+)", entry.findtext("source")).groups()
            return int(layer), int(datatype)
    raise SystemExit(f"pad_table: {layer_properties} has no layer {name}")


def read_layout(path, top_name, cells, bond_cell, passivation):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"pad_table: {path} has no cell {top_name}")
    opening = layout.find_layer(*passivation)
    placed = defaultdict(list)
    bonds = []
    for inst in top.each_inst():
        name = inst.cell.name
        if name == bond_cell:
            box = inst.dbbox_per_layer(opening) if opening is not None else kdb.DBox()
            if box.empty():
                raise SystemExit(f"pad_table: a {bond_cell} of {path} has no {PASSIVATION} shape")
            bonds.append([box.center().x, box.center().y])
        elif name in cells:
            transform = inst.dcplx_trans
            placed[name].append([[point.x, point.y] for point in (transform * kdb.DPoint(x, y) for x, y in PROBES)])
    return placed, bonds


def edge_of(record, die):
    x_min, y_min, x_max, y_max = record["box"]
    distances = {"south": y_min - die[1], "north": die[3] - y_max, "west": x_min - die[0], "east": die[2] - x_max}
    return min(distances, key=distances.get)


def corner_of(record, die):
    x_min, y_min, x_max, y_max = record["box"]
    north = (y_min + y_max) / 2 > (die[1] + die[3]) / 2
    east = (x_min + x_max) / 2 > (die[0] + die[2]) / 2
    return f"{'north' if north else 'south'}-{'east' if east else 'west'}"


def box_centre(box):
    return [(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]


def distance(first, second):
    return max(abs(first[0] - second[0]), abs(first[1] - second[1]))


def write_csv(path, source, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/pad_table.py from {source}, do not edit\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def write_rst(path, source, rows, pad_count):
    note = (f"The table is generated by ``scripts/pad_table.py`` (``make pad-table``) from {source} "
            "and must not be edited by hand. "
            f"The {pad_count} pads are numbered counter-clockwise from the south-west corner as seen from above. "
            "The south edge is numbered from west to east, the east edge from south to north, the north edge "
            "from east to west and the west edge from north to south. The corner cells (C1 to C4) take no "
            "number and carry no bond pad. A bond-pad centre is the centre of its passivation opening, in um "
            "from the lower-left corner of the die. Directions and drives are those of the pad cells in the "
            "kit's typical Liberty.")
    header = ("Pad", "Edge", "Net", "Cell", "Direction", "x (um)", "y (um)")
    table = [header] + [(row["pad"], row["edge"], f"``{row['net']}``" if row["net"] else "", f"``{row['cell']}``",
                         row["direction"], row["bond_x_um"], row["bond_y_um"]) for row in rows]
    widths = [max(len(entries[column]) for entries in table) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(entries):
        return ("   " + "  ".join(entry.ljust(width) for entry, width in zip(entries, widths))).rstrip()

    lines = [".. generated by scripts/pad_table.py, do not edit", "", *textwrap.wrap(note, 78), "",
             ".. table:: Pads and bond pads", "", rule, line(table[0]), rule, *map(line, table[1:]), rule]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the package's pad table from the final database and layout.")
    parser.add_argument("--odb", default=None, help="final database (default: build/final/TOP.odb)")
    parser.add_argument("--gds", default=None, help="final layout (default: build/final/TOP.gds)")
    parser.add_argument("--top", default=None, help="top cell (default: the one that the settings name)")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--pads", default=None, help="pad order table (default: the one that the settings name)")
    parser.add_argument("--csv", default=str(ROOT / "flow/pad_table.csv"))
    parser.add_argument("--rst", default=str(ROOT / "doc/pad_table.rst"))
    parser.add_argument("--dump-db", nargs=2, metavar=("ODB", "JSON"), help=argparse.SUPPRESS)
    parser.add_argument("--dump-cells", default="", help=argparse.SUPPRESS)
    parser.add_argument("--dump-bond", nargs=4, default=None, help=argparse.SUPPRESS)
    args = parser.parse_args()

    # the database part runs inside OpenROAD's own Python
    if args.dump_db:
        corner, bond, *offset = args.dump_bond
        dump_database(*args.dump_db, set(args.dump_cells.split(",")), corner, bond, [float(value) for value in offset])
        return 0

    from check_floorplan import read_settings

    if not Path(args.settings).exists():
        raise SystemExit(f"pad_table: {args.settings} does not exist")
    settings = read_settings(args.settings)
    top = args.top or settings["top"]
    args.odb = args.odb or str(ROOT / f"build/final/{top}.odb")
    args.gds = args.gds or str(ROOT / f"build/final/{top}.gds")
    libraries = settings["typ_libs"].split()
    for path in (args.odb, args.gds, *libraries):
        if not Path(path).exists():
            raise SystemExit(f"pad_table: {path} does not exist")
    cells = read_pad_cells(libraries)
    if not cells:
        raise SystemExit("pad_table: no library that the settings name holds a pad cell")
    corner_cell = settings["io_corner"]
    bond_cell = settings["bond_pad"]
    bond_offset = settings["bond_pad_offset"].split()
    pad_file = args.pads or settings["pad_order_file"]
    with open(pad_file, newline="") as handle:
        order = [row for row in csv.DictReader(handle)]

    # pads, corners and bond pads of the database
    with tempfile.TemporaryDirectory() as folder:
        dump = Path(folder) / "database.json"
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", str(Path(__file__).resolve()),
                   "--dump-db", args.odb, str(dump), "--dump-cells", ",".join(sorted(cells)),
                   "--dump-bond", corner_cell, bond_cell, *bond_offset]
        result = subprocess.run(command, capture_output=True, text=True, check=False)
        if result.returncode != 0 or not dump.exists():
            print(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit(f"pad_table: openroad could not read {args.odb}")
        database = json.loads(dump.read_text())
    die = database["die"]

    # bond pads and pad cells of the layout
    passivation = layer_number(Path(settings["klayout_tech"]) / "tech/sg13g2.lyp", PASSIVATION)
    placed, layout_bonds = read_layout(args.gds, top, set(cells) | {corner_cell}, bond_cell, passivation)

    failures = []
    pads = database["pads"]
    corners = database["corners"]
    expected = defaultdict(int)
    for row in order:
        expected[row["edge"]] += 1
    listed = {row["instance"] for row in order}
    names = {pad["name"] for pad in pads}
    for name in sorted(listed - names):
        failures.append(f"{name} of {pad_file} is not in {args.odb}")
    for name in sorted(names - listed):
        failures.append(f"{name} of {args.odb} is not in {pad_file}")
    placed_corners = sorted(corner_of(record, die) for record in corners)
    if placed_corners != sorted(CORNERS):
        failures.append(f"corner cells of {args.odb} at {', '.join(placed_corners) or 'no corner'}, one is needed at each corner")
    for what, count in (("bond pads in the database", len(database["bonds"])), ("bond pads in the layout", len(layout_bonds))):
        if count != len(order):
            failures.append(f"{count} {what}, {pad_file} lists {len(order)} pads")

    # every pad and corner must sit in the layout where the database has it
    for record in pads + corners:
        if not any(all(distance(a, b) <= TOLERANCE for a, b in zip(frame, record["frame"])) for frame in placed.get(record["cell"], [])):
            failures.append(f"{record['name']} ({record['cell']}) has no cell in {args.gds} at its place in the database")
    layout_count = sum(len(frames) for frames in placed.values())
    if layout_count != len(pads) + len(corners):
        failures.append(f"{layout_count} pad and corner cells in {args.gds}, {len(pads) + len(corners)} in {args.odb}")

    # bond pad of each pad, from the layout and checked against the database
    rows_by_edge = defaultdict(list)
    worst = 0.0
    for pad in pads:
        pin, direction = describe(pad["cell"], cells[pad["cell"]], failures)
        net = pad["nets"].get(pin, "")
        if not net:
            failures.append(f"{pad['name']}: no net on its bonded pin {pin}")
        centre = pad["bond_centre"]
        found = [bond for bond in layout_bonds if distance(bond, centre) <= TOLERANCE]
        owners = [bond for bond in database["bonds"] if distance(box_centre(bond["box"]), centre) <= TOLERANCE]
        if len(found) != 1:
            nearest = min(layout_bonds, key=lambda bond: distance(bond, centre), default=None)
            away = f", the nearest is {distance(nearest, centre):.3f} um away" if nearest else ""
            failures.append(f"{pad['name']}: {len(found)} bond pads in {args.gds} within {TOLERANCE} um of "
                            f"({centre[0]:.3f}, {centre[1]:.3f}){away}")
            continue
        if len(owners) != 1:
            failures.append(f"{pad['name']}: {len(owners)} bond pads in {args.odb} at ({centre[0]:.3f}, {centre[1]:.3f})")
        elif owners[0]["nets"].get("pad") != net:
            failures.append(f"{pad['name']}: its bond pad {owners[0]['name']} is on {owners[0]['nets'].get('pad')}, the pad on {net}")
        else:
            worst = max(worst, distance(found[0], centre), distance(found[0], box_centre(owners[0]["box"])))
        edge = edge_of(pad, die)
        rows_by_edge[edge].append({"instance": pad["name"], "net": net, "cell": pad["cell"], "direction": direction,
                                   "bond_x_um": f"{found[0][0] - die[0]:.2f}", "bond_y_um": f"{found[0][1] - die[1]:.2f}",
                                   "edge": edge, "position": found[0]})
    for edge in EDGES:
        if len(rows_by_edge[edge]) != expected[edge]:
            failures.append(f"{len(rows_by_edge[edge])} pads on the {edge} edge, {pad_file} lists {expected[edge]}")

    if failures:
        for message in failures:
            print(f"FAIL: {message}")
        print(f"pad_table: {len(failures)} failures, no table written")
        return 1

    # counter-clockwise from the south-west corner
    corner_rows = {corner_of(record, die): {"instance": record["name"], "net": "", "cell": record["cell"], "direction": "",
                                            "bond_x_um": "", "bond_y_um": "", "edge": corner_of(record, die)}
                   for record in corners}
    keys = {"south": lambda row: row["position"][0], "east": lambda row: row["position"][1],
            "north": lambda row: -row["position"][0], "west": lambda row: -row["position"][1]}
    rows = []
    number = 0
    for index, (corner, edge) in enumerate(zip(CORNERS, EDGES)):
        rows.append(dict(corner_rows[corner], pad=f"C{index + 1}"))
        for row in sorted(rows_by_edge[edge], key=keys[edge]):
            number += 1
            rows.append(dict(row, pad=str(number)))
    rows = [{column: row[column] for column in COLUMNS} for row in rows]

    library = next(iter(cells.values()))["library"]
    write_csv(args.csv, f"{top}.odb, {top}.gds and {library}", rows)
    write_rst(args.rst, f"the final ``{top}.odb`` and ``{top}.gds``", rows, number)
    print(f"pad_table: {number} pads and {len(corners)} corners, bond pads of the layout at most {worst:.4f} um "
          f"from the database (tolerance {TOLERANCE} um), wrote {args.csv} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
