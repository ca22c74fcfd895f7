"""Layout picture of a GDS for the README and the run records."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", default="", help="layer properties file (.lyp) for the colours")
    arguments = parser.parse_args()

    # Load the layout with every level of hierarchy visible
    print(f"Reading {arguments.gds}", flush=True)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, True)
    if arguments.layers:
        view.load_layer_props(arguments.layers)
    view.max_hier()
    view.zoom_fit()

    # Size the picture to the die's aspect
    box = view.cellview(index).layout().top_cell().dbbox()
    if box.empty():
        print("LAYOUT PICTURE FAILED: empty top cell")
        return 1
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.save_image(arguments.png, arguments.width, height)
    print(f"Wrote {arguments.png}, {arguments.width} x {height} pixels of {box.width():.0f} x {box.height():.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
