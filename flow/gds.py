import os
import re
import sys

import klayout.db as db

# inputs, one a line: "lef PATH", "gds PATH", "def PATH", "tech PATH", "empty REGEX", "out PATH"
inputs = {}
with open(sys.argv[1]) as listing:
    for line in listing:
        kind, value = line.split(None, 1)
        inputs.setdefault(kind, []).append(value.strip())

technology = db.Technology()
technology.load(inputs["tech"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = inputs["lef"]
lefdef.read_lef_with_def = False

# Cells are placed as empty placeholders and take their layout from the kit's GDS below.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(inputs["def"][0], options)
top = layout.top_cells()[0]

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in inputs["gds"]:
    layout.read(path, merge)

# cells of the libraries that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() not in used:
        cell.prune_cell()

# Only the macros that the kit ships without layout may stay empty.
allowed = re.compile(inputs["empty"][0])
empty = sorted({layout.cell(index).name for index in used
                if layout.cell(index).is_empty() and layout.cell(index).child_instances() == 0})
refused = [name for name in empty if not allowed.fullmatch(name)]
if refused:
    sys.exit("gds: cells without layout: " + " ".join(refused))

layout.write(inputs["out"][0])
print("gds: %d cells, empty by the kit: %s" % (len(used), " ".join(empty)))
