import argparse
import math
import re
import sys
from pathlib import Path

EDGES = ("rise", "fall")

# figures of the model session by kind of port, in file order
COLUMNS = {
    "input": ["slack_max_rise", "slack_max_fall", "slack_min_rise", "slack_min_fall",
              "driver_max_rise", "driver_max_fall", "driver_min_rise", "driver_min_fall"],
    "clock": ["driver_max_rise", "driver_max_fall", "driver_min_rise", "driver_min_fall"],
    "output": ["arrival_max_rise", "arrival_max_fall", "arrival_min_rise", "arrival_min_fall"],
}


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_ports(path):
    """{pass: {port: {figure: value}}} from the model session."""
    passes = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 3 or fields[2] not in COLUMNS or len(fields) != 3 + len(COLUMNS[fields[2]]):
            sys.exit(f"model_ocv: unparsed line in {path}: {line!r}")
        run, port, kind = fields[:3]
        passes.setdefault(run, {})[port] = dict(zip(COLUMNS[kind], (number(text) for text in fields[3:])))
    if set(passes) != {"ocv", "plain"} or set(passes["ocv"]) != set(passes["plain"]):
        sys.exit(f"model_ocv: {path} must time the same ports in an ocv and a plain pass")
    return passes


class Corrections:
    """What each arc of the tool's model needs, with OCV and without the drivers."""

    def __init__(self, passes):
        self.ocv = passes["ocv"]
        self.plain = passes["plain"]

    def figure(self, run, port, name):
        if port not in run:
            sys.exit(f"model_ocv: the model session did not time {port}")
        value = run[port].get(name)
        if value is None:
            sys.exit(f"model_ocv: no {name} at {port}")
        return value

    def constraint(self, check, port, edge, clock, clock_edge):
        # The requirement grows by the slack that OCV takes. The data arrival
        # loses the input's driver and the clock arrival the clock's driver.
        side = "max" if check == "setup" else "min"
        other = "min" if side == "max" else "max"
        lost = self.figure(self.plain, port, f"slack_{side}_{edge}") - self.figure(self.ocv, port, f"slack_{side}_{edge}")
        data = self.figure(self.ocv, port, f"driver_{side}_{edge}")
        capture = self.figure(self.ocv, clock, f"driver_{other}_{clock_edge}")
        return lost - data + capture if check == "setup" else lost + data - capture

    def clock_to_output(self, analysis, port, edge, clock, clock_edge):
        # The tool's arc holds the late arrival without OCV, from the clock
        # port with its driver.
        side = "max" if analysis == "late" else "min"
        arrival = self.figure(self.ocv, port, f"arrival_{side}_{edge}")
        base = self.figure(self.plain, port, f"arrival_max_{edge}")
        return arrival - base - self.figure(self.ocv, clock, f"driver_{side}_{clock_edge}")

    def insertion(self, side, clock, clock_edge):
        # The insertion delays stay without OCV and lose the clock's driver.
        return -self.figure(self.plain, clock, f"driver_{side}_{clock_edge}")


def shift_values(table, amount):
    def moved(match):
        numbers = [float(text) + amount for text in match.group(1).split(",")]
        return 'values("' + ",".join(f"{value:.5f}" for value in numbers) + '")'
    return re.sub(r'values\("([^"]*)"\)', moved, table)


def shift_table(group, table, amount):
    pattern = re.compile(rf"^(\s*{table}\(\w+\) \{{\n.*?^\s*\}}\n)", re.S | re.M)
    match = pattern.search(group)
    if not match:
        return group, False
    return group[:match.start()] + shift_values(match.group(1), amount) + group[match.end():], True


def rewrite(text, corrections, analysis):
    changed = {"setup": 0, "hold": 0, "clock-to-output": 0, "insertion": 0}

    def timing_group(port, group):
        kind = re.search(r"timing_type : (\w+);", group)
        related = re.search(r'related_pin : "([^"]+)";', group)
        kind = kind.group(1) if kind else ""
        clock_edge = "fall" if kind.endswith("falling") or kind == "falling_edge" else "rise"
        for edge in EDGES:
            if kind.startswith(("setup_", "hold_")):
                check = kind.split("_")[0]
                amount = corrections.constraint(check, port, edge, related.group(1), clock_edge)
                table = f"{edge}_constraint"
            elif kind in ("rising_edge", "falling_edge"):
                check = "clock-to-output"
                amount = corrections.clock_to_output(analysis, port, edge, related.group(1), clock_edge)
                table = f"cell_{edge}"
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                check = "insertion"
                inverted = "negative_unate" in group
                source_edge = EDGES[1 - EDGES.index(edge)] if inverted else edge
                amount = corrections.insertion(kind[:3], port, source_edge)
                table = f"cell_{edge}"
            else:
                sys.exit(f"model_ocv: unexpected timing group {kind or 'without a type'} on {port}")
            group, found = shift_table(group, table, amount)
            changed[check] += found
        return group

    def pin_block(match):
        port = match.group(1)
        body = re.sub(r"^(      timing\(\) \{\n.*?^      \}\n)",
                      lambda group: timing_group(port, group.group(1)), match.group(2), flags=re.S | re.M)
        return f'    pin("{port}") {{\n' + body + match.group(3)

    text = re.sub(r'^    pin\("([^"]+)"\) \{\n(.*?)(^    \}\n)', pin_block, text, flags=re.S | re.M)
    return text, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path)
    parser.add_argument("ports", type=Path)
    parser.add_argument("late", type=Path)
    parser.add_argument("early", type=Path)
    arguments = parser.parse_args()

    text = arguments.model.read_text()
    name = re.search(r"^library \((\w+)\) \{", text, re.M)
    if not name:
        sys.exit(f"model_ocv: no library group in {arguments.model}")
    corrections = Corrections(read_ports(arguments.ports))

    for analysis, target, library in (("late", arguments.late, name.group(1)),
                                      ("early", arguments.early, name.group(1) + "_early")):
        written, changed = rewrite(text, corrections, analysis)
        written = written.replace(name.group(0), f"library ({library}) {{", 1)
        if not all(changed.values()):
            sys.exit(f"model_ocv: {target.name} would leave a kind of arc unchanged: {changed}")
        target.write_text(written)
        print(f"model_ocv: {target.name} with {changed['setup']} setup, {changed['hold']} hold, "
              f"{changed['clock-to-output']} {analysis} clock-to-output and {changed['insertion']} insertion tables")


if __name__ == "__main__":
    main()
