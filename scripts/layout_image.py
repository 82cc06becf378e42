# OpenROAD's save_image writes nothing in an offscreen session here (GUI-0078), so KLayout draws the pictures.
import collections
import csv
import glob
import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]
width = int(os.environ.get("IMAGE_WIDTH", "700"))
congestion_map = os.environ.get("IMAGE_CONGESTION", "")

# cell sizes
sizes = {}
lefs = sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + "/lef/fakeram_256x64.lef", platform + "/lef/fakeram_256x128.lef"]
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))

# components and the nets between them
units_per_micron = 1000
die = None
cells = {}
nets = []
section = None
net_pins = None
for line in open(os.environ["IMAGE_DEF"]):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units_per_micron = int(words[3])
    elif words[0] == "DIEAREA":
        die = [int(words[i]) / units_per_micron for i in (2, 3, 6, 7)]
    elif words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if placed:
            x, y = (int(value) / units_per_micron for value in placed.groups())
            cells[words[1].replace("\\", "")] = (words[2], x, y)
    elif section == "NETS":
        if words[0] == "-":
            net_pins = []
            nets.append((words[1], net_pins))
        if net_pins is not None:
            connections = line.split("+")[0]
            net_pins.extend(re.findall(r"\( (\S+) (\S+) \)", connections))
            if "+" in line or ";" in line:
                net_pins = None

# unit of every cell: registers, macros and gates keep their hierarchical names, and the
# unnamed logic takes the unit that most of its neighbours have, spreading out from them
unit_styles = [
    ("pipeline 0", 0x2f6fd0),
    ("pipeline 1", 0x2a9d3f),
    ("slot stages", 0x9b4fc9),
    ("crossbar", 0xe0262b),
    ("merger", 0xf08c00),
    ("config", 0x14b5c4),
    ("other", 0x8c8c8c),
]

# cells that a list names, such as those an ECO added, drawn in a colour of their own
highlight_list = os.environ.get("IMAGE_HIGHLIGHT", "")
highlight_name = os.environ.get("IMAGE_HIGHLIGHT_NAME", "listed cells")
highlighted = set()
if highlight_list:
    highlighted = {line.split()[0] for line in open(highlight_list) if line.strip()}
    unit_styles.append((highlight_name, 0x000000))


def named_unit(name):
    top = name.split(".")[0]
    pipe = re.match(r"g_pipe\[(\d+)\]$", top)
    if pipe:
        return "pipeline " + pipe.group(1)
    return {"g_slot": "slot stages", "u_steer": "crossbar", "u_merge": "merger", "u_config": "config"}.get(
        re.sub(r"\[\d+\]$", "", top), "other"
    )


unit = {}
for name in cells:
    if "." in name:
        unit[name] = named_unit(name)

# scan, clock and wide nets join unrelated logic, so they carry no unit
neighbours = collections.defaultdict(list)
for net, pins in nets:
    members = [cell.replace("\\", "") for cell, pin in pins if cell != "PIN" and pin not in ("SI", "SE", "CLK")]
    if len(members) > 24 or net.startswith(("clknet", "scan_en")):
        continue
    for cell in members:
        neighbours[cell].extend(other for other in members if other != cell)

changed = True
while changed:
    found = {}
    for name in cells:
        if name in unit:
            continue
        votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    unit.update(found)
    changed = bool(found)

# drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kasai_exa")
unit_layers = {name: layout.layer(index + 1, 0) for index, (name, colour) in enumerate(unit_styles)}
macro_layer = layout.layer(20, 0)
label_layer = layout.layer(21, 0)
die_layer = layout.layer(22, 0)
legend_layer = layout.layer(23, 0)
cell_layer = layout.layer(24, 0)

top.shapes(die_layer).insert(pya.DBox(*die))
groups = collections.defaultdict(pya.DBox)
for name, (master, x, y) in cells.items():
    if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    cell_width, cell_height = sizes[master]
    box = pya.DBox(x, y, x + cell_width, y + cell_height)
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
        parts = re.match(r"g_pipe\[(\d+)\]\.u_pipe\.g_(key|context|command)\[(\d+)\]", name)
        if parts:
            pipe, table, way = parts.groups()
            short = {"key": "key", "context": "ctx", "command": "cmd"}[table]
            text = pya.DText(short + way, pya.DTrans(box.center()))
            text.halign = pya.HAlign.HAlignCenter
            text.valign = pya.VAlign.VAlignCenter
            top.shapes(label_layer).insert(text)
            groups[pipe] += box
    elif congestion_map:
        top.shapes(cell_layer).insert(box)
    else:
        top.shapes(unit_layers[highlight_name if name in highlighted else unit.get(name, "other")]).insert(box)

for pipe, box in groups.items():
    text = pya.DText("pipeline %s" % pipe, pya.DTrans(box.center().x, die[3] + 4))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)

# gcells whose horizontal or vertical layers are 90% used or more, and the overflowing ones by layer;
# the macros block M1 to M4, which the router counts as used, so those layers are left out over them
gcell_styles = [
    ("90% used", 0xffc04d),
    ("over on M2", 0xe0262b),
    ("over on M4", 0x9b4fc9),
    ("over on M6", 0x111111),
    ("over elsewhere", 0x2f6fd0),
]
gcell_layers = {name: layout.layer(30 + index, 0) for index, (name, colour) in enumerate(gcell_styles)}
if congestion_map:
    macros = [pya.DBox(x, y, x + sizes[master][0], y + sizes[master][1])
              for master, x, y in cells.values() if master.startswith("fakeram")]
    gcells = {}
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    over = {}
    for row in csv.DictReader(open(congestion_map)):
        corner = (float(row["x0"]), float(row["y0"]))
        gcells[corner] = pya.DBox(*(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
        layer = row["layer"]
        capacity, usage = float(row["capacity"]), float(row["usage"])
        if usage > capacity:
            over.setdefault(corner, layer)
        if layer in ("M2", "M3", "M4") and any(macro.contains(gcells[corner].center()) for macro in macros):
            continue
        direction = 0 if layer in ("M2", "M4", "M6", "M8") else 2
        totals[corner][direction] += capacity
        totals[corner][direction + 1] += usage

    # use is averaged over 5 x 5 gcells, so that the rows and columns that the straps narrow stand out less
    columns = sorted({x for x, y in gcells})
    rows = sorted({y for x, y in gcells})
    for i, x in enumerate(columns):
        for j, y in enumerate(rows):
            window = [0.0, 0.0, 0.0, 0.0]
            for near_x in columns[max(i - 2, 0):i + 3]:
                for near_y in rows[max(j - 2, 0):j + 3]:
                    window = [total + value for total, value in zip(window, totals[(near_x, near_y)])]
            horizontal, horizontal_used, vertical, vertical_used = window
            if horizontal_used >= 0.9 * horizontal > 0 or vertical_used >= 0.9 * vertical > 0:
                top.shapes(gcell_layers["90% used"]).insert(gcells[(x, y)])
    for (x, y), layer in over.items():
        box = gcells[(x, y)].enlarged(0.9, 0.9)
        style = "over on " + layer if "over on " + layer in gcell_layers else "over elsewhere"
        top.shapes(gcell_layers[style]).insert(box)
    legend = [("cells", cell_layer)] + [(name, gcell_layers[name]) for name, colour in gcell_styles]
else:
    legend = [(name, unit_layers[name]) for name, colour in unit_styles]

# legend along the bottom, below the die, spaced by the length of each name
character = (die[2] - die[0] + 4) / width * 7.8
x = die[0]
for name, layer in legend:
    top.shapes(layer).insert(pya.DBox(x, die[1] - 9, x + 5, die[1] - 4))
    text = pya.DText(" " + name, pya.DTrans(x + 5, die[1] - 6.5))
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(legend_layer).insert(text)
    x += 10 + character * (len(name) + 1)
text = pya.DText("macros: exchange key (key), exchange context (ctx) and command (cmd) ways 0 and 1",
                 pya.DTrans(die[0], die[1] - 16))
text.valign = pya.VAlign.VAlignCenter
top.shapes(legend_layer).insert(text)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def style(layer, colour, pattern=0, frame=None):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(layer).layer
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


# later layers are drawn over earlier ones
style(die_layer, 0x000000, 1)
style(macro_layer, 0xf4f4f4, 0, 0x000000)
for name, colour in unit_styles:
    style(unit_layers[name], colour)
style(cell_layer, 0xd4d4d4)
for name, colour in gcell_styles:
    style(gcell_layers[name], colour)
style(label_layer, 0x000000, 1)
style(legend_layer, 0x000000, 1)

view.max_hier()
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 20, die[2] + 2, die[3] + 8))
height = int(width * (die[3] - die[1] + 28) / (die[2] - die[0] + 4))
view.save_image(os.environ["IMAGE_PNG"], width, height)
