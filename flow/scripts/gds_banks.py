# Banks inside the top's GDS against the bank's own final GDS
# Run as: klayout -b -rd top_gds=TOP.gds -rd bank_gds=BANK.gds -r gds_banks.py

import sys

import pya

top_name = "disp_top"
bank_name = "disp_bank"
bank_count = 8


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


# Shapes of one cell by layer, and the names of the cells it places
def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = sorted(layout.cell(index).name for index in cell.each_child_cell())
    return shapes, children


misses = []
top_layout = load(top_gds)  # noqa: F821
bank_layout = load(bank_gds)  # noqa: F821

top = top_layout.cell(top_name) if top_layout.has_cell(top_name) else None
if top is None:
    misses.append(f"{top_gds} has no cell {top_name}")  # noqa: F821
elif not top_layout.has_cell(bank_name):
    misses.append(f"{top_gds} has no cell {bank_name}")  # noqa: F821
else:
    placed = top_layout.cell(bank_name)
    own = bank_layout.cell(bank_name) if bank_layout.has_cell(bank_name) else None
    instances = sum(1 for inst in top.each_inst() if inst.cell.name == bank_name)
    if instances != bank_count:
        misses.append(f"{top_name} places {instances} copies of {bank_name}, expected {bank_count}")
    if own is None:
        misses.append(f"{bank_gds} has no cell {bank_name}")  # noqa: F821
    else:
        placed_shapes, placed_children = contents(top_layout, placed)
        own_shapes, own_children = contents(bank_layout, own)
        if placed.dbbox() != own.dbbox():
            misses.append(f"{bank_name} outline {placed.dbbox()} in the top, {own.dbbox()} on its own")
        for layer in sorted(set(placed_shapes) | set(own_shapes)):
            if placed_shapes.get(layer, 0) != own_shapes.get(layer, 0):
                misses.append(
                    f"{bank_name} layer {layer[0]}/{layer[1]}: {placed_shapes.get(layer, 0)} shapes in the top, "
                    f"{own_shapes.get(layer, 0)} on its own"
                )
        if placed_children != own_children:
            misses.append(f"{bank_name} places other cells in the top than on its own")
        total = sum(own_shapes.values())
        print(f"gds_banks: {instances} copies of {bank_name}, {total} shapes on {len(own_shapes)} layers in each")

for miss in misses:
    print(f"MISS {miss}")
print(f"gds_banks: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
