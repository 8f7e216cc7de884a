import argparse
import os
import re
import sys

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# LAYOUT FROM THE DEF
# The LEF files are given by absolute path: the technology file's own list
# counts from the DEF's folder, and a missing LEF loses the vias with only a
# warning.
technology = pya.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

macros = set()
for lef in arguments.lef:
    with open(lef) as file:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.M))

# CELL LAYOUTS
drawn = set()
for gds in arguments.gds:
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used if name in macros and name not in drawn)
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
if refused:
    print("cells without a layout: " + " ".join(refused))
    sys.exit(1)

# Cells that may have no layout stay as empty cells, not as their LEF abstract.
for name in missing:
    layout.cell(name).clear_shapes()
    print("empty cell " + name)

# A block's GDS holds via cells named as this level's DEF vias, with other
# enclosures: the partition's VIA45_1_2_58_58 has a 144 x 96 nm M4 pad where
# the top's has 104 x 24 nm, and overwriting gave every top via the larger pad,
# which shorted the supplies in the top's GDS. Such cells are renamed after
# their library's top cell before the merge, and only macro cells overwrite.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
own_cells = {cell.name for cell in layout.each_cell() if cell.name not in macros}
renamed = 0
for number, gds in enumerate(arguments.gds):
    library = pya.Layout()
    library.read(gds)
    prefix = library.top_cell().name if len(library.top_cells()) == 1 else f"library{number}"
    clashes = [cell for cell in library.each_cell() if cell.name in own_cells]
    if not clashes:
        layout.read(gds, gds_options)
        continue
    for cell in clashes:
        cell.name = f"{prefix}_{cell.name}"
        renamed += 1
    copy = f"{arguments.output}.{number}.gds"
    library.write(copy)
    layout.read(copy, gds_options)
    os.remove(copy)
print(f"cells of the GDS files renamed for clashes with this level's own: {renamed}")

# HARDENED BLOCKS
# The DEF reader placed the mirrored (FS) copies of a block one block height
# too low, over the spine. Each block instance is moved so that its box starts
# at the lower-left corner that the DEF gives it, and the script fails if any
# instance finds no DEF component of its cell, mirror and column.
with open(arguments.def_file) as file:
    text = file.read()
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M)
def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = layout.dbu * def_units
block_macros = set()
for lef in arguments.lef:
    with open(lef) as file:
        block_macros.update(re.findall(r"^\s*MACRO\s+(\S+)\s*\n(?:(?!\s*END\b).*\n)*?\s*CLASS\s+BLOCK\b", file.read(), re.M))
blocks = {name for name in used if name in block_macros and name in drawn and name not in missing}
moved = 0
for instance in list(top.each_inst()):
    name = instance.cell.name
    if name not in blocks:
        continue
    box = instance.bbox()
    mirrored = instance.trans.is_mirror()
    matches = [c for c in components if c[1] == name and (c[4] == "FS") == mirrored
               and round(int(c[2]) / scale) == box.left]
    if len(matches) != 1:
        print(f"no single DEF component for the {name} instance at {box.left * layout.dbu:.3f} um")
        sys.exit(1)
    shift = pya.Vector(0, round(int(matches[0][3]) / scale) - box.bottom)
    if shift.y != 0:
        instance.transform(pya.Trans(shift))
        moved += 1
print(f"block instances moved to their DEF places: {moved}")

# Cells that the GDS files brought but the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(arguments.output)
print(f"wrote {arguments.output}: {len(used)} cell kinds, {len(missing)} empty")
