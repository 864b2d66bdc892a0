# TopMetal2 belongs to the chip: fail on any shape of it in the block's GDS.
# Run as: klayout -b -r scripts/topmetal2.py -rd gds=GDS [-rd plant=OUT]
# With plant, a copy of the GDS with one TopMetal2 box is written instead.
import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

# TopMetal2 numbers from the kit's layer properties
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
numbers = set()
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = entry.findtext("source") or ""
    if name.split(".")[0] == "TopMetal2" and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        numbers.add((int(layer), int(datatype)))
if not numbers:
    print(f"FAIL {properties} names no TopMetal2 layer")
    sys.exit(1)
drawing = min(numbers)
print(f"TopMetal2 in {os.path.basename(properties)}: " + " ".join(f"{a}/{b}" for a, b in sorted(numbers)))

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL {gds} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]

# Bad copy for the fault run: one 10 um square in the middle of the block
if "plant" in globals():
    box = top.bbox().center()
    square = pya.Box(box.x - 5000, box.y - 5000, box.x + 5000, box.y + 5000)
    top.shapes(layout.layer(*drawing)).insert(square)
    layout.write(plant)
    print(f"wrote {plant} with one {drawing[0]}/{drawing[1]} box at {square.to_dtype(layout.dbu)}")
    sys.exit(0)

# Every cell counts, the kit's SRAM layouts too
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in numbers:
        continue
    shapes = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        if shapes < 5:
            where = iterator.shape().bbox().transformed(iterator.trans()).to_dtype(layout.dbu)
            print(f"TopMetal2 shape on {info.layer}/{info.datatype} at {where} in {layout.cell(iterator.cell_index()).name}")
        shapes += 1
        iterator.next()
    found += shapes

print(f"{gds}: {found} TopMetal2 shapes under {top.name}")
if found:
    print("FAIL TopMetal2 is drawn in the block")
    sys.exit(1)
print("PASS no TopMetal2")
