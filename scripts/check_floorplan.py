# Cluster floorplan and scan check
import argparse
import fnmatch
import glob
import os
import re
import sys

from outlines import OutlineError, same_size, stated_outline
from row_rails import describe, rail_gaps

# The kit's row height in um
ROW_HEIGHT = 0.27


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        elif not value.startswith("["):
            settings[name] = value
    return settings


def read_lef(path, macros, vias, layers):
    macro = pin = via = None
    layer = None
    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
            macros[macro] = {"size": (0.0, 0.0), "pins": {}, "shapes": []}
        elif key == "VIA" and macro is None and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif key == "LAYER" and macro is None and via is None and len(words) >= 2:
            layer = words[1]
            layers.setdefault(layer, {})
        elif key == "WIDTH" and macro is None and via is None and layer:
            layers[layer].setdefault("width", float(words[1]))
        elif key == "SIZE" and macro:
            macros[macro]["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN" and macro:
            pin = words[1]
            macros[macro]["pins"][pin] = "INPUT"
        elif key == "DIRECTION" and macro and pin:
            macros[macro]["pins"][pin] = words[1]
        elif key == "LAYER" and via:
            vias[via].add(words[1])
        elif key == "LAYER" and macro:
            macros[macro]["shapes"].append(words[1])
        elif key == "END" and len(words) > 1:
            if words[1] == macro:
                macro = pin = None
            elif words[1] == pin:
                pin = None
            elif words[1] == via:
                via = None
            elif words[1] == layer:
                layer = None


def statements(path):
    current = []
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if words[:1] == ["END"] and not current:
            yield words
            continue
        for word in words:
            if word == ";":
                yield current
                current = []
            else:
                current.append(word)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "vias": {}, "blockages": [], "rows": []}
    section = None
    for words in statements(path):
        if not words:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] in (
                "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
            section = None
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES") and section is None:
            section = words[0]
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = words[1]
            pin = {"net": None, "layers": [], "place": None, "use": "SIGNAL"}
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "FIRM"):
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]))
                    pin.setdefault("places", []).append(pin["place"])
                index += 1
            design["pins"].setdefault(name, []).append(pin)
        elif section == "VIAS":
            design["vias"][words[1]] = {words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")}
            if "LAYERS" in words:
                index = words.index("LAYERS")
                design["vias"][words[1]] |= set(words[index + 1:index + 4])
        elif section == "NETS":
            name = words[1]
            loads = []
            shapes = []
            index = 2
            while index < len(words) and words[index] == "(":
                loads.append((words[index + 1], words[index + 2]))
                index += 4
            shapes = route_shapes(words[index:], special=False)
            design["nets"][name] = {"loads": loads, "shapes": shapes}
        elif section == "SPECIALNETS":
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            for shape in route_shapes(words[2:], special=True):
                design["special"].append((words[1], use) + shape)
        elif section == "BLOCKAGES":
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            kind = "placement" if "PLACEMENT" in words else "routing"
            index = words.index("RECT")
            box = [float(words[index + offset]) for offset in (2, 3, 6, 7)]
            design["blockages"].append((kind, layer, tuple(box)))
    return design


def route_shapes(words, special):
    """(layer, kind, x1, y1, x2, y2, width) for wires and (layer, 'via', x, y, x, y, 0) for vias."""
    shapes = []
    layer = None
    width = 0.0
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            index += 2
            width = 0.0
            if special and index < len(words) and re.match(r"^\d", words[index]):
                width = float(words[index])
                index += 1
            last = None
            continue
        if word == "(" and layer is None:
            index = words.index(")", index) + 1
            continue
        if word == "(":
            x = words[index + 1]
            y = words[index + 2]
            point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
            index += 3
            if index < len(words) and re.match(r"^-?\d", words[index]):
                index += 1
            index += 1
            if last is not None:
                shapes.append((layer, "wire") + point_box(last, point) + (width,))
            last = point
            continue
        if word == "RECT" and last is not None and layer:
            numbers = [float(words[index + offset]) for offset in (2, 3, 4, 5)]
            shapes.append((layer, "rect", last[0] + numbers[0], last[1] + numbers[1],
                           last[0] + numbers[2], last[1] + numbers[3], 0.0))
            index += 7
            continue
        if last is not None and layer and re.match(r"^[A-Za-z]", word) and word not in (
                "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING",
                "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE",
                "POWER", "GROUND", "SIGNAL", "CLOCK", "NETLIST", "DIST", "TIMING", "TEST", "FILLWIRE",
                "DRCFILL", "+", "-", "FIXEDBUMP", "PROPERTY"):
            shapes.append((word, "via", last[0], last[1], last[0], last[1], 0.0))
        index += 1
    return shapes


def point_box(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))


def overlaps(box, other, margin=0.0):
    return box[0] < other[2] - margin and other[0] < box[2] - margin and box[1] < other[3] - margin and other[1] < box[3] - margin


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description="Check the placed cluster against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--outlines", required=True, help="the outline table")
    parser.add_argument("--outline", required=True, help="the stated outline's name in the table")
    arguments = parser.parse_args()
    check = Checker()

    # Read the inputs
    settings = read_settings(arguments.settings)
    platform = os.environ.get("PLATFORM_DIR", "")
    macros, vias, layers = {}, {}, {}
    tech_lefs = glob.glob(os.path.join(platform, "lef", "asap7_tech_*.lef"))
    cell_lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    if not tech_lefs or not cell_lefs:
        check.report("inputs", False, f"no kit LEF under {platform or 'an unset PLATFORM_DIR'}")
        return 1
    for path in tech_lefs + cell_lefs:
        read_lef(path, macros, vias, layers)
    slice_macros = {}
    read_lef(arguments.slice_lef, slice_macros, {}, {})
    macros.update(slice_macros)
    print(f"Reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    vias.update(design["vias"])
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    slice_master = settings["slice_master"]

    # Outline against the stated one
    try:
        stated = stated_outline(arguments.outlines, arguments.outline)
        check.report("outline", same_size(die, stated["cluster_w"], stated["cluster_h"]),
                     f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, stated {stated['cluster_w']:.3f} x "
                     f"{stated['cluster_h']:.3f} um ({arguments.outline})")
    except (OSError, OutlineError) as error:
        check.report("outline", False, f"the stated outline cannot be read: {error}")
    metal_order = [f"M{number}" for number in range(1, 10)]

    def box_of(name):
        master, place = design["components"][name]
        width, height = macros[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        # Sum in database units, since a cell that abuts the keep-out would otherwise overlap it by rounding
        return (place[0] / units, place[1] / units, (place[0] + round(width * units)) / units,
                (place[1] + round(height * units)) / units)

    # Macro orientation and rows
    slices = sorted((name for name, (master, place) in design["components"].items() if master == slice_master),
                    key=lambda name: (box_of(name)[1], box_of(name)[0]))
    boxes = {name: box_of(name) for name in slices}
    middle = (die[1] + die[3]) / 2
    south = [name for name in slices if boxes[name][1] < middle]
    north = [name for name in slices if boxes[name][1] >= middle]
    check.report("slice count", len(south) == 4 and len(north) == 4,
                 f"{len(south)} slices in the south row and {len(north)} in the north row")
    wrong = [name for name in south if design["components"][name][1][2] != "N"]
    wrong += [name for name in north if design["components"][name][1][2] != "FS"]
    check.report("macro orientation", not wrong and bool(slices),
                 "south row R0, north row mirrored (MX)" if not wrong else f"wrong orientation: {' '.join(wrong)}")
    channel = float(settings["channel_width"])
    margin = float(settings["edge_margin"])
    gaps = []
    for row in (south, north):
        row = sorted(row, key=lambda name: boxes[name][0])
        gaps += [boxes[right][0] - boxes[left][2] for left, right in zip(row, row[1:])]
    edges = [min(box[0] for box in boxes.values()) - die[0], die[2] - max(box[2] for box in boxes.values()),
             min(box[1] for box in boxes.values()) - die[1], die[3] - max(box[3] for box in boxes.values())]
    check.report("channels", bool(gaps) and min(gaps) >= channel - 0.1 and min(edges) >= margin - 0.1,
                 f"channels {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um, margins from {min(edges):.2f} um")
    spine_low = max(boxes[name][3] for name in south) if south else 0.0
    spine_high = min(boxes[name][1] for name in north) if north else 0.0
    print(f"Spine {spine_low:.3f} to {spine_high:.3f} um in a {die[2]:.3f} x {die[3]:.3f} um die", flush=True)

    # Utilization
    cells = [name for name, (master, place) in design["components"].items() if master != slice_master]
    unplaced = [name for name in cells if design["components"][name][1] is None]
    check.report("placed", not unplaced, f"{len(cells)} cells, {len(unplaced)} unplaced")
    cell_area = sum(macros[design["components"][name][0]]["size"][0] * macros[design["components"][name][0]]["size"][1]
                    for name in cells)
    row_area = sum(count * spacing / units * 0.27 for x, y, count, spacing in design["rows"])
    outside = [name for name in cells if name not in unplaced
               and not (box_of(name)[1] >= spine_low - 1e-3 and box_of(name)[3] <= spine_high + 1e-3)]
    density = cell_area / row_area if row_area else 1.0
    limit = float(settings["place_density"])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    whole = (cell_area + macro_area) / ((die[2] - die[0]) * (die[3] - die[1]))
    check.report("utilization", row_area > 0 and density <= limit and not outside,
                 f"spine cells {cell_area:.0f} um2 in {row_area:.0f} um2 of rows ({100 * density:.1f}%, limit "
                 f"{100 * limit:.0f}%), {len(outside)} cells outside the spine; whole die {100 * whole:.1f}%")

    # Keep-out
    size = float(settings["keepout_size"])
    centre = (die[2] / 3, spine_low + 0.75 * (spine_high - spine_low))
    expected = (centre[0] - size / 2, centre[1] - size / 2, centre[0] + size / 2, centre[1] + size / 2)
    blockages = [(kind, layer, tuple(value / units for value in box)) for kind, layer, box in design["blockages"]]

    # Hold the whole square at the stated centre, each edge at most 0.3 um (about a row) outside it
    def covers(box):
        inside = all(box[index] <= expected[index] + 1e-6 for index in (0, 1)) and \
            all(box[index] >= expected[index] - 1e-6 for index in (2, 3))
        near = all(abs(box[index] - expected[index]) <= 0.3 for index in range(4))
        return inside and near

    placement = [box for kind, layer, box in blockages if kind == "placement" and covers(box)]
    routing = {layer for kind, layer, box in blockages if kind == "routing" and covers(box)}
    missing = [layer for layer in settings["keepout_layers"] if layer not in routing]
    nearest = [box for kind, layer, box in blockages if kind == "placement" and overlaps(box, expected)]
    found = placement or nearest
    check.report("keep-out blockages", bool(placement) and not missing,
                 f"the {size:g} x {size:g} um square ({expected[0]:.4f}, {expected[1]:.4f}) to "
                 f"({expected[2]:.4f}, {expected[3]:.4f}) um, placement blockage "
                 + (f"({found[0][0]:.3f}, {found[0][1]:.3f}) to ({found[0][2]:.3f}, {found[0][3]:.3f}) um, "
                    f"{found[0][2] - found[0][0]:.3f} x {found[0][3] - found[0][1]:.3f} um" if found else "none")
                 + ("" if placement else ", which does not contain the square")
                 + f", routing blockages missing on {' '.join(missing) if missing else 'no layer'}")
    keepout = placement[0] if placement else expected
    inside = [name for name in cells if name not in unplaced and overlaps(box_of(name), keepout)]
    inside += [name for name in slices if overlaps(boxes[name], keepout)]
    check.report("keep-out cells", not inside, f"{len(inside)} instances inside" +
                 (f", such as {inside[0]}" if inside else ""))
    banned = set(settings["keepout_layers"])
    intruders = []
    for net, use, layer, kind, x1, y1, x2, y2, width in design["special"]:
        shape_layers = vias.get(layer, set()) if kind == "via" else {layer}
        half = width / 2
        box = ((x1 - half) / units, (y1 - half) / units, (x2 + half) / units, (y2 + half) / units)
        if kind == "via":
            box = (x1 / units - 0.01, y1 / units - 0.01, x1 / units + 0.01, y1 / units + 0.01)
        if shape_layers & banned and overlaps(box, keepout):
            intruders.append(f"{net} {layer}")
    for net, data in design["nets"].items():
        for layer, kind, x1, y1, x2, y2, width in data["shapes"]:
            shape_layers = vias.get(layer, set()) if kind == "via" else {layer}
            half = layers.get(layer, {}).get("width", 0.0) / 2
            box = (x1 / units - half, y1 / units - half, x2 / units + half, y2 / units + half)
            if shape_layers & banned and overlaps(box, keepout):
                intruders.append(f"{net} {layer}")
    check.report("keep-out shapes", not intruders,
                 f"{len(intruders)} shapes on {' '.join(sorted(banned))} inside" +
                 (f", such as {intruders[0]}" if intruders else ""))

    # Rows against the rails: no row site where the grid has cut a rail along the row
    faults = rail_gaps(design["rows"], design["special"], round(ROW_HEIGHT * units))
    check.report("row rails", not faults, describe(faults, len(design["rows"]), units))

    # Pin sides
    sides = {"west": settings["west_ports"], "east": settings["east_ports"], "south": settings["south_ports"]}
    misplaced = []
    counted = 0
    for name, pins in design["pins"].items():
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            side = next((side for side, patterns in sides.items()
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
            counted += 1
            if side is None or pin["place"] is None:
                misplaced.append(name)
                continue
            x, y = pin["place"][0] / units, pin["place"][1] / units
            found = {"west": x <= die[0] + 1, "east": x >= die[2] - 1, "south": y <= die[1] + 1}[side]
            if side in ("west", "east") and not spine_low <= y <= spine_high:
                found = False
            if not found:
                misplaced.append(name)
    check.report("pin sides", counted > 0 and not misplaced,
                 f"{counted} signal pins, {len(misplaced)} off their edge" + (f", such as {misplaced[0]}" if misplaced else ""))

    # Routing layers
    top = settings["top_signal_layer"]
    allowed = set(metal_order[:metal_order.index(top) + 1])
    high_signal = [name for name, pins in design["pins"].items() for pin in pins
                   if pin["use"] not in ("POWER", "GROUND") and set(pin["layers"]) - allowed]
    for net, data in design["nets"].items():
        for layer, kind, *rest in data["shapes"]:
            shape_layers = vias.get(layer, set()) if kind == "via" else {layer}
            if {item for item in shape_layers if item.startswith("M")} - allowed:
                high_signal.append(net)
    high_special = {net for net, use, layer, kind, *rest in design["special"]
                    if use not in ("POWER", "GROUND") and layer not in allowed and kind != "via"}
    supply_pins = {layer for name, pins in design["pins"].items() for pin in pins
                   if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    slice_top = settings["slice_top_layer"]
    slice_layers = {layer for layer in slice_macros.get(slice_master, {"shapes": []})["shapes"] if layer.startswith("M")}
    slice_high = sorted(layer for layer in slice_layers if metal_order.index(layer) > metal_order.index(slice_top))
    top_supply = {layer for net, use, layer, kind, *rest in design["special"] if kind != "via"}
    passed = (not high_signal and not high_special and supply_pins <= {"M9"} and not slice_high and bool(slice_layers)
              and {"M8", "M9"} <= top_supply)
    check.report("routing layers", passed,
                 f"signals above {top}: {len(high_signal) + len(high_special)}, supply pins on "
                 f"{' '.join(sorted(supply_pins)) or 'no layer'}, grid up to {max(top_supply, key=metal_order.index, default='none')}, "
                 f"slice shapes on {' '.join(sorted(slice_layers)) or 'no layer'} (limit {slice_top})")

    # Scan chains
    drivers = {}
    loads = {}
    port_nets = {}
    for net, data in design["nets"].items():
        for component, pin in data["loads"]:
            if component == "PIN":
                port_nets.setdefault(pin, []).append(net)
                continue
            master = design["components"].get(component, (None,))[0]
            direction = macros.get(master, {"pins": {}})["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    pin_of = {}
    for net, data in design["nets"].items():
        for component, pin in data["loads"]:
            pin_of[(component, pin)] = net

    def master(component):
        return design["components"][component][0]

    def is_repeater(component):
        return re.match(r"^(BUF|INV|HB)", master(component)) is not None

    def downstream(net, depth=0):
        found = []
        for component, pin in loads.get(net, []):
            if pin == "SI" and master(component).startswith("SDFH"):
                found.append(("flop", component))
            elif is_repeater(component) and depth < 200:
                output = next((p for p, d in macros[master(component)]["pins"].items() if d == "OUTPUT"), None)
                if (component, output) in pin_of:
                    found += downstream(pin_of[(component, output)], depth + 1)
        for component, pin in design["nets"][net]["loads"]:
            if component == "PIN" and pin.startswith("scan_out"):
                found.append(("port", pin))
        return found

    def source(net, depth=0):
        if any(component == "PIN" for component, pin in design["nets"][net]["loads"]) and net not in drivers:
            return ("port", next(pin for component, pin in design["nets"][net]["loads"] if component == "PIN"))
        driver = drivers.get(net)
        if driver is None or depth > 40:
            return ("none", net)
        component = driver[0]
        if is_repeater(component) or master(component).startswith("ICG"):
            input_pin = "CLK" if master(component).startswith("ICG") else "A"
            if (component, input_pin) in pin_of:
                return source(pin_of[(component, input_pin)], depth + 1)
        return ("cell", component)

    # Spare flip-flops stand outside the chains until an ECO links one
    flops = [name for name in cells if master(name).startswith("SDFH") and not name.startswith("spare_")]
    plain = [name for name in cells if re.match(r"^DFF", master(name)) and not name.startswith("spare_")]
    domain = {name: source(pin_of.get((name, "CLK"), ""))[1] if (name, "CLK") in pin_of else None for name in flops}
    chains = []
    problems = []
    seen = set()
    count = int(settings["scan_chains"])
    for index in range(count):
        port = f"scan_in[{index}]"
        nets = port_nets.get(port, [])
        chain = []
        ending = None
        current = nets[0] if nets else None
        while current is not None and len(chain) <= len(flops):
            found = downstream(current)
            flop_steps = [item for kind, item in found if kind == "flop"]
            port_steps = [item for kind, item in found if kind == "port"]
            if port_steps and not flop_steps:
                ending = port_steps[0]
                break
            if len(flop_steps) != 1:
                problems.append(f"{port} forks or stops after {len(chain)} flops")
                break
            flop = flop_steps[0]
            if flop in seen:
                problems.append(f"{flop} is in two chains")
                break
            seen.add(flop)
            chain.append(flop)
            current = pin_of.get((flop, "QN"))
        if ending != f"scan_out[{index}]":
            problems.append(f"{port} ends at {ending}")
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    limit = int(settings["scan_max_length"])
    for index, chain in enumerate(chains):
        clocks = {domain[flop] for flop in chain}
        if len(clocks) > 1:
            problems.append(f"chain {index} mixes clocks {' '.join(sorted(map(str, clocks)))}")
        if chain:
            last = chain[-1]
            kind, origin = source(pin_of.get((last, "D"), ""))
            if kind == "port" and origin in settings.get("reset_ports", []):
                problems.append(f"chain {index} ends on the first stage {last} of a reset synchronizer")
            if kind == "cell" and master(origin).startswith("SDFH") and domain.get(origin) != domain[last]:
                problems.append(f"chain {index} ends on the first stage {last} of a synchronizer")
    left = len(flops) - len(seen)
    passed = (not problems and left == 0 and not plain and all(0 < length < limit for length in lengths))
    check.report("scan chains", passed,
                 f"{len(chains)} chains of {' '.join(map(str, lengths))} flops (limit {limit}), "
                 f"clocks {' '.join(str(domain[chain[0]]) if chain else '-' for chain in chains)}, "
                 f"{left} scan flops and {len(plain)} plain flops outside"
                 + (f"; {problems[0]}" if problems else ""))

    print(f"{check.passed} passed, {check.failed} failed", flush=True)
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
