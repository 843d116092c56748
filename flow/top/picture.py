import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM"]
def_file, partition_lef, out_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# LAYOUT FROM THE PLACED DEF
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    partition_lef,
]
options.lefdef_config.produce_routing = True
options.lefdef_config.produce_special_routing = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

# IMAGE
height = int(width * view.box().height() / view.box().width())
view.save_image(out_file, width, height)
