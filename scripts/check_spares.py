# Spare cells of a level against the specification
import argparse
import re

from layout_files import CheckFailure, is_physical, need, read_def, read_lefs, run, step

SPARE_PREFIX = "spare_"
TABLE_TITLE = "Spare cells by level"


# Read the specification's table of spare cells: one row a level, the groups, a count a cell type and the
# largest distance
def stated_spares(path, level):
    lines = open(need(path, "specification")).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == f".. list-table:: {TABLE_TITLE}"), None)
    if start is None:
        raise CheckFailure(f"{path} has no table '{TABLE_TITLE}'")
    rows = []
    for line in lines[start + 1:]:
        if line.strip() and not line.startswith(" "):
            break
        match = re.match(r"\s*(\*\s+)?-\s+(.*)$", line)
        if not match:
            continue
        if match.group(1):
            rows.append([])
        if not rows:
            raise CheckFailure(f"{path}: the table '{TABLE_TITLE}' has a cell before its first row")
        rows[-1].append(match.group(2).strip())
    if len(rows) < 2:
        raise CheckFailure(f"{path}: the table '{TABLE_TITLE}' has no rows")
    header = rows[0]
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckFailure(f"{path}: a row of '{TABLE_TITLE}' has {len(row)} cells for {len(header)} columns")
        if row[0] == level:
            return dict(zip(header, row))
    raise CheckFailure(f"{path}: the table '{TABLE_TITLE}' has no row for {level}")


# Read the connections of a DEF's NETS section: the net of each (component, pin)
def read_connections(path):
    pins = {}
    section = False
    name = None
    open_statement = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not section:
                if stripped.startswith("NETS "):
                    section = True
                continue
            if stripped.startswith("END NETS"):
                return pins
            if stripped.startswith("- "):
                words = stripped.split()
                name = words[1]
                open_statement = True
                stripped = " ".join(words[2:])
            if not open_statement:
                continue
            head = stripped.split(" + ")[0] if not stripped.startswith("+") else ""
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins[(component.replace("\\", ""), pin)] = name
            if stripped.startswith("+") or " + " in stripped or stripped.endswith(";"):
                open_statement = False
    raise CheckFailure(f"{path} has no complete NETS section")


def read_used(path):
    used = set()
    for line in open(need(path, "ECO plan")):
        words = line.split()
        if len(words) > 1 and words[0] == "spare":
            used.add(words[1])
    if not used:
        raise CheckFailure(f"the ECO plan {path} names no spare")
    return used


def number(text, what):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        raise CheckFailure(f"the specification's {what} is not a number: '{text}'")


def check(options):
    stated = stated_spares(options.spec, options.level)
    macros = read_lefs(options.lef)
    design = read_def(options.def_file)
    failures = []

    # Sort the components into spares by group and logic cells
    groups = {}
    logic = []
    unknown = set()
    for component in design["components"]:
        master = component["master"]
        info = macros.get(master)
        if info is None:
            unknown.add(master)
            continue
        if info["class"].startswith("BLOCK") or is_physical(master, macros):
            continue
        if component["x"] is None:
            failures.append(f"{component['name']} is not placed")
            continue
        width, height = info["size"]
        centre = (component["x"] + width / 2, component["y"] + height / 2)
        if component["name"].startswith(SPARE_PREFIX):
            match = re.match(rf"{SPARE_PREFIX}(g\d+)_", component["name"])
            if not match:
                failures.append(f"spare {component['name']} names no group")
                continue
            groups.setdefault(match.group(1), []).append((master, centre))
        else:
            logic.append((component["name"], centre))
    if unknown:
        raise CheckFailure(f"no LEF gives {', '.join(sorted(unknown)[:5])}")

    # Every input of an unused spare, its clock included, is on its group's tie net, and no output of an unused
    # spare other than a tie is connected; the spares that an ECO's plan names are passed over
    used = read_used(options.used) if options.used else set()
    connections = read_connections(options.def_file)
    members = {}
    for component in design["components"]:
        match = re.match(rf"{SPARE_PREFIX}(g\d+)_", component["name"])
        if match:
            members.setdefault(match.group(1), []).append(component)
    off_tie = []
    driving = []
    missing_used = sorted(used - {component["name"] for component in design["components"]})
    if missing_used:
        failures.append(f"the ECO plan names spares that the layout lacks: {', '.join(missing_used[:5])}")
    for group, components in members.items():
        ties = {connections.get((component["name"], pin)) for component in components
                if re.match(r"^TIE(HI|LO)", component["master"])
                for pin, info in macros[component["master"]]["pins"].items() if info["direction"] == "OUTPUT"}
        ties.discard(None)
        for component in components:
            if component["name"] in used or re.match(r"^TIE(HI|LO)", component["master"]):
                continue
            for pin, info in macros[component["master"]]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = connections.get((component["name"], pin))
                if info["direction"] == "OUTPUT":
                    if net is not None:
                        driving.append(f"{component['name']}/{pin} drives {net}")
                elif net not in ties:
                    off_tie.append(f"{component['name']}/{pin} " + (f"is on {net}" if net else "is unconnected"))
    step(f"{options.level}: {sum(len(components) for components in members.values())} spare cells in "
         f"{len(members)} groups, {len(used)} named by the ECO's plan; {len(off_tie)} inputs off their group's tie "
         f"nets, {len(driving)} outputs connected")
    if off_tie:
        failures.append(f"{len(off_tie)} inputs of unused spares are off their group's tie nets, such as {off_tie[0]}")
    if driving:
        failures.append(f"{len(driving)} outputs of unused spares are connected, such as {driving[0]}")
    if not logic:
        raise CheckFailure(f"{options.def_file} holds no logic cells")

    # Compare the groups and the count of each cell type
    count = len(groups)
    expected = int(number(stated["Groups"], "group count"))
    step(f"{options.level}: {count} spare groups, stated {expected}")
    if count != expected:
        failures.append(f"{count} spare groups, the specification states {expected}")
    spares = [master for members in groups.values() for master, _ in members]
    types = [column for column in stated if re.match(r"^[A-Z][A-Za-z0-9]*x\d+$", column)]
    if not types:
        raise CheckFailure(f"the table '{TABLE_TITLE}' names no cell type")
    for column in types:
        found = sum(1 for master in spares if master.startswith(column + "_"))
        wanted = int(number(stated[column], f"{column} count"))
        step(f"{options.level}: {column} {found}, stated {wanted}")
        if found != wanted:
            failures.append(f"{found} spare {column} cells, the specification states {wanted}")
    others = sorted({master for master in spares if not any(master.startswith(column + "_") for column in types)})
    if others:
        failures.append(f"spare cells of types the specification does not list: {', '.join(others)}")
    area = sum(macros[master]["size"][0] * macros[master]["size"][1] for master in spares)
    step(f"{options.level}: {len(spares)} spare cells, {area:.1f} um2")

    # Find the logic cell farthest from its nearest group, in Manhattan distance to the group's centre
    if groups:
        centres = [(sum(x for _, (x, _) in members) / len(members), sum(y for _, (_, y) in members) / len(members))
                   for members in groups.values()]
        farthest = max(((min(abs(x - gx) + abs(y - gy) for gx, gy in centres), name) for name, (x, y) in logic))
        limit = number(stated["Largest distance (um)"], "largest distance")
        step(f"{options.level}: {len(logic)} logic cells, the farthest {farthest[1]} at {farthest[0]:.1f} um "
             f"from a group, stated at most {limit:.1f} um")
        if farthest[0] > limit:
            failures.append(f"{farthest[1]} lies {farthest[0]:.1f} um from its nearest spare group, "
                            f"beyond the stated {limit:.1f} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check a level's spare cells against the specification")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True, help="the level's row in the specification's table")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="an ECO's plan, whose spares are passed over in the tie check")
    options = parser.parse_args()
    run(f"spares {options.level}", lambda: check(options))


if __name__ == "__main__":
    main()
