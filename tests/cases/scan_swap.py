import re
import sys
from pathlib import Path

CHAIN = 3
POSITIONS = (100, 400)


def chain_flops(path, index):
    flops = []
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif current == index and len(words) == 1:
            flops.append(words[0].replace("\\", ""))
    return flops


def scan_input(text, name):
    token = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    start = re.search(re.escape(token) + r"\s*\(", text)
    if start is None:
        sys.exit(f"scan_swap: {name} is not in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SI\((.*?)\)").search(text, start.end(), end)
    if pin is None:
        sys.exit(f"scan_swap: {name} has no SI connection")
    return pin.span(1), pin.group(1)


# SI inputs of two flops in one chain swapped in a copy of the netlist
netlist, record, copy = sys.argv[1:4]
flops = chain_flops(record, CHAIN)
if len(flops) <= max(POSITIONS):
    sys.exit(f"scan_swap: chain {CHAIN} has only {len(flops)} flops")
text = Path(netlist).read_text()
first, second = (scan_input(text, flops[position]) for position in POSITIONS)
(start, end), net = max(first, second)
(other_start, other_end), other_net = min(first, second)
text = text[:other_start] + net + text[other_end:start] + other_net + text[end:]
Path(copy).write_text(text)
print(f"swapped the SI inputs of {flops[POSITIONS[0]]} and {flops[POSITIONS[1]]} in chain {CHAIN}")
