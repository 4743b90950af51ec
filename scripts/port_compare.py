import argparse
import fnmatch
import shutil
import sys
import tempfile
from pathlib import Path

KINDS = ("model", "flat")
CHECKS = {"max": "setup", "min": "hold"}


class Session:
    """Slack at each slice pin from one timer session, and what keeps it from being judged."""

    def __init__(self, folder, kind, mode, corner):
        self.name = f"{mode} {corner} {kind}"
        self.slacks = {}
        self.problems = []
        status = folder / f"{kind}.status"
        table = folder / f"{kind}.tsv"
        if not status.is_file():
            self.problems.append(f"{self.name}: the session did not finish (no {status.name})")
        else:
            words = status.read_text().split()
            if not words or words[0] != "0":
                self.problems.append(f"{self.name}: the session ended with exit "
                                     f"{words[0] if words else 'unknown'}, see {folder / (kind + '.log')}")
        if not table.is_file():
            self.problems.append(f"{self.name}: no results {table}")
            return
        facts = {}
        for number, line in enumerate(table.read_text().splitlines(), 1):
            words = line.split("\t")
            if words[0] == "pin" and len(words) == 7:
                slice_name, port, direction, side, slack, far = words[1:]
                if side not in CHECKS:
                    self.problems.append(f"{self.name}: line {number}: unknown check {side!r}")
                    continue
                try:
                    value = None if slack == "none" else float(slack)
                except ValueError:
                    self.problems.append(f"{self.name}: line {number}: unreadable slack {slack!r}")
                    continue
                key = (slice_name, port, CHECKS[side])
                if key in self.slacks:
                    self.problems.append(f"{self.name}: line {number}: {slice_name}/{port} {CHECKS[side]} twice")
                self.slacks[key] = (direction, value, far)
            elif words[0] in ("kind", "mode", "corner", "status", "pin_checks") and len(words) == 2:
                facts[words[0]] = words[1]
            elif words[0] in ("liberty", "spef", "sdc", "reference", "cross_check", "setup_worst", "runtime_s"):
                continue
            else:
                self.problems.append(f"{self.name}: line {number} not understood: {line[:80]!r}")
        expected = {"kind": kind, "mode": mode, "corner": corner, "status": "done"}
        for key, value in expected.items():
            if facts.get(key) != value:
                self.problems.append(f"{self.name}: {key} is {facts.get(key)!r}, not {value!r}")
        if facts.get("pin_checks") != str(len(self.slacks)):
            self.problems.append(f"{self.name}: {len(self.slacks)} pin checks read, "
                                 f"the session wrote {facts.get('pin_checks')}")
        if not self.slacks:
            self.problems.append(f"{self.name}: no slice pin")


def read_allowed(path):
    """Entries MODE CORNER SLICE PORT CHECK REASON (patterns allowed), and the problems of the file."""
    entries, problems = [], []
    if path is None:
        return entries, problems
    if not path.is_file():
        return entries, [f"allow-list {path} does not exist"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 5)
        if len(words) < 6 or not words[5].strip():
            problems.append(f"allow-list line {number} has no reason: {text!r}")
            continue
        if words[4] not in CHECKS.values() and words[4] != "*":
            problems.append(f"allow-list line {number}: check {words[4]!r} is not setup, hold or *")
            continue
        entries.append({"line": number, "pattern": words[:5], "reason": words[5].strip(), "used": 0})
    return entries, problems


def allowed(entries, key):
    # Only * and ? are wildcards, so that a bus bit such as key_data[3] names itself
    for entry in entries:
        if all(fnmatch.fnmatchcase(value, pattern.replace("[", "[[]"))
               for value, pattern in zip(key, entry["pattern"])):
            entry["used"] += 1
            return entry
    return None


def judge(folder, modes, corners, slices, tolerance, allow_path, table_path):
    failures, summary, rows = [], [], []
    entries, problems = read_allowed(allow_path)
    failures += problems
    for mode in modes:
        for corner in corners:
            name = f"{mode} {corner}"
            sessions = {kind: Session(folder / f"{mode}_{corner}", kind, mode, corner) for kind in KINDS}
            fatal = [problem for kind in KINDS for problem in sessions[kind].problems]
            if fatal:
                failures += fatal
                summary.append(f"{name}: cannot compare, {len(fatal)} problems")
                continue
            model, flat = sessions["model"].slacks, sessions["flat"].slacks
            for only, side in ((set(model) - set(flat), "model"), (set(flat) - set(model), "flat")):
                for key in sorted(only)[:5]:
                    failures.append(f"{name}: {key[0]}/{key[1]} {key[2]} only in the {side} session")
                if len(only) > 5:
                    failures.append(f"{name}: ... and {len(only) - 5} more pins only in the {side} session")
            seen = {key[0] for key in model}
            if seen != set(slices):
                failures.append(f"{name}: slices timed {sorted(seen)}, expected {sorted(slices)}")
            worst = {}
            compared = over = excused = 0
            for key in sorted(set(model) & set(flat)):
                slice_name, port, check = key
                direction, model_slack, model_far = model[key]
                flat_direction, flat_slack, flat_far = flat[key]
                if direction != flat_direction:
                    failures.append(f"{name}: {slice_name}/{port} is an {direction} of the model and an "
                                    f"{flat_direction} flat")
                status, difference = "ok", ""
                if (model_slack is None) != (flat_slack is None):
                    status = "path on one side"
                    failures.append(f"{name}: {slice_name}/{port} {check} has a path only "
                                    f"{'flat' if model_slack is None else 'with the model'} "
                                    f"(model {model_slack}, flat {flat_slack})")
                elif model_slack is None:
                    status = "no path"
                else:
                    compared += 1
                    gap = model_slack - flat_slack
                    difference = f"{gap:.3f}"
                    if check not in worst or abs(gap) > abs(worst[check][0]):
                        worst[check] = (gap, f"{slice_name}/{port}", model_slack, flat_slack)
                    if abs(gap) > tolerance:
                        entry = allowed(entries, (mode, corner, slice_name, port, check))
                        if entry is None:
                            over += 1
                            status = "over"
                            failures.append(f"{name}: {slice_name}/{port} {check} slack {model_slack:.3f} ps "
                                            f"with the model, {flat_slack:.3f} ps flat ({gap:+.3f} ps)")
                        else:
                            excused += 1
                            status = f"allowed (line {entry['line']})"
                rows.append([mode, corner, slice_name, port, direction, check,
                             "none" if model_slack is None else f"{model_slack:.3f}",
                             "none" if flat_slack is None else f"{flat_slack:.3f}", difference, status,
                             model_far, flat_far])
            if compared == 0:
                failures.append(f"{name}: no pin has a timed path on both sides")
            line = f"{name}: {compared} pin checks compared, {over} beyond {tolerance:g} ps, {excused} allowed"
            for check in CHECKS.values():
                if check in worst:
                    gap, pin, model_slack, flat_slack = worst[check]
                    line += f"; largest {check} difference {gap:+.3f} ps at {pin} " \
                            f"(model {model_slack:.3f}, flat {flat_slack:.3f})"
            summary.append(line)
    for entry in entries:
        if not entry["used"]:
            failures.append(f"allow-list line {entry['line']} matches no pin beyond {tolerance:g} ps: "
                            f"{' '.join(entry['pattern'])}")

    table_path.parent.mkdir(parents=True, exist_ok=True)
    with open(table_path, "w") as handle:
        handle.write("mode\tcorner\tslice\tport\tdirection\tcheck\tmodel_ps\tflat_ps\tmodel_minus_flat_ps"
                     "\tstatus\tmodel_far_pin\tflat_far_pin\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for line in summary:
        print(line)
    print(f"port comparison table: {table_path}")
    if failures:
        shown = failures[:40]
        for failure in shown:
            print(f"FAIL {failure}")
        if len(failures) > len(shown):
            print(f"FAIL ... and {len(failures) - len(shown)} more")
        print(f"port comparison: FAIL, {len(failures)} problems")
        return 1
    excused_total = sum(entry["used"] for entry in entries)
    if excused_total:
        print(f"port comparison: PASS, every slice pin within {tolerance:g} ps of flat timing but {excused_total} "
              f"pin checks allowed with their cause ({allow_path})")
    else:
        print(f"port comparison: PASS, every slice pin within {tolerance:g} ps of flat timing")
    return 0


# SELF-TEST
# A good set of sessions passes; each damaged copy must fail with its expected line. The good set
# is written here, or copied from a run's folder, whose first pin is then the one damaged.
def write_session(folder, kind, mode, corner, pins, status="0", done=True):
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"kind\t{kind}", f"mode\t{mode}", f"corner\t{corner}"]
    for slice_name, port, direction, side, slack, far in pins:
        lines.append("\t".join(["pin", slice_name, port, direction, side, slack, far]))
    lines.append(f"pin_checks\t{len(pins)}")
    if done:
        lines.append("status\tdone")
    (folder / f"{kind}.tsv").write_text("\n".join(lines) + "\n")
    (folder / f"{kind}.status").write_text(f"{status} 1\n")


def good_set(folder, modes, corners, slices):
    for mode in modes:
        for corner in corners:
            for kind, offset in (("model", 0.0), ("flat", 1.5)):
                pins = []
                for number, slice_name in enumerate(slices):
                    for port, direction in (("key_valid[0]", "input"), ("credit[0]", "output"), ("scan_en", "input")):
                        for side in CHECKS:
                            slack = "none" if port == "scan_en" else f"{100.0 + 10 * number + offset:.3f}"
                            pins.append((slice_name, port, direction, side, slack, "-"))
                write_session(folder / f"{mode}_{corner}", kind, mode, corner, pins)


def rewrite(path, change):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(change(lines)) + "\n")


def first_timed(lines):
    for number, line in enumerate(lines):
        words = line.split("\t")
        if words[0] == "pin" and words[5] != "none":
            return number, words
    raise SystemExit("self-test: the good set has no timed pin")


def shift_slack(folder, amount):
    """The first timed pin of the model session set to its flat slack plus the amount."""
    flat = {}
    for line in (folder / "flat.tsv").read_text().splitlines():
        words = line.split("\t")
        if words[0] == "pin":
            flat[tuple(words[1:5])] = words[5]
    lines = (folder / "model.tsv").read_text().splitlines()
    number, words = first_timed(lines)
    words[5] = f"{float(flat[tuple(words[1:5])]) + amount:.3f}"
    lines[number] = "\t".join(words)
    (folder / "model.tsv").write_text("\n".join(lines) + "\n")


def untime(lines):
    number, words = first_timed(lines)
    words[5] = "none"
    lines[number] = "\t".join(words)
    return lines


def drop_pin(lines):
    number, _ = first_timed(lines)
    del lines[number]
    return [f"pin_checks\t{int(line.split()[1]) - 1}" if line.startswith("pin_checks\t") else line
            for line in lines]


def selftest(base, modes, corners, slices, tolerance):
    work = Path(tempfile.mkdtemp(prefix="port_compare_selftest_"))
    mode, corner = modes[0], corners[0]
    session = f"{mode}_{corner}"

    def prepare(case):
        folder = work / case
        if base is None:
            good_set(folder, modes, corners, slices)
        else:
            shutil.copytree(base, folder, ignore=shutil.ignore_patterns("*.log", "table.tsv", "selftest*"))
        return folder

    def pin_of(folder):
        _, words = first_timed((folder / session / "model.tsv").read_text().splitlines())
        return words[1], words[2], CHECKS[words[4]]

    cases = []
    folder = prepare("good")
    cases.append(("good", folder, None, 0, "port comparison: PASS"))

    folder = prepare("shifted_slack")
    slice_name, port, check = pin_of(folder)
    shift_slack(folder / session, tolerance + 1.0)
    cases.append(("shifted_slack", folder, None, 1, f"FAIL {mode} {corner}: {slice_name}/{port} {check} slack"))

    folder = prepare("allowed_shift")
    shift_slack(folder / session, tolerance + 1.0)
    (folder / "allow.txt").write_text(f"{mode} {corner} {slice_name} {port} {check} a listed cause\n")
    cases.append(("allowed_shift", folder, folder / "allow.txt", 0, "1 allowed"))

    folder = prepare("allowed_without_reason")
    shift_slack(folder / session, tolerance + 1.0)
    (folder / "allow.txt").write_text(f"{mode} {corner} {slice_name} {port} {check}\n")
    cases.append(("allowed_without_reason", folder, folder / "allow.txt", 1, "has no reason"))

    folder = prepare("stale_allowance")
    (folder / "allow.txt").write_text(f"{mode} {corner} {slice_name} {port} {check} no longer needed\n")
    cases.append(("stale_allowance", folder, folder / "allow.txt", 1, "matches no pin beyond"))

    folder = prepare("missing_pin")
    rewrite(folder / session / "flat.tsv", drop_pin)
    cases.append(("missing_pin", folder, None, 1, "only in the model session"))

    folder = prepare("one_sided_path")
    rewrite(folder / session / "flat.tsv", untime)
    cases.append(("one_sided_path", folder, None, 1, "has a path only with the model"))

    folder = prepare("unfinished")
    rewrite(folder / session / "flat.tsv", lambda lines: [line for line in lines if line != "status\tdone"])
    cases.append(("unfinished", folder, None, 1, "status is None"))

    folder = prepare("crashed")
    (folder / session / "model.status").write_text("1 5\n")
    cases.append(("crashed", folder, None, 1, "ended with exit 1"))

    folder = prepare("garbled")
    rewrite(folder / session / "flat.tsv", lambda lines: lines + ["pin\tonly three\twords"])
    cases.append(("garbled", folder, None, 1, "not understood"))

    folder = prepare("no_session")
    shutil.rmtree(folder / session)
    cases.append(("no_session", folder, None, 1, "did not finish"))

    failed = []
    for name, folder, allow, expected, text in cases:
        log = folder / "selftest.log"
        with open(log, "w") as handle:
            stdout = sys.stdout
            sys.stdout = handle
            try:
                status = judge(folder, modes, corners, slices, tolerance, allow, folder / "table.tsv")
            finally:
                sys.stdout = stdout
        found = text in log.read_text()
        passed = status == expected and found
        print(f"port comparison self-test {name}: {'PASS' if passed else 'FAIL'}, exit {status} "
              f"(expected {expected}), {'found' if found else 'missing'} {text!r}")
        if not passed:
            failed.append(name)
    shutil.rmtree(work)
    if failed:
        print(f"port comparison self-test: FAIL, {', '.join(failed)}")
        return 1
    print(f"port comparison self-test: PASS, {len(cases)} cases")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Slack at the slice pins: the top with the slice's "
                                     "Liberty models against flat timing")
    parser.add_argument("command", choices=("judge", "selftest"))
    parser.add_argument("--dir", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--slices", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--allow", type=Path)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--base", type=Path, help="self-test: a run's folder to take as the good set")
    args = parser.parse_args()
    if args.command == "judge":
        if args.dir is None or args.table is None:
            parser.error("judge needs --dir and --table")
        return judge(args.dir, args.modes, args.corners, args.slices, args.tolerance_ps, args.allow, args.table)
    return selftest(args.base, args.modes, args.corners, args.slices, args.tolerance_ps)


if __name__ == "__main__":
    sys.exit(main())
