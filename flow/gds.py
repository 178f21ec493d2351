# GDS stream of the final layout

import os
import re

import pya

# Stop with a message and a failing exit code, which klayout -r does not take
# from sys.exit
def fail(message):
    print(f"error: {message}", flush=True)
    os._exit(1)


# Settings from klayout -rd
design = design_name  # noqa: F821
lefs = lef_files.split()  # noqa: F821
cell_gds = gds_files.split()  # noqa: F821
black_boxes = re.compile(allow_empty)  # noqa: F821

# Read the DEF with the platform's layer map and every LEF by its full path,
# because the technology file counts its own LEF paths from the DEF's folder
# and would drop the vias with only a warning.
for path in lefs + cell_gds:
    if not os.path.isfile(path):
        fail(f"missing {path}")
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"reading {in_def} with {len(lefs)} LEF files", flush=True)  # noqa: F821
layout.read(in_def, options)  # noqa: F821
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {in_def}")  # noqa: F821

# Replace the LEF views of the cells by the platform's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    print(f"merging {path}", flush=True)
    layout.read(path)

# Keep the design's tree only, with its cells as instances
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(layout.cell(design))

# Check that every cell has a layout, the SRAMs aside, and that the signal
# vias of the technology LEF came through
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if black_boxes.match(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
for via in ("VIA12", "VIA23", "VIA34"):
    cell = result.cell(f"VIA_{via}")
    if cell is None or cell.is_empty():
        print(f"error: the technology LEF's {via} is missing from the stream")
        errors += 1
print(f"cells {result.cells()}, instances in {design}: {result_top.child_instances()}")

if errors:
    fail(f"{errors} errors, no GDS written")
result.write(out_file)  # noqa: F821
print(f"wrote {out_file}")  # noqa: F821
