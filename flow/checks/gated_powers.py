#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


# clock pins of the kit's SRAM models and the enable that a gate would take
ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_file(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def group(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position + 1]
    raise InputError("unbalanced braces in a Liberty group")


def clock_energy(lib_path):
    text = read_file(lib_path)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or 'voltage_unit : "1V"' not in text:
        raise InputError(f"{lib_path}: energy is not in pF x V^2")
    energies = {}
    for pin in ENABLES:
        start = text.find(f"pin({pin})")
        if start < 0:
            continue
        block = group(text, text.index("{", start))
        if "clock : true" not in block:
            raise InputError(f"{lib_path}: {pin} is not a clock pin")
        if "when :" in block:
            raise InputError(f"{lib_path}: the internal power of {pin} is conditional, which this estimate does not handle")
        tables = re.findall(r"(rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(\"([^\"]*)\"\)", block)
        if sorted(kind for kind, _ in tables) != ["fall", "rise"]:
            raise InputError(f"{lib_path}: {pin} needs one rise and one fall power table")
        # The slew at the pin is not known here, so the largest entry is taken.
        energy = 0.0
        for _, values in tables:
            numbers = [float(value) for value in values.split(",")]
            energy += max(numbers)
        energies[pin] = energy * 1e-12
    if not energies:
        raise InputError(f"{lib_path}: no clock pin")
    return energies


def read_activity(path):
    activity = {}
    for line in read_file(path).splitlines():
        match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if match:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no pin activity")
    return activity


def read_cells(path, masters):
    cells = {}
    for line in read_file(path).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) >= 2 and fields[1] in masters:
            cells[fields[0]] = fields[1]
    if not cells:
        raise InputError(f"{path}: no instance of {', '.join(masters)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="copy a sign-off drop script with the SRAM clock power of gated or stopped clocks")
    parser.add_argument("script", help="sign-off drop script (ir/VDD.tcl)")
    parser.add_argument("activity", help="sign-off activity (activity/activity.tcl)")
    parser.add_argument("instances", help="sign-off instance powers (power/instances.tsv)")
    parser.add_argument("out", help="drop script to write")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of each SRAM master")
    parser.add_argument("--gate", action="append", default=[], help="instances whose clock pins get a gate on their enable")
    parser.add_argument("--stop", action="append", default=[], help="instances whose clock pins draw nothing")
    parser.add_argument("--gate-uw", type=float, default=2.5, help="power of each added gate")
    args = parser.parse_args()

    try:
        energies = {}
        for lib in args.liberty:
            energies[Path(lib).name.split(".")[0]] = clock_energy(lib)
        activity = read_activity(args.activity)
        cells = read_cells(args.instances, energies)
        text = read_file(args.script)
        match = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
        if not match:
            raise InputError(f"{args.script} sets no ::so::watts")
        words = re.findall(r'"([^"]*)"', match.group(1))
        if len(words) % 2 or not words:
            raise InputError(f"{args.script}: the instance powers are not a list of pairs")
        keys = words[0::2]
        watts = [float(value) for value in words[1::2]]
        index = {unescape(key): position for position, key in enumerate(keys)}

        patterns = args.gate + args.stop
        for pattern in patterns:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in cells):
                raise InputError(f"{pattern} matches no SRAM instance")

        before = sum(watts)
        print(f"{'instance':58} {'pin':5} {'enable':>7} {'before_mw':>9} {'after_mw':>9}")
        for name, cell in sorted(cells.items()):
            gated = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.gate)
            stopped = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.stop)
            if not (gated or stopped):
                continue
            if name not in index:
                raise InputError(f"{name} has no power in {args.script}")
            for pin, energy in energies[cell].items():
                clock = activity.get(f"{name}.{pin}")
                enable = activity.get(f"{name}.{ENABLES[pin]}")
                if clock is None or enable is None:
                    raise InputError(f"{name}: no activity for {pin} or {ENABLES[pin]}")
                # Activity is transitions a second and the share of time high. A
                # gated pin toggles only in enabled cycles, so its power scales
                # by the enable's share.
                full = clock[0] / 2 * energy
                duty = 0.0 if stopped else enable[1]
                saving = full * (1 - duty) - (0.0 if stopped else args.gate_uw * 1e-6)
                watts[index[name]] -= saving
                print(f"{name:58} {pin:5} {duty:7.3f} {full * 1e3:9.3f} {(full - saving) * 1e3:9.3f}")
        after = sum(watts)
        print(f"total {before * 1e3:.2f} mW, now {after * 1e3:.2f} mW")

        pairs = " ".join(f'"{key}" "{value!r}"' for key, value in zip(keys, watts))
        body = text[:match.start()] + f"set ::so::watts [list {pairs}]" + text[match.end():]
        Path(args.out).write_text(body)
    except InputError as error:
        print(f"gated_powers: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
