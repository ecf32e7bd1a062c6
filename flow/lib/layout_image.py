# ============================================================================
# layout_image.py -- layout picture from DEF and LEF, or GDS
# ============================================================================

import os
import re

import pya

# Run as: klayout -zz -r layout_image.py -rd def=... -rd lefs="..." -rd lyp=... -rd out=...

# KLayout looks up a relative LEF path beside the DEF, not in the working
# folder, and quietly puts an empty macro in place of one it misses. Paths
# are made absolute here and a missing file stops the run.
lef_files = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    raise RuntimeError("LEF not found: " + " ".join(missing))

# Hard macros of the LEF files, and which of them come from the kit
kit_roots = [os.path.realpath(os.environ[name]) + os.sep
             for name in ("PDK_ROOT", "FLOW_HOME") if os.environ.get(name)]
block_macros = {}
for path in lef_files:
    with open(path) as handle:
        text = handle.read()
    from_kit = any(os.path.realpath(path).startswith(root) for root in kit_roots)
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            block_macros[name] = from_kit

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
# "def" is a Python keyword, so the DEF path is read from the globals
view.load_layout(globals()["def"], options, "", True)
view.load_layer_props(lyp)

layout = view.active_cellview().layout()
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Block outlines
# ----------------------------------------------------------------------------

# A partition abstract holds only pins and full-size obstructions, so every
# hard macro instance gets a frame, and the project's own blocks also a fill
# that tells the four partitions apart. Kit macros keep their LEF drawing.
blocks = []
empty = set()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.bbox().empty():
        empty.add(cell.name)
    elif cell.name in block_macros:
        blocks.append((instance, block_macros[cell.name]))
if empty:
    raise RuntimeError("no layout for " + " ".join(sorted(empty)) + ", missing from the LEF files")


def add_layer(number, name, frame, fill, pattern, instances):
    index = layout.layer(pya.LayerInfo(number, 0, name))
    for instance in instances:
        top.shapes(index).insert(instance.bbox())
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = 3
    # The last layer of the list is drawn on top
    view.insert_layer(view.end_layers(), node)


own_blocks = [instance for instance, from_kit in blocks if not from_kit]
if own_blocks:
    add_layer(1001, "block fill", 0x4040a0, 0x9090d0, 2, own_blocks)
if blocks:
    add_layer(1000, "block outline", 0x101040, 0x101040, 1, [instance for instance, from_kit in blocks])

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

width = int(globals().get("width", "1600"))
box = top.dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
view.zoom_box(box)
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height}, {len(blocks)} hard macros, {len(own_blocks)} filled)")
