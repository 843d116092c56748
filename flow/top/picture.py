import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM"]
def_file, partition_lef, out_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# CELL SIZES
sizes = {}
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
for lef in lef_files + [partition_lef]:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# GROUPS
# The first pattern that matches an instance name sets its group.
groups = [
    ("tap stations", ["u_fabric_bus.g_row*"], 0x2e7d32),
    ("north station", ["u_fabric_bus.g_station_north*"], 0x1565c0),
    ("south logic", ["u_apb_slave.*", "u_time_base.*", "u_reset_control.*", "u_reg_cdc.*", "held_*", "request*",
                     "acknowledge*", "core_reset_state*"], 0xef6c00),
    ("register bus", ["u_reg_bus.*", "bus_*", "spine_*", "reg_*", "row_*", "time_*"], 0x8e24aa),
    ("clock tree", ["clkbuf*", "clkload*", "CTS_*"], 0xd81b60),
    ("scan lockups", ["scan_lockup_*"], 0x00838f),
    ("other spine cells", ["*"], 0x9e9e9e),
]
skipped = ("TAP", "FILLER", "DECAP", "TIE")

# COMPONENTS FROM THE DEF
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kearsarge_ccb")
layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
outline_layer = layout.layer(100, 0)
label_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)

# Outlines are drawn as solid frames, so that no fill pattern covers the cells.
def frame(box, thickness):
    outer = db.Region(box.to_itype(layout.dbu))
    inner = db.Region(box.enlarged(-thickness, -thickness).to_itype(layout.dbu))
    return outer - inner

units = 1000.0
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        values = [float(value) / units for value in re.findall(r"-?\d+", line)]
        die = db.DBox(values[0], values[1], values[2], values[3])
        top.shapes(die_layer).insert(frame(die, 0.6))
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        name = name.replace("\\", "")
        if master not in sizes or master.startswith(skipped):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.DBox(float(x) / units, float(y) / units, float(x) / units + cell_width, float(y) / units + cell_height)
        if master == "ccb_partition":
            top.shapes(outline_layer).insert(frame(box, 0.8))
            label = name.replace("u_partition_", "")
            top.shapes(label_layer).insert(db.DText(label, db.DTrans(box.center())))
            continue
        for index, (group, patterns, color) in enumerate(groups):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                top.shapes(layers[index]).insert(box)
                break

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-text-size", "12")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)

def add_layer(layer_index, frame_color, fill, pattern):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.frame_color = frame_color
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

add_layer(die_layer, 0x000000, 0x000000, 0)
for index, (group, patterns, color) in enumerate(groups):
    add_layer(layers[index], color, color, 0)
add_layer(outline_layer, 0x000000, 0x000000, 0)
add_layer(label_layer, 0x000000, 0x000000, 0)
view.max_hier()
view.zoom_fit()

height = int(width * view.box().height() / view.box().width())
view.save_image(out_file, width, height)
