# =============================================================================
# antenna_long_wire.py : One gate on a long Metal3 wire
# =============================================================================
import os
import re
import sys

import klayout.db as db

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--diode"]):
    sys.exit("usage: antenna_long_wire.py GDS TOPCELL [--diode]")
output, top_name = sys.argv[1:3]
with_diode = sys.argv[3:] == ["--diode"]

# Layers as the antenna deck reads them
deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DECK)
with open(deck) as handle:
    numbers = dict((name, (int(layer), int(datatype))) for name, layer, datatype
                   in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", handle.read(), re.M))
needed = ("activ_drw", "gatpoly_drw", "cont_drw", "metal1_drw", "via1_drw", "metal2_drw",
          "via2_drw", "metal3_drw", "recog_diode")
missing = [name for name in needed if name not in numbers]
if missing:
    sys.exit(f"antenna_long_wire: no {', '.join(missing)} in {deck}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)


def draw(name, left, bottom, right, top_edge):
    layer = layout.layer(*numbers[name])
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


# =============================================================================
# Gate
# =============================================================================
# 1.0 um wide and 0.13 um long, 0.13 um2 of gate
draw("activ_drw", 0.0, 0.0, 0.6, 1.0)
draw("gatpoly_drw", 0.235, -0.18, 0.365, 1.3)
draw("gatpoly_drw", 0.1, 1.3, 0.5, 1.7)

# Contact to Metal3
draw("cont_drw", 0.22, 1.42, 0.38, 1.58)
draw("metal1_drw", 0.1, 1.3, 0.5, 1.7)
draw("via1_drw", 0.205, 1.405, 0.395, 1.595)
draw("metal2_drw", 0.1, 1.3, 0.5, 1.7)
draw("via2_drw", 0.205, 1.405, 0.395, 1.595)

# 100 um2 of Metal3, about 770 times the gate
draw("metal3_drw", 0.1, 1.3, 250.1, 1.7)

# =============================================================================
# Diode
# =============================================================================
# n+ Activ of 0.78 um square with four contacts, as in sg13g2_antennanp,
# joined to the gate on Metal1
if with_diode:
    draw("activ_drw", -2.0, 1.11, -1.22, 1.89)
    draw("recog_diode", -2.02, 1.09, -1.2, 1.91)
    for x in (-1.86, -1.52):
        for y in (1.25, 1.59):
            draw("cont_drw", x, y, x + 0.16, y + 0.16)
    draw("metal1_drw", -1.95, 1.16, -1.27, 1.84)
    draw("metal1_drw", -1.27, 1.35, 0.3, 1.65)

layout.write(output)
print(f"antenna_long_wire: {top_name} written to {output}")
