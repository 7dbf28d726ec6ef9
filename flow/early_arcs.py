#!/usr/bin/env python3
# Measured late and early delay tables for a timing model
#
# flow/views.tcl times both sides of every delay arc on the block's parasitics at a list of outside loads. Each delay
# table of the model is indexed by the total capacitance on the output, the pin's own (the port net, which the model
# lumps into it) plus the outside load, so each point takes the measured arrival at its index less the pin's
# capacitance, linear between the measured loads and beyond them. Each arc then gets timing groups with the early
# tables after its late one.

import re
import sys

DELAY_TYPES = {"rising_edge", "combinational"}
EDGES = ("rise", "fall")


def read_arrivals(path):
    arrivals = {}
    with open(path) as stream:
        for line in stream:
            related, output, edge, load, late, early = line.split()
            arrivals.setdefault((related, output, edge), []).append((float(load), float(late), float(early)))
    for points in arrivals.values():
        points.sort()
        if len(points) < 2:
            sys.exit("early_arcs: an arc was timed at fewer than two loads")
    return arrivals


# the measured arrival on SIDE (1 late, 2 early) at outside LOAD, linear between the loads and beyond the ends
def measured(points, load, side):
    upper = next((index for index, point in enumerate(points) if point[0] >= load), len(points) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    slope = (points[upper][side] - points[lower][side]) / (points[upper][0] - points[lower][0])
    return points[lower][side] + slope * (load - points[lower][0])


def attribute(group, name):
    for line in group:
        found = re.match(rf'\s*{name}\s*:\s*"?([^";]*)"?;', line)
        if found:
            return found.group(1)
    return None


# lines of the table NAME in a timing group, or None
def table(group, name):
    start = next((index for index, line in enumerate(group) if re.match(rf"\s*{name}\(", line)), None)
    if start is None:
        return None
    indent = len(group[start]) - len(group[start].lstrip())
    end = next(index for index in range(start + 1, len(group)) if group[index] == " " * indent + "}\n")
    return group[start:end + 1]


# the numbers of a quoted list in LINES, e.g. index_1("...")
def numbers(lines, name):
    found = re.search(rf'{name}\(\s*"([^"]*)"', "".join(lines))
    return [float(value) for value in found.group(1).split(",")] if found else None


# the table LINES with its values from POINTS on SIDE, at each index less the pin's CAPACITANCE
def measured_table(lines, points, side, capacitance):
    if numbers(lines, "index_2") is not None:
        sys.exit("early_arcs: a delay table has two indices, expected one over the output load")
    loads = numbers(lines, "index_1")
    if loads is None or len(numbers(lines, "values")) != len(loads):
        sys.exit("early_arcs: a delay table has no index over the output load")
    values = ",".join(f"{measured(points, load - capacitance, side):.5f}" for load in loads)
    result = []
    inside = False
    for line in lines:
        starting = line.lstrip().startswith("values(")
        if starting:
            indent = line[:len(line) - len(line.lstrip())]
            result.append(f'{indent}values("{values}");\n')
        inside = (inside or starting) and not line.rstrip().endswith(");")
        if not (starting or inside):
            result.append(line)
    return result


# the late group with its measured tables, and a group for the early side of each output edge
def measured_groups(group, pin, capacitance, arrivals, counts):
    related = attribute(group, "related_pin")
    indent = group[0][:len(group[0]) - len(group[0].lstrip())]
    header = [line for line in group if re.match(r"\s*(related_pin|timing_sense|timing_type)\s*:", line)]
    late = list(group)
    early = []
    for edge in EDGES:
        delay = table(late, f"cell_{edge}")
        if delay is None:
            continue
        key = (related, pin, edge)
        counts["used"].add(key)
        if key not in arrivals:
            sys.exit(f"early_arcs: no arrival measured for {related} to {pin} {edge}")
        points = arrivals[key]
        for load, late_arrival, early_arrival in points:
            if early_arrival > late_arrival + 0.01:
                sys.exit(f"early_arcs: {related} to {pin} {edge} is later on the early side at {load} fF")
        model = numbers(delay, "values")
        new_late = measured_table(delay, points, 1, capacitance)
        counts["arcs"] += 1
        counts["moved"] = max(counts["moved"], max(abs(a - b) for a, b in zip(numbers(new_late, "values"), model)))
        start = next(index for index, line in enumerate(late) if re.match(rf"\s*cell_{edge}\(", line))
        late[start:start + len(delay)] = new_late
        gap = max(late_arrival - early_arrival for _, late_arrival, early_arrival in points)
        if gap < 0.01:
            continue
        counts["early"] += 1
        counts["largest"] = max(counts["largest"], gap)
        early.append(indent + "timing() {\n")
        early.extend(header)
        early.extend(measured_table(delay, points, 2, capacitance))
        early.extend(table(late, f"{edge}_transition") or [])
        early.append(indent + "}\n")
    return late + early


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: early_arcs.py LATE_LIBERTY ARRIVALS LIBERTY")
    late_library, arrivals_file, library = sys.argv[1:]
    arrivals = read_arrivals(arrivals_file)
    with open(late_library) as stream:
        lines = stream.readlines()

    # copy the model, and follow each delay group with its early groups
    merged = []
    counts = {"arcs": 0, "early": 0, "largest": 0.0, "moved": 0.0, "used": set()}
    pin = None
    capacitance = None
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin = found.group(1)
            capacitance = None
        found = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
        if found and pin is not None:
            capacitance = float(found.group(1))
        if re.match(r"\s*timing\(\)\s*\{", line):
            indent = line[:len(line) - len(line.lstrip())]
            end = next(number for number in range(index + 1, len(lines)) if lines[number] == indent + "}\n")
            group = lines[index:end + 1]
            # Arrivals are measured from the rising clock edge alone, so stop on an output of the falling edge.
            if attribute(group, "timing_type") == "falling_edge":
                sys.exit(f"early_arcs: {pin} has a falling_edge arc, which has no measured arrivals")
            if attribute(group, "timing_type") in DELAY_TYPES:
                if capacitance is None:
                    sys.exit(f"early_arcs: output {pin} has no capacitance ahead of its arcs")
                merged.extend(measured_groups(group, pin, capacitance, arrivals, counts))
            else:
                merged.extend(group)
            index = end + 1
            continue
        merged.append(line)
        index += 1

    with open(library, "w") as stream:
        stream.writelines(merged)
    print(f"early_arcs: {counts['arcs']} delay tables from the measured arrivals, {counts['moved']:.1f} ps off the "
          f"model's at most; {counts['early']} with an earlier side (by {counts['largest']:.1f} ps at most), "
          f"written to {library}")
    unused = sorted(" ".join(key) for key in set(arrivals) - counts["used"])
    if unused:
        print(f"early_arcs: {len(unused)} measured arcs are not in the model, first: {'; '.join(unused[:3])}")


if __name__ == "__main__":
    main()
