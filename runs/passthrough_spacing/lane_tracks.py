#!/usr/bin/env python3
"""M7 tracks of the trial's routed nets"""

import argparse
import collections
import re
import sys


def read_def(path):
    units = None
    tracks = None
    nets = {}
    statement = []
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
            if match:
                tracks = tuple(int(group) for group in match.groups())
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                in_nets = False
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                name, wires = read_net(" ".join(statement))
                nets[name] = wires
                statement = []
    if units is None or tracks is None:
        raise ValueError(f"{path}: no UNITS or no M7 TRACKS X line")
    if in_nets or statement:
        raise ValueError(f"{path}: NETS section ends early")
    return units, tracks, nets


def read_net(text):
    name = text.split()[1]
    wires = []
    for part in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", part)
        layer = int(tokens[0][1:])
        point = None
        for token in tokens[1:]:
            if token.startswith("("):
                fields = token.strip("() ").split()
                if len(fields) not in (2, 3):
                    break
                x = point[0] if fields[0] == "*" else int(fields[0])
                y = point[1] if fields[1] == "*" else int(fields[1])
                if point is not None and layer == 7 and x == point[0] and y != point[1]:
                    wires.append((x, min(y, point[1]), max(y, point[1])))
                point = (x, y)
            elif token in ("RECT", "+", ";", "USE", "SIGNAL"):
                break
            else:
                # A via moves the path onto its other layer.
                match = re.fullmatch(r"VIA(\d)(\d)\w*", token)
                if not match:
                    raise ValueError(f"net {name}: unknown via {token}")
                low, high = int(match.group(1)), int(match.group(2))
                if layer not in (low, high):
                    raise ValueError(f"net {name}: via {token} on layer M{layer}")
                layer = high if layer == low else low
    return name, wires


def main():
    parser = argparse.ArgumentParser(description="report the M7 tracks of a routed trial and the spacing of its through nets")
    parser.add_argument("def_file")
    parser.add_argument("--through", default=r"^t\d+$", help="regular expression on net names that marks a through net")
    parser.add_argument("--band", default="20,200", help="lower and upper y of the band in um")
    args = parser.parse_args()

    try:
        units, (first, _, step), nets = read_def(args.def_file)
    except ValueError as error:
        print(f"FAIL lane_tracks: {error}")
        return 1
    low, high = (float(value) * units for value in args.band.split(","))
    mark = re.compile(args.through)
    through = [name for name in nets if mark.search(name)]
    if not through:
        print(f"FAIL lane_tracks: no net of {args.def_file} matches '{args.through}'")
        return 1
    print(f"lane_tracks: {len(nets)} nets, {len(through)} through, band {args.band} um, M7 tracks from {first} step {step}")

    # clip each M7 wire to the band and put it on its track
    runs = collections.defaultdict(list)
    phases = collections.Counter()
    for name, wires in nets.items():
        for x, bottom, top in wires:
            bottom, top = max(bottom, low), min(top, high)
            if top <= bottom:
                continue
            if (x - first) % step:
                print(f"FAIL lane_tracks: net {name} has an M7 wire off the track grid at x = {x}")
                return 1
            track = (x - first) // step
            runs[track].append((name, bottom, top))
            phases[track % 3] += top - bottom
    total = sum(phases.values())
    if not total:
        print("FAIL lane_tracks: no M7 wire in the band")
        return 1
    print("lane_tracks: M7 wire in the band by track index mod 3: "
          + ", ".join(f"{phase} {phases[phase] / units:.1f} um" for phase in range(3)))

    # find what each through wire faces first on either side, piece by piece
    nearest = collections.Counter()
    for track, wires in runs.items():
        for name, bottom, top in wires:
            if name not in through:
                continue
            for side in (-1, 1):
                left = [(bottom, top)]
                for distance in range(1, 9):
                    cover = [(other_bottom, other_top) for other, other_bottom, other_top in runs.get(track + side * distance, [])
                             if other != name]
                    remaining = []
                    for piece_bottom, piece_top in left:
                        cuts = sorted((max(piece_bottom, b), min(piece_top, t)) for b, t in cover
                                      if min(piece_top, t) > max(piece_bottom, b))
                        position = piece_bottom
                        for cut_bottom, cut_top in cuts:
                            if cut_bottom > position:
                                remaining.append((position, cut_bottom))
                            nearest[distance] += max(0, cut_top - max(cut_bottom, position))
                            position = max(position, cut_top)
                        if position < piece_top:
                            remaining.append((position, piece_top))
                    left = remaining
                nearest["more than 8"] += sum(piece_top - piece_bottom for piece_bottom, piece_top in left)
    print("lane_tracks: through wire facing its nearest neighbour, by M7 pitches: "
          + ", ".join(f"{key} {nearest[key] / units:.1f} um" for key in sorted(nearest, key=lambda key: (isinstance(key, str), key))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
