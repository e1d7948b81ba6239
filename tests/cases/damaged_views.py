import re
import shutil
import sys
from pathlib import Path

# A copy of the hand-off views with three faults: host_req_hdr_valid moved
# from the west edge on M4 to the north edge on M5 in the LEF, the SS model's
# setup of fab_rsp_hdr_valid made 60 ps shorter, and the SS early model's
# clock-to-output of fab_req_hdr_valid made 60 ps longer. The other views are
# links.
source = Path(sys.argv[1])
target = Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)

lef = "chough_ctx.lef"
liberty = "chough_ctx_SS.lib"
early = "chough_ctx_SS_early.lib"
for path in source.iterdir():
    if path.is_file() and path.name not in (lef, liberty, early):
        (target / path.name).symlink_to(path.resolve())

text = (source / lef).read_text()
height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
pin = re.compile(r"(  PIN host_req_hdr_valid\n.*?PORT\n).*?(    END\n)", re.S)
north = f"      LAYER M5 ;\n        RECT  20.004 {height - 0.24:.3f} 20.028 {height:.3f} ;\n"
text, count = pin.subn(lambda match: match.group(1) + north + match.group(2), text)
if count != 1:
    sys.exit("damaged_views: host_req_hdr_valid not found in the LEF")
(target / lef).write_text(text)

text = (source / liberty).read_text()
start = text.index('pin("fab_rsp_hdr_valid")')
end = text.index("pin(", start + 1)
block = text[start:end]
setup = block.index("timing_type : setup_rising;")


def shorter(match):
    return f'values("{float(match.group(1)) - 60.0:.5f}")'


block = block[:setup] + re.sub(r'values\("([-\d.]+)"\)', shorter, block[setup:])
(target / liberty).write_text(text[:start] + block + text[end:])

text = (source / early).read_text()
start = text.index('pin("fab_req_hdr_valid")')
end = text.index("pin(", start + 1)
block = text[start:end]


def longer(match):
    values = ",".join(f"{float(value) + 60.0:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


block, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', longer, block)
if count != 2:
    sys.exit("damaged_views: no clock-to-output tables for fab_req_hdr_valid in the early model")
(target / early).write_text(text[:start] + block + text[end:])
print(f"damaged_views: wrote {target}")
