import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = {"clk_fab": range(0, 14), "clk_host": range(14, 16)}
TIED_HIGH = ("scan_en", "rst_fab_n", "rst_host_n")
ROOT = Path(__file__).resolve().parents[2]
BUILD_SECONDS = 1500
RUN_SECONDS = 900
SEED = 20261224


class Checks:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def report(self, name, passed, detail):
        line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
        print(line, flush=True)
        self.lines.append(line)
        if not passed:
            self.failed += 1


def passes_through(master):
    return master.startswith(("BUF", "INV", "HB", "CKINV"))


def inverts(master):
    return master.startswith(("INV", "CKINV"))


def net_name(text):
    return text.strip().lstrip("\\").strip()


# netlist

class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
        if header is None:
            raise RuntimeError(f"no module in {path}")
        self.top = header.group(1)
        body = text[header.end():]
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.pins = {}
        for statement in body.split(";"):
            statement = statement.strip()
            keyword = statement.split(None, 1)[0] if statement else ""
            if keyword in ("input", "output"):
                match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
                if match is None:
                    raise RuntimeError(f"cannot read port {statement!r}")
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                self.ports[name] = (direction, width)
                continue
            if keyword in ("", "wire", "endmodule", "assign"):
                if keyword == "assign":
                    raise RuntimeError(f"assign statement in the netlist: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if match is None:
                raise RuntimeError(f"cannot read {statement[:80]!r}")
            master, name, connections = match.groups()
            name = net_name(name)
            self.cells[name] = master
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", connections, re.S):
                if not expression or expression.startswith("{"):
                    continue
                net = net_name(expression)
                pins[pin] = net
                self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins

    def flops(self):
        return [name for name, master in self.cells.items() if master.startswith("SDFH")]

    # output pins of buffers, inverters, gates and flops
    def driver(self, net):
        for name, pin in self.loads.get(net, []):
            master = self.cells[name]
            if (pin == "Y" and passes_through(master)) or (pin == "GCLK" and master.startswith("ICG")):
                return name
        return None

    def clock_root(self, net):
        for _ in range(64):
            if net in self.ports:
                return net
            name = self.driver(net)
            if name is None:
                return None
            pin = "CLK" if self.cells[name].startswith("ICG") else "A"
            net = self.pins[name].get(pin)
        return None

    # buffer and inverter paths from a net to one flop's SI pin or to a port
    def reach(self, net, target, depth=8):
        if net == target:
            return 0
        for name, pin in self.loads.get(net, []):
            master = self.cells[name]
            if name == target and pin == "SI":
                return 0
            if pin == "A" and passes_through(master) and depth > 0:
                found = self.reach(self.pins[name].get("Y"), target, depth - 1)
                if found is not None:
                    return found ^ (1 if inverts(master) else 0)
        return None


def read_record(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"clock": words[2], "length": int(words[3]), "flops": []}
        elif current is not None and len(words) == 1:
            chains[current]["flops"].append(words[0].replace("\\", ""))
        else:
            raise RuntimeError(f"cannot read {line!r} in {path}")
    return chains


# structure against the stitch record

def check_structure(checks, netlist, record):
    plan = []
    flops = set(netlist.flops())
    placed = {}
    clock_of = {index: clock for clock, indices in CHAINS.items() for index in indices}
    checks.report("chain set", sorted(record) == sorted(clock_of),
                  f"chains {sorted(record)} recorded")

    for index in sorted(record):
        chain = record[index]
        problems = []
        if chain["length"] != len(chain["flops"]):
            problems.append(f"record lists {len(chain['flops'])} of {chain['length']} flops")
        if chain["clock"] != clock_of.get(index):
            problems.append(f"recorded on {chain['clock']}, expected {clock_of.get(index)}")

        # a broken link is reported and the trace goes on from the next flop
        net = f"scan_in[{index}]"
        parity = 0
        stages = []
        for position, name in enumerate(chain["flops"]):
            placed[name] = placed.get(name, 0) + 1
            if not netlist.cells.get(name, "").startswith("SDFH"):
                problems.append(f"{name} is not a scan flop of the netlist")
                net = None
                continue
            step = netlist.reach(net, name) if net else None
            if step is None:
                problems.append(f"stage {position} ({name}) is not fed from {net}")
                step = 0
            parity ^= step
            root = netlist.clock_root(netlist.pins[name].get("CLK"))
            if root != chain["clock"]:
                problems.append(f"stage {position} ({name}) is clocked from {root}")
            stages.append((name, position, parity ^ 1))
            parity ^= 1
            net = netlist.pins[name].get("QN")

        polarity = None
        step = netlist.reach(net, f"scan_out[{index}]") if net else None
        if step is None:
            problems.append(f"the last stage does not reach scan_out[{index}]")
        else:
            polarity = parity ^ step

        detail = f"{len(stages)} flops on {chain['clock']}"
        if polarity is not None:
            detail += ", " + ("inverting" if polarity else "non-inverting")
        checks.report(f"chain {index} netlist", not problems, "; ".join([detail] + problems[:3]))
        plan.append({"index": index, "clock": chain["clock"], "length": len(chain["flops"]),
                     "polarity": polarity or 0, "stages": stages})

    missing = sorted(flops - set(placed))
    twice = sorted(name for name, count in placed.items() if count > 1)
    unknown = sorted(set(placed) - flops)
    total = sum(len(chain["flops"]) for chain in record.values())
    detail = f"{total} stages for {len(flops)} SDFH in the netlist"
    for label, names in (("in no chain", missing), ("in two chains", twice), ("not scan flops", unknown)):
        if names:
            detail += f", {len(names)} {label} (first {names[0]})"
    checks.report("every flop once", not missing and not twice and not unknown and total == len(flops), detail)
    return plan


# cell models

def kit_libraries():
    script = "source flow/config.tcl\nputs [join [cell_libraries $slow_corner] \\n]\nputs ---\nputs [join $macro_libs \\n]\n"
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"config.tcl: {result.stderr.strip()}")
    cells, _, macros = result.stdout.partition("---")
    cells, macros = cells.split(), macros.split()
    for path in cells + macros:
        if not os.path.exists(path):
            raise RuntimeError(f"missing Liberty file {path}")
    return cells, macros


def write_models(netlist, out):
    cells, macros = kit_libraries()
    masters = sorted(set(netlist.cells.values()))
    macro_names = [Path(path).stem for path in macros]
    gates = [master for master in masters if master.startswith("ICG")]
    physical = [master for master in masters if master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    library = [master for master in masters
               if master not in gates + physical and master not in macro_names]

    # read_liberty leaves out the clock gates, which have no output function, so they are written below
    script = out / "models.ys"
    script.write_text(
        "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}\n" for path in cells)
        + "".join(f"read_liberty -lib {path}\n" for path in macros)
        + f"select {' '.join(library)}\n"
        + f"write_verilog -noattr -selected {out}/cells.v\n"
        + "select -clear\n"
        + f"write_json {out}/macros.json\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "models.log"), "-s", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {out}/models.log")
    written = set(re.findall(r"^module\s+(\S+)\(", (out / "cells.v").read_text(), re.M))
    absent = [master for master in library if master not in written]
    if absent:
        raise RuntimeError(f"no model for {', '.join(absent[:5])}")

    modules = json.loads((out / "macros.json").read_text())["modules"]
    lines = []
    for master in [name for name in macro_names if name in masters]:
        ports = modules[master]["ports"]
        lines.append(f"module {master}({', '.join(ports)});")
        for port, data in ports.items():
            width = len(data["bits"])
            vector = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {data['direction']} {vector}{port};")
            if data["direction"] == "output":
                lines.append(f"  assign {port} = '0;")
        lines.append("endmodule\n")

    # the latch is open while CLK is low and takes ENA or SE
    for master in gates:
        lines += [f"module {master}(CLK, ENA, SE, GCLK);",
                  "  input CLK, ENA, SE;",
                  "  output GCLK;",
                  "  reg enable;",
                  "  always_latch if (!CLK) enable = ENA | SE;",
                  "  assign GCLK = CLK & enable;",
                  "endmodule\n"]
    lines += [f"module {master}();\nendmodule\n" for master in physical]
    (out / "special.v").write_text("\n".join(lines))
    return len(library), len(gates)


# testbench top and plan

def write_top(netlist, plan, out):
    for port in TIED_HIGH + ("scan_in", "scan_out") + tuple(CHAINS):
        if port not in netlist.ports:
            raise RuntimeError(f"port {port} is missing from the netlist")
    stages = [stage for chain in plan for stage in chain["stages"]]
    lines = ["module scan_shift_top(",
             "  input clk_fab,",
             "  input clk_host,",
             "  input scan_en,",
             "  input rst_fab_n,",
             "  input rst_host_n,",
             "  input [15:0] scan_in,",
             "  output [15:0] scan_out,",
             f"  output [{max(len(stages), 1) - 1}:0] state);",
             ""]
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in TIED_HIGH + ("scan_in", "scan_out") + tuple(CHAINS):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines += [f"  {netlist.top} dut (", ",\n".join(connections), "  );", ""]
    for bit, (name, _, _) in enumerate(stages):
        lines.append(f"  assign state[{bit}] = dut.\\{name} .QN;")
    lines.append("endmodule")
    (out / "scan_shift_top.sv").write_text("\n".join(lines) + "\n")

    text = [f"seed {SEED}"]
    for chain in plan:
        domain = list(CHAINS).index(chain["clock"]) if chain["clock"] in CHAINS else 0
        text.append(f"chain {chain['index']} {domain} {chain['length']} {chain['polarity']}")
    for chain in plan:
        for name, position, parity in chain["stages"]:
            text.append(f"flop {chain['index']} {position} {parity}")
    (out / "plan.txt").write_text("\n".join(text) + "\n")


def build(netlist_path, out):
    command = ["verilator", "--cc", "--exe", "--build", "-j", "4", "--threads", "1",
               "--top-module", "scan_shift_top", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-CFLAGS", "-O1", "--output-split", "20000",
               "--Mdir", str(out / "obj"), "-o", "scan_shift_sim",
               str(out / "cells.v"), str(out / "special.v"), str(netlist_path),
               str(out / "scan_shift_top.sv"), str(ROOT / "flow/checks/scan_shift_tb.cpp")]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    if result.returncode != 0:
        errors = [line for line in (out / "build.log").read_text().splitlines() if "%Error" in line]
        raise RuntimeError(f"verilator failed: {errors[0] if errors else 'see build.log'}")
    return out / "obj" / "scan_shift_sim"


def simulate(checks, binary, plan, out):
    with open(out / "sim.log", "w") as log:
        result = subprocess.run([str(binary), str(out / "plan.txt")], stdout=log,
                                stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    text = (out / "sim.log").read_text()
    if result.returncode != 0:
        raise RuntimeError(f"simulation exited with {result.returncode}, see sim.log")
    pulses = dict(re.findall(r"^pulses (\w+) (\d+)$", text, re.M))
    checks.report("both clocks", len(pulses) == 2 and all(int(count) > 0 for count in pulses.values()),
                  ", ".join(f"{count} pulses on {clock}" for clock, count in pulses.items()) or "no pulses")

    results = {int(index): (int(bits), int(compared), int(errors), int(matched), int(first))
               for index, bits, compared, errors, matched, first
               in re.findall(r"^shift (\d+) bits (\d+) compared (\d+) errors (\d+) matched (\d+) first (-?\d+)$",
                             text, re.M)}
    for chain in plan:
        index = chain["index"]
        if index not in results:
            checks.report(f"chain {index} shift", False, "no result from the simulation")
            continue
        bits, compared, errors, matched, first = results[index]
        detail = (f"{bits} bits out, {chain['length']} pulses late, "
                  f"{'inverting' if chain['polarity'] else 'non-inverting'}, {errors} of {compared} samples wrong")
        if errors:
            detail += f", first after pulse {first}"
            if matched == 0:
                detail += ", every bit has the other polarity"
        checks.report(f"chain {index} shift", bits > chain["length"] and errors == 0, detail)

    states = re.findall(r"^state (\w+) compared (\d+) errors (\d+) first (\S+)$", text, re.M)
    if len(states) != 2:
        checks.report("flop contents", False, "no result from the simulation")
    names = [name for chain in plan for name, _, _ in chain["stages"]]
    for moment, compared, errors, first in states:
        detail = f"{compared} flops after the {moment} load, {errors} wrong"
        if int(errors) and first.isdigit() and int(first) < len(names):
            detail += f", first {names[int(first)]}"
        checks.report(f"flop contents {moment}", int(compared) == len(names) and int(errors) == 0, detail)
    return pulses


def main():
    if len(sys.argv) != 4:
        print("usage: scan_shift.py NETLIST SCAN_CHAINS OUT_DIR")
        sys.exit(2)
    netlist_path, record_path, out = Path(sys.argv[1]).resolve(), Path(sys.argv[2]), Path(sys.argv[3]).resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    checks = Checks()
    plan = []
    pulses = {}
    try:
        for path in (netlist_path, record_path):
            if not path.exists():
                raise RuntimeError(f"{path} is missing")
        netlist = Netlist(netlist_path)
        record = read_record(record_path)
        print(f"INFO {len(netlist.cells)} cells, {len(netlist.flops())} SDFH", flush=True)
        plan = check_structure(checks, netlist, record)
        library, gates = write_models(netlist, out)
        print(f"INFO {library} cell models from Liberty, {gates} clock gate models", flush=True)
        write_top(netlist, plan, out)
        binary = build(netlist_path, out)
        print(f"INFO built in {time.time() - start:.0f} s", flush=True)
        pulses = simulate(checks, binary, plan, out)
    except subprocess.TimeoutExpired as error:
        checks.report("run", False, f"timed out: {' '.join(map(str, error.cmd))[:120]}")
    except Exception as error:
        checks.report("run", False, str(error))

    seconds = time.time() - start
    verdict = "SCAN SHIFT PASS" if checks.failed == 0 and plan else "SCAN SHIFT FAIL"
    summary = [f"netlist {netlist_path}", f"stitch record {record_path}", ""]
    summary.append(f"{'chain':>5} {'clock':>8} {'flops':>6} {'polarity':>13}")
    for chain in plan:
        summary.append(f"{chain['index']:>5} {chain['clock']:>8} {chain['length']:>6} "
                       f"{'inverting' if chain['polarity'] else 'non-inverting':>13}")
    summary += ["", f"total {sum(chain['length'] for chain in plan)} flops",
                ", ".join(f"{count} pulses on {clock}" for clock, count in pulses.items()),
                f"time {seconds:.0f} s", ""] + checks.lines + ["", verdict]
    (out / "report.txt").write_text("\n".join(summary) + "\n")
    print(verdict, f"({checks.failed} checks failed, {seconds:.0f} s)")
    sys.exit(0 if verdict.endswith("PASS") else 1)


main()
