# Render a level's GDS to a PNG for the README and runs/ (klayout -zz -r scripts/layout_picture.py -rd gds=... -rd png=...).
import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", "800"))
if not gds or not png:
    raise SystemExit("layout_picture: gds and png must be given with -rd")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# CELL AND LAYER SELECTION
# Device layers are hidden so the picture shows placement and routing, which is what the block
# owner reads. Each metal keeps its default colour from the layer properties.
hidden = {1, 2, 7, 10, 11, 12, 13, 88, 89, 98, 99, 100, 101, 235}
# The top's M8 and M9 straps and their vias cover most of the die and would hide everything below them.
hidden |= {75, 80, 85, 90, 95}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if props.source_layer in hidden:
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

bbox = view.active_cellview().cell.dbbox()
height = max(1, int(width * bbox.height() / bbox.width()))
view.save_image(png, width, height)
print(f"layout_picture: wrote {png} ({width} x {height})")
