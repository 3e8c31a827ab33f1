import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Reads the hand-off GDS of both levels back.")
parser.add_argument("cluster_gds")
parser.add_argument("tile_gds")
parser.add_argument("--tiles", type=int, default=8)
parser.add_argument("--banks", type=int, default=2)
arguments = parser.parse_args()

failures = 0


def item(ok, name, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL':4}  {name}: {text}")
    failures += 0 if ok else 1


missing = [path for path in (arguments.cluster_gds, arguments.tile_gds) if not os.path.exists(path)]
if missing:
    item(False, "inputs", f"missing {', '.join(missing)}")
    sys.exit(1)


def content(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, sum(1 for _ in cell.each_inst())


# TILE
tile_layout = db.Layout()
tile_layout.read(arguments.tile_gds)
tops = [cell.name for cell in tile_layout.top_cells()]
tile_content = content(tile_layout, tile_layout.top_cells()[0]) if tops == ["ldpc_tile"] else None
item(tile_content is not None and min(tile_content) > 0, "gds ldpc_tile",
     f"top cells {tops}, {tile_content[0] if tile_content else 0} shapes and "
     f"{tile_content[1] if tile_content else 0} instances in ldpc_tile")

# CLUSTER
# The tiles must be placed with the tile's own layout, and the banks stay
# empty cells, since the kit has no layout of fakeram7_64x256.
layout = db.Layout()
layout.read(arguments.cluster_gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["ldpc_cluster"]:
    item(False, "gds ldpc_cluster", f"top cells {tops}, ldpc_cluster alone wanted")
    sys.exit(1)
top = layout.top_cells()[0]
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
tile = layout.cell("ldpc_tile")
bank = layout.cell("fakeram7_64x256")
merged = content(layout, tile) if tile else (0, 0)
item(placed.get("ldpc_tile", 0) == arguments.tiles and merged == tile_content, "gds ldpc_cluster tiles",
     f"{placed.get('ldpc_tile', 0)} placed, {merged[0]} shapes and {merged[1]} instances in ldpc_tile "
     f"({tile_content[0] if tile_content else 0} and {tile_content[1] if tile_content else 0} in the tile's GDS)")
item(placed.get("fakeram7_64x256", 0) == arguments.banks and bank is not None and bank.is_empty(),
     "gds ldpc_cluster banks",
     f"{placed.get('fakeram7_64x256', 0)} placed, cell {'empty' if bank is not None and bank.is_empty() else 'not empty'} "
     "(no layout in the kit)")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name not in ("fakeram7_64x256", "ldpc_cluster")]
box = top.dbbox()
item(not empty, "gds ldpc_cluster cells",
     f"{layout.cells()} cells, {len(empty)} other empty cells {empty[:10]}, extent {box.width():.3f} x {box.height():.3f} um")

sys.exit(1 if failures else 0)
