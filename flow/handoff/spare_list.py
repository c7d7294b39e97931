# Spare cells of a level by type and place
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="List a level's spare cells from its final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", dest="out", required=True)
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    spares = re.findall(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text, re.M)
    if not spares:
        sys.exit(f"spare-list: {options.def_file} holds no spare cell")

    # Count by type, then list every cell
    counts = {}
    for name, master, x, y, orient in spares:
        counts[master] = counts.get(master, 0) + 1
    with open(options.out, "w") as stream:
        stream.write(f"# Spare cells of {options.top}, from {options.def_file}\n")
        stream.write(f"# {len(spares)} cells; by type: {', '.join(f'{master} {count}' for master, count in sorted(counts.items()))}\n")
        stream.write("# A name's group (spare_gNNN) holds its ties; the lower left corner is in um\n")
        stream.write("# name cell x y orientation\n")
        for name, master, x, y, orient in sorted(spares):
            stream.write(f"{name} {master} {int(x) / units:.3f} {int(y) / units:.3f} {orient}\n")
    print(f"spare-list: {options.top}: {len(spares)} spare cells written to {options.out}")


if __name__ == "__main__":
    main()
