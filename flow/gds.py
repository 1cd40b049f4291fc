import os
import re
import sys
import tempfile

import klayout.db as db

# def_file, gds_file, top, lefs, cells, blocks and allow_empty are set by KLayout's -rd options.
platform = os.environ["PLATFORM_DIR"]

# LAYOUT OF THE ROUTED DEF
# The platform's technology file gives the layer map. LEF paths count from the DEF's folder,
# and a DEF read from elsewhere loses its vias, or a hardened block its size, with only a
# warning, so every LEF is named here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    print(f"gds: no LEF at {', '.join(missing)}")
    sys.exit(1)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELLS
# The cells that the DEF reader made from the LEF views are emptied and then take their
# layouts from the kit's GDS files. Vias stay as the reader drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
kit_cells = set()
for path in cells.split():
    kit = db.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(path)

# HARDENED BLOCKS
# A block's own vias carry the same names as the top's but other shapes, and a plain read
# would merge the two. Every cell of the block but its top, the kit's cells and the black
# boxes takes the block's name as a prefix first.
for path in blocks.split():
    part = db.Layout()
    part.read(path)
    for part_top in part.top_cells():
        for cell in part.each_cell():
            kept = cell.cell_index() == part_top.cell_index() or cell.name in kit_cells
            if not kept and not re.fullmatch(allow_empty, cell.name):
                cell.name = f"{part_top.name}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, "block.gds")
        part.write(renamed)
        layout.read(renamed)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# A cell left without a layout is an error, unless it is a black box such as the register file.
allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)

# No time stamps, so that the same layout gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(gds_file, save)
print(f"gds: wrote {gds_file}, {merged.cells()} cells")
