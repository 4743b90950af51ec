import argparse
import collections
import json
import math
import multiprocessing
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import numpy as np

# The deck runs on windows of 10 um
WINDOW_UM = 10.0
SAMPLED = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
MARKER = re.compile(r"^(\S+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)$")


class CannotRun(Exception):
    pass


def die_outline(def_path):
    """The die's outline from the DEF, as a polygon in um."""
    units, points = None, None
    try:
        with open(def_path) as lines:
            for line in lines:
                if found := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line):
                    units = int(found.group(1))
                if line.lstrip().startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    break
    except OSError as error:
        raise CannotRun(f"no DEF {def_path}: {error.strerror}")
    if not units or not points or len(points) < 2:
        raise CannotRun(f"{def_path} has no DIEAREA with its units")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return db.DPolygon([db.DPoint(x / units, y / units) for x, y in points])


def layout_box(gds_path):
    """The box of the whole layout, over which the deck's windows are laid."""
    layout = db.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        raise CannotRun(f"{gds_path}: cannot read: {error}")
    if len(layout.top_cells()) != 1:
        raise CannotRun(f"{gds_path}: not one top cell")
    return layout.top_cell().dbbox()


def row_share(gds_path, pattern, grid):
    """The share of each window that placed row cells cover (their cells' boxes, at any depth of the
    hierarchy), by column and row. Windows with little of it lie over macros without rows, among them
    the memories and the sensor, which have no layout here, or over channels without cells."""
    layout = db.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        raise CannotRun(f"{gds_path}: cannot read: {error}")
    wanted = re.compile(pattern)
    rows = db.Region()
    found = 0
    instances = layout.top_cell().begin_instances_rec()
    while not instances.at_end():
        cell = instances.inst_cell()
        if wanted.search(cell.name):
            rows.insert(cell.bbox().transformed(instances.trans() * instances.inst_trans()))
            found += 1
        instances.next()
    if not found:
        raise CannotRun(f"{gds_path}: no placed cell matches the row cells' pattern {pattern!r}")
    rows.merge()
    share = np.zeros((grid.columns, grid.rows))
    for column in range(grid.columns):
        for row in range(grid.rows):
            square = db.Region(grid.box((column, row)).to_itype(layout.dbu))
            share[column, row] = (rows & square).area() / square.area()
    return share


def level_files(config):
    """The routed DEF and the GDS that the level's sign-off configuration names, from the
    project's root like the sign-off command."""
    try:
        files = tomllib.loads(Path(config).read_text()).get("files", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"{config}: unread ({error})")
    if "def" not in files or "gds" not in files:
        raise CannotRun(f"{config}: no files.def and files.gds")
    return Path(files["def"]), Path(files["gds"])


class Grid:
    """The die's windows, by column and row: the layout's box split evenly into ceil(size / 10 um)
    columns and rows. Shapes that reach past the die's outline widen the box."""

    def __init__(self, outline, box):
        self.columns = math.ceil(box.width() / WINDOW_UM)
        self.rows = math.ceil(box.height() / WINDOW_UM)
        self.xs = np.linspace(box.left, box.right, self.columns + 1)
        self.ys = np.linspace(box.bottom, box.top, self.rows + 1)
        self.total = self.columns * self.rows
        die = db.Region(outline.to_itype(0.001))
        self.die_area = die.area()
        self.overlap = np.array([[(die & db.Region(self.box((column, row)).to_itype(0.001))).area() / self.die_area
                                  for row in range(self.rows)] for column in range(self.columns)])

    def box(self, square):
        column, row = square
        return db.DBox(self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1])

    def on_die(self):
        return {(column, row) for column in range(self.columns) for row in range(self.rows) if self.overlap[column, row] > 0}


# A window file holds every shape that reaches to within this of the window, whole (measured on
# the sign-off runs: no shape but the added tap's lies farther out)
MARGIN_UM = 0.6


def place_window(args):
    """The grid square of one window's GDS, or None for a window with no shape of its own. The
    file holds the shapes that reach the window and its margin, the die's boundary and the tap
    nearest to the window. The square is the one that the fewest shapes miss, near the densest
    shapes; of two that fit alike, the one that holds less of the die is taken, since a window
    beside the die's edge and the square inside it share their shapes."""
    path, grid = args
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path}: cannot read: {error}")
    top = layout.top_cell()
    if top is None:
        raise CannotRun(f"{path}: no top cell")
    boxes = []
    for index in layout.layer_indexes():
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            box = polygon.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    boxes = np.array(boxes, dtype=float).reshape(-1, 4) * layout.dbu

    # The die's boundary reaches every square; a file with nothing else but a tap has no window
    width, height = grid.xs[-1] - grid.xs[0], grid.ys[-1] - grid.ys[0]
    boxes = boxes[(boxes[:, 2] - boxes[:, 0] < 0.9 * width) | (boxes[:, 3] - boxes[:, 1] < 0.9 * height)]
    if not len(boxes) or (boxes[:, 2].max() - boxes[:, 0].min() <= 1.0 and boxes[:, 3].max() - boxes[:, 1].min() <= 1.0):
        return None

    centres = np.column_stack([(boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2])
    counts = np.histogram2d(centres[:, 0], centres[:, 1], (grid.xs, grid.ys))[0]
    column, row = np.unravel_index(np.argmax(counts), counts.shape)
    near = counts.max() >= 20
    columns = range(max(column - 2, 0), min(column + 3, grid.columns)) if near else range(grid.columns)
    rows = range(max(row - 2, 0), min(row + 3, grid.rows)) if near else range(grid.rows)

    def missing(square):
        zone = grid.box(square).enlarged(MARGIN_UM + 0.01)
        return ~((boxes[:, 0] <= zone.right) & (boxes[:, 2] >= zone.left) & (boxes[:, 1] <= zone.top) & (boxes[:, 3] >= zone.bottom))

    missed = sorted((int(np.count_nonzero(missing((column, row)))), grid.overlap[column, row], column, row)
                    for column in columns for row in rows)
    fewest = missed[0]
    if len(missed) > 1 and missed[1][:2] == fewest[:2]:
        raise CannotRun(f"{path}: cannot place the window, squares {fewest[2:]} and {missed[1][2:]} fit alike")

    # Only the tap may lie beyond the margin
    beyond = boxes[missing(fewest[2:])]
    if len(beyond) and (beyond[:, 2].max() - beyond[:, 0].min() > 1.0 or beyond[:, 3].max() - beyond[:, 1].min() > 1.0):
        raise CannotRun(f"{path}: cannot place the window, {len(beyond)} shapes beyond a tap miss the best square {fewest[2:]}")
    return fewest[2], fewest[3]


def read_run(level, label, folder, grid, jobs):
    """One run's figures, from its report.json, drc/violations.txt and drc/window*.gds."""
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
    except OSError:
        raise CannotRun(f"{folder}: no report.json")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{folder}/report.json: unparsed ({error})")
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict):
        raise CannotRun(f"{folder}/report.json: no drc check")
    try:
        judged_figure = int(check["figures"]["drc_violations"]["value"])
        stock_figure = int(check["figures"]["drc_stock_markers"]["value"])
        judged_rules = {item["name"][len("rule/"):] for item in check.get("items", []) if item["name"].startswith("rule/")}
        notes = " ".join(check.get("notes", []))
    except (KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"{folder}/report.json: the drc check has no marker figures or items (status {check.get('status')}, {error!r})")
    if sampled := SAMPLED.search(notes):
        checked, total = int(sampled.group(1)), int(sampled.group(2))
    else:
        checked = total = grid.total
    if total != grid.total:
        raise CannotRun(f"{folder}: the report counts {total} windows on the die, the grid of {WINDOW_UM:g} um {grid.total}")

    counts = collections.Counter()
    boxes = []
    try:
        lines = (folder / "drc" / "violations.txt").read_text().splitlines()
    except OSError:
        raise CannotRun(f"{folder}: no drc/violations.txt")
    for number, line in enumerate(lines, 1):
        marker = MARKER.match(line)
        if not marker:
            raise CannotRun(f"{folder}/drc/violations.txt line {number}: unparsed: {line[:80]!r}")
        counts[marker.group(1)] += 1
        boxes.append([float(value) for value in marker.groups()[1:]])
    judged = {rule: count for rule, count in counts.items() if rule in judged_rules}
    stock = {rule: count for rule, count in counts.items() if rule not in judged_rules}
    if sum(judged.values()) != judged_figure or sum(stock.values()) != stock_figure:
        raise CannotRun(f"{folder}: violations.txt holds {sum(judged.values())} judged and {sum(stock.values())} stock markers, "
                        f"the report {judged_figure} and {stock_figure}")

    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if len(files) != checked:
        raise CannotRun(f"{folder}: {len(files)} window files, the report {checked} windows")
    with multiprocessing.Pool(jobs) as pool:
        squares = pool.map(place_window, [(path, grid) for path in files])
    placed = [square for square in squares if square is not None]
    if len(set(placed)) != len(placed):
        raise CannotRun(f"{folder}: two window files fall on one square")

    # Every marker touches a window that was checked (to within a database unit), else a window
    # was placed wrongly
    if boxes:
        boxes = np.array(boxes)
        touched = np.zeros(len(boxes), dtype=bool)
        for square in placed:
            window = grid.box(square).enlarged(0.001)
            touched |= (boxes[:, 0] <= window.right) & (boxes[:, 2] >= window.left) & \
                (boxes[:, 1] <= window.top) & (boxes[:, 3] >= window.bottom)
        if not touched.all():
            raise CannotRun(f"{folder}: {np.count_nonzero(~touched)} markers lie outside the windows found, "
                            f"the first at {boxes[~touched][0].tolist()}")
    return {"level": level, "seed": label, "folder": str(folder), "status": check.get("status"),
            "checked": checked, "total": total, "judged": judged_figure, "judged_rules": judged,
            "stock": stock_figure, "stock_rules": stock, "squares": placed,
            "off_die": len(squares) - len([square for square in placed if grid.overlap[square] > 0])}


def main():
    parser = argparse.ArgumentParser(description="Table of sign-off DRC runs on several draws of windows")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=TOML",
                        help="a level and its sign-off configuration, which names its DEF and GDS")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL:SEED=FOLDER", help="a sign-off run's --out folder")
    parser.add_argument("--table", help="file for the table")
    parser.add_argument("--json", help="file for the figures")
    parser.add_argument("-j", "--jobs", type=int, default=1)
    parser.add_argument("--row-cells", metavar="REGEX",
                        help="names of the row cells, to split each level's windows by the share that rows of cells cover")
    args = parser.parse_args()

    try:
        grids = {}
        row_shares = {}
        for entry in args.level:
            level, _, config = entry.partition("=")
            def_path, gds_path = level_files(config)
            grids[level] = Grid(die_outline(def_path), layout_box(gds_path))
            if args.row_cells:
                row_shares[level] = row_share(gds_path, args.row_cells, grids[level])
        runs = []
        for entry in args.run:
            key, _, folder = entry.partition("=")
            level, _, label = key.partition(":")
            if level not in grids or not folder:
                raise CannotRun(f"--run {entry}: give LEVEL:SEED=FOLDER for a level of --level")
            runs.append(read_run(level, label, folder, grids[level], args.jobs))
        if not runs:
            raise CannotRun("no run given")
    except CannotRun as error:
        print(f"FAIL drc seeds: cannot run: {error}")
        return 1

    rows = ["| level | seed | windows | judged markers | stock markers by rule | drc check |", "|---|---|---|---|---|---|"]
    figures = {"runs": [], "levels": {}}
    for run in runs:
        stock = ", ".join(f"{rule} {count}" for rule, count in sorted(run["stock_rules"].items())) or "none"
        judged = str(run["judged"]) + (" (" + ", ".join(f"{rule} {count}" for rule, count in sorted(run["judged_rules"].items())) + ")" if run["judged"] else "")
        off = f" ({run['off_die']} off the die)" if run["off_die"] else ""
        rows.append(f"| {run['level']} | {run['seed']} | {run['checked']} of {run['total']}{off} | {judged} | {run['stock']}: {stock} | {run['status']} |")
        figures["runs"].append({key: value for key, value in run.items() if key != "squares"} | {"squares": [list(square) for square in run["squares"]]})
    rows += ["", "| level | runs | windows on the die in the union | share of the die's area |", "|---|---|---|---|"]
    for level, grid in grids.items():
        level_runs = [run for run in runs if run["level"] == level]
        if not level_runs:
            continue
        union = {square for run in level_runs for square in run["squares"] if grid.overlap[square] > 0}
        share = sum(grid.overlap[square] for square in union)
        rows.append(f"| {level} | {', '.join(run['seed'] for run in level_runs)} | {len(union)} of {len(grid.on_die())} | {100 * share:.1f}% |")
        figures["levels"][level] = {"union": len(union), "on_die": len(grid.on_die()), "area_share": share}
    if row_shares:
        rows += ["", "| level | windows at least half in rows of cells: in the union | the other windows (macros, channels): "
                 "in the union |", "|---|---|---|"]
        for level, grid in grids.items():
            level_runs = [run for run in runs if run["level"] == level]
            if not level_runs:
                continue
            union = {square for run in level_runs for square in run["squares"]}
            kinds = {"rows": [0, 0], "other": [0, 0]}
            for square in grid.on_die():
                kind = "rows" if row_shares[level][square] >= 0.5 else "other"
                kinds[kind][1] += 1
                kinds[kind][0] += square in union
            rows.append(f"| {level} | {kinds['rows'][0]} of {kinds['rows'][1]} | {kinds['other'][0]} of {kinds['other'][1]} |")
            figures["levels"][level]["by_rows"] = kinds
    text = "\n".join(rows) + "\n"
    print(text, end="")
    if args.table:
        Path(args.table).write_text(text)
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")

    failed = [f"{run['level']} seed {run['seed']}" for run in runs if run["status"] != "pass" or run["judged"]]
    if failed:
        print(f"FAIL drc seeds: the drc check failed or judged markers in {', '.join(failed)}")
        return 1
    print(f"drc seeds: {len(runs)} runs read, no judged marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
