import csv
import glob
import os
import re

import pya

# cell sizes, output pins and clocked cells from the kit's LEFs and the block's abstract
platform = os.environ["PLATFORM_DIR"]
lefs = glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef") + [os.environ["BLOCK_LEF"]]
sizes = {}
outputs = {}
sequential = set()
for lef in lefs:
    macro = None
    pin = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif len(words) >= 2 and words[0] == "PIN" and macro:
            pin = words[1]
            if pin == "CLK":
                sequential.add(macro)
        elif len(words) >= 2 and words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs.setdefault(macro, set()).add(pin)

# placed components and their nets from the top's DEF
units = 1000
die = None
cells = {}
nets = []
section = None
placed = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) (\S+) \)")
for line in open(os.environ["IMAGE_DEF"]):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = int(words[3])
    elif words[0] == "DIEAREA":
        die = [int(words[index]) / units for index in (2, 3, 6, 7)]
    elif words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
    elif words[0] == "END" and len(words) > 1:
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        position = placed.search(line)
        if position:
            cells[words[1].replace("\\", "")] = (words[2], int(position.group(1)) / units, int(position.group(2)) / units)
    elif section == "NETS" and words[0] == "-":
        nets.append([])
        section = "NET"
    if section == "NET":
        head = line.split("+")[0]
        nets[-1] += [(instance.replace("\\", ""), pin) for instance, pin in connection.findall(head)]
        if "+" in line or ";" in line:
            section = "NETS"

# synthesis leaves the crossbar's request multiplexers unnamed, so they are found as the logic that
# drives the blocks' request inputs, back to the registers and ports that feed it
driver = {}
inputs = {}
for index, pins in enumerate(nets):
    for instance, pin in pins:
        if instance == "PIN" or instance not in cells:
            continue
        if pin in outputs.get(cells[instance][0], ()):
            driver[index] = instance
        else:
            inputs.setdefault(instance, []).append(index)
crossbar = set()
pending = [index for index, pins in enumerate(nets)
           if any(instance in cells and cells[instance][0] == "exa_pipe" and re.match(r"request(_valid)?(\[|$)", pin)
                  for instance, pin in pins)]
while pending:
    instance = driver.get(pending.pop())
    if instance is None or instance in crossbar:
        continue
    master = cells[instance][0]
    if master in sequential or master == "exa_pipe":
        continue
    crossbar.add(instance)
    pending += inputs.get(instance, [])
print("crossbar: %d cells drive the blocks' requests" % len(crossbar))

# units by instance name
STYLES = [
    ("g_slot", 0x9B4FC9, "slot stages"),
    ("u_steer", 0xE0262B, "crossbar"),
    ("u_merge", 0xF08C00, "merger"),
    ("u_config", 0x14B5C4, "configuration"),
    ("u_aging", 0x2A9D3F, "aging"),
    ("u_time", 0x2F6FD0, "time base"),
    ("clock", 0x000000, "clock buffers"),
    ("other", 0xB0B0B0, "other cells"),
]
KNOWN = [name for name, _, _ in STYLES]


def unit(instance):
    head = re.sub(r"\[\d+\]$", "", instance.split(".")[0])
    if head.startswith(("u_timebase", "u_time_sync")):
        return "u_time"
    if instance.startswith(("clkbuf", "clknet", "clkload")):
        return "clock"
    if instance in crossbar:
        return "u_steer"
    return head if head in KNOWN else "other"


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
unit_layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(KNOWN)}
block_layer = layout.layer(50, 0)
die_layer = layout.layer(51, 0)
label_layer = layout.layer(52, 0)
congestion_layer = layout.layer(53, 0)
top.shapes(die_layer).insert(pya.DBox(*die))

# cells and blocks
for instance, (master, x, y) in cells.items():
    if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    width, height = sizes[master]
    box = pya.DBox(x, y, x + width, y + height)
    if master == "exa_pipe":
        top.shapes(block_layer).insert(box)
        pipe = instance.split("[")[1].split("]")[0]
        top.shapes(label_layer).insert(pya.DText("pipeline " + pipe, pya.DTrans(box.center())))
    else:
        top.shapes(unit_layers[unit(instance)]).insert(box)

# legend under the die
legend_x = die[0]
for name, _, label in STYLES:
    top.shapes(unit_layers[name]).insert(pya.DBox(legend_x, die[1] - 9, legend_x + 4, die[1] - 5))
    text = pya.DText(label, pya.DTrans(legend_x + 6, die[1] - 7))
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)
    legend_x += 10 + 4.0 * len(label)

# gcells over capacity, where a congestion map is given
congestion = os.environ.get("IMAGE_CONGESTION")
if congestion:
    for row in csv.DictReader(open(congestion)):
        if float(row["usage"]) > float(row["capacity"]):
            top.shapes(congestion_layer).insert(pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(source, color, dither):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


for index, (name, color, _) in enumerate(STYLES):
    add_layer("%d/0" % (index + 1), color, 0)
add_layer("50/0", 0x606060, 5)
add_layer("51/0", 0x000000, 1)
add_layer("52/0", 0x000000, 0)
add_layer("53/0", 0xFF0000, 0)

view.max_hier()
view.zoom_box(pya.DBox(die[0] - 3, die[1] - 12, die[2] + 3, die[3] + 3))
width_px = int(os.environ.get("IMAGE_WIDTH", "1000"))
height_px = int(width_px * (die[3] - die[1] + 15) / (die[2] - die[0] + 6))
view.save_image(os.environ["IMAGE_PNG"], width_px, height_px)
print("wrote", os.environ["IMAGE_PNG"])
