# Rows against the supply rails that the power grid lays along them
# Every site of a row must lie under an M1 and an M2 rail along both its lower and its upper edge: a cell on a site
# where the grid has cut a rail draws its current through its neighbours' rails.
import math

RAIL_LAYERS = ("M1", "M2")


def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def uncovered(span, intervals):
    """Parts of span that no interval of a merged, sorted list covers."""
    gaps = []
    position = span[0]
    for start, end in intervals:
        if end <= position:
            continue
        if start > position:
            gaps.append((position, min(start, span[1])))
        position = max(position, end)
        if position >= span[1]:
            break
    if position < span[1]:
        gaps.append((position, span[1]))
    return [gap for gap in gaps if gap[1] > gap[0]]


def rail_gaps(rows, special, row_height):
    """Rows with sites where a rail along the row's edge is cut.

    rows: (x, y, site count, site step) in database units; special: (net, use, layer, kind, x1, y1, x2, y2, width)
    supply shapes in database units; row_height in database units. Returns a list with one entry a row that has
    such sites: (x, y, sites, first gap as (layer, edge y, start, end))."""
    rails = {}
    for net, use, layer, kind, x1, y1, x2, y2, width in special:
        if layer in RAIL_LAYERS and kind == "wire" and use in ("POWER", "GROUND") and y1 == y2 and x2 > x1:
            rails.setdefault((layer, round(y1)), []).append((x1, x2))
    rails = {key: merge(value) for key, value in rails.items()}
    faults = []
    for x, y, count, step in rows:
        span = (x, x + count * step)
        gaps = []
        for edge in (round(y), round(y + row_height)):
            for layer in RAIL_LAYERS:
                gaps += [(layer, edge, start, end) for start, end in uncovered(span, rails.get((layer, edge), []))]
        if gaps:
            sites = sum(math.ceil((end - x) / step - 1e-9) - math.floor((start - x) / step + 1e-9)
                        for start, end in merge([(start, end) for layer, edge, start, end in gaps]))
            faults.append((x, y, sites, gaps[0]))
    return faults


def describe(faults, rows, units):
    if not faults:
        return f"{rows} rows, every site under M1 and M2 rails along both edges"
    x, y, sites, (layer, edge, start, end) = faults[0]
    return (f"{sum(fault[2] for fault in faults)} sites in {len(faults)} of {rows} rows lie where a rail is cut, "
            f"such as the row at ({x / units:.3f}, {y / units:.3f}) um: no {layer} rail at y {edge / units:.3f} um "
            f"from x {start / units:.3f} to {end / units:.3f} um")


def main():
    import argparse
    import sys
    from check_floorplan import read_def
    from layout_files import CheckFailure, run, step
    parser = argparse.ArgumentParser(description="Check that every row site lies under its rails")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--row-height", type=float, default=0.27, help="the kit's row height in um")
    options = parser.parse_args()

    def check():
        design = read_def(options.def_file)
        units = design["units"]
        if not design["rows"]:
            raise CheckFailure(f"{options.def_file} has no rows")
        if not any(shape[2] in RAIL_LAYERS for shape in design["special"]):
            raise CheckFailure(f"{options.def_file} has no M1 or M2 supply rails")
        faults = rail_gaps(design["rows"], design["special"], round(options.row_height * units))
        step(f"{options.level}: {describe(faults, len(design['rows']), units)}")
        return [describe(faults, len(design["rows"]), units)] if faults else []

    run(f"row-rails {options.level}", check)


if __name__ == "__main__":
    main()
