"""Report of the strict antenna check (scripts/antenna_strict.sh).

Usage: python3 scripts/antenna_report.py REPORT.lyrdb KLAYOUT_LOG

Reads the deck's report database and prints one line for each gate that it
flags, with the first layer where the gate's cumulative ratio goes over the
limit and its highest ratio. A metal or via ratio up to 220 against the
limit of 200 may stand in this strict reading ('signoff help closing',
section ihp-sg13g2); a higher ratio, and any item of a rule without a ratio,
fails. The check also fails where the log shows that the deck did not reach
its last rule, or where an item can't be read.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDS = 220.0
LAST_RULE = "Executing rule Ant.i"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUM = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
             "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUM = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
           "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_report.py REPORT.lyrdb KLAYOUT_LOG")
    report, log = sys.argv[1:]
    try:
        with open(log) as channel:
            if LAST_RULE not in channel.read():
                fail(f"{log} does not show the deck's last rule ('{LAST_RULE}')")
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    categories = [entry.findtext("name", "").strip("'") for entry in root.iter("category")]
    for layer in LAYERS:
        if f"Ant.b_{layer}" not in categories:
            fail(f"{report} has no category Ant.b_{layer}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")

    gates = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
            else:
                fail(f"unread value in {category}: {text!r}")
        if polygon is None:
            fail(f"item of {category} has no shape")
        match = re.match(r"Ant\.([bdef])_(\w+)$", category)
        if match is None:
            ratio = None
            layer = category
        else:
            layer = match.group(2)
            name = METAL_SUM.get(layer) or VIA_SUM.get(layer)
            if name is None or name not in values:
                fail(f"item of {category} has no value {name}")
            ratio = values[name]
        gate = gates.setdefault(polygon, {"first": None, "ratio": 0.0, "rules": []})
        gate["rules"].append(category)
        if gate["first"] is None:
            gate["first"] = layer
        if ratio is None:
            gate["ratio"] = float("inf")
        else:
            gate["ratio"] = max(gate["ratio"], ratio)

    failing = 0
    standing = 0
    for polygon, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        centre = [float(number) for number in re.findall(r"-?\d+\.?\d*", polygon)]
        xs, ys = centre[0::2], centre[1::2]
        where = f"({sum(xs) / len(xs):.2f}, {sum(ys) / len(ys):.2f}) um"
        if gate["ratio"] > STANDS:
            failing += 1
            verdict = "MISS"
        else:
            standing += 1
            verdict = "STANDS"
        print(f"{verdict} gate at {where}: {' '.join(sorted(set(gate['rules'])))}, "
              f"over {LIMIT:.0f} from {gate['first']}, highest ratio {gate['ratio']:.1f}")
    print(f"gates flagged: {len(gates)}, over {STANDS:.0f}: {failing}, from {LIMIT:.0f} to {STANDS:.0f}: {standing}")
    if failing:
        fail(f"{failing} gates over an antenna ratio of {STANDS:.0f}")
    print(f"PASS no gate over an antenna ratio of {STANDS:.0f}")


main()
