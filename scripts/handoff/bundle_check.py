import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from common import log_problems, signoff_runs

# Commands that a standalone constraint file may hold, and the object queries inside them
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense",
    "set_input_delay", "set_output_delay", "set_case_analysis", "set_driving_cell", "set_load",
    "set_input_transition", "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing",
    "set_sense", "group_path",
}
QUERIES = {"list", "get_ports", "get_pins", "get_cells", "get_clocks", "get_nets", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def standalone(path):
    """Commands of a constraint file that are not plain SDC, and reads of files outside it."""
    problems = []
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    commands = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands += 1
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        word = bare.split()[0]
        if word not in COMMANDS:
            problems.append(f"{path.name}: command {word!r} is not plain SDC")
        for query in re.findall(r"\[\s*([A-Za-z_]\w*)", bare):
            if query not in QUERIES:
                problems.append(f"{path.name}: [{query} ...] is not an object query of SDC")
        if re.search(r"(^|\s)/\w", bare):
            problems.append(f"{path.name}: names a file ({line[:80]})")
    if commands == 0:
        problems.append(f"{path.name}: no command")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Completeness and integrity of the hand-off bundle")
    parser.add_argument("--bundle", type=Path, required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="files that the bundle must hold")
    parser.add_argument("--logs", type=Path, nargs="*", default=[], help="logs of the sessions that wrote it")
    parser.add_argument("--signoff", type=Path, help="the sign-off command's output folder")
    parser.add_argument("--signoff-run", action="append", default=[], metavar="LEVEL=RUN",
                        help="a level's sign-off run, where it has another name than the level")
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--levels", nargs="*", default=[])
    args = parser.parse_args()

    problems = []
    files = sorted(str(path.relative_to(args.bundle)) for path in args.bundle.rglob("*") if path.is_file())
    for name in args.expect:
        if name not in files:
            problems.append(f"missing {name}")

    # MANIFEST: each file once, with five fields, and one commit
    manifest = args.bundle / "MANIFEST"
    listed = {}
    commits = set()
    if manifest.is_file():
        for line in manifest.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 5 or not all(fields):
                problems.append(f"MANIFEST line without five fields: {line}")
                continue
            if fields[0] in listed:
                problems.append(f"MANIFEST lists {fields[0]} twice")
            listed[fields[0]] = fields
            commits.add(fields[4])
    for name in files:
        if name not in ("MANIFEST", "SHA256SUMS") and name not in listed:
            problems.append(f"MANIFEST leaves out {name}")
    for name in listed:
        if name not in files:
            problems.append(f"MANIFEST lists {name}, which is not in the bundle")
    if len(commits) != 1 or not all(re.fullmatch(r"[0-9a-f]{40}(\+changes)?", commit) for commit in commits):
        problems.append(f"MANIFEST commits {sorted(commits)}, expected one commit")

    # SHA256SUMS: every file but itself, each checksum right
    sums = args.bundle / "SHA256SUMS"
    summed = {}
    if sums.is_file():
        for line in sums.read_text().splitlines():
            digest, _, name = line.partition("  ")
            summed[name] = digest
    for name in files:
        if name == "SHA256SUMS":
            continue
        if name not in summed:
            problems.append(f"SHA256SUMS leaves out {name}")
        elif sha256(args.bundle / name) != summed[name]:
            problems.append(f"checksum of {name} does not match SHA256SUMS")

    # Constraints that stand alone
    constraints = [args.bundle / name for name in files if name.endswith(".sdc")]
    if not constraints:
        problems.append("no constraint file")
    for path in constraints:
        problems += standalone(path)

    for log in args.logs:
        problems += [f"{log.name}: {line}" for line in log_problems(log)]

    # The views that sign-off timed the top with, where its run is of this layout
    notes = []
    runs = signoff_runs(args.signoff_run)
    for level in args.levels:
        report = args.signoff / runs.get(level, level) / "report.json" if args.signoff else None
        if report is None or not report.is_file():
            notes.append(f"{level}: views not compared with sign-off's inputs (no report)")
            continue
        inputs = json.loads(report.read_text()).get("inputs", {})
        layouts = [name for name in inputs if name.endswith(".def")]
        if not layouts or any(not (args.root / name).is_file() or sha256(args.root / name) != inputs[name]
                              for name in layouts):
            notes.append(f"{level}: views not compared with sign-off's inputs (its run timed another layout)")
            continue
        by_name = {Path(name).name: (name, digest) for name, digest in inputs.items() if "views/" in name}
        compared = 0
        for name in files:
            entry = by_name.get(Path(name).name)
            if entry is None:
                continue
            compared += 1
            if sha256(args.bundle / name) != entry[1]:
                problems.append(f"{name} is not the {entry[0]} that sign-off of {level} read")
        notes.append(f"{level}: {compared} bundle files are the ones that sign-off read")

    print(f"bundle: {len(files)} files, {len(listed)} in MANIFEST, {len(summed)} checksums, "
          f"{len(constraints)} constraint files")
    for note in notes:
        print(f"  {note}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"bundle check: FAIL, {len(problems)} problems")
        return 1
    print("bundle check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
