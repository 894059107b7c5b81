# Picture of the final GDS for the run records: M2 to M7 drawn opaque from the bottom up, so that
# the upper layers (the trunk on M6 and M7, the bus) show over the cell wiring. Power layers M8 and M9 are left out. Usage:
# klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd out=FILE.png
import pya

WIDTH = 1600
LAYERS = [(20, "#c8c8c8"), (30, "#a0c4e8"), (40, "#8fd18f"), (50, "#f0c060"), (60, "#e06060"), (70, "#6040c0")]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
height = int(WIDTH * box.height() / box.width())

view = pya.LayoutView()
index = view.load_layout(gds, 0)
view.clear_layers()
for number, colour in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = 0xff000000 | int(colour[1:], 16)
    props.frame_color = 0xff000000 | int(colour[1:], 16)
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(box)
view.save_image(out, WIDTH, height)
print(f"gds_image: {out}, {WIDTH} x {height}, {box.width():.1f} x {box.height():.1f} um")
