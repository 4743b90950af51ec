import pathlib
import re
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import clock_tree  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases" / "postroute" / "clock"
SCRIPT = ROOT / "scripts" / "postroute" / "clock_tree.py"


def run(slices, tops=()):
    command = [sys.executable, str(SCRIPT)]
    for corner, name in slices:
        command += ["--slice", f"{corner}={CASES / name}"]
    for corner, name in tops:
        command += ["--top", f"{corner}={CASES / name}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    items = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) ([^:]+):", result.stdout, re.M)}
    return result.returncode, result.stdout, items


GOOD_SLICES = [("SS", "slice_SS.tsv"), ("TT", "slice_TT.tsv")]
GOOD_TOPS = [("SS", "top_SS.tsv"), ("TT", "top_TT.tsv")]


def test_good_arrivals_pass():
    status, output, items = run(GOOD_SLICES, GOOD_TOPS)
    assert status == 0, output
    assert len(items) == 9 and set(items.values()) == {"PASS"}
    # u_slice1's port registers sit at its pin, 355 ps, plus the slice's port-register mean, 180 ps
    assert "u_slice1's port registers at 535.0 ps" in output
    assert "flat clk SS: top and slice registers from 520.0 to 545.0 ps" in output


def test_slice_off_its_insertion_delay_fails():
    status, output, items = run([("SS", "slice_SS_slow.tsv")])
    assert status == 1
    assert items["slice insertion delay SS"] == "FAIL"
    assert "worst u_table.valid[3]/CLK 215.0 ps" in output


def test_unbalanced_top_fails():
    status, output, items = run(GOOD_SLICES, [("SS", "top_SS_unbalanced.tsv")])
    assert status == 1
    assert items["top balance to slices SS"] == "FAIL"
    assert "farthest 75.0 ps (u_spine_lanes.far_key[0]/CLK" in output


def test_port_register_spread_fails():
    status, output, items = run(GOOD_SLICES, [("SS", "top_SS_spread.tsv")])
    assert status == 1
    assert items["top port registers hclk SS"] == "FAIL"
    assert items["top port registers clk SS"] == "PASS"


def test_missing_slice_corner_fails_the_balance():
    status, output, items = run([("SS", "slice_SS.tsv")], [("TT", "top_TT.tsv")])
    assert status == 1
    assert items["top balance to slices TT"] == "FAIL"


@pytest.mark.parametrize("name", ["slice_SS_cut.tsv", "missing.tsv", "top_SS.tsv"])
def test_unreadable_arrivals_fail(name):
    status, output, items = run([("SS", name)])
    assert status == 1
    assert "cannot run" in output


def test_arrival_is_midway_between_early_and_late():
    sink = clock_tree.Sink("register", "clk", "a/CLK", "DFF", 160.0, 190.0, set())
    assert sink.arrival == pytest.approx(175.0)
