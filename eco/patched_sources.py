#!/usr/bin/env python3
"""Copy the RTL, bench, cases and model, apply an ECO's patches to the copy, write again the cases that the
patched generator changes, and write a design file that names the copy, with paths from the project's root."""
import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tests", "model", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the copy, a folder under the build")
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--cases", nargs="*", default=[], help="cases that the patched generator writes again")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for source in SOURCES:
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(args.out, source),
                            ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(source, os.path.join(args.out, source))

    for patch in args.patch:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", args.out],
                                    stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            raise SystemExit(f"{patch} does not apply to the sources")

    if args.cases:
        cases = os.path.join(args.out, "tests", "cases")
        subprocess.run([sys.executable, os.path.join(args.out, "tests", "gen_cases.py"), "--out", cases,
                        *args.cases], check=True)

    path = os.path.join(args.out, "design.json")
    design = json.load(open(path))
    inside = lambda name: os.path.join(args.out, name)
    design["files"] = [inside(name) for name in design["files"]]
    design["bench"]["files"] = [inside(name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [inside(name) for name in design["bench"]["data"]]
    design["model"] = inside(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched sources: {len(args.patch)} patches in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
