import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# legend order, colour and the instances of each group
groups = [
    ("line CAM", 0x4e79a7, ["u_line_cam"]),
    ("store pipe", 0x76b7b2, ["u_store_pipe"]),
    ("region tracker", 0xb07aa1, ["u_region_tracker"]),
    ("load pipe 0", 0xf28e2b, ["u_load_pipe0"]),
    ("load pipe 1", 0xe15759, ["u_load_pipe1"]),
    ("drain", 0xedc948, ["u_drain"]),
    ("fill pipe", 0x59a14f, ["u_fill_pipe"]),
    ("array registers", 0x9c755f, ["u_array0", "u_array1"]),
    ("configuration ring", 0xff9da7, ["u_cfg_node", "u_cfg_crossing"]),
    ("other top level", 0xc7c7c7, []),
    ("clock tree", 0x17becf, []),
    ("hold and repair buffers", 0x505050, []),
]
group_of = {instance: name for name, _, instances in groups for instance in instances}
clock_tree = re.compile(r"(clkbuf|clkload|delaybuf)_?\d")
repair = re.compile(r"(hold|place|wire|load_slew|rebuffer|split|max_length|input|output)\d+$")

# cell sizes
sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"):
    with open(os.path.join(platform, name)) as lef:
        master = None
        for line in lef:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                master = words[1] if words[0] == "MACRO" else None
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

# placed components and the pins of every net
components = {}
nets = []
section = None
placement = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
connection = re.compile(r"\( (\S+) (\S+) \)")
with open(definition) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "END"):
            section = words[0]
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(word) / scale for word in words[2:9] if word.lstrip("-").isdigit()]
        elif section == "COMPONENTS" and words[0] == "-":
            name, master, x, y, orient = placement.search(line).groups()
            components[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient)
        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                reading = True
            elif words[0].startswith("+"):
                reading = False
            if reading:
                nets[-1] += [(cell.replace("\\", ""), pin) for cell, pin in connection.findall(line.split("+")[0])]

# units named in the netlist
unit = {}
kind = {}
for name, (master, *_) in components.items():
    if master.startswith(("FILLER", "TAPCELL")):
        kind[name] = None
    elif master.startswith("fakeregfile"):
        kind[name] = "macro"
    elif clock_tree.match(name):
        kind[name] = "clock tree"
    elif repair.match(name):
        kind[name] = "hold and repair buffers"
    if "." in name or name.startswith("u_"):
        unit[name] = group_of.get(name.split(".")[0], "other top level")

# flattening took the hierarchy out of most combinational cell names and the register names
# that match a top-level signal, so each of these joins the unit most of its neighbours are in
neighbours = collections.defaultdict(list)
for pins in nets:
    cells = [cell for cell, pin in pins if cell != "PIN" and pin not in ("CLK", "SE", "SI")]
    # resets, scan enable and other wide nets reach every unit, so they give no vote
    if len(cells) > 32:
        continue
    for cell in cells:
        neighbours[cell] += [other for other in cells if other != cell and kind.get(other) != "clock tree"]
open_cells = [name for name in components if name not in unit and kind.get(name, "logic") not in (None, "clock tree", "macro")]
while open_cells:
    found = {}
    for name in open_cells:
        votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)
    open_cells = [name for name in open_cells if name not in found]

# shapes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("unit_map")
layers = {name: layout.layer(index, 0) for index, (name, _, _) in enumerate(groups)}
outline_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
font = db.TextGenerator.default_generator()


def label(text, x, y, height):
    region = font.text(text, layout.dbu, height / 0.7)
    top.shapes(text_layer).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))


width = die[2] - die[0]
top.shapes(outline_layer).insert(db.DBox(*die))
counts = collections.Counter()
for name, (master, x, y, orient) in components.items():
    if kind.get(name, "logic") is None:
        continue
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = db.DBox(x, y, x + size_x, y + size_y)
    if kind.get(name) == "macro":
        top.shapes(macro_layer).insert(box)
        array, word = name.split(".")[:2]
        text = array[-1] + "." + ("m" if word == "u_mask" else word[-1])
        label(text, box.center().x - 2.8, box.center().y - 1.1, 2.2)
        continue
    group = kind.get(name) or unit.get(name, "other top level")
    counts[group] += 1
    top.shapes(layers[group]).insert(box)

# legend under the die, three columns
columns = 3
for index, (name, _, _) in enumerate(groups):
    x = die[0] + (index % columns) * width / columns
    y = die[1] - 7.0 - (index // columns) * 5.5
    top.shapes(layers[name]).insert(db.DBox(x, y, x + 3.6, y + 3.6))
    label(name, x + 5.5, y + 0.5, 2.6)
for name, _, _ in groups:
    print(f"{name:24s} {counts[name]:6d}")

# rendering
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [(layers[name], colour, 0) for name, colour, _ in groups]
styles += [(macro_layer, 0xe4e4e4, 0), (outline_layer, 0x202020, 1), (text_layer, 0x000000, 0)]
for layer, colour, pattern in styles:
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = 0x404040 if layer == macro_layer else colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
frame = top.dbbox().enlarged(2.0, 2.0)
view.save_image_with_options(picture, 1200, 650, 0, 2, 0, frame, False)
