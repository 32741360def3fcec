import argparse
import shutil
import sys

import klayout.db as kdb


def contents(path, name):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"FAIL {path} has no cell {name}")
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    placements = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.trans))
        placements[key] = placements.get(key, 0) + 1
    return cell.bbox(), shapes, placements


parser = argparse.ArgumentParser(description="copies a top's GDS once the block merged into it equals the block's own GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The cell's own shapes, counted by layer, and its placements. Cells below
# it can't be compared by name, since the merge joins the kit cells that
# both SRAM layouts hold under one name.
merged = contents(arguments.top, arguments.cell)
block = contents(arguments.block, arguments.cell)
if merged[0] != block[0]:
    sys.exit(f"FAIL {arguments.cell} in {arguments.top} spans {merged[0]}, its own GDS {block[0]}")
differences = sorted(key for key in set(merged[1]) | set(block[1]) if merged[1].get(key) != block[1].get(key))
differences += sorted(name for name in set(merged[2]) | set(block[2]) if merged[2].get(name) != block[2].get(name))
if differences:
    sys.exit(f"FAIL {arguments.cell} in {arguments.top} differs from {arguments.block} in {len(differences)} "
             f"layers or placements, {differences[0]} the first: the top was merged with another layout of it")

shutil.copyfile(arguments.top, arguments.out)
print(f"{arguments.cell} in {arguments.top} equals {arguments.block}: {sum(block[1].values())} shapes "
      f"on {len(block[1])} layers, {sum(block[2].values())} placements")
