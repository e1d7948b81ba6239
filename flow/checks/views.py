import argparse
import concurrent.futures
import csv
import math
import os
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "chough_ctx"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")

# A model may read at most this much better than the flat block on any port
# (setup, hold, clock-to-output), and at most this much worse on setup and
# clock-to-output.
OPTIMISTIC_LIMIT_PS = 5.0
PESSIMISTIC_LIMIT_PS = 25.0

HERE = Path(__file__).resolve().parent
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# views and their files

def expected_files(final):
    files = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.feeds.csv"]
    files += [f"{DESIGN}.{mode}.sdc" for mode in MODES]
    for corner in CORNERS:
        files += [f"{DESIGN}_{corner}.lib", f"{DESIGN}_{corner}_early.lib", f"{DESIGN}_{corner}.spef"]
    return [final / name for name in files]


# interface pin table

def interface_pins(path):
    text = path.read_text()
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n[-=]+\n", text, re.S | re.M)
    if not section:
        sys.exit(f"views: {path} has no Ports section")
    rows = re.split(r"^   \* - ", section.group(1), flags=re.M)[1:]
    if not rows:
        sys.exit(f"views: the Ports section of {path} has no table")
    header = [cell.strip() for cell in re.split(r"\n     - ", rows[0].strip())]
    if header[:6] != ["Port", "Dir", "Width", "Clock", "Edge", "Layer"]:
        sys.exit(f"views: unexpected columns in the port table of {path}: {header}")
    pins = {}
    for row in rows[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", row.strip())]
        name = cells[0].strip("`")
        width = int(cells[2])
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            pins[bit] = {"direction": cells[1], "clock": cells[3], "edge": cells[4], "layer": cells[5]}
    return pins


# LEF abstract

def lef_macro(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"views: {path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return width, height, pins, obstructions


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    sides = []
    if math.isclose(x0, 0.0, abs_tol=1e-3):
        sides.append("west")
    if math.isclose(x1, width, abs_tol=1e-3):
        sides.append("east")
    if math.isclose(y0, 0.0, abs_tol=1e-3):
        sides.append("south")
    if math.isclose(y1, height, abs_tol=1e-3):
        sides.append("north")
    return sides


def feed_points(path):
    points = []
    with open(path) as source:
        for row in csv.DictReader(source):
            points.append((row["net"], row["layer"], float(row["x_um"]), float(row["y_um"]), float(row["current_ma"])))
    return points


def check_lef(lef, interface, feeds):
    width, height, pins, obstructions = lef_macro(lef)
    print(f"lef: {width} x {height} um, {len(pins)} pins")

    # signal pins against the interface
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(interface) - set(signals)):
        fail(f"lef: {name} of the interface has no pin")
    for name in sorted(set(signals) - set(interface)):
        fail(f"lef: pin {name} is not in the interface")
    checked = 0
    for name in sorted(set(interface) & set(signals)):
        shapes = signals[name]["shapes"]
        if len(shapes) != 1:
            fail(f"lef: {name} has {len(shapes)} shapes, not one")
            continue
        want = interface[name]
        sides = edge_of(shapes[0], width, height)
        if sides != [want["edge"]]:
            fail(f"lef: {name} is on the {'/'.join(sides) or 'inside'} edge, the interface gives {want['edge']}")
        if shapes[0][0] != want["layer"]:
            fail(f"lef: {name} is on {shapes[0][0]}, the interface gives {want['layer']}")
        checked += 1
    print(f"lef: {checked} signal pins compared with the interface")

    # supply pins at the feed points and nowhere else
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            fail(f"lef: no {use} pin {net}")
            continue
        wanted = [point for point in feeds if point[0] == net]
        shapes = list(pin["shapes"])
        for _, layer, x, y, _ in wanted:
            hits = [shape for shape in shapes if shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]]
            if len(hits) != 1:
                fail(f"lef: {net} feed point {layer} ({x}, {y}) is covered by {len(hits)} pin shapes")
            for hit in hits:
                shapes.remove(hit)
        if shapes:
            fail(f"lef: {net} has {len(shapes)} shapes away from the feed points, first {shapes[0]}")
        print(f"lef: {net} has {len(wanted)} feed points")

    # every routing layer blocked over the whole outline
    for layer in ROUTING_LAYERS:
        rects = obstructions.get(layer, [])
        if not any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in rects):
            fail(f"lef: {layer} is not blocked over the whole outline")


# constraints

def run_sta(script, env, log):
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(script)]
    with open(log, "w") as output:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def check_alone(final, work):
    """Each hand-off SDC read by plain OpenSTA with the netlist and cell libraries only."""
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        for mode in MODES:
            sdc = final / f"{DESIGN}.{mode}.sdc"
            text = sdc.read_text()
            for pattern in (r"^\s*source\s", r"at_mean_arrival", r"/opt/signoff", r"clock_arrival"):
                if re.search(pattern, text, re.M):
                    fail(f"sdc: {sdc.name} matches {pattern}, so it does not stand alone")
            log = work / f"alone_{mode}.log"
            env = {"SIDE": "alone", "CORNER": "SS", "FINAL_DIR": str(final), "SDC": str(sdc), "OUT": str(work / f"alone_{mode}.txt")}
            jobs[mode] = (pool.submit(run_sta, HERE / "views.tcl", env, log), log)
    for mode, (job, log) in jobs.items():
        code = job.result()
        text = log.read_text()
        errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line) or "not found" in line]
        if code != 0 or errors or "SDC READ" not in text:
            fail(f"sdc: plain OpenSTA did not read {DESIGN}.{mode}.sdc cleanly (exit {code}, {len(errors)} errors, see {log})")
        else:
            print(f"sdc: {DESIGN}.{mode}.sdc read by plain OpenSTA")


# timing of the models against the flat block

def write_wrapper(netlist, path):
    head = netlist.read_text()[:400000]
    declared = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", head, re.M)
    if not declared:
        sys.exit(f"views: no ports found in {netlist}")
    lines = [f"module {DESIGN}_wrapper ({', '.join(name for _, _, name in declared)});"]
    for kind, bits, name in declared:
        lines.append(f"  {kind} {bits or ''}{name};")
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for _, _, name in declared)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def port_sdc(handoff, path):
    """The hand-off SDC with port delays counted from the clock edge, since the model has no inner pins."""
    text = handoff.read_text()
    references = sorted(set(re.findall(r"-clock \[get_clocks \{(\w+)\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]", text)))
    text, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    text = re.sub(r"^current_design .*$", "", text, flags=re.M)
    path.write_text(text)
    return count, references


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"views: unparsed line in {path}: {line!r}")
            name, direction, setup, hold = fields
            slacks[name] = (direction, number(setup), number(hold))
    if not slacks:
        sys.exit(f"views: {path} is empty")
    return slacks


def number(text):
    if text in ("INF", "-INF", ""):
        return None
    return float(text)


def compare_corner(corner, flat, model, interface, work):
    worst = {}
    over = {}
    constrained = 0
    rows = []
    for name in sorted(interface):
        clock = interface[name]["clock"]
        if name not in flat or name not in model:
            fail(f"timing {corner}: {name} missing from the {'flat' if name not in flat else 'model'} report")
            continue
        direction = flat[name][0]
        kinds = ("setup", "hold") if direction == "input" else ("clock-to-output max", "clock-to-output min")
        for index, kind in enumerate(kinds, start=1):
            flat_slack, model_slack = flat[name][index], model[name][index]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                fail(f"timing {corner}: {name} {kind} is timed only in the {'model' if flat_slack is None else 'flat block'}")
                continue
            difference = model_slack - flat_slack
            rows.append([name, kind, f"{flat_slack:.1f}", f"{model_slack:.1f}", f"{difference:+.1f}"])

            # Clock ports carry the insertion, reported below. The resets are
            # bounded from the clock edge with the latency left out, which a
            # model's setup arc cannot express.
            if clock in ("", "async"):
                continue
            constrained += 1
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, name, flat_slack, model_slack)
            if difference > OPTIMISTIC_LIMIT_PS:
                over.setdefault((kind, "better"), []).append((difference, name, flat_slack, model_slack))
            elif kind in ("setup", "clock-to-output max") and -difference > PESSIMISTIC_LIMIT_PS:
                over.setdefault((kind, "worse"), []).append((difference, name, flat_slack, model_slack))

    with open(work / f"ports_{corner}.tsv", "w", newline="") as target:
        writer = csv.writer(target, delimiter="\t")
        writer.writerow(["port", "check", "flat_slack_ps", "model_slack_ps", "model_minus_flat_ps"])
        writer.writerows(rows)
    print(f"timing {corner}: {constrained} port checks compared, clock and reset ports reported only")
    for kind, (difference, name, flat_slack, model_slack) in worst.items():
        print(f"timing {corner}: largest {kind} difference {difference:+.1f} ps at {name} (flat {flat_slack:.1f}, model {model_slack:.1f})")
    for (kind, side), cases in over.items():
        difference, name, flat_slack, model_slack = max(cases, key=lambda case: abs(case[0]))
        limit = OPTIMISTIC_LIMIT_PS if side == "better" else PESSIMISTIC_LIMIT_PS
        fail(f"timing {corner}: {kind} reads {side} in the model than flat on {len(cases)} ports by more than {limit:.0f} ps, "
             f"worst {difference:+.1f} ps at {name} (flat {flat_slack:.1f}, model {model_slack:.1f})")
    return worst


def check_timing(final, interface, work, corners):
    wrapper = work / "wrapper.v"
    write_wrapper(final / f"{DESIGN}.v", wrapper)
    sdc = work / "ports.sdc"
    removed, references = port_sdc(final / f"{DESIGN}.func.sdc", sdc)
    print(f"timing: {removed} reference pins dropped from the func SDC for both sides")
    if not references:
        fail("timing: the func SDC names no reference register")
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        for corner in corners:
            for side in ("flat", "model"):
                out = work / f"{side}_{corner}.tsv"
                if out.exists():
                    out.unlink()
                env = {"SIDE": side, "CORNER": corner, "FINAL_DIR": str(final), "SDC": str(sdc),
                       "WRAPPER": str(wrapper), "OUT": str(out), "LATENCY": str(work / f"latency_{corner}.tsv"),
                       "REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in references)}
                log = work / f"{side}_{corner}.log"
                jobs[(corner, side)] = (pool.submit(run_sta, HERE / "views.tcl", env, log), out, log)
    results = {}
    for (corner, side), (job, out, log) in jobs.items():
        code = job.result()
        if code != 0 or not out.exists():
            fail(f"timing {corner}: the {side} session failed (exit {code}, see {log})")
            continue
        results[(corner, side)] = read_slacks(out)
    summary = {}
    for corner in corners:
        if (corner, "flat") in results and (corner, "model") in results:
            summary[corner] = compare_corner(corner, results[(corner, "flat")], results[(corner, "model")], interface, work)
            report_latency(corner, work / f"latency_{corner}.tsv", final / f"{DESIGN}_{corner}.lib")
    return summary


def report_latency(corner, path, liberty):
    """Clock arrival at each port budget's reference register, beside the model's insertion range."""
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines:
        fail(f"timing {corner}: no clock arrival at the reference registers in {path}")
        return
    text = liberty.read_text()
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"timing {corner}: unparsed line in {path}: {line!r}")
            continue
        clock, pin, early, late = fields
        tree = {}
        block = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', text, re.S)
        for kind, value in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\)", block.group(1) if block else ""):
            tree[kind] = float(value)
        if set(tree) != {"min", "max"}:
            fail(f"timing {corner}: the model gives no insertion range for {clock}")
            continue
        print(f"timing {corner}: {clock} reaches {pin} at {float(early):.1f} to {float(late):.1f} ps, model insertion {tree['min']:.1f} to {tree['max']:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final", type=Path)
    parser.add_argument("interface", type=Path)
    parser.add_argument("work", type=Path)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    missing = [path for path in expected_files(arguments.final) if not path.is_file() or path.stat().st_size == 0]
    for path in missing:
        fail(f"views: {path} is missing or empty")
    if missing:
        sys.exit("VIEWS FAIL")

    interface = interface_pins(arguments.interface)
    feeds = feed_points(arguments.final / f"{DESIGN}.feeds.csv")
    check_lef(arguments.final / f"{DESIGN}.lef", interface, feeds)
    check_alone(arguments.final, arguments.work)
    check_timing(arguments.final, interface, arguments.work, CORNERS)

    if failures:
        print(f"VIEWS FAIL: {len(failures)} findings")
        sys.exit(1)
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
