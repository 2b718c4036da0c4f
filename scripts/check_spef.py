#!/usr/bin/env python3
"""Compares the hand-off SPEF with sign-off's parasitics of the same layout, net by net.

Every routed net of the final DEF must carry parasitics in the hand-off SPEF, and its total capacitance (the
*D_NET figure, ground and coupling) and the sum of its resistors must lie within the tolerance of sign-off's SPEF
of the same corner. A net without parasitics in either file fails, unless its reason is given with --allow.
"""
import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Returns {net: [total capacitance in pF, resistance in ohms]} and the design name."""
    nets = {}
    names = {}
    design = None
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if not line.strip():
                continue
            words = line.split()
            key = words[0]
            if key == "*DESIGN":
                design = words[1].strip('"')
            elif key == "*C_UNIT":
                c_scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = unescape(words[1])
            elif key == "*D_NET":
                if c_scale is None or r_scale is None:
                    raise CheckError(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                net = unescape(names.get(words[1], words[1]))
                if net in nets:
                    raise CheckError(f"{path}: net {net} appears twice")
                nets[net] = [float(words[2]) * c_scale, 0.0]
                section = "net"
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = key[1:].lower()
            elif key == "*END":
                if net is None:
                    raise CheckError(f"{path}: *END outside a net")
                net = None
                section = None
            elif section == "res":
                if len(words) != 4:
                    raise CheckError(f"{path}: unparsed resistor line: {line.strip()}")
                nets[net][1] += float(words[3]) * r_scale
    if design is None:
        raise CheckError(f"{path}: no *DESIGN")
    if net is not None:
        raise CheckError(f"{path}: the file ends inside net {net}")
    if not nets:
        raise CheckError(f"{path}: no *D_NET")
    return design, nets


def def_nets(path):
    """Signal nets of the DEF's NETS section: {net: [routed, connections]}, a connection being (component, pin)."""
    nets = {}
    section = False
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = True
                continue
            if section and words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if not section:
                continue
            if words[0] == "-":
                net = unescape(words[1])
                nets[net] = [False, []]
            if net is None:
                continue
            if re.search(r"\+\s*ROUTED\b", line):
                nets[net][0] = True
            if not nets[net][0]:
                for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    nets[net][1].append((unescape(component), unescape(pin)))
    if not any(routed for routed, _ in nets.values()):
        raise CheckError(f"{path}: no routed net")
    return nets


def relative(a, b):
    if a == b:
        return 0.0
    return abs(a - b) / max(abs(a), abs(b))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path, help="the hand-off SPEF")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's SPEF of the same corner")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the final DEF")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest relative difference")
    parser.add_argument("--allow", nargs=2, action="append", default=[], metavar=("NET", "REASON"),
                        help="a net that may lack parasitics, with the reason")
    parser.add_argument("--report", type=Path, help="table of the largest differences")
    args = parser.parse_args()
    try:
        design, handoff = read_spef(args.handoff)
        signoff_design, signoff = read_spef(args.signoff)
        nets = def_nets(args.def_file)
        routed = {net for net, (is_routed, _) in nets.items() if is_routed}
    except (OSError, CheckError, ValueError, KeyError) as error:
        print(f"spef: FAIL: {error}")
        return 1

    failures = []
    if design != signoff_design:
        failures.append(f"design {design} against sign-off's {signoff_design}")
    allowed = dict(args.allow)
    # Nets without wires: a port's net that only joins the port to one pad pin, which the pin covers, carries no
    # parasitics and is counted; any other one is named with its connections.
    joined = 0
    for net, (is_routed, connections) in sorted(nets.items()):
        if is_routed or net in handoff:
            continue
        pins = [pin for component, pin in connections if component == "PIN"]
        if len(pins) == 1 and len(connections) == 2:
            joined += 1
        elif net in allowed:
            print(f"spef: no wire on {net}: {allowed[net]}")
        else:
            listed = ", ".join(f"{component}/{pin}" for component, pin in connections) or "nothing"
            failures.append(f"{net} has no wire and no parasitics; it joins {listed}")
    print(f"spef: {joined} port nets join their port to one pad pin under it, with no wire and no parasitics")
    missing = sorted((routed | set(signoff)) - set(handoff))
    extra = sorted(set(handoff) - set(signoff))
    for net in missing:
        if net in allowed:
            print(f"spef: no parasitics for {net}: {allowed[net]}")
        else:
            failures.append(f"no parasitics in the hand-off SPEF for {net}")
    for net in extra:
        if net in allowed:
            print(f"spef: no parasitics from sign-off for {net}: {allowed[net]}")
        else:
            failures.append(f"no parasitics from sign-off for {net}")
    unused = sorted(set(allowed) - set(missing) - set(extra) - {net for net, (r, _) in nets.items() if not r})
    for net in unused:
        failures.append(f"--allow names {net}, which has parasitics in both files")

    compared = sorted(set(handoff) & set(signoff))
    worst = {"capacitance": (0.0, None), "resistance": (0.0, None)}
    rows = []
    over = 0
    for net in compared:
        (c_a, r_a), (c_b, r_b) = handoff[net], signoff[net]
        dc, dr = relative(c_a, c_b), relative(r_a, r_b)
        rows.append((max(dc, dr), net, c_a, c_b, r_a, r_b))
        for kind, value in (("capacitance", dc), ("resistance", dr)):
            if value > worst[kind][0]:
                worst[kind] = (value, net)
        if dc > args.tolerance or dr > args.tolerance:
            over += 1
            if over <= 20:
                failures.append(f"{net}: capacitance {c_a:.6g} pF against {c_b:.6g} ({dc:.2%}), "
                                f"resistance {r_a:.6g} ohm against {r_b:.6g} ({dr:.2%})")
    if over > 20:
        failures.append(f"and {over - 20} more nets beyond {args.tolerance:.0%}")
    total_c = (sum(handoff[n][0] for n in compared), sum(signoff[n][0] for n in compared))
    total_r = (sum(handoff[n][1] for n in compared), sum(signoff[n][1] for n in compared))

    if args.report:
        rows.sort(reverse=True)
        with open(args.report, "w") as out:
            out.write("# largest differences, written by scripts/check_spef.py\n")
            out.write("# net handoff_pF signoff_pF handoff_ohm signoff_ohm largest_difference\n")
            for difference, net, c_a, c_b, r_a, r_b in rows[:50]:
                out.write(f"{net} {c_a:.6g} {c_b:.6g} {r_a:.6g} {r_b:.6g} {difference:.4%}\n")

    print(f"spef: routed nets in the DEF {len(routed)}, nets in the hand-off SPEF {len(handoff)}, "
          f"in sign-off's {len(signoff)}, compared {len(compared)}")
    for kind, (value, net) in worst.items():
        print(f"spef: largest {kind} difference {value:.4%}" + (f" ({net})" if net else ""))
    print(f"spef: total capacitance {total_c[0]:.4f} pF against {total_c[1]:.4f}, "
          f"total resistance {total_r[0]:.1f} ohm against {total_r[1]:.1f}")
    if failures:
        for failure in failures:
            print(f"spef: FAIL: {failure}")
        return 1
    print(f"spef: PASS, every routed net within {args.tolerance:.0%} of sign-off's parasitics")
    return 0


if __name__ == "__main__":
    sys.exit(main())
