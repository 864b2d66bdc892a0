#!/usr/bin/env python3
"""Copy the views with one file broken, for the read-back checks' fault runs."""
import argparse
import os
import re
import shutil
import sys

cases = {
    "lef_pin": ("mimo_det.lef", "LEF without the pin llr_valid"),
    "lef_edge": ("mimo_det.lef", "LEF with tx_in[0] moved 10 um off the west edge"),
    "lef_topmetal1": ("mimo_det.lef", "LEF without the obstruction west of the first TopMetal1 strap"),
    "lef_topmetal2": ("mimo_det.lef", "LEF with an obstruction on TopMetal2"),
    "physical": ("mimo_det_physical.v", "physical netlist without its first fill cell"),
    "netlist": ("mimo_det.v", "netlist without the port llr_valid"),
    "spef": ("mimo_det_slow.spef", "slow SPEF without its first net"),
    "sdc": ("mimo_det_func.sdc", "functional SDC naming a port sc_vaild"),
    "liberty": ("mimo_det_slow.lib", "slow Liberty without the pin llr_ready"),
    "gds": ("mimo_det.gds", "GDS without the label of llr_valid"),
}

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=sorted(cases))
parser.add_argument("views")
parser.add_argument("output")
arguments = parser.parse_args()
name, description = cases[arguments.case]

# Links to the good views, with the work files that the checks share
if os.path.isdir(arguments.output):
    shutil.rmtree(arguments.output)
os.makedirs(os.path.join(arguments.output, "work"))
for entry in os.listdir(arguments.views):
    path = os.path.join(arguments.views, entry)
    if os.path.isfile(path) and entry != name:
        os.symlink(os.path.abspath(path), os.path.join(arguments.output, entry))
for entry in ("netlist_counts.txt", "ports.txt"):
    shutil.copy(os.path.join(arguments.views, "work", entry), os.path.join(arguments.output, "work", entry))

source = os.path.join(arguments.views, name)
target = os.path.join(arguments.output, name)


def edit(pattern, replacement, flags=0):
    with open(source) as file:
        text = file.read()
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"view_faults: {arguments.case}: {pattern!r} not found in {source}")
    with open(target, "w") as file:
        file.write(text)


if arguments.case == "lef_pin":
    edit(r"  PIN llr_valid\n.*?  END llr_valid\n", "", re.S)
elif arguments.case == "lef_edge":
    edit(r"(PIN tx_in\[0\]\n.*?RECT\s+)0 (\S+) 0.72 ", r"\g<1>10 \2 10.72 ", re.S)
elif arguments.case == "lef_topmetal1":
    edit(r"(\n  OBS\n.*?    LAYER TopMetal1 ;\n)     RECT  0\.000 [^\n]*\n", r"\1", re.S)
elif arguments.case == "lef_topmetal2":
    edit(r"  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  100 100 110 110 ;\n")
elif arguments.case == "physical":
    edit(r"\n sg13g2_fill_\d+ \S+ \(.*?\);\n", "\n", re.S)
elif arguments.case == "netlist":
    with open(source) as file:
        text = file.read()
    header, body = text.split(");", 1)
    header, count = re.subn(r"\n\s*llr_valid,", "", header)
    body, declared = re.subn(r"\n output llr_valid;", "\n wire llr_valid;", body, count=1)
    if count != 1 or declared != 1:
        sys.exit(f"view_faults: netlist: llr_valid not found in {source}")
    with open(target, "w") as file:
        file.write(header + ");" + body)
elif arguments.case == "spef":
    edit(r"\*D_NET .*?\*END\n", "", re.S)
elif arguments.case == "sdc":
    edit(r"\[get_ports \{sc_valid\}\]", "[get_ports {sc_vaild}]")
elif arguments.case == "liberty":
    edit(r'\n    pin\("llr_ready"\) \{.*?\n    \}\n', "\n", re.S)
elif arguments.case == "gds":
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    removed = 0
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each(db.Shapes.STexts)):
            if shape.text_string == "llr_valid":
                top.shapes(index).erase(shape)
                removed += 1
    if removed != 1:
        sys.exit(f"view_faults: gds: {removed} labels llr_valid in {source}")
    layout.write(target)

print(f"{arguments.case}: {description} in {target}")
