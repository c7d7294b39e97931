#!/usr/bin/env python3
# Cells by unit of the slice
import argparse
import glob
import os
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|SL|R))\s+\S")
MACRO = re.compile(r"^\s*(fakeram_\w+)\s+\S")


def cell_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    if not sizes:
        sys.exit(f"unit_sizes: no cell sizes found under {platform}/lef")
    return sizes


def count(netlist, sizes):
    cells = registers = 0
    area = 0.0
    with open(netlist) as text:
        for line in text:
            match = CELL.match(line)
            if not match:
                continue
            master = match.group(1)
            if master not in sizes:
                sys.exit(f"unit_sizes: {netlist} uses {master}, which no cell view has")
            cells += 1
            area += sizes[master]
            if master.startswith(("DFF", "SDF")):
                registers += 1
    if cells == 0:
        sys.exit(f"unit_sizes: {netlist} holds no cells")
    return cells, registers, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("names", nargs="+")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    sizes = cell_sizes(args.platform)

    # Count the whole slice and each unit alone
    total = count(os.path.join(args.slice, "synth.v"), sizes)
    rows = [(name, *count(os.path.join(args.units, name, "synth.v"), sizes)) for name in args.names]
    print(f"{'unit':<14} {'cells':>8} {'registers':>10} {'area um2':>10}")
    for name, cells, registers, area in rows:
        print(f"{name:<14} {cells:>8} {registers:>10} {area:>10.1f}")

    # The slice's own logic is what the units leave, with the scheduler's engines counted once
    inside = {name: row for name, *row in rows}
    if "hash_sched" in inside and "hash_engine" in inside:
        parts = [row for name, row in inside.items() if name != "hash_engine"]
    else:
        parts = list(inside.values())
    rest = [total[i] - sum(part[i] for part in parts) for i in range(3)]
    print(f"{'slice glue':<14} {rest[0]:>8} {rest[1]:>10} {rest[2]:>10.1f}")
    print(f"{'gce_slice':<14} {total[0]:>8} {total[1]:>10} {total[2]:>10.1f}")


if __name__ == "__main__":
    main()
