"""Compares two dumps of scripts/parasitics_dump.tcl from one database.

Usage: parasitics_compare.py REFERENCE ESTIMATE

Prints the estimate's wire capacitance against the reference's by net size
(clock and signal nets apart) and its setup and hold slack against the
reference's at the endpoints that both report.
"""

import re
import statistics
import sys

BINS = [0.0, 5e-15, 20e-15, 50e-15, 100e-15, 1.0]
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


def nets(path):
    values = {}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}: unparsed line {line!r}")
            values[fields[0]] = float(fields[1])
    return values


def slacks(path):
    values = {}
    with open(path) as report:
        for line in report:
            match = ENDPOINT.match(line)
            if match:
                values[match.group(1)] = float(match.group(4))
    if not values:
        sys.exit(f"{path}: no endpoint")
    return values


def is_clock(name):
    lower = name.lower()
    return "clk" in lower or "clock" in lower


def main():
    reference, estimate = sys.argv[1:3]
    ref_nets = nets(reference + ".nets")
    est_nets = nets(estimate + ".nets")
    common = [name for name in ref_nets if name in est_nets and ref_nets[name] > 0]
    print("wire capacitance, estimate over reference")
    for label, clock in (("clock", True), ("signal", False)):
        names = [name for name in common if is_clock(name) == clock]
        ratio = sum(est_nets[n] for n in names) / sum(ref_nets[n] for n in names)
        print(f"  {label:6s} {len(names):6d} nets  total {ratio:.3f}")
        for low, high in zip(BINS, BINS[1:]):
            group = [n for n in names if low <= ref_nets[n] < high]
            if group:
                total = sum(est_nets[n] for n in group) / sum(ref_nets[n] for n in group)
                median = statistics.median(est_nets[n] / ref_nets[n] for n in group)
                span = f"{low * 1e15:4.0f} to {high * 1e15:4.0f} fF" if high < 1.0 else f"{low * 1e15:4.0f} fF and over"
                print(f"    {span:16s} {len(group):6d} nets  total {total:.3f}  median {median:.3f}")

    for check in ("setup", "hold"):
        ref = slacks(f"{reference}.{check}")
        est = slacks(f"{estimate}.{check}")
        both = [name for name in ref if name in est]
        differences = [est[name] - ref[name] for name in both]
        print(f"{check} slack, estimate minus reference, {len(both)} endpoints: "
              f"mean {statistics.mean(differences):+.3f} median {statistics.median(differences):+.3f} "
              f"sd {statistics.pstdev(differences):.3f} ns; worst {min(est.values()):+.3f} against {min(ref.values()):+.3f} ns")


if __name__ == "__main__":
    main()
