#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
# bits compared past the longest chain, so that no wrong delay can fit by chance
MARGIN = 128


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("halves "):
            continue
        head = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) flops \d+ um", line)
        if head:
            index, scan_in, scan_out, flops = map(int, head.groups())
            if not index == scan_in == scan_out:
                raise ValueError(f"{path}:{number}: chain {index} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
            current = chains[index] = {"flops": flops, "names": []}
        elif line.startswith("  ") and current is not None:
            current["names"].append(line.strip())
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["names"]) != chain["flops"]:
            raise ValueError(f"{path}: chain {index} names {len(chain['names'])} flops, its head says {chain['flops']}")
    return {index: chain["flops"] for index, chain in chains.items()}


def read_log(path, cycles):
    applied, seen = [], []
    ended = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("SHIFT ERROR"):
            raise ValueError(line)
        if line == "SHIFT END":
            ended = True
        elif line.startswith("SHIFT "):
            words = line.split()
            if len(words) != 4 or int(words[1]) != len(applied):
                raise ValueError(f"{path}: unparsed line: {line}")
            # printed MSB first, so bit i of the bus is character 7 - i
            applied.append(words[2][::-1])
            seen.append(words[3][::-1])
    if not ended or len(applied) != cycles:
        raise ValueError(f"{path}: the run ended after {len(applied)} of {cycles} cycles")
    return applied, seen


# delays at which every known scan_out bit equals the scan_in bit that many clocks earlier
def arrival(applied, seen, chain):
    sent = [cycle[chain] for cycle in applied]
    got = [cycle[chain] for cycle in seen]
    fits = []
    for delay in range(1, len(sent) - MARGIN // 2):
        pairs = [(got[k], sent[k - delay]) for k in range(delay, len(sent))]
        if all(out == bit for out, bit in pairs if out in "01") and sum(out in "01" for out, _ in pairs) >= MARGIN // 2:
            fits.append(delay)
    return fits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--build", default="build/own_checks/scan_shift")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900.0)
    args = parser.parse_args()

    try:
        lengths = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan shift: FAIL {error}")
        return 1

    # random bits on every chain
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    cycles = max(lengths.values()) + MARGIN
    draw = random.Random(args.seed)
    pattern = build / "pattern.hex"
    pattern.write_text("".join(f"{draw.getrandbits(CHAINS):02x}\n" for _ in range(cycles)))

    start = time.time()
    log = build / "scan_shift.log"
    command = [sys.executable, "tools/sim_netlist.py", "--netlist", args.netlist, "--bench", "tests/tb/scan_shift_tb.sv",
               "--top", "scan_shift_tb", "--build", str(build / "sim"), "--log", str(log),
               "--threads", args.threads, "--timeout", str(args.timeout),
               f"+pattern={pattern}", f"+cycles={cycles}"]
    if subprocess.run(command).returncode != 0:
        print(f"scan shift: FAIL the simulation did not finish, see {log}")
        return 1
    try:
        applied, seen = read_log(log, cycles)
    except (OSError, ValueError) as error:
        print(f"scan shift: FAIL {error}")
        return 1
    print(f"scan shift: {cycles} tck cycles simulated in {time.time() - start:.0f} s")

    # each chain must fit its own length and no other
    failed = 0
    for chain in range(CHAINS):
        fits = arrival(applied, seen, chain)
        unknown = sum(cycle[chain] not in "01" for cycle in seen[lengths[chain]:])
        if fits == [lengths[chain]] and unknown == 0:
            verdict = "ok"
        else:
            failed += 1
            found = ", ".join(map(str, fits)) if fits else "none"
            verdict = f"FAIL, delay that fits: {found}, unknown bits after the chain length: {unknown}"
        print(f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {lengths[chain]} flops listed, {verdict}")

    print(f"scan shift: {CHAINS - failed} of {CHAINS} chains shift through exactly their length")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
