#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

SUPPLY_VOLTS = 1.2
# share of the technology LEF's DC limits that the grid may use
DENSITY_SHARE = 0.70
POWER_FACTOR = 1.25
DROP_LIMIT_PCT = 1.6
DROP_LIMIT_SCALED_PCT = 2.0
BUCKET_UM = 10.0
VIA_REACH_UM = 2.5
SIGNAL = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


class CheckError(Exception):
    pass


# activity of gate-level runs

def simulate(args, log, top, benches, plusargs, activity=None, activity_from=None):
    command = [sys.executable, "tools/sim_netlist.py", "--netlist", args.netlist, "--top", top,
               "--build", str(Path(args.build) / "sim"), "--log", str(log), "--threads", args.threads,
               "--timeout", str(args.timeout)]
    for bench in benches:
        command += ["--bench", bench]
    if activity:
        command += ["--activity", str(activity), "--activity-scope", f"{top}.dut" if top == "felsite_tb" else f"{top}.bench.dut"]
    if activity_from is not None:
        command += ["--activity-from", f"{activity_from}"]
    start = time.time()
    if subprocess.run(command + plusargs).returncode != 0:
        raise CheckError(f"the simulation of {' '.join(plusargs)} did not finish, see {log}")
    return time.time() - start


def bench_passed(log):
    lines = [line.strip() for line in Path(log).read_text().splitlines() if line.strip()]
    return bool(lines) and lines[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in lines)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# scalar pins of the standard cells, by net
def netlist_pins(netlist):
    text = Path(netlist).read_text()
    pins = defaultdict(list)
    cells = 0
    for master, instance, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master.startswith("sg13g2_IOPad"):
            continue
        cells += 1
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^(){}\s]+)\s*\)", body):
            pins[net.strip().lstrip("\\")].append((instance.lstrip("\\"), pin))
    if cells == 0:
        raise CheckError(f"{netlist} holds no standard cells")
    return pins


# The simulator writes activity by net, which power analysis reads only for ports, so each net's activity is
# written again on every cell pin of the net.
def pin_saif(net_saif, netlist, out):
    duration = None
    stack = []
    nets = {}
    nested = []
    for number, line in enumerate(Path(net_saif).read_text().splitlines(), 1):
        text = line.strip()
        opened = text.startswith("(INSTANCE ") or text in ("(NET", "(PORT", "(SAIFILE")
        if opened:
            stack.append(("INSTANCE", text.split()[1]) if text.startswith("(INSTANCE ") else (text[1:], None))
        dut = stack.index(("INSTANCE", "dut")) if ("INSTANCE", "dut") in stack else None
        in_macro = dut is not None and any(kind == "INSTANCE" for kind, _ in stack[dut + 1:])
        match = SIGNAL.match(text)
        if in_macro:
            # the macros' own pins, as the simulator wrote them
            nested.append(line)
        elif match and dut is not None and stack[dut + 1:] == [("NET", None)]:
            nets[unescape(match.group(1))] = match.groups()[1:]
        elif text.startswith("(DURATION "):
            duration = int(text.split()[1].rstrip(")"))
        elif not (opened or text == ")" or text.startswith("(") and text.endswith(")")):
            raise CheckError(f"{net_saif}:{number}: unparsed line: {line}")
        if text == ")":
            if not stack:
                raise CheckError(f"{net_saif}:{number}: unbalanced parenthesis")
            stack.pop()
    if duration is None or not nets:
        raise CheckError(f"{net_saif} has no duration or no nets of dut")

    cells = defaultdict(list)
    for net, connections in netlist_pins(netlist).items():
        if net in nets:
            for instance, pin in connections:
                cells[instance].append((pin, nets[net]))
    with open(out, "w") as handle:
        handle.write(f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n"
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE felsite_tb\n(INSTANCE dut\n(NET\n")
        for net, (t0, t1, tx, tc) in nets.items():
            handle.write(f"({escape(net)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
        handle.write(")\n")
        handle.write("\n".join(nested) + "\n")
        for instance, pins in cells.items():
            handle.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, (t0, t1, tx, tc) in pins:
                handle.write(f"({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
            handle.write(")\n)\n")
        handle.write(")\n)\n)\n")
    return duration / 1000.0, len(cells)


def window_probe(path, start_net, end_net):
    # The probe stops the run when the window closes, so the activity ends there.
    Path(path).write_text(f"""`timescale 1ns/1ps
module activity_window;
  felsite_tb bench ();
  bit opened = 1'b0;
  bit stop = 1'b0;
  initial stop = $test$plusargs("window_stop");
  always @(posedge bench.dut.\\{start_net} ) if (!opened) begin
    opened = 1'b1;
    $display("WINDOW open %0.3f", $realtime);
  end
  always @(posedge bench.dut.\\{end_net} ) if (opened) begin
    $display("WINDOW close %0.3f", $realtime);
    if (stop) $finish;
  end
endmodule
""")


def activity(args):
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    summary = {}

    # workload, the whole run as sign-off takes it
    log = build / "workload.log"
    seconds = simulate(args, log, "felsite_tb", ["tests/tb/felsite_tb.sv"], ["+test=workload", f"+period_ns={args.period}"],
                       activity=build / "workload.net.saif")
    if not bench_passed(log):
        raise CheckError(f"test=workload does not pass on {args.netlist}, see {log}")
    duration, cells = pin_saif(build / "workload.net.saif", args.netlist, build / "workload.saif")
    print(f"activity: test=workload, {duration:.0f} ns, {cells} cells, simulated in {seconds:.0f} s")
    summary["workload"] = {"from_ns": 0.0, "to_ns": duration}

    # memory BIST, from the rise of bist_active to the rise of done in the first run
    probe = build / "activity_window.sv"
    window_probe(probe, args.window_start, args.window_end)
    benches = ["tests/tb/felsite_tb.sv", str(probe)]
    log = build / "mbist.log"
    seconds = simulate(args, log, "activity_window", benches, ["+test=mbist", f"+period_ns={args.period}"])
    if not bench_passed(log):
        raise CheckError(f"test=mbist does not pass on {args.netlist}, see {log}")
    marks = re.findall(r"^WINDOW (open|close) ([\d.]+)$", Path(log).read_text(), re.M)
    opened = [float(value) for kind, value in marks if kind == "open"]
    closed = [float(value) for kind, value in marks if kind == "close"]
    if not opened or not closed or closed[0] <= opened[0]:
        raise CheckError(f"{log} shows no rise of {args.window_start} followed by {args.window_end}")
    print(f"activity: test=mbist passes in {seconds:.0f} s, BIST window {opened[0]:.1f} to {closed[0]:.1f} ns")

    log = build / "mbist_window.log"
    seconds = simulate(args, log, "activity_window", benches, ["+test=mbist", f"+period_ns={args.period}", "+window_stop"],
                       activity=build / "bist.net.saif", activity_from=opened[0])
    duration, cells = pin_saif(build / "bist.net.saif", args.netlist, build / "bist.saif")
    expected = closed[0] - opened[0]
    if abs(duration - expected) > 0.01 * expected:
        raise CheckError(f"the BIST activity spans {duration:.1f} ns, the window {expected:.1f} ns")
    print(f"activity: BIST window, {duration:.0f} ns, {cells} cells, simulated in {seconds:.0f} s")
    summary["bist"] = {"from_ns": opened[0], "to_ns": closed[0]}
    (build / "activity.json").write_text(json.dumps(summary, indent=1) + "\n")
    return 0


# current density and static drop

# DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width or per um2 of cut
def lef_limits(path):
    limits = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
            limits[layer] = float(words[2].rstrip(";"))
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    if not limits:
        raise CheckError(f"{path} gives no DCCURRENTDENSITY")
    return limits


class Shapes:
    def __init__(self, path, net):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.cut_of = {}
        self.count = 0
        with open(path) as handle:
            rows = csv.DictReader(handle)
            if "role" not in (rows.fieldnames or []):
                raise CheckError(f"{path} has no role column")
            for row in rows:
                if row["net"] != net:
                    continue
                box = tuple(float(row[key]) for key in ("xlo", "ylo", "xhi", "yhi"))
                if row["kind"] == "via":
                    item = {"box": box, "layers": frozenset(row["layer"].split("/")), "cut_layer": row["cut_layer"],
                            "cuts": int(row["cuts"]), "cut_area": float(row["cut_area"]), "role": row["role"],
                            "current": 0.0}
                    self.vias[row["cut_layer"]].append(item)
                    self.cut_of[item["layers"]] = row["cut_layer"]
                    # a stacked via's metal is the only wire on the layers between its ends
                    for layer in item["layers"]:
                        self.wires[layer].append({"box": box, "role": "via metal"})
                else:
                    self.wires[row["layer"]].append({"box": box, "role": row["role"]})
                self.count += 1
        if self.count == 0:
            raise CheckError(f"{path} holds no shapes of {net}")
        self.wires = {layer: self.index(items) for layer, items in self.wires.items()}
        self.vias = {layer: self.index(items) for layer, items in self.vias.items()}

    @staticmethod
    def index(items):
        buckets = defaultdict(list)
        for item in items:
            xlo, ylo, xhi, yhi = item["box"]
            for bx in range(int(xlo // BUCKET_UM), int(xhi // BUCKET_UM) + 1):
                for by in range(int(ylo // BUCKET_UM), int(yhi // BUCKET_UM) + 1):
                    buckets[bx, by].append(item)
        return buckets

    @staticmethod
    def find(buckets, x, y):
        slack = 0.001
        return [item for item in buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), [])
                if item["box"][0] - slack <= x <= item["box"][2] + slack and item["box"][1] - slack <= y <= item["box"][3] + slack]

    @staticmethod
    def nearest(buckets, points, reach):
        best = None
        for x, y in points:
            for bx in range(int((x - reach) // BUCKET_UM), int((x + reach) // BUCKET_UM) + 1):
                for by in range(int((y - reach) // BUCKET_UM), int((y + reach) // BUCKET_UM) + 1):
                    for item in buckets.get((bx, by), []):
                        xlo, ylo, xhi, yhi = item["box"]
                        distance = math.hypot(max(xlo - x, 0.0, x - xhi), max(ylo - y, 0.0, y - yhi))
                        if distance <= reach and (best is None or distance < best[0]):
                            best = (distance, item)
        return best


# segments of sign-off's NET.current.csv or of the estimate's NET.em.csv, in amperes
def read_segments(path):
    with open(path) as handle:
        rows = csv.reader(handle)
        header = [word.strip().lower() for word in next(rows)]
        wanted = ["node0 layer", "node0 x location", "node0 y location", "node1 layer", "node1 x location",
                  "node1 y location", "current"]
        if header[:7] != wanted:
            raise CheckError(f"{path}: unknown columns {header}")
        segments = []
        for number, row in enumerate(rows, 2):
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed line {row}")
    if not segments:
        raise CheckError(f"{path} holds no segments")
    return segments


def worst_drop(path, net):
    with open(path) as handle:
        rows = csv.DictReader(handle)
        columns = {name.strip().lower(): name for name in rows.fieldnames or []}
        if "voltage" not in columns:
            raise CheckError(f"{path} has no voltage column")
        pins = [(float(row[columns["voltage"]]), row) for row in rows]
    if not pins:
        raise CheckError(f"{path} holds no pins")
    volts, row = min(pins, key=lambda pin: pin[0]) if net == "VDD" else max(pins, key=lambda pin: pin[0])
    drop = max(SUPPLY_VOLTS - volts, 0.0) if net == "VDD" else max(volts, 0.0)
    where = " ".join(row.get(columns.get(key, ""), "") or "" for key in ("instance", "terminal"))
    if "x location" in columns and "y location" in columns:
        where += f" at ({float(row[columns['x location']]):.1f}, {float(row[columns['y location']]):.1f})"
    return drop, where.strip()


# Worst share of 70% of the DC limit by role and layer, and the segments that lie on no shape. A wire segment
# takes the narrower side of the widest shape that holds both its ends (else its middle), so a segment that
# crosses a strap is judged at the strap's width. A via segment whose nodes fall just outside the via's box, as
# the analysis grid can place them, goes to the nearest via of its layers within VIA_REACH_UM.
def densities(segments, shapes, limits, scale):
    worst = {}
    unmatched = []
    reached = []
    judged = defaultdict(int)

    def limit_of(layer):
        if layer not in limits:
            raise CheckError(f"the technology LEF gives no DCCURRENTDENSITY for {layer}")
        return DENSITY_SHARE * limits[layer]

    def note(key, used, where):
        if key not in worst or used > worst[key][0]:
            worst[key] = (used, where)

    for layer0, x0, y0, layer1, x1, y1, amperes in segments:
        milliamps = amperes * 1e3 * scale
        ends = ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2))
        if layer0 != layer1:
            cut = shapes.cut_of.get(frozenset((layer0, layer1)))
            buckets = shapes.vias.get(cut, {})
            found = []
            for x, y in ends:
                found = found or [item for item in Shapes.find(buckets, x, y) if item["layers"] == {layer0, layer1}]
            if not found:
                near = Shapes.nearest(buckets, ends, VIA_REACH_UM)
                if near is None or near[1]["layers"] != {layer0, layer1}:
                    unmatched.append((layer0, x0, y0, layer1))
                    continue
                reached.append(near[0])
                found = [near[1]]
            found[0]["current"] += milliamps
            continue
        x, y = ends[2]
        found = Shapes.find(shapes.wires.get(layer0, {}), x, y)
        if not found:
            unmatched.append((layer0, x, y, layer0))
            continue
        whole = [item for item in found
                 if all(item["box"][0] - 0.001 <= px <= item["box"][2] + 0.001 and
                        item["box"][1] - 0.001 <= py <= item["box"][3] + 0.001 for px, py in ends[:2])]
        widths = [(min(box[2] - box[0], box[3] - box[1]), item["role"])
                  for box, item in ((item["box"], item) for item in (whole or found))]
        width, role = max(widths)
        judged[role] += 1
        note((role, layer0), milliamps / width / limit_of(layer0),
             f"{milliamps:.4f} mA over {width:.2f} um at ({x:.1f}, {y:.1f})")

    for cut, buckets in shapes.vias.items():
        seen = set()
        for items in buckets.values():
            for item in items:
                if id(item) in seen or item["current"] == 0.0:
                    continue
                seen.add(id(item))
                judged[item["role"]] += 1
                per_area = item["current"] / item["cut_area"]
                xlo, ylo, xhi, yhi = item["box"]
                note((item["role"], cut), per_area / limit_of(cut),
                     f"{item['current']:.4f} mA in {item['cuts']} cuts of {item['cut_area']:.3f} um2 "
                     f"at ({(xlo + xhi) / 2:.1f}, {(ylo + yhi) / 2:.1f})")
    return worst, unmatched, reached, judged


def case_files(folder, net):
    signoff = (folder / f"{net}.current.csv", folder / f"{net}.voltage.csv")
    estimate = (folder / f"{net}.em.csv", folder / f"{net}.volt.csv")
    if all(path.is_file() for path in signoff):
        return signoff + ("sign-off",)
    if all(path.is_file() for path in estimate):
        return estimate + ("estimate",)
    raise CheckError(f"{folder} holds neither {net}.current.csv and {net}.voltage.csv nor {net}.em.csv and {net}.volt.csv")


# power without the pads, in mW, and what it rests on
def case_power(folder):
    report = folder.parent / "report.json" if (folder.parent / "report.json").is_file() else folder / "report.json"
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" in figures:
            pads = figures.get("pad_power_mw", 0.0)
            return figures["power_mw"] - pads, f"sign-off's power_mw less pad_power_mw ({report})"
    rpt = folder / "power.rpt"
    if not rpt.is_file():
        raise CheckError(f"{folder} holds no power report")
    groups = {}
    for line in rpt.read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Total", "Pad", "Macro"):
            groups[words[0]] = float(words[4]) * 1e3
    if "Total" not in groups or "Pad" not in groups:
        raise CheckError(f"{rpt}: no Total or Pad line")
    return groups["Total"] - groups["Pad"], (f"estimate from simulated gate-level activity and the router's grid analysis, typical Liberty "
                                             f"(SRAM {groups.get('Macro', 0.0):.1f} mW from the macros' typical Liberty)")


def check(args):
    limits = lef_limits(args.lef)
    failed = 0
    for name, folder in (case.split("=", 1) for case in args.case):
        folder = Path(folder)
        power, basis = case_power(folder)
        print(f"{name}: {power:.1f} mW without pads, {basis}")
        if (folder / "notes.txt").is_file():
            for line in (folder / "notes.txt").read_text().splitlines():
                print(f"  {line}")
        for net in ("VDD", "VSS"):
            currents, voltages, source = case_files(folder, net)
            shapes = Shapes(args.shapes, net)
            segments = read_segments(currents)
            worst, unmatched, reached, judged = densities(segments, shapes, limits, POWER_FACTOR)
            drop, drop_where = worst_drop(voltages, net)
            drop *= 1e3
            drop_pct = 100 * drop / 1e3 / SUPPLY_VOLTS
            print(f"{name} {net}: {len(segments)} segments ({source}), {shapes.count} shapes, judged by role: "
                  + ", ".join(f"{role} {count}" for role, count in sorted(judged.items())))
            if reached:
                print(f"  {len(reached)} via segments placed on the nearest via of their layers, at most "
                      f"{max(reached):.2f} um from its box")
            print(f"  {'role':12} {'layer':9} {'DC limit':>8} {'70% bar':>8}  at {POWER_FACTOR} x power")
            layers = {}
            for (role, layer), (used, where) in sorted(worst.items(), key=lambda item: (item[0][1], -item[1][0])):
                verdict = "ok" if used <= 1.0 else "FAIL"
                print(f"  {role:12} {layer:9} {100 * DENSITY_SHARE * used:7.1f}% {100 * used:7.1f}%  {where} {verdict}")
                failed += used > 1.0
                if layer not in layers or used > layers[layer][0]:
                    layers[layer] = (used, role)
            print(f"  worst by layer: " + ", ".join(f"{layer} {100 * DENSITY_SHARE * used:.1f}% of DC "
                                                   f"({100 * used:.1f}% of the bar, {role})"
                                                   for layer, (used, role) in sorted(layers.items())))
            if unmatched:
                failed += 1
                layer0, x, y, layer1 = unmatched[0]
                print(f"  FAIL {len(unmatched)} segments lie on no shape, such as {layer0}-{layer1} at ({x:.2f}, {y:.2f})")
            scaled = drop_pct * POWER_FACTOR
            if name == "workload":
                verdicts = [drop_pct <= DROP_LIMIT_PCT, scaled <= DROP_LIMIT_SCALED_PCT]
                print(f"  static drop {drop:.2f} mV ({drop_pct:.2f}%, limit {DROP_LIMIT_PCT}%), at {POWER_FACTOR} x "
                      f"{drop * POWER_FACTOR:.2f} mV ({scaled:.2f}%, limit {DROP_LIMIT_SCALED_PCT}%), worst at {drop_where} "
                      f"{'ok' if all(verdicts) else 'FAIL'}")
                failed += not all(verdicts)
            else:
                print(f"  static drop {drop:.2f} mV ({drop_pct:.2f}%), at {POWER_FACTOR} x {drop * POWER_FACTOR:.2f} mV "
                      f"({scaled:.2f}%), limit {DROP_LIMIT_SCALED_PCT}%, worst at {drop_where} {'ok' if scaled <= DROP_LIMIT_SCALED_PCT else 'FAIL'}")
                failed += scaled > DROP_LIMIT_SCALED_PCT
    print(f"power density: {'FAIL' if failed else 'pass'}, {failed} items over their limits or unjudged")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("activity", help="gate-level activity of the workload and of memory BIST")
    step.add_argument("netlist")
    step.add_argument("--build", default="build/own_checks/power")
    step.add_argument("--threads", default="2")
    step.add_argument("--timeout", type=float, default=1200.0)
    step.add_argument("--period", default="10")
    step.add_argument("--window-start", default="u_core.u_mbist.bist_active")
    step.add_argument("--window-end", default="u_core.u_mbist.done")
    step = steps.add_parser("check", help="current density and static drop of each case")
    step.add_argument("--case", action="append", required=True, help="NAME=FOLDER, NAME workload or bist")
    step.add_argument("--shapes", required=True)
    step.add_argument("--lef", required=True)
    args = parser.parse_args()
    try:
        return activity(args) if args.step == "activity" else check(args)
    except (OSError, CheckError) as error:
        print(f"power density: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
