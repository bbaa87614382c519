# Top layout picture

import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.path.abspath(os.environ["TOP"])
tile = os.path.abspath(os.environ["TILE"])
stage = os.environ.get("IMAGE_STAGE", "5_place")

# Read the DEF with the kit's LEFs and the tile abstract
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
config.lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
config.lef_files += [os.path.join(platform, "lef", f"{sram}.lef") for sram in ("fakeram_256x128", "fakeram7_256x256")]
config.lef_files += [os.path.join(tile, "abstract", "wce_tile.lef")]
options.lefdef_config = config
print(f"image: reading {stage}.def")
source = db.Layout()
source.read(os.path.join(build, f"{stage}.def"), options)
top = source.top_cell()
outline = source.find_layer(db.LayerInfo("OUTLINE"))

# Sort the instances by kind onto layers of a new layout
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("wce_top")
kinds = {
    "die": (0xffffff, picture.layer(1, 0)),
    "tile": (0x3060c0, picture.layer(2, 0)),
    "sram": (0xe08020, picture.layer(3, 0)),
    "cell": (0x40c040, picture.layer(4, 0)),
    "tap": (0x505050, picture.layer(5, 0)),
}
canvas.shapes(kinds["die"][1]).insert(top.bbox())
counts = dict.fromkeys(kinds, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name == "wce_tile":
        kind = "tile"
    elif name.startswith("fakeram"):
        kind = "sram"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif "_ASAP7_" in name:
        kind = "cell"
    else:
        continue
    canvas.shapes(kinds[kind][1]).insert(instance.bbox(outline))
    counts[kind] += 1
print("image: " + ", ".join(f"{count} {kind}" for kind, count in counts.items() if kind != "die"))

# Draw filled boxes on black. Later layers are drawn on top, so the small standard cells go last.
view = lay.LayoutView()
view.set_config("background-color", "#000000")
index = view.show_layout(picture, False)
view.clear_layers()
for kind in ("die", "tap", "tile", "sram", "cell"):
    color, layer = kinds[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = color if kind != "die" else 0x000000
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Write the picture
path = os.path.join(build, "reports", f"{stage}.png")
view.save_image(path, 800, 1022)
print(f"image: wrote {path}")
