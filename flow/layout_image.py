"""Layout picture of a GDS file."""

import sys

import klayout.lay as lay


def main():
    gds, layers, image, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

    # load the layout with the platform's layer colours
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()

    # keep the picture's aspect to the layout's
    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(image, width, height)
    print(f"layout image: {image}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
