import argparse
import os
import re
import shutil
import sys
from pathlib import Path

INPUTS = ("top_netlist", "top_spef", "slice_netlist", "slice_spef")
REQUIRED = ("mode", "corner", "cells", "unannotated_drivers", "unannotated_loaded", "partial_drivers",
            "setup", "hold", "unconstrained_endpoints", "unclocked_register_pins", "runtime_s", "status")
SENSOR_PINS = ("enable", "trim", "alarm", "code")
ALARM_STAGES = ("capture", "mask", "throttle_flop", "port")
PATH_HEAD = re.compile(r"^(Startpoint|Endpoint): (.*)$")
PATH_SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
UNCONSTRAINED_HEAD = re.compile(r"There (?:are|is) (\d+) unconstrained endpoints?\b")


def name_matches(name, patterns):
    """True when the name equals one of the comma-separated patterns, in which only * is a wildcard."""
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns.split(","))


def read_allowed(path):
    """Unconstrained endpoints that may stand: (mode or *, names, reason) from each line."""
    allowed = []
    problems = []
    if path is None:
        return allowed, problems
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 2)
        if len(words) < 3 or words[0] not in ("func", "shift", "*"):
            problems.append(f"{path} line {number} is not 'MODE NAMES REASON': {line!r}")
            continue
        allowed.append(tuple(words))
    return allowed, problems


class Session:
    """Figures of one mode and corner, read from its folder, and what fails in them."""

    def __init__(self, folder, mode, corner):
        self.folder = folder
        self.mode = mode
        self.corner = corner
        self.figures = {}
        self.inputs = {}
        self.slices = {}
        self.checks = []
        self.levels = {}
        self.references = {}
        self.means = {}
        self.sensor = {}
        self.alarm = {}
        self.exit_status = None
        self.wall_s = None
        self.unconstrained = []
        self.problems = []
        self.read()

    @property
    def name(self):
        return f"{self.mode} {self.corner}"

    def fail(self, text):
        self.problems.append(f"{self.name}: {text}")

    def read(self):
        if not self.folder.is_dir():
            self.fail("no session was run (no folder)")
            return
        status_file = self.folder / "exit_status"
        if status_file.is_file():
            words = status_file.read_text().split()
            try:
                self.exit_status = int(words[0])
                self.wall_s = int(words[1]) if len(words) > 1 else None
            except (IndexError, ValueError):
                self.fail(f"unreadable exit status {status_file.read_text().strip()!r}")
        else:
            self.fail("the session did not finish (no exit status)")
        if self.exit_status not in (None, 0):
            self.fail(f"the session crashed (exit {self.exit_status}), see {self.folder / 'session.log'}")

        results = self.folder / "results.tsv"
        if not results.is_file():
            partial = self.folder / "results.tsv.part"
            self.fail("the session did not finish its results" if partial.is_file() else "no results")
            return
        for number, line in enumerate(results.read_text().splitlines(), 1):
            words = line.split("\t")
            if not words or not words[0]:
                continue
            key, values = words[0], words[1:]
            if key == "input" and len(values) == 4:
                self.inputs[values[0]] = (values[1], values[2], values[3])
            elif key == "slice_cells" and len(values) == 2:
                self.slices[values[0]] = values[1]
            elif key == "check" and len(values) == 6:
                self.checks.append(values)
            elif key == "level" and len(values) == 6:
                self.levels[(values[0], values[1])] = values[2:]
            elif key == "reference" and len(values) == 2:
                self.references[values[0]] = values[1]
            elif key == "clock_mean" and values:
                self.means[values[0]] = values[1:]
            elif key == "endpoints" and len(values) == 2:
                self.figures[f"endpoints_{values[0]}"] = values[1]
            elif key in ("setup", "hold") and len(values) == 2:
                self.figures[key], self.figures[f"{key}_tns"] = values
            elif key == "alarm_stage" and len(values) == 3:
                self.alarm[values[0]] = values[1:]
            elif key == "sensor" and len(values) == 5:
                self.sensor[(values[0], values[1])] = values[2:]
            elif key == "check_setup":
                continue
            elif len(values) == 1:
                self.figures[key] = values[0]
            else:
                self.fail(f"results line {number} is not understood: {line!r}")
        self.read_unconstrained()
        self.judge()

    def read_unconstrained(self):
        """The unconstrained endpoints by name, from the list under check_setup's count."""
        report = self.folder / "check_setup.rpt"
        if not report.is_file():
            self.fail("no check_setup report, so the unconstrained endpoints are unknown")
            return
        lines = report.read_text().splitlines()
        counted = None
        for index, line in enumerate(lines):
            head = UNCONSTRAINED_HEAD.search(line)
            if head is None:
                continue
            counted = int(head.group(1))
            for name in lines[index + 1:]:
                if not name.strip() or not name[:1].isspace():
                    break
                self.unconstrained.append(name.strip())
        counted = counted or 0
        if len(self.unconstrained) != counted:
            self.fail(f"check_setup counts {counted} unconstrained endpoints and lists {len(self.unconstrained)}")
        recorded = self.figures.get("unconstrained_endpoints")
        if recorded is not None and recorded != str(counted):
            self.fail(f"the results give {recorded} unconstrained endpoints and check_setup {counted}")

    def judge_unconstrained(self, allowed):
        """Every unconstrained endpoint must match an allowed pattern of its mode."""
        outside = [name for name in self.unconstrained
                   if not any(mode in (self.mode, "*") and name_matches(name, patterns)
                              for mode, patterns, reason in allowed)]
        if outside:
            self.fail(f"{len(outside)} unconstrained endpoints that no allowance lists: "
                      + ", ".join(outside[:8]) + (" ..." if len(outside) > 8 else ""))

    def number(self, key):
        """A figure as a float; a missing or unreadable one fails and gives None."""
        text = self.figures.get(key)
        if text is None:
            self.fail(f"no figure {key}")
            return None
        try:
            return float(text)
        except ValueError:
            self.fail(f"figure {key} is not a number: {text!r}")
            return None

    def judge(self):
        if self.figures.get("status") != "done":
            self.fail("the results do not end with status done")
        for key in REQUIRED:
            if key not in self.figures:
                self.fail(f"no figure {key}")
        if self.figures.get("mode") != self.mode or self.figures.get("corner") != self.corner:
            self.fail(f"the results are of {self.figures.get('mode')} {self.figures.get('corner')}")
        for name in INPUTS + (f"sdc_{self.mode}",):
            if name not in self.inputs:
                self.fail(f"no record of the input {name}")

        # The worst slack of a side covers every kind of check on it; the kinds name what fails
        for side, name in (("max", "setup"), ("min", "hold")):
            slack = self.number(name)
            endpoints = self.number(f"endpoints_{side}")
            if endpoints == 0:
                self.fail(f"no endpoint was timed for {name}")
            negative = []
            for check_side, role, worst, total, failing, count in self.checks:
                try:
                    worst_ps = float(worst)
                except ValueError:
                    self.fail(f"{role} check figure is not a number: {worst!r}")
                    continue
                if check_side == side and worst_ps < 0:
                    negative.append(f"{role} {worst_ps:+.1f} ps on {failing} of {count} endpoints")
            if (slack is not None and slack < 0) or negative:
                self.fail(f"{name} slack {figure(slack)} ps, TNS {self.figures.get(f'{name}_tns')} ps: "
                          + ("; ".join(negative) or "no kind of check named"))

        # The sensor's interface: setup and hold into enable and trim, and out of alarm and code
        for pin in SENSOR_PINS:
            for name in ("setup", "hold"):
                record = self.sensor.get((pin, name))
                if record is None:
                    self.fail(f"no sensor figure for {pin} {name}")
                    continue
                try:
                    float(record[0])
                except ValueError:
                    self.fail(f"sensor figure {pin} {name} is not a number: {record[0]!r}")

        # Each flop stage from the sensor's alarm pin to the throttle port
        for stage in ALARM_STAGES:
            if stage not in self.alarm:
                self.fail(f"no alarm stage figure for {stage}")

        unannotated = self.number("unannotated_loaded")
        if unannotated:
            self.fail(f"{unannotated:.0f} drivers with loads have no parasitics")
        partial = self.number("partial_drivers")
        if partial:
            self.fail(f"{partial:.0f} drivers have parasitics only in part")
        unclocked = self.number("unclocked_register_pins")
        if unclocked:
            self.fail(f"{unclocked:.0f} register clock pins have no clock, so their paths are not timed")
        self.number("unconstrained_endpoints")

    def check_worst(self, side, roles):
        values = [float(worst) for check_side, role, worst, *_ in self.checks
                  if check_side == side and role in roles]
        return min(values) if values else None


def worst_paths(report, count):
    """Start, end and slack of the first paths of a report_checks file."""
    found = []
    start = end = ""
    if not report.is_file():
        return found
    for line in report.read_text().splitlines():
        head = PATH_HEAD.match(line)
        if head:
            if head.group(1) == "Startpoint":
                start = head.group(2)
            else:
                end = head.group(2)
            continue
        slack = PATH_SLACK.match(line)
        if slack:
            found.append((float(slack.group(1)), start, end))
    return sorted(found)[:count]


def session_report(session):
    """A short report of one session beside its path reports."""
    lines = [f"Flat timing, {session.name}", ""]
    for key in ("cells", "unannotated_drivers", "unannotated_loaded", "partial_drivers",
                "endpoints_max", "endpoints_min", "unconstrained_endpoints", "unclocked_register_pins", "runtime_s"):
        lines.append(f"{key:26} {session.figures.get(key, '-')}")
    lines.append(f"{'wall time s':26} {session.wall_s if session.wall_s is not None else '-'}")
    for slice_name, cells in sorted(session.slices.items()):
        lines.append(f"{'cells of ' + slice_name:26} {cells}")
    lines.append("")
    lines.append(f"{'side':5} {'check':16} {'worst ps':>9} {'TNS ps':>9} {'failing':>8} {'endpoints':>9}")
    for side, role, worst, total, failing, count in session.checks:
        lines.append(f"{side:5} {role:16} {worst:>9} {total:>9} {failing:>8} {count:>9}")
    lines.append("")
    lines.append(f"{'side':5} {'level':16} {'worst ps':>9} {'TNS ps':>9} {'failing':>8} {'endpoints':>9}")
    for (side, level), (worst, total, failing, count) in sorted(session.levels.items()):
        lines.append(f"{side:5} {level:16} {worst:>9} {total:>9} {failing:>8} {count:>9}")
    lines.append("")
    for clock, pin in sorted(session.references.items()):
        lines.append(f"port budgets of {clock} count from {pin}")
    for clock, values in sorted(session.means.items()):
        pairs = [f"{values[index]} {values[index + 2]} ps over {values[index + 1]} registers"
                 for index in range(0, len(values) - 2, 3)]
        lines.append(f"mean arrival of {clock}: " + ", ".join(pairs))
    if session.sensor:
        lines.append("")
        lines.append("sensor interface (sensor.rpt):")
        for (pin, name), (slack, start, end) in sorted(session.sensor.items()):
            lines.append(f"  {pin:6} {name:5} {slack:>8} ps  {start}  ->  {end}")
    for side, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
        lines.append("")
        lines.append(f"worst {side} paths ({report}):")
        for slack, start, end in worst_paths(session.folder / report, 5):
            lines.append(f"  {slack:8.1f} ps  {start}  ->  {end}")
    if session.problems:
        lines.append("")
        lines.extend(f"FAIL {problem}" for problem in session.problems)
    return "\n".join(lines) + "\n"


def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def judge(folder, sessions, slices, inputs, summary, allow=None):
    """Reads every session, writes the summary and gives the list of failures."""
    allowed, problems = read_allowed(allow)
    read = []
    for item in sessions:
        mode, corner = item.split(":")
        session = Session(folder / f"{mode}_{corner}", mode, corner)
        session.judge_unconstrained(allowed)
        read.append(session)
    problems += [problem for session in read for problem in session.problems]

    # An allowance must still match an endpoint of its mode, or it hides nothing and goes
    for mode, patterns, reason in allowed:
        for pattern in patterns.split(","):
            if not any(mode in (session.mode, "*") and name_matches(name, pattern)
                       for session in read for name in session.unconstrained):
                problems.append(f"the allowance '{mode} {pattern}' matches no unconstrained endpoint: remove it")

    # Each session must have timed the same files, four linked slices and the files as they are now
    seen = {}
    for session in read:
        for name, record in session.inputs.items():
            seen.setdefault(name, set()).add(record)
        missing = [name for name in slices if name not in session.slices]
        empty = [name for name, cells in session.slices.items() if cells in ("", "0")]
        if session.slices and (missing or empty or len(set(session.slices.values())) != 1):
            problems.append(f"{session.name}: the slices are not all linked from one netlist: {session.slices}")
        elif session.figures and not session.slices:
            problems.append(f"{session.name}: no slice was linked from its netlist")
    for name, records in sorted(seen.items()):
        if len(records) > 1:
            problems.append(f"the sessions timed different versions of {name}: {sorted(records)}")
    for name, path in inputs:
        if name not in seen or len(seen[name]) != 1:
            continue
        timed_path, size, mtime = next(iter(seen[name]))
        if os.path.abspath(timed_path) != os.path.abspath(path):
            problems.append(f"{name}: the sessions timed {timed_path}, not {path}")
            continue
        try:
            status = os.stat(path)
        except OSError:
            problems.append(f"{name} {path} is gone since it was timed")
            continue
        if (str(status.st_size), str(int(status.st_mtime))) != (size, mtime):
            problems.append(f"{name} {path} changed since it was timed, so the results are stale")

    header = (f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'fail':>5} "
              f"{'hold WNS':>9} {'hold TNS':>9} {'fail':>5} {'rec/rem':>8} {'endpoints':>11} "
              f"{'unconstr':>8} {'unannot':>8} {'run s':>6}  verdict")
    lines = ["Flat timing across both levels with extracted parasitics (slack in ps)", "", header,
             "-" * len(header)]
    for session in read:
        def number(key):
            try:
                return float(session.figures[key])
            except (KeyError, ValueError):
                return None

        failing = {side: sum(int(failing) for check_side, role, worst, total, failing, count in session.checks
                             if check_side == side) if session.checks else None for side in ("max", "min")}
        asynchronous = session.check_worst("max", ("recovery",))
        removal = session.check_worst("min", ("removal",))
        if asynchronous is None and removal is None:
            recovery_removal = "none"
        else:
            recovery_removal = figure(min(value for value in (asynchronous, removal) if value is not None))
        loaded = number("unannotated_loaded")
        total = number("unannotated_drivers")
        annotation = "-" if loaded is None else f"{loaded:.0f}/{figure(total, 0)}"
        run_time = number("runtime_s")
        lines.append(
            f"{session.mode:6} {session.corner:6} {figure(number('setup')):>10} {figure(number('setup_tns')):>10} "
            f"{figure(failing['max'], 0) if failing['max'] is not None else '-':>5} "
            f"{figure(number('hold')):>9} {figure(number('hold_tns')):>9} "
            f"{figure(failing['min'], 0) if failing['min'] is not None else '-':>5} {recovery_removal:>8} "
            f"{figure(number('endpoints_max'), 0) + '/' + figure(number('endpoints_min'), 0):>11} "
            f"{figure(number('unconstrained_endpoints'), 0):>8} "
            f"{annotation:>8} {figure(run_time):>6}  {'FAIL' if session.problems else 'pass'}")
        if session.folder.is_dir():
            (session.folder / "report.txt").write_text(session_report(session))
    lines.append("")
    lines.append("By level (worst slack in ps of the endpoints in the top's own logic and in the slices):")
    lines.append(f"{'mode':6} {'corner':6} {'top setup':>10} {'slice setup':>12} {'top hold':>9} {'slice hold':>11}")
    for session in read:
        worst = [session.levels.get((side, level), ["-"])[0]
                 for side, level in (("max", "top"), ("max", "slices"), ("min", "top"), ("min", "slices"))]
        lines.append(f"{session.mode:6} {session.corner:6} {worst[0]:>10} {worst[1]:>12} {worst[2]:>9} {worst[3]:>11}")
    lines.append("")
    lines.append("Sensor interface (worst slack in ps into enable and trim, out of alarm and code):")
    lines.append(f"{'mode':6} {'corner':6} " + " ".join(f"{pin + ' ' + name:>13}" for pin in SENSOR_PINS
                                                     for name in ("setup", "hold")))
    for session in read:
        lines.append(f"{session.mode:6} {session.corner:6} " + " ".join(
            f"{session.sensor.get((pin, name), ['-'])[0]:>13}" for pin in SENSOR_PINS for name in ("setup", "hold")))
    lines.append("")
    lines.append("Alarm to throttle (worst setup/hold slack in ps of each flop stage, from the sensor's alarm pin):")
    lines.append(f"{'mode':6} {'corner':6} " + " ".join(f"{stage:>15}" for stage in ALARM_STAGES))
    for session in read:
        lines.append(f"{session.mode:6} {session.corner:6} " + " ".join(
            f"{'/'.join(session.alarm.get(stage, ['-', '-'])):>15}" for stage in ALARM_STAGES))
    lines.append("")
    lines.append("fail: failing endpoints; rec/rem: worst recovery or removal slack; endpoints: timed for setup/hold;")
    lines.append("unconstr: unconstrained endpoints; unannot: drivers with loads and no parasitics/all drivers without")
    lines.append("")
    if problems:
        lines.extend(f"FAIL {problem}" for problem in problems)
        lines.append(f"flat timing: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
    else:
        lines.append(f"flat timing: PASS, {len(read)} sessions")
    text = "\n".join(lines) + "\n"
    if summary:
        summary.parent.mkdir(parents=True, exist_ok=True)
        summary.write_text(text)
    print(text, end="")
    return problems


def selftest(cases, work, sessions, slices, allow=None):
    """The judge must pass the good set and fail each bad case for its own reason."""
    good = cases / "good"
    outcomes = []
    for case in sorted(path for path in cases.iterdir() if path.is_dir()):
        scratch = work / case.name
        shutil.rmtree(scratch, ignore_errors=True)
        shutil.copytree(good, scratch)
        if case != good:
            for source in case.rglob("*"):
                if source.is_file() and source.name not in ("expect", "remove"):
                    target = scratch / source.relative_to(case)
                    target.parent.mkdir(parents=True, exist_ok=True)
                    shutil.copyfile(source, target)
            removals = case / "remove"
            for name in removals.read_text().split() if removals.is_file() else []:
                path = scratch / name
                if path.is_dir():
                    shutil.rmtree(path)
                else:
                    path.unlink()
        print(f"--- case {case.name}")
        problems = judge(scratch, sessions, slices, [], scratch / "summary.txt", allow)
        if case == good:
            passed = not problems
            outcomes.append((case.name, passed, "passes" if passed else "fails, but it is the good set"))
            continue
        expected = (case / "expect").read_text().strip()
        found = any(expected in problem for problem in problems)
        outcomes.append((case.name, found, f"fails with '{expected}'" if found
                         else f"does not fail with '{expected}'"))
    print()
    for name, passed, text in outcomes:
        print(f"flat timing self-test {name}: {'PASS' if passed else 'FAIL'}, {text}")
    failed = [name for name, passed, text in outcomes if not passed]
    if len(outcomes) < 2 or not any(name == "good" for name, *_ in outcomes):
        print("flat timing self-test: FAIL, the good set or the bad cases are missing")
        return 1
    print(f"flat timing self-test: {'FAIL' if failed else 'PASS'}, {len(outcomes) - len(failed)} of {len(outcomes)} cases")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Judge of the flat timing sessions")
    parser.add_argument("command", choices=("judge", "selftest"))
    parser.add_argument("--dir", type=Path, required=True, help="sessions' folder, or the self-test's work folder")
    parser.add_argument("--sessions", nargs="+", required=True, metavar="MODE:CORNER")
    parser.add_argument("--slices", nargs="+", required=True, metavar="INSTANCE")
    parser.add_argument("--input", action="append", default=[], metavar="NAME=PATH",
                        help="a file that the sessions timed, which must be unchanged since")
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--allow", type=Path, help="unconstrained endpoints that may stand, each with its reason")
    parser.add_argument("--cases", type=Path, help="self-test cases: a good set and bad cases laid over it")
    args = parser.parse_args()

    if args.command == "selftest":
        if args.cases is None:
            parser.error("selftest needs --cases")
        return selftest(args.cases, args.dir, args.sessions, args.slices, args.allow)
    inputs = [item.split("=", 1) for item in args.input]
    problems = judge(args.dir, args.sessions, args.slices, inputs, args.summary, args.allow)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
