#!/usr/bin/env python3
"""Times each Liberty view as a reader of the views would, and compares every port's slack with sign-off's.

For each mode and corner, one session reads the mode's view as one cell inside a board netlist with the chip's
port names, the mode's hand-off SDC and the board's drivers and loads of constraints/environment.sdc, and gives
the worst setup and hold slack of every port. A second session times the final layout itself with sign-off's
parasitics, its libraries and the mode's SDC, and must agree with sign-off's own per-endpoint slacks
(timing/MODE/CORNER/sta.tsv of the sign-off run) wherever an endpoint's worst path starts or ends at a port. A view
may lie below that slack (pessimistic) by at most --pessimistic and above it (optimistic) by at most --optimistic.
"""
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import check_views  # noqa: E402

SIDES = {"max": "setup", "min": "hold"}


class Bounds(check_views.Constraints):
    """The ports of a mode's SDC that a set_max_delay -ignore_clock_latency bounds: -from inputs, -to outputs."""
    ignored = check_views.Constraints.ignored - {"set_max_delay"}

    def __init__(self, path, ports):
        self.bounded = set()
        super().__init__(path, ports)

    def set_max_delay(self, *args):
        given, positional = self.options(args, {"-ignore_clock_latency", "-rise", "-fall"}, {"-from", "-to", "-through"})
        if "-ignore_clock_latency" in given:
            for option, direction in (("-from", "input"), ("-to", "output")):
                for name in self.objects(given.get(option, "")):
                    if name in self.port_names and name in (self.inputs if direction == "input" else self.outputs):
                        self.bounded.add(name)
        return ""


class CheckError(Exception):
    pass


def signoff_libraries(folder):
    """The libraries that sign-off's timing session of this mode and corner read."""
    script = folder / "sta.tcl"
    if not script.is_file():
        raise CheckError(f"{script} does not exist")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.M)
    if not match:
        raise CheckError(f"{script}: no list of libraries")
    libraries = shlex.split(match.group(1))
    if not libraries:
        raise CheckError(f"{script}: the list of libraries is empty")
    return libraries


def signoff_port_slacks(folder, ports):
    """Least slack of sign-off's endpoints whose worst path ends at an output port or starts at an input port."""
    table = folder / "sta.tsv"
    if not table.is_file():
        raise CheckError(f"{table} does not exist")
    slacks = {}
    rows = 0
    with open(table) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise CheckError(f"{table}: unparsed slack line: {line.strip()}")
            _, side, _, is_port, value, end, start = fields
            rows += 1
            if is_port == "1":
                port = end
            elif start in ports and ports[start] == "input":
                port = start
            else:
                continue
            key = (port, side)
            slacks[key] = min(float(value), slacks.get(key, float("inf")))
    if not rows:
        raise CheckError(f"{table} holds no slack")
    return slacks


def read_slacks(path):
    slacks = {}
    directions = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or words[2] not in SIDES:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            port, direction, side, value = words
            directions[port] = direction
            slacks[(port, side)] = None if value == "none" else float(value)
    if not slacks:
        raise CheckError(f"{path} holds no slack")
    return directions, slacks


def view_ports(path):
    """Ports of the view's cell: name to direction, with buses as {name: (direction, msb, lsb)}."""
    text = Path(path).read_text()
    types = {name: (int(msb), int(lsb)) for name, msb, lsb in
             re.findall(r'type \("([^"]+)"\) \{[^}]*?bit_from : (\d+);[^}]*?bit_to : (\d+);', text, re.S)}
    cell = text[text.index("cell ("):]
    ports = {}
    buses = {}
    depth = 0
    bus = None
    for line in cell.splitlines():
        bus_match = re.match(r'\s*bus\("([^"]+)"\)', line)
        pin_match = re.match(r'\s*pin\("([^"]+)"\)', line)
        direction = re.match(r"\s*direction : (\w+);", line)
        if bus_match and depth == 1:
            bus = bus_match.group(1)
        elif pin_match and depth in (1, 2):
            current = pin_match.group(1)
        elif direction and depth in (2, 3):
            ports[current] = direction.group(1)
            if bus:
                buses[bus] = direction.group(1)
        depth += line.count("{") - line.count("}")
        if bus and depth == 1:
            bus = None
    if not ports:
        raise CheckError(f"{path}: no pins")
    for name in buses:
        if name not in types:
            raise CheckError(f"{path}: bus {name} has no type")
    return ports, {name: (buses[name], *types[name]) for name in buses}


def board_netlist(path, top, board, ports, buses):
    single = {name: direction for name, direction in ports.items() if "[" not in name}
    declarations = [f"  {direction} {name};" for name, direction in sorted(single.items())]
    declarations += [f"  {direction} [{msb}:{lsb}] {name};" for name, (direction, msb, lsb) in sorted(buses.items())]
    names = sorted(single) + sorted(buses)
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    Path(path).write_text(
        f"// board netlist for timing {top} by its Liberty view, written by scripts/check_view_timing.py\n"
        f"module {board} ({', '.join(names)});\n" + "\n".join(declarations) +
        f"\n  {top} u_chip (\n{connections}\n  );\nendmodule\n")


def run_session(tool, environment, log):
    command = shlex.split(tool) + [str(HERE / "port_slack.tcl")]
    with open(log, "w") as output:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    if result.returncode != 0 or "port slack:" not in text:
        tail = "\n".join(text.splitlines()[-5:])
        raise CheckError(f"session failed, see {log}: {tail}")
    for warning in re.findall(r"^\[WARNING STA-\d+\].*$", text, re.M):
        if "not found" in warning or "STA-0471" in warning:
            raise CheckError(f"constraints match nothing in {log}: {warning}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--odb", required=True, type=Path, help="the final database that sign-off judged")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off run of the same layout")
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pnr", required=True, help="the command line of the timer that reads the views")
    parser.add_argument("--sta", required=True, help="the command line of the timer that sign-off uses")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--derate", choices=("view", "none", "environment"), default="view",
                        help="view: the derates written beside each view, on the chip's instance; none: no derate; "
                             "environment: sign-off's derates of environment.sdc on every cell")
    parser.add_argument("--pessimistic", type=float, default=0.15)
    parser.add_argument("--optimistic", type=float, default=0.02)
    parser.add_argument("--agreement", type=float, default=0.002,
                        help="largest difference of the layout session from sign-off's own slacks")
    parser.add_argument("--table", type=Path, help="table of every port, mode and corner")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    failures = []
    jobs = []
    try:
        for mode in args.modes:
            for corner in args.corners:
                view = args.views / f"{args.top}_{mode}_{corner}.lib"
                if not view.is_file():
                    raise CheckError(f"{view} does not exist")
                folder = args.signoff / "timing" / mode / corner
                libraries = signoff_libraries(folder)
                spef = args.signoff / "parasitics" / f"{corner}.spef"
                if not spef.is_file():
                    raise CheckError(f"{spef} does not exist")
                ports, buses = view_ports(view)
                board = args.build / f"board_{mode}_{corner}.v"
                board_netlist(board, args.top, "felsite_board", ports, buses)
                stem = f"{mode}_{corner}"
                common = {"MODE": mode, "CORNER": corner}
                jobs.append((mode, corner, "view", {
                    **common, "VIEW": "view", "LIBS": f"{view} {libraries[0]}", "NETLIST": str(board),
                    "TOP": "felsite_board", "SDC": str(args.views / f"{args.top}_{mode}.sdc"),
                    "ENVIRONMENT": str(args.constraints / "environment.sdc"), "DERATE": args.derate,
                    "INSTANCE": "u_chip", "DERATES": str(view.with_suffix(".derate.sdc")),
                    "OUT": str(args.build / f"view_{stem}.txt")}, args.build / f"view_{stem}.log"))
                jobs.append((mode, corner, "flat", {
                    **common, "VIEW": "flat", "LIBS": " ".join(libraries), "ODB": str(args.odb), "SPEF": str(spef), "SDC": str(args.constraints / f"{mode}.sdc"),
                    "OUT": str(args.build / f"flat_{stem}.txt")}, args.build / f"flat_{stem}.log"))
    except (OSError, CheckError, ValueError) as error:
        print(f"view timing: FAIL: {error}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args.pnr if kind == "view" else args.sta, environment, log): (mode, corner, kind)
                   for mode, corner, kind, environment, log in jobs}
        for future in concurrent.futures.as_completed(futures):
            mode, corner, kind = futures[future]
            try:
                future.result()
            except CheckError as error:
                failures.append(f"{mode} {corner} {kind}: {error}")
    if failures:
        for failure in failures:
            print(f"view timing: FAIL: {failure}")
        return 1

    rows = []
    summary = []
    inside = []
    for mode in args.modes:
        for corner in args.corners:
            stem = f"{mode}_{corner}"
            try:
                directions, view = read_slacks(args.build / f"view_{stem}.txt")
                flat_directions, flat = read_slacks(args.build / f"flat_{stem}.txt")
                signoff = signoff_port_slacks(args.signoff / "timing" / mode / corner, flat_directions)
            except CheckError as error:
                failures.append(f"{stem}: {error}")
                continue
            if set(directions) != set(flat_directions):
                failures.append(f"{stem}: the view's ports differ from the layout's")
                continue
            # the layout session stands for sign-off: at every port that sign-off's table gives, it must agree
            agreed = 0
            for key, value in signoff.items():
                mine = flat.get(key)
                if mine is None or abs(mine - value) > args.agreement:
                    failures.append(f"{stem}: {key[0]} {SIDES[key[1]]}: the layout session gives {mine}, "
                                    f"sign-off's table {value:.6f}")
                else:
                    agreed += 1
            try:
                bounded = Bounds(args.constraints / f"{mode}.sdc", flat_directions).bounded
            except check_views.CheckError as error:
                failures.append(f"{stem}: {error}")
                continue
            least = {}
            largest = {}
            for (port, side), reference in sorted(flat.items()):
                mine = view.get((port, side))
                if reference is None and mine is None:
                    rows.append((mode, corner, port, SIDES[side], None, None, None, "not timed in this mode"))
                    continue
                if mine is None and side == "max" and port in bounded:
                    # a bound inside the chip that ignores clock latency, which the hand-off SDC leaves out
                    rows.append((mode, corner, port, SIDES[side], None, reference, None, "bounded inside the chip"))
                    inside.append((mode, corner, port, reference))
                    continue
                if reference is None or mine is None:
                    failures.append(f"{stem}: {port} {SIDES[side]}: view {mine}, sign-off {reference}")
                    rows.append((mode, corner, port, SIDES[side], mine, reference, None, "FAIL"))
                    continue
                difference = mine - reference
                verdict = "pass"
                if difference < -args.pessimistic or difference > args.optimistic:
                    verdict = "FAIL"
                    failures.append(f"{stem}: {port} {SIDES[side]}: view {mine:.4f} ns, sign-off {reference:.4f} "
                                    f"({difference:+.4f})")
                rows.append((mode, corner, port, SIDES[side], mine, reference, difference, verdict))
                if side not in least or mine < least[side][0]:
                    least[side] = (mine, port)
                if side not in largest or abs(difference) > abs(largest[side][0]):
                    largest[side] = (difference, port)
            for side in SIDES:
                if side in least:
                    summary.append((mode, corner, SIDES[side], least[side], largest[side]))
            print(f"view timing: {stem}: {agreed} of {len(signoff)} port slacks of sign-off's table matched by the "
                  f"layout session")

    if args.table:
        with open(args.table, "w") as out:
            out.write("# every port, mode and corner, written by scripts/check_view_timing.py\n")
            out.write("# mode corner port check view_ns signoff_ns difference_ns verdict\n")
            for mode, corner, port, check, mine, reference, difference, verdict in rows:
                fields = [f"{value:.4f}" if isinstance(value, float) else "-" for value in (mine, reference, difference)]
                out.write(f"{mode} {corner} {port} {check} {' '.join(fields)} {verdict}\n")
    if inside:
        worst = {}
        for mode, corner, port, reference in inside:
            key = (mode, corner)
            if key not in worst or reference < worst[key][1]:
                worst[key] = (port, reference)
        for (mode, corner), (port, reference) in worst.items():
            count = sum(1 for item in inside if item[:2] == (mode, corner))
            print(f"view timing: {mode} {corner}: {count} ports bounded inside the chip by a set_max_delay that ignores "
                  f"clock latency, left out of the hand-off SDC; least sign-off slack {reference:.3f} ns ({port})")
    for mode, corner, check, (margin, margin_port), (difference, difference_port) in summary:
        print(f"view timing: {mode} {corner} {check}: least margin {margin:.3f} ns ({margin_port}), "
              f"largest difference {difference:+.3f} ns ({difference_port})")
    if failures:
        for failure in failures[:40]:
            print(f"view timing: FAIL: {failure}")
        if len(failures) > 40:
            print(f"view timing: FAIL: and {len(failures) - 40} more")
        return 1
    print(f"view timing: PASS, {len(args.modes) * len(args.corners)} views within "
          f"-{args.pessimistic} and +{args.optimistic} ns of sign-off at every port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
