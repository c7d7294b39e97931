# Slice and cluster utilization
import argparse

from layout_files import (CheckFailure, area, bounding_box, is_physical, read_def, read_lefs, row_boxes, run,
                          step)
from outlines import OutlineError, same_size, stated_outline


def utilization(path, macros, core, outline=None):
    design = read_def(path)
    if outline is not None:
        width, height = outline
        die = design["die"]
        step(f"{path}: outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, stated {width:.3f} x {height:.3f} um")
        if not same_size(die, width, height):
            raise CheckFailure(f"{path}: the outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is not the "
                               f"stated {width:.3f} x {height:.3f} um")
    cell_area = macro_area = 0.0
    unknown = set()
    for component in design["components"]:
        master = component["master"]
        if master not in macros:
            unknown.add(master)
            continue
        if is_physical(master, macros):
            continue
        width, height = macros[master]["size"]
        if macros[master]["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    if unknown:
        raise CheckFailure(f"{path}: no LEF gives {', '.join(sorted(unknown)[:5])}")
    if core == "rows":
        core_box = bounding_box(row_boxes(design, macros))
    else:
        core_box = design["die"]
    core_area = area(core_box)
    share = 100.0 * (cell_area + macro_area) / core_area
    row_area = sum(area(box) for box in row_boxes(design, macros))
    step(f"{path}: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2 "
         f"({core_box[2] - core_box[0]:.3f} x {core_box[3] - core_box[1]:.3f} um), utilization {share:.2f}%, "
         f"cells over the rows' {row_area:.1f} um2 {100.0 * cell_area / row_area:.2f}%")
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-start", required=True)
    parser.add_argument("--slice-placed")
    parser.add_argument("--slice-final")
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outlines", required=True, help="the outline table")
    parser.add_argument("--outline", required=True, help="the stated outline's name in the table")
    options = parser.parse_args()

    def body():
        failures = []
        try:
            stated = stated_outline(options.outlines, options.outline)
        except (OSError, OutlineError) as error:
            raise CheckFailure(f"the stated outline cannot be read: {error}")
        low, high = stated["util_low"], stated["util_high"]
        slice_outline = (stated["slice_w"], stated["slice_h"])
        step(f"stated outline {options.outline}: slice {slice_outline[0]:.3f} x {slice_outline[1]:.3f} um, cluster "
             f"{stated['cluster_w']:.3f} x {stated['cluster_h']:.3f} um, slice at the floorplan {low:g} to {high:g}%")
        macros = read_lefs(options.lef)
        # The outline is sized at the floorplan from the synthesized cells; scan flops, taps and repair add to it later.
        step("slice at the floorplan")
        try:
            start = utilization(options.slice_start, macros, "rows", slice_outline)
            if not low <= start <= high:
                failures.append(f"the slice at the floorplan is at {start:.2f}%, outside {low:g} to {high:g}%")
        except CheckFailure as error:
            failures.append(str(error))
        if options.slice_placed:
            step("slice after placement")
            try:
                utilization(options.slice_placed, macros, "rows", slice_outline)
            except CheckFailure as error:
                failures.append(str(error))
        if options.slice_final:
            step("slice after routing")
            try:
                utilization(options.slice_final, macros, "rows", slice_outline)
            except CheckFailure as error:
                failures.append(str(error))
        # The cluster's floorplan makes its core the whole die, with rows only in the spine.
        step("cluster, over its die")
        try:
            utilization(options.cluster, macros, "die", (stated["cluster_w"], stated["cluster_h"]))
        except CheckFailure as error:
            failures.append(str(error))
        return failures

    run("utilization", body)


if __name__ == "__main__":
    main()
