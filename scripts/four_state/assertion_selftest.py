"""Scratch copy of the RTL in which one assertion fails after reset, and the verdict of the top-level bench
on it in the simulator: the run must exit non-zero with that assertion's report, and only after reset."""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent

# The dedup's bound on listed keys, tightened from 1,024 to one key, fails at the second unique key of a
# slice. It changes no logic, so nothing else may be reported.
FILE = "rtl/riu_slice_dedup.sv"
TEXT = "unique_total <= 11'd1024);"
REPLACEMENT = "unique_total <= 11'd1);"

# The bench's power-on holds both resets for 24 clk cycles of 1 ns, and the slices leave reset some
# edges later, so an assertion report at or before this time is one from before the reset ends
RESET_HELD_PS = 24000

REPORT = re.compile(r"^ERROR: (\S+?):(\d+): \[ProcAssertFail\] concurrent assertion failed$")
WHERE = re.compile(r"^ +Time: (\d+) +Scope: (\S+)$")


def build(args):
    text = (ROOT / FILE).read_text()
    lines = text.splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if TEXT in line]
    if len(matches) != 1:
        sys.exit(f"assertion self-test: '{TEXT}' is in {FILE} {len(matches)} times, not once")
    lines[matches[0]] = lines[matches[0]].replace(TEXT, REPLACEMENT)
    scratch = pathlib.Path(args.dir)
    scratch.mkdir(parents=True, exist_ok=True)
    copy = scratch / pathlib.Path(FILE).name
    copy.write_text("".join(lines))

    listing = pathlib.Path(args.files).read_text().splitlines()
    original = str(ROOT / FILE)
    if listing.count(original) != 1:
        sys.exit(f"assertion self-test: {original} is not once in {args.files}")
    listing = [str(copy) if line == original else line for line in listing]
    out = scratch / "files.f"
    out.write_text("\n".join(listing) + "\n")
    (scratch / "line").write_text(f"{copy}:{matches[0] + 1}\n")
    print(f"assertion self-test: {copy} line {matches[0] + 1} with '{REPLACEMENT}' -> {out}")
    return 0


def check(args):
    planted = pathlib.Path(args.dir, "line").read_text().strip()
    lines = pathlib.Path(args.log).read_text().splitlines()
    reports = []
    for index, line in enumerate(lines):
        if not line.startswith("ERROR"):
            continue
        following = lines[index + 1] if index + 1 < len(lines) else ""
        report = REPORT.match(line)
        where = WHERE.match(following)
        place = f"{report.group(1)}:{report.group(2)}" if report else None
        time = int(where.group(1)) if where else None
        reports.append((place, time, line.strip() + (" / " + following.strip() if where else "")))

    ours = [time for place, time, _ in reports if place == planted and time is not None]
    early = [text for _, time, text in reports if time is None or time <= RESET_HELD_PS]
    others = [text for place, _, text in reports if place != planted]
    for _, _, text in reports[:4]:
        print(text)
    if len(reports) > 4:
        print(f"... {len(reports) - 4} more reports")

    if args.status != 0 and ours and not early and not others:
        print(f"four-state bench self-test: PASS, exit {args.status}, {len(ours)} reports of the planted "
              f"assertion ({planted}), the first at {min(ours) / 1000:.1f} ns, none before the reset ends")
        return 0
    print(f"four-state bench self-test: FAIL, exit {args.status}, {len(ours)} reports of the planted assertion, "
          f"{len(early)} reports at or before {RESET_HELD_PS / 1000:.1f} ns, {len(others)} other reports, "
          f"log {args.log}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="An assertion made to fail after reset, and the bench's verdict")
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build", help="scratch copy of the RTL with the assertion tightened")
    build_parser.add_argument("--files", required=True, help="file list of the real RTL and the bench")
    build_parser.add_argument("--dir", required=True, help="folder of the scratch copy")
    check_parser = commands.add_parser("check", help="verdict of the run from its log and exit status")
    check_parser.add_argument("--dir", required=True, help="folder of the scratch copy")
    check_parser.add_argument("--log", required=True)
    check_parser.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    return build(args) if args.command == "build" else check(args)


if __name__ == "__main__":
    sys.exit(main())
