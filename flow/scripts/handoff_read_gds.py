# ============================================================
# handoff_read_gds.py
# GDS of one level read back in KLayout
# ============================================================

import os
import sys
import pya

design = os.environ["SIC_DESIGN"]
width, height = (float(value) for value in os.environ["SIC_SIZE"].split())

print("handoff_read: views")
layout = pya.Layout()
layout.read(os.environ["SIC_GDS"])

# The level must be the only top cell and lie within its outline.
names = [cell.name for cell in layout.top_cells()]
if names != [design]:
    sys.exit("handoff_read: top cells %s, not %s alone" % (names, design))

box = layout.top_cell().dbbox()
if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
    sys.exit("handoff_read: %s reaches %s, outside its %g x %g um outline" % (design, box, width, height))

print("handoff_read: %s is the top cell, %d layers, within %g x %g um" % (design, layout.layers(), width, height))
