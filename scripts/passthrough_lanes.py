#!/usr/bin/env python3
# Pass-through lanes and neighbours in a routed DEF

import argparse
import bisect
import collections
import csv
import os
import re
import sys
import time

# The same instance pattern as passthrough_coupling.py marks a through net.
THROUGH = r"_repeater\d+$"
CLASSES = ("through", "other", "supply", "own")
REGIONS = ("north band", "column", "south band", "macro columns")
POINT = re.compile(r"^-?\d+$|^\*$")
NAME = re.compile(r"^[A-Za-z_][\w\-\.]*$")


class DefError(Exception):
    pass


def progress(message):
    print(f"passthrough_lanes: {message}", file=sys.stderr, flush=True)


class Design:
    def __init__(self):
        self.dbu = None
        self.tracks = collections.defaultdict(list)
        self.blockages = []
        self.nets = []
        self.kind = []
        self.path = []
        self.segments = collections.defaultdict(lambda: collections.defaultdict(list))
        self.supply = collections.defaultdict(list)
        self.through = collections.defaultdict(list)
        self.repeaters = {}
        self.column = None
        self.bands = None
        self.patches = 0
        self.lines = 0


class NetReader:
    """Token state machine over the NETS section, one statement a net."""

    def __init__(self, design, mark):
        self.design = design
        self.mark = mark
        self.state = "head"

    def fail(self, number, line, reason):
        raise DefError(f"NETS line {number}: {reason}: '{line.strip()[:160]}'")

    def start_net(self, name):
        self.name = name
        self.insts = []
        self.net = None
        self.layer = None
        self.last = None
        self.after_via = False

    def classify(self, number, line):
        self.paths = {self.mark.sub("", inst) for inst in self.insts if self.mark.search(inst)}
        design = self.design
        self.net = len(design.nets)
        design.nets.append(self.name)
        design.kind.append("through" if self.paths else "other")
        design.path.append(min(self.paths) if self.paths else None)

    # Take a supply net out of the through nets, because the repeaters' supply pins join it too.
    def use(self, number, line, value):
        if value in ("POWER", "GROUND") and self.net is not None:
            if self.net in self.design.through:
                self.fail(number, line, f"supply net {self.name} has wires ahead of its USE")
            self.design.kind[self.net] = "supply"
            self.design.path[self.net] = None

    def finish(self, number, line):
        if self.net is None:
            self.classify(number, line)
        if self.design.kind[self.net] == "through" and len(self.paths) > 1:
            self.fail(number, line, f"net {self.name} joins the repeaters of {len(self.paths)} paths")
        self.state = "head"

    def point(self, number, line, x, y):
        if self.last is None:
            x, y = (None if x == "*" else int(x)), (None if y == "*" else int(y))
            if x is None or y is None:
                self.fail(number, line, "first point of a wire has a '*'")
            self.last = (x, y)
            return
        if self.after_via:
            self.fail(number, line, "wire continues after a via")
        x = self.last[0] if x == "*" else int(x)
        y = self.last[1] if y == "*" else int(y)
        x0, y0 = self.last
        self.last = (x, y)
        if x == x0 and y == y0:
            return
        if x == x0:
            key, coord, low, high = (self.layer, "X"), x, min(y0, y), max(y0, y)
        elif y == y0:
            key, coord, low, high = (self.layer, "Y"), y, min(x0, x), max(x0, x)
        else:
            self.fail(number, line, "diagonal wire")
        self.design.segments[key][coord].append((low, high, self.net))
        if self.design.kind[self.net] == "through":
            self.design.through[self.net].append((key, coord, low, high))

    def feed(self, number, line):
        tokens = line.split()
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            state = self.state
            if state == "head":
                if token != "-" or index + 1 >= count:
                    self.fail(number, line, "expected '- name'")
                self.start_net(tokens[index + 1])
                self.state = "conn"
                index += 2
                continue
            if token == ";":
                self.finish(number, line)
                index += 1
                continue
            if state == "conn":
                if token == "(":
                    end = index + 1
                    while end < count and tokens[end] != ")":
                        end += 1
                    if end >= count or end - index < 3:
                        self.fail(number, line, "unclosed connection")
                    if tokens[index + 1] != "PIN":
                        self.insts.append(tokens[index + 1])
                    index = end + 1
                    continue
                if token == "+":
                    self.classify(number, line)
                    self.state = "option"
                    index += 1
                    continue
                self.fail(number, line, f"unexpected '{token}' among the connections")
            if state == "option":
                if token == "+":
                    index += 1
                    continue
                if token == "USE" and index + 1 < count:
                    self.use(number, line, tokens[index + 1])
                    index += 2
                    continue
                if token in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN") and index + 1 < count:
                    index += 2
                    continue
                if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    self.state = "layer"
                    index += 1
                    continue
                self.fail(number, line, f"unknown net option '{token}'")
            if state == "layer":
                if not re.match(r"^M\d+$|^Pad$", token):
                    self.fail(number, line, f"'{token}' is not a routing layer")
                self.layer = token
                self.last = None
                self.after_via = False
                self.state = "route"
                index += 1
                continue
            # state route
            if token == "NEW":
                self.state = "layer"
                index += 1
            elif token == "+":
                self.state = "option"
                index += 1
            elif token == "(":
                if index + 3 < count and tokens[index + 3] == ")":
                    values, index = tokens[index + 1:index + 3], index + 4
                elif index + 4 < count and tokens[index + 4] == ")":
                    values, index = tokens[index + 1:index + 3], index + 5
                else:
                    self.fail(number, line, "unparsed point")
                if not all(POINT.match(v) for v in values):
                    self.fail(number, line, "unparsed point")
                self.point(number, line, *values)
            elif token == "RECT":
                if index + 6 >= count or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    self.fail(number, line, "unparsed RECT")
                self.design.patches += 1
                index += 7
            elif token == "VIRTUAL":
                if index + 4 >= count or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    self.fail(number, line, "unparsed VIRTUAL")
                self.last = None
                self.point(number, line, tokens[index + 2], tokens[index + 3])
                index += 5
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif NAME.match(token):
                if self.last is None:
                    self.fail(number, line, f"via {token} without a point")
                self.after_via = True
                index += 1
            else:
                self.fail(number, line, f"unparsed token '{token}'")


def read_def(path, mark):
    design = Design()
    reader = NetReader(design, mark)
    section = None
    started = time.time()
    special = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                if line.startswith("END NETS"):
                    if reader.state != "head":
                        reader.fail(number, line, f"net {reader.name} has no closing ';'")
                    section = None
                    progress(f"NETS read, {len(design.nets)} nets, {design.lines} lines, {time.time() - started:.0f} s")
                    continue
                design.lines += 1
                if design.lines % 500000 == 0:
                    progress(f"{design.lines} lines of NETS, {len(design.nets)} nets, {time.time() - started:.0f} s")
                reader.feed(number, line)
                continue
            stripped = line.strip()
            if section == "SPECIALNETS":
                if stripped.startswith("END SPECIALNETS"):
                    section = None
                    continue
                match = special.match(stripped)
                if match and int(match.group(2)) > 0:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    if x0 == x1:
                        design.supply[(layer, "X")].append((x0, int(width) // 2, min(y0, y1), max(y0, y1)))
                    elif y0 == y1:
                        design.supply[(layer, "Y")].append((y0, int(width) // 2, min(x0, x1), max(x0, x1)))
                continue
            if section == "BLOCKAGES":
                if stripped.startswith("END BLOCKAGES"):
                    section = None
                    continue
                match = re.match(r"^- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", stripped)
                if match:
                    design.blockages.append(tuple(int(v) for v in match.groups()))
                continue
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design.dbu = int(stripped.split()[3])
            elif stripped.startswith("TRACKS "):
                fields = stripped.split()
                for layer in fields[fields.index("LAYER") + 1:]:
                    if layer != ";":
                        design.tracks[(layer, fields[1])].append((int(fields[2]), int(fields[6])))
            elif stripped.startswith("- ") and mark.search(stripped.split()[1]):
                match = re.match(r"^- (\S+) \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    design.repeaters[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif re.match(r"^NETS \d+ ;", stripped):
                section = "NETS"
            elif re.match(r"^SPECIALNETS \d+ ;", stripped):
                section = "SPECIALNETS"
            elif re.match(r"^BLOCKAGES \d+ ;", stripped):
                section = "BLOCKAGES"
    if section == "NETS" or reader.state != "head":
        raise DefError(f"{path}: NETS section ends early (file cut short?)")
    if design.dbu is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not design.nets:
        raise DefError(f"{path}: no NETS section or no net in it")
    return design


def pitch_of(design, layer, axis):
    """Smallest distance between tracks of a layer along an axis (several TRACKS lines may interleave)."""
    tracks = design.tracks.get((layer, axis))
    if not tracks:
        return None
    step = min(s for _, s in tracks)
    starts = sorted({start % step for start, _ in tracks})
    gaps = [b - a for a, b in zip(starts, starts[1:])] + [step - starts[-1] + starts[0]]
    return min(g for g in gaps if g > 0) if len(starts) > 1 else step


def regions_of(design, axis, coord, low, high):
    """Split a run on a track into the end bands, the centre column and the macro columns."""
    if design.column is None:
        return [("column", high - low)]
    left, right = design.column
    bottom, top = design.bands
    pieces = []
    if axis == "X":
        inside = left <= coord <= right
        for region, start, end in (("south band", low, bottom), ("north band", top, high),
                                   ("column" if inside else "macro columns", bottom, top)):
            if min(high, end) > max(low, start):
                pieces.append((region, min(high, end) - max(low, start)))
    elif coord < bottom or coord > top:
        pieces.append(("south band" if coord < bottom else "north band", high - low))
    else:
        for region, start, end in (("macro columns", low, left), ("column", left, right), ("macro columns", right, high)):
            if min(high, end) > max(low, start):
                pieces.append((region, min(high, end) - max(low, start)))
    return pieces


def main():
    parser = argparse.ArgumentParser(description="find where the pass-through nets of a routed DEF run beside other wires")
    parser.add_argument("def_file")
    parser.add_argument("--through", default=THROUGH,
                        help="regular expression on instance names that marks a pass-through net")
    parser.add_argument("--pitches", type=int, default=4, help="widest centre-line distance looked at, in pitches")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--spef", help="extraction of the same layout, to set the geometry beside the coupling")
    parser.add_argument("--table", help="CSV file for every through net's run by place, layer, class and distance")
    args = parser.parse_args()

    # read the layout
    mark = re.compile(args.through)
    progress(f"reading {args.def_file}")
    try:
        design = read_def(args.def_file, mark)
    except DefError as error:
        print(f"FAIL passthrough_lanes: {error}")
        return 1
    through = sorted(design.through)
    through_nets = [n for n, kind in enumerate(design.kind) if kind == "through"]
    if not through_nets:
        print(f"FAIL passthrough_lanes: no net of {args.def_file} joins an instance matching '{args.through}'")
        return 1
    unrouted = [design.nets[n] for n in through_nets if n not in design.through]
    dbu = design.dbu
    micron = lambda value: value / dbu
    paths = sorted({design.path[n] for n in through_nets})
    print(f"passthrough_lanes: {len(through_nets)} pass-through nets on {len(paths)} paths of {len(design.nets)} nets in {args.def_file}")
    if unrouted:
        print(f"FAIL passthrough_lanes: {len(unrouted)} pass-through nets carry no wire, first {unrouted[0]}")
        return 1
    design.column = None
    if design.blockages:
        middle = (min(b[0] for b in design.blockages) + max(b[2] for b in design.blockages)) // 2
        design.column = (max(b[2] for b in design.blockages if b[2] <= middle),
                         min(b[0] for b in design.blockages if b[0] >= middle))
        design.bands = (min(b[1] for b in design.blockages), max(b[3] for b in design.blockages))
        print(f"passthrough_lanes: centre column {micron(design.column[0]):.3f} to {micron(design.column[1]):.3f} um, "
              f"bands below {micron(design.bands[0]):.3f} and above {micron(design.bands[1]):.3f} um")
    else:
        print("passthrough_lanes: no placement blockage, so the whole block counts as the column")
    in_column = lambda x: design.column is None or design.column[0] <= x <= design.column[1]

    # sort every track and note its longest wire
    progress("sorting tracks")
    tracks = {}
    for key, by_coord in design.segments.items():
        coords = sorted(by_coord)
        lists = []
        for coord in coords:
            wires = sorted(by_coord[coord])
            lists.append(([w[0] for w in wires], wires, max(w[1] - w[0] for w in wires)))
        tracks[key] = (coords, lists)
    supplies = {key: sorted(items) for key, items in design.supply.items()}
    pitches = {}
    for key in list(tracks) + list(supplies):
        pitches[key] = pitch_of(design, *key)
        if pitches[key] is None:
            print(f"FAIL passthrough_lanes: no TRACKS for layer {key[0]} along {key[1]}")
            return 1
    for layer in ("M6", "M7"):
        print(f"passthrough_lanes: {layer} pitch {pitch_of(design, layer, 'X')} between vertical wires, "
              f"{pitch_of(design, layer, 'Y')} between horizontal wires (DEF units, {dbu} a micron)")

    # Take as a path's lane the M7 track inside the column that holds most of its vertical wire.
    by_lane = collections.defaultdict(collections.Counter)
    for net in through:
        for key, coord, low, high in design.through[net]:
            if key == ("M7", "X") and in_column(coord):
                by_lane[design.path[net]][coord] += high - low
    lane = {path: counter.most_common(1)[0][0] for path, counter in by_lane.items()}
    no_lane = [path for path in paths if path not in lane]

    # walk every through wire and look at its neighbours on both sides
    progress(f"looking at the neighbours of {sum(len(v) for v in design.through.values())} through wires")
    parallel = collections.Counter()
    facing = collections.Counter()
    facing_region = collections.Counter()
    facing_lane = collections.Counter()
    per_net = collections.defaultdict(collections.Counter)
    pairs = collections.defaultdict(collections.Counter)
    offgrid = 0
    length = collections.Counter()
    for net in through:
        for key, coord, low, high in design.through[net]:
            layer, axis = key
            pitch = pitches[key]
            length[layer] += high - low
            reach = args.pitches * pitch + pitch // 2
            candidates = []
            coords, lists = tracks[key]
            first = bisect.bisect_left(coords, coord - reach)
            last = bisect.bisect_right(coords, coord + reach)
            for position in range(first, last):
                other_coord = coords[position]
                if other_coord == coord:
                    continue
                lows, wires, longest = lists[position]
                start = bisect.bisect_left(lows, low - longest)
                stop = bisect.bisect_left(lows, high)
                for other_low, other_high, other in wires[start:stop]:
                    if other_high <= low:
                        continue
                    kind = "own" if other == net else design.kind[other]
                    candidates.append((abs(other_coord - coord), other_coord > coord, kind, other, other_coord,
                                       max(low, other_low), min(high, other_high)))
            for supply_coord, half, other_low, other_high in supplies.get(key, ()):
                distance = abs(supply_coord - coord) - half + pitch // 4
                if 0 < distance <= reach and other_high > low and other_low < high:
                    candidates.append((distance, supply_coord > coord, "supply", -1, supply_coord,
                                       max(low, other_low), min(high, other_high)))
            candidates.sort()
            open_runs = {True: [(low, high)], False: [(low, high)]}
            mine_on_lane = key == ("M7", "X") and lane.get(design.path[net]) == coord
            for distance, side, kind, other, other_coord, start, end in candidates:
                ratio = distance / pitch
                step = max(1, round(ratio))
                if kind != "supply" and abs(ratio - round(ratio)) > 0.25:
                    offgrid += end - start
                if step > args.pitches:
                    continue
                if kind != "own":
                    parallel[(layer, kind, step)] += end - start
                    per_net[net][("parallel", layer, kind, step)] += end - start
                remaining = []
                for run_low, run_high in open_runs[side]:
                    shared_low, shared_high = max(run_low, start), min(run_high, end)
                    if shared_high <= shared_low:
                        remaining.append((run_low, run_high))
                        continue
                    shared = shared_high - shared_low
                    facing[(layer, kind, step)] += shared
                    per_net[net][("facing", layer, kind, step)] += shared
                    if kind in ("through", "other"):
                        for region, piece in regions_of(design, axis, coord, shared_low, shared_high):
                            facing_region[(layer, kind, region, step)] += piece
                    if kind == "through":
                        pairs[net][(design.nets[other], step)] += shared
                        if key == ("M7", "X"):
                            theirs_on_lane = lane.get(design.path[other]) == other_coord
                            facing_lane[(mine_on_lane, theirs_on_lane, step)] += shared
                    if run_low < shared_low:
                        remaining.append((run_low, shared_low))
                    if shared_high < run_high:
                        remaining.append((shared_high, run_high))
                open_runs[side] = remaining
            for side in (True, False):
                for run_low, run_high in open_runs[side]:
                    facing[(layer, "none", 0)] += run_high - run_low

    # report: totals per layer and neighbour class
    layers = sorted(length, key=lambda name: (len(name), name))
    steps = range(1, args.pitches + 1)
    print(f"passthrough_lanes: through wire {micron(sum(length.values())):.1f} um: "
          + ", ".join(f"{layer} {micron(length[layer]):.1f}" for layer in layers))
    print(f"passthrough_lanes: {micron(offgrid):.1f} um of neighbour run stands off the track grid, "
          f"{design.patches} patches (RECT) left out")
    print()
    print("Parallel run beside the through wires, um (every neighbour within the distance, both sides)")
    print(f"{'layer':6s} {'class':8s} " + " ".join(f"{f'{s} pitch':>10s}" for s in steps))
    for layer in layers:
        for kind in ("through", "other", "supply"):
            values = [parallel[(layer, kind, s)] for s in steps]
            if any(values):
                print(f"{layer:6s} {kind:8s} " + " ".join(f"{micron(v):10.1f}" for v in values))
    print()
    print("Facing run, um (nearest wire on each side only; 'none' is run with no wire within reach)")
    print(f"{'layer':6s} {'class':8s} " + " ".join(f"{f'{s} pitch':>10s}" for s in steps) + f" {'total':>10s}")
    for layer in layers:
        for kind in CLASSES:
            values = [facing[(layer, kind, s)] for s in steps]
            if any(values):
                print(f"{layer:6s} {kind:8s} " + " ".join(f"{micron(v):10.1f}" for v in values)
                      + f" {micron(sum(values)):10.1f}")
        if facing[(layer, "none", 0)]:
            print(f"{layer:6s} {'none':8s} " + " " * (11 * len(steps)) + f"{micron(facing[(layer, 'none', 0)]):10.1f}")
    print()
    print("Facing run by region, um")
    print(f"{'layer':6s} {'class':8s} {'region':14s} " + " ".join(f"{f'{s} pitch':>10s}" for s in steps))
    for layer in layers:
        for kind in ("through", "other"):
            for region in REGIONS:
                values = [facing_region[(layer, kind, region, s)] for s in steps]
                if sum(values) >= 10 * dbu:
                    print(f"{layer:6s} {kind:8s} {region:14s} " + " ".join(f"{micron(v):10.1f}" for v in values))
    print()
    print("Facing run between through wires on vertical M7, um, by whether each wire sits on its path's lane")
    print(f"{'this wire':10s} {'neighbour':10s} " + " ".join(f"{f'{s} pitch':>10s}" for s in steps))
    for mine in (True, False):
        for theirs in (True, False):
            values = [facing_lane[(mine, theirs, s)] for s in steps]
            print(f"{'lane' if mine else 'off lane':10s} {'lane' if theirs else 'off lane':10s} "
                  + " ".join(f"{micron(v):10.1f}" for v in values))

    # report: lanes
    print()
    m7_pitch = pitches[("M7", "X")]
    lane_coords = sorted(lane.values())
    spacing = collections.Counter(round((b - a) / m7_pitch) for a, b in zip(lane_coords, lane_coords[1:]))
    print(f"passthrough_lanes: {len(lane)} paths have a lane on M7 in the column, {len(no_lane)} none")
    print("passthrough_lanes: neighbouring lanes apart, M7 pitches: "
          + ", ".join(f"{gap} x{count}" for gap, count in sorted(spacing.items()) if gap <= 8)
          + f", more than 8 x{sum(count for gap, count in spacing.items() if gap > 8)}")
    spread = collections.Counter()
    for path in lane:
        used = [coord for coord, run in by_lane[path].items() if run > 20 * dbu]
        spread[round((max(used) - min(used)) / m7_pitch) if used else -1] += 1
    print("passthrough_lanes: tracks of a path's column runs over 20 um apart, M7 pitches: "
          + ", ".join(f"{gap} x{count}" for gap, count in sorted(spread.items()) if gap <= 8)
          + f", more than 8 x{sum(count for gap, count in spread.items() if gap > 8)}")
    offset = collections.Counter()
    for net in through:
        match = re.match(r"^(.*)_stage(\d+)$", design.nets[net])
        driver = design.repeaters.get(f"{match.group(1)}_repeater{int(match.group(2)) - 1}") if match else None
        if driver and design.column and in_column(driver[0]) and design.bands[0] < driver[1] < design.bands[1]:
            for key, coord, low, high in design.through[net]:
                if key == ("M7", "X") and high - low > 20 * dbu:
                    offset[(coord - driver[0]) // m7_pitch] += 1
    print("passthrough_lanes: column run's track right of its driving repeater's origin, M7 pitches: "
          + ", ".join(f"{step} x{count}" for step, count in sorted(offset.items())))
    rows = []
    totals = collections.Counter()
    columns = ("lane", "column off lane", "M7 over macros", "M6", "M1-M5", "other")
    for net in through:
        split = collections.Counter()
        for key, coord, low, high in design.through[net]:
            if key == ("M7", "X"):
                place = ("lane" if lane.get(design.path[net]) == coord else "column off lane") if in_column(coord) else "M7 over macros"
            elif key[0] == "M6":
                place = "M6"
            else:
                place = "M1-M5" if key[0] in ("M1", "M2", "M3", "M4", "M5") else "other"
            split[place] += high - low
        totals.update(split)
        rows.append((split["column off lane"], design.nets[net], split))
    print("passthrough_lanes: through wire by place, um: "
          + ", ".join(f"{c} {micron(totals[c]):.1f}" for c in columns))
    leaving = [row for row in rows if row[0] > 20 * dbu]
    print(f"passthrough_lanes: {len(leaving)} through nets run more than 20 um of column M7 off their path's lane")
    print(f"{'net':32s} " + " ".join(f"{c:>15s}" for c in columns))
    for off, name, split in sorted(rows, reverse=True)[:args.worst]:
        print(f"{name:32s} " + " ".join(f"{micron(split[c]):15.1f}" for c in columns))

    # write every net's figures
    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "path", "measure", "layer", "class", "pitches", "um"])
            for off, name, split in sorted(rows, key=lambda row: row[1]):
                net = design.nets.index(name)
                for place in columns:
                    writer.writerow([name, design.path[net], "place", place, "", "", f"{micron(split[place]):.3f}"])
                for (measure, layer, kind, step), value in sorted(per_net[net].items()):
                    writer.writerow([name, design.path[net], measure, layer, kind, step, f"{micron(value):.3f}"])
        progress(f"wrote {args.table}")

    # report: worst nets by facing run to other through wires
    print()
    print(f"Worst {args.worst} through nets by facing run to other through wires, um")
    header = ["net"] + [f"M7 thr {s}" for s in steps] + ["M6 thr", "M1-5 thr", "M7 oth 1", "all oth"]
    print(f"{header[0]:32s} " + " ".join(f"{h:>9s}" for h in header[1:]))
    facing_of = lambda net, test: sum(v for k, v in per_net[net].items() if k[0] == "facing" and test(*k[1:]))
    ranked = sorted(through, key=lambda net: -facing_of(net, lambda layer, kind, step: kind == "through"))
    for net in ranked[:args.worst]:
        counts = per_net[net]
        values = [counts[("facing", "M7", "through", s)] for s in steps]
        values.append(facing_of(net, lambda layer, kind, step: layer == "M6" and kind == "through"))
        values.append(facing_of(net, lambda layer, kind, step: layer not in ("M6", "M7") and kind == "through"))
        values.append(counts[("facing", "M7", "other", 1)])
        values.append(facing_of(net, lambda layer, kind, step: kind == "other"))
        print(f"{design.nets[net]:32s} " + " ".join(f"{micron(v):9.1f}" for v in values))

    if args.spef:
        return compare(args, design, through, per_net, pairs, facing_region, micron)
    return 0


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        if abs(rows[pivot][column]) < 1e-12:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def compare(args, design, through, per_net, pairs, facing_region, micron):
    """Fit the extracted coupling of each through net to its facing run by distance."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import passthrough_coupling

    progress(f"reading {args.spef}")
    names, nets, scale = passthrough_coupling.read_spef(args.spef)
    plain = lambda key: (names.get(key.lstrip("*"), key) if key.startswith("*") else key).replace("\\", "")
    by_name = {plain(key): net for key, net in nets.items()}
    through_names = {design.nets[n] for n in through}
    missing = [design.nets[n] for n in through if design.nets[n] not in by_name]
    if missing:
        print(f"FAIL passthrough_lanes: {len(missing)} through nets of the DEF are not in {args.spef}, first {missing[0]}")
        return 1
    coupling = {}
    for net in through:
        split = collections.Counter()
        for other, value in by_name[design.nets[net]]["coupled"].items():
            split["through" if plain(other) in through_names else "other"] += value * scale
        coupling[net] = split

    # fit coupling = sum of weight x facing run over the distances, no constant
    steps = range(1, args.pitches + 1)
    print()
    print(f"Extracted coupling against facing run ({args.spef})")
    fits = {}
    for kind in ("through", "other"):
        features = [[micron(sum(v for k, v in per_net[net].items() if k[0] == "facing" and k[2] == kind and k[3] == s))
                     for s in steps] for net in through]
        targets = [coupling[net][kind] for net in through]
        matrix = [[sum(f[i] * f[j] for f in features) for j in range(len(steps))] for i in range(len(steps))]
        vector = [sum(f[i] * t for f, t in zip(features, targets)) for i in range(len(steps))]
        weights = solve(matrix, vector)
        if weights is None:
            print(f"passthrough_lanes: coupling to {kind} nets {sum(targets):.1f} fF, no fit (singular)")
            continue
        fits[kind] = weights
        fitted = [sum(w * x for w, x in zip(weights, f)) for f in features]
        mean = sum(targets) / len(targets)
        residual = sum((t - p) ** 2 for t, p in zip(targets, fitted))
        spread = sum((t - mean) ** 2 for t in targets)
        print(f"passthrough_lanes: coupling to {kind} nets {sum(targets):.1f} fF extracted, "
              f"{sum(sum(f) for f in features):.1f} um facing; fit "
              + ", ".join(f"{w:.3f}" for w in weights) + f" fF/um at 1 to {args.pitches} pitches, R2 {1 - residual / spread:.3f}")
        worst = sorted(zip(targets, fitted, through), key=lambda row: -abs(row[0] - row[1]))[:5]
        print("passthrough_lanes: largest misses: "
              + "; ".join(f"{design.nets[n]} {t:.1f} fF extracted, {p:.1f} fitted" for t, p, n in worst))

    # spread the fitted coupling over the regions
    print()
    print("Coupling by region from the fit, fF")
    print(f"{'layer':6s} {'region':14s} {'through':>9s} {'other':>9s}")
    for layer in sorted({key[0] for key in facing_region}, key=lambda name: (len(name), name)):
        for region in REGIONS:
            values = [sum(w * micron(facing_region[(layer, kind, region, s)]) for w, s in zip(fits.get(kind, ()), steps))
                      for kind in ("through", "other")]
            if sum(values) >= 1.0:
                print(f"{layer:6s} {region:14s} " + " ".join(f"{v:9.1f}" for v in values))

    # set the worst nets of the extraction beside their geometry
    print()
    print(f"Worst {args.worst} through nets by extracted coupling to through nets, with their facing run")
    print(f"{'net':32s} {'thr fF':>7s} {'oth fF':>7s} " + " ".join(f"{f'thr {s} um':>8s}" for s in steps)
          + f" {'oth 1 um':>8s}  first partners: fF extracted, um facing at 1 to {args.pitches} pitches")
    for net in sorted(through, key=lambda net: -coupling[net]["through"])[:args.worst]:
        counts = per_net[net]
        geometry = [sum(v for k, v in counts.items() if k[0] == "facing" and k[2] == "through" and k[3] == s) for s in steps]
        geometry.append(sum(v for k, v in counts.items() if k[0] == "facing" and k[2] == "other" and k[3] == 1))
        partners = collections.Counter()
        for other, value in by_name[design.nets[net]]["coupled"].items():
            if plain(other) in through_names:
                partners[plain(other)] += value * scale
        first = "; ".join(f"{name} {value:.1f}, " + "/".join(f"{micron(pairs[net][(name, s)]):.0f}" for s in steps)
                          for name, value in partners.most_common(2))
        print(f"{design.nets[net]:32s} {coupling[net]['through']:7.2f} {coupling[net]['other']:7.2f} "
              + " ".join(f"{micron(g):8.1f}" for g in geometry) + f"  {first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
