# tdr_top GDS: the final DEF streamed with the cells' and the tiles' own layouts
#
# Run as: klayout -zz -rd in_def=DEF -rd tech=LYT -rd lefs="..." -rd cells="GDS ..." -rd blocks="GDS ..."
#         -rd top=NAME -rd out=GDS -r merge_gds.py

import pya

tech_layout = pya.Technology()
tech_layout.load(tech)
options = tech_layout.load_layout_options
# The platform's .lyt names its LEF relative to a flow folder, and a DEF read elsewhere then loses
# its vias with a warning only, so the LEFs are given here by full path.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# Cells and tiles come from their own layouts, so their abstracts from LEF are emptied first
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# A tile's GDS carries its own copies of the standard cells. Overwriting keeps one copy of each,
# which is the same library layout, and fills the emptied tile cell.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in blocks.split():
    layout.read(path, block_options)

# Only the top cell's tree is written, which leaves out the library cells that nothing uses
save_options = pya.SaveLayoutOptions()
save_options.select_cell(top_index)
errors = 0
for index in layout.cell(top).called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
if errors:
    raise SystemExit("merge_gds: %d cells without layout" % errors)

layout.write(out, save_options)
print("merge_gds: wrote %s with %d cells under %s" % (out, len(layout.cell(top).called_cells()), top))
