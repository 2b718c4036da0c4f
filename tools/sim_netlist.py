#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", action="append", required=True, help="testbench files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    parser.add_argument("--activity", help="write the activity of the run to this file")
    parser.add_argument("--activity-scope")
    parser.add_argument("--activity-from", help="start of the window, in ns")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
             os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
             os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]
    # the SRAM and bond pad models of tests/models only, since the cell stand-ins there would replace the kit's
    files += sorted(os.path.join("tests", "models", name) for name in os.listdir("tests/models")
                    if name.startswith(("RM_", "sram_", "bondpad_")))
    files.append(args.netlist)
    files += args.bench
    for name in files:
        if not os.path.isfile(name):
            print(f"sim_netlist: {name} is missing", file=sys.stderr)
            return 1

    os.makedirs(args.build, exist_ok=True)
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    command = ["poppy", "sim", "-f", file_list, "--top", args.top, "--timescale", "1ns/1ps", "-nospecify",
               "--threads", args.threads, "--build-threads", args.threads,
               "--cache", os.path.join(args.build, "cache")]
    if args.activity:
        command += ["--activity", args.activity]
        if args.activity_scope:
            command += ["--activity-scope", args.activity_scope]
        if args.activity_from:
            # the simulator counts in ticks of the finest precision, 1 ps
            command += ["--activity-from", str(round(float(args.activity_from) * 1000))]
    command += args.plusargs
    with open(args.log + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")
    # the simulator's own messages go beside the log, so that the bench's last line stays last
    with open(args.log, "w") as handle, open(args.log + ".messages", "w") as messages:
        try:
            result = subprocess.run(command, stdout=handle, stderr=messages, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"sim_netlist: the simulator ran out of its {args.timeout:.0f} s", file=sys.stderr)
            return 1
    if result.returncode != 0:
        print(f"sim_netlist: the simulator exited with {result.returncode}, see {args.log}", file=sys.stderr)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
