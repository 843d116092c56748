import sys

import klayout.lay as lay

gds, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# ROUTING LAYERS
# M2 to M7 as drawn in the stream; the M8 and M9 straps would cover everything below them.
colors = {20: 0x3050C0, 30: 0x20A040, 40: 0xC03030, 50: 0xD09000, 60: 0x00A0A0, 70: 0xA040E0}

view = lay.LayoutView()
view.load_layout(gds, False)
layout = view.cellview(0).layout()
view.clear_layers()
drawn = [number for number in colors if layout.find_layer(number, 0) is not None]
if not drawn:
    sys.exit(f"{gds} has none of the routing layers")
for number in drawn:
    color = colors[number]
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

# VIEW
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(picture, width, int(width * box.height() / box.width()))
print(f"{picture}: drawn from {gds}")
