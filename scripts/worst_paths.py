#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
PATH_COUNT = 3
UNITS = {
    "u_rx": "receiver", "u_lbuf": "line buffer", "u_accum": "tile accumulator", "u_smooth": "field smoother",
    "u_p2t": "pass-two timing", "u_field": "field RAM", "u_interp": "field interpolator", "u_mpi": "MPI subtractor",
    "u_cordic": "CORDIC", "u_unwrap": "phase unwrap", "u_tx": "formatter", "u_cfg": "configuration registers",
    "u_tap": "TAP", "u_mbist": "memory BIST", "u_dft": "test control", "u_datapath_reset": "reset synchronizer",
}
ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^]\s+)?(.+?)\s*$")


class ReportError(Exception):
    pass


def read_paths(path):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    text = path.read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise ReportError(f"{path}: unparsed path from {start.group(1) if start else 'unknown'}")
        arrival, required = block.split("data arrival time", 1)
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1)), "launch": rows(arrival, path),
                      "capture": rows(required.split("data required time", 1)[0], path),
                      "start_is_port": "(input port" in block.split("Endpoint:")[0],
                      "end_is_port": "(output port" in block.split("Path Group:")[0].split("Endpoint:")[1]})
    if not paths:
        raise ReportError(f"{path} holds no paths")
    return paths


def rows(text, source):
    parsed = []
    for line in text.splitlines():
        if not line.strip() or line.startswith(("Startpoint", "Endpoint", "Path ", "Fanout", "---", " " * 10 + "(", " " * 12 + "(")):
            continue
        match = ROW.match(line)
        if not match:
            continue
        fanout, cap, slew, delay, time, edge, description = match.groups()
        cell = re.search(r"\((\S+)\)$", description)
        parsed.append({"cap": float(cap) if cap and fanout else None, "delay": float(delay), "time": float(time),
                       "description": description, "pin": description.split()[0],
                       "cell": cell.group(1) if cell else None})
    if not parsed:
        raise ReportError(f"{source}: a path without rows")
    return parsed


def unit(name):
    for part in re.split(r"[.\[]", name):
        if part in UNITS:
            return UNITS[part]
    return "chip top"


def is_sram(name):
    return name.endswith("u_macro")


def classify(path):
    start, end, group = path["start"], path["end"], path["group"]
    if group == "asynchronous":
        return "reset release"
    if group == "path delay":
        return "reset input"
    if path["start_is_port"]:
        return f"pad input ({start})"
    if path["end_is_port"]:
        return f"pad output ({end})"
    if re.search(r"\.stage_\d", start) and re.search(r"\.stage_\d|_previous", end):
        return f"synchronizer ({unit(end)})"
    if path["launch"][-1]["pin"].endswith("/SCD"):
        return f"scan shift ({unit(end)})"
    if is_sram(start):
        return f"SRAM read capture ({unit(start)} to {unit(end)})"
    if is_sram(end):
        return f"SRAM input ({unit(end)})"
    if "u_cordic" in start and "u_cordic" in end:
        return "CORDIC stage"
    if unit(start) == unit(end):
        return f"{unit(start)} logic"
    return f"{unit(start)} to {unit(end)}"


def pin_time(rows_, name):
    for row in rows_:
        if row["pin"].startswith(name + "/"):
            return row
    return None


def limiter(path, side):
    launch, capture = path["launch"], path["capture"]
    edge = launch[0]["time"]
    clock_pin = pin_time(launch, path["start"])
    if clock_pin is not None:
        launch_latency = clock_pin["time"] - edge
        data = launch[launch.index(clock_pin) + 1:]
    else:
        external = next((row for row in launch if row["description"].startswith("input external delay")), None)
        launch_latency = None
        data = launch[launch.index(external) + 1:] if external else launch[1:]
    data_ns = launch[-1]["time"] - (clock_pin["time"] if clock_pin else data[0]["time"] - data[0]["delay"])
    cells = [row for row in data if row["cell"]]
    capture_edge = capture[0]["time"]
    capture_pin = pin_time(capture, path["end"])
    capture_latency = capture_pin["time"] - capture_edge if capture_pin else None
    library = next((row for row in capture if row["description"].startswith("library ")), None)
    output = next((row for row in capture if row["description"].startswith("output external delay")), None)
    notes = [f"data {data_ns:.2f} ns in {len(cells)} cells"]
    if cells:
        slowest = max(cells, key=lambda row: row["delay"])
        load = f" into {slowest['cap']:.0f} fF" if slowest["cap"] is not None else ""
        notes.append(f"slowest {slowest['cell']} {slowest['delay']:.2f} ns{load}")
    if launch_latency is not None and capture_latency is not None:
        notes.append(f"skew {capture_latency - launch_latency:+.2f} ns")
    if library:
        notes.append(f"{library['description']} {abs(library['delay']):.2f} ns")
    if output:
        notes.append(f"output delay {abs(output['delay']):.2f} ns")

    # the one figure that sets the slack, named first
    if path["group"] == "asynchronous":
        bound = "reset fan-out from the synchronizer"
    elif path["start_is_port"]:
        bound = "the input budget"
    elif path["end_is_port"]:
        bound = "the output budget and the pad's delay"
    elif side == "hold":
        skew = (capture_latency - launch_latency) if capture_latency is not None and launch_latency is not None else 0.0
        bound = "clock skew" if skew > data_ns / 2 else "a short data path"
    elif cells and is_sram(path["start"]) and cells[0]["delay"] > 0.3 * data_ns:
        bound = "SRAM clock-to-output"
    elif cells and slowest["cap"] is not None and slowest["cap"] > 100.0:
        bound = f"a long wire on {slowest['pin'].split('/')[0]}"
    else:
        bound = "logic depth"
    return bound, ", ".join(notes)


def main():
    parser = argparse.ArgumentParser(description="List the worst setup and hold paths of a sign-off run by mode and corner.")
    parser.add_argument("run", help="a whole sign-off run's output folder")
    parser.add_argument("--count", type=int, default=PATH_COUNT)
    args = parser.parse_args()
    timing = Path(args.run) / "timing"
    print(f".. generated by scripts/worst_paths.py from {args.run}\n")
    print(".. list-table:: Worst paths by mode and corner\n   :header-rows: 1\n")
    print("   * - Mode\n     - Corner\n     - Check\n     - Slack (ns)\n     - Path\n     - Class\n     - Limited by")
    try:
        for mode in MODES:
            for corner, corner_name in CORNERS.items():
                for side, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                    paths = sorted(read_paths(timing / mode / corner_name / report), key=lambda path: path["slack"])
                    for path in paths[:args.count]:
                        bound, notes = limiter(path, side)
                        print(f"   * - {mode}\n     - {corner}\n     - {side}\n     - {path['slack']:+.3f}\n"
                              f"     - ``{path['start']}`` to ``{path['end']}``\n     - {classify(path)}\n"
                              f"     - {bound} ({notes})")
    except ReportError as error:
        print(f"worst paths: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
