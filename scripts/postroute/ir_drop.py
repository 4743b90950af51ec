import argparse
import csv
import pathlib
import sys

# TARGETS
# Statement of work, Targets: static IR drop 2.5% per rail, 1.5% at the sensor's supply pins. The
# drops of the two levels add, so the top's drop at a slice's supply pins plus the slice's own worst
# drop, from its run fed at those pins, must stay within 2.5%. The specification, Power, shares the
# rail out as 1.5% for the top and 1.0% inside a slice; those shares are printed as notes.
SUPPLY = 0.7  # volts, VDD; VSS is 0 V
SENSOR_PCT = 1.5
TOTAL_PCT = 2.5
TOP_SHARE_PCT = 1.5
SLICE_SHARE_PCT = 1.0
SENSOR = "u_sensor"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Unreadable(Exception):
    pass


class Terminal:
    def __init__(self, instance, terminal, layer, x, y, voltage):
        self.instance = instance
        self.terminal = terminal
        self.layer = layer
        self.x = x
        self.y = y
        self.voltage = voltage


def read_voltages(path):
    # Every line must parse: a file cut short or with a stray line cannot be judged
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    terminals = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            raise Unreadable(f"{path}: header {header}, not {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise Unreadable(f"{path} line {number}: {len(row)} fields, not {len(HEADER)}")
            try:
                terminals.append(Terminal(row[0], row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
            except ValueError as error:
                raise Unreadable(f"{path} line {number}: {error}") from error
    if not terminals:
        raise Unreadable(f"{path}: no terminals")
    return terminals


def drop_of(terminal, ground, supply):
    # Drop below the supply on a power rail, rise above 0 V on a ground rail, in volts
    return terminal.voltage if ground else supply - terminal.voltage


def worst(terminals, ground, supply):
    chosen = max(terminals, key=lambda terminal: drop_of(terminal, ground, supply))
    return drop_of(chosen, ground, supply), chosen


def millivolts(volts, supply):
    return f"{volts * 1000:.2f} mV ({100 * volts / supply:.2f}%)"


def where(terminal):
    return f"{terminal.instance} {terminal.terminal} {terminal.layer} ({terminal.x:.3f}, {terminal.y:.3f})"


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


def check_rail(report, rail, ground, top_dir, slice_dir, supply, sensor, slices):
    names = [f"sensor supply {rail}", f"both levels {rail}"]
    try:
        top = read_voltages(pathlib.Path(top_dir) / f"{rail}.voltage.csv")
        block = read_voltages(pathlib.Path(slice_dir) / f"{rail}.voltage.csv")
    except (OSError, Unreadable) as error:
        for name in names:
            report.add(False, name, f"cannot run: {error}")
        return

    # Worst anywhere at each level
    top_drop, top_at = worst(top, ground, supply)
    slice_drop, slice_at = worst(block, ground, supply)
    print(f"rail {rail} ({'ground' if ground else 'power'}, supply {supply:.3f} V): "
          f"top {len(top)} terminals, slice {len(block)} terminals")
    print(f"  top's worst drop {millivolts(top_drop, supply)} at {where(top_at)}")
    print(f"  slice's worst drop {millivolts(slice_drop, supply)} at {where(slice_at)}")

    # Sensor supply pins
    limit = SENSOR_PCT / 100 * supply
    own = [terminal for terminal in top if terminal.instance == sensor]
    if not own:
        report.add(False, names[0], f"no terminal of {sensor} in the top's {rail} file")
    else:
        drop, at = worst(own, ground, supply)
        report.add(drop <= limit, names[0],
                   f"{sensor} {millivolts(drop, supply)} at {where(at)}, at most {millivolts(limit, supply)}")

    # The top's drop at each slice's pins plus the slice's own worst drop
    limit = TOTAL_PCT / 100 * supply
    lines = []
    missing = []
    totals = []
    for name in slices:
        pins = [terminal for terminal in top if terminal.instance == name]
        if not pins:
            missing.append(name)
            continue
        drop, _ = worst(pins, ground, supply)
        totals.append((drop + slice_drop, name, drop))
        lines.append(f"{name} {drop * 1000:.2f} + {slice_drop * 1000:.2f} = {millivolts(drop + slice_drop, supply)}")
    if missing:
        report.add(False, names[1], f"no terminal of {', '.join(missing)} in the top's {rail} file")
        return
    total, name, at_pins = max(totals)
    report.add(total <= limit, names[1],
               f"worst {name} {millivolts(total, supply)}, at most {millivolts(limit, supply)}; " + "; ".join(lines))
    print(f"  note: the specification's shares, top to the slice pins {millivolts(at_pins, supply)} worst against "
          f"{TOP_SHARE_PCT}%, inside the slice {millivolts(slice_drop, supply)} against {SLICE_SHARE_PCT}%")


def main():
    parser = argparse.ArgumentParser(description="IR drop at the sensor's supply pins and summed over both levels")
    parser.add_argument("--top", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--slice", required=True, help="the slice's sign-off ir folder")
    parser.add_argument("--supply", type=float, default=SUPPLY)
    parser.add_argument("--power", action="append", default=None, help="power rail (default VDD)")
    parser.add_argument("--ground", action="append", default=None, help="ground rail (default VSS)")
    parser.add_argument("--sensor", default=SENSOR)
    parser.add_argument("--slice-instance", action="append", default=None, help="slice instances (default u_slice0..3)")
    arguments = parser.parse_args()

    report = Report()
    slices = arguments.slice_instance or SLICES
    for rail in arguments.power or ["VDD"]:
        check_rail(report, rail, False, arguments.top, arguments.slice, arguments.supply, arguments.sensor, slices)
    for rail in arguments.ground or ["VSS"]:
        check_rail(report, rail, True, arguments.top, arguments.slice, arguments.supply, arguments.sensor, slices)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
