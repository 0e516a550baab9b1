# GDS of a routed level

import os
import sys
import pya

level = globals()["level"]
top = globals()["top"]
blocks = globals().get("blocks", "").split()
extra_lefs = [os.path.abspath(path) for path in globals().get("lefs", "").split()]
definition = f"build/{level}/final.def"
output = f"build/{level}/final.gds"
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")

# Read the DEF with the platform's layer map and every LEF by its full path
# The platform's .lyt finds LEF files relative to the DEF's folder, and a DEF read without them loses its vias
# with no more than a warning, so the paths are set here.
tech = pya.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + extra_lefs
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False

layout = pya.Layout()
layout.read(definition, options)
print(f"gds: read {definition} with {len(lefs)} LEF files")

# Empty the cells that the LEF views drew, keeping the top and the DEF's vias
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA_"):
        cell.clear()

# Take each hardened block's own GDS, less the kit's cells inside it, with its vias renamed apart from the top's
for block_gds in blocks:
    block = pya.Layout()
    block.read(block_gds)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{block_top.name}_{cell.name}"
        elif cell.cell_index() != block_top.cell_index():
            cell.clear()
    stripped = f"build/{level}/{block_top.name}_stripped.gds"
    block.write(stripped)
    layout.read(stripped)
    print(f"gds: merged {block_gds}")

# Fill the kit's cells and macros from the kit's GDS
used = {cell.name for cell in layout.each_cell()}
sources = [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
sources += [f"{kit}/sg13g2_sram/gds/{name}.gds" for name in sorted(used) if name.startswith("RM_IHPSG13_")]
# Some of the SRAMs' leaf cells are empty in the kit's own GDS too; those are no error here
kit_empty = set()
for source in sources:
    layout.read(source)
    print(f"gds: merged {source}")
    original = pya.Layout()
    original.read(source)
    kit_empty |= {cell.name for cell in original.each_cell() if cell.is_empty()}

# Copy the top's tree alone, so that unused kit cells stay out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty_in_kit = []
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if cell.name in kit_empty:
            empty_in_kit.append(cell.name)
        else:
            print(f"gds: ERROR cell {cell.name} has no layout")
            errors += 1
if empty_in_kit:
    print(f"gds: {len(empty_in_kit)} cells are empty in the kit's own GDS as well: {' '.join(sorted(empty_in_kit))}")
for index in list(result.layer_indexes()):
    info = result.get_info(index)
    if info.layer < 0:
        print(f"gds: dropped unmapped layer {info.name}")
        result.delete_layer(index)

result.write(output)
print(f"gds: wrote {output}, {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
