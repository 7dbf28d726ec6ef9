#!/usr/bin/env python3
"""dmap stream DEF: routing paths rewritten so that the GDS writer draws the database's metal

The GDS is streamed from the final DEF by KLayout. Where a path of a routed net ends (or begins) with a segment shorter
than half the wire's width and an extension below half the width, KLayout joins that segment to the one before it and
draws the joined path with the short segment's extension alone. The database, and the router, give the point before
it the half-width extension of a segment's end, which reaches past the short segment: KLayout's GDS then lacks up to
half a width of metal there (for example M2 from 60.993 to 60.999 um after '( 60990 * ) ( 60993 * 0 )', found
missing by sign-off's LVS on the sixth layout).

Each such end is written again as one straight segment whose extension reaches as far as the database's metal:
'( a ) ( b e )', with b less than half a width d beyond a in the same direction, becomes '( b e' )' with
e' = max(e, w/2 - d); a beginning '( a e ) ( b )' becomes '( a e' )' alike, and so does the via's own point written
again after a via ('( * * e )'). The metal drawn is the database's, and the points where vias stand stay.
Only straight runs are rewritten. Any other end that KLayout would join is counted and named, and the script fails,
since its GDS would not be the database's.

usage: flow/stream_def.py TECH_LEF ROUTER_DEF STREAM_DEF
"""

import os
import re
import sys


def fail(message):
    sys.exit(f"stream_def: {message}")


def layer_widths(tech_lef):
    """Default width of each routing layer, in database units (1000 a micron)."""
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1].rstrip(";")) * 1000)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    if not widths:
        fail(f"no routing layer widths in {tech_lef}")
    return widths


def vias_of(def_lines, tech_lef):
    """Via names and the two routing layers of each, from the technology LEF and the DEF's VIAS section."""
    vias = {}
    for path in (tech_lef,):
        name = None
        layers = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) > 1:
                    name, layers = words[1], []
                elif name and words[:1] == ["LAYER"] and len(words) > 1:
                    layers.append(words[1].rstrip(";"))
                elif name and words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    vias[name] = layers
                    name = None
    inside = False
    name = None
    for line in def_lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside:
            continue
        found = re.match(r"\s*- (\S+)", line)
        if found:
            name = found.group(1)
            vias[name] = []
        if name:
            vias[name] += re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", line)[0] if "+ LAYERS" in line else []
            vias[name] += re.findall(r"\+ RECT (\S+)", line)
    return vias


def main():
    if len(sys.argv) != 4:
        fail("usage: flow/stream_def.py TECH_LEF ROUTER_DEF STREAM_DEF")
    tech_lef, def_path, stream_path = sys.argv[1:]
    widths = layer_widths(tech_lef)
    with open(def_path) as handle:
        lines = handle.readlines()
    vias = vias_of(lines, tech_lef)

    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        fail(f"{def_path} has no NETS section")

    # one statement per net: join its lines, rewrite, write it back on lines of its own
    out = lines[:start + 1]
    statement = []
    counts = {"rewritten": 0, "left": 0}
    left = []
    for line in lines[start + 1:end]:
        statement.append(line)
        if line.rstrip().endswith(";"):
            out.extend(rewrite_net(statement, widths, vias, counts, left))
            statement = []
    if statement:
        fail("the NETS section ends inside a statement")
    out.extend(lines[end:])

    for name, where in left[:10]:
        print(f"stream_def: not rewritten, {name}: {where}")
    print(f"stream_def: {counts['rewritten']} path ends rewritten, {counts['left']} left that KLayout would join")
    if counts["left"]:
        fail(f"{counts['left']} path ends would be drawn short in the GDS")
    with open(stream_path + ".part", "w") as handle:
        handle.writelines(out)
    os.replace(stream_path + ".part", stream_path)


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def rewrite_net(statement, widths, vias, counts, left):
    text = "".join(statement)
    header = re.match(r"\s*- (\S+)", text)
    name = header.group(1) if header else "?"
    # special wiring and wiring under a non-default rule or taper keep their own widths: leave them
    if "NONDEFAULTRULE" in text or "TAPER" in text:
        return statement
    routed = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not routed:
        return statement
    head = text[:routed.start()]
    body = text[routed.start():]
    tail_match = re.search(r"(\s*(\+ (?!ROUTED|FIXED|COVER|NEW)[^;]*)?;\s*)$", body)
    tail = tail_match.group(1)
    body = body[:tail_match.start()]
    # split into paths: '+ ROUTED layer ...' and 'NEW layer ...'
    parts = re.split(r"(\+ (?:ROUTED|FIXED|COVER) |\s+NEW )", body)
    new_body = parts[0]
    changed = False
    for index in range(1, len(parts), 2):
        keyword, path = parts[index], parts[index + 1]
        new_path, did = rewrite_path(path, widths, vias, counts, left, name)
        changed |= did
        new_body += keyword + new_path
    if not changed:
        return statement
    # wrap the rewritten statement at the same width as the writer's
    words = (head + new_body + " " + tail).split()
    lines = []
    current = "   "
    for word in words:
        if len(current) > 5 and len(current) + 1 + len(word) > 100:
            lines.append(current + "\n")
            current = "     " + word
        else:
            current += " " + word
    lines.append(current + "\n")
    return lines


def rewrite_path(path, widths, vias, counts, left, name):
    """Rewrite the short ends of one path ('layer item item ...'); return the text and whether it changed."""
    tokens = re.findall(r"\([^)]*\)|\S+", path)
    if not tokens:
        return path, False
    layer = tokens[0]
    items = []  # ('pt', x, y, ext or None) or ('via', name) or ('other', token)
    x = y = None
    for token in tokens[1:]:
        found = POINT.fullmatch(token)
        if found:
            px, py, ext = found.groups()
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            items.append(["pt", x, y, None if ext is None else int(ext)])
        elif token in ("MASK", "RECT", "VIRTUAL") or token.startswith("("):
            return path, False
        else:
            items.append(["via", token])
    # runs of points between vias, each on its layer
    changed = False
    runs = []
    current_layer = layer
    run = []
    last_point = None
    for position, item in enumerate(items):
        if item[0] == "pt":
            run.append(position)
            last_point = position
        else:
            runs.append((current_layer, run, True))
            layers = [l for l in vias.get(item[1], []) if l in widths]
            if current_layer in layers and len(layers) == 2:
                current_layer = layers[1] if layers[0] == current_layer else layers[0]
            elif item[1] not in vias:
                return path, False
            run = [last_point] if last_point is not None else []  # a run after a via starts at the via's point
    runs.append((current_layer, run, False))
    drop = set()
    for run_index, (run_layer, run, before_via) in enumerate(runs):
        if run_layer not in widths or len(run) < 3:
            continue
        half = widths[run_layer] // 2
        points = [items[i] for i in run]
        # the path's own first point carries its extension; a run after a via starts with the half width
        first_ext = points[0][3] if run_index == 0 and points[0][3] is not None else half
        if run_index > 0:
            first_ext = half
        last_ext = points[-1][3] if points[-1][3] is not None else half
        # end: ( a ) ( b e ) with b less than half a width beyond a
        if last_ext < half and length(points[-2], points[-1]) < half:
            a, b, before = points[-2], points[-1], points[-3]
            if straight(before, a, b):
                d = length(a, b)
                b[3] = max(last_ext, half - d)
                drop.add(run[-2])
                counts["rewritten"] += 1
                changed = True
            elif in_line(before, a, b):
                # a turn back on the same line: KLayout's joined path is not the database's metal
                counts["left"] += 1
                left.append((name, f"end at {b[1]} {b[2]} on {run_layer}"))
            # at a corner the joined path's bend covers the same square as the two segments' extensions
        # beginning: the path's own first point ( a e ) with b less than half a width on
        if run_index == 0 and first_ext < half and length(points[0], points[1]) < half:
            a, b, after = points[0], points[1], points[2]
            if straight(a, b, after) and run[1] not in drop and run[0] not in drop:
                a[3] = max(first_ext, half - length(a, b))
                drop.add(run[1])
                counts["rewritten"] += 1
                changed = True
            elif in_line(a, b, after):
                counts["left"] += 1
                left.append((name, f"beginning at {a[1]} {a[2]} on {run_layer}"))
        # beginning after a via: the via's point again with its own extension, '( * * e )', then b less than half a
        # width on; KLayout takes that extension for the joined path's beginning, the database each segment's own
        if run_index > 0 and len(run) >= 4 and length(points[0], points[1]) == 0 and points[1][3] is not None \
                and points[1][3] < half and 0 < length(points[1], points[2]) < half:
            a, b, after = points[1], points[2], points[3]
            if straight(a, b, after) and run[2] not in drop:
                a[3] = max(a[3], half - length(a, b))
                drop.add(run[2])
                counts["rewritten"] += 1
                changed = True
            elif in_line(a, b, after):
                counts["left"] += 1
                left.append((name, f"beginning after a via at {a[1]} {a[2]} on {run_layer}"))
    if not changed:
        return path, False
    # write the path again with every point in full
    text = layer
    for position, item in enumerate(items):
        if position in drop:
            continue
        if item[0] == "pt":
            text += f" ( {item[1]} {item[2]}" + (f" {item[3]}" if item[3] is not None else "") + " )"
        else:
            text += " " + item[1]
    return text, True


def length(p, q):
    return abs(p[1] - q[1]) + abs(p[2] - q[2])


def in_line(p, q, r):
    """p, q and r lie on one horizontal or vertical line."""
    return p[1] == q[1] == r[1] or p[2] == q[2] == r[2]


def straight(p, q, r):
    """q lies on the way from p to r, all three on one line."""
    if p[1] == q[1] == r[1]:
        return min(p[2], r[2]) <= q[2] <= max(p[2], r[2])
    if p[2] == q[2] == r[2]:
        return min(p[1], r[1]) <= q[1] <= max(p[1], r[1])
    return False


if __name__ == "__main__":
    main()
