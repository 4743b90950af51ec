import re
from pathlib import Path

# The kit's cell Liberty has timing groups on output pins, which the timer reports and skips
# (STA-1212). In the 1.2 GHz bin the timer also finds no common period of clk (833 ps) and hclk
# (2,000 ps) (STA-1010): every path between them is a crossing with a delay bound and no hold check,
# which sign-off's constrained check holds. Every other warning or error in a session's log fails the
# check.
KIT_LIBERTY = "/platforms/asap7/lib/"
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR) [A-Z]+-\d+\]|(Warning|Error)\b:?)", re.IGNORECASE)


def log_problems(path):
    """Lines of a session's log that are warnings or errors, but for the kit's STA-1212."""
    path = Path(path)
    if not path.is_file():
        return [f"no log {path}"]
    found = []
    for line in path.read_text(errors="replace").splitlines():
        if not MESSAGE.match(line):
            continue
        if "STA-1212" in line and KIT_LIBERTY in line:
            continue
        if "STA-1010" in line and "between clocks clk and hclk" in line:
            continue
        found.append(line.strip())
    return found


def session_problems(table, status, log):
    """Why a timer session cannot be judged (no exit status, a non-zero one, no table), and apart
    from those, the warnings and errors of its log."""
    fatal = []
    status = Path(status)
    if not status.is_file():
        fatal.append(f"the session did not finish (no {status.name})")
    else:
        words = status.read_text().split()
        if not words or words[0] != "0":
            fatal.append(f"the session ended with exit {words[0] if words else 'unknown'} ({log})")
    table = Path(table)
    if not table.is_file():
        fatal.append(f"no results {table}")
    elif not any(row[0] == "status" and row[1:] == ["done"] for row in read_table(table)):
        fatal.append(f"the results of {table} did not end")
    return fatal, [f"{Path(log).name}: {line}" for line in log_problems(log)]


def read_table(path):
    return [line.split("\t") for line in Path(path).read_text().splitlines() if line]


def print_failures(failures, each=12):
    """FAIL lines, at most a few for each session (the words before the first colon)."""
    shown = {}
    for failure in failures:
        group = failure.split(":", 1)[0]
        shown[group] = shown.get(group, 0) + 1
        if shown[group] <= each:
            print(f"FAIL {failure}")
    for group, count in shown.items():
        if count > each:
            print(f"FAIL {group}: ... and {count - each} more")


def signoff_runs(pairs):
    """{level: run} from LEVEL=RUN words; a level not named has a run of its own name."""
    runs = {}
    for pair in pairs:
        level, _, run = pair.partition("=")
        if not level or not run:
            raise SystemExit(f"--signoff-run {pair}: expected LEVEL=RUN")
        runs[level] = run
    return runs
