#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import time

# numpy takes every core for its vector products unless told otherwise
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy


class InputError(Exception):
    pass


def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    settings = {}
    for key in ("net", "volts", "watts"):
        match = re.search(r'^set ::so::%s (.*)$' % key, text, re.M)
        if not match:
            raise InputError(f"{path} sets no ::so::{key}")
        settings[key] = match.group(1)
    net = settings["net"].strip('"')
    try:
        volts = float(settings["volts"].strip('"'))
    except ValueError:
        raise InputError(f"{path}: supply voltage {settings['volts']} is not a number")
    words = re.findall(r'"([^"]*)"', settings["watts"])
    if not settings["watts"].startswith("[list ") or len(words) % 2 or not words:
        raise InputError(f"{path}: the instance powers are not a list of pairs")
    watts = {}
    for name, value in zip(words[0::2], words[1::2]):
        name = re.sub(r"\\(.)", r"\1", name)
        try:
            watts[name] = float(value)
        except ValueError:
            raise InputError(f"{path}: power {value} of {name} is not a number")
    return net, volts, watts


# resistor deck from write_pg_spice
NODE = re.compile(r"^(Node|ITermNode|BPinNode)_(M\d+)_(-?\d+)_(-?\d+)$")


def read_deck(path):
    index = {}
    kinds = []
    layers = []
    xs = []
    ys = []

    def node(name):
        number = index.get(name)
        if number is None:
            match = NODE.match(name)
            if not match:
                raise InputError(f"{path}: node {name} has no layer and location")
            number = len(index)
            index[name] = number
            kinds.append(match.group(1))
            layers.append(int(match.group(2)[1:]))
            xs.append(int(match.group(3)))
            ys.append(int(match.group(4)))
        return number

    first = []
    second = []
    ohms = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                raise InputError(f"{path}:{number}: unparsed resistor line")
            try:
                value = float(fields[3][2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed resistance")
            if value <= 0:
                raise InputError(f"{path}:{number}: resistance {value} is not positive")
            first.append(node(fields[1]))
            second.append(node(fields[2]))
            ohms.append(value)
    if not ohms:
        raise InputError(f"{path} holds no resistor")
    return {
        "index": index,
        "kind": numpy.array(kinds),
        "layer": numpy.array(layers),
        "x": numpy.array(xs),
        "y": numpy.array(ys),
        "first": numpy.array(first),
        "second": numpy.array(second),
        "ohms": numpy.array(ohms),
    }


def read_sinks(path, deck, watts, volts, partial):
    current = numpy.zeros(len(deck["index"]))
    instance_of = {}
    psm_volts = {}
    matched = set()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[:1] != ["Instance"] or len(header) != 6:
            raise InputError(f"{path}: not an instance voltage file")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise InputError(f"{path}:{number}: unparsed line")
            name = row[0].replace("\\", "")
            try:
                x = round(float(row[3]) * 1000)
                y = round(float(row[4]) * 1000)
                voltage = float(row[5])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed location or voltage")
            node = deck["index"].get(f"ITermNode_{row[2]}_{x}_{y}")
            if node is None:
                raise InputError(f"{path}:{number}: {name} sits on no node of the deck")
            psm_volts[node] = voltage
            if name in watts:
                current[node] += watts[name] / volts
                matched.add(name)
                if node not in instance_of or watts[name] > watts[instance_of[node]]:
                    instance_of[node] = name
    missing = [name for name in watts if name not in matched]
    if missing and not partial:
        raise InputError(f"{path}: {len(missing)} instances with a power have no node, first {missing[0]}")
    return current, instance_of, psm_volts, sum(watts[name] for name in missing), len(missing)


# drop from the feed points

def merge_shorts(deck, limit):
    parent = numpy.arange(len(deck["index"]))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for edge in numpy.nonzero(deck["ohms"] <= limit)[0]:
        a = root(deck["first"][edge])
        b = root(deck["second"][edge])
        if a != b:
            parent[max(a, b)] = min(a, b)
    for node in range(len(parent)):
        parent[node] = root(node)
    return parent


def solve(deck, current, tolerance, iterations):
    # Pin and instance connections of 1 mohm are merged before the solve,
    # because they would otherwise make the conjugate gradient stall.
    group = merge_shorts(deck, 0.01)
    names, compact = numpy.unique(group, return_inverse=True)
    count = len(names)
    keep = deck["ohms"] > 0.01
    edges = numpy.nonzero(keep)[0]
    first = compact[deck["first"][edges]]
    second = compact[deck["second"][edges]]
    conductance = 1.0 / deck["ohms"][edges]
    loop = first == second
    edges, first, second, conductance = edges[~loop], first[~loop], second[~loop], conductance[~loop]

    fixed = numpy.zeros(count, bool)
    fixed[compact[deck["kind"] == "BPinNode"]] = True
    if not fixed.any():
        raise InputError("the deck has no feed point (BPinNode)")
    load = numpy.bincount(compact, weights=current, minlength=count)
    load[fixed] = 0

    diagonal = numpy.bincount(first, conductance, count) + numpy.bincount(second, conductance, count)
    diagonal[fixed] = 1.0

    def apply(vector):
        result = diagonal * vector
        result -= numpy.bincount(first, conductance * vector[second], count)
        result -= numpy.bincount(second, conductance * vector[first], count)
        result[fixed] = vector[fixed]
        return result

    drop = numpy.zeros(count)
    residual = load - apply(drop)
    scaled = residual / diagonal
    direction = scaled.copy()
    product = residual @ scaled
    target = tolerance * numpy.linalg.norm(load)
    for step in range(iterations):
        if numpy.linalg.norm(residual) <= target:
            break
        image = apply(direction)
        length = product / (direction @ image)
        drop += length * direction
        residual -= length * image
        scaled = residual / diagonal
        new_product = residual @ scaled
        direction = scaled + (new_product / product) * direction
        product = new_product
    else:
        raise InputError(f"the solve did not converge in {iterations} iterations")
    graph = {"compact": compact, "edges": edges, "first": first, "second": second, "count": count,
             "fixed": fixed}
    return drop[compact], step, graph


# path of the largest current from a node to a feed point
# The walk runs on the merged graph, and each step keeps the resistor that it
# crossed, so that the layer or via level of the step is known.

def neighbours(graph):
    ends = numpy.concatenate([graph["first"], graph["second"]])
    order = numpy.argsort(ends, kind="stable")
    starts = numpy.searchsorted(ends[order], numpy.arange(graph["count"] + 1))
    others = numpy.concatenate([graph["second"], graph["first"]])[order]
    edges = numpy.concatenate([graph["edges"], graph["edges"]])[order]
    forward = numpy.concatenate([numpy.ones(len(graph["edges"]), bool),
                                 numpy.zeros(len(graph["edges"]), bool)])[order]
    return starts, others, edges, forward


def trace(deck, drop, graph, links, start):
    starts, others, edges, forward = links
    merged_drop = numpy.zeros(graph["count"])
    merged_drop[graph["compact"]] = drop
    group = graph["compact"][start]
    steps = []
    while not graph["fixed"][group]:
        span = slice(starts[group], starts[group + 1])
        flow = (merged_drop[group] - merged_drop[others[span]]) / deck["ohms"][edges[span]]
        if len(flow) == 0 or flow.max() <= 0:
            break
        best = numpy.argmax(flow)
        edge = edges[span][best]
        near, far = deck["first"][edge], deck["second"][edge]
        if not forward[span][best]:
            near, far = far, near
        steps.append((near, far))
        group = others[span][best]
        if len(steps) > 100000:
            raise InputError("the path from the worst node reaches no feed point")
    if not graph["fixed"][group]:
        raise InputError("the path from the worst node ends short of a feed point")
    return steps


def layer_step(deck, near, far):
    if deck["layer"][near] != deck["layer"][far]:
        return f"V{min(deck['layer'][near], deck['layer'][far])}"
    return f"M{deck['layer'][near]}"


def path_split(deck, drop, steps):
    split = {}
    for near, far in steps:
        name = layer_step(deck, near, far)
        split[name] = split.get(name, 0.0) + drop[near] - drop[far]
    arrivals = []
    for near, far in reversed(steps):
        for node in (far, near):
            label = f"M{deck['layer'][node]}"
            if not arrivals or arrivals[-1][0] != label:
                arrivals.append((label, drop[node]))
    arrivals.append(("cell pin", drop[steps[0][0]]))
    return split, arrivals


STEP_ORDER = ["M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def report(net, volts, deck, drop, current, instance_of, graph):
    lines = []
    links = neighbours(graph)
    sinks = numpy.nonzero(current > 0)[0]

    # a macro's pin node hangs on its M4 pin shapes, a cell's on its M1 rail
    reach = numpy.zeros(len(drop), int)
    pins = deck["kind"] == "ITermNode"
    for near, far in ((deck["first"], deck["second"]), (deck["second"], deck["first"])):
        numpy.maximum.at(reach, near[pins[near]], deck["layer"][far[pins[near]]])
    macro = reach > 1
    worst = sinks[numpy.argmax(drop[sinks])]
    cells = sinks[~macro[sinks]]
    worst_cell = cells[numpy.argmax(drop[cells])]

    def where(node):
        return f"{instance_of[node]} at ({deck['x'][node] / 1000:.2f}, {deck['y'][node] / 1000:.2f}) um"

    lines.append(f"{net}: worst drop {drop[worst] * 1000:.2f} mV "
                 f"({100 * drop[worst] / volts:.2f}% of {volts} V) at {where(worst)}")
    lines.append(f"{net}: worst standard cell {drop[worst_cell] * 1000:.2f} mV at {where(worst_cell)}")
    lines.append("")

    columns = []
    for node in (worst, worst_cell):
        steps, arrivals = path_split(deck, drop, trace(deck, drop, graph, links, node))
        columns.append((steps, arrivals))
    rows = []
    for name in STEP_ORDER:
        values = [steps.get(name) for steps, _ in columns]
        if all(value is None for value in values):
            continue
        cells_out = [name]
        for value, (_, arrivals) in zip(values, columns):
            total = arrivals[-1][1]
            cells_out.append("" if value is None else f"{value * 1000:.2f}")
            cells_out.append("" if value is None else f"{100 * value / total:.0f}%")
        rows.append(cells_out)
    lines.append(f"{net} drop by step along the path of largest current")
    lines.append("")
    lines.append(table(["step", "worst mV", "share", "worst cell mV", "share"], rows))
    lines.append("")

    rows = []
    for label, value in columns[1][1]:
        rows.append([label, f"{value * 1000:.2f}"])
    lines.append(f"{net} drop on arrival at each layer, worst standard cell")
    lines.append("")
    lines.append(table(["layer", "drop mV"], rows))
    lines.append("")

    rows = []
    weight = current / current.sum()
    for layer in range(7, 0, -1):
        on_layer = (deck["layer"] == layer) & (deck["kind"] == "Node")
        if not on_layer.any():
            continue
        rows.append([f"M{layer}", f"{on_layer.sum()}", f"{drop[on_layer].mean() * 1000:.2f}",
                     f"{drop[on_layer].max() * 1000:.2f}"])
    rows.append(["cell pins", f"{len(sinks)}", f"{(weight @ drop) * 1000:.2f}",
                 f"{drop[sinks].max() * 1000:.2f}"])
    lines.append(f"{net} drop per layer over all nodes (cell pins weighted by current)")
    lines.append("")
    lines.append(table(["layer", "nodes", "mean mV", "worst mV"], rows))
    return "\n".join(lines) + "\n", worst


def main():
    parser = argparse.ArgumentParser(description="static drop split by layer and via level")
    parser.add_argument("--settings", required=True, help="drop script that sign-off ran for the net")
    parser.add_argument("--deck", required=True, help="resistor deck from write_pg_spice")
    parser.add_argument("--voltages", required=True, help="instance voltages from analyze_power_grid")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nodes", help="node drops for the drop map (.npz)")
    parser.add_argument("--agreement", type=float, default=0.5, help="largest difference to the solver, mV")
    parser.add_argument("--partial", action="store_true",
                        help="powers of another database: leave out instances that this one lacks")
    arguments = parser.parse_args()

    started = time.time()
    try:
        net, volts, watts = read_settings(arguments.settings)
        deck = read_deck(arguments.deck)
        current, instance_of, psm_volts, missing_watts, missing = read_sinks(
            arguments.voltages, deck, watts, volts, arguments.partial)
        drop, steps, graph = solve(deck, current, 1e-10, 20000)

        # the solve must reproduce the instance voltages that the solver wrote
        nodes = numpy.array(list(psm_volts))
        expected = numpy.array([psm_volts[node] for node in nodes])
        if expected.mean() > volts / 2:
            expected = volts - expected
        difference = numpy.abs(drop[nodes] - expected).max() * 1000
        if difference > arguments.agreement:
            raise InputError(f"the solve differs from the instance voltages by {difference:.2f} mV")

        text, worst = report(net, volts, deck, drop, current, instance_of, graph)
    except InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    if missing:
        text += (f"\n{missing} instances with a power are not in this database, "
                 f"{missing_watts * 1000:.2f} mW of {sum(watts.values()) * 1000:.2f} mW left out\n")
    text += (f"\n{len(deck['index'])} nodes, {len(deck['ohms'])} resistors, {len(watts) - missing} instances "
             f"with power, {current.sum() * 1000:.2f} mA, {steps} iterations, "
             f"largest difference to the instance voltages {difference:.3f} mV\n")
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    if arguments.nodes:
        numpy.savez_compressed(arguments.nodes, layer=deck["layer"], kind=deck["kind"] == "ITermNode",
                               x=deck["x"], y=deck["y"], drop=drop, volts=volts, net=net)
    print(f"{net}: done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
