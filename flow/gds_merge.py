# KLayout merge of a routed DEF with the layouts of its cells and blocks
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# The DEF gives the cells as LEF outlines; their drawn layouts come from the kit's GDS and the
# blocks' own. Vias that the DEF made stay.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Only cells that are meant to be black boxes may stay empty
allowed = re.compile(empty) if empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"black box {cell.name}, which has no layout")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1

# Without time stamps the same layout always gives the same file, so a sign-off run of the
# partition still matches its GDS after an unchanged rebuild.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells")
sys.exit(1 if errors else 0)
