# PNG of a placement, each unit's cells in its own colour and the SRAMs in grey:
#   klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES.txt -rd png_file=OUT.png
# BOXES.txt comes from scripts/dump_boxes.tcl.
import pya

colours = {
    "macro": 0x808080, "u_filter_window": 0x1f77b4, "u_filter_control": 0x17becf,
    "u_region_control": 0x2ca02c, "u_dbk_out": 0xd62728, "u_classify": 0xff7f0e,
    "u_stat_accumulate": 0x8c564b, "u_rd_search": 0x9467bd, "u_param_out": 0xe377c2,
    "u_link_in": 0xbcbd22, "u_reg_bank": 0x7f7f7f, "u_config_shadow": 0x7f7f7f, "other": 0xc7c7c7,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for line in open(boxes):
    group, *numbers = line.split()
    x0, y0, x1, y1 = (float(n) for n in numbers)
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placement"
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    name = props.source_name if hasattr(props, "source_name") else ""
    group = layout.get_info(props.layer_index()).name if props.layer_index() >= 0 else ""
    colour = colours.get(group, 0x000000)
    props.fill_color = colour
    props.frame_color = colour if group != "die" else 0x000000
    props.dither_pattern = 0 if group not in ("die", "macro") else (1 if group == "die" else 0)
    view.set_layer_properties(iterator, props)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 640)
