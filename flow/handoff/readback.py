# Port timing of the hand-off views against sign-off
import argparse
import json
import math
import os
import re
import sys

CHECKS = {"max": "setup", "min": "hold"}
SUMMARY_KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "setup_endpoints", "hold_endpoints",
                "setup_excepted_endpoints")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    return path


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


# Read the read-back session's endpoints and ports
def read_readback(path):
    ports = {}
    ends = {"setup": {}, "hold": {}}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] in ends and len(fields) == 5:
                ends[fields[0]][fields[2]] = (float(fields[1]), fields[3])
            else:
                raise Failure(f"{path} line {number} is not read: {line.strip()[:80]!r}")
    if not ports or not ends["setup"]:
        raise Failure(f"{path} holds no ports or no setup endpoints")
    return ports, ends


# Read sign-off's slack of every endpoint, in ps
def read_signoff(path):
    ends = {"setup": {}, "hold": {}}
    with open(need(path)) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in CHECKS:
                raise Failure(f"{path}: slack line not read: {line.strip()[:80]!r}")
            ends[CHECKS[fields[1]]][fields[5]] = (1e3 * float(fields[4]), fields[6])
    if not ends["setup"] or not ends["hold"]:
        raise Failure(f"{path} holds no slack lines")
    return ends


def read_summary(path):
    values = {}
    with open(need(path)) as stream:
        for line in stream:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    for key in SUMMARY_KEYS:
        if key not in values:
            raise Failure(f"{path} has no {key}")
    return values


# Compare the endpoints of one check that a port starts or ends
# An endpoint counts when its worst path starts at an input or ends at an output on either side, and both sides must
# time it within the tolerance.
def compare(check, signoff, readback, ports, tolerance, groups, failures, label):
    def port_of(end, start):
        if ports.get(end) == "output":
            return end
        if ports.get(start) == "input":
            return start
        return None

    endpoints = {}
    for side in (signoff, readback):
        for end, (_, start) in side.items():
            port = port_of(end, start)
            if port:
                endpoints.setdefault(end, port)
    if not endpoints:
        failures.append(f"{label} {check}: no endpoint on a port path")
        return None
    worst = None
    worst_slack = (math.inf, math.inf)
    for end, port in sorted(endpoints.items()):
        if end not in signoff or end not in readback:
            side = "sign-off" if end not in signoff else "the read-back"
            failures.append(f"{label} {check}: {end} is not timed by {side}")
            continue
        ours, theirs = readback[end][0], signoff[end][0]
        difference = ours - theirs
        if abs(difference) > tolerance:
            failures.append(f"{label} {check}: {end} has {ours:.3f} ps against sign-off's {theirs:.3f} ps, "
                            f"{difference:+.3f} ps")
        group = groups.setdefault((label, check, bus(port)), [math.inf, math.inf, 0.0, 0])
        group[0] = min(group[0], theirs)
        group[1] = min(group[1], ours)
        group[2] = max(group[2], abs(difference))
        group[3] += 1
        if worst is None or abs(difference) > abs(worst[2]):
            worst = (end, len(endpoints), difference)
        worst_slack = (min(theirs, worst_slack[0]), min(ours, worst_slack[1]))
    if worst is None:
        return None
    return worst, worst_slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("TOP", "READBACK", "SIGNOFF"))
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    failures = []
    rows = []
    groups = {}
    summaries = []
    for top, readback_dir, signoff_dir in options.level:
        try:
            report = json.load(open(need(os.path.join(signoff_dir, "report.json"))))
            figures = report.get("figures", {})
            print(f"readback: {top} against {signoff_dir}, verdict {report.get('verdict')}", flush=True)
        except (Failure, ValueError) as error:
            failures.append(f"{top}: {error}")
            continue
        for mode in options.modes:
            for corner in options.corners:
                label = f"{top} {mode} {corner}"
                try:
                    ports, ours = read_readback(os.path.join(readback_dir, mode, corner, "endpoints.tsv"))
                    summary = read_summary(os.path.join(readback_dir, mode, corner, "summary.txt"))
                    summaries.append([top, mode, corner] + [summary.get(key, "") for key in SUMMARY_KEYS])
                    theirs = read_signoff(os.path.join(signoff_dir, "timing", mode, corner, "sta.tsv"))
                except Failure as error:
                    failures.append(f"{label}: {error}")
                    continue
                for check in ("setup", "hold"):
                    figure = f"{check}_slack_{mode}_{corner}_ns"
                    if figure not in figures:
                        failures.append(f"{label}: report.json has no {figure}")
                        continue
                    whole = (float(summary[f"{check}_wns_ps"]), 1e3 * figures[figure])
                    if abs(whole[0] - whole[1]) > options.tolerance_ps:
                        failures.append(f"{label} {check}: worst slack {whole[0]:.3f} ps against sign-off's "
                                        f"{whole[1]:.3f} ps")
                    result = compare(check, theirs[check], ours[check], ports, options.tolerance_ps, groups,
                                     failures, label)
                    if result is None:
                        continue
                    (end, count, difference), (signoff_worst, readback_worst) = result
                    rows.append((top, mode, corner, check, count, signoff_worst, readback_worst, difference, end,
                                 whole[1], whole[0]))
                    print(f"readback: {label} {check}: {count} port endpoints, worst {readback_worst:.3f} ps "
                          f"against {signoff_worst:.3f} ps, largest difference {difference:+.3f} ps at {end}",
                          flush=True)

    # Write the tables
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "readback.rst"), "w") as stream:
        stream.write("Read-back of the hand-off views\n===============================\n\n")
        stream.write(f"Port endpoints timed from the hand-off netlist, parasitics and constraints, against sign-off's "
                     f"own timing. The tolerance is {options.tolerance_ps:g} ps.\n\n")
        stream.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["Level", "Mode", "Corner", "Check", "Port endpoints", "Worst port slack, sign-off (ps)",
                  "Worst port slack, read-back (ps)", "Largest difference (ps)", "Worst slack, sign-off (ps)",
                  "Worst slack, read-back (ps)"]
        for row in [header] + [[top, mode, corner, check, str(count), f"{signoff_worst:.3f}", f"{readback_worst:.3f}",
                                f"{difference:+.3f}", f"{whole_signoff:.3f}", f"{whole_readback:.3f}"]
                               for top, mode, corner, check, count, signoff_worst, readback_worst, difference, _,
                               whole_signoff, whole_readback in rows]:
            stream.write("   * - " + "\n     - ".join(row) + "\n")
    with open(os.path.join(options.out, "timing.rst"), "w") as stream:
        stream.write("Timing of the hand-off views\n============================\n\n")
        stream.write("Each level, mode and corner timed from its hand-off netlist, parasitics and constraints. An "
                     "excepted endpoint is one whose worst setup path is bounded by a maximum delay.\n\n")
        stream.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["Level", "Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Hold WNS (ps)", "Hold TNS (ps)",
                  "Setup endpoints", "Hold endpoints", "Excepted endpoints"]
        for row in [header] + summaries:
            stream.write("   * - " + "\n     - ".join(row) + "\n")
    with open(os.path.join(options.out, "readback_ports.tsv"), "w") as stream:
        stream.write("level\tmode\tcorner\tcheck\tport\tendpoints\tsignoff_ps\treadback_ps\tlargest_difference_ps\n")
        for (label, check, port), (theirs, ours, difference, count) in sorted(groups.items()):
            stream.write("\t".join(label.split() + [check, port, str(count), f"{theirs:.3f}", f"{ours:.3f}",
                                                    f"{difference:.3f}"]) + "\n")

    for failure in failures[:40]:
        print(f"  fault: {failure}")
    if len(failures) > 40:
        print(f"  and {len(failures) - 40} more")
    print(f"readback: {'FAIL' if failures else 'PASS'}, tables in {options.out}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
