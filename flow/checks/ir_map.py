#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay
import numpy

RAMP = ["#2c7bb6", "#00a6ca", "#00ccbc", "#90eb9d", "#ffff8c", "#f9d057", "#f29e2e", "#e76818", "#d7191c",
        "#8b0000"]


def read_shapes(path):
    shapes = {}
    units = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"ERROR: cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "units":
                    units = int(fields[1])
                else:
                    shapes.setdefault(fields[0], []).append([int(value) for value in fields[1:5]])
            except (IndexError, ValueError):
                sys.exit(f"ERROR: {path}:{number}: unparsed line")
    if units is None or "die" not in shapes or "feed" not in shapes:
        sys.exit(f"ERROR: {path} lacks the units, the outline or the feed points")
    return units, shapes


def main():
    parser = argparse.ArgumentParser(description="static drop map with feed points, macros and straps")
    parser.add_argument("--nodes", required=True, help="node drops from ir_split.py")
    parser.add_argument("--shapes", required=True, help="outline, macros, straps and feed points")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=2.0, help="map bin, um")
    parser.add_argument("--width", type=int, default=1100)
    arguments = parser.parse_args()

    try:
        nodes = numpy.load(arguments.nodes)
        pins = nodes["kind"]
        xs, ys, drop = nodes["x"][pins], nodes["y"][pins], nodes["drop"][pins] * 1000
        net, volts = str(nodes["net"]), float(nodes["volts"])
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ERROR: cannot read {arguments.nodes}: {error}")
    if len(drop) == 0:
        sys.exit(f"ERROR: {arguments.nodes} holds no cell pin")
    units, shapes = read_shapes(arguments.shapes)

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("drop_map")
    view = klay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    view.active_cellview().cell = top

    def layer(name, fill, frame=None, dither=0, width=1, order=0):
        number = layout.layer(kdb.LayerInfo(name))
        properties = klay.LayerPropertiesNode()
        properties.source = f"{name}@{index + 1}"
        properties.source_layer_index = number
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int((frame or fill)[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return number

    # drop bins, worst node in each
    step = round(arguments.bin * units)
    die = shapes["die"][0]
    columns = (xs - die[0]) // step
    rows = (ys - die[1]) // step
    key = columns * 100000 + rows
    order = numpy.lexsort((-drop, key))
    first = numpy.ones(len(order), bool)
    first[1:] = key[order][1:] != key[order][:-1]
    worst_bins = order[first]
    top_drop = max(drop.max(), 1e-9)
    levels = numpy.minimum((drop[worst_bins] / top_drop * len(RAMP)).astype(int), len(RAMP) - 1)
    bins = [layer(f"drop{level}", colour) for level, colour in enumerate(RAMP)]
    for node, level in zip(worst_bins, levels):
        x = int(die[0] + columns[node] * step)
        y = int(die[1] + rows[node] * step)
        top.shapes(bins[level]).insert(kdb.Box(x, y, x + step, y + step))

    # outline, macros, straps, feed points
    outline = layer("outline", "#000000", dither=1, width=2)
    top.shapes(outline).insert(kdb.Box(*die))
    macros = layer("macro", "#606060", "#000000", dither=1, width=2)
    for box in shapes.get("macro", []):
        top.shapes(macros).insert(kdb.Box(*box))
    for name, colour in (("strap_M6", "#404040"), ("strap_M7", "#000000")):
        straps = layer(name, colour, dither=0)
        for box in shapes.get(name, []):
            top.shapes(straps).insert(kdb.Box(*box))
    feeds = layer("feed", "#ff00ff", "#000000", dither=0, width=2)
    half = 2 * units
    for box in shapes["feed"]:
        x = (box[0] + box[2]) // 2
        y = (box[1] + box[3]) // 2
        top.shapes(feeds).insert(kdb.Box(x - half, y - half, x + half, y + half))

    # colour scale beside the outline
    text = layer("text", "#000000")
    left = die[2] + 6 * units
    height = (die[3] - die[1]) // len(RAMP)
    for level, number in enumerate(bins):
        y = die[1] + level * height
        top.shapes(number).insert(kdb.Box(left, y, left + 8 * units, y + height))
        label = f"{top_drop * level / len(RAMP):.0f} mV"
        top.shapes(text).insert(kdb.Text(label, kdb.Trans(left + 10 * units, y)))
    top.shapes(text).insert(kdb.Text(f"{top_drop:.1f} mV", kdb.Trans(left + 10 * units, die[3])))
    title = (f"{net} static drop, worst {top_drop:.1f} mV ({100 * top_drop / 1000 / volts:.2f}%), "
             f"magenta feed points, outlined macros, dark M6 and M7 straps")
    top.shapes(text).insert(kdb.Text(title, kdb.Trans(die[0], die[3] + 3 * units)))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0")
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] / units - 4, die[1] / units - 4, die[2] / units + 40, die[3] / units + 10))
    span = (die[2] - die[0]) / units + 44
    tall = (die[3] - die[1]) / units + 14
    view.save_image(arguments.out, arguments.width, round(arguments.width * tall / span))
    print(f"wrote {arguments.out}: {net} worst {top_drop:.2f} mV over {len(worst_bins)} bins")


if __name__ == "__main__":
    main()
