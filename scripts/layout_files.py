import os
import pathlib
import re
import subprocess

# ORIENTATIONS
# DEF orientations as a transform of a point relative to the placement origin
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
TURNED = {"W", "E", "FW", "FE"}


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orientation = "N"


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []  # (layer, x0, y0, x1, y1) in die coordinates, microns


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000
        self.die = []  # polygon vertices in microns
        self.components = {}
        self.pins = {}
        self.blockages = []  # (kind, layer, x0, y0, x1, y1), kind ROUTING or PLACEMENT
        self.nets = {}  # net -> [(component or PIN, pin)]
        self.pin_nets = {}  # (component, pin) -> net
        self.scan_chains = {}  # chain -> {"start": (component, pin), "stop": (component, pin)}


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}  # pin -> {"direction", "use", "shapes": [(layer, x0, y0, x1, y1)]}
        self.obstructions = []  # (layer, x0, y0, x1, y1)


def plain(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    design = Design()
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN" and len(words) > 1:
                design.name = words[1]
            elif key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                text = line
                while ";" not in text:
                    text += next(lines)
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                points = [(numbers[index] / design.units, numbers[index + 1] / design.units)
                          for index in range(0, len(numbers), 2)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                design.die = points
            elif key == "SPECIALNETS":
                for skipped in lines:
                    if skipped.strip().startswith("END SPECIALNETS"):
                        break
            elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SCANCHAINS"):
                statements = section(lines, key)
                if key == "COMPONENTS":
                    read_components(design, statements)
                elif key == "PINS":
                    read_pins(design, statements)
                elif key == "BLOCKAGES":
                    read_blockages(design, statements)
                elif key == "NETS":
                    read_nets(design, statements)
                else:
                    design.scan_chains = read_scan_chains(statements)
    return design


def section(lines, key):
    # One statement at a time, as its words, up to END KEY
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + key) or stripped == "END " + key:
            return
        if stripped.startswith("#"):
            continue
        for word in stripped.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and word != ";":
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def point(words, index, units):
    # words[index] is "(" of "( x y )"
    return int(words[index + 1]) / units, int(words[index + 2]) / units


def read_components(design, statements):
    for words in statements:
        if words[0] != "-":
            continue
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index > 0 and words[index - 1] == "+":
                component.status = word
                component.x, component.y = point(words, index + 1, design.units)
                component.orientation = words[index + 5]
        design.components[component.name] = component


def read_pins(design, statements):
    for words in statements:
        if words[0] != "-":
            continue
        pin = Pin(words[1])
        ports = []
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                option = words[index + 1]
                if option == "NET":
                    pin.net = words[index + 2]
                elif option == "DIRECTION":
                    pin.direction = words[index + 2]
                elif option == "USE":
                    pin.use = words[index + 2]
                elif option == "SPECIAL":
                    pin.special = True
                elif option == "PORT":
                    if shapes:
                        ports.append((shapes, None))
                    shapes = []
                elif option in ("LAYER", "POLYGON"):
                    layer = words[index + 2]
                    cursor = index + 3
                    numbers = []
                    inside = False
                    while cursor < len(words) and words[cursor] != "+":
                        if words[cursor] == "(":
                            inside = True
                        elif words[cursor] == ")":
                            inside = False
                        elif inside:
                            numbers.append(int(words[cursor]) / design.units)
                        cursor += 1
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                    index = cursor
                    continue
                elif option in ("PLACED", "FIXED", "COVER"):
                    origin = point(words, index + 2, design.units)
                    orientation = words[index + 6]
                    ports.append((shapes, (origin, orientation)))
                    shapes = []
            index += 1
        if shapes:
            ports.append((shapes, None))
        for port_shapes, placement in ports:
            if placement is None:
                continue
            (origin_x, origin_y), orientation = placement
            transform = TRANSFORMS.get(orientation, TRANSFORMS["N"])
            for layer, x0, y0, x1, y1 in port_shapes:
                corners = [transform(x0, y0), transform(x1, y1)]
                xs = [origin_x + corner[0] for corner in corners]
                ys = [origin_y + corner[1] for corner in corners]
                pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        design.pins[pin.name] = pin
        design.nets.setdefault(pin.net, [])


def read_blockages(design, statements):
    for words in statements:
        if words[0] != "-":
            continue
        kind = "PLACEMENT" if words[1] == "PLACEMENT" else "ROUTING"
        layer = words[2] if words[1] == "LAYER" else None
        index = 0
        while index < len(words):
            if words[index] == "RECT":
                x0, y0 = point(words, index + 1, design.units)
                x1, y1 = point(words, index + 5, design.units)
                design.blockages.append((kind, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 9
            else:
                index += 1


def read_nets(design, statements):
    for words in statements:
        if words[0] != "-":
            continue
        net = words[1]
        members = design.nets.setdefault(net, [])
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                member = (words[index + 1], words[index + 2])
                members.append(member)
                design.pin_nets[member] = net
                index += 4
            else:
                index += 1
    for pin in design.pins.values():
        design.pin_nets[("PIN", pin.name)] = pin.net


def read_scan_chains(statements):
    chains = {}
    for words in statements:
        if words[0] != "-":
            continue
        chain = {"start": None, "stop": None}
        for index, word in enumerate(words):
            if word in ("START", "STOP") and words[index - 1] == "+":
                owner = words[index + 1]
                pin = words[index + 2] if index + 2 < len(words) and words[index + 2] != "+" else ""
                chain[word.lower()] = (owner, pin)
        chains[words[1]] = chain
    return chains


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        read_lef(path, macros)
    return macros


def read_lef(path, macros):
    text = re.sub(r"#[^\n]*", " ", pathlib.Path(path).read_text())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    macro = None
    pin = None
    pin_name = None
    in_port = False
    in_obstruction = False
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "PROPERTYDEFINITIONS":
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1:index + 2] == ["PROPERTYDEFINITIONS"]):
                index += 1
            index += 2
            continue
        if macro is None or (token == "MACRO" and pin is None and not in_obstruction):
            if token == "MACRO":
                macro = Macro(following)
                macros[macro.name] = macro
                pin = None
                in_port = in_obstruction = False
                index += 2
            else:
                index += 1
            continue
        if token == "END":
            if in_port:
                in_port = False
                index += 1
            elif pin is not None and following == pin_name:
                pin = None
                index += 2
            elif in_obstruction:
                in_obstruction = False
                index += 1
            elif following == macro.name:
                macro = None
                index += 2
            else:
                index += 1
            continue
        if token == "PIN":
            pin_name = following
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            macro.pins[pin_name] = pin
            index += 2
            continue
        if token == "PORT":
            in_port = True
            index += 1
            continue
        if token == "OBS":
            in_obstruction = True
            index += 1
            continue

        # A statement up to its semicolon
        end = index
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        words = tokens[index:end]
        index = end + 1
        if token == "CLASS" and pin is None and not in_obstruction and len(words) > 1:
            macro.kind = " ".join(words[1:])
        elif token == "SIZE" and len(words) >= 4:
            macro.width = float(words[1])
            macro.height = float(words[3])
        elif token == "DIRECTION" and pin is not None and len(words) > 1:
            pin["direction"] = words[1]
        elif token == "USE" and pin is not None and len(words) > 1:
            pin["use"] = words[1]
        elif token == "LAYER" and len(words) > 1:
            layer = words[1]
        elif token in ("RECT", "POLYGON") and (in_port or in_obstruction):
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if token == "RECT":
                numbers = numbers[-4:]
            if len(numbers) >= 4:
                xs = numbers[0::2]
                ys = numbers[1::2]
                shape = (layer, min(xs), min(ys), max(xs), max(ys))
                if in_obstruction:
                    macro.obstructions.append(shape)
                elif pin is not None:
                    pin["shapes"].append(shape)
    return macros


# FLOW SETTINGS
def read_settings(config, names, assignments=()):
    # The settings file is make syntax, so make itself expands it
    printer = "".join(f"$(info {name}=$({name}))\n" for name in names) + ".PHONY: settings\nsettings: ;\n"
    command = ["make", "--no-print-directory", "-s", "-f", str(config), "-f", "-", "settings"]
    command += list(assignments)
    result = subprocess.run(command, input=printer, capture_output=True, text=True,
                            env={**os.environ, "MAKEFLAGS": ""})
    if result.returncode != 0:
        raise RuntimeError(f"make cannot read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in names:
            values[name] = value.strip()
    return values


# RTL HIERARCHY
def instance_paths(rtl_folder, top, wanted):
    # Regular expressions that match the flattened instance names of module WANTED under TOP;
    # generate-block labels may stand between the levels
    texts = {}
    for path in sorted(pathlib.Path(rtl_folder).glob("*.sv")) + sorted(pathlib.Path(rtl_folder).glob("*.v")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            texts[found.group(1)] = found.group(2)
    children = {name: module_instances(body, texts) for name, body in texts.items()}
    paths = []

    def walk(module, trail):
        for child, instance in children.get(module, []):
            if child == wanted:
                paths.append(trail + [instance])
            elif len(trail) < 32:
                walk(child, trail + [instance])

    walk(top, [])
    label = r"(?:[^.]+\.)*?"
    return [re.compile("^" + "".join(label + re.escape(step) + r"\." for step in trail)) for trail in paths]


def module_instances(body, modules):
    found = []
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in modules) + r")\b") if modules else None
    if pattern is None:
        return found
    for match in pattern.finditer(body):
        cursor = match.end()
        cursor = skip_space(body, cursor)
        if cursor < len(body) and body[cursor] == "#":
            cursor = skip_space(body, cursor + 1)
            cursor = skip_parentheses(body, cursor)
            if cursor is None:
                continue
            cursor = skip_space(body, cursor)
        name = re.match(r"\\?[\w$]+", body[cursor:])
        if not name:
            continue
        after = skip_space(body, cursor + name.end())
        while after < len(body) and body[after] == "[":
            after = skip_space(body, body.find("]", after) + 1)
        if after < len(body) and body[after] == "(":
            found.append((match.group(1), name.group(0)))
    return found


def skip_space(text, cursor):
    while cursor < len(text) and text[cursor].isspace():
        cursor += 1
    return cursor


def skip_parentheses(text, cursor):
    if cursor >= len(text) or text[cursor] != "(":
        return None
    depth = 0
    while cursor < len(text):
        if text[cursor] == "(":
            depth += 1
        elif text[cursor] == ")":
            depth -= 1
            if depth == 0:
                return cursor + 1
        cursor += 1
    return None
