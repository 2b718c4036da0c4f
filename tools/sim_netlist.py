#!/usr/bin/env python3
import argparse
import csv
import os
import re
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
    parser.add_argument("--sdf", help="annotate the netlist with this SDF and run the cells' timing checks")
    parser.add_argument("--sdf-scope", help="instance of the netlist, by default TOP.dut")
    parser.add_argument("--sdf-delays", choices=["min", "typ", "max"], default="max")
    parser.add_argument("--violations", help="with --sdf, write each timing-check violation to this file")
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
    for name in files + ([args.sdf] if args.sdf else []):
        if not os.path.isfile(name):
            print(f"sim_netlist: {name} is missing", file=sys.stderr)
            return 1

    os.makedirs(args.build, exist_ok=True)
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    command = ["poppy", "sim", "-f", file_list, "--top", args.top, "--timescale", "1ns/1ps",
               "--threads", args.threads, "--build-threads", args.threads,
               "--cache", os.path.join(args.build, "cache")]
    report = os.path.join(args.build, "tchk_report.tsv")
    if args.sdf:
        # Negative limits act through the cells' delayed nets, and a violation makes the flop's notifier
        # drive its output unknown instead of only being reported.
        command += ["-sdf_mtm", args.sdf_delays, "-sdf", f"{args.sdf_scope or args.top + '.dut'}={args.sdf}",
                    "-neg_tchk", "-tchk_xgen", "-tchk_report", report]
        if os.path.exists(report):
            os.remove(report)
    else:
        command.append("-nospecify")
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
    if args.sdf:
        return write_violations(args.log + ".messages", report, args.violations or os.path.join(args.build, "violations.tsv"))
    return 0


# The simulator's report of timing-check violations becomes a plain list with times in ns, once the annotation
# is seen to have reached every cell and check and the report to hold every violation counted.
def write_violations(messages, report, out):
    text = open(messages).read()
    annotated = re.search(r"^\[sdf\] .*cells (\d+)/(\d+) matched .*TIMINGCHECK (\d+) \((\d+) applied\)", text, re.M)
    counted = re.search(r"^\[tchk\] timing checks .*unit (\d+)(fs|ps|ns)\): (\d+) violation", text, re.M)
    if not annotated or int(annotated.group(1)) != int(annotated.group(2)) or annotated.group(3) != annotated.group(4):
        print(f"sim_netlist: the SDF was not applied to every cell and check, see {messages}", file=sys.stderr)
        return 1
    if not counted or not os.path.isfile(report):
        print(f"sim_netlist: the simulator wrote no timing-check report, see {messages}", file=sys.stderr)
        return 1
    with open(report) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if len(rows) != int(counted.group(3)):
        print(f"sim_netlist: {report} holds {len(rows)} rows, the simulator counted {counted.group(3)}", file=sys.stderr)
        return 1
    unit_ns = int(counted.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[counted.group(2)]
    with open(out, "w") as handle:
        handle.write("time_ns\tinstance\tcell\tcheck\n")
        for row in rows:
            handle.write(f"{int(row['t']) * unit_ns:.3f}\t{row['instance']}\t{row['cell']}\t{row['check'].lstrip('$')}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
