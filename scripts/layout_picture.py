# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd out=PNG
import sys

import klayout.lay as lay

sys.path.insert(0, "scripts")
from layout_options import lefdef_options

options = lefdef_options(extra_lef if "extra_lef" in globals() else "")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width) if "width" in globals() else 1200, int(height) if "height" in globals() else 800)
