import sys

import pya

layout = pya.Layout()
layout.read(gds)
failures = []

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    failures.append(f"top cells {tops}, expected only {top}")
    top_cell = None
else:
    top_cell = layout.top_cell()

# SLICES
# A block cell without shapes of its own means that its GDS was not merged, since the DEF gives only its outline.
slices = []
if top_cell is not None:
    for instance in top_cell.each_inst():
        if instance.cell.name == block:
            slices.append(instance)
    if len(slices) != int(expected_slices):
        failures.append(f"{len(slices)} instances of {block} in {top}, expected {expected_slices}")
block_cell = layout.cell(block)
if block_cell is None:
    failures.append(f"no cell {block}")
elif block_cell.is_empty() or block_cell.child_instances() == 0:
    failures.append(f"cell {block} has no layout: its GDS is not merged")

# MACROS
# The kit's fakeram cells carry no shapes, so only their instances are counted.
if block_cell is not None:
    macros = {}
    for instance in block_cell.each_inst():
        name = instance.cell.name
        if name.startswith("fakeram"):
            macros[name] = macros.get(name, 0) + instance.size()
    count = sum(macros.values())
    if count != int(expected_macros):
        failures.append(f"{count} fakeram instances in {block}, expected {expected_macros}")
    empty = sorted(name for name in macros if layout.cell(name).bbox().empty())
    print(f"{block}: {count} fakeram instances ({', '.join(f'{n} x {c}' for n, c in sorted(macros.items()))}), "
          f"without shapes: {' '.join(empty) or 'none'}")

for instance in slices:
    box = instance.dbbox()
    print(f"{top}: {block} at ({box.left:.3f}, {box.bottom:.3f}) {instance.trans}, "
          f"{sum(1 for _ in instance.cell.each_inst())} instances under it")

if failures:
    for failure in failures:
        print(f"FAIL  {gds}: {failure}")
    sys.exit(1)
box = top_cell.dbbox()
print(f"PASS  {gds}: 1 top cell {top} ({box.width():.3f} x {box.height():.3f} um), {len(slices)} x {block}, "
      f"{expected_macros} fakeram instances under each")
