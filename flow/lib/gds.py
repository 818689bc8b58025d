# GDS merge of a routed level

import os
import re
import sys

import klayout.db as db

def_file, out_file, lyt_file = sys.argv[1:4]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_CELLS"].split()

# Read the DEF with every LEF named in full, since the technology file would
# look for them beside the DEF
technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(lyt_file), "sg13g2.map")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Replace every cell's abstract by its layout
# Cells that the stream files hold are cleared first, so their shapes are
# not merged twice.
names = set()
for path in gds_files:
    cells = db.Layout()
    cells.read(path)
    names.update(cell.name for cell in cells.each_cell())
cleared = 0
via_boxes = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in names:
        if cell.name.startswith("VIA"):
            via_boxes[cell.name] = cell.bbox()
        cell.clear()
        cleared += 1
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Check that a via cell of a block's stream has the shape of the top's own
for name, box in via_boxes.items():
    if layout.cell(name).bbox() != box:
        print(f"gds: via {name} differs between the level and a block")
        sys.exit(1)

# Check that no instantiated cell is left without a layout
# The SRAMs' own GDS holds a few empty corner and edge cells of the array.
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# Drop the library cells that no instance uses
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)

# Snap the pin shapes of the stream cells to the 5 nm drawing grid
# The kit's single-port SRAM draws the Metal1 pin of RM_IHPSG13_1P_BLDRV 1 nm
# off the grid, inside its drawn metal, and the extra rules flag it wherever
# the SRAM is not a black box. The pin purpose is not a mask layer, so the
# shape is rounded onto the grid and must stay on the drawn metal beneath it.
grid = round(0.005 / layout.dbu)


def snap(value):
    return grid * round(value / grid)


def on_grid(polygon):
    return all(edge.p1.x % grid == 0 and edge.p1.y % grid == 0 for edge in polygon.each_edge())


snapped = 0
off_grid = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in names:
        continue
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in list(cell.shapes(index).each()):
            if shape.is_text() or on_grid(shape.polygon):
                continue
            if info.datatype != 2 or not shape.is_box():
                off_grid.append(f"{cell.name} {info} {shape}")
                continue
            box = shape.box
            pin = db.Box(snap(box.left), snap(box.bottom), snap(box.right), snap(box.top))
            drawn_index = layout.find_layer(info.layer, 0)
            drawn = db.Region() if drawn_index is None else db.Region(cell.begin_shapes_rec(drawn_index))
            if pin.empty() or not (db.Region(pin) - drawn).is_empty():
                off_grid.append(f"{cell.name} {info} {shape} leaves its drawn metal when snapped")
                continue
            print(f"gds: snapped pin {info} of {cell.name} from {box} to {pin}")
            shape.box = pin
            snapped += 1
if off_grid:
    for text in off_grid[:20]:
        print(f"gds: off the grid: {text}")
    print(f"gds: {len(off_grid)} shapes of the stream cells are off the {grid * layout.dbu:g} um grid")
    sys.exit(1)

# Write without timestamps, so that the same layout streams to the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds: wrote {out_file} with {cleared} cells replaced, {len(unused)} unused cells dropped and {snapped} pin shapes snapped")
