import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# the ECO's cells in red over the kept cells, for the whole die and for the changed region
definition, changed_list, picture = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"):
    with open(os.path.join(platform, name)) as lef:
        master = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

with open(changed_list) as handle:
    changed = {line.strip() for line in handle if line.strip()}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
kept_layer = layout.layer(1, 0)
changed_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
outline_layer = layout.layer(4, 0)

placement = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
section = None
region = db.DBox()
with open(definition) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "END"):
            section = words[0]
        elif words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(word) / scale for word in words[2:9] if word.lstrip("-").isdigit()]
            top.shapes(outline_layer).insert(db.DBox(*die))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master, x, y, orient = placement.search(line).groups()
            if master.startswith(("FILLER", "TAPCELL")):
                continue
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            box = db.DBox(float(x) / scale, float(y) / scale, float(x) / scale + size_x, float(y) / scale + size_y)
            if master.startswith("fakeregfile"):
                top.shapes(macro_layer).insert(box)
            elif name.replace("\\", "") in changed:
                top.shapes(changed_layer).insert(box)
                region += box
            else:
                top.shapes(kept_layer).insert(box)
if region.empty():
    sys.exit(f"no changed cell of {changed_list} is in {definition}")

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, colour in ((kept_layer, 0xc8c8c8), (macro_layer, 0xe8e8e8), (changed_layer, 0xd62728),
                      (outline_layer, 0x202020)):
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = 0x808080 if layer == macro_layer else colour
    properties.dither_pattern = 1 if layer == outline_layer else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image_with_options(picture, 1200, 620, 0, 2, 0, top.dbbox().enlarged(2.0, 2.0), False)
zoom = os.path.splitext(picture)[0] + "_zoom.png"
view.save_image_with_options(zoom, 1000, 600, 0, 2, 0, region.enlarged(3.0, 3.0), False)
print(f"{picture}, {zoom}: changed cells within {region}")
