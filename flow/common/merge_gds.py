# Layout merge into GDS

import os
import sys

import pya


def fail(message):
    print(f"merge: {message}")
    sys.exit(1)


# Read the routed DEF with the platform's layer map. The LEF paths are made absolute, because the
# reader takes a relative one from the DEF's folder; a hardened block's LEF that it misses there
# leaves the block without its size, and its mirrored copies then land one width or height away.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge: {def_file} read, top cell {top.name}")

# Replace each cell's abstract by its drawn layout
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
drawn = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, cell_options)
    print(f"merge: cells read from {path}")

# Drop the library cells that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell_index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
    layout.delete_cell(cell_index)

# Every placed cell must have a drawn layout (the DEF reader's own via cells are named VIA_*),
# unless it is named as a black box, whose LEF abstract then stands in the GDS
black_boxes = set(globals().get("black_boxes", "").split())
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed
                 if name not in drawn and name not in black_boxes and not name.startswith("VIA_"))
if missing:
    fail(f"{len(missing)} cells have no drawn layout: {' '.join(missing[:10])}")

if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells, expected one")

# Write without time stamps, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"merge: {len(used) - 1} cells under {top.name}, written {out}")
