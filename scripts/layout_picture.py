# Render a level's GDS to a PNG for the README and runs/ (klayout -b -r scripts/layout_picture.py -rd gds=... -rd png=...).
import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", "800"))
if not gds or not png:
    raise RuntimeError("layout_picture: gds and png must be given with -rd")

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

# MACRO OUTLINES
# With placed_def= and lefs= given, the tiles and SRAMs are outlined from the placed DEF, since the SRAM cells of the
# GDS are empty, and keepout= (um) marks the south-east keep-out.
markers = []
def outline(box, color, dither):
    marker = pya.Marker(view)
    marker.set(box)
    marker.color = color
    marker.frame_color = color
    marker.line_width = 3
    marker.dither_pattern = dither
    markers.append(marker)

def_path = globals().get("placed_def")
if def_path:
    import re
    sizes = {}
    for lef in globals().get("lefs", "").split(","):
        if not lef:
            continue
        text = open(lef).read()
        for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(size_x), float(size_y))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    counts = {"tile": 0, "sram": 0}
    for master, x, y, orient in placed:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
        if master.startswith("fakeram"):
            outline(box, 0xff8c00, 2)
            counts["sram"] += 1
        else:
            outline(box, 0x1f3fbf, 1)
            counts["tile"] += 1
    if not counts["tile"] or not counts["sram"]:
        raise RuntimeError(f"layout_picture: the DEF placed {counts['tile']} tiles and {counts['sram']} SRAMs of the LEFs given")
    print(f"layout_picture: outlined {counts['tile']} tiles and {counts['sram']} SRAMs")
keepout = globals().get("keepout")
if keepout:
    die = view.active_cellview().cell.dbbox()
    size = float(keepout)
    outline(pya.DBox(die.right - size, die.bottom, die.right, die.bottom + size), 0xd01010, 5)

bbox = view.active_cellview().cell.dbbox()
height = max(1, int(width * bbox.height() / bbox.width()))
view.save_image(png, width, height)
print(f"layout_picture: wrote {png} ({width} x {height})")
