import argparse
import pathlib
import statistics
import sys

# TARGETS
# Specification, Clocks: each slice is built for an insertion delay of 175 ps at the slow corner, from
# its clk pin to its registers and macro clock pins, within 25 ps; every port register lies within
# 5% of the period of the mean arrival of the port registers (50 ps at 1.0 GHz, 41.65 ps at 1.2 GHz,
# set by --period-ps); the top's tree delivers the registers that talk to
# the slices at the slices' register arrival. The slice's port budgets allow the top's register at the
# far end 50 ps off the slice's mean (specification, Slice), so that is the bound for the balance.
SLICE_INSERTION = 175.0  # ps at the slow corner
SLICE_INSERTION_CORNER = "SS"
SLICE_TOLERANCE = 25.0  # ps
PORT_SPREAD_SHARE = 0.05  # of the period, from the port registers' mean
PORT_SPREAD = 50.0  # ps, at the default period of 1000 ps
BALANCE = 50.0  # ps from the slice's port-register arrival
SLICE_MASTER = "riu_slice"
CORNERS = ["SS", "TT", "FF"]
COLUMNS = ["kind", "clock", "pin", "master", "early_ps", "late_ps", "roles"]
SHOWN = 5


class Unreadable(Exception):
    pass


class Sink:
    def __init__(self, kind, clock, pin, master, early, late, roles):
        self.kind = kind
        self.clock = clock
        self.pin = pin
        self.master = master
        self.early = early
        self.late = late
        self.roles = roles
        # Midway between early and late, as the port budgets take it
        self.arrival = None if early is None else (early + late) / 2


def read_arrivals(path, level, corner):
    # The file of one session; any line that does not parse, or a missing end line, fails the check
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        raise Unreadable(f"{path}: {len(lines)} lines")
    head = lines[0].split()
    if head[:5] != ["#", "level", level, "corner", corner]:
        raise Unreadable(f"{path}: first line '{lines[0]}', not level {level} corner {corner}")
    if lines[1].split("\t") != COLUMNS:
        raise Unreadable(f"{path}: column line '{lines[1]}'")
    tail = lines[-1].split()
    if len(tail) != 4 or tail[:2] != ["#", "end"] or tail[3] != "rows":
        raise Unreadable(f"{path}: no end line, the session stopped early")
    sinks = []
    for number, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{path} line {number}: {len(fields)} fields")
        kind, clock, pin, master, early, late, roles = fields
        if kind not in ("source", "register", "macro"):
            raise Unreadable(f"{path} line {number}: kind {kind}")
        try:
            times = (None, None) if early == "-" and late == "-" else (float(early), float(late))
        except ValueError as error:
            raise Unreadable(f"{path} line {number}: {error}") from error
        sinks.append(Sink(kind, clock, pin, master, *times, set() if roles == "-" else set(roles.split(","))))
    if int(tail[2]) != len(sinks):
        raise Unreadable(f"{path}: {len(sinks)} rows, the end line says {tail[2]}")
    return sinks


class Level:
    # One level at one corner, with arrivals counted from its clock pins
    def __init__(self, sinks, path):
        self.sinks = sinks
        self.path = path
        self.sources = {sink.clock: sink.arrival for sink in sinks if sink.kind == "source"}

    def clocks(self):
        return list(self.sources)

    def of(self, clock, kind, role=None):
        return [sink for sink in self.sinks if sink.clock == clock and sink.kind == kind
                and (role is None or any(tag == role or tag.startswith(role + "=") for tag in sink.roles))]

    def unreached(self):
        return [sink for sink in self.sinks if sink.arrival is None]

    def relative(self, sink):
        return sink.arrival - self.sources[sink.clock]


def summary(values):
    return min(values), statistics.fmean(values), max(values)


def spread(level, sinks):
    # Farthest port register from the port registers' mean
    mean = statistics.fmean(level.relative(sink) for sink in sinks)
    farthest = max(sinks, key=lambda sink: abs(level.relative(sink) - mean))
    return mean, abs(level.relative(farthest) - mean), farthest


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


def describe(level, name, corner, clock):
    registers = level.of(clock, "register")
    macros = level.of(clock, "macro")
    values = [level.relative(sink) for sink in registers]
    low, mean, high = summary(values)
    print(f"{name} {corner} {clock}: source arrival {level.sources[clock]:.1f} ps; {len(registers)} registers from the "
          f"clock pin min {low:.1f} mean {mean:.1f} max {high:.1f} ps, skew {high - low:.1f} ps")
    if macros:
        shown = "; ".join(f"{sink.pin} {level.relative(sink):.1f}" for sink in sorted(macros, key=lambda sink: sink.pin))
        print(f"  macro clock pins ({len(macros)}): {shown}")
    return low, mean, high


def check_port_registers(report, level, name, corner, clock):
    ports = level.of(clock, "register", "port")
    item = f"{name} port registers {clock} {corner}"
    if not ports:
        report.add(False, item, "no port register found")
        return
    mean, gap, farthest = spread(level, ports)
    report.add(gap <= PORT_SPREAD, item,
               f"{len(ports)} port registers, mean {mean:.1f} ps, farthest {gap:.1f} ps from it ({farthest.pin}), "
               f"at most {PORT_SPREAD:.1f} ps")


def check_slice(report, slices):
    # slices: corner -> Level of the slice alone
    own = {}
    for corner, level in slices.items():
        if level.clocks() != ["clk"]:
            report.add(False, f"slice clocks {corner}", f"clocks {level.clocks()} in {level.path}, not clk alone")
            continue
        unreached = level.unreached()
        if unreached:
            report.add(False, f"slice clock pins {corner}",
                       f"{len(unreached)} clock pins without an arrival: {', '.join(s.pin for s in unreached[:SHOWN])}")
        low, mean, high = describe(level, "riu_slice", corner, "clk")
        ports = level.of("clk", "register", "port")
        port_mean = statistics.fmean(level.relative(sink) for sink in ports) if ports else None
        own[corner] = (low, mean, high, port_mean)
        check_port_registers(report, level, "slice", corner, "clk")
        if corner == SLICE_INSERTION_CORNER:
            sinks = level.of("clk", "register") + level.of("clk", "macro")
            outside = [sink for sink in sinks if abs(level.relative(sink) - SLICE_INSERTION) > SLICE_TOLERANCE]
            values = [level.relative(sink) for sink in sinks]
            low_all, mean_all, high_all = summary(values)
            detail = (f"{len(sinks)} register and macro clock pins from {low_all:.1f} to {high_all:.1f} ps, mean "
                      f"{mean_all:.1f} ps, against {SLICE_INSERTION:.0f} +- {SLICE_TOLERANCE:.0f} ps")
            if outside:
                worst = max(outside, key=lambda sink: abs(level.relative(sink) - SLICE_INSERTION))
                detail += f"; {len(outside)} outside, worst {worst.pin} {level.relative(worst):.1f} ps"
            report.add(not outside, f"slice insertion delay {corner}", detail)
    return own


def check_top(report, tops, own):
    # tops: corner -> Level of the top; own: corner -> the slice's (min, mean, max, port mean) from its clk pin
    for corner, level in tops.items():
        unreached = level.unreached()
        if unreached:
            report.add(False, f"top clock pins {corner}",
                       f"{len(unreached)} clock pins without an arrival: {', '.join(s.pin for s in unreached[:SHOWN])}")
        for clock in level.clocks():
            if not level.of(clock, "register"):
                report.add(False, f"top registers {clock} {corner}", "no register on this clock")
                continue
            describe(level, "riu", corner, clock)
            check_port_registers(report, level, "top", corner, clock)

        # Slices: the top's arrival at each slice clock pin plus the slice's own tree, from its run alone
        item = f"top balance to slices {corner}"
        slice_pins = {sink.pin.rsplit("/", 1)[0]: sink for sink in level.of("clk", "macro") if sink.master == SLICE_MASTER}
        if corner not in own or own[corner][3] is None:
            report.add(False, item, f"no run of the slice alone at {corner}")
            continue
        if not slice_pins:
            report.add(False, item, f"no {SLICE_MASTER} instance on clk")
            continue
        low, mean, high, port_mean = own[corner]
        targets = {}
        spans = []
        for name, pin in sorted(slice_pins.items()):
            at = level.relative(pin)
            targets[name] = at + port_mean
            spans.append((at + low, at + high))
            print(f"  {name}: clk pin {at:.1f} ps + own tree {low:.1f}/{mean:.1f}/{high:.1f} = registers "
                  f"{at + low:.1f}/{at + mean:.1f}/{at + high:.1f} ps, port registers at {at + port_mean:.1f} ps")
        top_values = [level.relative(sink) for sink in level.of("clk", "register")]
        flat_low = min(min(top_values), min(span[0] for span in spans))
        flat_high = max(max(top_values), max(span[1] for span in spans))
        print(f"  flat clk {corner}: top and slice registers from {flat_low:.1f} to {flat_high:.1f} ps, skew "
              f"{flat_high - flat_low:.1f} ps; top register mean {statistics.fmean(top_values):.1f} ps against the "
              f"slices' register mean {statistics.fmean(targets[name] - port_mean + mean for name in targets):.1f} ps")
        talking = []
        for sink in level.of("clk", "register"):
            for tag in sink.roles:
                if tag.startswith("slice="):
                    name = tag.split("=", 1)[1]
                    if name in targets:
                        talking.append((abs(level.relative(sink) - targets[name]), sink, name))
        if not talking:
            report.add(False, item, "no top register found that talks to a slice")
            continue
        talking.sort(key=lambda entry: -entry[0])
        over = [entry for entry in talking if entry[0] > BALANCE]
        gap, sink, name = talking[0]
        detail = (f"{len(talking)} register-slice pairs, farthest {gap:.1f} ps ({sink.pin} "
                  f"{level.relative(sink):.1f} ps against {name}'s port registers at {targets[name]:.1f} ps), "
                  f"at most {BALANCE:.0f} ps")
        if over:
            detail += f"; {len(over)} over"
        report.add(not over, item, detail)


def pairs(values, option):
    found = {}
    for value in values or []:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            raise SystemExit(f"{option} takes CORNER=FILE with CORNER one of {', '.join(CORNERS)}: {value}")
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and port-register spread of both levels")
    parser.add_argument("--slice", action="append", required=True, metavar="CORNER=FILE",
                        help="arrivals of the slice alone at a corner")
    parser.add_argument("--top", action="append", metavar="CORNER=FILE", help="arrivals of the top at a corner")
    parser.add_argument("--period-ps", type=float, default=1000.0, help="core clock period of the bin")
    arguments = parser.parse_args()
    global PORT_SPREAD
    PORT_SPREAD = PORT_SPREAD_SHARE * arguments.period_ps

    report = Report()
    slices = {}
    tops = {}
    for corner, path in pairs(arguments.slice, "--slice").items():
        try:
            slices[corner] = Level(read_arrivals(path, "riu_slice", corner), path)
        except (OSError, Unreadable) as error:
            report.add(False, f"slice arrivals {corner}", f"cannot run: {error}")
    for corner, path in pairs(arguments.top, "--top").items():
        try:
            tops[corner] = Level(read_arrivals(path, "riu", corner), path)
        except (OSError, Unreadable) as error:
            report.add(False, f"top arrivals {corner}", f"cannot run: {error}")
    if SLICE_INSERTION_CORNER not in slices:
        report.add(False, f"slice insertion delay {SLICE_INSERTION_CORNER}", f"no slice arrivals at {SLICE_INSERTION_CORNER}")
    own = check_slice(report, slices)
    check_top(report, tops, own)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
