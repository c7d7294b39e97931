# Copy of a layout without the spare groups of one region, or with one spare pin cut off its net, for the spare
# check's fault runs
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Remove the spare cells that stand in one DEF region")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--region", help="a region of the DEF's REGIONS section")
    parser.add_argument("--box", nargs=4, type=float, help="or a box in um: x1 y1 x2 y2")
    parser.add_argument("--cut-pin", nargs=2, metavar=("COMPONENT", "PIN"),
                        help="or take one pin of a spare off its net and keep every component")
    options = parser.parse_args()

    text = open(options.source).read()
    if options.cut_pin:
        component, pin = options.cut_pin
        if not component.startswith("spare_"):
            sys.exit(f"doctor-spares: {component} is not a spare")
        head, rest = text.split("\nNETS ", 1)
        cut, count = re.subn(rf"\(\s*{re.escape(component)}\s+{re.escape(pin)}\s*\)", "", rest, count=1)
        if not count:
            sys.exit(f"doctor-spares: the DEF's nets do not hold {component}/{pin}")
        with open(options.target, "w") as stream:
            stream.write(head + "\nNETS " + cut)
        print(f"doctor-spares: took {component}/{pin} off its net, wrote {options.target}")
        return

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    boxes = []
    if options.box:
        boxes = [tuple(round(value * units) for value in options.box)]
        options.region = "the box " + " ".join(f"{value:g}" for value in options.box)
    elif regions and options.region:
        for statement in regions.group(1).split(";"):
            words = statement.split()
            if len(words) > 1 and words[0] == "-" and words[1] == options.region:
                boxes = [tuple(map(int, box)) for box in
                         re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
    if not boxes:
        sys.exit(f"doctor-spares: the DEF has no region {options.region}")

    # Drop each spare component whose origin lies in the region
    head, rest = text.split("\nCOMPONENTS ", 1)
    section, tail = rest.split("\nEND COMPONENTS", 1)
    lines = section.split("\n")
    kept = []
    removed = 0
    statement = []
    for line in lines[1:]:
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        joined = " ".join(statement)
        statement = []
        words = joined.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined)
        if words[1].startswith("spare_") and place:
            x, y = int(place.group(1)), int(place.group(2))
            if any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in boxes):
                removed += 1
                continue
        kept.append(joined)
    if not removed:
        sys.exit(f"doctor-spares: no spare cell stands in region {options.region}")
    with open(options.target, "w") as stream:
        stream.write(head + f"\nCOMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\nEND COMPONENTS" + tail)
    print(f"doctor-spares: removed {removed} spare cells in region {options.region}, wrote {options.target}")


if __name__ == "__main__":
    main()
