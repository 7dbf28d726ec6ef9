#!/usr/bin/env python3
"""Pass-through coupling from a SPEF"""

import argparse
import re
import statistics
import sys


def read_spef(path):
    names = {}
    nets = {}
    pin_net = {}
    units = {"PF": 1000.0, "FF": 1.0}
    scale = None
    ohms = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * units[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                if unit.upper() not in ("OHM", "KOHM"):
                    raise ValueError(f"{path}: resistance unit {unit}")
                ohms = float(value) * (1000.0 if unit.upper() == "KOHM" else 1.0)
                continue
            match = re.match(r"^\*(\d+) (\S+)$", line)
            if match and net is None:
                names[match.group(1)] = match.group(2)
                continue
            if line.startswith("*D_NET"):
                if scale is None or ohms is None:
                    raise ValueError(f"{path}: no *C_UNIT or *R_UNIT line ahead of the nets")
                name, total = line.split()[1:3]
                net = {"name": name, "total": float(total), "insts": set(), "pins": set(), "ground": 0.0, "coupled": {},
                       "pin_coupled": {}, "resistance": 0.0}
                nets[name] = net
                section = None
                continue
            if net is None:
                continue
            if line in ("*CONN", "*CAP", "*RES"):
                section = line
                continue
            if line == "*END":
                net = None
                continue
            fields = line.split()
            if section == "*CONN" and fields[0] in ("*I", "*P"):
                net["pins"].add(fields[1])
                pin_net[fields[1]] = net["name"]
                if fields[0] == "*I":
                    net["insts"].add(fields[1].rsplit(":", 1)[0])
            elif section == "*CAP":
                if len(fields) == 3:
                    net["ground"] += float(fields[2])
                elif len(fields) == 4:
                    # Take the partner from whichever end is not this net's, because either end may come first.
                    own = [node.rsplit(":", 1)[0] == net["name"] or node in net["pins"] for node in fields[1:3]]
                    if own[0] == own[1]:
                        raise ValueError(f"{path}: coupling line '{line}' of {net['name']} has {'both' if own[0] else 'no'} ends on it")
                    other = fields[2] if own[0] else fields[1]
                    net["pin_coupled"][other] = net["pin_coupled"].get(other, 0.0) + float(fields[3])
                else:
                    raise ValueError(f"{path}: unparsed capacitance line '{line}'")
            elif section == "*RES":
                if len(fields) != 4:
                    raise ValueError(f"{path}: unparsed resistance line '{line}'")
                net["resistance"] += float(fields[3]) * ohms
    if scale is None or ohms is None:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT line")

    # name each partner by its net, a pin or port by the net that joins it
    for net in nets.values():
        for node, value in net.pop("pin_coupled").items():
            prefix = node.rsplit(":", 1)[0]
            other = prefix if prefix in nets else pin_net.get(node, prefix)
            net["coupled"][other] = net["coupled"].get(other, 0.0) + value
    return names, nets, scale


def main():
    parser = argparse.ArgumentParser(description="split the pass-through nets' capacitance into ground and coupling")
    parser.add_argument("spef")
    parser.add_argument("--through", default=r"_repeater\d+$",
                        help="regular expression on instance names that marks a pass-through net")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    names, nets, scale = read_spef(args.spef)
    resolve = lambda key: names.get(key.lstrip("*"), key) if key.startswith("*") else key
    mark = re.compile(args.through)
    through = {key for key, net in nets.items()
               if any(mark.search(resolve(inst) if inst.startswith("*") else inst) for inst in net["insts"])}
    if not through:
        print(f"FAIL passthrough_coupling: no net of {args.spef} has an instance matching '{args.through}'")
        return 1
    print(f"passthrough_coupling: {len(through)} pass-through nets of {len(nets)} in {args.spef}")

    # split each net's capacitance
    rows = []
    for key in through:
        net = nets[key]
        to_through = sum(c for other, c in net["coupled"].items() if other in through) * scale
        to_other = sum(c for other, c in net["coupled"].items() if other not in through) * scale
        ground = net["ground"] * scale
        rows.append((net["total"] * scale, ground, to_through, to_other, resolve(key), net["resistance"]))

    total = sum(r[0] for r in rows)
    for label, index in (("ground", 1), ("coupling to pass-through nets", 2), ("coupling to other nets", 3)):
        share = sum(r[index] for r in rows)
        print(f"passthrough_coupling: {label:31s} {share:9.1f} fF  {100 * share / total:5.1f}%")
    print(f"passthrough_coupling: {'total':31s} {total:9.1f} fF, median net {statistics.median(r[0] for r in rows):.1f} fF")

    print(f"{'net':40s} {'total_fF':>9s} {'ground':>8s} {'through':>8s} {'other':>8s} {'R_ohm':>8s}")
    for row in sorted(rows, reverse=True)[:args.worst]:
        print(f"{row[4]:40s} {row[0]:9.2f} {row[1]:8.2f} {row[2]:8.2f} {row[3]:8.2f} {row[5]:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
