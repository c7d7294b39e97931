# IR and power summary of the hand-off
import argparse
import json
import os
import re
import sys

NETS = ("VDD", "VSS")
VIRUS_MARGIN = 1.25
RAIL_LIMIT_PCT = 3.0
CLOCK_LIMIT_PCT = 2.0
POWER_GROUPS = (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"), ("pad", "pad_power_mw"),
                ("total", "power_mw"), ("of which leakage", "leakage_power_mw"))


class Failure(Exception):
    pass


def find(text, pattern, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Failure(f"the clock-cell log has no line for {what}")
    return match


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + "\n     - ".join(str(cell) for cell in row))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-clock", required=True, help="output of scripts/check_ir_clock.py")
    parser.add_argument("--maps", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("TOP", "ROLE", "SIGNOFF"))
    parser.add_argument("--pins", help="the cluster's pin table, for the bumps of each net")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    try:
        with open(options.ir_clock) as stream:
            log = stream.read()
        if not re.search(r"^ir-clock: PASS$", log, re.MULTILINE):
            raise Failure(f"{options.ir_clock} does not end in a pass")
        supply = float(find(log, r"^slice: voltages from .*, supply ([0-9.]+) V$", "the supply").group(1))
        print(f"summary: supply {supply:.3f} V from {options.ir_clock}", flush=True)

        # Rail drops of each level and their sum
        rails = []
        for net in NETS:
            shares = {}
            for _, role, _ in options.level:
                match = find(log, rf"^{role} {net}: worst drop ([0-9.]+) mV, ([0-9.]+)% \(share ([0-9.]+)%\)$",
                             f"the {role} {net} drop")
                shares[role] = (float(match.group(1)), float(match.group(2)), float(match.group(3)))
            total = float(find(log, rf"^{net}: slice and cluster together ([0-9.]+)%", f"the {net} sum").group(1))
            scaled = VIRUS_MARGIN * total
            rails.append([net] + [f"{shares[role][1]:.3f} (share {shares[role][2]:g})" for _, role, _ in options.level]
                         + [f"{total:.3f}", f"{scaled:.3f}", f"{RAIL_LIMIT_PCT:g}",
                            "meets" if scaled <= RAIL_LIMIT_PCT else "misses"])
            print(f"summary: {net} drop {total:.3f}% at the workload, {scaled:.3f}% at {VIRUS_MARGIN:g} times it",
                  flush=True)

        # Clock buffers and gates over both levels
        clocks = []
        for net in NETS:
            match = find(log, rf"^{net}: worst slice clock cell (\S+) drops ([0-9.]+) mV itself; with the cluster's "
                              rf"([0-9.]+) mV at (\S+), ([0-9.]+)%", f"the {net} clock cells")
            own = float(find(log, rf"^{net}: \d+ clock cells of the cluster's own, worst ([0-9.]+)%",
                             f"the cluster's own {net} clock cells").group(1))
            worst = float(match.group(5))
            clocks.append([net, f"{match.group(1)} in {match.group(4)}", match.group(2), match.group(3), f"{worst:.3f}",
                           f"{VIRUS_MARGIN * worst:.3f}", f"{VIRUS_MARGIN * own:.3f}", f"{CLOCK_LIMIT_PCT:g}",
                           "meets" if VIRUS_MARGIN * max(worst, own) <= CLOCK_LIMIT_PCT else "misses"])

        # Maps
        maps = []
        for _, role, _ in options.level:
            for net in NETS:
                path = os.path.join(options.maps, f"ir_{role}_{net}.png")
                if not os.path.isfile(path):
                    raise Failure(f"the map {path} is missing")
                maps.append(os.path.basename(path))

        # Power by group and sign-off's own IR lines
        power = []
        drops = []
        workloads = []
        totals = {}
        for top, role, folder in options.level:
            path = os.path.join(folder, "report.json")
            try:
                with open(path) as stream:
                    report = json.load(stream)
            except (OSError, ValueError) as error:
                raise Failure(f"{path} is not read: {error}")
            figures = report.get("figures", {})
            missing = [key for _, key in POWER_GROUPS if key not in figures]
            if missing:
                raise Failure(f"{path} has no {', '.join(missing)}")
            power.append([top] + [f"{figures[key]:.2f}" for _, key in POWER_GROUPS])
            totals[top] = figures["power_mw"]
            checks = report.get("checks", {})
            items = {item.get("name"): item.get("text", "") for item in checks.get("ir", {}).get("items", [])}
            for net in NETS:
                if f"drop/{net}" not in items:
                    raise Failure(f"{path} has no IR item drop/{net}")
                drops.append([top, net, items[f"drop/{net}"]])
            totals_item = [item.get("text", "") for item in checks.get("power", {}).get("items", [])
                           if item.get("name") == "total"]
            if not totals_item:
                raise Failure(f"{path} has no power total")
            workloads.append(f"{top}: {totals_item[0]}")
            print(f"summary: {top} power {figures['power_mw']:.1f} mW from {path}", flush=True)

        # Bump current at the virus load
        bumps = []
        if options.pins:
            with open(options.pins) as stream:
                pins = stream.read()
            top = options.level[-1][0]
            for net in NETS:
                count = int(find(pins, rf"^{net}: \d+ feed points of \S+ on (\d+) bump pins$", f"{net} bumps").group(1))
                current = VIRUS_MARGIN * totals[top] / supply / count
                bumps.append([net, str(count), f"{VIRUS_MARGIN * totals[top]:.1f}", f"{current:.2f}"])
    except (Failure, OSError, ValueError) as error:
        print(f"summary: FAIL, {error}")
        return 1

    lines = ["IR and power of the hand-off", "============================", ""]
    lines += [f"Static IR drop at the workload of sign-off's power run, in % of the {supply:.2f} V supply, and at "
              f"{VIRUS_MARGIN:g} times that power. The drops of the levels add, since the slice's grid hangs "
              "from the cluster's.", ""]
    lines += table(["Net"] + [f"{role} (%)" for _, role, _ in options.level]
                   + ["Sum (%)", f"At {VIRUS_MARGIN:g} times (%)", "Limit (%)", "Result"], rails)
    lines += ["At the clock buffers and gates: the worst slice clock cell's own drop, with the cluster's drop at the "
              "slice that holds it, and the cluster's own clock cells.", ""]
    lines += table(["Net", "Worst slice clock cell", "Own drop (mV)", "Cluster's drop (mV)", "Sum (%)",
                    f"At {VIRUS_MARGIN:g} times (%)", f"Cluster's own at {VIRUS_MARGIN:g} times (%)", "Limit (%)",
                    "Result"], clocks)
    lines += ["Sign-off's own IR lines:", ""]
    lines += table(["Level", "Net", "Report"], drops)
    lines += ["Power by group at the workload, in mW:", ""]
    lines += table(["Level"] + [name for name, _ in POWER_GROUPS], power)
    lines += [f"* {workload}" for workload in workloads] + [""]
    if bumps:
        lines += [f"Average current a bump at {VIRUS_MARGIN:g} times the workload's power:", ""]
        lines += table(["Net", "Bumps", "Power (mW)", "Current a bump (mA)"], bumps)
    lines += ["Maps: " + ", ".join(maps) + ".", ""]
    with open(options.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"summary: PASS, wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
