import sys

import klayout.db as kdb

# one M8 rectangle (stream layer 80/0) over the top cell of a copy
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 0, 1000, 1000))
layout.write(sys.argv[2])
