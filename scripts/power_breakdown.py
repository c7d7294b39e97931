# Power breakdown of a level from its sign-off run's power reports: by group and by kind
#
# Reads, in the sign-off run's folder of one configuration:
#   report.json             the power check's figures (totals by kind and by group) and its workload
#   power/instances.tsv     each leaf instance's internal, switching and leakage power, in W
#   power/clocks.log        the sign-off's grouping lines: GROUP sequential NAME and GROUP clock NAME
# and writes one table, in mW, of the groups (registers, clock network, combinational logic, label banks, and at the
# top the slices, each counted with its own run) against the kinds (internal, switching, leakage).
# A clock network instance is one with an output that carries a clock; a register is a sequential instance outside
# the clock network; label banks are the SRAM macros; the rest is combinational logic.
# The step fails when a file or a figure is missing, a line does not parse, or the table's sums miss the report's
# totals by kind or its clock, sequential and combinational groups by more than 0.5% of the level's power.
import argparse
import collections
import json
import os
import sys

KINDS = ("internal", "switching", "leakage")
GROUPS = ("registers", "clock network", "combinational logic", "label banks", "slices")
TOLERANCE = 0.005


class BreakdownError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing: {path}")
    return path


def read_groups(path):
    clock, sequential = set(), set()
    for number, line in enumerate(open(need(path)), 1):
        if not line.startswith("GROUP "):
            continue
        words = line.split(None, 2)
        if len(words) != 3 or words[1] not in ("clock", "sequential"):
            raise BreakdownError(f"{path}:{number}: unparsed grouping line: {line.strip()}")
        (clock if words[1] == "clock" else sequential).add(words[2].strip())
    if not clock or not sequential:
        raise BreakdownError(f"{path}: no clock or no sequential grouping lines")
    return clock, sequential


def classify(name, cell, clock, sequential, macros, slice_cell):
    # The sign-off's sequential list holds the SRAMs too, since they have clock pins; its groups put macros first
    if cell == slice_cell:
        return "slices"
    if cell in macros:
        return "label banks"
    if name in clock:
        return "clock network"
    if name in sequential:
        return "registers"
    return "combinational logic"


def breakdown(run, macros, slice_cell):
    report = json.load(open(need(os.path.join(run, "report.json"))))
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{run}/report.json: no figure {', '.join(missing)}")
    total_item = next((item for item in report.get("checks", {}).get("power", {}).get("items", [])
                       if item.get("name") == "total"), None)
    if total_item is None:
        raise BreakdownError(f"{run}/report.json: the power check has no total item")
    clock, sequential = read_groups(os.path.join(run, "power", "clocks.log"))
    table = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    counts = collections.Counter()
    clock_cells = collections.Counter()
    cell_counts = collections.Counter()
    path = need(os.path.join(run, "power", "instances.tsv"))
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: unparsed line")
            name, cell = fields[0], fields[1]
            try:
                values = [float(value) * 1e3 for value in fields[2:5]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed power figures")
            group = classify(name, cell, clock, sequential, macros, slice_cell)
            cell_counts[cell] += 1
            for kind, value in zip(KINDS, values):
                table[group][kind] += value
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            counts[group] += 1
            if group == "clock network":
                clock_cells[cell] += 1
    return report, figures, total_item["text"], table, counts, clock_cells, cell_counts


def compare(name, figures, table, slice_power, stated_banks):
    level = figures["power_mw"]
    misses = []

    def near(what, mine, theirs):
        if abs(mine - theirs) > TOLERANCE * level:
            misses.append(f"{name}: {what} sums to {mine:.3f} mW, the report gives {theirs:.3f} mW")

    own = {group: sum(table[group].values()) for group in GROUPS}
    # At the top the report's kinds cover the top's own cells; each slice counts with its own run's total
    for kind in KINDS:
        near(kind, sum(table[group][kind] for group in GROUPS if group != "slices"), figures[f"{kind}_power_mw"])
    near("clock network", own["clock network"], figures["clock_power_mw"])
    near("registers", own["registers"], figures["sequential_power_mw"])
    near("combinational logic", own["combinational logic"], figures["combinational_power_mw"])
    near("label banks and slices", own["label banks"] + stated_banks + slice_power, figures["macro_power_mw"])
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off run's folder of one configuration, with its label")
    parser.add_argument("--macro", action="append", default=[], help="an SRAM macro's cell name")
    parser.add_argument("--limits", required=True, help="the slice's limits, for the SRAMs' stated power (macro_mw)")
    parser.add_argument("--slice-cell", default="gce_slice", help="the partition's cell name at the top")
    parser.add_argument("--slices", type=int, default=0, help="slices at the top")
    parser.add_argument("--out", required=True, help="the table, as reStructuredText")
    args = parser.parse_args()
    rows, notes, misses = [], [], []
    slice_total = None
    try:
        import tomllib
        limits = tomllib.load(open(need(args.limits), "rb"))
        stated = limits.get("power", {}).get("macro_mw", {})
        missing = [macro for macro in args.macro if not isinstance(stated.get(macro), (int, float))]
        if missing:
            raise BreakdownError(f"{args.limits}: no power.macro_mw for {', '.join(missing)}")
        for entry in args.run:
            label, _, folder = entry.partition("=")
            report, figures, total_text, table, counts, clock_cells, cell_counts = breakdown(folder, set(args.macro),
                                                                                 args.slice_cell)
            top = counts["slices"] > 0
            if top:
                if slice_total is None:
                    raise BreakdownError(f"{label}: give the slice's run before the top's")
                if counts["slices"] != args.slices:
                    raise BreakdownError(f"{label}: {counts['slices']} slices, expected {args.slices}")
            slice_power = slice_total * counts["slices"] if top else 0.0
            stated_banks = sum(cell_counts[macro] * stated[macro] for macro in args.macro)
            misses += compare(label, figures, table, slice_power, stated_banks)
            own = sum(table[group][kind] for group in GROUPS if group != "slices" for kind in KINDS) + stated_banks
            for group in GROUPS:
                if group == "slices":
                    continue
                cells = table[group]
                total = sum(cells.values())
                rows.append([label, group, f"{counts[group]:,}", *(f"{cells[kind]:.3f}" for kind in KINDS),
                             f"{total:.3f}", f"{100 * total / own:.1f}%" if own else "-"])
            if stated_banks:
                rows.append([label, "label banks, stated power ("
                             + ", ".join(f"{stated[m]:.1f} mW each {m}" for m in args.macro if cell_counts[m])
                             + ", power.macro_mw)", f"{counts['label banks']:,}", "-", "-", "-",
                             f"{stated_banks:.3f}", f"{100 * stated_banks / own:.1f}%"])
            rows.append([label, "level's own cells", f"{sum(counts[g] for g in GROUPS if g != 'slices'):,}",
                         *(f"{sum(table[g][kind] for g in GROUPS if g != 'slices'):.3f}" for kind in KINDS),
                         f"{own:.3f}", "100.0%"])
            if top:
                rows.append([label, f"slices ({counts['slices']} at {slice_total:.3f} mW, their own runs)",
                             f"{counts['slices']}", "-", "-", "-", f"{slice_power:.3f}", "-"])
            gates = sum(number for cell, number in clock_cells.items() if cell.startswith("ICG"))
            buffers = sum(clock_cells.values()) - gates
            notes.append(f"{label}: {total_text}; report's total {figures['power_mw']:.3f} mW; clock network "
                         f"{sum(table['clock network'].values()):.3f} mW, {100 * sum(table['clock network'].values()) / own:.1f}% "
                         f"of the level's own cells, in {buffers:,} buffers and inverters and {gates:,} clock gates "
                         f"({', '.join(f'{n:,} {c}' for c, n in sorted(clock_cells.items(), key=lambda x: -x[1])[:6])})")
            if not top:
                slice_total = figures["power_mw"]
    except BreakdownError as error:
        print(f"power-breakdown: FAIL: {error}")
        return 1
    header = ["level", "group", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
              "share of own"]
    with open(args.out, "w") as out:
        out.write(".. Generated by scripts/power_breakdown.py from the sign-off runs' power reports; do not edit.\n\n")
        out.write(".. list-table:: Power at the workload by group and kind\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            out.write("   * - " + "\n     - ".join(row) + "\n")
        out.write("\n")
        for note in notes:
            out.write(f"- {note}\n")
    for note in notes:
        print(f"power-breakdown: {note}")
    if misses:
        for miss in misses:
            print(f"power-breakdown: FAIL: {miss}")
        return 1
    print(f"power-breakdown: PASS, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
