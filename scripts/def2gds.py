# ----------------------------------------------------------------
# def2gds.py : stream the final DEF with the cells' GDS
# ----------------------------------------------------------------
# klayout -zz -rd def_file=D -rd gds_file=G -rd lyt=T
#         -rd lef_files="L.." -rd cell_gds="C.." -r def2gds.py

import sys

import pya

names = globals()
def_file = names["def_file"]
gds_file = names["gds_file"]
lef_files = names["lef_files"].split()
cell_gds = names["cell_gds"].split()

# ================================================================
# Read the DEF
# ================================================================

# The LEF paths in the technology file count from the DEF's folder, so
# they are replaced by the absolute ones given here.
technology = pya.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"def2gds: {top.name} with {layout.cells()} cells from {def_file}")

# ================================================================
# Replace abstracts with the kit's layouts
# ================================================================

# Each cell that a GDS library draws is emptied first, so that its LEF
# abstract is not merged into the real layout.
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

used = {layout.cell(index).name for index in top.called_cells()}
for name in used & drawn:
    layout.cell(name).clear()
for path in cell_gds:
    layout.read(path)

# Library cells that the design does not use became top cells: drop them.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

abstract = sorted(name for name in used - drawn if not name.startswith("VIA") and "_VIA" not in name)
print(f"def2gds: {len(used & drawn)} cells from GDS, kept as abstracts: {' '.join(abstract)}")

missing = [name for name in abstract if not name.startswith("fakeram")]
if missing:
    print(f"def2gds: no layout for {' '.join(missing)}")
    sys.exit(1)

layout.write(gds_file)
print(f"def2gds: wrote {gds_file}")
