# Pins of a hand-off abstract
import argparse
import re
import sys
import tomllib

SUPPLIES = {"POWER": "VDD", "GROUND": "VSS"}


class Failure(Exception):
    pass


# Read one macro's size and pins
def read_lef(path, macro):
    pins = {}
    size = None
    inside = False
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pin["shapes"].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif words[0] in ("OBS", "END") and len(words) > 1 and words[1] == macro:
                break
    if size is None or not pins:
        raise Failure(f"{path} has no macro {macro} with a size and pins")
    return size, pins


def edge(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    sides = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    side = min(sides, key=sides.get)
    if sides[side] > 0.01:
        return "inside"
    return side


def bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--bumps", help="sign-off's bump list, whose feed points must fall on the supply pins")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    failures = []
    lines = []
    try:
        size, pins = read_lef(options.lef, options.macro)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"abstract: FAIL, {error}")
        return 1
    print(f"abstract: {options.macro} in {options.lef}, {size[0]:g} x {size[1]:g} um, {len(pins)} pins", flush=True)
    lines.append(f"{options.macro}: {size[0]:g} x {size[1]:g} um")

    # Group the signal pins by bus, edge and layer
    groups = {}
    for pin in pins.values():
        if pin["use"] in SUPPLIES:
            continue
        if not pin["shapes"]:
            failures.append(f"signal pin {pin['name']} has no shape")
            continue
        shape = pin["shapes"][0]
        side = edge(shape, size)
        if side == "inside":
            failures.append(f"signal pin {pin['name']} does not reach the outline")
        name, bit = bus(pin["name"])
        along = (shape[2] + shape[4]) / 2 if side in ("west", "east") else (shape[1] + shape[3]) / 2
        group = groups.setdefault((side, name, pin["direction"], shape[0]), [])
        group.append((bit, along))
    lines.append("")
    lines.append(f"{'edge':6} {'pin':18} {'direction':9} {'layer':5} {'pins':>5}  from (um)  to (um)")
    for (side, name, direction, layer), members in sorted(groups.items()):
        bits = sorted(bit for bit, _ in members if bit is not None)
        label = name
        if bits:
            label = f"{name}[{bits[-1]}:{bits[0]}]"
            if bits != list(range(bits[0], bits[-1] + 1)):
                label = f"{name}, part"
        spots = [along for _, along in members]
        lines.append(f"{side:6} {label:18} {direction or '-':9} {layer:5} {len(members):5}  {min(spots):9.3f}  "
                     f"{max(spots):7.3f}")
    print(f"abstract: {sum(len(members) for members in groups.values())} signal pins in {len(groups)} groups",
          flush=True)

    # Check the supply pins on the top supply layer
    lines.append("")
    supplies = {}
    for use, net in SUPPLIES.items():
        found = [pin for pin in pins.values() if pin["use"] == use]
        if [pin["name"] for pin in found] != [net]:
            failures.append(f"the {use.lower()} pins are {[pin['name'] for pin in found]}, not {net}")
            continue
        shapes = [shape for shape in found[0]["shapes"] if shape[0] == options.supply_layer]
        if not shapes:
            failures.append(f"{net} has no shape on {options.supply_layer}")
        supplies[net] = shapes
        layers = sorted({shape[0] for shape in found[0]["shapes"]})
        lines.append(f"{net}: {len(shapes)} shapes on {options.supply_layer}, layers {' '.join(layers)}")
        print(f"abstract: {net} has {len(shapes)} shapes on {options.supply_layer}", flush=True)

    # Match the bumps' feed points to the supply pins
    if options.bumps:
        try:
            with open(options.bumps, "rb") as stream:
                sources = tomllib.load(stream)["power"]["sources"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            sources = {}
            failures.append(f"{options.bumps} gives no power sources: {error}")
        for net, points in sorted(sources.items()):
            shapes = supplies.get(net, [])
            covered = set()
            for layer, x, y in points:
                hits = [index for index, shape in enumerate(shapes)
                        if shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]]
                if not hits:
                    failures.append(f"the {net} feed point ({x}, {y}) on {layer} lies on no {net} pin")
                covered.update(hits)
            bare = len(shapes) - len(covered)
            if bare:
                failures.append(f"{bare} {net} pins on {options.supply_layer} have no feed point under them")
            lines.append(f"{net}: {len(points)} feed points of {options.bumps} on {len(covered)} bump pins")
            print(f"abstract: {len(points)} {net} feed points on {len(covered)} of {len(shapes)} pins", flush=True)
        if set(sources) != set(SUPPLIES.values()):
            failures.append(f"{options.bumps} feeds {sorted(sources)}, not VDD and VSS")

    for failure in failures[:20]:
        print(f"  fault: {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    if failures:
        print("abstract: FAIL")
        return 1
    with open(options.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"abstract: PASS, pins in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
