# Stream a routed DEF to GDS
#
# Run with the klayout module:
#   $PYTHON_EXE flow/common/stream.py --def X.def --top NAME --out X.gds --lef A.lef ... --gds B.gds ...

import argparse
import os
import re
import sys

import klayout.db as db


def say(text):
    print(f"stream: {text}", flush=True)


parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts merged in")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"))
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and hardened blocks")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
args = parser.parse_args()

# Read the DEF with the kit's layer map
# The LEF paths are given whole, so the result does not depend on the folder the DEF lies in.
for path in [args.def_file, args.tech, *args.lef, *args.gds]:
    if not os.path.isfile(path):
        say(f"missing input {path}")
        sys.exit(2)
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
say(f"reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    say(f"no cell {args.top} in the DEF")
    sys.exit(2)

# Replace the cells' abstracts by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    say(f"merging {path}")
    layout.read(path)

# Keep the design's tree only
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(layout.cell(args.top))

# Check for cells without a layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != result_top.cell_index():
        if allowed and allowed.fullmatch(cell.name):
            say(f"cell {cell.name} has no layout and is kept as a black box")
        else:
            say(f"cell {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        say(f"orphan cell {cell.name}")
        errors += 1
if errors:
    say(f"{errors} faults, no GDS written")
    sys.exit(1)

# Write GDS whatever the file's name ends in, so that make can write to a temporary name first
save = db.SaveLayoutOptions()
save.format = "GDS2"
result.write(args.out, save)
say(f"wrote {args.out} with {sum(1 for _ in result.each_cell())} cells")
