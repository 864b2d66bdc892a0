# Test layouts for the strict antenna check (scripts/antenna_strict.sh).
# Run as: klayout -b -r tests/cases/antenna/make_cases.py -rd out=DIR
# Writes three small GDS files into DIR, each with top cell "antenna_case":
#   wire.gds   an sg13g2_inv_1 whose input holds 1,000 um of Metal2 and
#              nothing else: over the limit of 200 on Metal2 and above;
#   diode.gds  the same with an sg13g2_antennanp joined to the wire on Metal2:
#              within the limit on every layer;
#   late.gds   the same with the diode joined only over Metal3, so that
#              Metal2 sees the gate without it: over the limit on Metal2 in
#              the strict deck, while the kit's own deck counts the diode.
# The cells are read from the kit's GDS at run time and written into the
# cases, which stay in the build folder.
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
METAL1_PIN = (8, 2)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def pin_centre(layout, cell, name):
    """Centre of the Metal1 pin shape under the cell's label `name`."""
    label = None
    for shape in cell.shapes(layout.layer(*METAL1_TEXT)).each():
        if shape.is_text() and shape.text_string == name:
            label = shape.text.trans.disp
    if label is None:
        raise SystemExit(f"FAIL {cell.name} has no label {name}")
    for shape in cell.shapes(layout.layer(*METAL1_PIN)).each():
        if shape.polygon.inside(label) or shape.bbox().contains(label):
            box = shape.bbox()
            return pya.Point(label.x, box.center().y if box.height() < box.width() else label.y)
    raise SystemExit(f"FAIL {cell.name} has no Metal1 pin under label {name}")


def square(centre, half):
    return pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def build(kind, out):
    layout = pya.Layout()
    layout.read(kit)
    um = lambda value: int(round(value / layout.dbu))
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    top = layout.create_cell("antenna_case")
    top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, 0)))
    pin = pin_centre(layout, inverter, "A")
    layer = {name: layout.layer(*numbers) for name, numbers in
             (("via1", VIA1), ("metal2", METAL2), ("via2", VIA2), ("metal3", METAL3))}
    # Via onto the input pin, and a Metal2 wire 0.2 um wide and 1,000 um long
    top.shapes(layer["via1"]).insert(square(pin, um(0.095)))
    top.shapes(layer["metal2"]).insert(pya.Box(pin.x - um(0.1), pin.y - um(0.15), pin.x + um(0.1), pin.y + um(1000)))
    if kind in ("diode", "late"):
        # The diode stands 5 um east of the inverter
        offset = pya.Point(um(5.0), 0)
        top.insert(pya.CellInstArray(diode.cell_index(), pya.Trans(offset)))
        diode_pin = pin_centre(layout, diode, "A") + offset
        top.shapes(layer["via1"]).insert(square(diode_pin, um(0.095)))
        top.shapes(layer["metal2"]).insert(square(diode_pin, um(0.15)))
        if kind == "diode":
            # Joined on Metal2
            top.shapes(layer["metal2"]).insert(pya.Box(pin.x - um(0.1), diode_pin.y - um(0.1), diode_pin.x + um(0.1), diode_pin.y + um(0.1)))
        else:
            # Joined only over Metal3: via2 on each end, Metal3 between
            tap = pya.Point(pin.x, diode_pin.y + um(2.0))
            top.shapes(layer["metal2"]).insert(pya.Box(diode_pin.x - um(0.1), diode_pin.y - um(0.1), diode_pin.x + um(0.1), tap.y + um(0.15)))
            for point in (tap, pya.Point(diode_pin.x, tap.y)):
                top.shapes(layer["via2"]).insert(square(point, um(0.095)))
            top.shapes(layer["metal3"]).insert(pya.Box(tap.x - um(0.15), tap.y - um(0.15), diode_pin.x + um(0.15), tap.y + um(0.15)))
    # Only the case's own cells stay
    keep = {top.cell_index(), inverter.cell_index(), diode.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
        if layout.is_valid_cell_index(index) and not any(parent in keep for parent in layout.cell(index).each_parent_cell()):
            layout.delete_cell(index)
    path = os.path.join(out, f"{kind}.gds")
    layout.write(path)
    print(f"wrote {path}")


os.makedirs(out, exist_ok=True)
for kind in ("wire", "diode", "late"):
    build(kind, out)
