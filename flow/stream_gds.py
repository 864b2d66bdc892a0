# Stream the final DEF to GDS with the kit's own cell layouts.
# Run as: klayout -b -r flow/stream_gds.py -rd def_file=... -rd gds_file=... -rd top=...
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# LEF paths are given whole, because the technology file's relative ones
# count from the DEF's folder and the vias vanish, with only a warning,
# when the DEF lies elsewhere.
tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(tech_dir, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(srams, "lef", name + ".lef") for name in macros]
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cell views from LEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(cells, "gds", "sg13g2_stdcell.gds"))
for name in macros:
    layout.read(os.path.join(srams, "gds", name + ".gds"))

errors = 0
placed = {instance.cell_index for instance in top_cell.each_inst()}
for index in sorted(placed):
    cell = layout.cell(index)
    if cell.is_empty():
        print(f"ERROR no layout for {cell.name}")
        errors += 1

# Pins on drawing metal
# The map puts DEF pins on the pin datatype (2). The decks read connectivity
# from the drawing datatype (0) only, so every pin shape is copied there too.
for metal, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                      ("Metal5", 67), ("TopMetal1", 126)):
    pin_layer = layout.find_layer(number, 2)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, 0)
    pins = pya.Region(top_cell.shapes(pin_layer))
    missing = pins - pya.Region(top_cell.shapes(drawing_layer))
    top_cell.shapes(drawing_layer).insert(missing)
    print(f"{metal}: {pins.count()} pin shapes, {missing.count()} copied to drawing")

# Only the top cell's tree goes out
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
for cell in output.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
output.write(gds_file)
print(f"wrote {gds_file}")
sys.exit(1 if errors else 0)
