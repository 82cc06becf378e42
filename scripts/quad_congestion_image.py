import csv
import os
import sys

import pya

# klayout -r leaves the script's own folder off the module path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from top_image import PLACED, DefHeader, add_label, add_legend, def_lines, new_layout, save_image

# block outline from its abstract, and the layers that its obstruction fills, which the router
# counts as used over every block
block_size = None
obstructed = {}
layer = None
inside = False
for line in open(os.environ["BLOCK_LEF"]):
    words = line.split()
    if len(words) >= 4 and words[0] == "SIZE" and block_size is None:
        block_size = (float(words[1]), float(words[3]))
    elif words[:1] == ["OBS"]:
        inside = True
    elif inside and words[:1] == ["LAYER"]:
        layer = words[1]
    elif inside and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = map(float, words[1:5])
        obstructed[layer] = obstructed.get(layer, 0.0) + (x1 - x0) * (y1 - y0)
    elif inside and words[:1] == ["END"]:
        inside = False
filled = {name for name, area in obstructed.items() if area >= 0.9 * block_size[0] * block_size[1]}

header = DefHeader()
blocks = []
inside = False
for line, words in def_lines(os.environ["IMAGE_DEF"], header):
    if words[0] == "COMPONENTS":
        inside = True
    elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
        break
    elif inside and words[0] == "-" and words[2] == "exa_pipe":
        position = PLACED.search(line)
        x, y = int(position.group(1)) / header.units, int(position.group(2)) / header.units
        blocks.append(pya.DBox(x, y, x + block_size[0], y + block_size[1]))

# each gcell is drawn by the fullest of its layers
fullest = {}
for row in csv.DictReader(open(os.environ["CONGESTION_MAP"])):
    capacity = float(row["capacity"])
    usage = float(row["usage"])
    if usage == 0:
        continue
    middle = pya.DPoint((float(row["x0"]) + float(row["x1"])) / 2, (float(row["y0"]) + float(row["y1"])) / 2)
    if row["layer"] in filled and any(box.contains(middle) for box in blocks):
        continue
    share = usage / capacity if capacity > 0 else 2.0
    key = (float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
    fullest[key] = max(fullest.get(key, 0.0), share)

BINS = [
    (0.5, 0xD6E8F5, "50 to 80%"),
    (0.8, 0xF7E08A, "80 to 95%"),
    (0.95, 0xF39C3C, "95 to 100%"),
    (1.000001, 0xD7191C, "over capacity"),
]

die = header.die
layout, top = new_layout()
bin_layers = [layout.layer(index + 1, 0) for index in range(len(BINS))]
block_layer = layout.layer(50, 0)
die_layer = layout.layer(51, 0)
label_layer = layout.layer(52, 0)
top.shapes(die_layer).insert(pya.DBox(*die))
for index, box in enumerate(sorted(blocks, key=lambda box: box.left)):
    top.shapes(block_layer).insert(box)
    top.shapes(label_layer).insert(pya.DText("pipeline %d" % index, pya.DTrans(box.center())))

counts = [0] * len(BINS)
for (x0, y0, x1, y1), share in fullest.items():
    level = None
    for index, (lowest, _, _) in enumerate(BINS):
        if share >= lowest:
            level = index
    if level is not None:
        top.shapes(bin_layers[level]).insert(pya.DBox(x0, y0, x1, y1))
        counts[level] += 1

# legend under the die
legend_x = add_legend(top, label_layer, [(bin_layers[index], label) for index, (_, _, label) in enumerate(BINS)],
                      die, 14)
add_label(top, label_layer, "fullest layer of each gcell, its reserve counted as used", legend_x + 6, die[1] - 7)

layers = [("%d/0" % (index + 1), color, 0) for index, (_, color, _) in enumerate(BINS)]
layers += [("50/0", 0x606060, 1), ("51/0", 0x000000, 1), ("52/0", 0x000000, 0)]
save_image(layout, layers, die, os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "1400")))
print("wrote %s: gcells by fullest layer %s" % (os.environ["IMAGE_PNG"],
      ", ".join("%s %d" % (label, count) for (_, _, label), count in zip(BINS, counts))))
