import re

import pya

PLACED = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")


class DefHeader:
    def __init__(self):
        self.units = 1000
        self.die = None

    def read(self, words):
        if words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            self.die = [int(words[index]) / self.units for index in (2, 3, 6, 7)]
        else:
            return False
        return True


# words of each DEF line, with the units and die area taken on the way
def def_lines(path, header):
    for line in open(path):
        words = line.split()
        if words and not header.read(words):
            yield line, words


def new_layout():
    layout = pya.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell("top")


def add_label(top, layer, label, x, y):
    text = pya.DText(label, pya.DTrans(x, y))
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layer).insert(text)


# swatches and labels in a row under the die; returns where the row ends
def add_legend(top, label_layer, entries, die, spacing):
    legend_x = die[0]
    for layer, label in entries:
        top.shapes(layer).insert(pya.DBox(legend_x, die[1] - 9, legend_x + 4, die[1] - 5))
        add_label(top, label_layer, label, legend_x + 6, die[1] - 7)
        legend_x += spacing + 4.0 * len(label)
    return legend_x


# layers are (source, colour, dither) in drawing order; the height follows the die with the legend
def save_image(layout, layers, die, path, width_px):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for source, color, dither in layers:
        node = pya.LayerPropertiesNode()
        node.source = source
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(pya.DBox(die[0] - 3, die[1] - 12, die[2] + 3, die[3] + 3))
    height_px = int(width_px * (die[3] - die[1] + 15) / (die[2] - die[0] + 6))
    view.save_image(path, width_px, height_px)
