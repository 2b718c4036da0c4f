#!/usr/bin/env python3
"""Writes a copy of a Liberty view with the constraint tables of one check arc of one pin moved by a delta.

Used to see the view timing check fail on a bad view: a setup table raised makes the view pessimistic, one
lowered makes it optimistic.
"""
import argparse
import re
import sys
from pathlib import Path


def blocks(lines, pin, timing_type):
    """Line ranges of the timing groups of the pin that have the timing type."""
    found = []
    depth = 0
    pin_depth = timing_depth = None
    start = None
    for number, line in enumerate(lines):
        if pin_depth is None and re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
            pin_depth = depth
        elif pin_depth is not None and timing_depth is None and re.match(r"\s*timing\(\)\s*\{", line):
            timing_depth, start = depth, number
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth == timing_depth:
            if any(f"timing_type : {timing_type};" in text for text in lines[start:number + 1]):
                found.append((start, number))
            timing_depth = None
        if pin_depth is not None and depth == pin_depth:
            pin_depth = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--delta", type=float, required=True, help="ns added to every value of the tables")
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    found = blocks(lines, args.pin, args.timing_type)
    if len(found) != 1:
        print(f"plant: found {len(found)} {args.timing_type} arcs on {args.pin}, not one", file=sys.stderr)
        return 1
    start, end = found[0]
    in_table = False
    values = 0
    for number in range(start, end + 1):
        line = lines[number]
        if re.match(r"\s*(rise|fall)_constraint\(", line):
            in_table = True
        if in_table and (line.lstrip().startswith("values(") or line.lstrip().startswith('"')):
            quoted = re.findall(r'"[^"]*"', line)
            for text in quoted:
                moved = ",".join(f"{float(value) + args.delta:.5f}" for value in text.strip('"').split(","))
                line = line.replace(text, f'"{moved}"', 1)
                values += len(text.split(","))
            lines[number] = line
        if in_table and ");" in line:
            in_table = False
    if not values:
        print(f"plant: no constraint values in the {args.timing_type} arc of {args.pin}", file=sys.stderr)
        return 1
    args.output.write_text("".join(lines))
    print(f"plant: {values} values of the {args.timing_type} arc of {args.pin} moved by {args.delta:+} ns "
          f"in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
