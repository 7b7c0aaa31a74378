# ============================================================
# save_image.py
# Picture of a placed level from its DEF
# ============================================================

import os
import pya

platform = os.environ["PLATFORM_DIR"] + "/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]
lefs += os.environ.get("SIC_LEFS", "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

# Cells, macros and pins; the supply mesh would hide them.
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["SIC_DEF"], options, True)
view.max_hier()

# Pin names would stand beside the die as text; the pins themselves stay.
view.set_config("text-visible", "false")

# Layers named in SIC_IMAGE_HIDE (a name, or a purpose such as OBS) are left
# out. At the top the partitions' obstructions and the M7 to M9 mesh would
# hide the top's own cells and the buses between the partitions.
hidden = os.environ.get("SIC_IMAGE_HIDE", "").split()
layer = view.begin_layers()
while hidden and not layer.at_end():
    name = layer.current().source_name
    if any(name == h or name.startswith(h + ".") or ("." + h) in name for h in hidden):
        props = layer.current().dup()
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()

box = view.active_cellview().layout().top_cell().dbbox()
width = 1200
height = max(200, int(width * box.height() / box.width()) + 40)
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
view.save_image(os.environ["SIC_IMAGE"], width, height)
