"""Placement picture of a core by unit."""

import argparse
import gzip
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance prefix, in drawing order
# The netlist is flat, but every cell keeps its module path in its name.
UNITS = [
    ("lane 0", ("gen_lane[0].",), "#1f77b4"),
    ("lane 1", ("gen_lane[1].",), "#2ca02c"),
    ("lane 2", ("gen_lane[2].",), "#9467bd"),
    ("edge decoder", ("u_edge_decoder.",), "#8c564b"),
    ("stack fetch", ("u_stack_fetch.",), "#d62728"),
    ("image fetch", ("u_image_fetch.",), "#ff7f0e"),
    ("host receive", ("u_host_rx.",), "#17becf"),
    ("parser", ("u_parser.",), "#bcbd22"),
    ("output", ("u_output.",), "#e377c2"),
    ("ring, resets and test muxes", ("u_ring.", "u_rst_", "u_host_clk_mux.", "u_eng_clk_mux.",
                                     "u_ring_clk_mux.", "u_scan_out."), "#7f7f7f"),
    ("spare cells", ("spare_",), "#000000"),
]
UNNAMED = ("trees, repair and top-level cells", "#d9d9d9")
MACRO_COLOUR = "#404040"

# Cells that carry no logic and are not drawn
NOT_DRAWN = re.compile(r"^sg13g2_(fill|decap|antenna)")


def say(text):
    print(f"unit_picture: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[0] == "CLASS" and fields[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return sizes, blocks


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    units = None
    die = None
    components = []
    inside = False
    placement = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with opener(path, "rt") as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif text.startswith("COMPONENTS"):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside and text.startswith("-"):
                found = placement.match(text)
                if not found:
                    fail(f"unplaced or unparsed component: {text[:120]}")
                name, master, x, y, orientation = found.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
    if units is None or die is None or not components:
        fail(f"{path} lacks units, die area or components")
    return units, die, components


def unit_of(name):
    for label, prefixes, _ in UNITS:
        if name.startswith(prefixes):
            return label
    if "." in name:
        fail(f"no unit for the hierarchy of {name}")
    return UNNAMED[0]


def label_region(generator, text, height_um, x_um, y_um):
    magnification = height_um / (generator.height() * generator.dbu())
    region = generator.text(text, 0.001, magnification)
    return region.moved(round(x_um * 1000), round(y_um * 1000))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro sizes")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    # Read sizes and placement
    sizes, blocks = read_sizes(arguments.lef)
    say(f"{len(sizes)} cell sizes from {len(arguments.lef)} LEF files")
    say(f"reading {arguments.def_file}")
    dbu, die, components = read_def(arguments.def_file)
    die_um = [value / dbu for value in die]
    width_um = die_um[2] - die_um[0]
    height_um = die_um[3] - die_um[1]
    say(f"{len(components)} components in a core of {width_um:.2f} x {height_um:.2f} um")

    # Build one layer per unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {}
    for index, (label, _, _) in enumerate(UNITS + [(UNNAMED[0], (), "")]):
        layers[label] = layout.layer(index + 1, 0)
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    legend_layer = layout.layer(102, 0)
    outline_layer = layout.layer(103, 0)

    # Sort cells into units and draw them
    counts = {label: 0 for label in layers}
    positions = {label: [] for label in layers}
    macros = []
    skipped = 0
    for name, master, x, y, orientation in components:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x_um = x / dbu
        y_um = y / dbu
        if master in blocks:
            macros.append((name, master, x_um, y_um, cell_width, cell_height))
            continue
        if NOT_DRAWN.match(master):
            skipped += 1
            continue
        label = unit_of(name)
        counts[label] += 1
        positions[label].append(x_um + cell_width / 2)
        top.shapes(layers[label]).insert(db.DBox(x_um, y_um, x_um + cell_width, y_um + cell_height))
    if not macros:
        fail("no macros in the layout")
    say(f"{sum(counts.values())} cells drawn, {skipped} fill, decap and antenna cells left out, {len(macros)} macros")

    # Outline the core and the macros, and name each macro
    generator = db.TextGenerator.default_generator()
    top.shapes(outline_layer).insert(db.DBox(*die_um))
    for name, master, x_um, y_um, macro_width, macro_height in sorted(macros):
        top.shapes(macro_layer).insert(db.DBox(x_um, y_um, x_um + macro_width, y_um + macro_height))
        short = name.split(".")[-2] if name.endswith(".u_macro") else name
        text_height = min(30.0, macro_height * 0.3)
        top.shapes(text_layer).insert(label_region(generator, short, text_height, x_um + 8,
                                                   y_um + (macro_height - text_height) / 2))

    # Draw the legend below the core
    shown = [(label, colour) for label, _, colour in UNITS if counts[label]] + \
            ([UNNAMED] if counts[UNNAMED[0]] else [])
    row_height = 50.0
    columns = 3
    column_width = width_um / columns
    legend_top = die_um[1] - 40.0
    say(f"{'unit':34} {'cells':>7} {'median x':>9} {'x range (5% to 95%)':>20}")
    for index, (label, colour) in enumerate(shown):
        column = index % columns
        row = index // columns
        x_um = die_um[0] + column * column_width
        y_um = legend_top - (row + 1) * row_height
        top.shapes(layers[label]).insert(db.DBox(x_um, y_um, x_um + 32, y_um + 32))
        top.shapes(legend_layer).insert(label_region(generator, f"{label}: {counts[label]:,}", 30.0, x_um + 45, y_um + 1))
        xs = sorted(positions[label])
        low = xs[int(0.05 * (len(xs) - 1))]
        high = xs[int(0.95 * (len(xs) - 1))]
        say(f"{label:34} {counts[label]:7d} {statistics.median(xs):9.0f} {low:9.0f} to {high:6.0f}")
    rows = (len(shown) + columns - 1) // columns
    bottom = legend_top - rows * row_height - 20.0
    top_edge = die_um[3] + 20.0
    if arguments.title:
        top.shapes(legend_layer).insert(label_region(generator, arguments.title, 34.0, die_um[0], die_um[3] + 20.0))
        top_edge = die_um[3] + 70.0

    # Colour the layers and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layers[label], colour, colour, 0) for label, _, colour in UNITS] + \
             [(layers[UNNAMED[0]], UNNAMED[1], UNNAMED[1], 0),
              (macro_layer, "#f2f2f2", MACRO_COLOUR, 0),
              (outline_layer, "#ffffff", "#000000", 1),
              (text_layer, "#000000", "#000000", 0),
              (legend_layer, "#000000", "#000000", 0)]
    for layer_index, fill, frame, pattern in styles:
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(die_um[0] - 10, bottom, die_um[2] + 10, top_edge)
    view.zoom_box(box)
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.png, arguments.width, height)
    say(f"wrote {arguments.png}, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
