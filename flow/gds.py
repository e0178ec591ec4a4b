#!/usr/bin/env python3
# ============================================================================
# gds.py
# Routed DEF merged with cell, macro and partition GDS
# ============================================================================

import fnmatch
import os
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Views that the route stage listed
# ----------------------------------------------------------------------------

level = os.environ["LEVEL"]
build_dir = os.path.join(os.environ.get("FLOW_BUILD", "build"), level)
views = {"lef": [], "gds": [], "map": [], "empty": []}
with open(os.path.join(build_dir, "6_final.views")) as handle:
    for line in handle:
        kind, value = line.split(None, 1)
        views[kind].append(value.strip())

for path in views["lef"] + views["gds"] + views["map"]:
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} is missing")

# ----------------------------------------------------------------------------
# Routed layout, with every master left as an empty cell
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(views["map"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = views["lef"]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.path.join(build_dir, "6_final.def"), options)
top = layout.top_cell()
if top.name != level:
    sys.exit(f"gds: top cell {top.name}, expected {level}")

# ----------------------------------------------------------------------------
# Cell, macro and partition layouts
# ----------------------------------------------------------------------------

# Each library fills the empty masters of its names. Cells that are drawn
# already are kept, so a partition brings only its own top cell and what
# is new to this level.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in views["gds"]:
    layout.read(path, merge)

# Library cells that the design does not use are dropped again.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------------
# Masters left without a layout
# ----------------------------------------------------------------------------

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in views["empty"]):
            missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} masters, first {sorted(missing)[:5]}")

layout.write(os.path.join(build_dir, "6_final.gds"))
print(f"gds: {build_dir}/6_final.gds, top cell {top.name}, {len(list(top.called_cells()))} masters")
