import argparse
import re
import sys
from pathlib import Path

# The kit's clock gates (ICG*) give the falling edge of GCLK two delay arcs from CLK, one of them
# conditioned on (ENA) + (!ENA * SE). With SE held at 1 by case analysis, as in the shift mode,
# OpenSTA then passes no clock edge through the gate and leaves every register behind it unclocked.
# The copies drop that condition from the delay arc alone (power and pulse-width groups keep theirs).
# It holds whenever the gate passes the clock, and with ENA left free, as in the functional mode, the
# timer treats both versions alike.
CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*\n', re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{", re.M)


def group_end(text, start):
    depth = 0
    at = text.index("{", start)
    while True:
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def unconditioned(body):
    """The cell's text with the condition dropped from its combinational delay arcs, and the count."""
    pieces = []
    at = 0
    dropped = 0
    for match in TIMING.finditer(body):
        if match.start() < at:
            continue
        end = group_end(body, match.start())
        group = body[match.start():end]
        if re.search(r"timing_type\s*:\s*combinational", group):
            group, count = CONDITION.subn("", group)
            dropped += count
        pieces.append(body[at:match.start()] + group)
        at = end
    pieces.append(body[at:])
    return "".join(pieces), dropped


def main():
    parser = argparse.ArgumentParser(description="Run-time copies of sequential Liberty for OpenSTA")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("liberty", type=Path, nargs="+")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for path in args.liberty:
        text = path.read_text()
        cells = list(CELL.finditer(text))
        pieces = []
        dropped = 0
        for number, cell in enumerate(cells):
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            body = text[cell.start():end]
            if cell.group(1).startswith("ICG"):
                body, count = unconditioned(body)
                dropped += count
            pieces.append(body)
        if dropped == 0:
            print(f"clock_gate_liberty: no clock gate condition in {path}", file=sys.stderr)
            return 1
        (args.out / path.name).write_text(text[:cells[0].start()] + "".join(pieces))
        print(f"clock_gate_liberty: {path.name}, {dropped} conditions dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
