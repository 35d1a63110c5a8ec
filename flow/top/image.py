# ============================================================================
# image.py : layout picture of a level from its DEF
# ============================================================================

import fnmatch
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Each further argument COLOR:PATTERN[,PATTERN...] fills the outlines of
# the instances whose names match, in that colour (hex RGB), grown by
# 1.5 um so that single buffers show
definition, picture = sys.argv[1], sys.argv[2]
highlights = []
for argument in sys.argv[3:]:
    color, patterns = argument.split(":", 1)
    highlights.append((int(color, 16), patterns.split(",")))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
# KLayout reads relative LEF paths from the DEF's folder
lefs += [os.path.abspath(path) for path in os.environ["SAPONITE_MACRO_LEFS"].split()]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = False
config.produce_via_geometry = False
config.instance_property_name = "name"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
styles_extra = {}
for index, (color, patterns) in enumerate(highlights):
    name = f"HIGHLIGHT{index}"
    layer = layout.layer(db.LayerInfo(1000 + index, 0, name))
    shapes = top.shapes(layer)
    for instance in top.each_inst():
        instance_name = instance.property("name")
        if instance_name and any(fnmatch.fnmatchcase(instance_name, pattern) for pattern in patterns):
            shapes.insert(instance.bbox().enlarged(1500))
    styles_extra[name] = (color, 0)

view.add_missing_layers()
view.max_hier()

# Cell outlines, pins and the notch, whose wiring obstruction fills it
styles = {
    "OUTLINE": (0x303030, 1),
    "M4.PIN": (0xc00000, 0),
    "M5.PIN": (0x0000c0, 0),
    "M9.BLK": (0xe0e0e0, 0),
}
styles.update(styles_extra)
names = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    names[(info.layer, info.datatype)] = info.name
node = view.begin_layers()
while not node.at_end():
    props = node.current().dup()
    name = names.get((props.source_layer, props.source_datatype), "")
    props.visible = name in styles
    if props.visible:
        props.fill_color, props.dither_pattern = styles[name]
        props.frame_color = styles[name][0]
    view.set_layer_properties(node, props)
    node.next()

view.zoom_fit()
view.save_image(picture, 900, 900)
