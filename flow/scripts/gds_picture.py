# =============================================================================
# gds_picture.py : Picture of a streamed layout, drawn by KLayout
# =============================================================================
# Usage: gds_picture.py GDS PNG WIDTH [X1 Y1 X2 Y2]
# Draws every layer of the GDS, its hierarchy flattened, at WIDTH pixels,
# the whole layout or the window given in um.
import sys

import os

import klayout.db as db
import klayout.lay as lay

# the kit's layer colours, read where the kit keeps them
LAYER_PROPERTIES = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def main():
    if len(sys.argv) not in (4, 8):
        sys.exit("usage: gds_picture.py GDS PNG WIDTH [X1 Y1 X2 Y2]")
    gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    view = lay.LayoutView()
    view.load_layout(gds, True)
    if not os.path.isfile(LAYER_PROPERTIES):
        sys.exit(f"missing file {LAYER_PROPERTIES}")
    view.load_layer_props(LAYER_PROPERTIES)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    if len(sys.argv) == 8:
        x1, y1, x2, y2 = (float(v) for v in sys.argv[4:8])
        box = db.DBox(x1, y1, x2, y2)
    else:
        box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"PICTURE {png} {width} x {height}")


main()
