import pathlib
import re
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ir_drop  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases" / "postroute"
SCRIPT = ROOT / "scripts" / "postroute" / "ir_drop.py"


def run(top, block="ir_slice"):
    command = [sys.executable, str(SCRIPT), "--top", str(CASES / top), "--slice", str(CASES / block)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    items = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) ([^:]+):", result.stdout, re.M)}
    return result.returncode, result.stdout, items


def test_good_files_pass():
    status, output, items = run("ir_top_good")
    assert status == 0, output
    assert set(items.values()) == {"PASS"} and len(items) == 4
    # The worst slice over both levels: 11 mV at u_slice3's pins and 5 mV inside
    assert "worst u_slice3 16.00 mV (2.29%)" in output
    assert "top's worst drop 12.00 mV (1.71%) at _4471_" in output


def test_bad_files_fail_on_the_sensor_ground_and_one_slice():
    status, output, items = run("ir_top_bad")
    assert status == 1
    assert items == {"sensor supply VDD": "PASS", "both levels VDD": "FAIL",
                     "sensor supply VSS": "FAIL", "both levels VSS": "PASS"}
    assert "u_sensor 11.20 mV (1.60%)" in output
    assert "u_slice2 13.00 + 5.00 = 18.00 mV (2.57%)" in output


@pytest.mark.parametrize("top, block", [("ir_top_garbled", "ir_slice"), ("ir_top_missing", "ir_slice"),
                                        ("ir_top_good", "ir_slice_missing")])
def test_unreadable_files_fail(top, block):
    status, output, items = run(top, block)
    assert status == 1
    assert "cannot run" in output
    assert "FAIL" in items.values()


def test_header_and_empty_file_fail(tmp_path):
    (tmp_path / "bad").write_text("Instance,Terminal,Voltage\nu_sensor,VDD,0.69\n")
    (tmp_path / "empty").write_text(",".join(ir_drop.HEADER) + "\n")
    for name in ("bad", "empty"):
        with pytest.raises(ir_drop.Unreadable):
            ir_drop.read_voltages(tmp_path / name)


def test_ground_drop_is_the_rise_above_zero():
    terminal = ir_drop.Terminal("u_sensor", "VSS", "M1", 0.0, 0.0, 0.004)
    assert ir_drop.drop_of(terminal, True, 0.7) == pytest.approx(0.004)
    terminal = ir_drop.Terminal("u_sensor", "VDD", "M1", 0.0, 0.0, 0.694)
    assert ir_drop.drop_of(terminal, False, 0.7) == pytest.approx(0.006)
