# Sign-off run behind a hand-off
import argparse
import hashlib
import json
import os
import sys

# Inputs whose content the hand-off must share with the run
CHECKED = ("build/", "constraints/")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--verdicts", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    failures = []
    lines = []
    try:
        with open(options.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"signoff-run: FAIL, {options.report} is not read: {error}")
        return 1
    verdict = report.get("verdict")
    print(f"signoff-run: {options.report} of {report.get('name')}, verdict {verdict}", flush=True)
    if verdict not in options.verdicts:
        failures.append(f"the verdict {verdict} is not one of {' '.join(options.verdicts)}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        failures.append("the report lists no inputs")
        inputs = {}

    # Compare each recorded layout, view and constraint file with the one here
    checked = 0
    for name, recorded in sorted(inputs.items()):
        if not name.startswith(CHECKED):
            continue
        path = os.path.join(options.build, name[len("build/"):]) if name.startswith("build/") else name
        if not os.path.isfile(path):
            failures.append(f"{path}, which the run read, is missing")
            continue
        if sha256(path) != recorded:
            failures.append(f"{path} differs from the file that the run read")
            continue
        checked += 1
        lines.append(f"same {name} {recorded}")
    if not checked:
        failures.append("the report records no layout or constraint file")
    print(f"signoff-run: {checked} layout, view and constraint files are the ones the run read", flush=True)

    for failure in failures:
        print(f"  fault: {failure}")
    if failures:
        print("signoff-run: FAIL")
        return 1
    with open(options.output, "w") as stream:
        stream.write(f"report {options.report}\nverdict {verdict}\n" + "\n".join(lines) + "\n")
    print("signoff-run: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
