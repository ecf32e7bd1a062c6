# ============================================================================
# layout_image.py -- placed layout picture from DEF and LEF
# ============================================================================

import pya

# Run as: klayout -zz -r layout_image.py -rd def=... -rd lefs="..." -rd lyp=... -rd out=...
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
# "def" is a Python keyword, so the DEF path is read from the globals
view.load_layout(globals()["def"], options, "", True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

width = int(globals().get("width", "1600"))
box = view.active_cellview().layout().top_cell().dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
view.zoom_box(box)
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height})")
