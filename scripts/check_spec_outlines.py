# The specification states every outline of the outline table
# Each row's slice and cluster outlines must appear in the specification as "W x H" with the table's three decimals,
# so that the floorplan's printed outline, which the floorplans hold to the table, is the specification's.
import argparse
import sys

from outlines import OutlineError, read_outlines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outlines", required=True)
    parser.add_argument("--spec", required=True)
    options = parser.parse_args()
    failures = []
    try:
        rows = read_outlines(options.outlines)
        text = " ".join(open(options.spec).read().split())
    except (OSError, OutlineError) as error:
        print(f"  fault: {error}")
        print("spec-outlines: FAIL")
        return 1
    if not rows:
        failures.append(f"{options.outlines} states no outline")
    for name, row in rows.items():
        for level in ("slice", "cluster"):
            figure = f"{row[level + '_w']:.3f} x {row[level + '_h']:.3f}"
            found = figure in text
            print(f"{name}: {level} {figure} um {'stated' if found else 'NOT stated'} in {options.spec}")
            if not found:
                failures.append(f"the {level} outline {figure} um of {name} is not in {options.spec}")
    for failure in failures:
        print(f"  fault: {failure}")
    print(f"spec-outlines: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
