"""Broken input: the port's GDS read over a merged GDS, as the flow's own GDS step merges it."""
import sys

import klayout.db as db

merged_path, block_path, out_path = sys.argv[1:]
layout = db.Layout()
layout.read(merged_path)
layout.read(block_path)
layout.write(out_path)
