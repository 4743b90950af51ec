import argparse
import re
import sys
from collections import Counter

# Statement of work, Targets: SLVT at most 32% of the standard cells
LIMIT = 32.0  # percent

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def masters(path):
    """Master of every component in the DEF's COMPONENTS section."""
    found = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return found
            elif inside and words[0] == "-" and len(words) > 2:
                found[words[2]] += 1
    if not inside:
        raise SystemExit(f"SLVT share: {path} has no COMPONENTS section")
    raise SystemExit(f"SLVT share: {path} ends inside its COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in placed or final DEF files")
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="FILE[:COPIES]",
                        help="a DEF, and how many times the design holds it (a partition placed four times)")
    parser.add_argument("--limit", type=float, default=LIMIT, help="percent of the standard cells")
    args = parser.parse_args()

    flavours = Counter()
    set_apart = Counter()
    for item in args.defs:
        path, _, copies = item.partition(":")
        copies = int(copies) if copies else 1
        counted = Counter()
        for master, number in masters(path).items():
            flavour = FLAVOUR.search(master)
            if flavour is None:
                set_apart["macros"] += number * copies
            elif PHYSICAL.match(master):
                set_apart["taps and fill"] += number * copies
            else:
                counted[flavour.group(1)] += number
        total = sum(counted.values())
        share = 100.0 * counted["SL"] / total if total else 0.0
        print(f"{path}{f' x {copies}' if copies > 1 else ''}: {total} standard cells, "
              + ", ".join(f"{NAMES[key]} {counted[key]}" for key in NAMES) + f", SLVT {share:.1f}%")
        for key, number in counted.items():
            flavours[key] += number * copies

    total = sum(flavours.values())
    if total == 0:
        print("SLVT share: FAIL, no standard cells found")
        return 1
    share = 100.0 * flavours["SL"] / total
    print(f"total: {total} standard cells, " + ", ".join(f"{NAMES[key]} {flavours[key]}" for key in NAMES)
          + "; set apart: " + (", ".join(f"{kind} {number}" for kind, number in sorted(set_apart.items())) or "none"))
    passed = share <= args.limit
    print(f"SLVT share: {'PASS' if passed else 'FAIL'} {share:.2f}% of standard cells, limit {args.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
