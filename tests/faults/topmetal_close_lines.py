# =============================================================================
# topmetal_close_lines.py : Two wide TopMetal2 lines too close
# =============================================================================
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

WIDTH  = 8.0
LENGTH = 100.0
GAP    = 2.5
WIDE   = 5.5

if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--spaced"]):
    sys.exit("usage: topmetal_close_lines.py GDS TOPCELL [--spaced]")
output, top_name = sys.argv[1:3]
gap = WIDE if sys.argv[3:] == ["--spaced"] else GAP

# Layers as the kit's layer properties name them
properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LAYER_PROPERTIES)
numbers = {}
for entry in ElementTree.parse(properties).iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source") or ""
    if name and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        numbers[name] = (int(layer), int(datatype))
missing = [name for name in ("TopMetal1.drawing", "TopMetal2.drawing") if name not in numbers]
if missing:
    sys.exit(f"topmetal_close_lines: no {', '.join(missing)} in {properties}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)


def draw(name, left, bottom, right, top_edge):
    layer = layout.layer(*numbers[name])
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


# =============================================================================
# Lines
# =============================================================================
# 2.5 um clears TM2.b (2.0 um) but not TM2.bR (5.0 um beside a line wider than
# 5.0 um over more than 50 um), and 5.5 um clears both
draw("TopMetal2.drawing", 0.0, 0.0, LENGTH, WIDTH)
draw("TopMetal2.drawing", 0.0, WIDTH + gap, LENGTH, 2 * WIDTH + gap)

# TopMetal1 strap below, so that both tables see shapes
draw("TopMetal1.drawing", LENGTH / 2 - 1.0, -5.0, LENGTH / 2 + 1.0, 2 * WIDTH + gap + 5.0)

layout.write(output)
print(f"topmetal_close_lines: {top_name} with lines {gap} um apart written to {output}")
