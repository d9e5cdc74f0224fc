import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition, picture = sys.argv[1], sys.argv[2]
extra_lefs = sys.argv[3:]

# the def is read with the kit's lefs, so that cells show as outlines
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")
] + [os.path.join(platform, "lef", "fakeram7_256x256.lef")] + extra_lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(picture, 900, 750)
