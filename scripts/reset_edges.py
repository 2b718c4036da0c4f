#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from reset_xcheck import judge, read_log

CORNERS = {"slow": ("slow_1p08V_125C", "max"), "fast": ("fast_1p32V_m40C", "min")}
BENCH = "tests/tb/felsite_tb.sv"

# The two flops of each reset synchronizer are the only ones that a reset port reaches outside test mode. A
# release close to an edge breaks their recovery or removal by design, and they resolve it by taking the
# release one edge later, so those two checks are left out of the annotated SDF for these instances alone.
SYNCHRONIZERS = {
    "rst_n": ["u_core.u_dft.u_pix_reset.stage_0$_DFF_PN0_", "u_core.u_dft.u_pix_reset.stage_1$_DFF_PN0_",
              "u_core.u_datapath_reset.stage_0$_DFF_PN0_", "u_core.u_datapath_reset.stage_1$_DFF_PN0_"],
    "trst_n": ["u_core.u_dft.u_tck_reset.stage_0$_DFF_PN0_", "u_core.u_dft.u_tck_reset.stage_1$_DFF_PN0_"],
}
CUT_CHECKS = ("(RECOVERY ", "(REMOVAL ", "(RECREM ")


# the corner's SDF, and the window of each reset port in ns from the timing of its synchronizer flops
def measure(args, corner, build):
    spef = Path(args.parasitics) / f"{CORNERS[corner][0]}.spef"
    for path in (Path(args.db), spef):
        if not path.is_file():
            raise ValueError(f"{path} is missing")
    log = build / "timing.log"
    environment = {"CORNER": corner, "DB": args.db, "SDC": args.sdc, "SPEF": str(spef), "SDF": str(build / "layout.sdf")}
    command = shlex.split(args.pnr) + ["scripts/reset_timing.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                env={**os.environ, **environment})
    if result.returncode != 0:
        raise ValueError(f"static timing exited with {result.returncode}, see {log}")

    flops = {port: [] for port in SYNCHRONIZERS}
    window = {}
    for line in log.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "window":
            continue
        port, pin = words[2], words[3]
        before, after = float(words[words.index("before") + 1]) / 1000.0, float(words[words.index("after") + 1]) / 1000.0
        flops.setdefault(port, []).append(pin.rsplit("/", 1)[0])
        low, high = window.get(port, (-math.inf, -math.inf))
        window[port] = (max(low, before), max(high, after))
        print(f"  {corner} {port} {pin}: clock {words[5]} to {words[6]} ps, reset {words[8]} to {words[9]} ps, "
              f"recovery {words[11]} ps, removal {words[13]} ps, window {before:.3f} ns before to {after:.3f} ns after")
    for port, names in SYNCHRONIZERS.items():
        if sorted(flops.get(port, [])) != sorted(names):
            raise ValueError(f"{port} reaches {sorted(flops.get(port, []))}, not the synchronizers {sorted(names)}")
    return window


def outward(window):
    return {port: (math.ceil(round(before * 10.0, 6)) / 10.0, math.ceil(round(after * 10.0, 6)) / 10.0)
            for port, (before, after) in window.items()}


def domain(instance):
    return "trst_n" if re.search(r"\.u_core\.(u_tap|u_dft\.u_tck_reset)\.", instance) else "rst_n"


def cut_synchronizer_checks(source, target):
    wanted = {name for names in SYNCHRONIZERS.values() for name in names}
    removed = {name: 0 for name in wanted}
    instance = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                instance = stripped[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
            elif instance in wanted and stripped.startswith(CUT_CHECKS):
                removed[instance] += 1
                continue
            out.write(line)
    missing = [name for name, count in removed.items() if count != 2]
    if missing:
        raise ValueError(f"{source}: no recovery and removal pair for {', '.join(sorted(missing))}")
    return sum(removed.values())


def bench_defaults():
    text = Path(BENCH).read_text()
    defaults = {}
    for port in SYNCHRONIZERS:
        found = [re.search(rf"^\s*real {port[:-2]}_{side}_ns = (-?[0-9.]+);", text, re.M) for side in ("before", "after")]
        if not all(found):
            raise ValueError(f"{BENCH} gives no default window for {port}")
        defaults[port] = tuple(float(match.group(1)) for match in found)
    return defaults


def simulate(args, corner, build, window):
    log = build / "reset_edges.log"
    violations = build / "violations.tsv"
    plusargs = ["+test=reset_edges", "+period_ns=10"]
    for port, (before, after) in window.items():
        plusargs += [f"+{port[:-2]}_before_ns={before:.1f}", f"+{port[:-2]}_after_ns={after:.1f}"]
    command = [sys.executable, "tools/sim_netlist.py", "--netlist", args.netlist, "--bench", BENCH, "--top", "felsite_tb",
               "--build", str(build / "sim"), "--log", str(log), "--threads", args.threads, "--timeout", str(args.timeout),
               "--sdf", str(build / "annotated.sdf"), "--sdf-delays", CORNERS[corner][1], "--violations", str(violations)]
    if subprocess.run(command + plusargs).returncode != 0:
        raise ValueError(f"the simulation did not finish, see {log}")
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if not verdict:
        raise ValueError(f"{log} ends without a verdict")
    return log, lines, verdict[-1], violations


def check_corner(args, corner, defaults):
    build = Path(args.build) / corner
    build.mkdir(parents=True, exist_ok=True)
    start = time.time()
    failures = []
    window = measure(args, corner, build)
    rounded = outward(window)
    for port, (before, after) in rounded.items():
        default_before, default_after = defaults[port]
        print(f"  {corner} {port}: window {window[port][0]:.3f} ns before to {window[port][1]:.3f} ns after, "
              f"rounded {before:.1f} and {after:.1f}, bench defaults {default_before:.1f} and {default_after:.1f}")
        if before > default_before or after > default_after:
            failures.append(f"the bench's default window for {port} does not hold the {corner} corner's")
    removed = cut_synchronizer_checks(build / "layout.sdf", build / "annotated.sdf")
    print(f"  {corner}: {removed} recovery and removal checks of {sum(map(len, SYNCHRONIZERS.values()))} synchronizer flops left out")

    log, lines, verdict, violations = simulate(args, corner, build, rounded)
    if verdict != "BENCH PASS" or lines[-1] != verdict:
        failures.append(f"{verdict}")
    counts, shown, idcodes = read_log(log)
    failures += judge(counts, idcodes, args.idcode)

    # The kit's flop models check their data inputs even while the reset holds the flop, and an asserted reset
    # spreads through the reset tree without regard to the clock, since static timing leaves the reset arcs out.
    # A row of a flop whose domain was held in reset at that time is therefore shown but not judged.
    holds = {port: [] for port in SYNCHRONIZERS}
    for line in lines:
        if line.startswith("reset held: "):
            words = line.split()
            holds[words[2]].append((float(words[3]), float(words[4])))
    if not holds["rst_n"] or not holds["trst_n"]:
        raise ValueError(f"{log} lists no reset intervals")
    rows = [line.split("\t") for line in violations.read_text().splitlines()[1:]]
    held = [row for row in rows if any(start <= float(row[0]) < end for start, end in holds[domain(row[1])])]
    judged = [row for row in rows if not any(start <= float(row[0]) < end for start, end in holds[domain(row[1])])]
    print(f"  {corner}: {len(judged)} timing-check violations, {len(held)} more of flops held in reset")
    for row in held[:3] + judged[:10]:
        print(f"    {row[0]} ns {row[1]} ({row[2]}) {row[3]}{'' if row in judged else ', held in reset'}")
    if judged:
        failures.append(f"{len(judged)} timing-check violations, the first at {judged[0][0]} ns on {judged[0][1]}")

    # inside each window, how many releases the edge itself took and how many the next
    taken = {}
    for line in lines:
        found = re.match(r"reset edges: (\w+) window at the (edge|next edge) (\d+)$", line)
        if found:
            taken[found.group(1), found.group(2)] = int(found.group(3))
    releases = next((line.split()[2] for line in lines if re.match(r"reset edges: \d+ releases", line)), "no")
    if failures:
        for failure in failures:
            print(f"reset edges: {corner}: FAIL {failure}")
    else:
        windows = ", ".join(f"{port} {before:.1f} ns before to {after:.1f} ns after the edge "
                            f"({taken.get((port, 'edge'), 0)} at it, {taken.get((port, 'next edge'), 0)} at the next)"
                            for port, (before, after) in rounded.items())
        print(f"reset edges: {corner}: {releases} releases pass, {windows}, no timing-check violation, "
              f"no control output unknown, {time.time() - start:.0f} s")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the final netlist, with the instance names of the database")
    parser.add_argument("--db", required=True)
    parser.add_argument("--parasitics", required=True, help="folder of the corners' SPEF files")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route tool")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--idcode", default="1f351001")
    parser.add_argument("--build", default="build/own_checks/reset_edges")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--timeout", type=float, default=1800.0)
    args = parser.parse_args()

    passed = True
    try:
        defaults = bench_defaults()
        if not Path(args.netlist).is_file():
            raise ValueError(f"{args.netlist} is missing")
        for corner in args.corners:
            passed &= check_corner(args, corner, defaults)
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"reset edges: FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
