#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path

# signals that must be sampled, and never unknown, once both resets have been released
SIGNALS = ["pix_out_valid", "pix_out_clk", "tdo", "pix_out_data"]


def read_log(path):
    counts, shown, idcodes = {}, [], []
    ended = False
    for line in Path(path).read_text().splitlines():
        if not line.startswith("XCHECK "):
            continue
        words = line.split()
        if words[1] == "ERROR":
            raise ValueError(line)
        if words[1] == "END":
            ended = True
        elif words[1] == "COUNT" and len(words) == 5:
            counts[words[2]] = (int(words[3]), int(words[4]))
        elif words[1] == "IDCODE" and len(words) == 3:
            idcodes.append(words[2])
        elif words[1] == "checks" or (len(words) == 4 and words[2] in SIGNALS):
            shown.append(line[len("XCHECK "):])
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    if not ended:
        raise ValueError(f"{path}: the run ended early")
    return counts, shown, idcodes


def judge(counts, idcodes, idcode):
    failures = []
    for name in SIGNALS:
        total, bad = counts.get(name, (0, 0))
        print(f"{name}: {total} samples, {bad} unknown")
        if total == 0:
            failures.append(f"{name} was never sampled")
        elif bad:
            failures.append(f"{name} is unknown in {bad} of {total} samples")

    # tdo must have been driven, or its check says nothing about an enabled output
    driven = counts.get("tdo_driven", (0, 0))[0]
    wrong = [code for code in idcodes if code.lower() != idcode]
    print(f"tdo: driven in {driven} tck cycles, {len(idcodes)} IDCODE reads, {len(wrong)} wrong")
    if driven == 0 or not idcodes:
        failures.append("tdo was never enabled")
    if wrong:
        failures.append(f"IDCODE read as {wrong[0]}, not {idcode}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stimulus", default="tests/cases/config/stimulus.hex")
    parser.add_argument("--cycles", type=int, default=8000)
    parser.add_argument("--idcode", default="1f351001")
    parser.add_argument("--build", default="build/own_checks/reset_xcheck")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--timeout", type=float, default=900.0)
    args = parser.parse_args()

    build = Path(args.build)
    start = time.time()
    log = build / "reset_xcheck.log"
    command = [sys.executable, "tools/sim_netlist.py", "--netlist", args.netlist,
               "--bench", "tests/tb/reset_xcheck_tb.sv", "--top", "reset_xcheck_tb",
               "--build", str(build / "sim"), "--log", str(log), "--threads", args.threads,
               "--timeout", str(args.timeout), f"+stimulus={args.stimulus}", f"+cycles={args.cycles}"]
    if subprocess.run(command).returncode != 0:
        print(f"reset xcheck: FAIL the simulation did not finish, see {log}")
        return 1
    try:
        counts, shown, idcodes = read_log(log)
    except (OSError, ValueError) as error:
        print(f"reset xcheck: FAIL {error}")
        return 1
    print(f"reset xcheck: {args.cycles} stimulus cycles of {args.stimulus} simulated in {time.time() - start:.0f} s")

    failures = judge(counts, idcodes, args.idcode)
    for line in shown:
        print(f"  {line}")
    for failure in failures:
        print(f"reset xcheck: FAIL {failure}")
    if not failures:
        print("reset xcheck: no control output unknown after reset, pix_out_data known whenever valid")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
