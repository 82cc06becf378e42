# layout picture from a DEF: klayout -zz -r scripts/layout_image.py, with PLATFORM_DIR, IMAGE_DEF and IMAGE_PNG set
# OpenROAD's save_image writes nothing in an offscreen session here (GUI-0078), so KLayout draws it.
import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [platform + "/lef/fakeram_256x64.lef", platform + "/lef/fakeram_256x128.lef"]
)

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()

# cells, macro outlines and pins; once routed, the M7 wires and ties instead of the pins, since
# the lower routing and the supply straps would cover the rest
shown = ("M1", "M7", "OUTLINE") if os.environ.get("IMAGE_ROUTED") == "1" else ("M1", "M4")
for layer in view.each_layer():
    layer.visible = layer.source_name.startswith(shown) and "VIA" not in layer.source_name

view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "1400"))
view.save_image(os.environ["IMAGE_PNG"], width, width * 72 // 140)
