# GDS of a routed level: the DEF's wires and vias with the cells' own layouts put in by name.
# klayout -zz -rd def_file=F -rd lefs=A,B -rd gds=C,D -rd blocks=E -rd layers=TECH.lyt -rd empty=NAME,NAME -rd out=F
#     -r def_to_gds.py
import sys

import pya

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds.split(",")
# Cells come from their GDS only, never from the LEF's abstract, so that a cell without layout shows up below.
# Mode 2 takes the GDS; mode 1 would draw every cell as its LEF abstract, pins and outline only.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Hardened blocks have no FOREIGN in their abstract, so the reader leaves them as their LEF. Each block's GDS
# is read over them, a cell of the same name taking the place of the one there.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in filter(None, blocks.split(",")):
    layout.read(path, block_options)
top = layout.cell(top.name)

# The kit's memories are abstracts without layout, and are the only cells that may stay empty.
allowed = set(empty.split(",")) if empty else set()
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in allowed:
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

layout.write(out)
print("wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
