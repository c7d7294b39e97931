# SLVT share by level
import argparse
import re

from layout_files import CheckFailure, is_physical, need, read_def, read_lefs, run, step

CELL = re.compile(r"^\s*([A-Za-z][\w]*_ASAP7_75t_(?:L|SL|R|SRAM))\s+(\S+)\s*\(", re.M)
SPARE = re.compile(r"^\\?spare_")


# Masters of a netlist's cells, the spares aside
def count(netlist, macros):
    if netlist.endswith(".def"):
        masters = [part["master"] for part in read_def(netlist)["components"]
                   if CELL.match(f" {part['master']} x (") and not SPARE.match(part["name"])]
    else:
        masters = [master for master, name in CELL.findall(open(need(netlist, "final netlist")).read())
                   if not SPARE.match(name)]
    cells = slvt = 0
    for master in masters:
        if is_physical(master, macros):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    if cells == 0:
        raise CheckFailure(f"{netlist} holds no standard cell")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--limit-pct", type=float, default=28.0)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    def body():
        failures = []
        macros = read_lefs(options.lef)
        levels = {}
        for name, netlist in (("slice", options.slice), ("cluster top", options.cluster)):
            step(f"counting cells of the {name} in {netlist}")
            try:
                levels[name] = count(netlist, macros)
            except CheckFailure as error:
                failures.append(str(error))
        if len(levels) == 2:
            cells = levels["cluster top"][0] + options.copies * levels["slice"][0]
            slvt = levels["cluster top"][1] + options.copies * levels["slice"][1]
            levels[f"cluster with {options.copies} slices"] = (cells, slvt)
        for name, (cells, slvt) in levels.items():
            share = 100.0 * slvt / cells
            step(f"{name}: {slvt} of {cells} cells are SLVT, {share:.2f}% (limit {options.limit_pct:g}%)")
            if share > options.limit_pct:
                failures.append(f"{name} has {share:.2f}% SLVT cells, over {options.limit_pct:g}%")
        return failures

    run("slvt-share", body)


if __name__ == "__main__":
    main()
