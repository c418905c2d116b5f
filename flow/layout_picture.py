# Small PNG of a placed or routed karnali, rendered by KLayout from a DEF
# Usage: layout_picture.py DEF PNG [CONGESTION_REPORT]
# With a global router's congestion report, each congested gcell is drawn in red, grown by
# 0.5 um on each side so that it shows at this size.
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path, png_path = sys.argv[1], sys.argv[2]
congestion_path = sys.argv[3] if len(sys.argv) > 3 else None

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_256x32.lef", "fakeram7_64x28.lef")]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(def_path, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
if congestion_path:
    cellview = view.cellview(0)
    layout = cellview.layout()
    marker = layout.layer(db.LayerInfo(999, 0, "congestion"))
    shapes = cellview.cell.shapes(marker)
    count = 0
    with open(congestion_path) as report:
        for line in report:
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                shapes.insert(db.DBox(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5))
                count += 1
    if not count:
        sys.exit(f"no congested gcell read from {congestion_path}")
    properties = lay.LayerPropertiesNode()
    properties.source = "999/0@1"
    properties.fill_color = 0xff2020
    properties.frame_color = 0xff2020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, 700)
