# Layout picture of a placed or routed level
# With -rd routed=1 the picture also shows the signal wires on Metal2 to Metal5, and the routed DEF by default.

import os
import pya

level = globals()["level"]
output = globals()["output"]
routed = globals().get("routed", "0") == "1"
definition = globals().get("def", f"build/{level}/final.def" if routed else f"build/{level}/detail_place.def")
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram_kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")

# Read the DEF with the kit's and the engine's LEF, keeping cell outlines
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
if level == "demod":
    lefs += [f"{sram_kit}/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
             f"{sram_kit}/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
             "build/engine/views/hyp_engine.lef"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(definition, options, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Draw the die's frame, cell and macro outlines, blockages and the supply pins' straps
layout = view.active_cellview().layout()
top = view.active_cellview().cell
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
top.shapes(layout.layer(pya.LayerInfo(100, 0, "DIE"))).insert(top.shapes(outline))
top.shapes(outline).clear()
straps = "Metal5" if level == "engine" else "TopMetal2"
wires = [
    ("Metal2", "#e8c8c8", "#e8c8c8", 1),
    ("Metal3", "#c8e0c8", "#c8e0c8", 1),
    ("Metal4", "#c8c8e8", "#c8c8e8", 1),
    ("Metal5", "#e0d0a0", "#e0d0a0", 1),
] if routed else []
styles = [
    ("OUTLINE", "#7f9fbf", "#30506f", 1 if routed else 0),
    ("PLACEMENT_BLK", "#f0c080", "#f0c080", 5),
    ("TopMetal1.BLK", "#c04040", "#c04040", 9),
    (straps, "#b0b0b0", "#b0b0b0", 1),
    ("DIE", "#000000", "#000000", 1),
] + wires
view.clear_layers()
for name, fill, frame, pattern in styles:
    index = layout.find_layer(pya.LayerInfo(100, 0, name) if name == "DIE" else pya.LayerInfo(name))
    if index is None:
        continue
    node = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()

# Scale the picture to about 1600 pixels across
box = view.active_cellview().cell.dbbox()
width = 1600
height = max(400, int(width * box.height() / box.width()))
view.save_image(output, width, height)
print(f"image: wrote {output} ({width} x {height})")
