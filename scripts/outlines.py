# Reader of the outline table (flow/outlines.txt)
FIELDS = ("name", "slice_w", "slice_h", "banks", "cluster_w", "cluster_h", "util_low", "util_high", "density")
NUMBERS = {"slice_w", "slice_h", "cluster_w", "cluster_h", "util_low", "util_high", "density"}
# A stated outline and a layout's agree to a database unit of 1 nm; a grid step is 54 nm or more.
TOLERANCE_UM = 0.0015


class OutlineError(Exception):
    pass


def read_outlines(path):
    rows = {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != len(FIELDS):
            raise OutlineError(f"{path}:{number}: {len(line)} fields where {len(FIELDS)} are due")
        row = dict(zip(FIELDS, line))
        for field in NUMBERS:
            try:
                row[field] = float(row[field])
            except ValueError:
                raise OutlineError(f"{path}:{number}: {field} is not a number: {row[field]}")
        rows[row["name"]] = row
    return rows


def stated_outline(path, name):
    rows = read_outlines(path)
    if name not in rows:
        raise OutlineError(f"{path} states no outline {name}; it has {', '.join(rows) or 'none'}")
    return rows[name]


def same_size(die, width, height):
    """True if a die box (x1, y1, x2, y2) in um is width x height, within the tolerance."""
    return (abs(die[0]) <= TOLERANCE_UM and abs(die[1]) <= TOLERANCE_UM
            and abs(die[2] - die[0] - width) <= TOLERANCE_UM and abs(die[3] - die[1] - height) <= TOLERANCE_UM)
