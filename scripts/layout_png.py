import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

level = sys.argv[1]
picture = sys.argv[2]
stage = sys.argv[3] if len(sys.argv) > 3 else "7_place"
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

# the partitions' abstracts are read for the top
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
for name in ["fakeram7_64x256", "fakeram_32x46", "fakeregfile_64x64", "fakeregfile_128x64"]:
    lefs.append(platform + "/lef/" + name + ".lef")
if level == "isabelline_rtu":
    lefs += ["build/%s/views/%s.lef" % (name, name) for name in ("rtu_lane", "rtu_node_cache")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout("build/%s/picture_%s.def" % (level, stage), options, True)
view.set_config("text-visible", "false")

# cell outlines and the lower metals only, so that wires and straps hide no cell. a routed level shows
# its signal layers up to M6 as well
shown = ("OUTLINE", "M1", "M2")
if stage != "7_place":
    shown = ("OUTLINE", "M2", "M3", "M4", "M5", "M6")
layer = view.begin_layers()
while not layer.at_end():
    name = layer.current().source_name
    layer.current().visible = name.startswith(shown) and "PIN" not in name
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 800)
