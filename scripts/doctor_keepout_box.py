# Move the keep-out's edges
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--floorplan", help="floorplan record whose keep-out line names the box")
    parser.add_argument("--floorplan-out", help="copy of the record with the moved box")
    parser.add_argument("--south", type=float, default=0.0, help="move of the south edge in um, north positive")
    parser.add_argument("--north", type=float, default=0.0, help="move of the north edge in um, north positive")
    options = parser.parse_args()

    # Find the box as the placement blockage that every keep-out layer repeats
    text = open(options.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not section:
        sys.exit(f"{options.def_path} has no blockages")
    placement = re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", section.group(1))
    if len(placement) != 1:
        sys.exit(f"{options.def_path} has {len(placement)} placement blockages, not one")
    old = tuple(int(value) for value in placement[0])
    new = (old[0], old[1] + round(options.south * units), old[2], old[3] + round(options.north * units))
    old_rect = "( {} {} ) ( {} {} )".format(*old)
    new_rect = "( {} {} ) ( {} {} )".format(*new)
    body = section.group(1)
    count = body.count(old_rect)
    doctored = text[:section.start(1)] + body.replace(old_rect, new_rect) + text[section.end(1):]
    open(options.out, "w").write(doctored)
    print(f"moved {count} keep-out blockages from {old_rect} to {new_rect} in {options.out}")

    # Write the record with the same box
    if options.floorplan:
        lines = []
        moved = False
        for line in open(options.floorplan):
            if line.split()[:1] == ["keepout_um"]:
                line = "keepout_um {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*(value / units for value in new))
                moved = True
            lines.append(line)
        if not moved:
            sys.exit(f"{options.floorplan} records no keep-out")
        open(options.floorplan_out, "w").writelines(lines)
        print(f"wrote the moved box to {options.floorplan_out}")


if __name__ == "__main__":
    main()
