# PNG of a routed GDS: signal layers M2 to M7 in their own colours, upper
# layers drawn over lower ones, the supply-only M8 and M9 left out.
#   klayout -zz -r scripts/gds_picture.py -rd gds=6_final.gds -rd png_file=OUT.png [-rd width=1400]
import pya

layers = [
    (20, 0xdddddd), (30, 0x9ecae1), (40, 0x1f77b4),
    (50, 0x2ca02c), (60, 0xff7f0e), (70, 0xd62728),
]
pixels = int(globals().get("width", "1400"))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for number, colour in layers:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = False
    props.width = 0
    props.lower_hier_level = 0
    view.insert_layer(view.end_layers(), props)

# die outline
for source in ("235/0@1",):
    outline = pya.LayerPropertiesNode()
    outline.source = source
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    outline.width = 2
    view.insert_layer(view.end_layers(), outline)

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(pixels * box.height() / box.width())
view.save_image(png_file, pixels, height)
print("wrote", png_file, pixels, "x", height)
