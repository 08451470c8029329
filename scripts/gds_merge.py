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
layout.read(globals()["def"], options)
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

# Block pins
# The DEF reader puts a port's shape on the layer's pin datatype and its
# name on the label datatype. The shape is copied to the drawn metal, so
# that the pin is metal where the router ended its wire, and the name to
# the pin datatype, where the kit's cells carry theirs.
pin_datatype = 251
label_datatype = 2
copied = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.datatype == pin_datatype:
        metal = result.layer(info.layer, 0)
        for shape in result_top.shapes(index).each():
            if not shape.is_text():
                result_top.shapes(metal).insert(shape)
                copied += 1
    elif info.datatype == label_datatype:
        pin_layer = result.layer(info.layer, pin_datatype)
        for shape in result_top.shapes(index).each():
            if shape.is_text():
                result_top.shapes(pin_layer).insert(shape)

result.write(out)  # noqa: F821
print(f"gds_merge: wrote {out} with {result.cells()} cells and {copied} pin shapes copied to metal")  # noqa: F821
