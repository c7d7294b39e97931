# Write a copy of a DEF whose DIEAREA is another outline's, for the outline checks' fault runs
# Usage: doctor_outline.py IN.def OUT.def --width W --height H, in um; or --step-x/--step-y to widen the die by that
# much. Only the DIEAREA line changes.
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=float)
    parser.add_argument("--height", type=float)
    parser.add_argument("--step-x", type=float, default=0.0)
    parser.add_argument("--step-y", type=float, default=0.0)
    options = parser.parse_args()
    units = None
    changed = 0
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA") and units:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                width = options.width if options.width is not None else (max(numbers[0::2]) - min(numbers[0::2])) / units
                height = options.height if options.height is not None else (max(numbers[1::2]) - min(numbers[1::2])) / units
                width += options.step_x
                height += options.step_y
                line = f"DIEAREA ( 0 0 ) ( {round(width * units)} {round(height * units)} ) ;\n"
                changed += 1
            target.write(line)
    if changed != 1:
        print(f"doctor_outline: {options.source} has {changed} DIEAREA lines after UNITS, not one", file=sys.stderr)
        return 1
    print(f"doctor_outline: {options.target} has the die {width:.3f} x {height:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
