# Picture of the top from the boxes that layout_image.tcl writes
import os
import pya

colours = {
    "die": 0x202020, "bank": 0x6a7f99, "pin": 0xffd040, "other": 0xb0b0b0,
    "g_lane": 0x29b6f6, "u_lane_phase": 0x4dd0e1,
    "u_histogram": 0x81c784, "u_segment_scan": 0x66bb6a, "u_segment_table": 0x43a047,
    "u_rank": 0xef5350, "u_crossbar": 0xff9800, "u_half_control": 0xf06292,
    "u_read_control": 0xab47bc, "u_reg_bridge": 0xfff176, "u_registers": 0xdce775,
    "u_reset_pipeline": 0xffffff, "clock": 0xff00ff,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("disp_top")
layers = {}
with open(os.environ["TOP_BOXES"]) as boxes:
    for line in boxes:
        kind, x1, y1, x2, y2 = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
order = ["die", "bank"] + [k for k in layers if k not in ("die", "bank", "clock", "pin")] + ["clock", "pin"]
for kind in order:
    if kind not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0@1"
    properties.name = kind
    colour = colours.get(kind, 0xb0b0b0)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = top.dbbox()
width = int(os.environ.get("TOP_PICTURE_WIDTH", "1800"))
height = int(width * die.height() / die.width())
view.save_image(os.environ["TOP_PICTURE"], width, height)
