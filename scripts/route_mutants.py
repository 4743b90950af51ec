"""Reverts of the route FIFO fix of the design review (row M6), and a route store one slot larger than its use,
in scratch copies of the RTL, and the verdicts of the top-level bench's route_full test on the real RTL and on
each copy."""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

SUMMARY = re.compile(r"^route_full: (\d+) of (\d+) holds reached 16 route entries with every response entry "
                     r"reserved, (\d+) cycles in all; route queue at most (\d+) beats against a head register "
                     r"and (\d+) store slots; (\d+) route check errors$", re.M)
HOLD_MISSED = "route FIFO not at 16 beats with every response entry reserved"
WRITTEN_FULL = "route check: route written while the route queue is full"

# DESIGN REVIEW REVERTS
# A patch is a list of (file, text, replacement), and each text must occur exactly once.


# The RTL's store has 15 slots behind the head register, as many as the route counter's 16 entries use
STORE_SLOTS = 15


def store_slots(slots):
    """The route store behind the head register with SLOTS slots, its pointers wrapping there"""
    return [
        ("rtl/riu_spine_reassembly.sv",
         f"  logic [7:0]  stored_slice [{STORE_SLOTS}];\n",
         f"  logic [7:0]  stored_slice [{slots}];   // MUTANT M6: {slots} store slots\n"),
        ("rtl/riu_spine_reassembly.sv",
         f"  logic [{STORE_SLOTS - 1}:0] stored_upper;\n",
         f"  logic [{slots - 1}:0] stored_upper;\n"),
        ("rtl/riu_spine_reassembly.sv",
         f"  logic [{STORE_SLOTS - 1}:0] stored_last;\n",
         f"  logic [{slots - 1}:0] stored_last;\n"),
        ("rtl/riu_spine_reassembly.sv",
         f"        store_write_pointer <= (store_write_pointer == 4'd{STORE_SLOTS - 1}) ? 4'd0 : store_write_pointer + 4'd1;\n",
         f"        store_write_pointer <= (store_write_pointer == 4'd{slots - 1}) ? 4'd0 : store_write_pointer + 4'd1;\n"),
        ("rtl/riu_spine_reassembly.sv",
         f"        store_read_pointer <= (store_read_pointer == 4'd{STORE_SLOTS - 1}) ? 4'd0 : store_read_pointer + 4'd1;\n",
         f"        store_read_pointer <= (store_read_pointer == 4'd{slots - 1}) ? 4'd0 : store_read_pointer + 4'd1;\n"),
    ]


# The relabel model's ROUTE_DEPTH at 1: the issue needs no route check, since its counter still
# allows 16 beats, but the route store behind the head register keeps one route
STORE_ONE_SLOT = store_slots(1)

# The same with the route counter at 1, so that the issue check holds every second beat back.
# Nothing overflows, and the test must fail because the route FIFO never reaches 16 beats.
ROUTE_DEPTH_ONE = STORE_ONE_SLOT + [
    ("rtl/riu_spine_credit.sv",
     "  localparam logic [4:0] ROUTE_DEPTH = 5'd16;\n",
     "  localparam logic [4:0] ROUTE_DEPTH = 5'd1;   // MUTANT M6: one route entry\n"),
]

# name: (what is reverted, how the test must fail, patch); "pass" marks a copy that must still pass
MUTANTS = {
    "store_fourteen_slots": ("route store of 14 slots, 15 routes with the head, route counter at 16", "overflow",
                             store_slots(14)),
    "store_one_slot": ("route store of one slot, route counter at 16", "overflow", STORE_ONE_SLOT),
    "store_sixteen_slots": ("route store of 16 slots, one more than the route counter uses", "unused",
                            store_slots(16)),
    "route_depth_one": ("route store of one slot and route counter at 1", "not_reached", ROUTE_DEPTH_ONE),
}


def build(args):
    what, expected, patch = MUTANTS[args.mutant]
    scratch = pathlib.Path(args.dir) / args.mutant
    scratch.mkdir(parents=True, exist_ok=True)

    # Patch copies of the RTL files, never the files themselves
    texts = {}
    for name, text, replacement in patch:
        if name not in texts:
            texts[name] = (ROOT / name).read_text()
        count = texts[name].count(text)
        if count != 1:
            sys.exit(f"route mutant {args.mutant}: patch text found {count} times in {name}, not once:\n{text}")
        texts[name] = texts[name].replace(text, replacement)
    copies = {}
    for name, text in texts.items():
        copy = scratch / pathlib.Path(name).name
        copy.write_text(text)
        copies[str(ROOT / name)] = str(copy)

    listing = pathlib.Path(args.files).read_text().splitlines()
    missing = [name for name in copies if name not in listing]
    if missing:
        sys.exit(f"route mutant {args.mutant}: {', '.join(missing)} not in {args.files}")
    listing = [copies.get(line, line) for line in listing]
    out = scratch / "files.f"
    out.write_text("\n".join(listing) + "\n")
    print(f"route mutant {args.mutant} (M6, {what}): {', '.join(copies.values())} -> {out}")
    return 0


def simulator_errors(lines):
    """Every error report of the simulator, with the time and scope line of a failed assertion"""
    counted = []
    for index, line in enumerate(lines):
        if not line.startswith("ERROR"):
            continue
        following = lines[index + 1] if index + 1 < len(lines) else ""
        time = re.match(r"^ +Time: (\d+) ", following)
        counted.append(line + ("\n" + following if time else ""))
    return counted


def check(args):
    log = pathlib.Path(args.log).read_text()
    lines = log.splitlines()
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    errors = simulator_errors(lines)
    summary = SUMMARY.search(log)
    shown = [line for line in lines if line.startswith(("route_full", "BENCH", "CHECK FAILED"))
             or ("] route_" in line and ": hold " in line)]
    for line in shown:
        print(line)
    for text in errors[:6]:
        print(text)
    if len(errors) > 6:
        print(f"... {len(errors) - 6} more simulator errors")

    # Real RTL, or a copy that must still pass: the bench passes, every hold reaches the point, the
    # route queue fills the head register and every store slot, and the simulator reports nothing
    # at any time and exits 0
    if summary:
        holds, total, cycles, most, slots, check_errors = (int(value) for value in summary.groups())
    label = "route full" if not args.mutant else f"route full self-test M6 ({MUTANTS[args.mutant][0]}, must pass)"
    if not args.mutant or MUTANTS[args.mutant][1] == "pass":
        if (passed and summary and holds == total and total > 0 and cycles > 0 and check_errors == 0 and not errors
                and args.status == 0 and most == slots + 1):
            print(f"{label}: PASS, {holds} of {total} holds at 16 route entries with every response entry "
                  f"reserved, {cycles} cycles, route queue at most {most} of {slots + 1}; exit {args.status}, "
                  f"no simulator errors")
            return 0
        print(f"{label}: FAIL, bench {'PASS' if passed else 'FAIL'}, "
              f"{'no summary line' if not summary else f'{holds} of {total} holds, {check_errors} route check errors, route queue at most {most} of {slots + 1}'}, "
              f"{len(errors)} simulator errors, exit {args.status}, log {args.log}")
        return 1

    # Revert: the bench fails, for the reason that the revert must give
    what, expected, patch = MUTANTS[args.mutant]
    overflow = sum(1 for line in lines if line.startswith("ERROR") and WRITTEN_FULL in line)
    missed = sum(1 for line in lines if line.startswith("CHECK FAILED") and HOLD_MISSED in line)
    route_errors = sum(1 for line in lines if line.startswith("ERROR") and "route check:" in line)
    if expected == "overflow":
        caught = not passed and overflow > 0
        reason = f"{overflow} route writes to a full route queue, {route_errors} route check errors"
    elif expected == "unused":
        caught = bool(summary) and most < slots + 1
        reason = (f"the route queue at most {most} of {slots + 1}, so a store slot is never used"
                  if summary else "no summary line")
    else:
        caught = not passed and missed > 0 and route_errors == 0
        reason = f"{missed} holds without the route FIFO at 16 beats, {route_errors} route check errors"
    if caught:
        print(f"route full self-test M6 ({what}): PASS, the test fails with {reason}")
        return 0
    print(f"route full self-test M6 ({what}): FAIL, bench {'PASS' if passed else 'FAIL'} with {reason}, "
          f"exit {args.status}, log {args.log}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Reverts of the route FIFO fix and verdicts of the route_full test")
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build", help="scratch copy of the RTL with the fix reverted")
    build_parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    build_parser.add_argument("--files", required=True, help="file list of the real RTL and the bench")
    build_parser.add_argument("--dir", required=True, help="folder of the scratch copies")
    check_parser = commands.add_parser("check", help="verdict of one run from its log and exit status")
    check_parser.add_argument("--log", required=True)
    check_parser.add_argument("--status", type=int, required=True)
    check_parser.add_argument("--mutant", choices=sorted(MUTANTS))
    args = parser.parse_args()
    return build(args) if args.command == "build" else check(args)


if __name__ == "__main__":
    sys.exit(main())
