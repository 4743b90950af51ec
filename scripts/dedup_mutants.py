"""Reverts of the dedup fixes of the design review (rows M1 to M4) in scratch copies of the RTL, and the
verdicts of the slice dedup test on the real RTL and on each revert."""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Cases of the slice's dedup test, in the order the bench runs them
CASES = ["repeat_over_stale", "displace_then_repeat", "stall_then_next_set"]
CASE_LINE = re.compile(r"^slice dedup: case (\w+) (PASS|FAIL)(?:, (\d+) check errors, (\d+) conditions not reached)?$",
                       re.M)

# DESIGN REVIEW REVERTS
# Each mutant undoes the fix of one row of the design review (rows M1 to M4) in a scratch copy of
# the RTL. A patch is a list of (file, text, replacement), and each text must occur exactly once.

M1_TABLE = [
    ("rtl/riu_slice_table.sv",
     "  // BANKS\n",
     "  // MUTANT M1: the register file is written a cycle later\n"
     "  logic        late_enable;\n"
     "  logic [8:0]  late_set;\n"
     "  logic [63:0] late_row;\n"
     "\n"
     "  always_ff @(posedge clk) begin\n"
     "    late_enable <= !rst && write_enable;\n"
     "    late_set <= write_set;\n"
     "    late_row <= write_row;\n"
     "  end\n"
     "\n"
     "  // BANKS\n"),
    ("rtl/riu_slice_table.sv",
     "      .write_en   (write_enable && (write_set[1:0] == 2'(b))),\n"
     "      .write_addr (write_set[8:2]),\n"
     "      .write_data (write_row)\n",
     "      .write_en   (late_enable && (late_set[1:0] == 2'(b))),\n"
     "      .write_addr (late_set[8:2]),\n"
     "      .write_data (late_row)\n"),
]

# The same with the valid flops also loaded a cycle later
M1_TABLE_AND_VALID = M1_TABLE + [
    ("rtl/riu_slice_table.sv",
     "  logic [63:0] late_row;\n",
     "  logic [63:0] late_row;\n"
     "  logic [1:0]  late_ways;\n"),
    ("rtl/riu_slice_table.sv",
     "    late_row <= write_row;\n",
     "    late_row <= write_row;\n"
     "    late_ways <= write_ways;\n"),
    ("rtl/riu_slice_table.sv",
     "        if (write_enable && (write_set == 9'(s))) begin\n"
     "          valid_flags[2*s+:2] <= write_ways;\n",
     "        if (late_enable && (late_set == 9'(s))) begin\n"
     "          valid_flags[2*s+:2] <= late_ways;\n"),
]

M2_FORWARD = [
    ("rtl/riu_slice_dedup.sv",
     "  assign previous_match = previous_valid && same_as_previous;\n",
     "  assign previous_match = 1'b0;   // MUTANT M2: one forward register\n"),
]

# The loop places a new key of a full home into the next set when that set's valid flops (with
# the insert in flight) show a free way, and builds the row write from the home row it read.
# Only a key of a spilled home takes the slow path. Forwarding compares the set that an insert
# lands in, as the dedup model does.
M3_DISPLACE = [
    ("rtl/riu_slice_dedup.sv",
     "  assign trigger = resolving && !known && set_full && store_full;\n",
     "  // MUTANT M3: displacement in the loop by the valid flops\n"
     "  logic [8:0] next_set;\n"
     "  logic [1:0] next_ways;\n"
     "  logic       home_spilled;\n"
     "  logic       loop_displace;\n"
     "  logic [8:0] previous_set;\n"
     "\n"
     "  assign next_set = resolve_key[8:0] + 9'd1;\n"
     "  assign next_ways = riu_slice.u_table.valid_flags[2*next_set+:2] |\n"
     "                     ((write_enable && (write_set == next_set)) ? write_ways : 2'b00);\n"
     "  assign home_spilled = riu_slice.u_table.spill_flags[resolve_key[8:0]] ||\n"
     "                        (write_enable && write_spill && (write_home == resolve_key[8:0]));\n"
     "  assign loop_displace = resolving && !known && set_full && store_full && !home_spilled && !list_full &&\n"
     "                         (next_ways != 2'b11);\n"
     "  assign trigger = resolving && !known && set_full && store_full && !loop_displace;\n"),
    ("rtl/riu_slice_dedup.sv",
     "  assign recent_match = write_enable && same_as_recent;\n"
     "  assign previous_match = previous_valid && same_as_previous;\n",
     "  assign recent_match = write_enable && (resolve_set == write_set);\n"
     "  assign previous_match = previous_valid && (resolve_set == previous_set);\n"),
    ("rtl/riu_slice_dedup.sv",
     "  assign placed = way_insert || store_place;\n",
     "  assign placed = way_insert || store_place || loop_displace;\n"),
    ("rtl/riu_slice_dedup.sv",
     "      write_enable <= way_insert;\n",
     "      write_enable <= way_insert || loop_displace;\n"),
    ("rtl/riu_slice_dedup.sv",
     "    write_set <= resolve_set;\n"
     "    write_row <= free_way ? {new_entry, row_now[31:0]} : {row_now[63:32], new_entry};\n"
     "    write_ways <= ways_now | (free_way ? 2'b10 : 2'b01);\n"
     "    write_spill <= probing;\n",
     "    previous_set <= write_set;\n"
     "    if (loop_displace) begin\n"
     "      write_set <= next_set;\n"
     "      write_row <= next_ways[0] ? {new_entry | 32'd1, row_now[31:0]} : {row_now[63:32], new_entry | 32'd1};\n"
     "      write_ways <= next_ways | (next_ways[0] ? 2'b10 : 2'b01);\n"
     "    end else begin\n"
     "      write_set <= resolve_set;\n"
     "      write_row <= free_way ? {new_entry, row_now[31:0]} : {row_now[63:32], new_entry};\n"
     "      write_ways <= ways_now | (free_way ? 2'b10 : 2'b01);\n"
     "    end\n"
     "    write_spill <= probing || loop_displace;\n"),
]

# The key behind a stall keeps the row and valid flops read in the cycle the stall began, and
# its decision after the stall uses them in place of the row read again
M4_NO_REREAD = [
    ("rtl/riu_slice_dedup.sv",
     "  // DECISION\n",
     "  // MUTANT M4: the key behind a stall keeps its first read\n"
     "  logic        stall_began;\n"
     "  logic        stall_ended;\n"
     "  logic [63:0] held_row;\n"
     "  logic [1:0]  held_ways;\n"
     "\n"
     "  always_ff @(posedge clk) begin\n"
     "    stall_began <= !rst && trigger;\n"
     "    stall_ended <= !rst && probe_finish;\n"
     "    if (stall_began) begin\n"
     "      held_row <= read_row;\n"
     "      held_ways <= read_ways;\n"
     "    end\n"
     "  end\n"
     "\n"
     "  // DECISION\n"),
    ("rtl/riu_slice_dedup.sv",
     "    .way_tags     ({read_row[63:45], read_row[34:32], read_row[31:13], read_row[2:0]}),\n"
     "    .way_valid    (read_ways),\n",
     "    .way_tags     (stall_ended ? {held_row[63:45], held_row[34:32], held_row[31:13], held_row[2:0]}\n"
     "                               : {read_row[63:45], read_row[34:32], read_row[31:13], read_row[2:0]}),\n"
     "    .way_valid    (stall_ended ? held_ways : read_ways),\n"),
    ("rtl/riu_slice_dedup.sv",
     "      hit = |read_hit;\n"
     "      row_now = read_row;\n"
     "      ways_now = read_ways;\n",
     "      hit = |read_hit;\n"
     "      row_now = stall_ended ? held_row : read_row;\n"
     "      ways_now = stall_ended ? held_ways : read_ways;\n"),
]

# As the dedup model has it: only the row word is kept, and the valid flops are read again
M4_ROW_HELD = [
    (name, text, replacement
     .replace("    .way_valid    (stall_ended ? held_ways : read_ways),\n", "    .way_valid    (read_ways),\n")
     .replace("      ways_now = stall_ended ? held_ways : read_ways;\n", "      ways_now = read_ways;\n"))
    for name, text, replacement in M4_NO_REREAD
]

# name: (design review row, what is reverted, case that must fail, patch)
MUTANTS = {
    "m1_write_late": ("M1", "table written one cycle later", "repeat_over_stale", M1_TABLE),
    "m1_write_late_valid": ("M1", "table and valid flops written one cycle later", "repeat_over_stale",
                            M1_TABLE_AND_VALID),
    "m2_one_forward": ("M2", "one forward register instead of two", "repeat_over_stale", M2_FORWARD),
    "m3_displace_in_loop": ("M3", "displacement in the loop by the valid bits", "displace_then_repeat",
                            M3_DISPLACE),
    "m4_no_reread": ("M4", "key behind a stall does not read its row again", "stall_then_next_set",
                     M4_NO_REREAD),
    "m4_row_held": ("M4", "key behind a stall keeps its row word, valid flops read again", "stall_then_next_set",
                    M4_ROW_HELD),
}


def build(args):
    row, what, case, patch = MUTANTS[args.mutant]
    scratch = pathlib.Path(args.dir) / args.mutant
    scratch.mkdir(parents=True, exist_ok=True)

    # Patch copies of the RTL files, never the files themselves
    texts = {}
    for name, text, replacement in patch:
        if name not in texts:
            texts[name] = (ROOT / name).read_text()
        count = texts[name].count(text)
        if count != 1:
            sys.exit(f"dedup mutant {args.mutant}: patch text found {count} times in {name}, not once:\n{text}")
        texts[name] = texts[name].replace(text, replacement)
    copies = {}
    for name, text in texts.items():
        copy = scratch / pathlib.Path(name).name
        copy.write_text(text)
        copies[str(ROOT / name)] = str(copy)

    listing = pathlib.Path(args.files).read_text().splitlines()
    missing = [name for name in copies if name not in listing]
    if missing:
        sys.exit(f"dedup mutant {args.mutant}: {', '.join(missing)} not in {args.files}")
    listing = [copies.get(line, line) for line in listing]
    out = scratch / "files.f"
    out.write_text("\n".join(listing) + "\n")
    print(f"dedup mutant {args.mutant} ({row}, {what}): {', '.join(copies.values())} -> {out}")
    return 0


def cases_of(log):
    results = {}
    for name, verdict, checks, conditions in CASE_LINE.findall(log):
        results[name] = (verdict, int(checks or 0), int(conditions or 0))
    return results


def check(args):
    log = pathlib.Path(args.log).read_text()
    lines = log.splitlines()
    if args.mutant:
        # the case verdicts and the first errors with the line that names their scope
        shown = [line for line in lines if CASE_LINE.match(line)]
        errors = [index for index, line in enumerate(lines) if line.startswith("ERROR")]
        for index in errors[:6]:
            shown += lines[index:index + 2] if "assertion" in lines[index] else lines[index:index + 1]
        if len(errors) > 6:
            shown.append(f"... {len(errors) - 6} more errors")
    else:
        shown = [line for line in lines if line.startswith("slice dedup") or "ERROR" in line or "Scope:" in line]
    for line in shown:
        print(line)
    results = cases_of(log)
    missing = [name for name in CASES if name not in results]

    # Real RTL: every case passes and the simulator exits 0
    if not args.mutant:
        passed = [name for name in CASES if results.get(name, ("",))[0] == "PASS"]
        if missing or len(passed) != len(CASES) or args.status != 0:
            print(f"slice dedup: FAIL, {len(passed)} of {len(CASES)} cases pass, "
                  f"{len(missing)} without a verdict, exit {args.status}, log {args.log}")
            return 1
        print(f"slice dedup: PASS, {len(passed)} of {len(CASES)} cases, exit 0")
        return 0

    # Mutant: its own case fails on the scoreboard's checks, and the simulator exits non-zero
    row, what, case, patch = MUTANTS[args.mutant]
    others = ", ".join(f"{name} {results[name][0]}" for name in CASES if name in results and name != case)
    verdict, checks, conditions = results.get(case, ("none", 0, 0))
    if verdict == "FAIL" and checks > 0 and args.status != 0:
        print(f"slice dedup self-test {row} ({what}): PASS, {case} fails with {checks} check errors "
              f"(others: {others or 'none'})")
        return 0
    print(f"slice dedup self-test {row} ({what}): FAIL, {case} gives {verdict} with {checks} check errors, "
          f"exit {args.status} (others: {others or 'none'}), log {args.log}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Reverts of the dedup fixes and verdicts of the slice's dedup test")
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build", help="scratch copy of the RTL with one fix reverted")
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
