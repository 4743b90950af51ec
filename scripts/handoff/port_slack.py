import argparse
import hashlib
import json
import sys
from pathlib import Path

from common import print_failures, read_table, session_problems, signoff_runs

SIDES = ("project", "written")
CHECKS = {"max": "setup", "min": "hold"}


def session(folder, level, mode, corner, side):
    stem = folder / f"{level}_{mode}_{corner}_{side}"
    fatal, logged = session_problems(f"{stem}.tsv", f"{stem}.status", f"{stem}.log")
    ports = {}
    facts = {}
    if not fatal:
        for row in read_table(f"{stem}.tsv"):
            if row[0] == "port" and len(row) == 6:
                name, direction, check, slack, other = row[1:]
                ports[(name, check)] = (direction, None if slack == "none" else float(slack), other)
            elif row[0] in ("reference", "check_setup"):
                facts.setdefault(row[0], []).append(row[1:])
    if not fatal and not ports:
        fatal.append(f"{stem}.tsv lists no port")
    return ports, facts, fatal, logged


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_slacks(signoff, root, level, mode, corner):
    """Sign-off's worst slack at each endpoint, {(endpoint, check): (slack ps, startpoint)}, or the
    reason why its run cannot be set beside the bundle's."""
    report = signoff / level / "report.json"
    facts = signoff / level / "timing" / mode / corner.upper() / "sta.tsv"
    if not report.is_file() or not facts.is_file():
        return None, f"no sign-off timing of {level} {mode} {corner.upper()} under {signoff}"
    inputs = json.loads(report.read_text()).get("inputs", {})
    layout = {name: digest for name, digest in inputs.items() if name.endswith((".def", ".sdc"))}
    if not any(name.endswith(".def") for name in layout):
        return None, f"the sign-off run of {level} records no DEF"
    for name, digest in layout.items():
        if not (root / name).is_file() or sha256(root / name) != digest:
            return None, f"the sign-off run of {level} timed another {name}"
    # Sign-off may list an endpoint more than once (one row for each startpoint that it kept, such as
    # a path under a delay limit beside the clock's own path); its worst slack there is the least
    found = {}
    for line in facts.read_text().splitlines():
        words = line.split("\t")
        if words[0] != "slack" or len(words) < 7:
            continue
        check = words[1]
        entry = (float(words[4]) * 1000.0, words[6])
        if (words[5], check) not in found or entry[0] < found[(words[5], check)][0]:
            found[(words[5], check)] = entry
    if not found:
        return None, f"{facts} holds no slack"
    return found, None


def main():
    parser = argparse.ArgumentParser(description="Port slack of the written constraints against the project's")
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--signoff", type=Path, help="the sign-off command's output folder")
    parser.add_argument("--signoff-run", action="append", default=[], metavar="LEVEL=RUN",
                        help="a level's sign-off run, where it has another name than the level")
    parser.add_argument("--mode-run", action="append", default=[], metavar="MODE=SUFFIX:RUN_MODE",
                        help="a bundle mode timed by the level's run with SUFFIX, under the run's mode RUN_MODE")
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()
    mode_runs = {}
    for pair in args.mode_run:
        mode, _, rest = pair.partition("=")
        suffix, _, run_mode = rest.partition(":")
        if not mode or not run_mode:
            raise SystemExit(f"--mode-run {pair}: expected MODE=SUFFIX:RUN_MODE")
        mode_runs[mode] = (suffix, run_mode)

    failures = []
    rows = []
    summary = []
    runs = signoff_runs(args.signoff_run)
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                name = f"{level} {mode} {corner.upper()}"
                sides = {side: session(args.dir, level, mode, corner, side) for side in SIDES}
                failures += [f"{name} {side}: {problem}" for side in SIDES for problem in sides[side][3]]
                fatal = [f"{name} {side}: {problem}" for side in SIDES for problem in sides[side][2]]
                if fatal:
                    failures += fatal
                    summary.append(f"{name}: cannot compare, {len(fatal)} problems")
                    continue
                project, written = sides["project"][0], sides["written"][0]
                # check_setup of each side: the written constraints must leave nothing unconstrained
                # or unclocked, and match the project's
                setups = {side: {row[1]: int(row[0]) for row in sides[side][1].get("check_setup", [])}
                          for side in SIDES}
                if setups["project"] != setups["written"]:
                    failures.append(f"{name}: check_setup differs, project {setups['project']}, "
                                    f"written {setups['written']}")
                for what, count in setups["written"].items():
                    if count:
                        failures.append(f"{name}: check_setup with the written constraints: {count} {what}")
                if set(project) != set(written):
                    only = sorted(set(project) ^ set(written))
                    failures.append(f"{name}: ports differ between the two sides: {only[:5]}")

                suffix, run_mode = mode_runs.get(mode, ("", mode))
                signoff, reason = (None, "not asked") if args.signoff is None else \
                    signoff_slacks(args.signoff, args.root, runs.get(level, level) + suffix, run_mode, corner)
                compared = 0
                signoff_worst = 0.0
                largest = 0.0
                worst = {}
                timed = 0
                for key in sorted(project):
                    port, check = key
                    direction, slack, other = project[key]
                    if key not in written:
                        continue
                    written_slack = written[key][1]
                    difference = ""
                    if (slack is None) != (written_slack is None):
                        failures.append(f"{name}: {port} {CHECKS[check]} has a path with only one set of "
                                        f"constraints (project {slack}, written {written_slack})")
                    elif slack is not None:
                        timed += 1
                        gap = abs(slack - written_slack)
                        largest = max(largest, gap)
                        difference = f"{written_slack - slack:.3f}"
                        if gap > args.tolerance_ps:
                            failures.append(f"{name}: {port} {CHECKS[check]} slack {slack:.3f} ps with the "
                                            f"project's constraints, {written_slack:.3f} ps with the written ones")
                        if check not in worst or slack < worst[check][0]:
                            worst[check] = (slack, written_slack, port)

                    signoff_text = ""
                    if signoff is not None and slack is not None:
                        endpoint = port if direction == "output" else other
                        entry = signoff.get((endpoint, check))
                        # Sign-off's worst path of an endpoint can be set beside an input's path only
                        # where that worst path starts at the same input
                        if entry is not None and (direction == "output" or entry[1] == port):
                            compared += 1
                            signoff_text = f"{entry[0]:.3f}"
                            gap = abs(entry[0] - slack)
                            signoff_worst = max(signoff_worst, gap)
                            if gap > args.tolerance_ps:
                                failures.append(f"{name}: {port} {CHECKS[check]} slack {slack:.3f} ps here, "
                                                f"{entry[0]:.3f} ps at sign-off")
                    rows.append([level, mode, corner.upper(), port, direction, CHECKS[check],
                                 "none" if slack is None else f"{slack:.3f}",
                                 "none" if written_slack is None else f"{written_slack:.3f}", difference,
                                 signoff_text, other])
                if timed == 0:
                    failures.append(f"{name}: no port has a timed path")
                line = f"{name}: {timed} port paths, largest difference {largest:.3f} ps"
                for check in ("max", "min"):
                    if check in worst:
                        slack, written_slack, port = worst[check]
                        line += f"; worst {CHECKS[check]} {slack:.1f} ps project, {written_slack:.1f} ps written ({port})"
                if signoff is not None:
                    line += f"; sign-off: {compared} port paths compared, largest difference {signoff_worst:.3f} ps"
                else:
                    line += f"; sign-off not compared: {reason}"
                summary.append(line)

    args.table.parent.mkdir(parents=True, exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write("level\tmode\tcorner\tport\tdirection\tcheck\tproject_ps\twritten_ps\twritten_minus_project_ps"
                     "\tsignoff_ps\tother_end\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for line in summary:
        print(line)
    print(f"port slack table: {args.table}")
    if failures:
        print_failures(failures)
        print(f"port slack check: FAIL, {len(failures)} problems")
        return 1
    print(f"port slack check: PASS, every port path within {args.tolerance_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
