"""Layout picture of a GDS file."""

import sys

import klayout.lay as lay


def main():
    gds, layers, image, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    # optional: the GDS layer numbers to draw, with commas between them (default: every layer)
    shown = {int(number) for number in sys.argv[5].split(",")} if len(sys.argv) > 5 else None

    # load the layout with the platform's layer colours
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()
    if shown is not None:
        entry = view.begin_layers()
        while not entry.at_end():
            properties = entry.current().dup()
            properties.visible = properties.source_layer in shown
            view.set_layer_properties(entry, properties)
            entry.next()
    view.zoom_fit()

    # keep the picture's aspect to the top cell's outline (the view's box follows the window instead)
    box = view.active_cellview().cell.dbbox()
    height = int(width * box.height() / box.width())
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(image, width, height)
    print(f"layout image: {image}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
