"""Picture of the routed block."""

import sys

import klayout.db as db
import klayout.lay as lay

# unit classes in drawing order, the first matching prefix wins
UNITS = [
    ("input", "input", ["u_input"], 0x8fb8e8),
    ("lanes", "derotator lanes", ["g_lane"], 0xb7a4e8),
    ("table", "RU table", ["u_table"], 0x86d0cc),
    ("regs", "AHB registers", ["u_regs"], 0xf2c879),
    ("crossing", "crossing", ["u_crossing"], 0xb08a5c),
    ("tone", "tone buffer", ["u_readout/u_tone_buffer"], 0xf0a3a3),
    ("sequencer", "sequencer", ["u_readout/u_sequencer"], 0x9fd49a),
    ("llr", "LLR dimensions", ["u_readout/u_deparser/g_dimension"], 0xd6e08a),
    ("deparser", "deparser", ["u_readout/u_deparser"], 0xe6b8d8),
    ("other", "other", [""], 0xd0d0d0),
]
MACRO = 0x8c8c8c
CLOCK = 0xe0001a
THROUGH = 0x0040ff
TEXT = 0x202020

# line widths and marker sizes in um, for a die about 2.4 pixels to the um
TRUNK_WIDTH = 1.3
THROUGH_WIDTH = 0.45
TRUNK_MARK = 3.2
REPEATER_MARK = 1.8
CLOSING = 0.6
BUNDLE_CLOSING = 1.5
TEXT_SIZE = 6.5


def unit_class(unit):
    return next(key for key, _, prefixes, _ in UNITS if any(unit.startswith(prefix) for prefix in prefixes))


def square(box, size):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def render(layout, top, layers, image_file, width, frame):
    """Render a layout with one solid, hatched or empty colour per layer."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    hatch = view.add_stipple("hatch", [0x11, 0x22, 0x44, 0x88, 0x11, 0x22, 0x44, 0x88], 8)
    view.show_layout(layout, False)
    view.clear_layers()
    for entry_layer, name, colour, fill, frame_colour, line in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(entry_layer).layer}/0"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = frame_colour
        properties.dither_pattern = {True: 0, False: 1, "hatch": hatch}[fill]
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = int(width * frame.height() / frame.width())
    view.save_image_with_options(image_file, width, height, 0, 3, 0, frame, False)
    print(f"block_picture: {image_file}, {width} x {height} pixels")


def window_picture(records, source, window, image_file, width):
    """Draw a window of the block at the scale of single tracks: M7 blockages and stripes, the pass-through's
    repeaters and its guides on M6 and M7."""
    left, bottom, right, top_edge = window
    clip = db.DBox(left, bottom, right, top_edge)
    text_size = (right - left) / 70
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("window")
    layers = []

    def layer(name, colour, fill=True, frame=None):
        index = layout.layer(len(layers) + 1, 0, name)
        layers.append((index, name, colour, fill, colour if frame is None else frame, 1))
        return index

    def insert(target, box):
        box = db.DBox(*box)
        if box.overlaps(clip):
            top.shapes(target).insert(box & clip)

    entries = [
        ("cell", "standard cells", 0xe4e4e4, True),
        ("macro", "SRAM macros", MACRO, True),
        ("stripe", "M7 supply stripes", 0x202020, True),
        ("blockage", "M7 routing blockages", 0x909090, True),
        ("guide M6", "pass-through guides, M6", 0xe07000, "hatch"),
        ("guide M7", "pass-through guides, M7", 0x0030e0, "hatch"),
        ("repeater", "pass-through repeaters", 0x00a040, True),
    ]
    targets = {key: layer(label, colour, fill) for key, label, colour, fill in entries}
    counts = {key: 0 for key in targets}
    for kind, box, extra in records:
        key = f"{kind} {extra}" if kind == "guide" else kind
        if key == "blockage M7":
            key = "blockage"
        if key in targets and db.DBox(*box).overlaps(clip):
            insert(targets[key], box)
            counts[key] += 1
    print("block_picture: window " + ", ".join(f"{count} {key}" for key, count in counts.items()))
    if not counts["blockage"] or not counts["repeater"]:
        sys.exit(f"block_picture: the window {window} holds no M7 blockage or no repeater")

    # write the title above and the legend below in KLayout's stroke font
    text_layer = layer("text", TEXT)
    font = db.TextGenerator.default_generator()

    def write(text, x, y):
        top.shapes(text_layer).insert(font.text(text, layout.dbu, text_size).moved(int(round(x / layout.dbu)),
                                                                                   int(round(y / layout.dbu))))

    write(f"dmap {source}, x {left:.1f} to {right:.1f} um, y {bottom:.1f} to {top_edge:.1f} um", left,
          top_edge + text_size)
    columns = 4
    column_width = (right - left) / columns
    for index, (key, label, *_) in enumerate(entries):
        x = left + (index % columns) * column_width
        y = bottom - 2.2 * text_size - (index // columns) * 1.8 * text_size
        top.shapes(targets[key]).insert(db.DBox(x, y, x + 1.5 * text_size, y + text_size))
        write(label, x + 2 * text_size, y)
    render(layout, top, layers, image_file, width, top.dbbox().enlarged(text_size, text_size))


def main():
    boxes_file, image_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    window = [float(value) for value in sys.argv[4].split()] if len(sys.argv) > 4 else None

    # read the dump
    die = None
    cells = {key: [] for key, *_ in UNITS}
    macros = []
    clock = {}
    repeaters = []
    branches = []
    lines = {"clock": [], "passthrough": []}
    routed = {"wire": 0, "flight": 0}
    records = []
    for line in open(boxes_file):
        kind, *fields = line.split()
        if kind == "die":
            die = [float(value) for value in fields[:4]]
            source = fields[4]
        elif kind in ("cell", "macro", "clock", "repeater", "branch"):
            box = [float(value) for value in fields[:4]]
            if kind == "cell":
                cells[unit_class(fields[4])].append(box)
            elif kind == "macro":
                macros.append((box, fields[4]))
            elif kind == "clock":
                clock.setdefault(fields[4], []).append(box)
            elif kind == "repeater":
                repeaters.append(box)
            else:
                branches.append(box)
        elif kind in ("wire", "flight"):
            lines[fields[0]].append([float(value) for value in fields[1:5]])
            routed[kind] += 1
        if kind in ("cell", "macro", "repeater", "branch", "blockage", "stripe", "guide"):
            records.append(("repeater" if kind == "branch" else kind, [float(value) for value in fields[:4]],
                            fields[4] if kind in ("blockage", "guide") else ""))
    if window:
        window_picture(records, source, window, image_file, width)
        return
    if die is None or not macros or "trunk" not in clock or not repeaters or not lines["clock"] or not lines["passthrough"]:
        sys.exit(f"block_picture: {boxes_file} lacks the die, macros, clock trunk or pass-through")
    print(f"block_picture: {sum(map(len, cells.values()))} cells, {len(macros)} macros, "
          f"{len(clock['trunk'])} trunk cells, {len(repeaters)} repeaters, "
          f"{len(lines['clock'])} clock and {len(lines['passthrough'])} pass-through lines")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    block = layout.create_cell("block")
    layers = []

    def layer(name, colour, fill=True, frame=None, line=1):
        index = layout.layer(len(layers) + 1, 0, name)
        layers.append((index, name, colour, fill, colour if frame is None else frame, line))
        return index

    def um(value):
        return int(round(value / layout.dbu))

    def lines_region(segments, line_width):
        region = db.Region()
        for x0, y0, x1, y1 in segments:
            region.insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], line_width, line_width / 2, line_width / 2)
                          .to_itype(layout.dbu))
        return region.merged()

    # Merge each class's cells and close the gaps between them, so that a unit reads as one area.
    unit_layers = {}
    for key, label, _, colour in UNITS:
        region = db.Region()
        for box in cells[key]:
            region.insert(db.DBox(*box).to_itype(layout.dbu))
        region = region.sized(um(CLOSING)).sized(-um(CLOSING))
        unit_layers[key] = layer(label, colour)
        block.shapes(unit_layers[key]).insert(region)

    macro_layer = layer("macros", MACRO, frame=0x404040, line=2)
    for box, _ in macros:
        block.shapes(macro_layer).insert(db.DBox(*box))
    outline_layer = layer("die", 0x404040, fill=False, line=2)
    block.shapes(outline_layer).insert(db.DBox(*die))

    # Hatch the pass-through bundle rather than fill it, because its lanes cover the whole centre column and would hide the units there.
    bundle_layer = layer("pass-through bundle", THROUGH, fill="hatch")
    bundle = lines_region(lines["passthrough"], THROUGH_WIDTH)
    block.shapes(bundle_layer).insert(bundle.sized(um(BUNDLE_CLOSING)).sized(-um(BUNDLE_CLOSING)))
    through_layer = layer("pass-through", THROUGH)
    for box in repeaters + branches:
        block.shapes(through_layer).insert(square(box, REPEATER_MARK))
    clock_layer = layer("clk_core trunk", CLOCK)
    block.shapes(clock_layer).insert(lines_region(lines["clock"], TRUNK_WIDTH))
    for box in clock["trunk"]:
        block.shapes(clock_layer).insert(square(box, TRUNK_MARK))

    # Turn the block a quarter left, north edge to the left, so that it fits a page's width.
    top.insert(db.DCellInstArray(block.cell_index(), db.DCplxTrans(1.0, 90, False, 0, 0)))
    left, right = -die[3], -die[1]
    bottom, upper = die[0], die[2]

    # write the edge names and the title in KLayout's stroke font
    text_layer = layer("text", TEXT)
    font = db.TextGenerator.default_generator()

    def write(text, x, y, align=0.0, target=text_layer):
        region = font.text(text, layout.dbu, TEXT_SIZE)
        top.shapes(target).insert(region.moved(um(x) - int(align * region.bbox().width()), um(y)))

    write("north edge", left, upper + 3)
    write("south edge", right, upper + 3, align=1.0)
    nets = "routed wires" if not routed["flight"] else "nets from driver to loads" if not routed["wire"] else "partly routed"
    write(f"dmap {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {source}, {nets}", (left + right) / 2, upper + 3,
          align=0.5)

    # name each macro by its parent instance
    bank_layer = layer("bank names", 0xffffff)
    for box, name in macros:
        label = (name.split("/")[-2:-1] or [name])[0].removeprefix("u_").replace("_", " ")
        write(label, -(box[1] + box[3]) / 2, (box[0] + box[2] - TEXT_SIZE) / 2, align=0.5, target=bank_layer)

    # lay the legend out in rows of five under the block
    entries = [(unit_layers[key], label, "box") for key, label, *_ in UNITS]
    entries += [(macro_layer, "SRAM macros", "box"), (clock_layer, "clk_core trunk", "line"),
                (bundle_layer, "AHB pass-through, repeaters", "bundle")]
    columns = 5
    column_width = (right - left) / columns
    for index, (entry_layer, label, shape) in enumerate(entries):
        x = left + (index % columns) * column_width
        y = bottom - 12 - (index // columns) * 11
        if shape == "box":
            top.shapes(entry_layer).insert(db.DBox(x, y, x + 8, y + TEXT_SIZE))
        elif shape == "line":
            top.shapes(entry_layer).insert(db.DBox(x, y + TEXT_SIZE / 2 - 0.8, x + 8, y + TEXT_SIZE / 2 + 0.8))
            top.shapes(entry_layer).insert(square([x, y, x + 8, y + TEXT_SIZE], TRUNK_MARK))
        elif shape == "bundle":
            top.shapes(entry_layer).insert(db.DBox(x, y, x + 8, y + TEXT_SIZE))
            top.shapes(through_layer).insert(square([x, y, x + 8, y + TEXT_SIZE], REPEATER_MARK))
        write(label, x + 11, y)

    render(layout, top, layers, image_file, width, top.dbbox().enlarged(4, 4))


if __name__ == "__main__":
    main()
