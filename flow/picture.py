"""Draws a placed DEF as a PNG about 800 px wide: python3 picture.py DEF PNG LEF..."""
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

# Cell and macro outlines, keep-outs and the TopMetal1 stripes only
palette = {"OUTLINE": 0x404040, "PLACEMENT_BLK": 0xE0A040, "TopMetal1": 0x90A8E0}
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    key = next((k for k in palette if name.startswith(k)), None)
    node.visible = key is not None and "." not in name
    if key:
        node.fill_color = palette[key]
        node.frame_color = palette[key]
    layers.next()

view.zoom_fit()
view.save_image(png_path, 800, 540)
