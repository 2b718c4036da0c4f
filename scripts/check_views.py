#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
import tkinter
import traceback
from pathlib import Path


class CheckError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckError(message)


def unescape(name):
    return name.replace("\\", "")


def expand_bus(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# final layout

class Layout:
    def __init__(self, path):
        self.ports = {}
        self.supplies = set()
        self.pin_shapes = {}
        self.nets = set()
        self.layers = set()
        section = None
        statement = ""
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        require(len(numbers) == 4, f"DIEAREA is not a rectangle: {line.strip()}")
                        self.die = tuple(numbers)
                    elif words[0] == "COMPONENTS":
                        self.components = int(words[1])
                    elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "PINS":
                    statement += " " + line.strip()
                    if statement.rstrip().endswith(";"):
                        self._read_pin(statement)
                        statement = ""
                    continue
                if section == "NETS" and words[0] == "-":
                    net = unescape(words[1])
                if section == "NETS" and "ROUTED" in words:
                    self.nets.add(net)
                for match in re.finditer(r"\b(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON)\s+([A-Za-z]\w*)", line):
                    self.layers.add(match.group(1))
        require(hasattr(self, "die") and hasattr(self, "dbu"), f"{path} gives no DIEAREA or UNITS")
        require(self.ports, f"{path} has no PINS")

    def _read_pin(self, statement):
        words = statement.replace("(", " ").replace(")", " ").split()
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        ports = statement.split("+ PORT")[1:] or [statement]
        for port in ports:
            fields = port.replace("(", " ").replace(")", " ").replace(";", " ").split()
            place = next((index for index, word in enumerate(fields) if word in ("FIXED", "PLACED", "COVER")), None)
            require(place is not None, f"pin {name} is not placed")
            x, y, orientation = int(fields[place + 1]), int(fields[place + 2]), fields[place + 3]
            require(orientation == "N", f"pin {name} has orientation {orientation}, which this check does not turn")
            for index, word in enumerate(fields):
                if word == "LAYER":
                    x1, y1, x2, y2 = (int(value) for value in fields[index + 2:index + 6])
                    shapes.append((fields[index + 1], x + x1, y + y1, x + x2, y + y2))
                    self.layers.add(fields[index + 1])
        require(shapes, f"pin {name} has no shapes")
        if use in ("POWER", "GROUND"):
            self.supplies.add(name)
        else:
            self.ports[name] = direction.lower()
        self.pin_shapes[name] = sorted(shapes)

    def microns(self, value):
        return value / self.dbu


def rtl_ports(files, top):
    declaration = re.compile(
        r"\b(input|output|inout)\b(?:\s+(?:wire|logic|reg|signed))*\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)")
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b[^(]*\((.*?)\)\s*;", text, flags=re.S)
        if not match:
            continue
        ports = {}
        for item in match.group(1).split(","):
            found = declaration.search(item)
            require(found, f"{path}: port declaration '{item.strip()}' is not ANSI style")
            direction, msb, lsb, name = found.groups()
            bounds = (int(msb), int(lsb)) if msb else (None, None)
            for bit in expand_bus(name, *bounds):
                ports[bit] = direction
        return ports
    raise CheckError(f"no module {top} in the RTL files")


# constraints

# Bus subscripts such as scan_in[*] stand unbraced in SDC and read back as text, as timers read them.
BUS_SUBSCRIPTS = r"""
proc unknown {name args} {
  if {![llength $args] && [regexp {^(\*|[0-9]+)$} $name]} {
    return "\[$name\]"
  }
  error "invalid command name \"$name\""
}
"""


class Constraints:
    ignored = {
        "current_design", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_max_delay",
        "set_min_delay", "set_false_path", "set_multicycle_path", "set_driving_cell",
        "set_input_transition", "set_clock_groups", "set_clock_latency", "set_clock_transition",
        "set_max_transition", "set_max_capacitance", "set_max_fanout", "group_path", "set_disable_timing",
    }

    def __init__(self, path, ports):
        self.port_names = list(ports)
        self.outputs = [name for name, direction in ports.items() if direction == "output"]
        self.inputs = [name for name, direction in ports.items() if direction == "input"]
        self.clocks = {}
        self.delays = {}
        self.loads = {}
        self.derates = {"early": 1.0, "late": 1.0}
        self.tcl = tkinter.Tcl()
        self.tcl.eval(BUS_SUBSCRIPTS)
        for name in self.ignored:
            self.tcl.createcommand(name, lambda *args: "")
        for name in ("get_cells", "get_pins", "get_nets", "all_registers"):
            self.tcl.createcommand(name, lambda *args: "")
        self.tcl.createcommand("get_ports", self.get_ports)
        self.tcl.createcommand("get_clocks", lambda *args: self.join(self.tcl.splitlist(args[-1])))
        self.tcl.createcommand("all_inputs", lambda *args: self.join(self.inputs))
        self.tcl.createcommand("all_outputs", lambda *args: self.join(self.outputs))
        self.tcl.createcommand("all_clocks", lambda *args: self.join(self.clocks))
        self.tcl.createcommand("create_clock", self.create_clock)
        self.tcl.createcommand("create_generated_clock", self.create_generated_clock)
        self.tcl.createcommand("set_input_delay", lambda *args: self.port_delay("input", args))
        self.tcl.createcommand("set_output_delay", lambda *args: self.port_delay("output", args))
        self.tcl.createcommand("set_load", self.set_load)
        self.tcl.createcommand("set_timing_derate", self.set_timing_derate)
        if "set_max_delay" not in self.ignored:
            self.tcl.createcommand("set_max_delay", self.set_max_delay)
        try:
            self.tcl.eval(f"source {{{path}}}")
        except tkinter.TclError as error:
            raise CheckError(f"{path}: {error}")

    def join(self, names):
        return " ".join("{" + name + "}" for name in names)

    def objects(self, value):
        names = []
        for item in self.tcl.splitlist(value):
            names.extend(self.tcl.splitlist(item))
        return names

    def get_ports(self, *patterns):
        names = []
        for argument in patterns:
            for pattern in self.tcl.splitlist(argument):
                expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
                matched = [name for name in self.port_names if re.fullmatch(expression, name)]
                if not matched:
                    raise CheckError(f"get_ports {pattern} matches no port")
                names.extend(matched)
        return self.join(names)

    @staticmethod
    def options(args, flags, values):
        given, positional = {}, []
        index = 0
        while index < len(args):
            word = args[index]
            if word in flags:
                given[word] = True
            elif word in values:
                given[word] = args[index + 1]
                index += 1
            elif word.startswith("-") and not re.fullmatch(r"-\d.*", word):
                raise CheckError(f"option {word} is not read by this check")
            else:
                positional.append(word)
            index += 1
        return given, positional

    def create_clock(self, *args):
        given, positional = self.options(args, {"-add"}, {"-name", "-period", "-waveform"})
        require("-waveform" not in given, "create_clock -waveform is not read by this check")
        ports = self.objects(positional[0])
        require(len(ports) == 1, f"clock {given.get('-name')} is not on one port")
        self.clocks[given.get("-name", ports[0])] = {"period": float(given["-period"]), "port": ports[0]}
        return ""

    def create_generated_clock(self, *args):
        given, positional = self.options(args, {"-add", "-combinational", "-invert"},
                                         {"-name", "-source", "-divide_by", "-multiply_by", "-master_clock"})
        require("-invert" not in given and "-multiply_by" not in given,
                "create_generated_clock -invert and -multiply_by are not read by this check")
        source = self.objects(given["-source"])[0]
        master = next(clock for clock in self.clocks.values() if clock["port"] == source)
        ports = self.objects(positional[0])
        require(len(ports) == 1, f"clock {given.get('-name')} is not on one port")
        divide = int(given.get("-divide_by", 1))
        self.clocks[given["-name"]] = {"period": master["period"] * divide, "port": ports[0], "source": source}
        return ""

    def port_delay(self, kind, args):
        given, positional = self.options(
            args, {"-min", "-max", "-add_delay", "-rise", "-fall", "-clock_fall"}, {"-clock"})
        require(not any(flag in given for flag in ("-rise", "-fall", "-clock_fall")),
                f"set_{kind}_delay -rise, -fall and -clock_fall are not read by this check")
        clock = self.objects(given["-clock"])[0]
        value = float(positional[0])
        bounds = [bound for bound in ("min", "max") if f"-{bound}" in given] or ["min", "max"]
        for port in self.objects(positional[1]):
            for bound in bounds:
                self.delays[(kind, port, clock, bound)] = value
        return ""

    def set_load(self, *args):
        given, positional = self.options(args, {"-pin_load", "-wire_load", "-min", "-max"}, {})
        require("-wire_load" not in given, "set_load -wire_load is not read by this check")
        for port in self.objects(positional[1]):
            self.loads[port] = float(positional[0])
        return ""

    def set_timing_derate(self, *args):
        given, positional = self.options(args, {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check"}, {})
        require(len(positional) == 1, "set_timing_derate on objects is not read by this check")
        if "-cell_delay" in given or not ({"-net_delay", "-cell_check"} & set(given)):
            for bound in [bound for bound in ("early", "late") if f"-{bound}" in given] or ["early", "late"]:
                self.derates[bound] = float(positional[0])
        return ""


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def number(self, name):
        return float(self.attributes[name])


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            parent.attributes[name] = " ".join(value(token) for token in tokens[position + 1:end])
            position = end + 1
            return
        require(tokens[position] == "(", f"{path}: '(' or ':' expected after {name}")
        end = tokens.index(")", position)
        args = [value(token) for token in tokens[position + 1:end] if token != ","]
        position = end + 1
        if tokens[position] == "{":
            group = Group(name, args)
            position += 1
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            require(tokens[position] == ";", f"{path}: ';' expected after {name}(...)")
            position += 1
            parent.attributes.setdefault(name, args)

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except (IndexError, ValueError):
        raise CheckError(f"{path} ends inside a statement")
    libraries = root.find("library")
    require(len(libraries) == 1, f"{path} holds {len(libraries)} libraries")
    return libraries[0]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name, Group("", []))
        self.variables = [template.attributes[f"variable_{axis}"] for axis in (1, 2)
                          if f"variable_{axis}" in template.attributes]
        self.indexes = []
        for axis in range(1, len(self.variables) + 1):
            source = group.attributes.get(f"index_{axis}") or template.attributes[f"index_{axis}"]
            self.indexes.append([float(number) for number in ",".join(source).split(",")])
        self.values = [[float(number) for number in row.split(",")] for row in group.attributes["values"]]
        shape = [len(index) for index in self.indexes]
        if len(shape) < 2:
            self.values = [[number for row in self.values for number in row]]
            require(len(self.values[0]) == (shape[0] if shape else 1), f"{group.kind} does not fit its index")
        else:
            require(len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values),
                    f"{group.kind} does not fit its index")

    def all_values(self):
        return [number for row in self.values for number in row]

    def lookup(self, **point):
        if not self.variables:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(coordinates) == 1:
            return interpolate(self.indexes[0], self.values[0], coordinates[0])
        column = [interpolate(self.indexes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indexes[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


class TimingView:
    delay_tables = ("cell_rise", "cell_fall")

    def __init__(self, path, top):
        self.path = path
        self.library = read_liberty(path)
        self.templates = {group.name: group for group in self.library.find("lu_table_template")}
        cells = [cell for cell in self.library.find("cell") if cell.name == top]
        require(len(cells) == 1, f"{path} has no cell {top}")
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.pins[group.name] = group
            elif group.kind == "bus":
                for pin in group.find("pin"):
                    self.pins[pin.name] = pin
        self.supplies = {group.name for group in self.cell.find("pg_pin")}

    def arcs(self, pin, related=None, types=None):
        found = []
        for timing in self.pins[pin].find("timing"):
            if related is not None and timing.attributes.get("related_pin") != related:
                continue
            if types is not None and timing.attributes.get("timing_type", "combinational") not in types:
                continue
            found.append(timing)
        return found

    def tables(self, timing, kinds):
        return [Table(group, self.templates) for group in timing.groups if group.kind in kinds]

    def keyed_tables(self):
        keyed = {}
        for name, pin in self.pins.items():
            for timing in pin.find("timing"):
                key = (name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                       timing.attributes.get("sdf_cond", ""))
                for group in timing.groups:
                    keyed[key + (group.kind,)] = Table(group, self.templates)
        return keyed


def corner_conditions(corner):
    match = re.fullmatch(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    require(match, f"corner name {corner} gives no voltage and temperature")
    voltage = float(f"{match.group(1)}.{match.group(2)}")
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    return voltage, temperature


# checks

def check_gds(args, layout):
    import klayout.db as db
    gds = db.Layout()
    gds.read(args.gds)
    tops = [cell.name for cell in gds.top_cells()]
    require(tops == [args.top], f"top cells {tops}, not {args.top} alone")
    top = gds.top_cell()
    scale = gds.dbu * layout.dbu
    box = top.bbox()
    outline = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    require(outline == layout.die, f"outline {outline} is not the die {layout.die}")
    missing = []
    fill_layers = []
    for line in Path(args.layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[1] == "FILL":
            fill_layers.append((fields[0], int(fields[2]), int(fields[3])))
    require(fill_layers, f"{args.layer_map} names no fill layers")
    for name, number, datatype in fill_layers:
        index = gds.find_layer(number, datatype)
        if index is None or top.bbox_per_layer(index).empty():
            missing.append(name)
    require(not missing, f"no fill on {', '.join(missing)}")
    seal = gds.find_layer(*args.seal_layer)
    require(seal is not None and not top.bbox_per_layer(seal).empty(), "no seal ring")
    seal_box = top.bbox_per_layer(seal)
    margins = [seal_box.left, seal_box.bottom, box.right - seal_box.right, box.top - seal_box.top]
    reach = args.seal_margin / gds.dbu
    require(all(0 <= margin <= reach for margin in margins),
            f"seal ring {seal_box} does not run within {args.seal_margin} um of the die's edges")
    return f"top {args.top}, {box.width() * gds.dbu:g} x {box.height() * gds.dbu:g} um, " \
           f"seal ring and fill on {len(fill_layers)} layers"


def check_lef(args, layout):
    text = re.sub(r"#[^\n]*", "", Path(args.views, f"{args.top}.lef").read_text())
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M)
    require([name for name, _ in macros] == [args.top], f"macros {[name for name, _ in macros]}, not {args.top}")
    body = macros[0][1]
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    require(size, "no SIZE")
    die_width = layout.microns(layout.die[2] - layout.die[0])
    die_height = layout.microns(layout.die[3] - layout.die[1])
    require(abs(float(size.group(1)) - die_width) < 1e-3 and abs(float(size.group(2)) - die_height) < 1e-3,
            f"SIZE {size.group(1)} BY {size.group(2)} is not the die {die_width:g} by {die_height:g}")

    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        shapes = []
        for port in re.findall(r"\bPORT\b(.*?)\bEND\b", pin_body, flags=re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    corners = [round(float(word) * layout.dbu) for word in words[-4:]]
                    shapes.append((layer, *corners))
        pins[unescape(name)] = (direction.group(1).lower() if direction else None, sorted(shapes))
    expected = set(layout.ports) | layout.supplies
    require(set(pins) == expected, f"pins missing {sorted(expected - set(pins))}, extra {sorted(set(pins) - expected)}")
    for name, direction in layout.ports.items():
        require(pins[name][0] == direction, f"pin {name} is {pins[name][0]}, the layout's port is {direction}")
    for name in expected:
        require(pins[name][1], f"pin {name} has no shapes")
        require(pins[name][1] == layout.pin_shapes[name],
                f"pin {name} shapes {pins[name][1]} are not the layout's {layout.pin_shapes[name]}")

    obstruction = re.search(r"\bOBS\b(.*?)\bEND\b", body, flags=re.S)
    require(obstruction, "no OBS")
    blocked = {}
    layer = None
    for statement in obstruction.group(1).split(";"):
        words = statement.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            blocked.setdefault(layer, []).append([round(float(word) * layout.dbu) for word in words[-4:]])
    open_layers = [name for name in sorted(layout.layers) if not covers(blocked.get(name, []), layout.die)]
    require(not open_layers, f"obstructions leave part of the die open on {', '.join(open_layers)}")
    return f"{die_width:g} x {die_height:g} um, {len(pins)} pins with the layout's shapes, " \
           f"die obstructed on {', '.join(sorted(layout.layers))}"


def covers(rectangles, area):
    xs = sorted({area[0], area[2], *[value for box in rectangles for value in (box[0], box[2])
                                    if area[0] < value < area[2]]})
    ys = sorted({area[1], area[3], *[value for box in rectangles for value in (box[1], box[3])
                                    if area[1] < value < area[3]]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in rectangles):
                return False
    return True


def check_netlist(args, layout, rtl):
    text = Path(args.views, f"{args.top}.v").read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    require(args.top in modules, f"no module {args.top}")
    body = re.search(rf"^\s*module\s+{args.top}\b(.*?)^\s*endmodule", text, flags=re.S | re.M).group(1)
    header = re.match(r"\s*\((.*?)\)\s*;", body, flags=re.S)
    require(header, f"module {args.top} has no port list")
    listed = {name.strip().lstrip("\\") for name in header.group(1).split(",")}
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, flags=re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            require(name in listed, f"{direction} {name} is not in the port list")
            bounds = (int(msb), int(lsb)) if msb else (None, None)
            for bit in expand_bus(name, *bounds):
                ports[bit] = direction
    require(ports == layout.ports, f"ports differ from the layout's: missing "
            f"{sorted(set(layout.ports) - set(ports))}, extra {sorted(set(ports) - set(layout.ports))}, "
            f"directions {sorted(name for name in ports if layout.ports.get(name, ports[name]) != ports[name])}")
    require(ports == rtl, "ports differ from the RTL's")
    instances = len(re.findall(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(", body, flags=re.M))
    require(instances == layout.components,
            f"{instances} instances, the layout has {layout.components} components")
    return f"module {args.top}, {len(ports)} ports as in the layout and the RTL, {instances} instances"


def check_spef(args, layout):
    names = {}
    ports = {}
    nets = set()
    design = None
    section = None
    last_keyword = None
    with open(Path(args.views, f"{args.top}.spef")) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            mapped = re.fullmatch(r"\*\d+", keyword)
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif section == "*NAME_MAP" and mapped and len(words) == 2:
                names[keyword] = words[1]
            elif section == "*PORTS" and (mapped or not keyword.startswith("*")):
                ports[unescape(names.get(keyword, keyword))] = words[1]
            elif keyword.startswith("*") and not mapped:
                section = None
                if keyword == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                elif keyword == "*D_NET":
                    nets.add(unescape(names.get(words[1], words[1])))
                if keyword in ("*D_NET", "*END"):
                    last_keyword = keyword
    require(design == args.top, f"design {design}, not {args.top}")
    require(nets, "no nets")
    require(last_keyword == "*END", "the file ends inside a net")
    directions = {"input": "I", "output": "O", "inout": "B"}
    require(ports == {name: directions[direction] for name, direction in layout.ports.items()},
            "*PORTS differ from the layout's ports")
    missing = layout.nets - nets
    require(not missing, f"{len(missing)} routed nets of the layout have no parasitics, such as {sorted(missing)[:5]}")
    return f"design {design}, {len(nets)} nets, every routed net of the layout, its ports"


def check_sdc(args, layout, mode):
    source = Constraints(Path(args.constraints, f"{mode}.sdc"), layout.ports)
    view = Constraints(Path(args.views, f"{args.top}_{mode}.sdc"), layout.ports)
    require(view.clocks, "no clocks")
    require(view.clocks == source.clocks, f"clocks {view.clocks} are not those of {mode}.sdc {source.clocks}")
    require(view.delays == source.delays, f"port delays differ from {mode}.sdc")
    # the board's loads and the on-chip variation are the reader's, from environment.sdc and the derate files
    require(not view.loads, f"loads {sorted(view.loads)} in the hand-off SDC, which leaves them to the reader")
    require(view.derates == {"early": 1.0, "late": 1.0}, f"derates {view.derates} in the hand-off SDC")
    return f"clocks {', '.join(sorted(view.clocks))}, {len(view.delays)} port delays as in {mode}.sdc, no load or derate"


DERATE_LINE = re.compile(r"^set_timing_derate -cell_delay -(data|clock) -(early|late) ([0-9.]+) "
                         r"\[get_cells \$felsite_chip\]$")


def check_derates(args, mode, corner):
    path = Path(args.views, f"{args.top}_{mode}_{corner}.derate.sdc")
    require(path.is_file(), f"{path} does not exist")
    found = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = DERATE_LINE.match(line)
        require(match, f"unparsed line: {line}")
        found[(match.group(1), match.group(2))] = float(match.group(3))
    require(set(found) == {(kind, bound) for kind in ("data", "clock") for bound in ("early", "late")},
            f"derates given for {sorted(found)}")
    require(all(0.8 < value < 1.2 for value in found.values()), f"derates {found}")
    return ", ".join(f"{kind} {bound} {value}" for (kind, bound), value in sorted(found.items()))


def check_liberty(args, layout, views, mode, corner):
    timing = views[(mode, corner)]
    library = timing.library
    require(library.name == f"{args.top}_{mode}_{corner}", f"library {library.name} is not {args.top}_{mode}_{corner}")
    require(library.attributes.get("time_unit") == "1ns", f"time unit {library.attributes.get('time_unit')}")
    require(library.attributes.get("capacitive_load_unit") == ["1", "pF"],
            f"capacitance unit {library.attributes.get('capacitive_load_unit')}")
    voltage, temperature = corner_conditions(corner)
    require(abs(library.number("nom_voltage") - voltage) < 1e-6, f"nom_voltage {library.number('nom_voltage')}")
    require(abs(library.number("nom_temperature") - temperature) < 1e-6,
            f"nom_temperature {library.number('nom_temperature')}")
    require(set(timing.pins) == set(layout.ports),
            f"pins missing {sorted(set(layout.ports) - set(timing.pins))}, "
            f"extra {sorted(set(timing.pins) - set(layout.ports))}")
    for name, direction in layout.ports.items():
        require(timing.pins[name].attributes.get("direction") == direction, f"pin {name} is not an {direction}")
    require(timing.supplies == layout.supplies, f"supply pins {sorted(timing.supplies)}")

    # every port with a board budget in the mode has the arcs that the budget is timed by
    constraints = Constraints(Path(args.views, f"{args.top}_{mode}.sdc"), timing_ports(timing))
    missing = []
    judged = set()
    unused = [pattern.split(":", 1)[1] for pattern in args.unused if pattern.split(":", 1)[0] == mode]
    left = set()
    for (kind, port, clock, bound) in sorted(constraints.delays):
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) for pattern in unused):
            left.add(port)
            continue
        clock_info = constraints.clocks[clock]
        if kind == "input":
            checks = ("setup_rising", "setup_falling") if bound == "max" else ("hold_rising", "hold_falling")
            reference = clock_info["port"]
            arcs = timing.arcs(port, reference, checks)
        else:
            reference = clock_info.get("source", clock_info["port"])
            arcs = timing.arcs(port, reference, ("rising_edge", "falling_edge"))
            if "source" in clock_info:
                arcs = arcs and timing.arcs(clock_info["port"], reference, ("combinational",))
        if arcs:
            judged.add(port)
        else:
            missing.append(f"{port} ({bound} {kind} budget against {clock})")
    require(not missing, f"no arcs for {', '.join(missing[:6])}" + (" ..." if len(missing) > 6 else ""))
    require(judged, "no port has a board budget")
    return f"library {library.name}, {len(timing.pins)} pins, arcs for each of the {len(judged)} ports with a board " \
           f"budget in {mode}" + (f"; {len(left)} port{'s' if len(left) != 1 else ''} that the mode doesn't use " \
                                  f"left out" if left else "")


def timing_ports(timing):
    return {name: pin.attributes.get("direction") for name, pin in timing.pins.items()}


def check_corner_order(args, views, mode):
    slowest, *rest = args.corners_by_speed
    keyed = {corner: views[(mode, corner)].keyed_tables() for corner in args.corners_by_speed}
    for corner in rest:
        require(set(keyed[corner]) == set(keyed[slowest]), f"{corner} has other arcs than {slowest}")
    compared = 0
    for key, table in keyed[slowest].items():
        if key[-1] not in TimingView.delay_tables:
            continue
        points = [dict(zip(table.variables, values)) for values in grid(table.indexes)]
        for slower, faster in zip(args.corners_by_speed, rest):
            for point in points:
                slow_value = keyed[slower][key].lookup(**point)
                fast_value = keyed[faster][key].lookup(**point)
                require(fast_value < slow_value, f"{key[0]} {key[2]} {key[-1]} from {key[1]}: {faster} "
                        f"{fast_value:.4f} ns is not faster than {slower} {slow_value:.4f} ns at {point}")
                compared += 1
    require(compared, "no delay tables to compare")
    return f"{' > '.join(args.corners_by_speed)} at every one of {compared} delay table points"


def grid(indexes):
    if not indexes:
        return [()]
    if len(indexes) == 1:
        return [(value,) for value in indexes[0]]
    return [(first, second) for first in indexes[0] for second in indexes[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--seal-layer", type=int, nargs=2, default=(39, 0), help="layer and datatype (EdgeSeal)")
    parser.add_argument("--seal-margin", type=float, default=60.0, help="um from the die's edge")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners-by-speed", nargs="+", required=True)
    parser.add_argument("--unused", nargs="*", default=[], metavar="MODE:PORT",
                        help="ports that a mode doesn't use, which need no arcs in its views")
    args = parser.parse_args()

    results = []

    def run(name, check, *check_args):
        try:
            detail = check(*check_args)
            results.append((name, True, detail))
        except CheckError as error:
            results.append((name, False, str(error)))
        except Exception:
            results.append((name, False, "crashed: " + traceback.format_exc().strip().splitlines()[-1]))
        passed, detail = results[-1][1:]
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)

    try:
        layout = Layout(args.layout)
        require(layout.design == args.top, f"the layout is {layout.design}, not {args.top}")
        rtl = rtl_ports(args.rtl, args.top)
        require(rtl == layout.ports, "the layout's ports differ from the RTL's")
    except Exception as error:
        print(f"FAIL  layout: {error}")
        print("check-views: 0 passed, 1 failed")
        return 1

    run("gds", check_gds, args, layout)
    run("lef", check_lef, args, layout)
    run("netlist", check_netlist, args, layout, rtl)
    run("spef", check_spef, args, layout)
    for mode in args.modes:
        run(f"sdc {mode}", check_sdc, args, layout, mode)
    views = {}
    for mode in args.modes:
        for corner in args.corners_by_speed:
            path = Path(args.views, f"{args.top}_{mode}_{corner}.lib")
            try:
                views[(mode, corner)] = TimingView(path, args.top)
            except Exception as error:
                results.append((f"liberty {mode} {corner}", False, f"{path}: {error}"))
                print(f"FAIL  liberty {mode} {corner}: {path}: {error}")
                continue
            run(f"liberty {mode} {corner}", check_liberty, args, layout, views, mode, corner)
            run(f"derates {mode} {corner}", check_derates, args, mode, corner)
        if all((mode, corner) in views for corner in args.corners_by_speed):
            run(f"corner order {mode}", check_corner_order, args, views, mode)
        else:
            results.append((f"corner order {mode}", False, "not every timing view could be read"))
            print(f"FAIL  corner order {mode}: not every timing view could be read")

    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"check-views: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
