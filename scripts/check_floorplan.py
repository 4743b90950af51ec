import argparse
import fnmatch
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_files  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent

# TARGETS
# Statement of work, Targets; specification, Floorplan, Power and Test
SLICE_UTILIZATION = 53.0  # percent of the slice area
SLICE_UTILIZATION_MARGIN = 3.0  # points
ASPECT = 1.5  # width over height of the box
NOTCH_WIDTH_SHARE = 0.45
NOTCH_HEIGHT_SHARE = 0.40
OUTLINE_TOLERANCE = 0.02  # relative
CHANNEL_MAX = 12.0  # um between slices
SLICE_NAMES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SENSOR_NAME = "u_sensor"
SENSOR_MIDDLE_SHARE = 0.10  # of the die width, centred
SENSOR_HALO = 4.0  # um
SENSOR_BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SLICE_TOP_LAYER = 6
TOP_SIGNAL_LAYER = 7
ORIENTATIONS = {"N", "S", "FN", "FS"}

TOP_PIN_SIDES = [
    ("west", "sampler link, clock, reset and test",
     ["smp_*", "clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]),
    ("south", "local edges and unique list", ["edge_*", "uniq_*"]),
    ("notch west face", "AHB-Lite and fabric clock",
     ["hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock",
      "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq"]),
    ("notch south face", "throttle", ["throttle"]),
]

HUB_WEST_FACE = ["smp_*", "clk", "rst_n"]  # on the west edge above the slice row
THROTTLE_CORNER_DISTANCE = 10.0  # um from the notch's inner corner

# Tolerances in um
EDGE_TOLERANCE = 0.01
POSITION_TOLERANCE = 0.001
# The sensor's signal pins sit on its south edge under the blockages, so a margin around them
# may stay open for the router to reach them
PIN_ACCESS = 0.25

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_IN = re.compile(r"^scan_in(\[(\d+)\])?$")
SCAN_OUT = re.compile(r"^scan_out(\[(\d+)\])?$")
LISTED = 8  # names shown in one line


class Report:
    def __init__(self):
        self.items = []

    def add(self, passed, name, detail):
        self.items.append((passed, name, detail))

    def print(self):
        for passed, name, detail in self.items:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        passed = sum(1 for item in self.items if item[0])
        print(f"{passed} passed, {len(self.items) - passed} failed")
        return 0 if passed == len(self.items) else 1


def counted(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def listing(names):
    names = sorted(names)
    shown = ", ".join(layout_files.plain(name) for name in names[:LISTED])
    return shown + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer or "")
    return int(found.group(1)) if found else None


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# GEOMETRY
def polygon_area(points):
    total = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def simplified(points):
    # Drop repeated and collinear vertices
    result = []
    for point in points:
        if not result or abs(point[0] - result[-1][0]) > 1e-6 or abs(point[1] - result[-1][1]) > 1e-6:
            result.append(point)
    if len(result) > 1 and abs(result[0][0] - result[-1][0]) < 1e-6 and abs(result[0][1] - result[-1][1]) < 1e-6:
        result.pop()
    changed = True
    while changed and len(result) > 3:
        changed = False
        for index in range(len(result)):
            before = result[index - 1]
            here = result[index]
            after = result[(index + 1) % len(result)]
            if (abs(before[0] - here[0]) < 1e-6 and abs(here[0] - after[0]) < 1e-6) or \
               (abs(before[1] - here[1]) < 1e-6 and abs(here[1] - after[1]) < 1e-6):
                result.pop(index)
                changed = True
                break
    return result


def edges(points):
    # Die edges by name; an inner edge of the L is a face of the northeast notch
    x_min, y_min, x_max, y_max = bounds(points)
    named = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if abs(y0 - y1) < 1e-6:
            if abs(y0 - y_min) < 1e-6:
                name = "south"
            elif abs(y0 - y_max) < 1e-6:
                name = "north"
            else:
                name = "notch south face"
            named.append((name, "horizontal", y0, min(x0, x1), max(x0, x1)))
        elif abs(x0 - x1) < 1e-6:
            if abs(x0 - x_min) < 1e-6:
                name = "west"
            elif abs(x0 - x_max) < 1e-6:
                name = "east"
            else:
                name = "notch west face"
            named.append((name, "vertical", x0, min(y0, y1), max(y0, y1)))
    return named


def sides_of(pin, die_edges):
    found = set()
    for _, x0, y0, x1, y1 in pin.shapes:
        for name, direction, position, low, high in die_edges:
            if direction == "horizontal":
                touches = abs(y0 - position) <= EDGE_TOLERANCE or abs(y1 - position) <= EDGE_TOLERANCE
                within = x0 >= low - EDGE_TOLERANCE and x1 <= high + EDGE_TOLERANCE
            else:
                touches = abs(x0 - position) <= EDGE_TOLERANCE or abs(x1 - position) <= EDGE_TOLERANCE
                within = y0 >= low - EDGE_TOLERANCE and y1 <= high + EDGE_TOLERANCE
            if touches and within:
                found.add(name)
    return found


def placed_box(component, macro):
    width, height = macro.width, macro.height
    if component.orientation in layout_files.TURNED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def placed_shape(component, macro, shape):
    # A LEF shape of MACRO in die coordinates
    transform = layout_files.TRANSFORMS.get(component.orientation, layout_files.TRANSFORMS["N"])
    corners = [transform(0.0, 0.0), transform(macro.width, macro.height)]
    offset_x = component.x - min(corner[0] for corner in corners)
    offset_y = component.y - min(corner[1] for corner in corners)
    layer, x0, y0, x1, y1 = shape
    points = [transform(x0, y0), transform(x1, y1)]
    xs = [offset_x + point[0] for point in points]
    ys = [offset_y + point[1] for point in points]
    return layer, min(xs), min(ys), max(xs), max(ys)


def uncovered(region, covers, allowed=()):
    # Parts of REGION outside every rectangle of COVERS and of ALLOWED, as rectangles
    x0, y0, x1, y1 = region
    xs = {x0, x1}
    ys = {y0, y1}
    for box in list(covers) + list(allowed):
        for x in (box[0], box[2]):
            if x0 < x < x1:
                xs.add(x)
        for y in (box[1], box[3]):
            if y0 < y < y1:
                ys.add(y)
    xs = sorted(xs)
    ys = sorted(ys)
    left = []
    for column in range(len(xs) - 1):
        for row in range(len(ys) - 1):
            centre_x = (xs[column] + xs[column + 1]) / 2
            centre_y = (ys[row] + ys[row + 1]) / 2
            inside = any(box[0] <= centre_x <= box[2] and box[1] <= centre_y <= box[3]
                         for box in list(covers) + list(allowed))
            thin = xs[column + 1] - xs[column] < POSITION_TOLERANCE or ys[row + 1] - ys[row] < POSITION_TOLERANCE
            if not inside and not thin:
                left.append((xs[column], ys[row], xs[column + 1], ys[row + 1]))
    return left


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# CONNECTIVITY
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros

    def master(self, component):
        return self.macros.get(self.design.components[component].master)

    def direction(self, owner, pin):
        if owner == "PIN":
            port = self.design.pins.get(pin)
            return port.direction if port else ""
        macro = self.master(owner) if owner in self.design.components else None
        if macro is None or pin not in macro.pins:
            return ""
        return macro.pins[pin]["direction"]

    def is_buffer(self, component):
        name = self.design.components[component].master
        macro = self.macros.get(name)
        if not BUFFER.match(name) or macro is None:
            return False
        signals = [pin for pin in macro.pins.values() if pin["use"] not in ("POWER", "GROUND")]
        return len(signals) == 2

    def buffer_pins(self, component):
        macro = self.master(component)
        inputs = [name for name, pin in macro.pins.items() if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]
        outputs = [name for name, pin in macro.pins.items() if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")]
        return (inputs[0] if inputs else None), (outputs[0] if outputs else None)

    def net_of(self, owner, pin):
        return self.design.pin_nets.get((owner, pin))

    def driver(self, net):
        for owner, pin in self.design.nets.get(net, []):
            direction = self.direction(owner, pin)
            if owner == "PIN" and direction == "INPUT":
                return owner, pin
            if owner != "PIN" and direction == "OUTPUT":
                return owner, pin
        return None

    def source_port(self, net, through_clock_gates=False):
        # The input port behind NET, through buffers and inverters (and clock gates)
        return self.traced_source(net, through_clock_gates)[0]

    def traced_source(self, net, through_clock_gates=False):
        # The input port behind NET and the number of inverters passed on the way
        inversions = 0
        for _ in range(256):
            if net is None:
                return None, inversions
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            owner, pin = driver
            if owner == "PIN":
                return pin, inversions
            master = self.design.components[owner].master
            if self.is_buffer(owner):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.net_of(owner, self.buffer_pins(owner)[0])
            elif through_clock_gates and CLOCK_GATE.match(master):
                net = self.net_of(owner, "CLK")
            else:
                return None, inversions
        return None, inversions

    def chain_successors(self, net):
        # Scan elements that NET reaches through buffers: flop SI pins, block scan inputs, scan outputs
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in self.design.nets.get(current, []):
                if owner == "PIN":
                    if SCAN_OUT.match(pin) and self.direction(owner, pin) == "OUTPUT":
                        found.append(("port", pin))
                    continue
                if owner not in self.design.components:
                    continue
                master = self.design.components[owner].master
                macro = self.macros.get(master)
                if FLOP.match(master) and pin == "SI":
                    found.append(("flop", owner))
                elif macro is not None and macro.kind.startswith("BLOCK") and SCAN_IN.match(pin):
                    found.append(("block", owner, SCAN_IN.match(pin).group(1) or ""))
                elif self.is_buffer(owner) and pin == self.buffer_pins(owner)[0]:
                    pending.append(self.net_of(owner, self.buffer_pins(owner)[1]))
        return found

    def element_outputs(self, element):
        if element[0] == "flop":
            return [net for net in (self.net_of(element[1], "QN"), self.net_of(element[1], "Q")) if net]
        net = self.net_of(element[1], "scan_out" + element[2])
        return [net] if net else []


def element_name(element):
    if element[0] == "block":
        return f"{layout_files.plain(element[1])} scan_in{element[2]}"
    return layout_files.plain(element[1])


def walk_chain(netlist, start_port):
    elements = []
    visited = set()
    nets = [netlist.net_of("PIN", start_port)]
    while True:
        found = []
        for net in nets:
            found += netlist.chain_successors(net)
        last = element_name(elements[-1]) if elements else start_port
        if not found:
            return elements, None, f"open after {last}"
        if len(found) > 1:
            return elements, None, f"forks after {last} to {listing(element_name(item) for item in found)}"
        element = found[0]
        if element[0] == "port":
            return elements, element[1], None
        if element in visited:
            return elements, None, f"loops back to {element_name(element)}"
        visited.add(element)
        elements.append(element)
        nets = netlist.element_outputs(element)


def flop_name(component):
    # The register's name as the RTL gives it, without the synthesis suffix
    return re.sub(r"(\$_.*|_reg)$", "", layout_files.plain(component))


# CHECKS OF BOTH LEVELS
def check_settings_die(report, design, settings):
    text = settings.get("DIE_AREA", "")
    numbers = [float(value) for value in text.split()] if text else []
    if len(numbers) < 4 or len(numbers) % 2:
        report.add(False, "settings die area", f"DIE_AREA is not an outline ('{text}')")
        return
    points = [(numbers[index], numbers[index + 1]) for index in range(0, len(numbers), 2)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    wanted = sorted((round(x, 3), round(y, 3)) for x, y in simplified(points))
    found = sorted((round(x, 3), round(y, 3)) for x, y in simplified(design.die))
    if wanted == found:
        x_min, y_min, x_max, y_max = bounds(found)
        report.add(True, "settings die area",
                   f"DIE_AREA equals the DEF's die ({len(found)} vertices, {x_max - x_min:.3f} x {y_max - y_min:.3f} um)")
    else:
        report.add(False, "settings die area", f"DIE_AREA {wanted} differs from the DEF's die {found}")


def check_macro_orientation(report, design, macros):
    blocks = [component for component in design.components.values()
              if component.master in macros and macros[component.master].kind.startswith("BLOCK")]
    turned = [component.name for component in blocks if component.orientation not in ORIENTATIONS]
    if turned:
        detail = ", ".join(f"{layout_files.plain(name)} {design.components[name].orientation}" for name in sorted(turned)[:LISTED])
        report.add(False, "macro orientation", f"{len(turned)} of {counted(len(blocks), 'macro')} turned by 90 degrees: {detail}")
    else:
        found = sorted({component.orientation for component in blocks})
        report.add(True, "macro orientation", f"{counted(len(blocks), 'macro')}, orientations {' '.join(found) or 'none'} (N, S, FN, FS allowed)")


def check_lef_coverage(report, design, macros):
    missing = sorted({component.master for component in design.components.values() if component.master not in macros})
    report.add(not missing, "LEF masters",
               f"no LEF macro for {listing(missing)}" if missing else f"{counted(len(design.components), 'component')}, every master in the LEFs")
    return not missing


def check_routing_settings(report, settings, level):
    low = layer_number(settings.get("MIN_ROUTING_LAYER", ""))
    high = layer_number(settings.get("MAX_ROUTING_LAYER", ""))
    text = f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER') or 'unset'}, MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER') or 'unset'}"
    if low is None or high is None:
        report.add(False, "routing layers", f"{text}: both must be set")
    elif level == "riu_slice":
        report.add(1 <= low <= high <= SLICE_TOP_LAYER, "routing layers", f"{text} (slices route on M1 to M{SLICE_TOP_LAYER})")
    else:
        report.add(1 <= low <= high == TOP_SIGNAL_LAYER, "routing layers",
                   f"{text} (the top routes signals up to M{TOP_SIGNAL_LAYER}, M8 and M9 carry power only)")


def check_pin_layers(report, design, level):
    wrong = []
    for pin in design.pins.values():
        power = pin.use in ("POWER", "GROUND")
        for layer, *_ in pin.shapes:
            number = layer_number(layer)
            if level == "riu_slice":
                bad = number is None or number > SLICE_TOP_LAYER
            else:
                bad = number is None or (not power and number > TOP_SIGNAL_LAYER)
            if bad:
                wrong.append(f"{pin.name} {layer}")
                break
    rule = f"every pin on M1 to M{SLICE_TOP_LAYER}" if level == "riu_slice" else \
        f"signal pins on M1 to M{TOP_SIGNAL_LAYER}, M8 and M9 for power only"
    report.add(not wrong, "pin layers", (f"{counted(len(wrong), 'pin')} off their layers: {listing(wrong)}" if wrong else
                                        counted(len(design.pins), "pin")) + f" ({rule})")


def check_scan(report, design, macros, netlist, reset_paths, sync_paths):
    flops = [component for component in design.components.values() if FLOP.match(component.master)]
    if not flops:
        report.add(False, "scan flops", "no flop found in the DEF")
        return
    reset_stages = {component.name for component in flops
                    if any(pattern.match(flop_name(component.name)) for pattern in reset_paths)}
    scan_flops = [component for component in flops if SCAN_FLOP.match(component.master)]
    plain_flops = [component.name for component in flops
                   if not SCAN_FLOP.match(component.master) and component.name not in reset_stages]
    detail = f"{len(scan_flops)} of {counted(len(flops), 'flop')} are scan flops"
    if reset_stages:
        detail += f", {counted(len(reset_stages), 'reset synchronizer stage')} kept off the chains"
    if plain_flops:
        masters = sorted({design.components[name].master for name in plain_flops})
        report.add(False, "scan flops", f"{detail}; not scan flops: {listing(plain_flops)} (masters {listing(masters)})")
    else:
        report.add(True, "scan flops", detail)

    # Scan enable
    # Repair may split the enable's tree with inverter pairs, so the polarity is counted
    wrong = [component.name for component in scan_flops
             if netlist.traced_source(netlist.net_of(component.name, "SE")) not in
             [("scan_en", count) for count in range(0, 256, 2)]]
    report.add(not wrong, "scan enable",
               f"{counted(len(wrong), 'scan flop')} without scan_en on SE: {listing(wrong)}" if wrong else
               f"every scan flop's SE comes from scan_en")

    # Chains from the DEF's own section
    if design.scan_chains:
        wrong = []
        for chain, ends in sorted(design.scan_chains.items()):
            start, stop = ends["start"], ends["stop"]
            if not (start and start[0] == "PIN" and SCAN_IN.match(start[1])) or \
               not (stop and stop[0] == "PIN" and SCAN_OUT.match(stop[1])):
                wrong.append(f"{chain} ({' '.join(start or ('none',))} to {' '.join(stop or ('none',))})")
        report.add(not wrong, "SCANCHAINS section",
                   f"chains not from a scan_in to a scan_out port: {', '.join(wrong)}" if wrong else
                   f"{counted(len(design.scan_chains), 'chain')}, each from a scan_in to a scan_out port")

    # Chains as wired
    inputs = sorted((pin.name for pin in design.pins.values() if SCAN_IN.match(pin.name) and pin.direction == "INPUT"),
                    key=lambda name: int(SCAN_IN.match(name).group(2) or 0))
    if not inputs:
        report.add(False, "chains", "the DEF has no scan_in port")
        return
    stitched = [component for component in scan_flops if netlist.net_of(component.name, "SI")]
    if not stitched:
        report.add(False, "chains", f"not yet stitched: no SI pin of the {len(scan_flops)} scan flops is connected "
                                    f"({len(inputs)} scan_in ports wait for their chains)")
        return

    on_chain = {}
    chains = {}
    for port in inputs:
        elements, end, problem = walk_chain(netlist, port)
        chains[port] = elements
        for element in elements:
            on_chain.setdefault(element, []).append(port)
        count = sum(1 for element in elements if element[0] == "flop")
        blocks = [element_name(element) for element in elements if element[0] == "block"]
        text = counted(count, "flop") + (f" and {', '.join(blocks)}" if blocks else "")
        index = SCAN_IN.match(port).group(1) or ""
        if problem:
            report.add(False, f"chain {port}", f"{text}, then {problem}")
        elif end != "scan_out" + index:
            report.add(False, f"chain {port}", f"{text}, ends at {end} instead of scan_out{index}")
        elif not elements:
            report.add(False, f"chain {port}", f"reaches {end} through no flop")
        else:
            report.add(True, f"chain {port}", f"{text}, ends at {end}")

    # Every scan flop and block chain on exactly one chain, no reset synchronizer stage on any
    off = [component.name for component in scan_flops
           if ("flop", component.name) not in on_chain and component.name not in reset_stages]
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is not None and macro.kind.startswith("BLOCK"):
            for pin in macro.pins:
                found = SCAN_IN.match(pin)
                if found and ("block", component.name, found.group(1) or "") not in on_chain:
                    off.append(f"{component.name} {pin}")
    twice = [element_name(element) for element, ports in on_chain.items() if len(ports) > 1]
    reset_on = [name for name in reset_stages if ("flop", name) in on_chain]
    problems = []
    if off:
        problems.append(f"on no chain: {listing(off)}")
    if twice:
        problems.append(f"on two chains: {listing(twice)}")
    if reset_on:
        problems.append(f"reset synchronizer stages on a chain: {listing(reset_on)}")
    report.add(not problems, "chain coverage",
               "; ".join(problems) if problems else f"{counted(len(on_chain), 'scan element')}, each on one chain")

    # One clock domain for each chain
    mixed = []
    domains = {}
    for port, elements in chains.items():
        clocks = set()
        for element in elements:
            if element[0] == "flop":
                net = netlist.net_of(element[1], "CLK")
            else:
                macro = netlist.master(element[1])
                clock_pins = [name for name, pin in macro.pins.items() if pin["use"] == "CLOCK"] or ["clk"]
                net = netlist.net_of(element[1], clock_pins[0])
            clocks.add(netlist.source_port(net, through_clock_gates=True) or "unknown")
        domains[port] = clocks
        if len(clocks) > 1 or "unknown" in clocks:
            mixed.append(f"{port} ({' '.join(sorted(clocks))})")
    report.add(not mixed, "chain clock domains",
               f"chains on more than one clock or an unknown one: {', '.join(mixed)}" if mixed else
               ", ".join(f"{port} {' '.join(sorted(clocks)) or 'none'}" for port, clocks in domains.items()))

    # A synchronizer's first stage feeds its own second stage and nothing else on the chain
    wrong = []
    stages = 0
    for port, elements in chains.items():
        for position, element in enumerate(elements):
            if element[0] != "flop":
                continue
            name = flop_name(element[1])
            found = None
            for pattern in sync_paths:
                match = pattern.match(name)
                if match:
                    stage = re.fullmatch(r"meta((\[\d+\])*)", name[match.end():])
                    if stage:
                        found = name[:match.end()] + "q" + stage.group(1)
            if found is None:
                continue
            stages += 1
            following = elements[position + 1] if position + 1 < len(elements) else None
            if following is None or following[0] != "flop" or flop_name(following[1]) != found:
                wrong.append(f"{name} then {element_name(following) if following else 'the chain end'}")
    report.add(not wrong, "synchronizer stages on chains",
               f"first stages not followed by their second stage: {listing(wrong)}" if wrong else
               f"{counted(stages, 'first stage')}, each followed by its second stage")


# RIU SLICE
def check_slice(report, design, macros, settings, netlist, reset_paths, sync_paths):
    check_settings_die(report, design, settings)
    complete = check_lef_coverage(report, design, macros)

    # Utilization: cells, taps and macros over the slice area. Fill and decap cells (class CORE
    # SPACER) of a routed slice are left out.
    area = sum(macros[component.master].width * macros[component.master].height
               for component in design.components.values()
               if component.master in macros and macros[component.master].kind != "CORE SPACER")
    die_area = polygon_area(design.die)
    if not complete or die_area <= 0:
        report.add(False, "utilization", "cannot be measured: masters without LEF or no die")
    else:
        percent = 100.0 * area / die_area
        report.add(abs(percent - SLICE_UTILIZATION) <= SLICE_UTILIZATION_MARGIN, "utilization",
                   f"{percent:.1f}% ({area:.0f} of {die_area:.0f} um2), target {SLICE_UTILIZATION:.0f}% +-{SLICE_UTILIZATION_MARGIN:.0f} points")

    # Every signal pin on the south edge
    die_edges = edges(simplified(design.die))
    signal = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND") and not pin.special]
    elsewhere = [pin.name for pin in signal if "south" not in sides_of(pin, die_edges)]
    report.add(bool(signal) and not elsewhere, "pin sides",
               f"{len(elsewhere)} of {counted(len(signal), 'signal pin')} off the south edge: {listing(elsewhere)}" if elsewhere else
               f"{counted(len(signal), 'signal pin')}, all on the south edge")

    check_macro_orientation(report, design, macros)
    check_routing_settings(report, settings, "riu_slice")
    check_pin_layers(report, design, "riu_slice")
    check_scan(report, design, macros, netlist, reset_paths, sync_paths)


# RIU
def check_outline(report, design):
    points = simplified(design.die)
    x_min, y_min, x_max, y_max = bounds(points)
    width, height = x_max - x_min, y_max - y_min
    corners = {(round(x, 3), round(y, 3)) for x, y in points}
    notch = [point for point in corners if x_min + 1e-3 < point[0] < x_max - 1e-3 and y_min + 1e-3 < point[1] < y_max - 1e-3]
    if len(points) != 6 or len(notch) != 1 or height <= 0:
        report.add(False, "outline", f"die is not an L: {len(points)} vertices {sorted(corners)}")
        return None
    notch_x, notch_y = notch[0]
    expected = {(round(x, 3), round(y, 3)) for x, y in
                [(x_min, y_min), (x_max, y_min), (x_max, notch_y), (notch_x, notch_y), (notch_x, y_max), (x_min, y_max)]}
    aspect = width / height
    width_share = (x_max - notch_x) / width
    height_share = (y_max - notch_y) / height
    good = corners == expected and \
        abs(aspect / ASPECT - 1) <= OUTLINE_TOLERANCE and \
        abs(width_share / NOTCH_WIDTH_SHARE - 1) <= OUTLINE_TOLERANCE and \
        abs(height_share / NOTCH_HEIGHT_SHARE - 1) <= OUTLINE_TOLERANCE
    where = "northeast" if corners == expected else "not at the northeast corner"
    report.add(good, "outline",
               f"{width:.3f} x {height:.3f} um box, aspect {aspect:.3f} (3:2), notch {where} "
               f"{100 * width_share:.1f}% x {100 * height_share:.1f}% (45% x 40%, within 2%)")
    return notch_x, notch_y


def check_slices(report, design, macros, notch):
    found = [design.components.get(name) for name in SLICE_NAMES]
    missing = [name for name, component in zip(SLICE_NAMES, found) if component is None or component.x is None
               or component.master not in macros]
    if missing:
        report.add(False, "slice row", f"missing or unplaced: {', '.join(missing)}")
        report.add(False, "slice channels", "cannot be measured without all four slices")
        return None
    boxes = [placed_box(component, macros[component.master]) for component in found]
    same_row = all(abs(box[1] - boxes[0][1]) <= POSITION_TOLERANCE for box in boxes)
    in_order = all(boxes[index][0] < boxes[index + 1][0] for index in range(3))
    _, y_min, _, _ = bounds(design.die)
    in_leg = notch is not None and all(box[1] >= y_min - POSITION_TOLERANCE and box[3] <= notch[1] + POSITION_TOLERANCE
                                       for box in boxes)
    rows = " ".join(f"{name} ({box[0]:.3f}, {box[1]:.3f})" for name, box in zip(SLICE_NAMES, boxes))
    problems = []
    if not same_row:
        problems.append("not on one row")
    if not in_order:
        problems.append("not in order from west to east")
    if not in_leg:
        problems.append("not inside the south leg")
    report.add(not problems, "slice row", ("; ".join(problems) + ": " if problems else "one row in the south leg: ") + rows)

    channels = [boxes[index + 1][0] - boxes[index][2] for index in range(3)]
    bad = [value for value in channels if value < -POSITION_TOLERANCE or value > CHANNEL_MAX + POSITION_TOLERANCE]
    report.add(not bad, "slice channels",
               f"channels {' '.join(f'{value:.3f}' for value in channels)} um (0 to {CHANNEL_MAX:.0f} um)")
    return boxes


def check_sensor(report, design, macros, slice_boxes):
    sensor = design.components.get(SENSOR_NAME)
    names = ["sensor position", "sensor placement keep-out", "sensor cell keep-out", "sensor routing blockage"]
    if sensor is None or sensor.x is None or sensor.master not in macros:
        for name in names:
            report.add(False, name, f"{SENSOR_NAME} missing, unplaced or without LEF")
        return
    macro = macros[sensor.master]
    box = placed_box(sensor, macro)
    x_min, y_min, x_max, _ = bounds(design.die)
    width = x_max - x_min

    # Mid-spine: centre in the middle tenth of the die width, below the slice row
    centre = (box[0] + box[2]) / 2
    offset = centre - (x_min + x_max) / 2
    spine_top = min(slice_box[1] for slice_box in slice_boxes) if slice_boxes else None
    problems = []
    if sensor.status != "FIXED":
        problems.append(f"{sensor.status}, not FIXED")
    if abs(offset) > SENSOR_MIDDLE_SHARE / 2 * width + POSITION_TOLERANCE:
        problems.append("centre outside the middle 10% of the die width")
    if spine_top is None or box[1] < y_min - POSITION_TOLERANCE or box[3] > spine_top + POSITION_TOLERANCE:
        problems.append("not inside the spine below the slices")
    spine = f"spine up to y {spine_top:.3f}" if spine_top is not None else "no slice row to bound the spine"
    report.add(not problems, "sensor position",
               ("; ".join(problems) + ": " if problems else "") +
               f"{sensor.status} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}), centre {offset:+.3f} um "
               f"from mid-die (limit +-{SENSOR_MIDDLE_SHARE / 2 * width:.3f}), {spine}")

    # Placement blockage over the sensor and its halo
    halo = (box[0] - SENSOR_HALO, box[1] - SENSOR_HALO, box[2] + SENSOR_HALO, box[3] + SENSOR_HALO)
    placement = [blockage[2:] for blockage in design.blockages if blockage[0] == "PLACEMENT"]
    left = uncovered(halo, placement)
    left_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in left)
    report.add(not left, "sensor placement keep-out",
               f"placement blockages leave {left_area:.2f} um2 of the sensor and its {SENSOR_HALO:.0f} um halo open"
               if left else f"placement blockage covers the sensor and its {SENSOR_HALO:.0f} um halo")

    # No placed cell within the halo
    near = []
    for component in design.components.values():
        cell = macros.get(component.master)
        if cell is None or cell.kind.startswith("BLOCK") or component.x is None:
            continue
        if overlaps(placed_box(component, cell), halo):
            near.append(component.name)
    report.add(not near, "sensor cell keep-out",
               f"{counted(len(near), 'cell')} within {SENSOR_HALO:.0f} um of {SENSOR_NAME}: {listing(near)}" if near else
               f"no cell within {SENSOR_HALO:.0f} um of {SENSOR_NAME}")

    # M1 to M5: DEF blockages and the sensor's own obstructions cover it, but for access to its pins
    pins = [placed_shape(sensor, macro, shape) for pin in macro.pins.values()
            if pin["use"] not in ("POWER", "GROUND") for shape in pin["shapes"]]
    access = [(x0 - PIN_ACCESS, y0 - PIN_ACCESS, x1 + PIN_ACCESS, y1 + PIN_ACCESS) for _, x0, y0, x1, y1 in pins]
    open_layers = []
    for layer in SENSOR_BLOCKED_LAYERS:
        covers = [blockage[2:] for blockage in design.blockages if blockage[0] == "ROUTING" and blockage[1] == layer]
        covers += [placed_shape(sensor, macro, shape)[1:] for shape in macro.obstructions if shape[0] == layer]
        left = uncovered(box, covers, access)
        if left:
            open_layers.append(f"{layer} {sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in left):.2f} um2")
    report.add(not open_layers, "sensor routing blockage",
               f"open to routing over {SENSOR_NAME}: {', '.join(open_layers)}" if open_layers else
               f"M1 to M5 blocked over {SENSOR_NAME} but within {PIN_ACCESS} um of its signal pins")


def distance(box, point):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


def check_top_pins(report, design, notch):
    die_edges = edges(simplified(design.die))
    signal = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND") and not pin.special]
    grouped = set()
    for side, meaning, patterns in TOP_PIN_SIDES:
        members = [pin for pin in signal if any(fnmatch.fnmatchcase(base_name(pin.name), pattern) for pattern in patterns)]
        grouped.update(pin.name for pin in members)
        wrong = [pin.name for pin in members if side not in sides_of(pin, die_edges)]
        if not members:
            report.add(False, f"pins {side}", f"{meaning}: no pin found")
        else:
            report.add(not wrong, f"pins {side}",
                       f"{meaning}: {len(wrong)} of {counted(len(members), 'pin')} elsewhere: {listing(wrong)}" if wrong else
                       f"{meaning}: {counted(len(members), 'pin')}, all on the {side}")
    # Sampler, clock and reset on the hub's west face, above the slice row
    members = [pin for pin in signal if any(fnmatch.fnmatchcase(base_name(pin.name), pattern) for pattern in HUB_WEST_FACE)]
    if notch is None or not members:
        report.add(False, "pins hub west face", "no L outline or no sampler, clk and rst_n pins")
    else:
        low = [pin.name for pin in members
               if "west" not in sides_of(pin, die_edges) or min(shape[2] for shape in pin.shapes) < notch[1] - EDGE_TOLERANCE]
        report.add(not low, "pins hub west face",
                   f"sampler link, clk and rst_n: {len(low)} of {counted(len(members), 'pin')} not on the west edge "
                   f"above y {notch[1]:.3f}: {listing(low)}" if low else
                   f"sampler link, clk and rst_n: {counted(len(members), 'pin')} on the west edge above y {notch[1]:.3f}")

    # Throttle next to the notch's inner corner
    throttle = design.pins.get("throttle")
    if notch is None or throttle is None or not throttle.shapes:
        report.add(False, "throttle by the notch corner", "no L outline or no placed throttle pin")
    else:
        gap = min(distance(shape[1:], notch) for shape in throttle.shapes)
        report.add(gap <= THROTTLE_CORNER_DISTANCE + EDGE_TOLERANCE, "throttle by the notch corner",
                   f"{gap:.3f} um from the notch's inner corner ({notch[0]:.3f}, {notch[1]:.3f}), "
                   f"limit {THROTTLE_CORNER_DISTANCE:.0f} um")

    other = [pin.name for pin in signal if pin.name not in grouped]
    report.add(not other, "pins without a planned side",
               f"{counted(len(other), 'pin')}: {listing(other)}" if other else "every signal pin has its side in the plan")


def check_slice_abstract(report, design, macros):
    # The top routes over the slices on M7, so their abstract holds nothing above M6
    masters = sorted({design.components[name].master for name in SLICE_NAMES if name in design.components})
    if not masters or any(master not in macros for master in masters):
        report.add(False, "slice abstract layers", "no LEF for the slice partitions")
        return
    high = []
    for master in masters:
        macro = macros[master]
        shapes = [shape for pin in macro.pins.values() for shape in pin["shapes"]] + macro.obstructions
        for layer, *_ in shapes:
            number = layer_number(layer)
            if number is not None and number > SLICE_TOP_LAYER:
                high.append(f"{master} {layer}")
    report.add(not high, "slice abstract layers",
               f"pins or obstructions above M{SLICE_TOP_LAYER}: {listing(set(high))}" if high else
               f"{', '.join(masters)}: pins and obstructions on M1 to M{SLICE_TOP_LAYER}, M7 left to the top")


def check_top(report, design, macros, settings, netlist, reset_paths, sync_paths):
    check_settings_die(report, design, settings)
    check_lef_coverage(report, design, macros)
    notch = check_outline(report, design)
    slice_boxes = check_slices(report, design, macros, notch)
    check_macro_orientation(report, design, macros)
    check_sensor(report, design, macros, slice_boxes)
    check_top_pins(report, design, notch)
    check_routing_settings(report, settings, "riu")
    check_pin_layers(report, design, "riu")
    check_slice_abstract(report, design, macros)
    check_scan(report, design, macros, netlist, reset_paths, sync_paths)


def default_lefs(level):
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(str(path) for path in kit.glob("*.lef"))
    if level == "riu":
        lefs += [str(ROOT / "build" / "riu_slice" / "views" / "riu_slice.lef"),
                 str(ROOT / "views" / "riu_sensor" / "riu_sensor.lef")]
    return lefs


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("--level", required=True, choices=["riu_slice", "riu"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default: the kit's and the level's views")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="make variable that the settings need")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder for the synchronizer hierarchy")
    arguments = parser.parse_args()

    report = Report()
    try:
        design = layout_files.read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        report.add(False, "DEF", f"cannot read {arguments.def_file}: {error}")
        return report.print()
    if design.name != arguments.level:
        report.add(False, "DEF", f"{arguments.def_file} is the design {design.name}, not {arguments.level}")
        return report.print()

    lefs = arguments.lef or default_lefs(arguments.level)
    try:
        macros = layout_files.read_lefs(lefs)
    except OSError as error:
        report.add(False, "LEF", f"cannot read: {error}")
        return report.print()

    names = ["DIE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
    try:
        settings = layout_files.read_settings(arguments.config, names, arguments.set)
    except (OSError, RuntimeError) as error:
        report.add(False, "settings", str(error))
        settings = {}

    reset_paths = layout_files.instance_paths(arguments.rtl, design.name, "riu_reset_sync")
    sync_paths = layout_files.instance_paths(arguments.rtl, design.name, "riu_sync")
    netlist = Netlist(design, macros)
    if arguments.level == "riu_slice":
        check_slice(report, design, macros, settings, netlist, reset_paths, sync_paths)
    else:
        check_top(report, design, macros, settings, netlist, reset_paths, sync_paths)
    return report.print()


if __name__ == "__main__":
    sys.exit(main())
