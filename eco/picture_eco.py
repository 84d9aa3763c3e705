# klayout -zz -r flow/picture_eco.py -rd design=FINAL.def -rd gds=FINAL.gds -rd png=OUT.png
# The routed layout with the nets of the used spare cells drawn over it.
import re
import sys

import pya

text = open(design).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)

# nets on a used spare cell, tie nets aside
touched = {}
for entry in nets_section.split("\n    - ")[1:]:
    name = entry.split(None, 1)[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED", 1)[0])
    if re.match(r"spare_.*_y$", name):
        continue
    if any(instance.startswith("spare_") for instance, pin in pins):
        touched[name] = entry
if not touched:
    sys.exit("picture_eco: no net reaches a spare cell")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
scale = layout.dbu * units
marker = layout.layer(pya.LayerInfo(1000, 0, "eco"))
width = int(6.0 / layout.dbu)

# each routed segment as a wide path, so that it shows at the picture's scale
segments = 0
for name, entry in touched.items():
    for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            points.append(pya.Point(int(px / scale), int(py / scale)))
        if len(points) > 1:
            top.shapes(marker).insert(pya.Path(points, width))
            segments += 1
print("picture_eco: %d nets, %d segments" % (len(touched), segments))

view = pya.LayoutView()
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(layout)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# cell outlines, the TopMetal1 grid and the marked nets
shown = {(189, 4), (126, 0), (1000, 0)}
colours = {(189, 4): 0x707070, (126, 0): 0x30508a, (1000, 0): 0xffd000}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key not in shown:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, cellview + 1)
    properties.fill_color = colours[key]
    properties.frame_color = colours[key]
    properties.dither_pattern = 0 if key == (1000, 0) else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 800)
