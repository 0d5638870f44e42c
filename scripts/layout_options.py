import glob
import os

import klayout.db as db


def lefdef_options(extra_lef=""):
    kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
    lefs = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
            f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += sorted(glob.glob(f"{kit}/sg13g2_sram/lef/*.lef"))
    lefs += [path for path in extra_lef.split(",") if path]
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    return options
