# ============================================================================
# layout_picture.py : PNG of a placed or routed DEF
# ============================================================================
# Usage: $PYTHON_EXE scripts/layout_picture.py DESIGN.def OUT.png

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in ("asap7_tech_1x_201209.lef",
                 "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeregfile_128x64.lef")
]
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1000, 520)
