# Give one bump the other net
import re
import sys


def main():
    source, target, shift_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lines = open(source).read().split("\n")
    units = 1000
    start = end = None
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("PINS "):
            start = index
        elif line.startswith("END PINS"):
            end = index
    if start is None or end is None:
        sys.exit(f"{source} has no PINS section")
    heads = {name: index for index in range(start, end)
             for name in ("VDD", "VSS") if re.match(rf"^\s*- {name} \+ NET {name} ", lines[index])}
    if set(heads) != {"VDD", "VSS"}:
        sys.exit(f"{source} lacks a VDD or VSS pin")
    port = heads["VDD"] + 1
    if "+ PORT" not in lines[port] or "LAYER M9" not in lines[port + 1] or "FIXED" not in lines[port + 2]:
        sys.exit(f"the VDD pin of {source} does not start with an M9 port")
    block = lines[port:port + 3]
    match = re.search(r"FIXED \( (-?\d+) (-?\d+) \)", block[2])
    x = int(match.group(1)) + round(shift_um * units)
    block[2] = block[2][:match.start()] + f"FIXED ( {x} {match.group(2)} )" + block[2][match.end():]
    del lines[port:port + 3]
    insert = heads["VSS"] + (1 if heads["VSS"] < port else -2)
    lines[insert:insert] = block
    print(f"moved the VDD bump at ({match.group(1)}, {match.group(2)}) to VSS, {shift_um:g} um east")
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
