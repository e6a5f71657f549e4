#!/usr/bin/env python3
"""Writes a small test layout for scripts/pad_edge_drc.py.

Four sg13g2_IOPadAnalog cells from the kit's I/O library (read at run time),
one on each side of a 600 um square, and on the south pad's core-side pin a
supply stack as flow/afe_supply.tcl draws it: Metal2 and Metal3 from the pad
edge up 10 um, with an array of Via2 cuts (0.19 um, 0.29 um apart, 0.05 um
enclosure) whose lowest row starts --gap um above the pad edge. The pad has
its own row of Via2 cuts 0.05 um inside that edge.

Usage: make_case.py --gap UM --out GDS
"""

import argparse
import os

import klayout.db as db

IO_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds")
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gap", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(IO_GDS)
    pad = layout.cell("sg13g2_IOPadAnalog")
    if pad is None:
        raise SystemExit(f"no sg13g2_IOPadAnalog in {IO_GDS}")
    top = layout.create_cell("pad_case")
    um = lambda value: round(value / layout.dbu)
    side = 600.0
    # South, north (turned 180), west (turned 270) and east (turned 90), pad tops towards the centre
    placements = [
        db.Trans(db.Trans.R0, um(260), 0),
        db.Trans(db.Trans.R180, um(340), um(side)),
        db.Trans(db.Trans.R270, 0, um(340)),
        db.Trans(db.Trans.R90, um(side), um(260)),
    ]
    for trans in placements:
        top.insert(db.CellInstArray(pad.cell_index(), trans))

    # The supply stack on the south pad's core-side pin (x 26.105 to 50.875 in the pad)
    x0, x1 = 260 + 26.105, 260 + 50.875
    y_edge = 180.0
    metal2 = layout.layer(*METAL2)
    metal3 = layout.layer(*METAL3)
    via2 = layout.layer(*VIA2)
    stack = db.Box(um(x0), um(y_edge), um(x1), um(y_edge + 10.0))
    top.shapes(metal2).insert(stack)
    top.shapes(metal3).insert(stack)
    size, space, enclosure = 0.19, 0.29, 0.05
    y = y_edge + args.gap + enclosure
    while y + size + enclosure <= y_edge + 10.0:
        x = x0 + enclosure
        while x + size + enclosure <= x1:
            top.shapes(via2).insert(db.Box(um(x), um(y), um(x + size), um(y + size)))
            x += size + space
        y += size + space

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
