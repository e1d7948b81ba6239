import argparse
import csv
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


def feed_points(path):
    text = path.read_text()
    points = {}
    for net in NETS:
        block = re.search(rf"^power\.sources\.{net} = \[\n(.*?)^\]", text, re.S | re.M)
        if not block:
            sys.exit(f"feeds: {path} has no points for {net}")
        points[net] = [(layer, float(x), float(y)) for layer, x, y in
                       re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', block.group(1))]
    return points


def node(layer, x, y):
    return layer, round(float(x), 4), round(float(y), 4)


def inside(point, node_key, half):
    layer, x, y = point
    return node_key[0] == layer and abs(node_key[1] - x) <= half and abs(node_key[2] - y) <= half


def feed_currents(current_csv, points, half):
    """Current into the grid at each feed point: the sum over resistors with one end on the point's pin."""
    found = [0.0] * len(points)
    total_rows = 0
    nodes = {}
    with open(current_csv) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            sys.exit(f"feeds: unexpected header in {current_csv}: {header}")
        for row in reader:
            if len(row) != 7:
                sys.exit(f"feeds: unparsed line in {current_csv}: {row}")
            total_rows += 1
            ends = (node(*row[0:3]), node(*row[3:6]))
            owners = []
            for end in ends:
                if end not in nodes:
                    nodes[end] = next((index for index, point in enumerate(points) if inside(point, end, half)), None)
                owners.append(nodes[end])
            if owners[0] != owners[1]:
                for owner in owners:
                    if owner is not None:
                        found[owner] += abs(float(row[6]))
    if total_rows == 0:
        sys.exit(f"feeds: {current_csv} holds no resistors")
    return found


def total_power(log):
    match = re.search(r"Total power\s*:\s*(\S+) W", log.read_text())
    voltage = re.search(r"Supply voltage\s*:\s*(\S+) V", log.read_text())
    if not match or not voltage:
        sys.exit(f"feeds: no total power or supply voltage in {log}")
    return float(match.group(1)), float(voltage.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", type=Path)
    parser.add_argument("ir", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--pin", type=float, default=0.544)
    arguments = parser.parse_args()

    points = feed_points(arguments.sources)
    rows = []
    # the ground net's report gives 0 V, so both nets draw the supply's current
    _, volts = total_power(arguments.ir / "VDD.log")
    for net in NETS:
        watts, _ = total_power(arguments.ir / f"{net}.log")
        currents = feed_currents(arguments.ir / f"{net}.current.csv", points[net], arguments.pin / 2)
        expected = watts / volts
        fed = sum(currents)
        print(f"feeds: {net} {len(points[net])} points, {1e3 * fed:.1f} mA fed, {1e3 * expected:.1f} mA drawn at {1e3 * watts:.0f} mW")
        if abs(fed - expected) > 0.01 * expected:
            sys.exit(f"feeds: {net} points carry {1e3 * fed:.1f} mA, the analysis draws {1e3 * expected:.1f} mA")
        if min(currents) <= 0.0:
            sys.exit(f"feeds: a {net} point carries no current")
        for (layer, x, y), current in zip(points[net], currents):
            rows.append([net, layer, f"{x:.3f}", f"{y:.3f}", f"{1e3 * current:.3f}"])

    with open(arguments.out, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["net", "layer", "x_um", "y_um", "current_ma"])
        writer.writerows(rows)
    print(f"feeds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
