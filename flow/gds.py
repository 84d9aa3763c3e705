# klayout -zz -r flow/gds.py -rd design=FINAL.def -rd gds=FINAL.gds -rd setup=TECH_DIR/setup.tcl
import os
import re
import sys

import pya

setup = open(setup).read()


def tech(key):
    match = re.search(r"^set tech\(%s\) (.*)$" % re.escape(key), setup, re.M)
    if not match:
        sys.exit("gds: the technology set-up has no %s" % key)
    return match.group(1).strip("{}").split()


tech_lef = tech("tech_lef")[0]
cell_lef = tech("cell_lef")[0]
macro_lefs = tech("macro_lefs")

# layouts of the cells and macros lie beside their lef folders in the kit
cell_gds = os.path.join(os.path.dirname(os.path.dirname(cell_lef)), "gds", "sg13g2_stdcell.gds")
macro_gds = [os.path.join(os.path.dirname(os.path.dirname(lef)), "gds", os.path.basename(lef)[:-4] + ".gds") for lef in macro_lefs]
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
for path in [tech_lef, cell_lef, cell_gds, layer_map] + macro_lefs + macro_gds:
    if not os.path.exists(path):
        sys.exit("gds: %s is missing" % path)

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = [tech_lef, cell_lef] + macro_lefs
lefdef.macro_layout_files = [cell_gds] + macro_gds
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# every placed cell must come with its drawn layout, not a lef abstract; the
# SRAM layouts hold some empty cells of their own, which are left as they are
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print("gds: no layout for %s" % ", ".join(sorted(empty)[:10]))
    sys.exit(1)

layout.write(gds)
print("gds: %s with %d cells, top %s" % (gds, layout.cells(), top.name))
