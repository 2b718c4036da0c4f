#!/usr/bin/env python3
"""Run every bench run of design.json in the simulator, Poppy, and count the runs that end in BENCH PASS."""
import argparse
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", default="build/bench")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--only", nargs="*", default=[], help="run names such as test=workload")
    args = parser.parse_args()

    design = json.load(open(args.design))
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = list(design["files"])
    files.append(os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"))
    files += sorted(os.path.join("tests", "models", name) for name in os.listdir("tests/models"))
    files += design["bench"]["files"]
    os.makedirs(args.build, exist_ok=True)
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    period = design["clocks"][0]["period_ns"]
    passed = failed = 0
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        if args.only and not any(name.startswith(wanted) for wanted in args.only):
            continue
        command = ["poppy", "sim", "-f", file_list, "--top", design["bench"]["top"],
                   "--timescale", design["bench"].get("timescale", "1ns/1ps"),
                   "--threads", args.threads, "--build-threads", args.threads,
                   "--cache", os.path.join(args.build, "cache")]
        command += plusargs.split() + [f"+period_ns={period:g}"]
        log = os.path.join(args.build, name.replace("=", "_").replace(",", "_") + ".log")
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        lines = [line.strip() for line in open(log) if line.strip()]
        # the simulator exits 0 when the bench prints BENCH FAIL, so the last line decides
        ok = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" \
            and not any(line.startswith("BENCH FAIL") for line in lines)
        print(f"{'PASS' if ok else 'FAIL'} {name} ({log})")
        passed += ok
        failed += not ok
    print(f"bench: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
