"""Global-route parasitics with the placement estimate for short nets.

Usage: merge_spef.py PLACEMENT_SPEF ROUTE_SPEF LIMIT_PF OUT_SPEF

Each net takes its global-route parasitics when their total capacitance is
at least LIMIT_PF, and its placement estimate otherwise. The header and port
list come from the global-route file.
"""

import sys


def read_nets(path):
    header = []
    nets = {}
    order = []
    name = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                name = fields[1]
                nets[name] = [float(fields[2]), [line]]
                order.append(name)
            elif name is None:
                header.append(line)
            else:
                nets[name][1].append(line)
    return header, nets, order


def main():
    placement_path, route_path, limit, out_path = sys.argv[1:5]
    limit = float(limit)
    _, placement, _ = read_nets(placement_path)
    header, route, order = read_nets(route_path)
    if not route:
        sys.exit(f"{route_path} has no nets")

    taken = 0
    with open(out_path, "w") as out:
        out.writelines(header)
        for name in order:
            total, lines = route[name]
            if total < limit and name in placement:
                lines = placement[name][1]
                taken += 1
            out.writelines(lines)
    print(f"{out_path}: {len(order)} nets, {taken} from the placement estimate below {limit} pF")


if __name__ == "__main__":
    main()
