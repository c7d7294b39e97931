# Copy of the placed cluster with the rows of the first spare base, for the row rail check's fault run
# That base split only the rows that touch the keep-out, at the keep-out's own edges, while the grid cut the rails
# of the rows above and below it and a margin on each side: this copy joins every other split row again and ends
# the touching rows at the keep-out.
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Give a DEF the first spare base's rows around the keep-out")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--keepout", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--row-height", type=float, default=0.27)
    options = parser.parse_args()

    text = open(options.source).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = (round(value * units) for value in options.keepout)
    height = round(options.row_height * units)
    pattern = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", re.M)
    rows = [match for match in pattern.finditer(text)]
    by_y = {}
    for match in rows:
        by_y.setdefault(int(match.group(4)), []).append(match)
    changed = 0
    lines = []
    for y, group in sorted(by_y.items()):
        group.sort(key=lambda match: int(match.group(3)))
        first, last = group[0], group[-1]
        step = int(first.group(7))
        start = int(first.group(3))
        end = int(last.group(3)) + int(last.group(6)) * step
        name = re.sub(r"_(west|east)$", "", first.group(1))
        site, orient = first.group(2), first.group(5)
        if len(group) == 2 and y + height >= y1 and y <= y2:
            lines.append(f"ROW {name}_west {site} {start} {y} {orient} DO {(x1 - start) // step} BY 1 STEP {step} 0 ;")
            lines.append(f"ROW {name}_east {site} {x2} {y} {orient} DO {(end - x2) // step} BY 1 STEP {step} 0 ;")
            changed += int(int(first.group(3)) + int(first.group(6)) * step != x1 or int(last.group(3)) != x2)
        elif len(group) == 2:
            lines.append(f"ROW {name} {site} {start} {y} {orient} DO {(end - start) // step} BY 1 STEP {step} 0 ;")
            changed += 1
        else:
            lines += [match.group(0) for match in group]
    if not changed:
        sys.exit("doctor-rows: no row differs from the first spare base's rule")
    spans = [(match.start(), match.end()) for match in rows]
    head = text[:spans[0][0]]
    tail = text[spans[-1][1]:]
    between = text[spans[0][0]:spans[-1][1]]
    if len(pattern.sub("", between).split()) != 0:
        sys.exit("doctor-rows: the DEF's rows are not one block of ROW statements")
    with open(options.target, "w") as stream:
        stream.write(head + "\n".join(lines) + tail)
    print(f"doctor-rows: {changed} rows given the first spare base's split, wrote {options.target}")


if __name__ == "__main__":
    main()
