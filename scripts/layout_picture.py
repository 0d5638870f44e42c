# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd out=PNG
import glob
import os

import klayout.db as db
import klayout.lay as lay

kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
lefs = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
        f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lefs += sorted(glob.glob(f"{kit}/sg13g2_sram/lef/*.lef"))
lefs += [path for path in extra_lef.split(",") if path] if "extra_lef" in globals() else []

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width) if "width" in globals() else 1200, int(height) if "height" in globals() else 800)
