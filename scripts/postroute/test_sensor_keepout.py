import pathlib
import re
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sensor_keepout  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases" / "postroute"
SCRIPT = ROOT / "scripts" / "postroute" / "sensor_keepout.py"
LEFS = [CASES / "tech.lef", CASES / "cells.lef", ROOT / "views" / "riu_sensor" / "riu_sensor.lef"]


def run(definition):
    command = [sys.executable, str(SCRIPT), "--def", str(definition)]
    for lef in LEFS:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    items = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) ([^:]+):", result.stdout, re.M)}
    return result.returncode, result.stdout, items


def test_good_layout_passes():
    status, output, items = run(CASES / "keepout_good.def")
    assert status == 0, output
    assert items == {"sensor cell keep-out": "PASS", "sensor routing keep-out": "PASS"}
    # Vias onto both supply pins, the alarm wire and via and the clock wire and via are the allowed shapes
    assert "but 6 onto its own pins" in output
    assert "CORE SPACER (fill) 1" in output and "CORE WELLTAP (tap) 1" in output


def test_bad_layout_fails_both():
    status, output, items = run(CASES / "keepout_bad.def")
    assert status == 1
    assert items == {"sensor cell keep-out": "FAIL", "sensor routing keep-out": "FAIL"}
    assert "2 instances within 4 um" in output
    assert "5 shapes of 4 nets" in output
    for offender in ("fill_near", "decap_under", "VSS wire M1", "crossing wire M3", "alarm wire M5",
                     "window wire M5", "window via VIA56 M5"):
        assert offender in output


@pytest.mark.parametrize("case", ["keepout_unknown_via.def", "keepout_no_nets.def", "missing.def"])
def test_unreadable_input_fails(case):
    status, output, items = run(CASES / case)
    assert status == 1
    assert items == {"sensor cell keep-out": "FAIL", "sensor routing keep-out": "FAIL"}
    assert "cannot run" in output


def test_cut_short_def_fails(tmp_path):
    text = (CASES / "keepout_good.def").read_text()
    cut = tmp_path / "cut.def"
    cut.write_text(text[:text.index("    - spine")])
    status, output, _ = run(cut)
    assert status == 1
    assert "ends without END NETS" in output


def test_generated_via_geometry():
    options = {"VIARULE": ["M6_M5"], "CUTSIZE": ["24", "288"], "LAYERS": ["M5", "V5", "M6"],
               "CUTSPACING": ["34", "34"], "ENCLOSURE": ["9", "0", "0", "0"], "ROWCOL": ["1", "4"]}
    bottom, cut, top = sensor_keepout.generated_via("via5_6", options)
    assert bottom == ("M5", -108, -144, 108, 144)
    assert cut == ("V5", -99, -144, 99, 144)
    assert top == ("M6", -99, -144, 99, 144)


def test_regular_wire_reaches_half_width_past_its_ends():
    layout = sensor_keepout.Layout()
    region = (0, 0, 10000, 10000)
    sensor_keepout.segment(layout, "n", "M5", 24, (500, 100), 12, (500, 900), 12, ["M5"], region)
    assert layout.shapes[0].rects == [("M5", 488, 88, 512, 912)]


def test_allowed_only_near_a_pin_of_the_same_net():
    metals = ["M1", "M2", "M3", "M4", "M5", "M6"]
    outline = (0, 0, 20000, 16000)
    pins = {"alarm": [("M4", 9924, 0, 10068, 24, "alarm")]}
    near = ("M5", 9984, -11, 10008, 35)
    deep = ("M5", 9984, -11, 10008, 2000)
    assert sensor_keepout.allowed(near, "alarm", pins, outline, metals, 250)
    assert not sensor_keepout.allowed(deep, "alarm", pins, outline, metals, 250)
    assert not sensor_keepout.allowed(near, "other", pins, outline, metals, 250)
    assert not sensor_keepout.allowed(("M2", 9984, -11, 10008, 35), "alarm", pins, outline, metals, 250)
