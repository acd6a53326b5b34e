#!/usr/bin/env python3
# GDS of vpc_top

import argparse
import pathlib
import sys

import klayout.db as db

VT_SUFFIXES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, type=pathlib.Path)
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--top", default="vpc_top")
parser.add_argument("--vts", default="RVT LVT", help="Vt flavors of the cells, such as 'RVT LVT SLVT'")
args = parser.parse_args()

# Take the layer map and reader settings from the platform's technology file
technology = db.Technology()
technology.load(str(args.platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Read the cell layouts, which the DEF's cells are taken from by name
flavors = [VT_SUFFIXES[vt] for vt in args.vts.split()]
cell_files = sorted(path for flavor in flavors for path in (args.platform / "gds").glob(f"asap7sc7p5t_28_{flavor}_*.gds"))
libraries = []
for path in cell_files:
    library = db.Layout()
    library.read(str(path))
    libraries.append(library)
    print(f"gds: {library.cells()} cells from {path.name}")
config.macro_layouts = libraries

# Give the LEF views by full path, so that the vias do not depend on the DEF's folder
lef = args.platform / "lef"
config.lef_files = [str(lef / name) for name in (
    "asap7_tech_1x_201209.lef",
    *[f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors],
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]
config.read_lef_with_def = False

# Read the DEF
layout = db.Layout()
layout.read(str(args.def_file), options)
top = layout.cell(args.top)
if top is None or len(list(layout.top_cells())) != 1:
    sys.exit(f"gds: the DEF does not give one top cell {args.top}")

# Empty the SRAM cells, which have no layout in the kit
# Their LEF pins would otherwise stand in the GDS as if they were drawn, so
# the SRAMs stay black boxes, as the kit ships them.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()
        print(f"gds: {cell.name} left empty, no layout in the kit")

# Check that every standard cell came from the kit's layouts
names = {library.cell(index).name for library in libraries for index in range(library.cells())}
placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = sorted(name for name in placed if name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L")) and name not in names)
if missing:
    sys.exit(f"gds: cells with no layout: {', '.join(missing[:10])}")

# Copy the block's pin shapes from the pin datatype onto the drawn metal
# The DEF reader puts them on datatype 251 alone, which the DRC deck does not
# read as metal.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawn).insert(shapes)
print(f"gds: {copied} pin shapes copied to the drawn layers")

# Write the GDS
layout.write(str(args.out))
print(f"gds: wrote {args.out} with {top.child_instances()} instances in {args.top}")
