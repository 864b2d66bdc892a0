# Read the streamed GDS back against the abstract LEF
# Run as: klayout -b -r scripts/gds_view.py -rd gds=GDS -rd lef=LEF
import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

misses = []

# Kit layer names, e.g. 10/2 is Metal2.pin
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
names = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = (entry.findtext("source") or "").split("@")[0]
    if "." in name and "/" in source:
        layer, datatype = source.split("/")
        names[(int(layer), int(datatype))] = name
if not names:
    print(f"FAIL no layer names in {properties}")
    sys.exit(1)

# Abstract: size, and each pin's layers and number of rectangles
macro = None
size = None
pins = {}
with open(lef) as source:
    pin = None
    layer = None
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"layers": set(), "rects": 0, "use": "SIGNAL"}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
            pins[pin]["layers"].add(layer)
        elif pin and words[0] == "RECT":
            pins[pin]["rects"] += 1
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
if macro is None or size is None or not pins:
    print(f"FAIL {lef} gives no macro, size or pins")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
dbu = layout.dbu

# Top cell and outline
tops = layout.top_cells()
if [cell.name for cell in tops] != [macro]:
    misses.append(f"top cells {[cell.name for cell in tops]}, where the LEF gives {macro}")
    print(f"FAIL {gds}: " + misses[-1])
    sys.exit(1)
top = tops[0]
outline = pya.DBox(0, 0, size[0], size[1])
boundary = layout.find_layer(189, 4)
boxes = [] if boundary is None else [shape.dbbox() for shape in top.shapes(boundary).each()]
if boxes != [outline]:
    misses.append(f"prBoundary {boxes} is not the LEF outline {outline}")
if not top.dbbox().inside(outline):
    misses.append(f"layout {top.dbbox()} reaches outside the LEF outline {outline}")

# Layers
used = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if top.bbox_per_layer(index).empty():
        continue
    key = (info.layer, info.datatype)
    used.append(key)
    if key not in names:
        misses.append(f"layer {info.layer}/{info.datatype} is not in the kit's layer map")

# Pins: one label each, on the pin's LEF layer and over a pin shape there
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype), "")
    if not name.endswith(".text"):
        continue
    metal = name.split(".")[0]
    pin_index = layout.find_layer(info.layer, 2)
    pin_shapes = pya.Region() if pin_index is None else pya.Region(top.shapes(pin_index))
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        text = shape.text
        labels.setdefault(text.string, []).append(metal)
        spot = pya.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1)
        if pin_shapes.interacting(pya.Region(spot)).is_empty():
            misses.append(f"label {text.string} on {metal} sits on no {metal} pin shape")
for pin, view in pins.items():
    if pin not in labels:
        misses.append(f"pin {pin} has no label")
    elif len(labels[pin]) != 1 or set(labels[pin]) != view["layers"]:
        misses.append(f"pin {pin} is labelled on {labels[pin]}, the LEF has it on {sorted(view['layers'])}")
for label in labels:
    if label not in pins:
        misses.append(f"label {label} is no LEF pin")

# Supply straps: as many pin shapes on TopMetal1 as the LEF gives
supply_rects = sum(view["rects"] for view in pins.values() if view["use"] in ("POWER", "GROUND"))
supply_index = layout.find_layer(126, 2)
supply_shapes = 0 if supply_index is None else top.shapes(supply_index).size()
if supply_shapes != supply_rects:
    misses.append(f"{supply_shapes} TopMetal1 pin shapes, the LEF's supply pins have {supply_rects}")

signal = sum(1 for view in pins.values() if view["use"] not in ("POWER", "GROUND"))
print(f"gds {gds}: top {top.name}, {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um, "
      f"{len(used)} layers, {len(labels)} pin labels ({signal} signal and {len(pins) - signal} supply pins in the LEF), "
      f"{supply_shapes} supply pin shapes")
for miss in misses[:50]:
    print(f"MISS {miss}")
if len(misses) > 50:
    print(f"MISS and {len(misses) - 50} more")
sys.exit(1 if misses else 0)
