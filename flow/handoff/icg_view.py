# Clock-gate view of a kit sequential library
import argparse
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Copy the library without the condition on the clock gates' CLK to GCLK arcs
# The kit conditions the gated clock on (ENA) + (!ENA * SE). With the scan enable held at 1 the timer reads that as
# cut, so every register behind a gate loses its clock in shift mode, where the gate does pass the clock.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("library")
    parser.add_argument("output")
    options = parser.parse_args()

    cell = None
    pin = None
    group = None
    dropped = 0
    with open_text(options.library) as stream, open(options.output, "w") as out:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                cell = match.group(1)
                pin = None
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*(timing|internal_power|leakage_power)\s*\(", line)
            if match:
                group = match.group(1)
            if (cell or "").startswith("ICG") and pin == "GCLK" and group == "timing" \
                    and re.match(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;', line):
                dropped += 1
                continue
            out.write(line)
    print(f"icg-view: {options.output}, {dropped} conditions dropped")
    if not dropped:
        print(f"icg-view: FAIL, {options.library} has no conditioned clock-gate arc")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
