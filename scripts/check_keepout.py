# Monitor keep-out and bumps
import argparse
import os
import re

from layout_files import CheckFailure, need, overlap, read_def, read_lefs, read_settings, run, step

SHAPE_LAYERS = [f"M{index}" for index in range(1, 8)]
TOLERANCE = 0.3


def flow_keepout(path):
    for line in open(need(path, "floorplan record")):
        words = line.split()
        if words and words[0] == "keepout_um":
            return tuple(float(value) for value in words[1:5])
    raise CheckFailure(f"{path} records no keep-out")


def spine(design, macros, slice_master):
    slices = [part for part in design["components"] if part["master"] == slice_master]
    if not slices:
        raise CheckFailure(f"the DEF places no {slice_master}")
    height = macros[slice_master]["size"][1]
    middle = (design["die"][1] + design["die"][3]) / 2
    south = [part["y"] + height for part in slices if part["y"] < middle]
    north = [part["y"] for part in slices if part["y"] >= middle]
    if not south or not north:
        raise CheckFailure("the slices do not form two rows")
    return max(south), min(north)


# Check the keep-out's place against the rule
# The box must hold the whole square at its stated centre, a third of the die's width and the middle of the spine's
# north half. An edge may stand up to 0.3 um outside the square, a little over the row that rounding out can add.
def check_place(box, design, macros, settings, failures):
    size = float(settings["keepout_size"])
    width, height = box[2] - box[0], box[3] - box[1]
    step(f"keep-out {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um, {width:.3f} x {height:.3f} um")
    if width < size - 1e-6 or height < size - 1e-6:
        failures.append(f"the keep-out is {width:.3f} x {height:.3f} um, a side shorter than {size:g} um")
    low, high = spine(design, macros, settings["slice_master"])
    die_width = design["die"][2] - design["die"][0]
    centre_x, centre_y = die_width / 3, low + 0.75 * (high - low)
    square = (centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)
    step(f"spine {low:.3f} to {high:.3f} um, stated centre ({centre_x:.4f}, {centre_y:.4f}), square "
         f"{square[0]:.4f} {square[1]:.4f} {square[2]:.4f} {square[3]:.4f} um")
    inward = [name for name, index in (("west", 0), ("south", 1)) if box[index] > square[index] + 1e-6]
    inward += [name for name, index in (("east", 2), ("north", 3)) if box[index] < square[index] - 1e-6]
    if inward:
        failures.append(f"the keep-out does not contain the {size:g} x {size:g} um square at its stated centre "
                        f"(its {' and '.join(inward)} edge inside it)")
    outward = [name for name, index, sign in (("west", 0, -1), ("south", 1, -1), ("east", 2, 1), ("north", 3, 1))
               if sign * (box[index] - square[index]) > TOLERANCE + 1e-6]
    if outward:
        failures.append(f"the keep-out's {' and '.join(outward)} edge stands more than {TOLERANCE:g} um outside "
                        f"the stated square")
    if box[1] < (low + high) / 2 - 1e-3 or box[3] > high + 1e-3:
        failures.append("the keep-out is not inside the north half of the spine")
    blockages = [entry["box"] for entry in design["blockages"] if entry["kind"] == "PLACEMENT"]
    if not any(all(abs(first - second) < 1e-3 for first, second in zip(found, box)) for found in blockages):
        failures.append("the DEF has no placement blockage on the keep-out")
    for layer in settings["keepout_layers"]:
        if not any(entry["kind"] == layer and all(abs(a - b) < 1e-3 for a, b in zip(entry["box"], box))
                   for entry in design["blockages"]):
            failures.append(f"the DEF has no {layer} blockage on the keep-out")


# Check that no cell stands on it
def check_cells(box, design, macros, failures):
    inside = []
    unknown = sorted({part["master"] for part in design["components"] if part["master"] not in macros})
    if unknown:
        failures.append(f"no LEF gives {len(unknown)} masters, such as {', '.join(unknown[:3])}")
    for part in design["components"]:
        if part["x"] is None or part["master"] not in macros:
            continue
        width, height = macros[part["master"]]["size"]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        # Round the far edges to the database grid, since a tap that abuts the keep-out would otherwise overlap it
        far_x = round(part["x"] + width, 4)
        far_y = round(part["y"] + height, 4)
        if overlap((part["x"], part["y"], far_x, far_y), box):
            inside.append(part["name"])
    step(f"{len(inside)} cells overlap the keep-out")
    if inside:
        failures.append(f"{len(inside)} cells overlap the keep-out, such as {', '.join(inside[:3])}")


# Check that no metal shape on M1 to M7 enters it
def check_shapes(box, def_path, lefs, failures):
    import klayout.db as db
    options = db.LoadLayoutOptions()
    # Give the LEFs as absolute paths, since the reader takes relative ones from the DEF's folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    inner = db.Box(round(box[0] / layout.dbu) + 1, round(box[1] / layout.dbu) + 1,
                   round(box[2] / layout.dbu) - 1, round(box[3] / layout.dbu) - 1)
    total = 0
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        match = re.match(r"^(M\d+)(?:\.(\w+))?$", name)
        if not match or match.group(1) not in SHAPE_LAYERS or match.group(2) in ("BLK", "LABEL"):
            continue
        shapes = top.begin_shapes_rec_overlapping(index, inner)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            step(f"{count} shapes on {name} enter the keep-out")
            failures.append(f"{count} shapes on {name} enter the keep-out")
        total += count
    step(f"{total} shapes on M1 to M7 enter the keep-out")


# Check the bump array
# A bump's pin lies on its net's M9 strap under the pad, off the pad's centre line, so a column is the group of pins
# within one pad width, and its position is their mean.
def check_bumps(box, design, settings, failures):
    pitch = float(settings["bump_pitch"])
    pad = float(settings["bump_pad"])
    pins = []
    for pin in design["pins"]:
        if pin["layer"] != "M9" or pin["net"] not in ("VDD", "VSS"):
            continue
        x1, y1, x2, y2 = pin["box"]
        pins.append(((x1 + x2) / 2, round((y1 + y2) / 2, 3), pin["net"]))
    step(f"{len(pins)} bumps, {sum(net == 'VDD' for _, _, net in pins)} VDD and "
         f"{sum(net == 'VSS' for _, _, net in pins)} VSS")
    if not pins:
        failures.append("the DEF has no bumps")
        return
    groups = []
    for x, y, net in sorted(pins):
        if groups and x - groups[-1][0][0] < pad:
            groups[-1].append((x, y, net))
        else:
            groups.append([(x, y, net)])
    # Take a column's centre line midway between its VDD and VSS straps, since an odd row count gives one net more pins
    bumps = {}
    for group in groups:
        nets = [[x for x, _, net in group if net == name] for name in ("VDD", "VSS")]
        if all(nets):
            column = round((sum(nets[0]) / len(nets[0]) + sum(nets[1]) / len(nets[1])) / 2, 3)
        else:
            column = round(sum(x for x, _, _ in group) / len(group), 3)
        for _, y, net in group:
            if (column, y) in bumps:
                failures.append(f"two bumps share the pad at ({column:g}, {y:g})")
            bumps[(column, y)] = net
    columns = sorted({x for x, _ in bumps})
    rows = sorted({y for _, y in bumps})
    for name, values in (("column", columns), ("row", rows)):
        gaps = {round(second - first, 3) for first, second in zip(values, values[1:])}
        step(f"{len(values)} bump {name}s, spaced {', '.join(f'{gap:g}' for gap in sorted(gaps))} um")
        if any(abs(gap - pitch) > 1e-3 for gap in gaps):
            failures.append(f"bump {name}s are not at a {pitch:g} um pitch")
    half_pad = pad / 2
    for (x, y), net in sorted(bumps.items()):
        if overlap((x - half_pad, y - half_pad, x + half_pad, y + half_pad), box):
            failures.append(f"a {net} bump at ({x:.3f}, {y:.3f}) lies above the keep-out")
    missing = [(x, y) for x in columns for y in rows if (x, y) not in bumps]
    for x, y in missing:
        step(f"no bump at ({x:g}, {y:g})")
        half = pitch / 2
        if not overlap((x - half, y - half, x + half, y + half), box):
            failures.append(f"the array misses a bump at ({x:g}, {y:g}), away from the keep-out")
    # Check that the nets alternate along every row and every column
    same = 0
    for index, x in enumerate(columns):
        for row, y in enumerate(rows):
            net = bumps.get((x, y))
            if net is None:
                continue
            if index + 1 < len(columns) and bumps.get((columns[index + 1], y)) == net:
                same += 1
            if row + 1 < len(rows) and bumps.get((x, rows[row + 1])) == net:
                same += 1
    step(f"{same} neighbouring bump pairs share a net")
    if same:
        failures.append(f"VDD and VSS bumps do not alternate ({same} neighbouring pairs share a net)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    def body():
        failures = []
        settings = read_settings(options.settings)
        for key in ("keepout_size", "keepout_layers", "bump_pitch", "bump_pad", "slice_master"):
            if key not in settings:
                raise CheckFailure(f"{options.settings} sets no {key}")
        macros = read_lefs(options.lef)
        box = flow_keepout(options.floorplan)
        step(f"reading {options.def_path}")
        design = read_def(options.def_path, want_pins=True, want_blockages=True)
        check_place(box, design, macros, settings, failures)
        check_cells(box, design, macros, failures)
        step("reading the layout's shapes")
        check_shapes(box, options.def_path, options.lef, failures)
        check_bumps(box, design, settings, failures)
        return failures

    run("keepout", body)


if __name__ == "__main__":
    main()
