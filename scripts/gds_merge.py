# Streams a routed DEF to GDS with the cells' layouts merged in (KLayout).
# Run: klayout -zz -rd tech=LYT -rd lefs="..." -rd gds="..." -rd def=DEF
#      -rd top=NAME -rd out=GDS -rd empty=REGEX -r scripts/gds_merge.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file if "def_file" in globals() else globals()["def"], options)
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"gds_merge: no cell {top} in the DEF")  # noqa: F821

# Cells that the DEF names only by their LEF view are filled from the GDS
for path in gds.split():  # noqa: F821
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)  # noqa: F821
result_top.copy_tree(top_cell)

allowed = re.compile(empty) if empty else None  # noqa: F821
missing = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: cells without layout: {' '.join(sorted(missing)[:20])}")

result.write(out)  # noqa: F821
print(f"gds_merge: wrote {out} with {result.cells()} cells")  # noqa: F821
