#!/usr/bin/env python3
# Layout picture
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    print("usage: layout_picture.py DESIGN.def OUT.png")
    sys.exit(2)
def_file, png_file = sys.argv[1], sys.argv[2]

# collect the platform LEFs, technology first
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_64x28.lef",
             "fakeregfile_64x64.lef"):
    lefs.append(os.path.join(platform, name))
for lef in lefs:
    if not os.path.isfile(lef):
        print(f"layout_picture: missing {lef}")
        sys.exit(1)

# read the design with its LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True

# leave out the supply straps and rails, which would hide the cells
config.produce_special_routing = False
print(f"layout_picture: reading {def_file}")
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# draw and save
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 470)
print(f"layout_picture: wrote {png_file}")
