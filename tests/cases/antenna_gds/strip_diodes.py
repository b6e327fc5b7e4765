# Writes a copy of a GDS with every sg13g2_antennanp instance taken out, wires left as they are.
import sys

import klayout.db as db

source, out = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
diode = layout.cell("sg13g2_antennanp")
if diode is None:
    sys.exit(f"strip_diodes: {source} has no sg13g2_antennanp")
removed = 0
for cell in layout.each_cell():
    doomed = [inst for inst in cell.each_inst() if inst.cell_index == diode.cell_index()]
    for inst in doomed:
        cell.erase(inst)
    removed += len(doomed)
layout.write(out)
print(f"strip_diodes: {removed} diodes taken out of {source}")
