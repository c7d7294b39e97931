# Spare cells of a level by type and place, and which of them an ECO has taken into use
# A spare other than a tie cell is in use when its output pin is on a net; an unused spare's outputs are open, since
# its inputs are tied and nothing may read it.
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

    # Output pins of spares that sit on a net, from the NETS section
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"spare-list: {options.def_file} has no NETS section")
    outputs = {"Y", "QN", "Q", "GCLK"}
    in_use = {name for name, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", nets.group(1))
              if pin in outputs and not re.search(r"_(high|low)$", name)}
    unknown = in_use - {name for name, *_ in spares}
    if unknown:
        sys.exit(f"spare-list: nets name spares that are not placed: {', '.join(sorted(unknown)[:5])}")

    # Count by type, then list every cell
    counts = {}
    for name, master, x, y, orient in spares:
        counts[master] = counts.get(master, 0) + 1
    with open(options.out, "w") as stream:
        stream.write(f"# Spare cells of {options.top}, from {options.def_file}\n")
        stream.write(f"# {len(spares)} cells; by type: {', '.join(f'{master} {count}' for master, count in sorted(counts.items()))}\n")
        stream.write(f"# {len(in_use)} in use, their output on a net: {', '.join(sorted(in_use)) or 'none'}\n")
        stream.write("# A name's group (spare_gNNN) holds its ties; the lower left corner is in um\n")
        stream.write("# name cell x y orientation state (free, or used where an ECO took it)\n")
        for name, master, x, y, orient in sorted(spares):
            state = "used" if name in in_use else "free"
            stream.write(f"{name} {master} {int(x) / units:.3f} {int(y) / units:.3f} {orient} {state}\n")
    print(f"spare-list: {options.top}: {len(spares)} spare cells, {len(in_use)} in use, written to {options.out}")


if __name__ == "__main__":
    main()
