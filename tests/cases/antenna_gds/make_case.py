# Writes a small GDS for the strict antenna check: one sg13g2_inv_1 whose input carries a 900 um2
# plate of Metal2, and with "diode" an sg13g2_antennanp joined to that input on Metal1. The cells
# are read from the installed kit at run time.
import os
import sys

import klayout.db as db

out, variant = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(kit)
top = layout.create_cell("antenna_case")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)


def box(*corners):
    return db.Box(*[int(round(value / layout.dbu)) for value in corners])


# INVERTER AND ITS INPUT WIRE
top.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.Trans(0, 0)))
top.shapes(metal1).insert(box(-10.0, 1.52, 0.625, 1.85))
top.shapes(metal1).insert(box(-12.0, 1.0, -10.0, 2.4))
top.shapes(via1).insert(box(-11.19, 1.6, -11.0, 1.79))
top.shapes(metal2).insert(box(-40.0, -15.0, -10.0, 15.0))

# DIODE
# Its pin A crosses the input wire at x = -3.6 um.
if variant == "diode":
    top.insert(db.CellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.Trans(int(round(-4.0 / layout.dbu)), 0)))
elif variant != "bare":
    sys.exit(f"make_case: unknown variant {variant}")

layout.write(out)
