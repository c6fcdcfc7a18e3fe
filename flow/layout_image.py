# Layout picture of the final GDS, run as: klayout -zz -rd build=DIR -rd design=TOP -r flow/layout_image.py
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = os.path.realpath(build)  # noqa: F821 (set by klayout -rd)
layout_path = os.path.join(build_dir, "8_final.gds")
picture = os.path.join(build_dir, "8_final.png")

view = pya.LayoutView()
view.load_layout(layout_path, False)
layout = view.active_cellview().layout()
top = layout.top_cell()

# Macro outlines
# The fakeram macros have no layout of their own, so their outlines are taken from the DEF and drawn
# on the outline layer of the picture only.
technology = pya.Technology()
technology.load(os.path.join(build_dir, "klayout.lyt"))
definition = pya.Layout()
definition.read(os.path.join(build_dir, "8_final.def"), technology.load_layout_options)
outline = layout.layer(235, 0)
for instance in definition.cell(design).each_inst():  # noqa: F821
    if instance.cell.name.startswith("fakeram7_"):
        top.shapes(outline).insert(instance.dbbox())

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# Signal layers M3 to M5 in solid colours, M3 drawn first and M5 last, and the macro outlines on
# top. At 900 pixels a hatched pattern turns into a uniform tint, so every layer is drawn solid.
# M1 and M2, which carry the rows' rails, are left out, and so are M6 and above, whose supply straps
# would cover the rest.
colours = [(30, 0x70b070), (40, 0xe0a050), (50, 0xc05050)]
for source, colour in colours + [(235, 0x203080)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if source == 235 else 0
    properties.transparent = source == 235
    properties.width = 2 if source == 235 else 0
    view.insert_layer(view.end_layers(), properties)
view.update_content()

bounding = top.bbox()
width = 900
height = int(width * bounding.height() / max(bounding.width(), 1))
view.save_image(picture, width, height)
if not os.path.exists(picture):
    sys.exit(f"no picture written to {picture}")
print(f"wrote {picture} ({width} x {height})")
