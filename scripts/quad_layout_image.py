import csv
import glob
import os
import re
import sys

import pya

# klayout -r leaves the script's own folder off the module path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from top_image import PLACED, DefHeader, add_legend, def_lines, new_layout, save_image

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
header = DefHeader()
cells = {}
nets = []
section = None
connection = re.compile(r"\( (\S+) (\S+) \)")
for line, words in def_lines(os.environ["IMAGE_DEF"], header):
    if words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
    elif words[0] == "END" and len(words) > 1:
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        position = PLACED.search(line)
        if position:
            cells[words[1].replace("\\", "")] = (words[2], int(position.group(1)) / header.units,
                                                int(position.group(2)) / header.units)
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


die = header.die
layout, top = new_layout()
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
add_legend(top, label_layer, [(unit_layers[name], label) for name, _, label in STYLES], die, 10)

# gcells over capacity, where a congestion map is given
congestion = os.environ.get("IMAGE_CONGESTION")
if congestion:
    for row in csv.DictReader(open(congestion)):
        if float(row["usage"]) > float(row["capacity"]):
            top.shapes(congestion_layer).insert(pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])))

layers = [("%d/0" % (index + 1), color, 0) for index, (_, color, _) in enumerate(STYLES)]
layers += [("50/0", 0x606060, 5), ("51/0", 0x000000, 1), ("52/0", 0x000000, 0), ("53/0", 0xFF0000, 0)]
save_image(layout, layers, die, os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "1000")))
print("wrote", os.environ["IMAGE_PNG"])
