# Picture of the final GDS for the run records, drawn with the platform's layer colours.
# Usage: klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd lyp=FILE -rd out=FILE.png
import pya

WIDTH = 2000

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = int(WIDTH * box.height() / box.width())
view.save_image(out, WIDTH, height)
print(f"gds_image: {out}, {WIDTH} x {height}")
