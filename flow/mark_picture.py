# Marked layout picture
import os
import re
import sys
import time

import pya

started = time.time()


def report(message):
    print(f"mark_picture: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"mark_picture: error: {message}", flush=True)
    sys.exit(1)


def microns(box):
    return f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um"


# Read the run's settings
# The DEF arrives as "def", which Python takes for a keyword, so it is looked up by name.
settings = globals()
for name in ("def", "lefs", "out", "width"):
    if not settings.get(name):
        fail(f"-rd {name}=... is required")
def_path = settings["def"]
lef_paths = settings["lefs"].split()
picture_path = settings["out"]
instance_prefix = settings.get("instances") or ""
nets_path = settings.get("nets") or ""
threads = settings.get("threads") or "4"
if not re.fullmatch(r"\d+", settings["width"]) or int(settings["width"]) < 100:
    fail(f"width {settings['width']} must be a whole number of pixels, 100 or more")
picture_width = int(settings["width"])

if not os.path.isdir(os.path.dirname(os.path.abspath(picture_path))):
    fail(f"the folder of {picture_path} does not exist")

# The window must be read before the name "area" is taken over below.
area_text = settings.get("area") or ""
area = None
if area_text:
    try:
        corners = [float(value) for value in area_text.split()]
    except ValueError:
        corners = []
    if len(corners) != 4 or corners[2] <= corners[0] or corners[3] <= corners[1]:
        fail(f"area '{area_text}' must be x1 y1 x2 y2 in microns, the lower left corner first")
    area = pya.DBox(*corners)

net_names = []
if nets_path:
    try:
        with open(nets_path) as file:
            for line in file:
                name = line.strip()
                if name and not name.startswith("#"):
                    net_names.append(name.replace("\\", ""))
    except OSError as error:
        fail(f"cannot read the net list: {error}")
    if not net_names:
        fail(f"{nets_path} names no net")


# Collect layer widths, via cuts and macro sizes from the LEF files
# Quoted strings are dropped first, since the technology LEF keeps whole rules, WIDTH included, in multi-line
# properties.
ignored = re.compile(r'"[^"]*"|#[^\n]*')
lef_token = re.compile(r";|[^\s;]+")
named_blocks = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"}
keyword_blocks = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
layer_types = {}
layer_widths = {}
lef_vias = {}
macro_sizes = {}


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    return len(tokens)


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


for path in lef_paths:
    try:
        with open(path) as file:
            tokens = lef_token.findall(ignored.sub(" ", file.read()))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "END" and tokens[index + 1:index + 2] == ["LIBRARY"]:
            break
        if keyword in named_blocks and index + 1 < len(tokens):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            if keyword == "LAYER":
                for statement in statements(body):
                    if statement[0] == "TYPE" and len(statement) > 1:
                        layer_types[name] = statement[1]
                    elif statement[0] == "WIDTH" and len(statement) == 2 and name not in layer_widths:
                        layer_widths[name] = float(statement[1])
            elif keyword == "VIA":
                while body and body[0].upper() in ("DEFAULT", "GENERATED"):
                    body = body[1:]
                shapes = []
                layer = None
                for statement in statements(body):
                    if statement[0] == "LAYER":
                        layer = statement[1]
                    elif statement[0] == "RECT" and layer:
                        values = [float(value) for value in statement[1:] if value not in ("MASK", "(", ")")]
                        shapes.append((layer, pya.DBox(*values[-4:])))
                lef_vias[name] = shapes
            elif keyword == "MACRO":
                for statement in statements(body):
                    if statement[0] == "SIZE" and len(statement) == 4:
                        macro_sizes[name] = (float(statement[1]), float(statement[3]))
                        break
            index = end + 2
        elif keyword in keyword_blocks:
            index = block_end(tokens, index + 1, keyword) + 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
report(f"read {len(lef_paths)} LEF files: {len(layer_widths)} layer widths, {len(lef_vias)} vias, "
       f"{len(macro_sizes)} macros")


# Read the DEF text for the markers
try:
    with open(def_path, "rb") as file:
        text = file.read()
except OSError as error:
    fail(f"cannot read {def_path}: {error}")


def section(name):
    start = re.search(rb"^" + name + rb"\s+\d+\s*;", text, re.M)
    if not start:
        return b""
    end = text.find(b"\nEND " + name, start.end())
    if end < 0:
        fail(f"{def_path}: section {name.decode()} has no END")
    return text[start.end():end]


found = re.search(rb"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
units = float(found.group(1)) if found else 1000.0
found = re.search(rb"^DIEAREA\s+([^;]*);", text, re.M)
if not found:
    fail(f"{def_path} has no DIEAREA")
corners = [float(value) / units for value in re.findall(rb"-?\d+", found.group(1))]
die = pya.DBox()
for x, y in zip(corners[0::2], corners[1::2]):
    die += pya.DPoint(x, y)

orientations = {
    "N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}


# Box every placed component with the prefix
marked_cells = []
if instance_prefix:
    # Match the prefix with or without DEF escapes, since bus brackets come escaped in names.
    pattern = "".join("\\\\?" + re.escape(character) for character in instance_prefix)
    entry = re.compile(rb"^\s*-\s+(" + pattern.encode() + rb"\S*)\s+(\S+)([^;]*);", re.M)
    placement = re.compile(rb"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    unplaced = 0
    unknown = set()
    for match in entry.finditer(section(b"COMPONENTS")):
        macro = match.group(2).decode()
        placed = placement.search(match.group(3))
        if not placed:
            unplaced += 1
            continue
        if macro not in macro_sizes:
            unknown.add(macro)
            continue
        width, height = macro_sizes[macro]
        if placed.group(3).decode() in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(placed.group(1)) / units
        y = float(placed.group(2)) / units
        marked_cells.append(pya.DBox(x, y, x + width, y + height))
    if unknown:
        fail(f"no LEF file gives the size of {' '.join(sorted(unknown))}")
    if not marked_cells:
        fail(f"{def_path} has no placed component named {instance_prefix}*")
    bounds = pya.DBox()
    for box in marked_cells:
        bounds += box
    report(f"{len(marked_cells)} components named {instance_prefix}*, "
           f"{sum(box.area() for box in marked_cells):.2f} um2 of cells within {microns(bounds)}"
           + (f", {unplaced} unplaced ones left out" if unplaced else ""))


# Read the via cuts and non-default widths that the DEF defines
def_vias = {}
for found in re.finditer(rb"^\s*-\s+(\S+)([^;]*);", section(b"VIAS"), re.M):
    definition = found.group(2)
    shapes = []
    size = re.search(rb"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", definition)
    if size:
        numbers = {}
        for key in (b"CUTSPACING", b"ROWCOL", b"ORIGIN"):
            value = re.search(rb"\+\s*" + key + rb"\s+(-?\d+)\s+(-?\d+)", definition)
            numbers[key] = (int(value.group(1)), int(value.group(2))) if value else None
        layers = re.search(rb"\+\s*LAYERS\s+\S+\s+(\S+)", definition)
        cut_layer = layers.group(1).decode() if layers else ""
        cut_width, cut_height = int(size.group(1)), int(size.group(2))
        space_x, space_y = numbers[b"CUTSPACING"] or (0, 0)
        rows, columns = numbers[b"ROWCOL"] or (1, 1)
        origin_x, origin_y = numbers[b"ORIGIN"] or (0, 0)
        left = origin_x - (columns * cut_width + (columns - 1) * space_x) / 2
        bottom = origin_y - (rows * cut_height + (rows - 1) * space_y) / 2
        for column in range(columns):
            for row in range(rows):
                x = left + column * (cut_width + space_x)
                y = bottom + row * (cut_height + space_y)
                box = pya.DBox(x, y, x + cut_width, y + cut_height)
                shapes.append((cut_layer, box * (1 / units)))
    for rectangle in re.finditer(rb"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                 rb"\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition):
        values = [float(value) / units for value in rectangle.groups()[1:]]
        shapes.append((rectangle.group(1).decode(), pya.DBox(*values)))
    def_vias[found.group(1).decode()] = shapes

rule_widths = {}
for found in re.finditer(rb"^\s*-\s+(\S+)([^;]*);", section(b"NONDEFAULTRULES"), re.M):
    widths = {}
    for layer in re.finditer(rb"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", found.group(2)):
        widths[layer.group(1).decode()] = float(layer.group(2)) / units
    rule_widths[found.group(1).decode()] = widths


# Turn the marked nets' wiring into shapes
# Wires take the layer's default width, or the net's rule width, and half a width of extension at both ends unless
# a point gives its own. Vias are drawn as their cuts, or as a square of the wire width when the cut is unknown.
def_token = re.compile(rb"\(|\)|;|[^\s();]+")
marked_wires = []
marked_vias = []
wire_length = 0.0
unknown_vias = set()


def read_point(tokens, index, previous):
    close = tokens.index(b")", index)
    values = tokens[index + 1:close]
    x = previous.x if values[0] == b"*" else float(values[0]) / units
    y = previous.y if values[1] == b"*" else float(values[1]) / units
    extension = float(values[2]) / units if len(values) > 2 else None
    return pya.DPoint(x, y), extension, close + 1


def add_wiring(tokens, rule):
    global wire_length
    index = 0
    while index < len(tokens):
        layer = tokens[index].decode()
        index += 1
        if layer not in layer_widths:
            fail(f"no LEF file gives a width for layer {layer}")
        width = rule_widths.get(rule, {}).get(layer, layer_widths[layer])
        while index < len(tokens) and tokens[index] in (b"TAPER", b"TAPERRULE", b"STYLE"):
            if tokens[index] == b"TAPER":
                width = layer_widths[layer]
                index += 1
            elif tokens[index] == b"TAPERRULE":
                width = rule_widths.get(tokens[index + 1].decode(), {}).get(layer, layer_widths[layer])
                index += 2
            else:
                index += 2
        previous = None
        previous_extension = width / 2
        while index < len(tokens) and tokens[index] != b"NEW":
            token = tokens[index]
            if token == b"(":
                point, extension, index = read_point(tokens, index, previous)
                extension = width / 2 if extension is None else extension
                if previous is None:
                    pass
                elif previous == point:
                    marked_wires.append(pya.DBox(point, point).enlarged(width / 2, width / 2))
                else:
                    marked_wires.append(pya.DPath([previous, point], width, previous_extension, extension).polygon())
                    wire_length += previous.distance(point)
                previous, previous_extension = point, extension
            elif token == b"VIRTUAL":
                previous, _, index = read_point(tokens, index + 1, previous)
                previous_extension = width / 2
            elif token == b"RECT":
                close = tokens.index(b")", index)
                values = [float(value) / units for value in tokens[index + 2:close]]
                marked_wires.append(pya.DBox(*values).moved(previous.x, previous.y))
                index = close + 1
            elif token == b"MASK":
                index += 2
            else:
                name = token.decode()
                orientation = "N"
                if index + 1 < len(tokens) and tokens[index + 1].decode() in orientations:
                    orientation = tokens[index + 1].decode()
                    index += 1
                shapes = def_vias.get(name, lef_vias.get(name, []))
                cuts = [box for cut_layer, box in shapes if layer_types.get(cut_layer) == "CUT"]
                if not cuts:
                    unknown_vias.add(name)
                    cuts = [pya.DBox(-width / 2, -width / 2, width / 2, width / 2)]
                placed = pya.DTrans(orientations[orientation], previous.x, previous.y)
                marked_vias.extend(placed * box for box in cuts)
                index += 1
        index += 1


if net_names:
    wanted = set(net_names)
    found_nets = set()
    unrouted = []
    nets_text = section(b"NETS")
    headers = list(re.finditer(rb"^\s*-\s+(\S+)", nets_text, re.M))
    for position, header in enumerate(headers):
        name = header.group(1).decode().replace("\\", "")
        if name not in wanted:
            continue
        found_nets.add(name)
        end = headers[position + 1].start() if position + 1 < len(headers) else len(nets_text)
        tokens = def_token.findall(nets_text[header.end():end])
        before = len(marked_wires) + len(marked_vias)
        rule = None
        index = 0
        while index < len(tokens):
            if tokens[index] == b"+" and tokens[index + 1:index + 2] == [b"NONDEFAULTRULE"]:
                rule = tokens[index + 2].decode()
            if tokens[index] == b"+" and tokens[index + 1:index + 2] in ([b"ROUTED"], [b"FIXED"], [b"COVER"]):
                stop = index + 2
                while stop < len(tokens) and tokens[stop] not in (b"+", b";"):
                    stop += 1
                add_wiring(tokens[index + 2:stop], rule)
                index = stop
            else:
                index += 1
        if len(marked_wires) + len(marked_vias) == before:
            unrouted.append(name)
    del nets_text, headers

    missing = [name for name in net_names if name not in found_nets]
    if missing:
        fail(f"{def_path} has no net {' '.join(missing)}")
    if len(unrouted) == len(found_nets):
        fail(f"none of the nets in {nets_path} has wiring in {def_path}")
    if unrouted:
        report(f"nets without wiring: {' '.join(unrouted)}")
    if unknown_vias:
        report(f"vias without a known cut, drawn as squares: {' '.join(sorted(unknown_vias))}")
    bounds = pya.DBox()
    for shape in marked_wires + marked_vias:
        bounds += shape.bbox()
    report(f"{len(found_nets)} nets, {len(marked_wires)} wires of {wire_length:.2f} um and {len(marked_vias)} via cuts "
           f"within {microns(bounds)}")
    if area is None:
        area = bounds.enlarged(10, 10)
del text


# Read the layout, cells as outlines and signal routing only
# The cell LEFs name a FOREIGN layout, which would leave the cells as empty ghosts, so the LEF outline is taken.
# Via geometry stays out as well as special wiring, since the reader still places the supply vias, and the rail
# vias alone cover every row.
options = pya.LoadLayoutOptions()
options.warn_level = 0
reader = options.lefdef_config
reader.lef_files = lef_paths
reader.macro_resolution_mode = 1
reader.produce_cell_outlines = True
reader.cell_outline_layer = "OUTLINE"
reader.produce_special_routing = False
reader.produce_via_geometry = False
reader.produce_pins = False
reader.produce_lef_pins = False
reader.produce_obstructions = False
reader.produce_blockages = False
reader.produce_placement_blockages = False
reader.produce_regions = False
reader.produce_labels = False
reader.produce_lef_labels = False
layout = pya.Layout()
try:
    layout.read(def_path, options)
except RuntimeError as error:
    fail(f"the layout reader stopped on {def_path}: {error}")
top = layout.top_cell()
report(f"read the layout of {top.name}, {top.child_instances()} instances and vias")

# Drop the fill and tap cells
count = top.child_instances()
for cell in list(layout.each_cell()):
    if re.match(r"(FILLER|TAPCELL)", cell.name):
        layout.delete_cell(cell.cell_index())
report(f"left out {count - top.child_instances()} fill and tap cells")

# Add the marker layers
marker_layers = []
if marked_cells:
    index = layout.layer(pya.LayerInfo("MARKED_CELLS"))
    for box in marked_cells:
        top.shapes(index).insert(box)
    marker_layers.append((index, 0xffff00))
if marked_wires or marked_vias:
    index = layout.layer(pya.LayerInfo("MARKED_NETS"))
    for shape in marked_wires + marked_vias:
        top.shapes(index).insert(shape)
    marker_layers.append((index, 0xff00ff))


# Set up the view
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("drawing-workers", threads)
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 2
view.clear_layers()


def add_layer(index, fill, frame, pattern, width=1, levels=None):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    if levels:
        node.lower_hier_level, node.upper_hier_level = levels
    view.insert_layer(view.end_layers(), node)


# Stack the cells, the routing in muted colours, then the markers
# The die area lies on the outline layer of the top cell, so only the level below it is filled. The markers get a
# frame three pixels wide, so that cells and wires far below a pixel still show on a whole-die picture.
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
if outline is not None:
    add_layer(outline, 0x000000, 0x808080, 1, levels=(0, 1))
    add_layer(outline, 0x2a2a2a, 0x5a5a5a, 0, levels=(1, 2))
metal_colors = {
    "M1": 0x3c5a78, "M2": 0x2e6e5a, "M3": 0x6e5a2e, "M4": 0x5a3c6e, "M5": 0x2e5a6e,
    "M6": 0x6e3c3c, "M7": 0x4a6e2e, "M8": 0x6e6e2e, "M9": 0x3c3c6e,
}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in metal_colors:
        add_layer(index, metal_colors[name], metal_colors[name], 0)
for index, color in marker_layers:
    add_layer(index, color, color, 0, width=3)


# Draw the picture
if area is None:
    area = die
if marked_cells:
    shown = sum(1 for box in marked_cells if box.overlaps(area))
    report(f"{shown} of the {len(marked_cells)} marked components lie in the picture")
picture_height = max(1, round(picture_width * area.height() / area.width()))
report(f"drawing {microns(area)} at {picture_width} x {picture_height} pixels, "
       f"{area.width() / picture_width * 1000:.0f} nm a pixel")
if os.path.exists(picture_path):
    os.remove(picture_path)
view.save_image_with_options(picture_path, picture_width, picture_height, 0, 1, 0, area, False)
if not os.path.isfile(picture_path) or os.path.getsize(picture_path) == 0:
    fail(f"no picture was written to {picture_path}")
report(f"wrote {picture_path}")
