import sys

import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
box = layout.top_cell().dbbox() if len(tops) == 1 else None

with open(log, "a") as out:
    if tops != [design]:
        out.write(f"FAIL  {gds}: top cells {tops}, expected only {design}\n")
        sys.exit(1)
    out.write(f"PASS  {gds}: 1 top cell {design}, {box.width():.3f} x {box.height():.3f} um, "
              f"{layout.cells()} cells, {len(empty)} without shapes ({' '.join(empty)})\n")
