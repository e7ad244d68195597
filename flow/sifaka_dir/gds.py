# klayout -zz -r flow/sifaka_dir/gds.py -rd def_file=DEF -rd out=GDS -rd lefs="LEF..." -rd gds_files="GDS..." -rd blocks="GDS..." -rd top=NAME
import re
import sys

import klayout.db as kdb

platform = "/opt/orfs/flow/platforms/asap7"

# The platform's layer map with the LEF files given by absolute path. The stock .lyt names them
# relative to the DEF's folder, and a DEF read from elsewhere then loses its vias with only a warning.
technology = kdb.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# cells and hardened blocks as instances
# Every cell the DEF placed, the slices' abstracts included, is emptied and then filled from the
# kit's GDS and the blocks' own GDS, so that the layout holds each cell once and references it.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# A block's GDS carries its own copies of the kit's cells and of the vias that its DEF shares with
# the top's. Cells that are already filled keep their layout. The cells still empty, the blocks
# themselves, are marked as ghost cells, which the reader fills even where it skips the others.
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top_cell.cell_index():
        cell.ghost_cell = True
block_options = kdb.LoadLayoutOptions()
block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    layout.read(path, block_options)

result = kdb.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

# A fakeram has no layout in the kit, so it stays an empty black box, as sign-off takes it.
black_boxes = re.compile(r"fakeram.*")
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if black_boxes.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: {sum(1 for _ in result.each_cell())} cells, {vias} via cells")
if vias == 0:
    print("gds: ERROR no via cells, so the DEF's vias were lost")
    errors += 1
if errors:
    sys.exit(1)
result.write(out)
