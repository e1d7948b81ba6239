import re
import sys

import klayout.db as kdb

from layout import Checks, is_physical_only, load

SLVT_LIMIT_PCT = 28.0
TOP_LAYER = 7


def slvt_share(checks, path):
    db, block = load(path)
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical_only(inst):
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    if cells == 0:
        checks.report("SLVT share", False, "no standard cells in the database")
        return
    share = 100.0 * slvt / cells
    checks.report("SLVT share", share <= SLVT_LIMIT_PCT, f"{slvt} of {cells} instances, {share:.1f}%")


# metal and via layers above the top one, from the kit's stream layer map
def upper_layers(layer_map):
    text = open(layer_map).read()
    found = {}
    for name, layer, datatype in re.findall(r"'([MV]\d+)(?:\.\w+)? : (\d+)/(\d+)'", text):
        level = int(name[1:])
        if (name[0] == "M" and level > TOP_LAYER) or (name[0] == "V" and level >= TOP_LAYER):
            found.setdefault(name, set()).add(int(layer))
    if not found:
        raise RuntimeError(f"no layer above M{TOP_LAYER} in {layer_map}")
    return found


def upper_geometry(checks, gds, layer_map):
    upper = upper_layers(layer_map)
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, numbers in upper.items():
            if info.layer in numbers:
                count = sum(1 for _ in top.begin_shapes_rec(index))
                shapes[name] = shapes.get(name, 0) + count
    found = {name: count for name, count in shapes.items() if count}
    checks.report("above M7", not found,
                  f"shapes on {found}" if found else f"none on {', '.join(sorted(upper))}")


def main():
    if len(sys.argv) != 4:
        print("usage: final.py FINAL_ODB FINAL_GDS LAYER_MAP")
        sys.exit(2)
    checks = Checks("final layout")
    try:
        slvt_share(checks, sys.argv[1])
        upper_geometry(checks, sys.argv[2], sys.argv[3])
    except Exception as error:
        checks.report("run", False, repr(error))
    checks.finish()


main()
