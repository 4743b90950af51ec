import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import layout_files  # noqa: E402

# TARGETS
# Statement of work, Sensor macro: no cells within 4 um, and no M1 to M5 routing over it
SENSOR = "u_sensor"
HALO = 4.0  # um around the outline
LAYERS = ["M1", "M2", "M3", "M4", "M5"]

# A wire of the sensor's own net may reach over the outline only onto that net's pin: its part over
# the outline must lie within this distance of one of the net's pin shapes on the same metal layer
# or the one just above or below it (the two landings of a via onto the pin)
PIN_ACCESS = 0.25  # um
SHOWN = 10
ORIENTATIONS = set(layout_files.TRANSFORMS)
TURNED = layout_files.TURNED


class Unreadable(Exception):
    pass


class Shape:
    def __init__(self, net, kind, name, rects):
        self.net = net
        self.kind = kind  # wire, via, patch, rect, polygon, port pin
        self.name = name  # via name, or the layer of a wire
        self.rects = rects  # [(layer, x0, y0, x1, y1)] in database units


# GEOMETRY
def overlap(a, b):
    # Positive area in common; touching edges do not count
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clipped(rect, box):
    return max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def grown(box, margin):
    return box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin


def turned(rect, orientation):
    transform = layout_files.TRANSFORMS[orientation]
    corners = [transform(rect[0], rect[1]), transform(rect[2], rect[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


# TECHNOLOGY LEF
class Tech:
    def __init__(self):
        self.widths = {}  # routing layer -> default width in um
        self.metals = []  # routing layers, bottom first
        self.vias = {}  # via -> [(layer, x0, y0, x1, y1)] in um


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", " ", pathlib.Path(path).read_text())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_tech(paths):
    tech = Tech()
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("LAYER", "VIA") and index + 1 < len(tokens):
                name = tokens[index + 1]
                start = index + 2
                if token == "VIA" and start < len(tokens) and tokens[start].upper() == "DEFAULT":
                    start += 1
                end = block_end(tokens, start, name)
                statements = split_statements(tokens[start:end])
                if token == "LAYER":
                    read_layer(tech, name, statements)
                else:
                    read_via(tech, name, statements)
                index = end + 2
            elif token in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(tokens):
                index = block_end(tokens, index + 2, tokens[index + 1]) + 2
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = block_end(tokens, index + 1, token) + 2
            else:
                index += 1
    return tech


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    return len(tokens)


def split_statements(tokens):
    statements = []
    words = []
    for token in tokens:
        if token == ";":
            if words:
                statements.append(words)
            words = []
        else:
            words.append(token)
    if words:
        statements.append(words)
    return statements


def read_layer(tech, name, statements):
    kind = next((words[1] for words in statements if words[0] == "TYPE" and len(words) > 1), "")
    if kind != "ROUTING":
        return
    tech.metals.append(name)
    for words in statements:
        if words[0] == "WIDTH" and len(words) > 1:
            tech.widths[name] = float(words[1])
            break


def read_via(tech, name, statements):
    layer = None
    rects = []
    for words in statements:
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer is not None:
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            xs = numbers[0::2]
            ys = numbers[1::2]
            rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
    tech.vias[name] = rects


# ROUTED DEF
class Layout:
    def __init__(self):
        self.design = layout_files.Design()
        self.vias = {}  # via -> [(layer, x0, y0, x1, y1)] in database units
        self.rules = {}  # nondefault rule -> {layer: width in database units}
        self.sections = set()
        self.shapes = []  # shapes on the counted layers over the region
        self.sensor_nets = {}  # net -> [pin of the sensor]


class Tracked:
    # The lines of a file, remembering the last one read, so that a section cut short shows
    def __init__(self, handle):
        self.handle = handle
        self.last = ""

    def __iter__(self):
        return self

    def __next__(self):
        self.last = next(self.handle)
        return self.last


def read_layout(path, tech, macros, sensor, layers):
    layout = Layout()
    design = layout.design
    region = None
    counts = {}
    ended = False
    with open(path) as handle:
        lines = Tracked(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN" and len(words) > 1:
                design.name = words[1]
            elif key == "UNITS" and len(words) > 3:
                design.units = int(words[3])
            elif key == "END" and words[1:2] == ["DESIGN"]:
                ended = True
            elif key in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                layout.sections.add(key)
                statements = layout_files.section(lines, key)
                if key == "VIAS":
                    read_def_vias(layout, statements)
                elif key == "NONDEFAULTRULES":
                    read_rules(layout, statements)
                elif key == "COMPONENTS":
                    layout_files.read_components(design, statements)
                    counts[key] = (int(words[1]), len(design.components))
                elif key == "PINS":
                    layout_files.read_pins(design, statements)
                else:
                    if region is None:
                        region = sensor_region(design, macros, sensor)
                    found = read_wiring(layout, statements, key == "SPECIALNETS", tech, sensor, layers, region)
                    counts[key] = (int(words[1]), found)
                if lines.last.split()[:2] != ["END", key]:
                    raise Unreadable(f"{key} section of {path} ends without END {key}")
    for key in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if key not in layout.sections:
            raise Unreadable(f"no {key} section in {path}")
        declared, read = counts[key]
        if declared != read:
            raise Unreadable(f"{key} of {path} declares {declared} and holds {read}")
    if not ended:
        raise Unreadable(f"{path} ends without END DESIGN")
    return layout


def sensor_region(design, macros, sensor):
    component = design.components.get(sensor)
    if component is None or component.x is None:
        raise Unreadable(f"{sensor} is missing or unplaced before the wiring sections")
    if component.master not in macros:
        raise Unreadable(f"no LEF for {sensor}'s master {component.master}")
    box = placed_box(component, macros[component.master], design.units)
    return grown(box, 1)


def placed_box(component, macro, units):
    width, height = macro.width, macro.height
    if component.orientation in TURNED:
        width, height = height, width
    x0 = round(component.x * units)
    y0 = round(component.y * units)
    return x0, y0, x0 + round(width * units), y0 + round(height * units)


def read_def_vias(layout, statements):
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            continue
        name = words[1]
        options = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                option = words[index + 1]
                if option in ("RECT", "POLYGON"):
                    layer = words[index + 2]
                    numbers = numbers_until_plus(words, index + 3)
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
                else:
                    options[option] = [word for word in words[index + 2:next_plus(words, index + 2)]]
                index = next_plus(words, index + 2)
            else:
                index += 1
        if "VIARULE" in options:
            rects = generated_via(name, options)
        if not rects:
            raise Unreadable(f"via {name} has no shapes")
        layout.vias[name] = rects


def next_plus(words, index):
    while index < len(words) and words[index] != "+":
        index += 1
    return index


def numbers_until_plus(words, index):
    return [int(word) for word in words[index:next_plus(words, index)] if re.fullmatch(r"-?\d+", word)]


def generated_via(name, options):
    try:
        cut_width, cut_height = (int(value) for value in options["CUTSIZE"][:2])
        bottom, cut, top = options["LAYERS"][:3]
        space_x, space_y = (int(value) for value in options["CUTSPACING"][:2])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"][:4])
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"])[:2])
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"])[:2])
        offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    except (KeyError, ValueError) as error:
        raise Unreadable(f"generated via {name}: {error}") from error
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    x = origin_x
    y = origin_y
    return [
        (bottom, x + offsets[0] - width // 2 - bottom_x, y + offsets[1] - height // 2 - bottom_y,
         x + offsets[0] + width - width // 2 + bottom_x, y + offsets[1] + height - height // 2 + bottom_y),
        (cut, x - width // 2, y - height // 2, x + width - width // 2, y + height - height // 2),
        (top, x + offsets[2] - width // 2 - top_x, y + offsets[3] - height // 2 - top_y,
         x + offsets[2] + width - width // 2 + top_x, y + offsets[3] + height - height // 2 + top_y),
    ]


def read_rules(layout, statements):
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            continue
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        layout.rules[words[1]] = widths


def via_rects(layout, tech, name, units):
    if name in layout.vias:
        return layout.vias[name]
    if name in tech.vias:
        return [(layer, round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))
                for layer, x0, y0, x1, y1 in tech.vias[name]]
    return None


# WIRING
# One statement of NETS or SPECIALNETS: its members, then its routing. Only the shapes on the counted
# layers that reach into the region around the sensor are kept.
def read_wiring(layout, statements, special, tech, sensor, layers, region):
    units = layout.design.units
    found = 0
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            continue
        found += 1
        net = words[1]
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                owner, pin = words[index + 1], words[index + 2]
                if owner in (sensor, "*"):
                    layout.sensor_nets.setdefault(net, []).append((owner, pin))
                index += 4
            else:
                index += 1
        rule = None
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                index += 1
                continue
            option = words[index + 1]
            if option == "NONDEFAULTRULE" and index + 2 < len(words):
                rule = layout.rules.get(words[index + 2])
                index += 3
            elif option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_paths(layout, words, index + 2, net, special, rule, tech, units, layers, region)
            elif special and option in ("RECT", "POLYGON"):
                layer = words[index + 2]
                numbers = numbers_until_plus(words, index + 3)
                if len(numbers) < 4 or len(numbers) % 2:
                    raise Unreadable(f"net {net}: {option} on {layer} has no points")
                xs = numbers[0::2]
                ys = numbers[1::2]
                keep(layout, Shape(net, option.lower(), layer, [(layer, min(xs), min(ys), max(xs), max(ys))]),
                     layers, region)
                index = next_plus(words, index + 3)
            elif special and option == "VIA":
                index = read_via_list(layout, words, index + 2, net, tech, units, layers, region)
            else:
                index = next_plus(words, index + 2)
    return found


def keep(layout, shape, layers, region):
    if any(rect[0] in layers and overlap(rect[1:], region) for rect in shape.rects):
        layout.shapes.append(shape)


def point_at(words, index, previous):
    # "( x y [extension] )" with * for the previous value; returns the point, its extension and the next index
    close = index + 1
    while close < len(words) and words[close] != ")":
        close += 1
    values = words[index + 1:close]
    if close >= len(words) or len(values) not in (2, 3):
        raise Unreadable(f"bad point {' '.join(words[index:close + 1])}")
    try:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
    except (TypeError, ValueError) as error:
        raise Unreadable(f"bad point {' '.join(words[index:close + 1])}") from error
    return (x, y), extension, close + 1


def read_paths(layout, words, index, net, special, rule, tech, units, layers, region):
    # Paths up to the next option: LAYER [width] [+ SHAPE s] [+ STYLE n] [+ MASK n] points, vias and patches,
    # with NEW between paths. Regular wires reach half their width past each end, special wires end flush.
    while index < len(words):
        layer = words[index]
        index += 1
        width = None
        if special:
            if index >= len(words) or not re.fullmatch(r"\d+", words[index]):
                raise Unreadable(f"net {net}: special wire on {layer} without a width")
            width = int(words[index])
            index += 1
        else:
            if rule and layer in rule:
                width = rule[layer]
            elif layer in tech.widths:
                width = round(tech.widths[layer] * units)
            else:
                raise Unreadable(f"net {net}: no width for layer {layer}")
        previous = None
        previous_extension = None
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK") and special:
                index += 3
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "(":
                point, extension, index = point_at(words, index, previous)
                if extension is None:
                    extension = 0 if special else width // 2
                if previous is not None:
                    segment(layout, net, layer, width, previous, previous_extension, point, extension, layers, region)
                previous = point
                previous_extension = extension
            elif word == "VIRTUAL":
                previous, previous_extension, index = point_at(words, index + 1, previous)
                previous_extension = 0
            elif word == "RECT":
                if previous is None:
                    raise Unreadable(f"net {net}: RECT before any point")
                offsets, index = patch_at(words, index + 1)
                rect = (layer, previous[0] + offsets[0], previous[1] + offsets[1],
                        previous[0] + offsets[2], previous[1] + offsets[3])
                keep(layout, Shape(net, "patch", layer, [rect]), layers, region)
            elif word == "NEW":
                index += 1
                break
            elif word == "+" or word == ";":
                return index
            else:
                rects = via_rects(layout, tech, word, units)
                if rects is None:
                    raise Unreadable(f"net {net}: unknown via or word '{word}' on {layer}")
                if previous is None:
                    raise Unreadable(f"net {net}: via {word} before any point")
                index += 1
                orientation = "N"
                if index < len(words) and words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                places = [previous]
                if index + 5 < len(words) and words[index] == "DO":
                    try:
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    except (ValueError, IndexError) as error:
                        raise Unreadable(f"net {net}: bad via array after {word}") from error
                    places = [(previous[0] + column * step_x, previous[1] + row * step_y)
                              for row in range(rows) for column in range(columns)]
                    index += 7
                for place in places:
                    placed_via(layout, net, word, rects, orientation, place, layers, region)
                other = [rect[0] for rect in rects if rect[0] in tech.metals and rect[0] != layer]
                if other:
                    layer = other[0]
                    if not special:
                        width = rule[layer] if rule and layer in rule else round(tech.widths.get(layer, 0) * units)
                    previous_extension = 0 if special else width // 2
        else:
            return index
    return index


def patch_at(words, index):
    if index + 5 >= len(words) or words[index] != "(" or words[index + 5] != ")":
        raise Unreadable(f"bad patch {' '.join(words[index:index + 6])}")
    try:
        offsets = [int(word) for word in words[index + 1:index + 5]]
    except ValueError as error:
        raise Unreadable(f"bad patch {' '.join(words[index:index + 6])}") from error
    return (min(offsets[0], offsets[2]), min(offsets[1], offsets[3]),
            max(offsets[0], offsets[2]), max(offsets[1], offsets[3])), index + 6


def segment(layout, net, layer, width, start, start_extension, end, end_extension, layers, region):
    half = width // 2
    if start[1] == end[1]:
        low, high = sorted([(start[0], start_extension), (end[0], end_extension)])
        rect = (layer, low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + width - half)
    elif start[0] == end[0]:
        low, high = sorted([(start[1], start_extension), (end[1], end_extension)])
        rect = (layer, start[0] - half, low[0] - low[1], start[0] + width - half, high[0] + high[1])
    else:
        raise Unreadable(f"net {net}: diagonal wire on {layer} from {start} to {end}")
    keep(layout, Shape(net, "wire", layer, [rect]), layers, region)


def placed_via(layout, net, name, rects, orientation, place, layers, region):
    shapes = []
    for layer, x0, y0, x1, y1 in rects:
        box = turned((x0, y0, x1, y1), orientation)
        shapes.append((layer, place[0] + box[0], place[1] + box[1], place[0] + box[2], place[1] + box[3]))
    keep(layout, Shape(net, "via", name, shapes), layers, region)


def read_via_list(layout, words, index, net, tech, units, layers, region):
    # + VIA name [orientation] ( x y ) ...
    name = words[index]
    rects = via_rects(layout, tech, name, units)
    if rects is None:
        raise Unreadable(f"net {net}: unknown via {name}")
    index += 1
    orientation = "N"
    if index < len(words) and words[index] in ORIENTATIONS:
        orientation = words[index]
        index += 1
    previous = None
    while index < len(words) and words[index] == "(":
        previous, _, index = point_at(words, index, previous)
        placed_via(layout, net, name, rects, orientation, previous, layers, region)
    return index


# CHECKS
def cell_class(master, macro):
    kind = macro.kind or "CORE"
    if master.startswith("FILLER"):
        return f"{kind} (fill)"
    if master.startswith("DECAP"):
        return f"{kind} (decap)"
    if master.startswith("TAPCELL"):
        return f"{kind} (tap)"
    return kind


def check_cells(report, layout, macros, outline):
    units = layout.design.units
    halo = grown(outline, round(HALO * units))
    counted = collections.Counter()
    near = []
    unknown = set()
    unplaced = []
    for component in layout.design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            unknown.add(component.master)
            continue
        if macro.kind.startswith("BLOCK"):
            continue
        if component.x is None:
            unplaced.append(component.name)
            continue
        kind = cell_class(component.master, macro)
        counted[kind] += 1
        box = placed_box(component, macro, units)
        if overlap(box, halo):
            near.append((kind, component, box))
    classes = ", ".join(f"{kind} {number}" for kind, number in sorted(counted.items()))
    print(f"instances counted: {sum(counted.values())} non-macro ({classes})")
    if unknown or unplaced:
        report.add(False, "sensor cell keep-out",
                   f"cannot judge: {len(unknown)} masters without LEF ({', '.join(sorted(unknown)[:SHOWN])}), "
                   f"{len(unplaced)} unplaced instances ({', '.join(sorted(unplaced)[:SHOWN])})")
        return
    if not near:
        report.add(True, "sensor cell keep-out",
                   f"no instance within {HALO:.0f} um of {SENSOR}'s outline (halo {um_box(halo, units)})")
        return
    found = collections.Counter(kind for kind, _, _ in near)
    report.add(False, "sensor cell keep-out",
               f"{len(near)} instances within {HALO:.0f} um of {SENSOR}'s outline (halo {um_box(halo, units)}): "
               + ", ".join(f"{kind} {number}" for kind, number in sorted(found.items())))
    for kind, component, box in sorted(near, key=lambda item: (item[2][1], item[2][0]))[:SHOWN]:
        print(f"  {layout_files.plain(component.name)} {component.master} [{kind}] at {um_box(box, units)}")


def um_box(box, units):
    return f"({box[0] / units:.3f}, {box[1] / units:.3f}) to ({box[2] / units:.3f}, {box[3] / units:.3f})"


def sensor_pins(layout, macros, sensor):
    # Pin shapes of the sensor in database units, by the net on each pin
    design = layout.design
    units = design.units
    component = design.components[sensor]
    macro = macros[component.master]
    transform = layout_files.TRANSFORMS[component.orientation]
    width, height = macro.width, macro.height
    if component.orientation in TURNED:
        width, height = height, width
    # The placement point is the lower left corner of the turned outline
    corners = [transform(0, 0), transform(macro.width, macro.height)]
    shift_x = -min(corner[0] for corner in corners)
    shift_y = -min(corner[1] for corner in corners)
    by_net = collections.defaultdict(list)
    for net, members in layout.sensor_nets.items():
        for owner, pin in members:
            if pin not in macro.pins:
                continue
            for layer, x0, y0, x1, y1 in macro.pins[pin]["shapes"]:
                box = turned((x0, y0, x1, y1), component.orientation)
                by_net[net].append((layer, round((component.x + shift_x + box[0]) * units),
                                    round((component.y + shift_y + box[1]) * units),
                                    round((component.x + shift_x + box[2]) * units),
                                    round((component.y + shift_y + box[3]) * units), pin))
    return by_net


def allowed(rect, net, pins, outline, metals, margin):
    part = clipped(rect[1:], outline)
    if rect[0] not in metals:
        return False
    level = metals.index(rect[0])
    for layer, x0, y0, x1, y1, _ in pins.get(net, []):
        if layer in metals and abs(metals.index(layer) - level) <= 1 and inside(part, grown((x0, y0, x1, y1), margin)):
            return True
    return False


def check_routing(report, layout, tech, pins, outline, layers):
    units = layout.design.units
    margin = round(PIN_ACCESS * units)
    offenders = []
    permitted = collections.Counter()
    for shape in layout.shapes:
        over = [rect for rect in shape.rects if rect[0] in layers and overlap(rect[1:], outline)]
        if not over:
            continue
        if all(allowed(rect, shape.net, pins, outline, tech.metals, margin) for rect in over):
            permitted[(shape.net, shape.kind, tuple(sorted({rect[0] for rect in over})))] += 1
        else:
            offenders.append((shape, over))

    # Port pins of the top over the outline
    for pin in layout.design.pins.values():
        for layer, x0, y0, x1, y1 in pin.shapes:
            rect = (layer, round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))
            if layer in layers and overlap(rect[1:], outline):
                offenders.append((Shape(pin.net, "port pin", pin.name, [rect]), [rect]))

    pin_names = sorted({pin for net, _, _ in permitted for *_, pin in pins.get(net, [])})
    kinds = collections.Counter()
    for (net, kind, found), number in permitted.items():
        kinds[f"{'/'.join(found)} {kind}"] += number
    print(f"allowed over {SENSOR}: shapes of its own nets whose part over the outline lies within {PIN_ACCESS} um of "
          f"a pin shape of the same net on the same or an adjacent metal layer; found "
          f"{', '.join(f'{key} {number}' for key, number in sorted(kinds.items())) or 'none'} "
          f"on the pins {', '.join(pin_names) or 'none'}")
    if not offenders:
        report.add(True, "sensor routing keep-out",
                   f"no {layers[0]} to {layers[-1]} wire or via over {SENSOR}'s outline {um_box(outline, units)} "
                   f"but {sum(permitted.values())} onto its own pins")
        return
    by_layer = collections.Counter()
    for shape, over in offenders:
        for layer in sorted({rect[0] for rect in over}):
            by_layer[f"{layer} {shape.kind}"] += 1
    nets = {shape.net for shape, _ in offenders}
    report.add(False, "sensor routing keep-out",
               f"{len(offenders)} shapes of {len(nets)} nets over {SENSOR}'s outline {um_box(outline, units)} on "
               f"{layers[0]} to {layers[-1]}: " + ", ".join(f"{key} {number}" for key, number in sorted(by_layer.items())))
    ordered = sorted(offenders, key=lambda item: (item[1][0][0], item[1][0][2], item[1][0][1]))
    for shape, over in ordered[:SHOWN]:
        rect = over[0]
        label = f"via {shape.name}" if shape.kind == "via" else shape.kind
        print(f"  {layout_files.plain(shape.net)} {label} {rect[0]} {um_box(rect[1:], units)}")


class Report:
    def __init__(self):
        self.items = []

    def add(self, passed, name, detail):
        self.items.append((passed, name, detail))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def close(self):
        passed = sum(1 for item in self.items if item[0])
        print(f"{passed} passed, {len(self.items) - passed} failed")
        return 0 if self.items and passed == len(self.items) else 1


def main():
    parser = argparse.ArgumentParser(description="Cell and routing keep-out around the sensor on the routed top")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    arguments = parser.parse_args()

    report = Report()
    names = ["sensor cell keep-out", "sensor routing keep-out"]
    try:
        macros = layout_files.read_lefs(arguments.lef)
        tech = read_tech(arguments.lef)
        missing = [layer for layer in LAYERS if layer not in tech.widths]
        if missing:
            raise Unreadable(f"the LEF files give no routing layer {', '.join(missing)}")
        layout = read_layout(arguments.def_file, tech, macros, SENSOR, LAYERS)
    except (OSError, ValueError, IndexError, KeyError, StopIteration, Unreadable) as error:
        for name in names:
            report.add(False, name, f"cannot run: {type(error).__name__}: {error}")
        return report.close()

    component = layout.design.components[SENSOR]
    outline = placed_box(component, macros[component.master], layout.design.units)
    print(f"{SENSOR} {component.master} {component.status} {component.orientation} at "
          f"{um_box(outline, layout.design.units)}")
    check_cells(report, layout, macros, outline)
    pins = sensor_pins(layout, macros, SENSOR)
    if not pins:
        report.add(False, "sensor routing keep-out", f"no net reaches a pin of {SENSOR}")
        return report.close()
    check_routing(report, layout, tech, pins, outline, LAYERS)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
