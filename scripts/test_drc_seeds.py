import json
import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).with_name("drc_seeds.py")

# A 30 x 20 um die has 3 x 2 windows of 10 um
DEF_TEXT = "VERSION 5.8 ;\nDESIGN blk ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 30000 20000 ) ;\nEND DESIGN\n"


def window_gds(path, column, row, count=100):
    """A window file as the deck gets it: the die's boundary, a rail across the die and the
    small shapes of one window with a margin."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("blk")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 30, 20))
    top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 10 * row + 4, 30, 10 * row + 4.1))
    shapes = top.shapes(layout.layer(18, 0))
    for step in range(count):
        x = 10 * column - 0.4 + (step % 10) * 1.08
        y = 10 * row - 0.4 + (step // 10) * 1.08
        shapes.insert(db.DBox(x, y, x + 0.05, y + 0.05))
    layout.write(str(path))


def make_run(folder, squares, markers, judged_rules=(), total=6, count=100):
    drc = folder / "drc"
    drc.mkdir(parents=True)
    for index, (column, row) in enumerate(squares):
        window_gds(drc / f"window{index}.gds", column, row, count)
    (drc / "violations.txt").write_text("".join(f"{rule} {x0} {y0} {x1} {y1}\n" for rule, x0, y0, x1, y1 in markers))
    judged = sum(1 for marker in markers if marker[0] in judged_rules)
    notes = [f"the deck ran on {len(squares)} of the die's {total} windows; --seed draws others"] if len(squares) < total else []
    check = {"status": "fail" if judged else "pass", "notes": notes,
             "items": [{"name": f"rule/{rule}", "status": "fail", "text": ""} for rule in judged_rules],
             "figures": {"drc_violations": {"value": judged}, "drc_stock_markers": {"value": len(markers) - judged}}}
    (folder / "report.json").write_text(json.dumps({"verdict": "PARTIAL", "checks": {"drc": check}}))
    return folder


def table(tmp_path, *runs, def_text=DEF_TEXT):
    (tmp_path / "blk.def").write_text(def_text)
    layout = db.Layout()
    layout.dbu = 0.00025
    layout.create_cell("blk").shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 30, 20))
    layout.write(str(tmp_path / "blk.gds"))
    (tmp_path / "blk.toml").write_text('[files]\ndef = "blk.def"\ngds = "blk.gds"\n')
    command = [sys.executable, str(SCRIPT), "--level", "blk=blk.toml"]
    command += [argument for label, folder in runs for argument in ("--run", f"blk:{label}={folder}")]
    return subprocess.run(command, capture_output=True, text=True, cwd=tmp_path)


def test_union_of_two_draws(tmp_path):
    first = make_run(tmp_path / "a", [(1, 0), (2, 1)], [("M1.S.2", 12.0, 3.0, 12.1, 3.1), ("M1.S.2", 25.0, 15.0, 25.1, 15.1)])
    second = make_run(tmp_path / "b", [(2, 1), (0, 0)], [("V0.S.1", 5.0, 5.0, 5.1, 5.1)])
    result = table(tmp_path, ("11", first), ("12", second))
    assert result.returncode == 0, result.stdout
    assert "| blk | 11 | 2 of 6 | 0 | 2: M1.S.2 2 | pass |" in result.stdout
    assert "| blk | 11, 12 | 3 of 6 | 50.0% |" in result.stdout


# A window with few shapes is placed by the square that every shape touches
def test_sparse_window(tmp_path):
    run = make_run(tmp_path / "a", [(2, 1)], [("M1.S.2", 25.0, 15.0, 25.1, 15.1)], count=6)
    result = table(tmp_path, ("11", run))
    assert result.returncode == 0, result.stdout
    assert "| blk | 11 | 1 of 6 | 16.7% |" in result.stdout


def test_judged_marker_fails(tmp_path):
    run = make_run(tmp_path / "a", [(1, 0)], [("V1.S.1", 12.0, 3.0, 12.1, 3.1)], judged_rules=("V1.S.1",))
    result = table(tmp_path, ("11", run))
    assert result.returncode == 1
    assert "judged markers in blk seed 11" in result.stdout


def test_garbled_marker_cannot_run(tmp_path):
    run = make_run(tmp_path / "a", [(1, 0)], [("M1.S.2", 12.0, 3.0, 12.1, 3.1)])
    (run / "drc" / "violations.txt").write_text("M1.S.2 12.0 3.0 x\n")
    result = table(tmp_path, ("11", run))
    assert result.returncode == 1
    assert "cannot run:" in result.stdout and "line 1: unparsed" in result.stdout


def test_missing_report_cannot_run(tmp_path):
    run = make_run(tmp_path / "a", [(1, 0)], [])
    (run / "report.json").unlink()
    result = table(tmp_path, ("11", run))
    assert result.returncode == 1
    assert "no report.json" in result.stdout


def test_marker_outside_the_windows_cannot_run(tmp_path):
    run = make_run(tmp_path / "a", [(1, 0)], [("M1.S.2", 25.0, 15.0, 25.1, 15.1)])
    result = table(tmp_path, ("11", run))
    assert result.returncode == 1
    assert "1 markers lie outside the windows found" in result.stdout


# An L-shaped die: the northeast square lies off the die, and its window holds only a tap
def test_window_off_the_die(tmp_path):
    run = make_run(tmp_path / "a", [(0, 0), (2, 1)], [("M1.S.2", 5.0, 5.0, 5.1, 5.1)])
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("blk")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 30, 20))
    for layer in (1, 2, 18):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(19.5, 14.6, 19.7, 14.9))
    layout.write(str(run / "drc" / "window1.gds"))
    outline = "( 0 0 ) ( 0 20000 ) ( 20000 20000 ) ( 20000 10000 ) ( 30000 10000 ) ( 30000 0 )"
    result = table(tmp_path, ("11", run), def_text=DEF_TEXT.replace("( 0 0 ) ( 30000 20000 )", outline))
    assert result.returncode == 0, result.stdout
    assert "| blk | 11 | 2 of 6 (1 off the die) |" in result.stdout
    assert "| blk | 11 | 1 of 5 | 20.0% |" in result.stdout


# With --row-cells the windows split by the share of row cells: one window full of them, the rest empty
def test_windows_by_rows_of_cells(tmp_path):
    run = make_run(tmp_path / "a", [(0, 0), (2, 1)], [])
    result = table(tmp_path, ("11", run))
    assert result.returncode == 0, result.stdout
    layout = db.Layout()
    layout.read(str(tmp_path / "blk.gds"))
    row_cell = layout.create_cell("FILLER_ASAP7_75t_R")
    row_cell.shapes(layout.layer(235, 5)).insert(db.DBox(0, 0, 1, 0.27))
    top = layout.cell("blk")
    for column in range(10):
        for row in range(37):
            top.insert(db.DCellInstArray(row_cell.cell_index(), db.DTrans(column * 1.0, row * 0.27)))
    layout.write(str(tmp_path / "blk.gds"))
    command = [sys.executable, str(SCRIPT), "--level", "blk=blk.toml", "--run", f"blk:11={run}", "--row-cells", "_ASAP7_75t_"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=tmp_path)
    assert result.returncode == 0, result.stdout
    assert "| blk | 1 of 1 | 1 of 5 |" in result.stdout


def test_row_cells_not_found_cannot_run(tmp_path):
    run = make_run(tmp_path / "a", [(0, 0)], [])
    table(tmp_path, ("11", run))
    command = [sys.executable, str(SCRIPT), "--level", "blk=blk.toml", "--run", f"blk:11={run}", "--row-cells", "_NOSUCH_"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=tmp_path)
    assert result.returncode == 1
    assert "no placed cell matches the row cells' pattern" in result.stdout
